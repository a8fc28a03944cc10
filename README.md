# basilisk-scan

basilisk-scan is a placement-aware scan stitching tool for ASAP7 blocks of
25,000 to 45,000 cells, written in Python and Tcl on top of OpenROAD. At
placement it builds chains to a test plan, balanced to within one flop, with
a lockup latch wherever a chain changes clock domain or edge, ordered along
short routes around the SRAM macros. After clock-tree synthesis it reorders
the chains with the real clock latencies, before the stock repair, so that
shift-mode hold closes with few added cells. Everything it changes is written
as a change list that the flow's own OpenROAD session replays, and it writes
SCANDEF and a chain report for the pattern generator.

The design is in `doc/specification.rst`, the review of that design with
the test or run that covers each finding in `doc/design_review.rst`, and
what is open in `doc/known_issues.rst`.

## Layout

| Path | Holds |
|---|---|
| `basilisk/` | the engine, run under `openroad -python` |
| `bin/basilisk` | the command: `stitch`, `reorder`, `trace`, `count-hold-buffers`, `holdcheck` |
| `tcl/basilisk.tcl` | the change-list library |
| `tcl/hooks/` | flow hooks: scan swap, the stock and the basilisk stitch, clock-tree settings, the reorder and the post-tree repair |
| `flow/` | the stage runner, the CI flow, the judging of a finished run, the comparison of judged runs, start figures and pictures |
| `signoff/` | sign-off configuration of the FFT block, for either flow |
| `tests/` | unit tests, black-box tests written from the specification, the shift-simulation bench generator, planted faults |
| `tests/cases/fft/` | the streaming FFT test block: RTL, model, bench, constraints, flow settings, test plans |
| `runs/` | a short record and the figures of each run that decided something |

## Running

The tools come from the machine: OpenROAD 26Q2, OpenROAD-flow-scripts in
`$FLOW_HOME` with the asap7 platform, Yosys, Verilator, KLayout and
`signoff`. The tests also need pytest for the system Python (`apt-get
install python3-pytest`), which `.ci/run` installs.

`build/` should be a link to a folder under `/var/cache`, so that stage
databases outlive a fresh checkout (a stage is redone only when the content
of its inputs changes):

    ln -s /var/cache/basilisk-build build

The test command, which CI runs:

    make -j3 test

It runs the unit tests and the black-box tests beside the reduced FFT
configuration's tool flow (stitching, the stock tree, repair and routing,
then the trace and the shift simulation of the routed netlist), and then
plants the faults of `tests/faults/table.tsv`.

Stitching a placed database by hand, then replaying the change list in the
session that owns the database:

    bin/basilisk stitch --db placed.odb --plan plan.toml --sdc shift.sdc \
        --liberty cells.lib ... --out scan/
    # in openroad: source tcl/basilisk.tcl; basilisk::replay scan/changes.tcl

Reordering after the tree, before repair, from the stitch's chain plan (the
flow's hook `tcl/hooks/post_cts_basilisk.tcl` does this):

    bin/basilisk reorder --db clock_built.odb --plan plan.toml \
        --chains scan/plan.json --sdc shift.sdc --sdc-func func.sdc \
        --liberty-slow slow.lib ... --liberty-fast fast.lib ... \
        --rc-script rc.tcl --out reorder/

The full-size runs are make targets outside CI: `make start`, `make
baselines`, `make tool`, `make judge-full`, `make compare-full` (the
reference run, the rerun noise and each bar), or `make full` for all of
them. A full-size detailed route needs about 16 GB, so no more than two
should run side by side on a 48 GB machine.

## Status

Figures name the run record they come from; the records name their commits.
The full-size runs below ran from the start frozen at commit e7e3138, with
the stages after it on the commits their records name, and were judged with
the constraints and sign-off configuration of commit 68ce949, which have not
changed since.

Met, as far as it has been run:
- The tool flow on the full FFT block, routed and judged in a fresh process
  (`runs/2026-12-21-fft-tool`): 24 chains of 253 to 254 cells from 6,094
  scan cells in five edge classes, 4 lockup latches, 43 clock gates behind
  the test-mode port's buffer; the trace of the routed database equals
  SCANDEF, the chain report and the plan, and the shift simulation of the
  routed netlist passes bit for bit (24 chains, 508 cycles). Sign-off passes
  drc, routing, placement, equiv with scan enable and test mode at 0,
  crossings, electrical, clocks and the constraint checks; every register
  hop meets shift hold at every corner. The engine took 18.6 s in the flow
  (22.1 s and 559 MB peak in a separate run).
- Baseline1, the stock flow on the full block, routed and judged
  (`runs/2026-12-20-fft-baseline1`): 2,735 hold buffers on scan paths of
  the 3,399 that its repair inserted; the count agrees with the repair logs.
- The frozen full-size start: 47,915 cells, 12 SRAMs, 63.0% utilization,
  slow-corner setup WNS -174 ps at a 2.5 ns clk_fft period, 7.0% of it
  (`runs/2026-12-20-fft-start`).
- CI on a clean checkout: unit tests, black-box tests written from the
  specification, the block's bench, the reduced tool flow (now 4,947 cells)
  with trace and shift simulation, and the planted faults, every live row
  caught, in 1,361 s on an otherwise idle machine
  (`runs/2026-12-20-ci-small-reduced`).

Open (reasons in `doc/known_issues.rst`):
- Shift-mode hold at the scan-out ports: both flows miss it where a chain
  ends on a rising-edge clk_adc or clk_host cell (tool: 2 ports, worst
  -85.3 ps; baseline1: 3 ports, worst -95.6 ps), because the flow's
  constraints hide those port paths from the repair. The fix needs a new
  start.
- Hold buffers on scan paths: the tool flow has 1,774 against baseline1's
  2,735, 35.1% fewer; the bar is 40% fewer than the reference run, which
  needs baseline2 and baseline3 (routed to global routing, not further) and
  a baseline that closes shift hold. `basilisk reorder` is not built.
- Functional mode: the tool flow's setup WNS is -230.5 ps against
  baseline1's -142.6 ps on the same rotator path; without the three
  baseline runs there is no noise band to judge it against. Cell area is
  1.0% below baseline1's, DRC clean in both.
- The start's floorplan leaves row slivers beside the SRAMs whose VSS rails
  reach no strap (fill and end caps only); sign-off's grid check fails on
  them.
- `basilisk reorder` and `basilisk drop` are not built.
- CI takes about 23 minutes, over the twenty it aims at; detailed routing
  of the reduced block is more than half of it.
