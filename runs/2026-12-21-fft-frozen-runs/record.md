# Full-size FFT block: the first runs from the frozen start

From the frozen start of commit f60bce6 (`runs/2026-12-21-fft-start`),
`flow/run.py fft full VARIANT` ran on commit dbde9bf: baseline1 and the tool
flow on seven threads to the end, baseline2 and baseline3 on two threads
through global routing (`--through grt`). Baseline1 stopped in global
routing, so baseline2 was taken on to the routed block in its place, on seven
threads. The tool flow and baseline2 were judged with
`flow/judge.py fft full RUN --cores 6` (sign-off groups timing, placement,
routing, drc, equiv and crossings) and compared with
`flow/compare.py fft full --baselines baseline2`, which marks its verdict
provisional because the noise band needs all three baselines.

## Repair after the tree

The post-tree repair works in the flow's own mode (scan enable and test mode
free) on placement parasitics, setup first, then hold with a 20 ps margin:

| | baseline1 | baseline2 | baseline3 | tool |
|---|---|---|---|---|
| Setup WNS entering the repair | -328.0 ps | -302.5 ps | -304.3 ps | -282.6 ps |
| Setup WNS after the setup pass | -226.0 ps | -200.4 ps | -202.3 ps | -209.8 ps |
| Setup WNS after the hold pass | -228.0 ps | -203.7 ps | -207.4 ps | -210.8 ps |
| Hold endpoints | 2,229 | 2,226 | 2,186 | 872 |
| Hold buffers inserted | 3,073 | 3,175 | 3,121 | 1,486 |
| Repair time | 1,700 s | 2,936 s | 3,213 s | 1,232 s |

The tool flow's reorder ran between the tree and this repair:

    hop delay, slow     67.1 ps + 1.312 ps/um + 5.07 ps/load, median error 1.65 ps on 200 hops
    hops short of hold  1078 before, 366 after by the model, 1141 before, 557 after by the timer, of 6066 hops between scan cells (worse corner, margin 20 ps)
    scan wire           16027.6 um before, 17037.5 um after
    change list         3887 SI pins moved, 0 cells left without a load removed
    basilisk reorder took 433.164 s

The tool flow entered the repair 20 to 45 ps ahead of the baselines and left
it within their spread. The earlier starts' 30 to 50 ps loss after this
repair (`runs/2026-12-21-fft-baselines-aadd0ee`) did not come back, which
fits rerun noise rather than a fault of the tool.

## Global routing

| | baseline1 | baseline2 | baseline3 | tool |
|---|---|---|---|---|
| Setup WNS after its repair (global-route parasitics) | -285.3 ps | -262.8 ps | -257.1 ps | -259.1 ps |
| Hold buffers inserted | 236 | 222 | 263 | 235 |
| Incremental route after the repair | stopped, GRT-0116 | 111 s | 155 s | 32 s |

    global_route -end_incremental -congestion_report_file .../baseline1/congestion_post_repair_timing.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Baseline1's first global route had no overflow after its extra iterations,
as in every run, but the incremental route after the repair's 236 hold
buffers left congestion, and the stock script stops there. A rerun of the
stage on four threads, with only that call given `-allow_congestion` in a
scratch copy of the flow's script, left congestion too and stopped at the
next incremental route. A second rerun with all three incremental routes
allowed to leave congestion stopped at `estimate_parasitics
-global_routing` (EST-0005, no global route to estimate from). So the
failure is repeatable, and where the overflow lies was not found: no run
wrote a congestion report or a database. The
baselines carry about 1,600 more hold buffers than the tool flow into global
routing, and their incremental routes took 3 to 5 times as long as the tool
flow's, but one failure in three baselines shows no more than that the
block is near the router's limit.

## Routing and sign-off

Both routes finished clean: the tool flow in 5,415 s (peak 15.4 GB),
baseline2 in 5,388 s (peak 15.7 GB), each on seven threads beside the other.

| | baseline2 | tool |
|---|---|---|
| Shift hold, slow / fast | +38.2 / +8.9 ps | +42.6 / +8.7 ps |
| Shift hold at the output ports (scan-out included), slow / fast | +152.0 / +70.3 ps | +155.3 / +73.4 ps |
| Hold buffers on scan paths (`count-hold-buffers`) | 2,595 | 1,007 |
| Hold buffers inserted (repair logs) | 3,397 | 1,721 |
| Functional setup WNS, slow | -210.4 ps | -196.3 ps |
| Functional setup, scan-out and output ports, slow | +0.6 ps | -4.3 ps (out_data[10]) |
| Functional setup WNS, fast | +100.2 ps | 0.0 ps (lockup latch); +110.5 ps at the next endpoint |
| Functional hold WNS, slow / fast | +34.9 / +8.9 ps | +34.7 / +8.7 ps |
| Cell area | 7,136.1 um2 | 7,010.7 um2 (-1.8%) |
| Placed cells | 52,706 | 51,001 |
| Chains | 24 of 64 to 283 | 24 of 253 to 254 |
| drc, routing, placement, equiv | pass | pass |
| crossings | fail | pass (see below) |
| electrical | fail, stock_scan_out_buf_10/Y 0.3413 ns | fail, bsk_scan_out_23/A 0.3221 ns |

