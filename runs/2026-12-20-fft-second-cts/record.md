# Full-size FFT block: baseline1 and the tool flow after the tree

Both flows ran from the final start (`runs/2026-12-20-fft-start`, commit
e7e3138) through stitching, detailed placement, the stock tree and the stock
post-tree repair. The tool flow stitched with the clock-gate cost of commit
dc9413c. Global routing was running when this record was written, so
nothing here is a bar: the bars are judged after routing and extraction.
`excerpts.txt` has the repair log lines of both runs.

| Post-tree repair (4_1_cts.log) | baseline1 (stock stitch) | tool (basilisk stitch) |
|---|---|---|
| Hold endpoints found | 2,280 | 1,515 |
| Hold buffers inserted | 3,132 | 2,120 (32% fewer) |
| Setup endpoints found | 120 | 118 |
| Cells resized | 453 | 438 |
| Worst setup slack, flow constraints | -749 ps | -299 ps |
| Repair run time | 1,384 s | 1,301 s |

The hold buffers are all that the repair inserted, on functional paths too;
the count on scan paths alone comes from `basilisk count-hold-buffers` on the
final netlists, which has not run yet. Against the first tool run, before the
clock-gate cost (`runs/2026-12-20-fft-first-cts`: 5,047 hold buffers), the
tool flow now needs 58% fewer.

The tool's stitch: 24 chains of 253 to 254 cells, 4 lockup latches, 43 clock
gates tied to test mode, 15,041 um of estimated scan wire, 780 hops between
cells behind different clock gates, 19.7 s.

## Setup in functional mode, timed on the tree databases

`openroad` on each 4_cts.odb with the functional SDC (scan enable and test
mode at 0), slow corner, placement parasitics:

    baseline1: out_data[47]$_DFF_N_/SI (SDFLx1_ASAP7_75t_R)  521.34 1330.61 -809.27 (VIOLATED)
    baseline1: u_core.g_stage[1].g_rotator.u_rotator.data_out[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2919.89 3088.57 -168.68 (VIOLATED)
    tool:      u_in_fifo.g_entry[3].entry_q[59]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  963.49 1321.93 -358.44 (VIOLATED)
    tool:      u_core.g_stage[1].g_rotator.u_rotator.data_out[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2911.91 3095.69 -183.78 (VIOLATED)

The worst functional paths end at SI pins, which scan enable at 0 deselects:
the kit's scan flops have unconditional setup arcs on SI, so OpenSTA still
times them, and a scan hop from a scan-in port or another clock's cell then
stands as a crossing. Those are not functional paths. On the real ones (the
rotator), the tool flow is 15 ps worse than baseline1 at this stage, which
the rerun noise of the three baseline runs will have to judge. The
functional mode needs a false path into SI pins, proved the same way as the
shift mode's cut into D pins; that is open (`doc/known_issues.rst`).
