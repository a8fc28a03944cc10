# Full-size FFT block: the second frozen start

`make start` (flow/run.py fft full start) on commit aadd0ee took the block
through synthesis, the floorplan with the scan swap, and global placement in
20 minutes on 15 cores of a loaded machine. Its result,
`build/fft_full/results/asap7/fft/start/3_3_place_gp.odb` (SHA-256
597f05a64146cba7...), is the start of every full-size run from this commit
on. It replaces the start of `runs/2026-12-20-fft-start`, for two faults that
the first baseline found after routing (`runs/2026-12-20-fft-baseline1`):

- The flow's own constraints budgeted the scan ports on clk_fft only, and the
  crossings carry hold false paths, so neither flow repaired hold from a
  chain's last cell into its scan-out port when that cell was on clk_adc or
  clk_host. Shift mode times that hop, and baseline1 missed it at three ports
  by up to 95.6 ps. The flow's mode now also gives every scan port a hold
  budget against clk_adc and clk_host, moved by the difference between
  clk_fft's mean clock arrival and theirs (the largest at any corner), which
  asks what shift mode asks. The flow's mode also leaves the scan ports'
  setup to shift mode (below).
- Rows ran 2 um from an SRAM, so 4 um slivers were left between the
  right-hand SRAMs' 6 um placement halos and the core edge, whose ground
  rails reached no strap. Rows now stop where the placement halo does
  (MACRO_ROWS_HALO 6 x 4 um). On baseline1's detail-placed database of the
  start of commit 4b2d54d, whose floorplan is this one's,
  `check_power_grid` reports every shape of VSS and of VDD connected,
  where the first start's sign-off failed connected/VSS on 224 pins.

A start made on commit 4b2d54d, with the hold budgets but without the setup
false paths, was taken through the tree in three baseline runs and then
stopped. Its post-tree repair inserted 3,073 hold buffers in baseline1 and
left scan_out[23] unrepaired:

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    scan_out[23] (output)                 248.41  149.15  -99.26 (VIOLATED)   (hold, fast corner)
    scan_out[23] ... max_delay 1100.00, output external delay -750.00 ... 117.80 slack (MET)   (setup, slow corner)

The chain ends on a clk_host cell, whose tree is about 170 ps shorter than
clk_fft's, so the port needs about 120 ps of hold delay. The crossing bound
from clk_host to clk_fft, less the port's 750 ps output budget, left the hop
only 118 ps of setup slack, and the repair does not trade setup for hold.
In shift mode the same hop has the whole shift period. The flow's mode now
sets setup false paths from the scan-in and to the scan-out ports, which
also removes the unmeetable bound from scan-in into the first cell of a
chain on another clock (-752 ps at the start of every repair log). Sign-off's
two modes are unchanged; `tests/faults/check_sdc.py` checks all three.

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
| Cells (standard cells, no taps or fill) | 47,895 | 47,915 |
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
| Standard-cell area | 6,506.9 um2 | 6,506.5 um2 |
| Utilization (cells over the core left free) | 63.1% | 63.0% |
| Periods: clk_adc, clk_fft, clk_host, shift | 1,000, 2,500, 1,100, 4,000 ps | same |
| Setup WNS, slow corner, functional | -198.9 ps (8.0% of clk_fft's period) | -174.1 ps (7.0%) |

    FIGURE cells 47895
    FIGURE utilization_pct 63.1
    FIGURE setup_wns_ps -198.9
    u_core.g_stage[1].g_rotator.u_rotator.data_out[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2439.48 2638.40 -198.91 (VIOLATED)

The worst path is again the second stage pair's twiddle rotator. The three
starts made from the same RTL and period gave -174.1, -211.1 (commit
4b2d54d) and -198.9 ps, which is the placer's own spread on this path; all
lie in the 5 to 10% band.

`placement.png` shows the start: the twelve SRAMs (blue) and the standard
cells (grey). A few cells sit in the channels between SRAMs, where global
placement does not see that no row is left; detailed placement moves them
(largest move 37.9 um in baseline1 of the start of commit 4b2d54d).

## Not run

Sign-off's early run on this start's stitched databases. `check_power_grid`
was not repeated on this start's own runs.
