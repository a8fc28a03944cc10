# CI with three reduced blocks side by side

CI now runs the reduced FEC block and the reduced revision 2 of the FFT
block beside the reduced FFT block, and the unit and black-box tests under
pytest-xdist. `.ci/run` ran in a fresh clone of commit d77725e with an empty
home and a build folder of its own under /var/cache:

    git clone /work/dev19 /tmp/ci_dev19 && cd /tmp/ci_dev19
    CI=true HOME=$(mktemp -d) bash .ci/run      # make -j8 --output-sync=target test CORES=5

The three flows shared five cores: the FFT block had three up to its tree and
four after it, and revision 2 and the FEC block one each. Each test set ran
in two pytest-xdist processes and the planted faults four at a time. Four
full-size runs of two other checkouts (FFT baselines in their trees and
global routing, FEC baselines in their trees) shared the machine for the
whole run, at a load
average of 18 to 35 (27 on average, sampled each minute) on 15 cores.

It passed in 1,655 s (27.6 minutes), which misses the twenty-minute aim.

## Each block

| Target | Flow in CI | Took | Result |
|---|---|---|---|
| FFT (`fft`) | start to routing, then trace, shift simulation, holdcheck | 1,655 s, the whole run | pass |
| Revision 2 (`fft_r2`) | start beside the FFT block, then the drop, tree and repair once the FFT block has its tree | done at about 16 minutes | pass |
| FEC (`fec`) | start to its tree and repair, then trace and shift simulation | done at about 9 minutes | pass |
| Unit tests | 945 tests, two processes | 649 s | pass |
| Black-box tests | 491 tests, two processes | 857 s | 490 passed, 1 expected failure |
| Planted faults | four at a time, once the FFT block has its tree | about 2 minutes | 13 passed, 0 failed (12 caught, F01 equivalent, F02 retired) |

FFT block:

    basilisk stitch took 11.97 s
      hops short of hold  118 before, 31 after by the model, 118 before, 63 after by the timer, of 604 hops between scan cells (worse corner, margin 20 ps)
    [INFO RSZ-0032] Inserted 164 hold buffers.
    Took 680 seconds: detailed_route ...
    [ci_flow] ok tool flow (878 s)
    traced 4 chains, lengths 153 to 153, 4 lockups: PASS
    fixed segment cfg_write_data: chain_1, positions 110 to 141 (32 cells), as in SCANDEF and chain report
    dont-touch u_core.sample_q[1]$_SDFF_PN0_: 5 pins unchanged, SI kept on net _0089_, chain_2 position 142
    blockage (17.000, 2.160) to (19.000, 14.000): 19 hops span it, 11 of them go round it, 41.5 um longer in all
    SHIFT PASS 4 chains, 306 cycles
    slow: 620 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 49.50 ps, 0 non-scan violations
    fast: 620 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 18.93 ps, 0 non-scan violations
    [ci_flow] fft: all steps passed

Revision 2, with the same drop figures as its first run
(`runs/2026-12-21-fft-r2-drop`):

    basilisk drop: fft_engine, 634 scan cells on 4 chains of 158 to 159
      hops short of hold  82 before, 29 after by the model, 83 before, 76 after by the timer, of 626 hops between scan cells (worse corner, margin 20 ps)
    [ci_flow] ok drop: in_place 562, moved_on_chain 13, moved_to_chain 25, added 34, removed 12, renamed 44
    traced 4 chains, lengths 158 to 159, 4 lockups: PASS
    fixed segment cfg_write_data: chain_1, positions 111 to 142 (32 cells), as in SCANDEF and chain report
    dont-touch u_core.sample_q[1]$_SDFF_PN0_: 5 pins unchanged, SI kept on net _0094_, chain_2 position 147
    blockage (17.000, 2.160) to (19.000, 14.000): 7 hops span it, 0 of them go round it, 0.0 um longer in all
    SHIFT PASS 4 chains, 318 cycles
    [ci_flow] fft_r2: all steps passed through cts

FEC block:

    basilisk stitch took 9.315 s
      hops short of hold  89 before, 26 after by the model, 91 before, 46 after by the timer, of 537 hops between scan cells (worse corner, margin 20 ps)
    [ci_flow] fec: the test plan holds no dont-touch cells, so no connection is compared with the placed database
    [ci_flow] fec: the reduced floorplan holds no hard placement blockage, so no hop is checked against one
    traced 4 chains, lengths 135 to 136, 2 lockups: PASS
    fixed segment symbol_capture: chain_0, positions 0 to 6 (7 cells), as in SCANDEF and chain report
    fixed segment symbol_register: chain_1, positions 129 to 135 (7 cells), as in SCANDEF and chain report
    SHIFT PASS 4 chains, 272 cycles
    [ci_flow] fec: all steps passed through cts

## Tests beside each other

Every test writes into a folder of its own: pytest's `tmp_path`, or a
black-box workspace under `build/tests` named by its time and process, with
the unpacked Liberty shared through an atomic rename. No test needed a
change to run in several processes. The black-box session fixture did: it
built every case's database and stitch up front in four threads, and under
xdist each process would build all of them. It now builds them up front only
in a plain run, and under xdist a process builds what its tests ask for.
`--dist loadfile` keeps each file in one process, so the module fixtures of
the drop and reorder tests, which build their own databases, run once. The
black-box file of the drop is the longest (1,141 s of the 3,700 s that the
black-box tests took in three processes in an earlier try, beside the
flows), so a fourth process would gain little.

