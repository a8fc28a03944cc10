# Full-size FFT block: baseline1, the stock flow routed and judged

`flow/run.py fft full baseline1 --cores 4` took the frozen start
(`runs/2026-12-20-fft-start`) through the stock stitch
(`tcl/hooks/stitch_stock.tcl`, `OR_SEED` 1, ports in name order), the stock
tree, the stock repair, global and detailed routing. Its stitch, placement
and tree ran on commit e7e3138 in the last session and routing on commit
2185d69 in this one; both commits give these stages the same content keys.
The final stage stopped in the flow's IR estimate (below), and
`make do-gds` wrote the GDS by hand with the same settings. It was judged
with `flow/judge.py fft full baseline1 --cores 4` with the constraints and
sign-off configuration of commit 68ce949 (unchanged since), and holdcheck ran
again after its fix for unused input ports (commit f89d8e2).

## Figures

| Figure | Value |
|---|---|
| Chains | 24: 18 of 283, 1 of 272 (clk_fft), 2 of 266 (clk_adc rise), 64 (clk_adc fall), 65 (clk_host fall), 67 (clk_host rise) |
| Hold buffers inserted by the repair | 3,132 after the tree, 267 at global route (3,399) |
| Hold buffers on scan paths (`count-hold-buffers`) | 2,735 |
| Shift hold, registers (sign-off) | +48.3 ps SS, +29.2 ps TT, +15.2 ps FF |
| Shift hold, scan-out ports (sign-off) | -95.6 ps SS, -75.0 ps TT, -62.9 ps FF, 3 of 94 port endpoints |
| Functional setup WNS | -142.6 ps SS (66 of 6,637 endpoints), +109.5 ps FF |
| Functional hold WNS | +39.2 ps SS, +15.2 ps FF |
| DRC and router violations | 0 and 0 |
| Cell area, placed cells | 7,137.2 um2, 52,709 |
| Equivalence, scan enable and test mode at 0 | pass (6 of 6) |
| Detailed routing | 2 h 43 min on 4 threads, 16.4 GB peak |

    hold buffers on scan paths: 2735 (repair logs: 3399 hold buffers inserted; 6118 scan inputs from structure)
    fail output_hold/shift/SS: -0.095597 ns (at least 0), u_cfg_bridge.host_request$_SDFFE_PP0P_/QN to scan_out[23]; 3 of 94 endpoints miss, by 0.1049 ns in all
    fail setup/func/SS: -0.14262 ns (at least 0), u_core.position[2][8]$_SDFFCE_PN0P_/QN to u_core.g_stage[1].g_rotator.u_rotator.data_out[6]$_DFF_P_/D; 66 of 6637 endpoints miss, by 5.078 ns in all
    fail slew/func/SS: 1 pins over; worst stock_scan_out_buf_8/Y 0.336 ns (at most 0.32)
    slow: 6118 scan endpoints, 0 without a hold check, 0 unclocked, 3 scan violations, worst scan slack -101.57 ps, 0 non-scan violations
    SIGNOFF FAIL fft-full-baseline1 (not signed off): 11 passed; failed: slack, electrical

Sign-off passed placement, crossings, equiv, parasitics, corners, routing,
drc, exceptions, constrained, clocks and sdc.

## What failed, and why

Shift hold fails only at three scan-out ports, those of the chains that end
on a rising-edge clk_adc or clk_host cell (chain_1, chain_2 and chain_23).
The ports are budgeted on clk_fft, so in the flow's own mode a path from
another clock's cell into them is a crossing, which carries a hold false
path, and the stock repair never sees it. In shift mode every clock runs in
phase and the path is timed. The chains that end on a falling-edge cell
launch half a period later and pass. The tool flow has three chains that end
the same way. The fix belongs in the flow's constraints (hold budgets on the
scan-out ports against every clock), which makes a new start.

The slew miss is the stock stitch's scan-out buffer, a BUFx2 driving the
port's 10 fF load from far away. The functional setup misses are the
rotator's multiply, as at the start.

The flow's final report stopped on `[ERROR PSM-0069] Check connectivity
failed on VSS`: 128 fill cells and 64 end caps sit in row slivers between
the right-hand SRAMs' halos and the core edge, whose rails reach no strap.
No logic cell is there. The start's floorplan makes them, so every full-size
run has them; the final stage now skips the flow's IR estimate (commit
1ba5984). Sign-off's grid check, run on its own (`--only grid`, own
`--out`), fails on the same cells, and its log names only fill cells and end
caps among the 224 pins and shapes:

    fail connected/VSS: 224 pins and shapes are cut off: PHY_EDGE_ROW_7_7_Left_2822/VSS, PHY_EDGE_ROW_8_7_Left_2823/VSS, ... and 219 more

The next start must cut those rows or reach them with the grid.

## Not run

Sign-off's ir, power, antenna, lvs and the function group. The shift
simulation and the trace apply to the tool flow only. `placement.png` shows
the routed block with its fill (grey) and the twelve SRAMs (blue); the stock
chains are not drawn.
