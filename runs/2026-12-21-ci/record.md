# CI with the reorder, on three commits

`.ci/run` ran in fresh clones with an empty home and a build folder of its
own under /var/cache.

## Commit 60f174c, beside two full-size routes

The first CI run with `basilisk reorder` in the reduced tool flow and its
black-box tests, on 8 cores, while baseline1 and baseline2 of the start of
commit aadd0ee were in detailed routing (14 threads) and the tool flow was
in its tree. It passed in 2,334 s.

    261 passed in 501.44s (0:08:21)          (black-box tests)
    473 passed in 634.15s (0:10:34)          (unit tests)
      hops short of hold  121 before, 31 after by the model, 122 before, 59 after by the timer, of 604 hops between scan cells (worse corner, margin 20 ps)
    basilisk reorder took 38.835 s
    Took 1589 seconds: detailed_route ...
    traced 4 chains, lengths 153 to 153, 4 lockups: PASS
    SHIFT PASS 4 chains, 306 cycles
    7 passed, 0 failed                       (planted faults)

## Commit 2bee23a, the frozen constraints

The constraints with the per-port budget clock, CI on 12 cores. The two
full-size judge runs (6 cores each) shared the machine for its first 15
minutes, and nothing else ran after. It passed in 1,276 s (21.3 minutes).

    261 passed in 416.88s (0:06:56)          (black-box tests)
    473 passed in 491.06s (0:08:11)          (unit tests)
    [INFO RSZ-0032] Inserted 151 hold buffers.   (post-tree repair of the reduced block)
    Took 689 seconds: detailed_route ...
    traced 4 chains, lengths 153 to 153, 4 lockups: PASS
    SHIFT PASS 4 chains, 306 cycles
    [ci_flow] all steps passed
    7 passed, 0 failed                       (planted faults)

The commits after 2bee23a change run records, the README and the known
issues only. CI has not been timed on an otherwise idle machine with the
reorder in it; the router still takes more than half of the run.

## Commit 9b1376d, with the router hook on the reduced block

The reduced configuration now drops the unused track grids and the short
clock roots' spacing rule before detailed routing
(`runs/2026-12-21-router-probe`). CI ran in a fresh clone on 12 cores,
beside a full-size detailed route of 10 threads at nice 15. It passed in
892 s (14.9 minutes), and the reduced block's route took 332 s where it had
taken 689 s on commit 2bee23a.

    264 passed in 395.06s (0:06:35)          (black-box tests)
    526 passed in 461.57s (0:07:41)          (unit tests)
    pre_detail_route: non-default rule taken off 60 nets shorter than 20 um
    Took 332 seconds: detailed_route ...
    traced 4 chains, lengths 153 to 153, 4 lockups: PASS
    SHIFT PASS 4 chains, 306 cycles
    7 passed, 0 failed                       (planted faults)

An earlier clean-clone run on commit 8757a73 passed too, at nice 19 beside
two full-size routes and a judge run, in about 40 minutes; it was a check
of the merged engine changes, not a timing.

## Commit 73db2b9, with the workload bench and the lockup tests

CI ran in a fresh clone (`CI=true`, an empty HOME) on 12 cores, beside a
sign-off run of three jobs for its first six minutes and alone after that.
It passed in 958 s (16.0 minutes). The bench now has a fourth test
(workload), and the unit tests include the walk of the lockup latches'
fanout.

    264 passed in 432.66s (0:07:12)          (black-box tests)
    544 passed in 518.66s (0:08:38)          (unit tests)
    [ci_flow] ok bench workload (2 s)
    pre_detail_route: non-default rule taken off 60 nets shorter than 20 um
    Took 363 seconds: detailed_route ...
    traced 4 chains, lengths 153 to 153, 4 lockups: PASS
    SHIFT PASS 4 chains, 306 cycles
    7 passed, 0 failed                       (planted faults)

## Commit 27744f3, the reduced block's segments and blockage and the drop

CI with the reduced configuration's fixed segment, hand-stitched dont-touch
segment and hard placement blockage, and with the drop's unit and black-box
tests, on 12 cores. Two full-size detailed routes (5 threads each), a
full-size tree repair and two reduced flows of other work shared the machine
for its whole run, at a load average of 21 to 26 on 15 cores. It passed in
1,302 s (21.7 minutes).

    490 passed, 1 xfailed in 1138.70s (0:18:58)   (black-box tests)
    888 passed in 1130.22s (0:18:50)              (unit tests)
    basilisk stitch took 9.43 s
      hops short of hold  118 before, 31 after by the model, 118 before, 63 after by the timer, of 604 hops between scan cells (worse corner, margin 20 ps)
    basilisk reorder took 31.721 s
    Took 558 seconds: detailed_route ...
    traced 4 chains, lengths 153 to 153, 4 lockups: PASS
    fixed segment cfg_write_data: chain_1, positions 110 to 141 (32 cells), as in SCANDEF and chain report
    dont-touch u_core.sample_q[1]$_SDFF_PN0_: 5 pins unchanged, SI kept on net _0089_, chain_2 position 142
    620 hops checked against 1 hard placement blockages
    blockage (17.000, 2.160) to (19.000, 14.000): 19 hops span it, 11 of them go round it, 41.5 um longer in all
    SHIFT PASS 4 chains, 306 cycles
    7 passed, 0 failed                            (planted faults)

The expected failure is the stitch's fault with a class-changing fixed
segment, listed in the known issues. The unit and black-box tests now take
about as long as the reduced flow, so on a loaded machine they, not the
router, set the run's length. CI has not been timed on an idle machine
since the drop's tests came in.