The tool run's chain checks, on the routed netlist:

    traced 24 chains, lengths 253 to 254, 4 lockups: PASS
    SHIFT PASS 24 chains, 508 cycles
    slow: 6122 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 44.80 ps, 0 non-scan violations
    fast: 6122 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 14.82 ps, 0 non-scan violations
    hold buffers on scan paths: 1007 (repair logs: 1721 hold buffers inserted; 6122 scan inputs from chains)

And the provisional comparison:

    | hold buffers on scan paths | yes | 1007 against 2595 (61% fewer, at least 40% needed) |
    | func_setup_ss_ns           | yes | -0.196251 against -0.210449, noise 0 |
    | func_setup_ff_ns           | no  | 0 against 0.100214, noise 0 |
    | func_hold_ss_ns            | no  | 0.0347 against 0.034942, noise 0 |
    | func_hold_ff_ns            | no  | 0.008683 against 0.008915, noise 0 |
    | cell area                  | yes | 7010.7 um2 against 7136.1 um2 (-1.8%, at most +2%) |

With one baseline the noise band is zero, so the two hold rows (0.2 ps
worse) decide nothing yet. The fast-corner setup row reads the lockup
latch bsk_lockup_2_1, whose D pin shows exactly 0 ps because the latch
borrows time; its output reaches only an SI pin, which functional mode does
not check. Without it the tool run's fast-corner WNS is +110.5 ps. The
output port out_data[10] misses by 4.3 ps where baseline2's worst port
passes by 0.6 ps.

Sign-off found three faults:
- crossings, tool run: the list still named a static crossing into the
  scan-out ports, which the per-port budget clocks of the frozen start no
  longer have, so the entry matched nothing. It was removed (commit
  91aacd2), and `signoff run --only crossings` then passed on the tool run
  (5 of 5 items).
- crossings, baseline2: the stock stitch ended chain 21 on the first stage
  of a synchronizer (u_in_fifo.write_gray_meta[0] feeds scan_out[21]), a
  fault of the stock method.
- electrical, both: the scan-out buffer's slew at the slow corner. The
  tool's bsk_scan_out_23 stood at the port, 80 um from the chain's last
  cell, so the wire hung on that cell's functional QN net. The stitch now
  puts the buffer beside the last cell (commit 5bb66ce), not yet run at
  full size.

## Baseline3, judged at the end

Baseline3's detailed route was started once baseline2's had finished, on
ten threads (3,997 s, 0 violations, peak 16.3 GB), and judged with
`--cores 12`. `flow/compare.py fft full --baselines baseline2 baseline3`:

| | baseline2 | baseline3 | tool | Spread of the two |
|---|---|---|---|---|
| Shift hold, slow / fast | +38.2 / +8.9 ps | +35.1 / +12.8 ps | +42.6 / +8.7 ps | |
| Hold buffers on scan paths | 2,595 | 2,589 | 1,007 | 6 |
| Functional setup WNS, slow | -210.4 ps | -195.0 ps | -196.3 ps | 15.5 ps |
| Functional hold WNS, slow / fast | +34.9 / +8.9 ps | +40.0 / +13.7 ps | +34.7 / +8.7 ps | 5.1 / 4.8 ps |
| Cell area | 7,136.1 um2 | 7,117.1 um2 | 7,010.7 um2 | 19.0 um2 |
| crossings, electrical | fail, fail | fail, pass | pass, fail | |

Baseline3 becomes the reference (fewest hold buffers on scan paths among
the runs that close shift hold), so the tool run has 61% fewer (1,007
against 2,589) and 1.5% less cell area. Against the two-run spread its
slow-corner setup is within the noise, and its functional hold is 5.3 ps
worse at the slow and 5.0 ps worse at the fast corner, 0.2 ps beyond the
spread in both; with two baselines that spread is itself uncertain.
Baseline3's crossings check fails on the same synchronizer stage as
baseline2's (its chain to scan_out[22] ends there), and its output port out_data[7] misses setup by 3.5 ps, like
the tool run's out_data[10] by 4.3 ps.

## The engine alone

Rerun outside the flow on the same inputs, with `/usr/bin/time -v`, the
engine of commit 91aacd2 wrote the same change lists, chain reports and
SCANDEF as the flow's run:

| Command | Elapsed | Largest process |
|---|---|---|
| `basilisk stitch` on the start's placed database | 22.2 s | 549 MB |
| `basilisk reorder` on the clock-built database (two timer processes) | 6 min 8 s | 917 MB |

`placement.png` shows the tool flow's routed block with its 24 reordered
chains (red, straight lines between consecutive cells), the SRAMs (blue)
and the standard cells (grey).

## Not run

Baseline1 past global routing, so the three-run noise band and the final
comparison; sign-off's grid, ir, power, antenna and lvs groups on any
routed block.
