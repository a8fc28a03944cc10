# Full-size bands after the window-enable mend

The full-size runs of `runs/2026-12-24-mend-runs` went on in the same build
folder, from a clone of commit 83a9de4 (commits 8ddab93 to 83a9de4 differ in
no file that a stage or the judging reads). Stages already stamped were kept;
the detailed routes stopped during `runs/2026-12-24-mend-runs` were run again from their
global-routed databases. Each finished run was judged with `flow/judge.py
BLOCK full RUN --cores 3` and compared with `flow/compare.py BLOCK full
--baselines ...`. Up to four detailed routes and four judgings shared the
machine's 15 cores and 48 GB (12 GB of swap at the peak).

## Repair logs of the stock flow

The closing lines of each hold repair (`RSZ-0032` counts the last pass only)
and whether it gave up (`RSZ-0064`). Only the repair after global routing
decides whether a baseline gives noise (the specification, Baseline runs and
the reference).

| Run | Post-tree repair | Repair after global routing |
|---|---|---|
| FFT tool / baseline2 / baseline3 / baseline4 | 990 / 3,484 / 3,435 / 3,531 | 296 / 309 / 294 / 455 |
| Revision 2 tool / baseline2 / baseline4 / baseline5 | 612 / 2,883 / 2,861 / 2,901 | 413 / 502 / 420 / 411 |
| Revision 2 baseline3 | 2,982 | 403, then `[ERROR GRT-0116]` |
| FEC tool | 1, `RSZ-0064` | 239 |
| FEC baseline4 | 1,306 | 26 |
| FEC baseline5 / baseline6 / baseline7 | 14 / 5 / 50, each `RSZ-0064` | 10 / 55 / 35, each `RSZ-0064` |
| FEC baseline8 | 17, `RSZ-0064` | 49, `RSZ-0064` |

The last line of each FEC repair table that gave up, after global routing
(baseline5, baseline6, baseline7, baseline8):

    final |       0 |      10 |            0 |    +0.4% | -46.677 | -1012.374 | u_core.u_survivors.g_bank[0].g_macro[0].u_macro/wd_in[15]
    final |       0 |      55 |            0 |    +0.5% | -50.064 | -924.486 | u_core.u_survivors.g_bank[0].g_macro[0].u_macro/wd_in[31]
    final |       0 |      35 |            0 |    +0.4% | -42.851 | -855.157 | u_core.u_survivors.g_bank[0].g_macro[0].u_macro/wd_in[0]
    final |       0 |      49 |            0 |    +0.4% | -42.044 | -517.561 | u_core.u_survivors.g_bank[0].g_macro[0].u_macro/wd_in[31]

So four more FEC seeds end on the first survivor SRAM's write-data pins,
as baseline2 and baseline3 did in `runs/2026-12-22-fec-full`; of the seven
FEC seeds run so far (baseline2 to baseline8), baseline4 alone gives noise.
Baseline5, baseline7 and baseline8 were not routed, since no routed figure
of theirs could enter the band. Baseline1, the one seed of the
specification's list left, was started last and is now the FEC block's
list's last entry.
Revision 2's baseline3 stops in global routing with congestion after its
repair, as the FFT block's baseline1 does, and is a recorded failure.

## FEC block

