# CI with the smaller reduced configuration

`.ci/run` ran in a fresh clone of commit 4b113b0, with an empty home and a
build folder of its own under /var/cache, while two full-size detailed
routes (8 threads, about 32 GB) ran beside it. It passed in 1,547 s.

    216 passed in 265.65s (0:04:25)          (black-box tests)
    453 passed in 435.63s (0:07:15)          (unit tests)
    [ci_flow] ok tool flow (1449 s)
    traced 4 chains, lengths 153 to 153, 4 lockups: PASS
    SHIFT PASS 4 chains, 306 cycles
    [ci_flow] all steps passed
    7 passed, 0 failed                       (planted faults)

The reduced configuration now has 4,947 cells after synthesis (612 scan
cells, three SRAMs) in place of 10,647. Detailed routing still took 896 s of
the flow's 1,449 s, on 8 threads of a loaded machine:

    Took 896 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

Halving the cells halved the router's CPU time but not its wall time, which
follows the die that the three SRAMs and their halos set. A core at 35%
instead of 50% utilization gave no gain (1,292 instead of 1,373 violations
after the first pass, 5,821 instead of 4,216 CPU seconds). CI has not been
timed on an idle machine, so whether it meets twenty minutes there is open.

## Second run, commit d4528eb

The same command on a fresh clone of commit d4528eb (the engine key's tests,
the final stage without the IR estimate, the comparison, holdcheck and trace
fixes) ran with nothing else on the machine and passed in 1,361 s:

    218 passed in 259.89s (0:04:19)          (black-box tests)
    473 passed in 451.35s (0:07:31)          (unit tests)
    [ci_flow] ok tool flow (1250 s)
    traced 4 chains, lengths 153 to 153, 4 lockups: PASS
    SHIFT PASS 4 chains, 306 cycles
    7 passed, 0 failed                       (planted faults)
    Took 792 seconds: detailed_route ...

So CI takes about 23 minutes on this machine alone, over the twenty it aims
at, and detailed routing of the reduced block is more than half of it.
