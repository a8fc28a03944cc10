# Full-size FFT block: the second frozen start

`make start` (flow/run.py fft full start) on commit 4b2d54d took the block
through synthesis, the floorplan with the scan swap, and global placement in
13 minutes on 15 cores. Its result,
`build/fft_full/results/asap7/fft/start/3_3_place_gp.odb` (SHA-256
b1180fe5eb76bb83...), is the start of every full-size run from this commit
on. It replaces the start of `runs/2026-12-20-fft-start`, for two faults that
the first baseline found after routing (`runs/2026-12-20-fft-baseline1`):

- The flow's own constraints budgeted the scan ports on clk_fft only, and the
  crossings carry hold false paths, so neither flow repaired hold from a
  chain's last cell into its scan-out port when that cell was on clk_adc or
  clk_host. Shift mode times that hop, and baseline1 missed it at three ports
  by up to 95.6 ps. The flow's mode now also gives every scan port a hold
  budget against clk_adc and clk_host, moved by the difference between
  clk_fft's mean clock arrival and theirs (the largest at any corner), which
  asks what shift mode asks. On the reduced block's clock-built database of
  the last CI run, a clk_host chain's port then showed -22.0 ps at the fast
  corner, where it had been unconstrained for hold.
- Rows ran 2 um from an SRAM, so 4 um slivers were left between the
  right-hand SRAMs' 6 um placement halos and the core edge, whose ground
  rails reached no strap. Rows now stop where the placement halo does
  (MACRO_ROWS_HALO 6 x 4 um). On baseline1's detail-placed database of this
  start, `check_power_grid` reports every shape of VSS and of VDD connected,
  where the first start's sign-off failed connected/VSS on 224 pins.

The flow settings were also split: `config.mk` holds what the start reads,
and the sizes and the stages after the start have files of their own, so that
a change to the reduced block or to the tree no longer makes a new start.
RTL, test plan, periods and every start setting other than the row halo are
those of the first start, and the macro placer put the twelve SRAMs where it
put them before.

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

The worst path is again the second stage pair's twiddle rotator. The WNS moved
by 37 ps between the two starts with the same RTL and period, which is the
placer's own spread on this path; both lie in the 5 to 10% band.

`placement.png` shows the start: the twelve SRAMs (blue) and the standard
cells (grey). A few cells sit in the channels between SRAMs, where global
placement does not see that no row is left; detailed placement moves them
(largest move 37.9 um in baseline1).

## Not run

Sign-off's early run on this start's stitched databases; the constraints
checks of CI (`tests/faults/check_sdc.py`) read the new flow mode.
