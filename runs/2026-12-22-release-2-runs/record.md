# Second release: the full-size runs

The second release's full-size runs use their own build folder
(`/var/cache/basilisk-rel2/build`), new and empty, and clean clones of
main: commit e6cf26b for the two starts and the FEC block's first two
baselines, commit ba386ab for the FEC block's tool flow. The keys of
`flow/run.py` carry every finished stage to the release commit as long as
the files that a stage reads keep their content.

## The starts reproduced

| Block | Command | Time | `3_3_place_gp.odb` SHA-256 | Frozen start |
|---|---|---|---|---|
| FEC | `flow/run.py fec full start --cores 4` | 16 min | e4c91e9695ad4a15... | same (`runs/2026-12-21-fec-start`) |
| FFT revision 2 | `flow/run.py fft_r2 full start --cores 4` | 20 min | 4cc1c3a5b7069672... | same (`runs/2026-12-21-fft-r2-start`) |

Both starts are byte for byte the frozen ones, so their figures stand as
recorded: the FEC block at -100.2 ps (8.3% of 1,210 ps) and 67.4%, revision
2 at -141.4 ps (5.7% of 2.5 ns) and 63.2%.

## The released chains for revision 2's drop

Revision 2's tool flow drops release 1.0's chains. A drop needs the
released chain plan and the database that the plan was made from. Release
1.0's tool run (`runs/2026-12-21-release-1.0`) kept its reorder's chain plan
(`scan_reorder/plan.json`) but, under that release's reorder hook, deleted
the database that the reorder read. That database was made again without
changing the release run: the tool run's tree stage was run once more on a
copy of its `3_place.odb` and `3_place.sdc`, in a scratch work folder, from
the release commit's clone, with `write_snapshot.tcl` given as
`POST_CTS_STITCH_TCL` so that the stage wrote the database at the point
where the reorder hook reads it and ended there:

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=.../tests/cases/fft/flow/config.mk \
        WORK_HOME=<scratch> FLOW_VARIANT=tool DESIGN_NICKNAME=fft BLOCK_SIZE=full \
        PROJECT_ROOT=<release clone> TEST_PLAN=.../plan_full.toml NUM_CORES=3 \
        DONT_USE_CELLS=... STITCH=basilisk OR_SEED=1 STOCK_PORT_SHIFT=0 \
        POST_CTS_STITCH_TCL=.../write_snapshot.tcl do-4_1_cts

Its netlist digest, computed as the engine computes it (`netlist_digest.py`),
equals the one that the released plan records, so it is the database that
the release's reorder read:

    a4d727e63db5fe152978f09401b4825b12d9bc01d7d4d155968500eb63320336

The plan's folder and this database are kept together in
`/var/cache/basilisk-rel2/released/fft_full_tool`, which `RELEASED_RUN`
names for revision 2's runs. The reorder of the current engine, run by hand
on this database and the release's stitched chains, writes all five of its
files byte for byte as the release wrote them (`runs/2026-12-22-reorder-time`).

## The first set, lost

