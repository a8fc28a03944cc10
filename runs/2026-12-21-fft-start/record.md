# Full-size FFT block: the frozen start, and the two before it

`make start` (flow/run.py fft full start) on commit f60bce6 took the block
through synthesis, the floorplan with the scan swap, and global placement in
18 minutes on 4 cores beside two detailed routes. Its result,
`build/fft_full/results/asap7/fft/start/3_3_place_gp.odb` (SHA-256
b1180fe5eb76bb83...), is the start of every full-size run from this commit
on. Its sources, flow settings (`tests/cases/fft/flow/config.mk` and
`size_full.mk`), constraints and test plan are frozen from this commit on.

The database is byte for byte the one that commit 4b2d54d's start made. The
start's stages see no difference between the two commits' constraints,
because before stitching no scan port reaches a register, and both then
budget the scan ports on clk_fft with no other exception in force.

It replaces the start of `runs/2026-12-20-fft-start` for two faults that
the first baseline found after routing (`runs/2026-12-20-fft-baseline1`),
and the start of commit aadd0ee for a fault that its own runs found
(`runs/2026-12-21-fft-baselines-aadd0ee`).

- Rows ran 2 um from an SRAM, so 4 um slivers were left between the
  right-hand SRAMs' 6 um placement halos and the core edge, whose ground
  rails reached no strap. Rows now stop where the placement halo does
  (MACRO_ROWS_HALO 6 x 4 um). On baseline1's detail-placed database of this
  floorplan `check_power_grid` finds every VSS and VDD shape connected, and
  the final stage's own IR estimate of the aadd0ee runs reports both nets
  connected, where the first start's sign-off failed connected/VSS on 224
  pins.
- Every scan port was budgeted on clk_fft, so a chain that ended on a
  clk_adc or clk_host cell crossed clocks into its port and the flow's
  repair never saw its shift hold. Each scan port is now budgeted on the
  clock of the register at its end of the chain, in every mode, found by
  the constraints themselves once the chains exist (the flow reads them
  again after the tree).

Two readings in between were dropped. Commit 4b2d54d gave the scan ports
hold budgets against every clock, moved by the difference of mean arrivals;
its post-tree repair could not use them, because the crossing bound into a
scan-out port left too little setup slack (scan_out[23] stayed at -99 ps of
hold, with 118 ps of setup slack). Commit aadd0ee added setup false paths on
the scan ports in the flow's mode; its repair then closed shift hold but put
about 800 ps of slow-corner delay on such a port, and the functional
crossing bound into it failed. Those runs are recorded in
`runs/2026-12-21-fft-baselines-aadd0ee`.

The flow settings were also split: `config.mk` holds what the start reads,
and the sizes and the stages after the start have files of their own, so
that a change to the reduced block or to the tree no longer makes a new
start. RTL, test plan and periods are those of the first start, and the
macro placer put the twelve SRAMs where it put them before.

## Figures

From `flow/start_report.tcl` (slow corner, functional mode through
`fft_func.sdc`, placement parasitics) and `flow/start_classes.py` (the
engine's extraction on the start database).

| Figure | This start | First start |
|---|---|---|
| Cells (standard cells, no taps or fill) | 48,007 | 47,915 |
| Logic cells (no flops, buffers or ties) | 36,542 | 36,542 |
| Scan cells after the swap | 6,094 | 6,094 |
| clk_adc:fall / clk_adc:rise | 64 / 532 | 64 / 532 |
| clk_fft:rise | 5,366 | 5,366 |
| clk_host:fall / clk_host:rise | 65 / 67 | 65 / 67 |
| Flops behind a clock gate | 5,576 | 5,576 |
| Clock gates with SE tied low | 43 | 43 |
| Synchronizers (two stages each) | 24 | 24 |
| Flops left out of scan | none | none |
| SRAMs (fakeram7_256x32) | 12 | 12 |
| Core, and what the SRAMs with 6 x 4 um halos block | 22,536 um2, 12,216 um2 | same |
| Standard-cell area | 6,514.5 um2 | 6,506.5 um2 |
| Utilization (cells over the core left free) | 63.1% | 63.0% |
| Periods: clk_adc, clk_fft, clk_host, shift | 1,000, 2,500, 1,100, 4,000 ps | same |
| Setup WNS, slow corner, functional | -211.1 ps (8.4% of clk_fft's period) | -174.1 ps (7.0%) |

    FIGURE cells 48007
    FIGURE utilization_pct 63.1
    FIGURE setup_wns_ps -211.1
    u_core.g_stage[1].g_rotator.u_rotator.data_out[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2446.87 2657.95 -211.08 (VIOLATED)
    out_data[10] (output)                 750.00  756.12   -6.12 (VIOLATED)

The worst path is again the second stage pair's twiddle rotator. The three
different start databases made from the same RTL and period gave -174.1,
-211.1 and -198.9 ps (commit aadd0ee), which is the placer's own spread on
this path; all lie in the 5 to 10% band.

`placement.png` shows the start: the twelve SRAMs (blue) and the standard
cells (grey). A few cells sit in the channels between SRAMs, where global
placement does not see that no row is left; detailed placement moves them
(largest move 37.9 um in baseline1 of this floorplan).

## Not run

Sign-off's early run on this start's stitched databases, and every run from
it: the baselines and the tool flow are still to be made.
