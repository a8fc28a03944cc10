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
| `bin/basilisk` | the command: `stitch`, `reorder`, `trace`, `count-hold-buffers`, `holdcheck`, `drop` |
| `tcl/basilisk.tcl` | the change-list library |
| `tcl/hooks/` | flow hooks: scan swap, the stock and the basilisk stitch, clock-tree settings, the reorder and the post-tree repair |
| `flow/` | the stage runner, the CI flow, the judging of a finished run, the comparison of judged runs, start figures and pictures |
| `signoff/` | sign-off configurations of the FFT block, its revision 2 and the FEC block, for either flow |
| `tests/` | unit tests, black-box tests written from the specification, the shift-simulation bench generator, planted faults |
| `tests/cases/fft/` | the streaming FFT test block: RTL, model, bench, constraints, flow settings, test plans |
| `tests/cases/fft_r2/` | revision 2 of the FFT block, the netlist drop: the files that differ, links to the frozen block's settings and test plans, and its change note |
| `tests/cases/fec/` | the soft-decision FEC decoder test block, the same parts |
| `runs/` | a short record and the figures of each run that decided something |
| `doc/user_guide.rst` | the user guide: preparing a block, the test plan, running the tool and reading its outputs, worked through on the reduced FFT block |

## Running

The tools come from the machine: OpenROAD 26Q2, OpenROAD-flow-scripts in
`$FLOW_HOME` with the asap7 platform, Yosys, Verilator, KLayout and
`signoff`. The tests also need pytest and pytest-xdist for the system
Python (`apt-get install python3-pytest python3-pytest-xdist`), which
`.ci/run` installs.

`build/` should be a link to a folder of your own under `/var/cache`, so
that stage databases outlive a fresh checkout (a stage is redone only when
the content of its inputs changes). Runs of other checkouts may be reading
the folders already there, so never link to one that is not yours. Make the
folder before the link, because a link to a missing folder stops
`flow/run.py` with FileExistsError:

    mkdir -p /var/cache/basilisk-$USER
    ln -s /var/cache/basilisk-$USER build

Check that `$USER` is set first. A shell that a job runner or a container
starts often has it empty, and the lines above would then make and share
`/var/cache/basilisk-`. In such a shell, write a name of your own in its
place (`/var/cache/basilisk-jdoe`, for example), and use that name again
with the next checkout.

The test command, which CI runs:

    make -j8 test

It runs the unit tests and the black-box tests, each in two pytest-xdist
processes, beside three reduced blocks in the tool flow, and plants the
faults of `tests/faults/table.tsv` once the FFT block has its clock tree and
the FEC block has passed its checks, because the constraint checks read both
stitched databases.
Each block goes through `flow/ci_flow.py`, which runs the block's bench, the
tool flow and then the chain checks on the last database that the flow made:

| Block | Tool flow in CI | Checks on the result |
|---|---|---|
| Reduced FFT (`fft`) | stitch, tree, reorder, repair, routing | trace with the fixed segment, the hand-stitched dont-touch segment and the hard placement blockage; shift simulation of the routed netlist; holdcheck at both corners on the flow's extraction |
| Reduced FFT revision 2 (`fft_r2`) | `basilisk drop` from the FFT run's released chains, tree, reorder, repair | the drop report's figures; trace with the same three features; shift simulation of the clock-built netlist |
| Reduced FEC (`fec`) | stitch, tree, reorder, repair | trace with its two fixed segments; shift simulation of the clock-built netlist |

Revision 2 drops the chains that the FFT run's reorder wrote, so make
starts its tool flow when the FFT block has its tree. Its start and the FEC
block run beside the FFT block from the beginning.

CI leaves out the routing of revision 2 and of the FEC block, and with it
their holdcheck and the shift simulation of their routed netlists. The
reduced FFT block's route alone sets the length of CI, and each of the other
two would add a route as long as that (`runs/2026-12-22-ci`). Both pass the
whole of `flow/ci_flow.py` outside CI, the FEC block with `--block fec` and
revision 2 with `--block fft_r2`.

