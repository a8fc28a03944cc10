# FFT block, both revisions: new starts after the window-enable mend

The window-enable mend of `fft_core.sv` (commit 8ddab93) adds one flop to
the core of both revisions (`u_core.sample_window_q`, on clk_fft behind the
sample register's gate), so both full-size starts had to be made again. The
first attempts kept clk_fft at 2,500 ps and fell outside the 5 to 10% of the
period by which the requirements' hold-buffer bar wants the start to miss
setup. The periods were then set again, once for each revision, and the
starts below are frozen from commit fab52f5 (periods) and 3276239 (revision
2's shift scope link, which no start stage reads).

`flow/run.py fft full start` and `flow/run.py fft_r2 full start` made each
start in an empty build folder beside the FEC block's runs.

| Start | clk_fft | Setup WNS, slow corner | Share of the period | Kept |
|---|---|---|---|---|
| Revision 1, RTL before the mend (reproduced) | 2,500 ps | -211.1 ps | 8.4% | frozen start of release 1.0 |
| Revision 1, mended | 2,500 ps | -64.0 ps | 2.6% | no, below 5% |
| Revision 2, mended | 2,500 ps | -256.4 ps | 10.3% | no, above 10% |
| Revision 2, mended, sharing revision 1's new period | 2,375 ps | -347.9 ps | 14.6% | no |
| Revision 1, mended | 2,375 ps | -202.5 ps | 8.5% | yes |
| Revision 2, mended, own period | 2,560 ps | -156.5 ps | 6.1% | yes |

The RTL before the mend, run again here from commit 8ddab93's parent, gave
the frozen start of release 1.0 byte for byte (SHA-256 b1180fe5eb76bb83...),
so the change comes from the one flop and not from the machine. Synthesis
gives 44 more cells (44,837 to 44,881) and a different placement, and the
worst path moved from the rotator after stage 1 to the rotator after stage 3,
181 ps shorter. This is the placer's spread on a path that the mend does not
touch, the same spread that three starts of one RTL showed before (-174 to
-211 ps, `runs/2026-12-21-fft-start`), and it is larger than the window of
5 to 10% is wide.

Revision 2 read the first revision's periods through `fft.sdc`, so the two
revisions could only move together, and no common period put both inside the
window (revision 1 needs at most about 2.44 ns, revision 2 at least about
2.51 ns). Revision 2 now has a periods file of its own, which `fft.sdc` reads
from the folder that `fft_r2.sdc` names in `fft_periods_dir`. Four trial
starts of revision 2 at 2,480 to 2,600 ps made before that hook read the
first revision's file and all gave -256.4 ps at 2,500 ps, so they tested
nothing and were discarded.

## Figures

From `flow/start_report.tcl` (slow corner, functional mode, placement
parasitics) and `flow/start_classes.py` (the engine's extraction, shift-mode
SDC), on the frozen starts. The output-port count is from `report_checks`
to every output port on the same timer.

| Figure | Revision 1 | Revision 2 |
|---|---|---|
| Start database, SHA-256 | c7f0ae436cad9a1f... | 8c83bdfdb73527eb... |
| Cells (no taps or fill); release 1.0 and 2 | 48,673; 48,007 | 48,452; 48,003 |
| Logic cells | 36,620 | 36,717 |
| Scan cells after the swap | 6,095 | 6,097 |
| clk_adc:fall / clk_adc:rise (behind a gate) | 64 / 532 (512) | 64 / 532 (512) |
| clk_fft:rise (behind a gate) | 5,367 (5,065) | 5,335 (5,033) |
| clk_host:fall / clk_host:rise (behind a gate) | 65 / 67 (0) | 81 / 85 (16) |
| Clock gates with SE tied low, synchronizers | 43, 24 | 43, 24 |
| Standard-cell area | 6,568.2 um2 | 6,551.6 um2 |
| Utilization (cells over the core left free) | 63.6% | 63.5% |
| Periods: clk_adc, clk_fft, clk_host, shift | 1,000, 2,375, 1,100, 4,000 ps | 1,000, 2,560, 1,100, 4,000 ps |
| Setup WNS, functional | -202.5 ps (8.5%) | -156.5 ps (6.1%) |
| Setup TNS, functional | -9.00 ns | -6.43 ns |
| clk_host output ports that miss their budget | 6 of 68, worst `out_data[47]` -5.5 ps | 13 of 84, worst `out_data[25]` -29.3 ps |

    u_core.g_stage[3].g_rotator.u_rotator.data_out[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2313.48 2515.99 -202.51 (VIOLATED)
    u_core.g_stage[1].g_rotator.u_rotator.data_out[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2499.04 2655.54 -156.50 (VIOLATED)

Revision 2's clk_host ports miss their budget at 13 ports now, against 40
in its first start, where the I/O placer had put the `status` pins on the
far edge.

`placement.png` shows revision 1's start: the twelve SRAMs and the standard
cells.

## Also changed

The mend renames some of the pipeline points' counter flops in revision 1's
netlist, so revision 2's rename maps were generated again
(`tests/cases/fft_r2/flow/rename_map.py`: 60 renames at full size, 11
reduced), and `flop_changes.py` now pairs a plain flop with a counter bit of
any type, because Yosys folds a bit's reset and enable into the flop in one
revision and builds them in logic in the other. Without the new maps the
reduced revision 2's drop stopped on a name that its database no longer
has.

## Not run

No sign-off early run was made on these starts. The synthesized netlists'
timing check of revision 2's change note was not run again at the new
periods.