## Where the time goes

The FFT block's own flow is the whole length of the run. Revision 2, the
FEC block, both test sets and the faults all end more than ten minutes
before it.

| FFT block | Took |
|---|---|
| Start: synthesis, floorplan, global placement | 553 s (the macro placer 220 s of it) |
| Stitch, detailed placement, tree, reorder and repair | 136 s |
| Bench, global routing, detailed routing, final | 923 s (detailed routing 680 s on four threads) |
| Trace, shift simulation, holdcheck | 34 s |

The macro placer of the reduced floorplan took 220 s while using 54 s of
processor time. Its placement could be given in `MACRO_PLACEMENT_TCL`, but
the flow scripts run the macro placer after a given placement as well, so
nothing was changed there.

| | Commit 27744f3 (`runs/2026-12-21-ci`) | Commit d77725e |
|---|---|---|
| Blocks in the tool flow | FFT, routed | FFT routed; revision 2 and FEC through their trees |
| Cores for the flows | 12 | 5 |
| Unit tests | 888 in 1,130 s, one process | 945 in 649 s, two processes |
| Black-box tests | 490 in 1,139 s, one process | 490 in 857 s, two processes |
| Load average beside it | 21 to 26 | 18 to 35 |
| Whole run | 1,302 s | 1,655 s |

## What CI leaves out

CI does not route revision 2 or the FEC block, so their holdcheck and the
shift simulation of their routed netlists run outside CI. With the flows
held to five cores, the FFT block's route alone sets the length of CI, and
either of the others would add a route as long or longer. The FEC block's
whole tool flow took 58.8 minutes on two threads, 2,805 s of it in
detailed routing, and the FFT block's took 57.9 minutes on three threads,
side by side with each other, the test sets and full-size runs at a load
average near 30 (`flow/run.py BLOCK reduced tool` in a build folder of this
work, before the CI run).

Outside CI, `flow/ci_flow.py --block fec` then ran the checks on that routed
FEC block, with the same trace and shift simulation as above and holdcheck:

    traced 4 chains, lengths 135 to 136, 2 lockups: PASS
    SHIFT PASS 4 chains, 272 cycles
    slow: 549 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 51.86 ps, 0 non-scan violations
    fast: 549 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 17.95 ps, 0 non-scan violations
    [ci_flow] fec: all steps passed

After the CI run, `flow/ci_flow.py --block fft_r2 --cores 4` took revision 2
of that build folder on from its tree through routing in 967 s (797 s of it
in detailed routing, at a load average near 19) and passed every check,
holdcheck for the first time on revision 2:

    traced 4 chains, lengths 158 to 159, 4 lockups: PASS
    SHIFT PASS 4 chains, 318 cycles
    slow: 642 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 48.82 ps, 0 non-scan violations
    fast: 642 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 18.63 ps, 0 non-scan violations
    [ci_flow] fft_r2: all steps passed

Routed in CI, revision 2 would share the five cores with the FFT block's
route from about the fifteenth minute on, and both routes would then run at
about half the threads each.

## Checks seen to fail

The first `ci_flow.py --block fec --through cts` stopped in the trace, because
`--before` needs dont-touch cells and the FEC plan has none:

    basilisk: error: no dont-touch cell in the test plan or in .../3_3_place_gp.odb, so there is nothing to compare
    [ci_flow] FAIL trace on the clock-built database (exit 2, 10 s)

`ci_flow.py` now passes `--before` only when the plan has a `[[dont_touch]]`
table and `--blockages` only when the block's reduced floorplan holds a
blockage, says so when it leaves either out, and stops on a block whose
blockage count it is not given. Before this change it would have stopped on
the FEC block with a KeyError after the tool flow. `tests/test_flow_ci_blocks.py`
covers these rules and a failing step, and fails when revision 2's target no
longer waits for the FFT block's tree (tried by taking the prerequisite out of
the Makefile).

## Not run

Sign-off, the hold-buffer count and the baselines of any reduced block; CI
on an idle machine or on more than five cores; the routing of revision 2
and the FEC block inside CI.

## Commit 774e33f

With the engine's listed faults fixed, the tests written from their
specification and the planted faults over the second release's code
merged, `.ci/run` passed again in a fresh clone of commit 774e33f, in
1,839 s (30.6 minutes), beside release 1.0's two last detailed routes and
the FEC block's runs, at a load average of about 20: 995 unit tests and
553 black-box tests passed (none expected to fail now), the three reduced
blocks passed their checks, and 23 planted faults passed, every live row
caught. The flows got five cores, the floor that `.ci/run` now keeps when
the machine is busy.

## Commit 82df869, machine otherwise idle

With the full-size runs of other checkouts paused (SIGSTOP) for the whole
run, `.ci/run` on a fresh clone of commit 82df869 started at a load average
of 5.4 that fell towards zero, gave the flows ten cores, and passed in
691 s (11.5 minutes):

    CI: 15 cores, load 5.43, flows on 10
    1001 passed in 370.32s (0:06:10)      (unit tests)
    553 passed in 519.50s (0:08:39)       (black-box tests)
    23 passed, 0 failed                   (planted faults)
    [ci_flow] fec: all steps passed through cts
    [ci_flow] fft_r2: all steps passed through cts
    [ci_flow] fft: all steps passed
