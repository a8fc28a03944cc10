# basilisk-scan

basilisk-scan is a placement-aware scan stitching tool for ASAP7 blocks of
25,000 to 45,000 cells, written in Python and Tcl on top of OpenROAD. At
placement it builds chains to a test plan, balanced to within one flop, with
a lockup latch wherever a chain changes clock domain or edge, ordered along
short routes around the SRAM macros. After clock-tree synthesis it is to
reorder the chains with the real clock latencies, so that shift-mode hold
closes with few added cells (not built yet). Everything it changes is written
as a change list that the flow's own OpenROAD session replays, and it writes
SCANDEF and a chain report for the pattern generator.

The design is in `doc/specification.rst`, the review of that design with
the test or run that covers each finding in `doc/design_review.rst`, and
what is open in `doc/known_issues.rst`.

## Layout

| Path | Holds |
|---|---|
| `basilisk/` | the engine, run under `openroad -python` |
| `bin/basilisk` | the command: `stitch`, `trace`, `count-hold-buffers`, `holdcheck` |
| `tcl/basilisk.tcl` | the change-list library |
| `tcl/hooks/` | flow hooks: scan swap, the stock and the basilisk stitch, clock-tree settings, post-tree repair |
| `flow/` | the stage runner, the CI flow, the judging of a finished run, start figures and pictures |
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

The full-size runs are make targets outside CI: `make start`, `make
baselines`, `make tool`, `make judge-full`, or `make full` for all of them.

## Status

Figures name the run record they come from; the records name their commits.

Met, as far as it has been run:
- The engine stitches both the reduced and the full FFT block in the flow.
  Full size: 24 chains of 253 to 254 cells from 6,094 scan cells in five edge
  classes, 4 lockup latches, 43 clock gates tied to test mode, 24
  synchronizers kept as fixed segments, in about 20 s
  (`runs/2026-12-20-fft-first-cts`).
- The frozen full-size start: 47,915 cells, 12 SRAMs, 63.0% utilization,
  slow-corner setup WNS -174 ps at a 2.5 ns clk_fft period, 7.0% of it
  (`runs/2026-12-20-fft-start`).
- Both modes' constraints pass early sign-off at full size
  (`runs/2026-12-20-fft-start`).
- On the reduced block, sign-off's equivalence check passes with scan enable
  and test mode at 0, and functional hold is met at every corner
  (`runs/2026-12-20-reduced-tool`).
- CI: unit tests, black-box tests written from the specification, the block's
  bench, the reduced tool flow with trace and shift simulation, and the
  planted faults of `tests/faults/table.tsv`, every live row caught.

Open (reasons in `doc/known_issues.rst`):
- Every bar on the full-size FFT block: no full-size run has reached routing
  yet, and the three baseline runs that give the reference and the rerun
  noise are not done.
- Hold buffers on scan paths: after the tree, the stock repair put 2,120
  hold buffers into the tool flow against 3,132 into baseline1, 32% fewer
  (all hold buffers, before routing; `runs/2026-12-20-fft-second-cts`).
  The scan-path count after routing, against the reference run, is not done.
- Functional mode times SI pins, whose arcs the kit's scan flops keep with
  scan enable at 0; the false path that fixes it waits for the next start.
- `basilisk reorder` and `basilisk drop` are not built.
- CI takes longer than twenty minutes.
