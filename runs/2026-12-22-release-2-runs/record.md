# Second release: the full-size runs begun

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

## The runs

The FEC block's baseline2 and baseline3 (`make -j2 baseline2 baseline3
BLOCK=fec CORES=4`) and its tool flow (`make tool BLOCK=fec CORES=4`) were
started from the first two clones at low priority beside release 1.0's last
two routes, and stopped (SIGSTOP) while those routes finished, so their tree
and global-route times below are not those of an undisturbed run. A clean
clone of d6775a9, linked to the same build folder, then ran

    make -j4 -O tool baseline2 baseline3 baseline4 BLOCK=fec CORES=4
    RELEASED_RUN=/var/cache/basilisk-rel2/released/fft_full_tool \
        make -j4 -O tool baseline2 baseline3 baseline4 BLOCK=fft_r2 CORES=4

side by side. `flow/run.py` found the FEC runs' finished stages up to date
(their keyed files are the same at e6cf26b, ba386ab and d6775a9) and went on
with their detailed routes. Eight flows on 15 cores ran at a load of about
32, and three FEC routes (up to 9 GB each) beside a revision 2 route (15 GB)
left the 47 GB machine with 3 GB to spare, so a 16 GB swap file was added
as a guard while they ran. Revision 2's route slots were held by hand so
that its tool flow routed first and its baselines waited after global
routing.

| Stage time (h:mm) | FEC tool | FEC b2 | FEC b3 | FEC b4 | r2 tool | r2 b2 | r2 b3 | r2 b4 |
|---|---|---|---|---|---|---|---|---|
| stitch or drop, and resize | 0:01 | 0:01 | 0:01 | 0:01 | 0:01 | 0:01 | 0:01 | 0:01 |
| tree and post-tree repair | 1:19 | 0:56 | 0:48 | 1:04 | 0:55 | 0:41 | 0:36 | 0:37 |
| global route and its repair | 0:45 | 0:55 | 1:23 | | 0:59 | 1:39 | 1:11 | 1:10 |

### Revision 2's drop

The drop carried release 1.0's chains onto revision 2's start in the stitch
hook, from the flow's log:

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
      run time            40.2 s (reading 20.1 s, extraction 1.6 s, stitch from nothing 0.9 s, drop 16.2 s, rendering 1.4 s, writing 0.0 s)

Of the 6,062 scan cells that both revisions have, 5,550 (91.6%) kept their
chain and place, 475 moved on their chain and 37 to another one, and 169
were matched through the rename map. The drop's chains need
twice the scan wire of a stitch from nothing (61.0 against 28.7 mm),
because revision 2's start was placed afresh and the released order no
longer follows the cells. The reorder after the tree then shortened the
wire to 27.7 mm:

    basilisk reorder: fft_engine, 6096 scan cells on 24 chains
      hops short of hold  618 before, 150 after by the model, 698 before, 591 after by the timer, of 6069 hops between scan cells (worse corner, margin 20 ps)
      scan wire           52267.2 um before, 27726.2 um after
      change list         5157 SI pins moved, 3 cells left without a load removed
      run time            281.4 s (reading 6.2 s, timer requests 0.3 s, timer 220.1 s, hop fit 0.2 s, ordering 53.9 s, writing 0.6 s)

The timer found 591 hops still short of hold where the model predicted 150,
the widest gap yet between the two (release 1.0's FFT tool run: 543 against
358; the FEC tool run below: 282 against 98). The flow's post-tree repair
then inserted 1,217 hold buffers and its global-route repair 393, against
2,940 to 3,060 and 306 to 343 in the three baselines.

### The FEC tool flow

    basilisk stitch: fec_decoder, 2067 scan cells
      chains            8, lengths 258 to 259
      edge classes      3 (clk_core:rise, clk_io:fall, clk_io:rise), 1 mixed chains
      lockup latches    2
    basilisk reorder: fec_decoder, 2067 scan cells on 8 chains
      hops short of hold  316 before, 98 after by the model, 336 before, 282 after by the timer, of 2057 hops between scan cells (worse corner, margin 20 ps)
      run time            65.9 s (reading 3.3 s, timer requests 0.1 s, timer 53.2 s, hop fit 0.1 s, ordering 9.1 s, writing 0.1 s)

Every FEC run's post-tree hold repair stops at the SRAMs' address and data
inputs (`RSZ-0064`, -61 to -43 ps left at `u_survivors` macro pins), and the
number of buffers it keeps varies widely: 110 and 44 in baseline2 and
baseline3, 1,306 in baseline4, 2 in the tool run, whose global-route
repair then inserted 369 (51 and 60 in baseline2 and baseline3).
