# Reduced FFT block: sign-off of the routed tool flow

Before any full-size run reached routing, we judged the reduced block that
the landing CI run of commit 2185d69 had routed, to find what sign-off would
fail at full size. `flow/judge.py fft reduced tool --cores 3` ran in a clone
of commit f57f6b7 whose build folder pointed at that CI run's databases:
sign-off (`--only timing,placement,routing,drc,equiv,crossings`, its own
`--out`), the hold-buffer count, the trace, the shift simulation and
holdcheck on sign-off's parasitics.

## First judging, commit f57f6b7

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode
    PASS  slack        36 of 36 items passed
    PASS  routing      4 of 4 items passed
    FAIL  crossings    4 of 6 items passed
            fail synchroniser/u_adc_reset.acknowledge: u_cfg_bridge.host_request reaches scan_out[2], which is no flip-flop
            fail static/*: scan_out: matches no crossing that an earlier entry has not taken
    FAIL  constrained  18 of 19 items passed
            fail crossings/func: clk_adc to clk_fft: no bound on the paths to u_core.g_stage[1].u_stage.g_lane[0].u_delay.g_flops.taps[234]$_DFF_P_/SI; ...
    PASS  drc          3 of 3 items passed
    basilisk: error: slow corner: the SPEF .../SS.spef leaves 118 drivers of fft_engine without parasitics: clkload0/Y, clkload1/Y, ...

| Finding | Cause | Fix |
|---|---|---|
| `port_buffers`: test_mode meets logic unbuffered | The flow buffers ports at global placement, when test_mode drives nothing; the stitch then hung the clock gates' SE pins on the bare port | The gates go behind the port's buffer, or a new `bsk_test_mode_buf` at the port (commit 3a6b4cd) |
| `crossings`: a chain ending on `u_cfg_bridge.host_request` | That flop launches a listed synchronizer crossing, and the synchronizer entry took its path into `scan_out[2]` before the scan-out entry could | The scan-out entry comes first in the crossing list (commit 68ce949) |
| `constrained`: hops between clocks into SI pins without a bound | The functional mode's false path into SI pins (commit f57f6b7) removed the crossings' delay bound with the checks | The functional mode disables the CLK-to-SI check arcs instead (commit 68ce949) |
| holdcheck refused sign-off's SPEF | The tree's dummy loads (`clkload*`) have open outputs, which the timer lists as drivers without parasitics | Open outputs are left out; any other unannotated driver still fails (commit e2e97ad) |

## Second judging

With the constraint and sign-off changes of commit 68ce949 copied into the
clone, `signoff run ... --only timing,crossings` (own `--out`) on the same
database:

    PASS  crossings    6 of 6 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
            note: paths through the arcs disabled at tests/cases/fft/constraints/fft_func_scope.tcl:12 are not timed

The test-mode buffer needs a new stitch, so `electrical` could not pass on
this database; the full-size runs carry the fix. With holdcheck's fix,
`flow/judge.py --skip-signoff` on the same folder:

    traced 4 chains, lengths 303 to 303, 4 lockups: PASS
    SHIFT PASS 4 chains, 606 cycles
    hold buffers on scan paths: 221 (repair logs: 425 hold buffers inserted; 1220 scan inputs from chains)
    slow: 1220 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 47.35 ps, 0 non-scan violations
    fast: 1220 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 17.06 ps, 0 non-scan violations

Sign-off's figures for this database: shift hold 47.4 ps (SS) and 17.1 ps
(FF), functional hold 45.6 ps (SS) and 20.8 ps (FF), 0 DRC and 0 router
violations, cell area 1,528.5 um2.

## Not judged here

The functional setup WNS reads 0 at every corner: the worst functional setup
path ends at a lockup latch's D pin (`out_data[9]$_DFF_N_/QN to
bsk_lockup_2_1/D`), where the latch borrows time and the slack is exactly 0,
so the real functional margin of this block does not show. The reduced block has no baseline runs, so
nothing here is compared with the stock flow.
