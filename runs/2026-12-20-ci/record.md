# CI on a clean checkout

`.ci/run` ran in a fresh clone of main, with an empty home and its own build
folder under /var/cache, on a machine that was also running two full-size
flows, so its times are longer than CI's own will be.

## First run, commit e7e3138: failed

    194 passed in 223.34s (0:03:43)          (black-box tests)
    392 passed in 363.65s (0:06:03)          (unit tests)
    [ci_flow] ok tool flow (2088 s)
    traced 4 chains, lengths 303 to 303, 4 lockups: FAIL, 4 differences
      chain report chain_2: lockup bsk_lockup_2_0 clock_net is clk_adc in the report, clknet_2_3__leaf_clk_adc_regs in the netlist

The trace compared the net each lockup latch hangs on with the chain
report's, but the clock tree re-hangs every latch on one of its leaf nets.
The trace now compares the latch's clock and phase (the cycle count checks
the phase); on the same routed database it then passed:

    traced 4 chains, lengths 303 to 303, 4 lockups: PASS

and the shift simulation of the same routed netlist, and the planted faults:

    SHIFT PASS 4 chains, 606 cycles
    7 passed, 0 failed

An earlier attempt on commit 17ba557 stopped in global placement:
`make -j3 test` passed its job server down to the flow's own make, which then
ran the ORFS step targets out of order (`3_1_place_gp_skip_io.odb does not
exist`). The stage runner now clears the parent make's flags.

## Second run, commit b0594fb


Passed (exit 0):

    194 passed in 234.75s (0:03:54)
    392 passed in 375.86s (0:06:15)
    [ci_flow] ok tool flow (2065 s)
    traced 4 chains, lengths 303 to 303, 4 lockups: PASS
    SHIFT PASS 4 chains, 606 cycles
    [ci_flow] all steps passed
    7 passed, 0 failed                       (planted faults)

The reduced block's flow took most of the time, and detailed routing most of
the flow; on an idle machine it will be shorter, but not twenty minutes.
