# Release 1.0: the full-size runs from a clean checkout (in progress)

The full-size runs of release 1.0 were started from a clean clone of commit
745ba78 with a new, empty build folder (`/var/cache/basilisk-rel1`):
`make start CORES=14`, then the five runs of `make full` three at a time,
`make -j3 tool baseline2 baseline1 baseline3 baseline4 CORES=5`. The judging
and the comparison come once every run has routed. The later commits of this
landing change none of the files that the runs are keyed on (the RTL,
constraints, flow settings and test plan of the block, the hooks, `bin/`, the
engine modules that stitch and reorder import, and `flow/plan_tcl.py`), so
the make target from a clean checkout of the landing commit, pointed at the
same build folder, finds every finished stage up to date and goes on from
there.

Commit 745ba78 adds a fixed segment to the full-size plan, the configuration
bridge's data register in bit order (`cfg_write_data`, 32 cells). The start
is keyed on what `flow/plan_tcl.py` prints for the plan, which is all that
the scan swap and the stock stitch read, so the segment leaves the start and
the baselines alone and redoes only the tool flow.

## The start reproduced

The start took 17 minutes on 14 cores. Its database is byte for byte the
frozen start's (`3_3_place_gp.odb`, SHA-256 b1180fe5eb76bb83...), and
`flow/start_report.tcl` and `flow/start_classes.py` give the frozen start's
figures:

| Figure | Release start |
|---|---|
| Cells (standard cells, no taps or fill) | 48,007 |
| Scan cells after the swap | 6,094 (6,094 flops swapped, none excluded) |
| clk_adc:fall / clk_adc:rise / clk_fft:rise / clk_host:fall / clk_host:rise | 64 / 532 / 5,366 / 65 / 67 |
| Flops behind a clock gate, gates with SE tied low, synchronizers | 5,576, 43, 24 |
| SRAMs | 12 |
| Utilization (cells over the core left free by the SRAMs and halos) | 63.1% |
| Setup WNS, slow corner, functional, placement parasitics | -211.1 ps (8.4% of the 2.5 ns clk_fft period) |

    FIGURE setup_wns_ps -211.1
    u_core.g_stage[1].g_rotator.u_rotator.data_out[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2446.87 2657.95 -211.08 (VIOLATED)

## Baselines

The stock flow is deterministic here. Baseline2's databases after the tree
and after global routing (`4_cts.odb`, `5_1_grt.odb`) are byte for byte
those of the earlier baseline2, and baseline1's after the tree is too.
Baseline1 stopped again in global routing with GRT-0116, after the same
3,073 post-tree and 236 global-route hold buffers as before, so it stays a
recorded failure of the stock flow. Baseline3 finished its tree and was
then stopped by hand as its global routing began, so that the two detailed
routes under way (the tool flow and baseline2) had the cores before this
session's stop, which would have ended that stage anyway. Its finished
stages are kept and make goes on from its global routing. Baseline4 had not
started.

## The tool flow

The stitch and reorder, from the flow's log:

    basilisk stitch: fft_engine, 6094 scan cells
      chains            24, lengths 253 to 254
      lockup latches    4
      run time            17.1 s (reading 12.4 s, extraction 2.1 s, ordering 1.4 s, rendering 1.2 s, writing 0.0 s)
      peak memory         549 MB in this process
    basilisk reorder: fft_engine, 6094 scan cells on 24 chains
      hops short of hold  1136 before, 358 after by the model, 1184 before, 543 after by the timer, of 6066 hops between scan cells (worse corner, margin 20 ps)
      change list         3985 SI pins moved, 0 cells left without a load removed
      run time            411.4 s (reading 7.0 s, timer requests 0.4 s, timer 389.5 s, hop fit 0.4 s, ordering 13.6 s, writing 0.5 s)
      peak memory         992 MB in this process, 917 MB in the largest timer process

The reorder's time is the timer's: 389.5 of 411.4 s are spent in its
OpenROAD processes, one for each corner side by side, run twice (the hops as
stitched, then the new hops with the change list replayed). The ordering
itself takes 13.6 s. At its peak the reorder holds its own 992 MB and two
timer processes of up to 917 MB each. The stitch needs 17.1 s and 549 MB. The
machine ran three flows and several reduced runs at once, so these times are
longer than on an idle machine.

The fixed segment stands in bit order on chain_2 at positions 206 to 237,
in the stitch's chain report and again after the reorder, which moves
segments as units:

    chain_2   206       u_cfg_bridge.write_data\[0\]$_DFFE_PP_     clk_host:rise  no
    ...
    chain_2   237       u_cfg_bridge.write_data\[31\]$_DFFE_PP_    clk_host:rise  yes

The post-tree repair found 857 hold endpoints and inserted 1,483 hold
buffers (868 and 1,514 in the tool run of `runs/2026-12-21-fft-noise-band`),
and global routing's repair 211. Its setup repair ran 4,786 s, against
1,016 s before, beside two other flows. The tool flow was in detailed
routing at this landing.

`placement.png` shows the tool run after the tree, with every reordered
chain as a line.

## Not done yet

The detailed routes of the tool flow, baseline2, baseline3 and baseline4,
the judging of each, the sign-off groups that the judge leaves out, and the
comparison. The trace of the routed tool run checks the fixed segment
against SCANDEF and the chain report, and the shift simulation checks every
scan cell's output at its position; neither has run on this release yet.