The tool run (routed in 5,733 s, before this record's runs began) and
baseline4 (judged in `runs/2026-12-24-mend-runs`) are judged. `flow/compare.py fec full --baselines baseline4`:

    | hold buffers on scan paths                  | yes        | 152 against 984 (85% fewer, at least 40% needed)                                    |
    | func_setup_ss_ns                            | no         | -0.144711 against -0.109199, noise 0                                                |
    | func_hold_ff_ns                             | no         | 0.021129 against 0.025288, noise 0                                                  |
    | func_setup_tns_ss_ns                        | no         | -103.628 against -62.0519, noise 0                                                  |
    | func_setup_violating_ss                     | no         | 1454 against 1292, noise 0                                                          |
    compare.py: provisional, 1 of 3 baselines give noise (1 baseline is named)

| Figure | Reference (baseline4) | Tool |
|---|---|---|
| Hold buffers on scan paths | 984 | 152 (85% fewer) |
| Shift hold, slow / fast | +53.0 / +19.2 ps | +51.1 / +15.8 ps; holdcheck passes on all 2,077 scan endpoints |
| Chains | 8 of 26 to 323 | 8 of 258 to 259, 2 lockups, both fixed segments in place, trace and shift simulation (518 cycles) pass |
| Setup WNS, slow / fast | -109.2 / +171.7 ps | -144.7 / +188.6 ps |
| Hold WNS, slow / fast | +47.1 / +25.3 ps | +52.6 / +21.1 ps, no hold violation |
| Setup TNS, slow | -62.05 ns, 1,292 endpoints | -103.63 ns, 1,454 endpoints |
| Slew, capacitance, DRC, router violations | 0 | 0 |
| Cell area | 3,705.9 um2 | 3,723.0 um2 (+0.5%) |
| Equivalence | pass | pass |

Every fixed bar is met. With a band of one run each functional figure has
no noise, so the tool run's setup WNS, setup TNS and violating endpoints at
the slow corner and its hold WNS at the fast corner are worse than the
reference and, provisionally, missed. The setup gap has the cause found in
`runs/2026-12-23-fec-reference-tree` (the reference's own clock tree). Sign-off
fails the tool run on slow-corner setup alone.

## FFT block

Baseline2, baseline3, baseline4 and the tool run are judged (baseline2
routed in the second wave). Baseline3 closes shift hold with the fewest
hold buffers on scan paths and is the reference. Baseline2 and baseline4
give no noise: the stock stitch's scan-out buffers `stock_scan_out_buf_8`
and `stock_scan_out_buf_11` drive their ports at 0.3317 and 0.3381 ns, over
the 0.32 ns slew limit, at the slow corner, where the reference has no pin
over. The band is therefore the reference alone. Baseline5 and baseline6
follow in the block's list; they were started with these runs and had not
reached detailed routing when this record was written.

    compare.py fft full --baselines baseline2 baseline3 baseline4:
    baseline2 gives no noise:
      slew_violations_ss is 1 where the reference baseline3 has 0
    baseline4 gives no noise:
      slew_violations_ss is 1 where the reference baseline3 has 0
    | hold buffers on scan paths                  | yes        | 494 against 2946 (83% fewer, at least 40% needed)                                     |
    | func_setup_ss_ns                            | no         | -0.211031 against -0.210249, noise 0                                                  |
    | func_setup_tns_ss_ns                        | no         | -10.2653 against -9.94956, noise 0                                                    |
    compare.py: provisional, 1 of 3 baselines give noise (3 baselines are named and baseline2, baseline4 give no noise)

| Figure | Reference (baseline3) | Baseline2 (no noise) | Baseline4 (no noise) | Tool |
|---|---|---|---|---|
| Hold buffers on scan paths | 2,946 | 2,980 | 3,229 | 494 (83% fewer) |
| Shift hold, slow / fast | +46.7 / +13.7 ps | +44.5 / +11.0 ps | +41.4 / +14.5 ps | +43.6 / +13.2 ps, holdcheck passes on all 6,123 scan endpoints |
| Setup WNS, slow / fast | -210.2 / +78.5 ps | -207.6 / +71.0 ps | -207.7 / +72.4 ps | -211.0 / +100.3 ps |
| Hold WNS, slow / fast | +43.1 / +12.6 ps | +46.0 / +13.1 ps | +46.6 / +16.2 ps | +43.2 / +13.4 ps |
| Setup TNS, slow, and endpoints | -9.95 ns, 89 | -11.07 ns, 86 | -12.33 ns, 116 | -10.27 ns, 76 |
| Pins over the slew limit, slow | 0 | 1 | 1 | 0 |
| Cell area | 7,214.8 um2 | 7,227.2 um2 | 7,211.4 um2 | 7,056.0 um2 (-2.2%) |

With a band of one run the tool run's slow-corner setup WNS (0.8 ps worse
than the reference) and TNS (0.32 ns worse) are provisionally missed; every
other bar is met. Both gaps are smaller than the spread of the three
judged stock runs (-207.6 to -210.2 ps, -9.95 to -12.33 ns), which the
rule does not let count as noise because two of them leave a slew pin that
the reference closed.

Sign-off fails every FFT baseline's crossings check: the stock stitch ends a
chain on `u_reset_hub.adc_acknowledge_meta`, the first stage of a
synchronizer (on scan_out[22], scan_out[23] and scan_out[0] in baseline2,
baseline3 and baseline4), as the known issues list for the stock method.
No baseline fails sign-off's clocks check; the tool run fails it on one
clock pin at the typical corner (below).

## Revision 2

The tool run, baseline2, baseline4 and baseline5 are judged (baseline5
routed in 4,303 s), and the band is full. Baseline4 is the reference.
`flow/compare.py fft_r2 full --baselines baseline2 baseline4 baseline5`
exits 1, on one missed bar:

    Noise band: baseline2, baseline4, baseline5.
    | hold buffers on scan paths                  | yes        | 428 against 2805 (85% fewer, at least 40% needed)                                     |
    | func_setup_tns_ss_ns                        | yes        | -7.13653 against -7.94823, noise 1.04062                                              |
    | slew_violations_ss                          | no         | 1 against 0, noise 0                                                                  |

| Figure | Reference (baseline4) | Baseline2 | Baseline5 | Tool | Noise |
|---|---|---|---|---|---|
| Hold buffers on scan paths | 2,805 | 2,823 | 2,820 | 428 (85% fewer) | 18 |
| Shift hold, slow / fast | +40.3 / +11.1 ps | +36.8 / +12.3 ps | +44.4 / +12.2 ps | +48.5 / +12.3 ps, holdcheck passes on all 6,125 scan endpoints | fixed bar |
| Setup WNS, slow / fast | -208.2 / +98.2 ps | -190.0 / +98.3 ps | -188.8 / +100.7 ps | -182.2 / +102.0 ps | 19.5 / 2.5 ps |
| Hold WNS, slow / fast | +41.5 / +14.1 ps | +43.2 / +12.3 ps | +44.5 / +12.2 ps | +44.0 / +13.4 ps | 3.0 / 1.9 ps |
| Setup TNS, slow, and endpoints | -7.95 ns, 73 | -8.81 ns, 87 | -7.77 ns, 81 | -7.14 ns, 71 | 1.04 ns, 14 |
| Hold TNS and endpoints, setup at fast, DRC, router | 0 | 0 | 0 | 0 | 0 |
| Pins over the slew limit, slow | 0 | 0 | 0 | 1 | 0 |
| Cell area | 7,177.0 um2 | 7,174.5 um2 | 7,174.8 um2 | 7,005.8 um2 (-2.4%) | fixed bar |
| Equivalence | pass | pass | pass | pass | fixed bar |

The tool run's chains trace (24 of 254 to 255, 4 lockups, the fixed
segment on chain_6 at 176 to 207) and shift-simulate (510 cycles). Its one
miss is the slew bar at the slow corner: the SI pin of
`u_core.g_stage[1].u_stage.g_lane[0].u_delay.g_sram.address[3]` sees
0.3288 ns against 0.32 ns. Its net `_01867_` is the QN output of
`u_core.g_stage[3].u_stage.g_lane[1].u_delay.g_flops.taps[282]`, an
SDFHx1 at (65.8, 30.0) um, which also drives an inverter beside it, and the
scan hop runs to (24.1, 93.2) um: the net has 106.6 um of routed wire on
an x1 output.
The post-tree reorder made that hop: in the drop's order the pin follows
`address[4]` of the same register. Measured cell centre to cell centre on
the routed database, the drop's order has 88 hops longer than 50 um and 21
longer than 80 um, the reorder's 28 and 11 (the FFT tool run: 13 and 9 in
the stitch's order, 14 and 8 in the reorder's), so the reorder shortens
the chains as a whole but bounds no single hop. The flow's repair after global routing did not
buffer it; the routed wire is over the limit by 8.8 ps.