`CORES` sets the threads of the flow's OpenROAD steps and defaults to every
core of the machine (`nproc`). In `make test` and `make ci-flow` the three
reduced blocks share it: revision 2 and the FEC block get one core each, and
the FFT block gets `CORES` less two up to its tree and `CORES` less one
after it. On a machine that other runs share, give it on the command line:

    make -j8 test CORES=5
    make ci-flow CORES=5

`.ci/run` gives the cores that the load average leaves idle, from five to
twelve, or `CI_CORES` where that is set. `TEST_JOBS` sets the
pytest-xdist processes of each test set (2) and `FAULT_JOBS` the faults'
checks that run at a time (4).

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

Carrying released chains onto a new netlist after its scan swap and global
placement, with a map of the flops whose names changed; the outputs are those
of the stitch and a drop report of what moved. In the flow, the stitch hook
does this when the block's settings name the released files (the user
guide's section A netlist drop in the flow):

    bin/basilisk drop --chains released/plan.json --released-db released.odb \
        --db placed.odb --plan plan.toml --sdc shift.sdc --liberty cells.lib ... \
        --rename rename.map --out drop/

The full-size runs are make targets outside CI: `make start`, `make
baselines`, `make tool`, `make judge-full`, `make compare-full` (the
reference run, the rerun noise and each bar), or `make full` for all of
them. `make -j3 full` runs the tool flow and the baselines three at a
time. `BLOCK` picks the block: `fft` (the default; baseline1 runs as a
recorded failure and the list runs from baseline2 to baseline6),
`fec`, whose list runs from baseline2 to baseline8 and then baseline1,
because most of its seeds give no noise, or `fft_r2`, the netlist drop (baseline3 runs as a
recorded failure and baseline5 takes its place), whose tool flow first needs revision 1's tool flow through the tree (`make released`) unless
`RELEASED_RUN` names a folder holding a release's `scan_reorder` and
`4_1_reorder_input.odb`. A full-size detailed route needs about 16 GB, so
`flow/run.py` lets no more than two of them run at once on one build folder,
whatever the blocks (a third waits for a slot in `build/route_slots`;
`BASILISK_ROUTE_SLOTS` sets the number).
`flow/judge.py` judges a run again only when something that it reads has
changed (the run's layout, netlists, chains and repair logs, the Liberty
files, the checks, the sign-off configuration, the block's case files or the
tools' versions); `--force` judges it again regardless. It keys a run only
when no sign-off check ended in error and `flow/compare.py` can read every
figure of it, and exits 1 otherwise. `flow/compare.py` leaves out of the
noise band every baseline whose repair stopped on an error or that leaves a
functional violation that the reference does not have, and takes the next
baseline named in its place.

## Status

Figures name the run record they come from; the records name their commits.

### At this commit

Three changes since the longer moves reach the full-size results.

- The FFT block's core, in both revisions, takes `window_enable` once per
  sample, at the step that takes its first lane, so a CTRL write no longer
  reaches lanes 1 and up of a sample taken before it. The testbench's three
  CTRL tests (`ctrl_between`, `ctrl_paused`, `ctrl_streaming`) fail on the
  RTL before the mend and pass after it, in both revisions.
- The mend adds one flop, and the starts moved with it: at 2,500 ps the
  first revision's start missed setup by 2.6% of the period and revision
  2's by 10.3%, outside the 5 to 10% that the hold-buffer bar starts from.
  clk_fft is now 2,375 ps in the first revision and 2,560 ps in revision
  2, whose starts miss by 8.5% and 6.1% (`runs/2026-12-24-fft-starts`);
  revision 2's design file gives clk_fft its period, 2.56 ns, as target.
  The RTL before the mend still gives release 1.0's start byte for byte.
- The comparison leaves out of the noise band every baseline whose last
  hold repair gave up (`RSZ-0064` after global routing) or whose repair
  logged an error, and every baseline that leaves a functional violation
  that the reference does not have, and it takes the next seed named in
  its place. A tool run with a functional hold violation misses the hold
  bars whatever the band. `flow/judge.py` keys a run only when no sign-off
  check ended in error and the comparison can read the run.

The full-size runs of this commit were made from commits 8ddab93 to
83a9de4, whose differences no stage or judging reads, in one build folder
that started empty, and judged with `flow/judge.py` and `flow/compare.py`
(`runs/2026-12-24-mend-runs` for the runs' start and the reorders,
`runs/2026-12-24-full-bands` and `runs/2026-12-25-bands` for the judging;
revision 2's runs were judged again at commit d845fd4, whose design file
gives clk_fft its period as the target, with the same figures; FEC baseline5
to baseline8 were routed from their global routes at commit b6db209, whose
differences from 83a9de4 no stage reads). The tool flows' reorders
left 143 hops short of hold by the timer on the FFT block (3 above the
reorder's tail bound, so it warned), 82 on revision 2 and 58 on the FEC
block. Revision 2 and the FFT block are judged against full bands. The FEC
block's eight baselines are all the distinct baselines that its eight scan
ports allow, and baseline4 alone gives noise, so its bars are judged against
baseline4 with no noise:

| Bar | FFT | Revision 2 | FEC |
|---|---|---|---|
| Reference; noise band | baseline5; baseline2, baseline3, baseline5 (baseline6 is not read) | baseline4; baseline2, baseline4, baseline5 (baseline3 stops in global routing) | baseline4; baseline4 alone, no distinct seed left (baseline1 and baseline5 to baseline8 end their last hold repair with `RSZ-0064`; baseline2 and baseline3 leave such pins violating by their earlier runs) |
| Shift-mode hold, slow / fast | +43.6 / +13.2 ps, a hold check on each of 6,123 scan endpoints: met | +48.5 / +12.3 ps, 6,125 endpoints: met | +51.1 / +15.8 ps, 2,077 endpoints: met |
| Chain integrity | 24 chains of 253 to 254 (plan at most 260), 4 lockups, trace and shift simulation pass: met | 24 of 254 to 255, 4 lockups: met | 8 of 258 to 259 (at most 272), 2 lockups, both fixed segments: met |
| Hold buffers on scan paths, at least 40% fewer | 494 against 2,899 (83% fewer): met | 428 against 2,805 (85%): met | 152 against 984 (85%): met |
| Functional setup WNS, slow / fast | -211.0 / +100.3 ps against -219.7 / +39.4 ps, noise 12.2 / 39.1 ps: met | -182.2 / +102.0 ps against -208.2 / +98.2 ps, noise 19.5 / 2.5 ps: met | -144.7 / +188.6 ps against -109.2 / +171.7 ps, noise 0: slow not met |
| Functional hold WNS, slow / fast | +43.2 / +13.4 ps against +48.8 / +16.1 ps, noise 5.8 / 3.5 ps: met | +44.0 / +13.4 ps against +41.5 / +14.1 ps, noise 3.0 / 1.9 ps: met | +52.6 / +21.1 ps against +47.1 / +25.3 ps, noise 0: fast not met |
| Functional setup TNS, slow | -10.27 ns against -10.33 ns, noise 1.12 ns: met | -7.14 ns against -7.95 ns, noise 1.04 ns: met | -103.63 ns against -62.05 ns, noise 0: not met |
| Functional setup violating endpoints, slow | 76 against 77, noise 12: met | 71 against 73, noise 14: met | 1,454 against 1,292, noise 0: not met |
| Setup TNS at fast, hold TNS and violating endpoints at both corners | 0 against 0, noise 0: met | 0 against 0, noise 0: met | 0 against 0, noise 0: met |
| Pins over the slew limit, slow / fast | 0 / 0 against 1 / 0, noise 1 / 0: met | 1 / 0 against 0 / 0, noise 0: slow missed | 0 / 0 against 0 / 0, noise 0: met |
| Pins over the capacitance limit, DRC and router violations | 0 against 0, noise 0: met | 0 against 0, noise 0: met | 0 against 0, noise 0: met |
| Pins over the fanout limit | no limit set: not judged | no limit set: not judged | no limit set: not judged |
| Cell area, at most 2% more (fixed bar, no noise) | 7,056.0 against 7,215.1 um2 (-2.2%): met | 7,005.8 against 7,177.0 um2 (-2.4%): met | 3,723.0 against 3,705.9 um2 (+0.5%): met |
| Equivalence, scan enable and test mode at 0 (fixed bar) | pass: met | pass: met | pass: met |

No tool run has a functional hold violation. Revision 2's one miss is a
single SI pin at 0.3288 ns of slew against 0.32 ns at the slow corner, at
the end of a 106.6 um scan hop driven by an x1 flop output, which the
reorder does not buffer unless the driving cell is setup-critical. The FFT
block's reference, baseline5, leaves one slow-corner slew pin on the stock
stitch's scan-out buffer (0.3574 ns), as baseline2, baseline4 and baseline6
do, so those runs give noise; the record tells how the reference moved from
baseline3 when baseline5 was judged. The FEC block's functional bar is not
met: its slow-corner setup WNS, TNS and violating endpoints and its
fast-corner hold WNS are worse than baseline4's. The setup gap has the cause
found before: the reference's own clock tree. The fast hold gap lies on
survivor SRAM inputs that the tool run's repair closed just above its 20 ps
margin.
Sign-off also fails the FFT tool run's clock slew at the typical corner on
one clock pin (68.6 ps against 60 ps), which no FFT baseline fails: the
stock tree builder hung that flop on a leaf whose buffer stands about
80 um above it.
Every run fails sign-off on slow-corner setup, which the starts were set
to miss.

### Earlier runs under the current judging rule

The sections from release 1.0 to the longer moves below were judged on the
RTL before the window-enable mend, on the starts before it, and with the
former comparison, in which every named baseline gave noise. Their tables
show every row's noise, and the rows of fixed bars (shift hold, chains,
area, equivalence) take none. Under the current rule their functional
verdicts no longer stand as published:

- FEC block (release 2 and the later tool runs): baseline2 and baseline3
  leave fast-corner hold violations on the survivor SRAMs' `wd_in` pins
  that the reference (baseline4) does not have, so they give no noise, and
  baseline4 alone is left. Every functional band of those FEC tables (the
  setup TNS band of 39.33 ns and the fast hold WNS band of 53.7 ps among
  them) came from those two runs, so the FEC block's functional verdicts of
  those runs do not stand; they were not judged again against baseline4
  alone.
- FFT block (release 1.0 and the later tool runs): one of baseline2 and
  baseline4 had one slow-corner pin over the slew limit where the reference
  had none (the band's 1 in that row), so it gives no noise and the band is
  two runs. Which one, and whether any FFT or revision 2 baseline's repair
  after global routing ended with `RSZ-0064`, was not recorded.
- Revision 2 (release 2): no counted figure differs from the reference's in
  the recorded band; the repair logs were not recorded either.

None of the published tool runs had a functional hold violation, so the
new hold rule changes none of their hold verdicts.

### Release 1.0

Release 1.0 is commit 9f57245. Its full-size runs were made with `make
full` from clean checkouts of 745ba78 and then 9f57245, which differ in no
file the runs are keyed on, in one new, empty build folder
(`runs/2026-12-21-release-1.0`). The start reproduced the frozen start of
commit f60bce6 byte for byte: 48,007 cells, 6,094 scan cells in five edge
classes, 12 SRAMs, 63.1% utilization and a slow-corner setup WNS of
-211.1 ps at a 2.5 ns clk_fft period (8.4% of it). Baseline2, baseline3 and
baseline4 reproduced the earlier runs' routed databases byte for byte, and
baseline1 stopped in global routing again. Baseline3 is the reference. The
full-size plan has a fixed segment of 32 configuration-register bits, which
the tool flow keeps in bit order. `make compare-full` on the release's
judged runs:

| Bar | Reference (baseline3) | Tool | Noise | Met |
|---|---|---|---|---|
| Shift-mode hold, slow / fast | +35.1 / +12.8 ps | +42.6 / +15.2 ps, a hold check on each of 6,122 scan endpoints | fixed bar, no noise | yes |
| Chain integrity | 24 chains of 64 to 283 | 24 chains of 253 to 254 (plan 24, at most 260), 4 lockups, trace and shift simulation pass | fixed bar, no noise | yes |
| Hold buffers on scan paths, at least 40% fewer | 2,589 | 925 (64% fewer) | 46 | yes |
| Functional setup WNS, slow / fast | -195.0 / +100.5 ps | -189.1 / +110.6 ps | 15.5 / 3.3 ps | yes |
| Functional hold WNS, slow / fast | +40.0 / +13.7 ps | +37.5 / +16.5 ps | 5.1 / 4.8 ps | yes |
| Functional setup TNS, slow | -7.607 ns | -8.421 ns | 0.282 ns | no |
| Functional setup violating endpoints, slow | 65 | 68 | 2 | no |
| Setup TNS at fast, hold TNS at both corners, their endpoints | 0 | 0 | 0 | yes |
| Pins over the slew limit, slow / fast | 0 / 0 | 0 / 0 | 1 / 0 | yes |
| Pins over the capacitance limit | 0 | 0 | 0 | yes |
| Pins over the fanout limit | no limit set | no limit set | none | not judged |
| DRC and router violations | 0 | 0 | 0 | yes |
| Cell area, at most 2% more | 7,117.1 um2 | 6,983.2 um2 (-1.9%) | fixed bar, no noise | yes |
| Equivalence, scan enable and test mode at 0 | pass | pass | fixed bar, no noise | yes |

Two bars are missed: the tool run's slow-corner setup TNS and its number of
violating endpoints are worse than the reference beyond the three-run
noise. All of the difference lies on the 32 output registers of one
rotator, whose launching registers the flow's stock setup repair
buffered in the earlier tool run and not in this one; the tool's netlist
entered that repair with less TNS than any baseline, and the repair's own
result spreads over 1.7 ns between runs (the record's section on the
cause). Every other bar is met. The stitch took 17.1 s and 549 MB; the
reorder took 411.4 s and 992 MB, and 219 s with the later engine on the same
inputs and identical outputs (`runs/2026-12-22-reorder-time`).

### Release 2

Release 2's code is that of commit 279006a; the commits after it change
tests, documents and run records only. Its figures come from the runs below.

`basilisk drop` carries released chains onto a new netlist; the flow's
stitch hook runs it when a block's settings name the released files. Its
specification, review, unit tests and black-box tests written from the
specification are in, and CI runs it end to end on the reduced FFT
block's revision 2 through its tree.

The second release's full-size runs were made with `make full BLOCK=fec`
and `make full BLOCK=fft_r2` from a clean checkout of commit de8864b in a
new, empty build folder, with some runs restarted by hand for memory
(`runs/2026-12-22-release-2-runs`). The later commits change the hold-buffer
count's bound and the documents, and no file that the runs are keyed on.
All three starts came out byte for byte the frozen ones: the FEC block's
(commit cac4e15, `runs/2026-12-21-fec-start`: 26,923 cells, 2,067 scan
cells in three edge classes, 8 SRAMs, 67.4% utilization, -100.2 ps at a
1,210 ps clk_core period, 8.3% of it) and revision 2's (commit 5d2e830,
`runs/2026-12-21-fft-r2-start`: 48,003 cells, 6,096 scan cells, 63.2%,
-141.4 ps at 2.5 ns, 5.7%).

The FEC block's tool flow and three baselines were routed, judged and
compared (`runs/2026-12-22-fec-full`). Baseline4, the only baseline that
closes shift hold, is the reference:

| Bar | Reference (baseline4) | Tool | Noise | Met |
|---|---|---|---|---|
| Shift-mode hold, slow / fast | +53.0 / +19.2 ps | +50.9 / +17.1 ps, a hold check on each of 2,077 scan endpoints | fixed bar, no noise | yes |
| Chain integrity | 8 chains of 26 to 323 | 8 chains of 258 to 259 (plan 8, at most 272), 2 lockups, 2 fixed segments, trace and shift simulation pass | fixed bar, no noise | yes |
| Hold buffers on scan paths, at least 40% fewer | 984 | 401 (59% fewer) | 163 | yes |
| Functional setup WNS, slow / fast | -109.2 / +171.7 ps | -143.0 / +180.4 ps | 39.8 / 4.4 ps | yes |
| Functional hold WNS, slow / fast | +47.1 / +25.3 ps | +60.7 / +22.4 ps | 19.3 / 53.7 ps | yes |
| Functional setup TNS, slow | -62.05 ns | -106.85 ns | 39.33 ns | no |
| Functional setup violating endpoints, slow | 1,292 | 1,500 | 130 | no |
| Setup TNS at fast, hold TNS at both corners, their endpoints | 0 | 0 | setup 0; hold 0 / 0.197 ns and 0 / 20 endpoints (slow / fast), all from baseline2 and baseline3 | yes |
| Slew, capacitance, DRC, router violations | 0 | 0 | 0 | yes |
| Pins over the fanout limit | no limit set | no limit set | none | not judged |
| Cell area, at most 2% more | 3,705.9 um2 | 3,702.5 um2 (-0.1%) | fixed bar, no noise | yes |
| Equivalence, scan enable and test mode at 0 | pass | pass | fixed bar, no noise | yes |

The TNS miss lies on the ACS path-metric registers, where the tool run is
as good as baseline2 and baseline3 and the reference came out of the stock
setup repair 35 ns better than either.

Revision 2's drop kept 5,550 of the 6,062 scan cells that both revisions
share on their chain and in their place (91.6%), moved 475 along their
chain and 37 to another, added 34 and removed 32. Its tool flow and three
baselines were routed, judged and compared
(`runs/2026-12-22-release-2-runs`), with baseline3 as the reference:

| Bar | Reference (baseline3) | Tool | Noise | Met |
|---|---|---|---|---|
| Shift-mode hold, slow / fast | +49.2 / +14.9 ps | +41.7 / +10.0 ps, a hold check on each of 6,123 scan endpoints | fixed bar, no noise | yes |
| Chain integrity | 24 chains of 64 to 281 | 24 chains of 254 (plan 24, at most 260), 3 lockups, fixed segment kept, trace and shift simulation pass | fixed bar, no noise | yes |
| Hold buffers on scan paths, at least 40% fewer | 2,619 | 1,014 (61% fewer) | 36 | yes |
| Functional setup WNS, slow / fast | -210.0 / +79.6 ps | -204.9 / +72.3 ps | 12.0 / 12.1 ps | yes |
| Functional hold WNS, slow / fast | +35.6 / +15.5 ps | +33.6 / +12.6 ps | 7.8 / 2.3 ps | slow yes, fast no |
| Functional setup TNS, slow | -10.88 ns | -11.51 ns | 0.75 ns | yes |
| Functional setup violating endpoints, slow | 102 | 112 | 23 | yes |
| Setup TNS at fast, hold TNS at both corners, their endpoints | 0 | 0 | 0 | yes |
| Slew, capacitance, DRC, router violations | 0 | 0 | 0 | yes |
| Pins over the fanout limit | no limit set | no limit set | none | not judged |
| Cell area, at most 2% more | 7,149.0 um2 | 7,022.7 um2 (-1.8%) | fixed bar, no noise | yes |
| Equivalence, scan enable and test mode at 0 | pass | pass | fixed bar, no noise | yes |

The missed bar is a met hold slack: the tool run's worst fast-corner hold
is +12.6 ps on a functional hop inside a delay line, which the scan order
does not touch, and baseline4's worst is the same kind of hop at +13.2 ps.

### Timer rounds and isolation buffers

Since release 2 the reorder times its own result in up to four rounds and
prices every pair that the timer has timed by the timer's slack, and a scan
hop longer than 10 um from a setup-critical cell gets a buffer beside the
cell. The full-size tool flows of commits 14f6f35 (FFT and FEC blocks) and
5bfce8d (revision 2), judged with commit cb18100 against the same judged
baselines, give (`runs/2026-12-23-rounds-full-size`; the starts were copied
from the frozen ones and the FFT baselines run again with release 1.0's
figures, so this is not a release from an empty build folder):

| Bar | FFT | revision 2 | FEC |
|---|---|---|---|
| Hops short of hold after the reorder, by the timer | 372 (release 1.0: 543) | 224 (591) | 146 (281) |
| Hold buffers on scan paths | 813 against 2,589 (69% fewer; release 1.0: 925) | 713 against 2,619 (73%; 1,014) | 263 against 984 (73%; 401) |
| Shift hold, slow / fast | +43.7 / +10.2 ps | +39.6 / +10.4 ps | +50.1 / +16.4 ps |
| Setup TNS, slow, against reference and noise | -7.671 ns, -7.607 ns, 0.282 ns: met | -11.16 ns, -10.88 ns, 0.75 ns: met | -99.91 ns, -62.05 ns, 39.33 ns: met |
| Setup violating endpoints, slow | 63 against 65: met | 107 against 102, noise 23: met | 1,488 against 1,292, noise 130: missed |
| Hold WNS, fast | +10.2 ps against +13.7 ps, noise 4.8 ps: met | +14.8 ps against +15.5 ps, noise 2.3 ps: met | +22.4 ps against +25.3 ps: met |
| Every other bar | met | met | met |

The reorder took 174 s and 992 MB on the FFT block, 200 s on revision 2 and
62 s on the FEC block. The causes behind both changes are in
`runs/2026-12-22-hop-model-cause` and `runs/2026-12-22-functional-causes`.

### Longer moves

Since the timer rounds the reorder's Or-opt moves carry stretches of up to
32 segments, and a second miss of the median check ends the rounds with a
warning. The full-size tool flows of commit a5a5301 ran from a new, empty
build folder on a replaced machine, with each block's reference baseline
(`runs/2026-12-23-longer-moves-full-size`); the starts came out byte for
byte the frozen ones. Hops short of hold after the reorder, by the timer:
104 on the FFT block (release 1.0: 543, the timer rounds: 372), 120 on
revision 2 (591, 224) and 59 on the FEC block (281, 146), each at least a
third fewer than the release runs. The reorder took 360 s, 452 s and 127 s
beside eleven other runs, and under 1 GB.

Routed and judged, against each block's reference baseline alone, with the
noise bands of the earlier judging, since the other noise baselines have not
been routed in this build folder (`runs/2026-12-23-longer-moves-fft` for the
FFT block):

| Bar | FFT | revision 2 | FEC |
|---|---|---|---|
| Hold buffers on scan paths | 408 against 2,589 (84% fewer; release 1.0: 925, timer rounds: 813) | 471 against 2,619 (82%; 1,014, 713) | 153 against 984 (84%; 401, 263) |
| Shift hold, slow / fast | +41.5 / +11.7 ps | +42.1 / +14.8 ps | +51.2 / +18.0 ps |
| Setup TNS, slow | -7.650 ns against -7.607 ns, noise 0.282 ns: met | -10.75 ns against -10.88 ns: met | -105.73 ns against -62.05 ns, noise 39.33 ns: missed |
| Setup violating endpoints, slow | 65 against 65: met | 101 against 102: met | 1,485 against 1,292, noise 130: missed |
| Setup and hold WNS | within the earlier noise band (at most 3.1 ps below the reference) | within the earlier noise band (2.5 and 1.4 ps below at the fast corner) | met |
| Every other bar | met | met | met |

Each reference came out with the figures of its earlier judging. On the FFT
block every bar is met, so release 1.0's two misses do not come back. The
FEC block's misses come from its reference's clock tree: the tool run,
baseline2 and baseline3 get nearly the same tree and enter the post-tree
repair within 1.2 ns of each other, while baseline4's tree clocks four of
the eight ACS groups 36 to 52 ps later and enters it 32 ns better
(`runs/2026-12-23-fec-reference-tree`). After that repair the tool run is
5.7 to 8.0 ns better than baseline2 and baseline3; the stock repair after
global routing then recovers less setup on the tool's netlist (6.4 ns
against 20.8 to 31.7 ns) and closes the SRAMs' write-data hold, which those
two baselines leave short. That repair works through the violating
endpoints worst first and stops on its TNS fix-rate rule: on the tool's
netlist after the worst 45 of 1,519, before the first SRAM address or
enable pin (140th), whose reset cone the repair upsizes in baseline2, where
such a pin ranks 33rd (`runs/2026-12-23-fec-grt-repair`).

