# Bands on the mended starts: the FFT block's full band, revision 2's clock target, the FEC seeds

The full-size runs of `runs/2026-12-24-full-bands` went on in the same build
folder. FFT baseline5 and baseline6, routed there from a clone of commit
83a9de4, were judged with `flow/judge.py fft full RUN --cores 7` (the judge
key of 366b231 is the same: no file that it reads changed). The other runs
of this record were made from clones of the commits named in their sections.

## FFT block

Both seeds end their hold repairs without `RSZ-0064` or an error (post-tree
repair 3,470 and 3,507 hold buffers, repair after global routing 267 and
294), route with no violation and close shift hold (holdcheck passes on
all 6,119 scan endpoints of each). Each leaves one slow-corner slew pin on
the stock stitch's scan-out buffer, as baseline2 and baseline4 do:
`stock_scan_out_buf_11/Y` at 0.3574 ns in baseline5 and
`stock_scan_out_buf_14/Y` at 0.3301 ns in baseline6, against 0.32 ns.

Baseline5 closes shift hold with the fewest hold buffers on scan paths
(2,899 against baseline3's 2,946), so under the rule of the specification
(Baseline runs and the reference) it is the reference. Since the reference
now has a slew pin over the limit, baseline2 and baseline4 leave no
violation that the reference lacks and give noise again, and the band is
the reference and the first two others named: baseline2 and baseline3.
`flow/compare.py fft full --baselines baseline2 baseline3 baseline4
baseline5 baseline6` exits 0:

    Reference run: baseline5 (fewest hold buffers on scan paths among the runs that close shift hold and whose repair did not stop on an error).
    Noise band: baseline2, baseline3, baseline5.
    | hold buffers on scan paths                  | yes        | 494 against 2899 (83% fewer, at least 40% needed)                                     |
    | func_setup_ss_ns                            | yes        | -0.211031 against -0.219732, noise 0.012178                                           |
    | func_setup_tns_ss_ns                        | yes        | -10.2653 against -10.329, noise 1.11617                                               |
    | slew_violations_ss                          | yes        | 0 against 1, noise 1                                                                  |

| Figure | baseline2 | baseline3 | baseline4 | baseline5 (reference) | baseline6 | tool | Noise |
|---|---|---|---|---|---|---|---|
| Hold buffers on scan paths | 2,980 | 2,946 | 3,229 | 2,899 | 2,911 | 494 (83% fewer) | |
| Shift hold, slow / fast (ps) | +44.5 / +11.0 | +46.7 / +13.7 | +41.4 / +14.5 | +39.3 / +14.6 | +45.2 / +11.1 | +43.6 / +13.2 | fixed bar |
| Setup WNS, slow / fast (ps) | -207.6 / +71.0 | -210.2 / +78.5 | -207.7 / +72.4 | -219.7 / +39.4 | -209.4 / +67.4 | -211.0 / +100.3 | 12.2 / 39.1 |
| Hold WNS, slow / fast (ps) | +46.0 / +13.1 | +43.1 / +12.6 | +46.6 / +16.2 | +48.8 / +16.1 | +45.2 / +16.5 | +43.2 / +13.4 | 5.8 / 3.5 |
| Setup TNS, slow (ns), and endpoints | -11.07, 86 | -9.95, 89 | -12.33, 116 | -10.33, 77 | -10.07, 77 | -10.27, 76 | 1.12, 12 |
| Hold TNS and endpoints, setup at fast, DRC, router, capacitance | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Pins over the slew limit, slow | 1 | 0 | 1 | 1 | 1 | 0 | 1 |
| Cell area (um2) | 7,227.2 | 7,214.8 | 7,211.4 | 7,215.1 | 7,235.2 | 7,056.0 (-2.2%) | fixed bar |
| Equivalence | pass | pass | pass | pass | pass | pass | fixed bar |

Every bar is met against a full band. Against baseline3 alone, the
reference before baseline5 was judged, the tool run's slow-corner setup WNS
and TNS were 0.8 ps and 0.32 ns worse and provisionally missed
(`runs/2026-12-24-full-bands`); the reference moved by the rule's own
choice, the fewest hold buffers on scan paths, and the tool run was not
changed. Baseline6 is named after the band is full and is not read for it.

Sign-off fails baseline5 and baseline6 on slow-corner setup (which the
start was set to miss), on the slew pin above, and on the crossings check:
the stock stitch ends a chain on `u_reset_hub.adc_acknowledge_meta`, the
first stage of a synchronizer (on scan_out[1] and scan_out[2]), as in the
other FFT baselines.

## Revision 2's clock target

Commit d845fd4 sets the design file's clk_fft `target_ns` to the period,
2.56 ns. No stage reads the design file, so no layout changed; the file
lies in the block's case folder, which the judge key reads, so the tool
run, baseline2, baseline4 and baseline5 were judged again from a clone of
d845fd4 (`flow/judge.py fft_r2 full RUN --cores 3`, four at once, sign-off
1,317 to 1,370 s each). Every figure of every sign-off report is the same
as in `runs/2026-12-24-full-bands`; the one change is the sdc check, which
failed in all four runs and now passes. Sign-off fails the baselines on
slow-corner setup alone and the tool run on slow-corner setup and the
slew pin of that record. `flow/compare.py fft_r2 full --baselines
baseline2 baseline4 baseline5` gives the same table as before and exits
1 on that one bar:

    Noise band: baseline2, baseline4, baseline5.
    | slew_violations_ss                          | no         | 1 against 0, noise 0                                                                  |

## FEC block

Baseline1, routed to the end of global routing from the clone of 83a9de4,
ends both hold repairs with `RSZ-0064`: the post-tree repair after 16 hold
buffers, and the repair after global routing, which found 140 endpoints
with hold violations, after 4 (its last pass; the table's first and last
lines):

        0 |       0 |       0 |            0 |    +0.0% | -56.596 | -1458.965 | u_core.u_survivors.g_bank[0].g_macro[0].u_macro/addr_in[4]
    final |       0 |       4 |            0 |    +0.4% | -54.344 | -847.533 | u_core.u_survivors.g_bank[0].g_macro[0].u_macro/addr_in[7]

So it gives no noise and was not routed. Of the eight seeds, baseline4
alone gives noise.

Seeds beyond 8 were tried and dropped. With the seeds allowed to run to 16
(a commit that the next one reverted), baseline9 to baseline16 were started
through global routing (`flow/run.py fec full RUN --through grt`).
Baseline12 ended its repair after global routing without `RSZ-0064`, with
1,306 and 26 hold buffers, baseline4's figures. Its stitched and tree
databases (`3_4_place_resized.odb`, `4_cts.odb`) have the same SHA-1 as
baseline4's, baseline9's as baseline1's, and baseline12's global-route log
differs from baseline4's only in the thread count and the stage's time.
`OR_SEED` reaches only the detailed router in this flow (the flow's
`detail_route.tcl` passes it as `-or_seed`, and no other script in the
flow's `scripts` folder names it), and the port turn N - 1 is taken modulo the FEC block's eight ports,
so baseline N + 8 is baseline N up to routing. Baseline10 and baseline11
had ended global routing with `RSZ-0064`; the runs of baseline9 and
baseline13 to baseline16 were stopped in their trees or global routing;
the files of all eight were removed from the build folder, and none was
routed or judged. The FEC block's eight seeds are all the distinct
baselines that the current recipe gives.

Why the repair gives up was measured on baseline1 alone, with
`sram_pin_probe.tcl` (OpenROAD on its `5_1_grt.odb` and `5_1_grt.sdc`, the
kit's Liberty files at the slow and fast corners, placement parasitics,
since the database keeps no global-route parasitics). On `addr_in[7]` of
the first survivor SRAM, the repair table's last endpoint:

| | Fast corner, hold | Slow corner, setup |
|---|---|---|
| Launch | `u_core.step[7]` register, clock at 269.9 ps | `rst_core` port, clock 512.2 ps and 363.0 ps of input delay |
| SRAM clock | 495.4 ps (+5 ps uncertainty, 50 ps of hold) | 1,818.6 ps with the period (50 ps of setup) |
| Slack | -99.3 ps | +85.9 ps |

The script's lines for the SRAM's pins (slacks in ps, hold at the fast
corner, setup at the slow):

    PIN addr_in[7] hold_slack_rise -91.2 hold_fall -99.3 setup_rise 85.9 setup_fall 102.1
    PIN addr_in[4] hold_slack_rise -79.7 hold_fall -87.8 setup_rise 65.1 setup_fall 75.5
    PIN wd_in[0] hold_slack_rise -50.0 hold_fall -57.4 setup_rise 87.6 setup_fall 94.2
    PIN wd_in[15] hold_slack_rise -56.6 hold_fall -70.9 setup_rise 81.4 setup_fall 106.1
    PIN wd_in[31] hold_slack_rise -38.6 hold_fall -35.2 setup_rise 48.5 setup_fall 52.8

Meeting the repair's 20 ps hold margin at the pin needs 119.3 ps more
delay there, and the pin's setup path has 85.9 ps to give, so the repair,
which keeps setup, cannot close it. The late SRAM clock (225.4 ps after the
launching register's at the fast corner) is the stock tree's; the tree was
not traced further and no other seed was timed this way. `addr_in[4]` is
short in the same way (107.8 ps needed, 65.1 ps of setup slack).

The FEC tool run's fast-corner functional hold WNS (+21.1 ps against
baseline4's +25.3 ps, a provisional miss) was read in sign-off's hold
reports of both judged runs (`timing/func/FF/hold.rpt`, five worst paths
of each group): the tool run's five worst end on survivor SRAM inputs
(`g_bank[0].g_macro[0]` `wd_in[18]` at +21.1 ps, then three pins of
`g_bank[1]` macros and another of `g_bank[0].g_macro[0]` up to +24.8 ps),
just above the repair's 20 ps hold margin; that SRAM's clock passes five
`delaybuf_*_clk_core` buffers of the stock macro tree and arrives at
327.0 ps at the fast corner, against 196.7 ps at the launching register's
clock pin (`u_core.u_acs.g_state[37].metric_q[7]`). Baseline4's five worst end on registers (`u_reset_hub.hub_reset`
at +25.3 ps, then ACS path metrics to +26.0 ps), so its SRAM inputs have
more than +25.3 ps. Why they end with more slack was not traced.

### Whether the seeds that give up leave violations at sign-off

To see whether a rule that read sign-off's hold instead of the repair log
would let any more FEC seeds give noise, baseline5 to baseline8 were routed
from their global-routed databases (clone of commit b6db209, which differs
from 83a9de4 in no file that a stage reads; four routes at once, three
cores each) and judged as they finished (`flow/judge.py fec full RUN
--cores 4`, baseline5 with `--cores 12`). `flow/compare.py fec full
--baselines baseline4 baseline5 baseline6 baseline7 baseline8` exits 1,
provisional:

    | Figure                                     | baseline4    | baseline5    | baseline6    | baseline7    | baseline8    | tool          | Noise  |
    | Shift hold, fast (ps)                      | 19.2         | -17.6        | -7.2         | -11.2        | -18.3        | 15.8          |        |
    | Hold buffers on scan paths                 | 984          | 808          | 812          | 827          | 816          | 152           | 0      |
    | Functional hold WNS, fast (ps)             | 25.3         | -17.6        | -7.2         | -11.2        | -18.3        | 21.1          | 0.0    |
    | Functional hold violating endpoints, fast  | 0            | 12           | 3            | 6            | 16           | 0             | 0      |
    baseline5 gives no noise:
      5_1_grt.log: [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      func_hold_violating_ff is 12 where the reference baseline4 has 0
    baseline7 gives no noise:
      5_1_grt.log: [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      func_hold_violating_ff is 6 where the reference baseline4 has 0
      slew_violations_ss is 1 where the reference baseline4 has 0
    compare.py: provisional, 1 of 3 baselines give noise (5 baselines are named and baseline5, baseline6, baseline7, baseline8 give no noise)

Each leaves fast-corner hold violations at sign-off on write-data pins of
the first survivor SRAM (baseline5: 12 endpoints, worst `wd_in[15]` at
-17.6 ps; baseline6: 3, worst `wd_in[31]` at -7.2 ps; baseline7: 6,
worst `wd_in[29]` at -11.2 ps; baseline8: 16, worst `wd_in[15]` at
-18.3 ps), in both modes, so none closes functional or shift hold, and
none could give noise or be the reference under a rule that read sign-off
alone. Their detailed routes took 2:55:13, 2:17:18, 2:36:05 and 1:57:09,
each ending with 0 router violations.

## The FEC verdicts

The eight FEC baselines are every distinct baseline that the recipe gives,
and all eight have been run, so no seed is left to fill the band. The
specification's rule (Baseline runs and the reference) now judges the bars
against the baselines that give noise when no distinct seed is left, and
calls a bar missed there not met. Against baseline4 alone, with no noise,
the tool run's four misses in `runs/2026-12-24-full-bands` (slow-corner
setup WNS -144.7 against -109.2 ps, TNS -103.63 against -62.05 ns,
violating endpoints 1,454 against 1,292, fast-corner hold WNS +21.1 against
+25.3 ps) are not met, and its other bars are met. `flow/compare.py` was not changed: it still prints
`provisional` for this block and exits 1. No run was made for this section.

## Not run

Baseline1 of the FEC block was not routed. FEC baseline2 and baseline3 were
not run on this start (their earlier figures are in
`runs/2026-12-22-fec-full`). No tool flow was run again, and no figure of
a tool run changed in this record. Sign-off's coverage, mutants and the
other groups outside the judging were not run.

`placement.png` shows the FFT block's baseline5, the new reference, after
routing, without its chains.
