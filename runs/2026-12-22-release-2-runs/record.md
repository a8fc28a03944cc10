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

## Runs under way

The FEC block's baseline2 and baseline3 (`make -j2 baseline2 baseline3
BLOCK=fec CORES=4`) and its tool flow (`make tool BLOCK=fec CORES=4`) were
started at low priority beside release 1.0's last two routes, and stopped
(SIGSTOP) while those routes finished. None of them has finished; their
completed stages are kept. The FEC block's baseline4 and every run of
revision 2 after its start have not been started.