Sign-off also fails every revision 2 run's sdc check on the clock target:
clk_fft's 2.56 ns period is above the design file's `target_ns` of 2.5, which
was not changed when the period was (`runs/2026-12-24-fft-starts`).

## The FFT tool run's clock slew at the typical corner

`taps[300]` of the stage-3 delay line's first lane sits at (86.6, 10.5) um
and hangs on the leaf net `clknet_leaf_42_..._gated_clk`, whose BUFx24
driver stands at (92.4, 89.9) um with 12 sinks spread over 104 um
vertically and 127.4 um of routed wire; the other 11 sinks lie above
y = 52 um. In baseline3's global-routed database the same flop, within
0.6 um of that place, is on a leaf of 8 sinks whose buffer is 14.5 um from
it. Both flows build the tree with the
same settings (`tcl/hooks/pre_cts.tcl`), so the clustering of the stock
tree builder on the tool flow's placement gives the long leaf; nothing in
the reorder or the repairs rebuilds it.

## Not run

FEC baseline2 and baseline3 were not run again (their earlier figures are in
`runs/2026-12-22-fec-full`); FEC baseline5, baseline7 and baseline8 were not routed;
FEC baseline1, FFT baseline5 and FFT baseline6 were still in placement, their
trees or global routing at this record. The FFT block's baseline1 was not run. Sign-off's coverage,
mutants and the other groups outside the judging were not run.

`placement.png` shows the FEC tool run after routing, with its eight
reordered chains drawn from cell to cell over the survivor SRAMs' channel.
