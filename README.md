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

The full-size start is frozen at commit f60bce6 (`runs/2026-12-21-fft-start`):
48,007 cells, 6,094 scan cells in five edge classes, 12 SRAMs, 63.1%
utilization and a slow-corner setup WNS of -211.1 ps at a 2.5 ns clk_fft
period (8.4% of it). No run from it has been made yet. The full-size figures
below come from two earlier starts whose constraints had faults, so they
show what the flows do but decide no bar.

Met, as far as it has been run:
- `basilisk reorder` is built and runs in the tool flow after the tree,
  before repair. From the start of commit aadd0ee, the tool flow's
  post-tree and global-route repairs inserted 1,519 hold buffers in all,
  against 3,398, 3,420 and 3,410 in the three baselines (55% fewer), and
  every flow met hold in its own mode before routing
  (`runs/2026-12-21-fft-baselines-aadd0ee`); the tool run was not routed.
- From the first start, the tool flow routed and judged
  (`runs/2026-12-21-fft-tool`, without the reorder): 24 chains of 253 to
  254 cells, 4 lockup latches, trace and bit-exact shift simulation of the
  routed netlist, drc, routing, equiv, crossings and electrical pass, and
  every register hop meets shift hold at every corner.
- CI on a clean checkout: unit tests, black-box tests written from the
  specification (the reorder's among them), the block's bench, the reduced
  tool flow with the reorder, trace and shift simulation, and the planted
  faults, every live row caught. It passed on commit 2bee23a in 1,276 s,
  with two full-size judge runs beside it for its first 15 minutes
  (`runs/2026-12-21-ci`).

Open (reasons in `doc/known_issues.rst`):
- Every bar of the tool at full size waits for the three baselines and the
  tool flow from the frozen start, routed and judged. A full-size route
  takes about two hours on seven threads and 16 GB, so two fit this
  machine at once.
- Hold buffers on scan paths, 40% fewer than the reference: not judged.
  The first start's tool run without the reorder had 35.1% fewer than
  baseline1.
- Shift-mode hold at the scan ports: the first start's flows missed it at
  the scan-out ports of chains that end on clk_adc or clk_host; the
  per-port budget clock of the frozen start is meant to close it, not yet
  shown after routing.
- Functional setup within the rerun noise: not judged. In the first start
  the tool flow's WNS was -230.5 ps against baseline1's -142.6 ps; in the
  aadd0ee start the tool flow entered the post-tree repair at -307 ps
  against -292 to -296 ps in the baselines, and left it at -227 ps against
  -172 to -193 ps, on the same rotator paths (placement parasitics).
- `basilisk drop` is not built.
- CI aims at twenty minutes and took 21.3 on commit 2bee23a, not on an
  idle machine; the reduced block's router is more than half of it.
