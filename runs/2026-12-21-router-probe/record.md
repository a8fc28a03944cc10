# Detailed routing of the reduced FFT block: where the time goes

The router was the largest part of CI (689 s of a 1,276 s run on commit
2bee23a) and of a full-size run (2 h 03 on seven threads). We built the
reduced tool flow through global routing from commit dbde9bf (71.28 um die,
three SRAMs, 5,811 instances, 612 scan flops, 124 clock buffers, 25 clock
gates) and measured the router's 0th iteration alone on copies of its
`5_1_grt.odb`, with three threads and the flow's own arguments
(`detailed_route -droute_end_iter 0 -or_seed 1 -verbose 1`). The machine was
loaded by two full-size routes throughout, so elapsed times scatter by about
15% between identical runs and CPU times are given beside them.

## Where the time goes

A profile put 62% of the router's CPU into setting up each routing window,
mostly the spacing costs of fixed shapes. Per-window times (from
`set_debug_level DRT autotuner 1`) showed that 84% of the time is in the 123
logic windows, not over the SRAMs, their halos or their pin edge, and that
none of the 1,311 violations after the 0th iteration lies near an SRAM. The
slow windows hold clusters of clock buffers and clock gates. The tree builder
gives each of the block's 30 clock trees its own double-spacing rule on the
root net, and 60 of those 65 root nets span less than 20 um. Windows reached
by six or more of them took 12.9 s on average, and 5.4 s with the rule
removed, while windows reached by none were unchanged. A second, smaller cost
is the platform's track grids on M8, M9 and Pad, which enter every window's
maze although nothing is routed above M7.

| Run | Change | 0th iteration, elapsed | CPU | Violations |
|---|---|---|---|---|
| e00, e00b, e01 | reference (three runs) | 6:28 to 7:38 | 19:11 to 22:36 | 1,311 |
| e02 | clock nets routed as signals on M2 to M7 | 6:54 | 20:27 | 1,207 |
| e03 | global route again, stock settings (control) | 6:21 | 18:46 | 1,248 |
| e08 | global route again, adjustments M2 0.5, M3 0.4, M4 to M7 0.15 | 6:29 | 19:14 | 1,263 |
| e04 | tracks above M7 removed | 5:31 | 16:21 | 1,273 |
| e05 | non-default rule off all 65 root nets | 4:06 | 12:07 | 1,244 |
| e06 | e04 and e05 | 3:47 | 11:05 | 1,214 |
| e07 | e04, rule kept on the 5 roots spanning 20 um or more | 4:30 | 13:15 | 1,250 |
| e09 | all 65 root nets on one shared rule | 7:35 | 22:27 | 1,311 |

So the layer adjustments and the clock layers change nothing beyond the
scatter, and moving every root onto one shared rule does not help either,
which fits a router that repeats its spacing costs once for each net with a
rule in a window.

## Fix for the reduced block

`tcl/hooks/pre_detail_route.tcl` (PRE_DETAIL_ROUTE_TCL) removes the track
grids above MAX_ROUTING_LAYER and takes the rule off root nets whose pins span
less than CLOCK_NDR_MIN_SPAN um. `size_reduced.mk` sets it with 20 um, which
keeps the rule on the five long roots of clk_fft and clk_host. The flow's own
route step on the same global route, one run after the other:

    pre_detail_route: non-default rule taken off 60 nets shorter than 20 um
    [INFO DRT-0199]   Number of violations = 0.
    Took 885 seconds: detailed_route ...
    [INFO ANT-0002] Found 0 net violations.

| Step | Without the hook | With it |
|---|---|---|
| Iteration 0 | 7:31, 1,311 violations | 4:32, 1,250 |
| Iteration 1 | 9:40, 105 | 4:47, 84 |
| Iteration 2 | 4:45, 48 | 1:24, 57 |
| Iteration 3 | stopped at the 25-minute limit, 6 left | 0:32, 1 |
| Whole route | over 1,500 s | 885 s, clean |

The full block has 104 root nets with a rule, 38 of them spanning 20 um or
more. Its four runs from the frozen start were already routing or past their
start without the hook, so it stays out of the full-size settings, which all
four runs must share. What it would gain there was not measured.

## Not checked

Timing and sign-off of a route with the hook (the short roots get default
spacing, so their coupling changes), the later flow steps on the probe's
route, other thresholds, the tree builder's own `-apply_ndr none`, and
MAX_ROUTING_LAYER = M6. The analysis scripts were kept outside the repository.