Since then the FEC block's baseline3 and revision 2's baseline4 have been
routed and judged in the same build folder, with the figures of their
earlier judging (`runs/2026-12-23-noise-baselines`). Against the FEC
block's baseline3 and baseline4 the tool run misses the same two bars
(noise 38.13 ns and 130, provisional; baseline2 was still routing). Revision 2's tool run meets every bar
against baseline3 and baseline4 (provisional, two baselines). The FFT
block's baseline2 and baseline4 and revision 2's baseline2 have not been
judged.

### CI

CI on a clean checkout runs the unit tests, the black-box tests written from
the specification, the blocks' benches, the three reduced blocks in the tool
flow with their checks (the FFT block routed, its revision 2 through the
drop and its tree, the FEC block through its tree), and the planted faults,
every live row caught. On a machine with nothing else running it passed on
commit 82df869 in 691 s (11.5 minutes, ten cores for the flows); beside
release 1.0's last routes it took 1,839 s on commit 774e33f with five
(`runs/2026-12-22-ci`). `.ci/run` gives the flows the cores that the load
leaves idle, five to twelve.

Open (reasons in the known issues):
- Revision 2's tool run misses the slow-corner slew bar on one SI pin at
  the end of a 106.6 um scan hop (0.3288 ns against 0.32 ns); every other
  bar of revision 2 is met against a full band.