The FEC block's baseline2 and baseline3 (`make -j2 baseline2 baseline3
BLOCK=fec CORES=4`) and its tool flow (`make tool BLOCK=fec CORES=4`) were
started from the first two clones at low priority beside release 1.0's last
two routes. A clean clone of d6775a9, linked to the same build folder, then
ran

    make -j4 -O tool baseline2 baseline3 baseline4 BLOCK=fec CORES=4
    RELEASED_RUN=/var/cache/basilisk-rel2/released/fft_full_tool \
        make -j4 -O tool baseline2 baseline3 baseline4 BLOCK=fft_r2 CORES=4

side by side, eight flows on 15 cores at a load of about 32. Every run
finished its global routing but the FEC block's baseline4, and none its
detailed routing, before the machine was replaced and the build folder,
with the released files above, was lost. What these runs showed of the drop
and the reorder is below, together with the second set, which gave the same
figures.

## The second set

A clean clone of de8864b with a new, empty build folder ran

    BASILISK_ROUTE_SLOTS=4 make -j4 -O full BLOCK=fec CORES=4
    BASILISK_ROUTE_SLOTS=2 make -j5 -O full BLOCK=fft_r2 CORES=3

side by side, the second at low priority. Without `RELEASED_RUN`, `make
released` ran release 1.0's tool flow through its tree in the same build
folder (its start byte for byte the frozen one, SHA-256 b1180fe5eb76bb83...),
and revision 2's drop read that run's files. All three starts came out byte
for byte the frozen ones. A 16 GB swap file guarded the machine's 47 GB.

Route slots and memory were managed by hand, which is why some runs were
started again with their own commands. Revision 2's tool flow was stopped
while it waited for a route slot and run again with `flow/run.py fft_r2 full
tool --cores 8`, which found every stage up to its global route up to date
and routed in 32 minutes. Its baseline4 and baseline2 were run again the same
way with `BASILISK_ROUTE_SLOTS=4`, baseline2 after its first route attempt
was killed ten minutes in, when four FFT routes and an FEC route filled the
memory and swapping slowed the FEC route.

| Stage time (h:mm) | FEC tool | FEC b2 | FEC b3 | FEC b4 | r2 tool | r2 b2 | r2 b3 | r2 b4 |
|---|---|---|---|---|---|---|---|---|
| tree and post-tree repair | 0:13 | 0:16 | 0:14 | 0:10 | 0:24 | 0:26 | 0:23 | 0:22 |
| global route and its repair | 0:20 | 0:18 | 0:28 | 0:17 | 0:18 | 1:59 | 1:28 | 1:27 |
| detailed route | 1:14 | 2:10 | 1:34 | 1:24 | 0:32 | 1:16 | 1:57 | 1:40 |

Revision 2's baselines ran at low priority, so their times are not those of
an undisturbed run; baseline2's route is its second attempt. The FEC
block's runs are judged in `runs/2026-12-22-fec-full`. Revision 2's four
runs were judged with `flow/judge.py fft_r2 full RUN` (the tool run's
hold-buffer count again after commit 279006a, with `--skip-signoff`) and
compared with `flow/compare.py fft_r2 full --baselines baseline2 baseline3
baseline4`.

## Revision 2's drop

The drop carried release 1.0's chains onto revision 2's start in the stitch
hook, from the second set's log (the first set's gave the same figures and
took 40.2 s at full priority):

    basilisk drop: fft_engine, 6096 scan cells on 24 chains of 254 to 254
      scan cells on the released chains          6094
      scan cells on the new chains               6096
      in place                                   5550
      moved on their chain                       475
      moved to another chain                     37
      added                                      34
      removed                                    32
      renamed                                    169
      lockup latches kept                        2
      lockup latches added                       1
      lockup latches removed                     2
      cells transferred by the balance           33
      scan wire, released order                  87880.4 um
      scan wire, new chains                      60990.2 um
      scan wire, stitch from nothing             28681.6 um
      run time            426.5 s (reading 199.8 s, extraction 28.5 s, stitch from nothing 18.9 s, drop 157.8 s, rendering 21.3 s, writing 0.3 s)

Of the 6,062 scan cells that both revisions have, 5,550 (91.6%) kept their
chain and place, 475 moved on their chain and 37 to another one, and 169
were matched through the rename map. The drop's chains need twice the scan
wire of a stitch from nothing (61.0 against 28.7 mm), because revision 2's
start was placed afresh and the released order no longer follows the cells.
The reorder after the tree then shortened the wire to 27.7 mm, with the same
figures in both sets:

    basilisk reorder: fft_engine, 6096 scan cells on 24 chains
      hops short of hold  618 before, 150 after by the model, 698 before, 591 after by the timer, of 6069 hops between scan cells (worse corner, margin 20 ps)
      scan wire           52267.2 um before, 27726.2 um after
      change list         5157 SI pins moved, 3 cells left without a load removed
      run time            140.0 s (reading 3.0 s, timer requests 0.2 s, timer 116.2 s, hop fit 0.1 s, ordering 20.3 s, writing 0.3 s)

The timer found 591 hops still short of hold where the model predicted 150,
the widest gap yet between the two (release 1.0's FFT tool run: 543 against
358; the FEC tool run: 281 against 99). The flow's repair then inserted
1,610 hold buffers (1,217 after the tree, 393 after global routing), and
the final database has 1,610 cells named `hold*`, so here the repair's log
lines are complete.

## A correction

The first set's logs were read as showing a wide spread in the FEC block's
post-tree hold repair (110 and 44 buffers in baseline2 and baseline3, 1,306
in baseline4, 2 in the tool run). Those were the repair's closing `RSZ-0032`
lines, which in OpenROAD 26Q2 count only the repair's last pass. In the
second set the databases after the tree hold 1,327, 1,352 and 848 cells
named `hold*` in baseline2, baseline4 and the tool run, where the same lines
read 110, 1,306 and 2 (`runs/2026-12-22-fec-full`). The post-tree repair
does stop on the SRAMs' address and write-data inputs in every FEC run
(`RSZ-0064`).

## Revision 2 judged

Baseline3 is the reference. Every bar is met but the fast corner's
functional hold WNS.

| Bar | Reference (baseline3) | Tool | Noise | Met |
|---|---|---|---|---|
| Shift-mode hold, slow / fast | +49.2 / +14.9 ps | +41.7 / +10.0 ps, a hold check on each of 6,123 scan endpoints | | yes |
| Chain integrity | 24 chains of 64 to 281 | 24 chains of 254 (plan 24, at most 260), 3 lockups, the fixed segment in bit order, trace and shift simulation pass | | yes |
| Hold buffers on scan paths, at least 40% fewer | 2,619 | 1,014 (61% fewer) | 36 | yes |
| Functional setup WNS, slow / fast | -210.0 / +79.6 ps | -204.9 / +72.3 ps | 12.0 / 12.1 ps | yes |
| Functional hold WNS, slow / fast | +35.6 / +15.5 ps | +33.6 / +12.6 ps | 7.8 / 2.3 ps | slow yes, fast no |
| Functional setup TNS, slow | -10.88 ns | -11.51 ns | 0.75 ns | yes |
| Functional setup violating endpoints, slow | 102 | 112 | 23 | yes |
| Setup TNS at fast, hold TNS at both corners, their endpoints | 0 | 0 | 0 | yes |
| Slew, capacitance, DRC, router violations | 0 | 0 | 0 | yes |
| Pins over the fanout limit | no limit set | no limit set | | not judged |
| Cell area, at most 2% more | 7,149.0 um2 | 7,022.7 um2 (-1.8%) | | yes |
| Equivalence, scan enable and test mode at 0 | pass | pass | | yes |

The baselines put 2,624, 2,619 and 2,655 hold buffers on scan paths, and
their repair inserted 3,386, 3,283 and 3,316 (the databases' `hold*` cells
agree with the logs on all four runs).

The missed bar is a hold slack that is met. The tool run's worst fast-corner
hold is +12.6 ps on a register-to-register hop inside a delay line
(`u_core.g_stage[3].u_stage.g_lane[1].u_delay.g_flops.taps[152]` to
`taps[184]`), a functional path that the scan order does not touch.
Baseline4's worst is the same kind of hop in another delay line at +13.2 ps,
and the reference's worst is an SRAM enable at +15.5 ps, so the bar's
2.3 ps of noise is narrower than the spread of such hops; the tool run
misses it by 0.6 ps.

Sign-off's crossings check fails on all three baselines, because the stock
stitch ends a chain on a synchronizer's first stage
(`u_out_fifo.write_gray_meta[3]`), as it did on the first revision. The tool
run passes crossings. Every run fails slack on the slow corner's setup,
which the start was set to miss, and on output setup at 29 to 38 `status`
ports (32 in the tool run, worst `status[5]`, -39.3 ps).

The groups that the judge leaves out (`signoff run signoff/fft_r2.toml -D
size=full -D run=RUN -D stitch=... --only
macros,grid,lvs,structure,design,bench,gatesim,power,ir`, each with its own
`--out`) all pass on the tool run (power 22.30 mW on the bench's workload).
On baseline3 eight pass (22.32 mW) and structure fails, since the stock
flow leaves `test_mode` unread. Coverage and mutants were not run.

`placement.png` shows the routed tool run with its 24 chains, drawn as
straight lines from cell to cell.
