# basilisk-scan

basilisk-scan is a placement-aware scan stitching tool for ASAP7 blocks of
25,000 to 45,000 cells, written in Python and Tcl on top of OpenROAD. At
placement it builds chains to a test plan, balanced to within one flop, with a
lockup latch wherever a chain changes clock domain or edge, ordered along
short routes around the SRAM macros. After clock-tree synthesis it is meant to
reorder the chains with the real clock latencies, so that shift-mode hold
closes with few added cells. Everything it changes is written as a change
list that the flow's own OpenROAD session replays.

The design is described in `doc/specification.rst`, and the review of that
design, with the test or run that covers each finding, in
`doc/design_review.rst`.

## Layout

| Path | Holds |
|---|---|
| `basilisk/` | the engine (runs under `openroad -python`) and its command line |
| `bin/basilisk` | the command: `stitch`, `trace`, `count-hold-buffers`, `holdcheck` |
| `tcl/basilisk.tcl` | the change-list library |
| `tcl/hooks/` | the flow hooks: scan swap, both stitchers, clock-tree settings and post-tree repair |
| `flow/` | the stage runner for the test blocks and the CI flow |
| `tests/` | unit tests, black-box tests from the specification, the shift-simulation bench generator and planted faults |
| `tests/cases/fft/` | the streaming FFT test block: RTL, bench, model, constraints, flow settings and test plans |
| `runs/` | figures and a short record of each run that decided something |

## Running

The tools come from the machine: OpenROAD 26Q2, OpenROAD-flow-scripts in
`$FLOW_HOME` with the asap7 platform, Yosys, Verilator and `signoff`. The
tests also need pytest for the system Python (`apt-get install
python3-pytest`), which `.ci/run` installs.

Make `build/` a link to a folder under `/var/cache` first, so that stage
databases survive a fresh checkout:

    ln -s /var/cache/basilisk-build build

The test command, which CI runs:

    make test

It runs the unit tests, the black-box tests, and the reduced FFT
configuration through the tool flow (stitching, the stock tree, repair and
routing) with the trace and the shift simulation on the routed result.

Stitching a placed database by hand:

    bin/basilisk stitch --db placed.odb --plan plan.toml --sdc shift.sdc \
        --liberty cells_ss.lib ... --out scan/
    openroad -exit replay.tcl    # source tcl/basilisk.tcl; read_db placed.odb; basilisk::replay scan/changes.tcl

The full-size runs are one make target each, outside CI: `make start`,
`make baselines`, `make tool`, or `make full` for all of them.

## Status

Figures below come from the commit named with them. Nothing has been
measured at full size yet.

Met:
- none of the bars has been judged yet.

Open, with reasons, in `doc/known_issues.rst`.