- The FEC block's functional bar is not met. Judged against baseline4, the
  one of its eight distinct baselines that gives noise, with no noise, the
  FEC tool run misses four bars: slow-corner setup WNS (-144.7 against
  -109.2 ps), TNS (-103.63 against -62.05 ns) and violating endpoints
  (1,454 against 1,292), and fast-corner hold WNS (+21.1 against
  +25.3 ps, with no hold violation). Every other FEC bar is met.
- Sign-off fails the FFT tool run's clock slew at the typical corner on
  one of 6,099 clock pins (68.6 ps against 60), which no FFT baseline fails.
- No release has been made of the timer rounds, the longer moves or this
  commit.
- The FEC verdicts of the earlier runs were judged against a band that the
  current rule does not allow, and under the current rule the FFT block's
  earlier band lost the baseline with a slew pin over the limit, so release
  1.0's verdicts and those of the later FFT runs rest on two baselines.
- The starts' setup WNS moves further than the 5 to 10% window is wide
  when the RTL changes, so the FFT periods were set again for each revision
  (`runs/2026-12-24-fft-starts`).
- Release 1.0's own tool run misses the slow-corner setup TNS and
  violating-endpoint bars, and revision 2's second-release run the
  fast-corner hold WNS bar; the runs of the timer rounds and of the longer
  moves meet them.
- Sign-off's verdict is FAIL for every run on slow-corner functional setup,
  which the start was set to miss. Coverage and mutants have not been run
  at full size.
- Baseline1's global routing stops on the incremental route after repair,
  whose layer table reads as wrapped usage counters in the router.
- CI takes about half an hour when full-size runs share the machine
  (11.5 minutes without them), and routes only the FFT block.
- At the new starts 6 of the first revision's 68 clk_host output ports and
  13 of revision 2's 84 miss their budget (worst `out_data[25]`, -29.3 ps).
  Sign-off's gatesim cannot judge either new block's reduced
  configuration, since it builds the testbench at the full-size
  parameters. The FFT block's baselines fail sign-off's crossings check,
  since the stock stitch ends a chain on a synchronizer's first stage.
- OpenROAD 26Q2's hold repair reports only its last pass in its closing
  line, so the hold-buffer count's bound also reads the repair's cell
  names.
