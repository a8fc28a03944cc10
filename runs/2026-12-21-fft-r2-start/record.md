# FFT block revision 2: the frozen start, and the reduced block's stitch

`flow/run.py fft_r2 full start --cores 4` took revision 2 of the FFT block
through synthesis (358 s), the floorplan with the scan swap and the macro
placer (237 s) and global placement (359 s), beside three full-size routes.
Its result, `build/fft_r2_full/results/asap7/fft_r2/start/3_3_place_gp.odb`
(SHA-256 4cc1c3a5b7069672...), is the start of every full-size run of
revision 2. The database was built from the files of commit 5d2e830, and
`flow/run.py` finds every stage of it up to date on commit 9926cb1 and on
the commit of this record. Revision 2's sources, constraints, flow settings
and test plans are frozen from commit 5d2e830 on.

## Settings

Revision 2 is an engineering change of a frozen block, so its start uses
the frozen block's settings as they are. Its `config.mk` includes the first
revision's and sets only its own file list and constraints. The periods, the
size and stage settings and both test plans are links to the first
revision's files, which `flow/run.py` keys by content. The one copied line
is the macro halo (6 x 4 um), because `flow/run.py` reads it from the
block's own `config.mk` to size the core, and make stops if it ever differs
from the included value. The synthesized area grew by 15.5 um2 (9,931.5 to
9,947.0 um2), so the core came out exactly as large as the first revision's
(150.12 um square, 12,216 um2 of it blocked by the SRAMs and their halos).

    scan swap: 6096 flops swapped, 6096 scan flops, 0 excluded by the test plan, 6096 flops in all

## Figures

From `flow/start_report.tcl` (slow corner, functional mode through
`fft_r2_func.sdc`, placement parasitics, `MACRO_PLACE_HALO="6 4"`) and
`flow/start_classes.py` (the engine's extraction, shift-mode SDC). The first
revision's column was measured again with the same commands on its frozen
start and agrees with `runs/2026-12-21-fft-start` in every figure.

| Figure | Revision 2 | Revision 1, frozen start |
|---|---|---|
| Cells (standard cells, no taps or fill) | 48,003 | 48,007 |
| Logic cells (no flops, buffers or ties) | 36,583 | 36,542 |
| Scan cells after the swap | 6,096 | 6,094 |
| clk_adc:fall / clk_adc:rise (behind a gate) | 64 / 532 (512) | 64 / 532 (512) |
| clk_fft:rise (behind a gate) | 5,334 (5,032) | 5,366 (5,064) |
| clk_host:fall / clk_host:rise (behind a gate) | 81 / 85 (16) | 65 / 67 (0) |
| Flops behind a clock gate | 5,560 | 5,576 |
| Clock gates with SE tied low | 43 | 43 |
| Synchronizers (two stages each) | 24 | 24 |
| Flops left out of scan | none | none |
| SRAMs (fakeram7_256x32) | 12 | 12 |
| Core, and what the SRAMs with 6 x 4 um halos block | 22,536 um2, 12,216 um2 | same |
| Standard-cell area | 6,522.9 um2 | 6,514.5 um2 |
| Utilization (cells over the core left free) | 63.2% | 63.1% |
| Periods: clk_adc, clk_fft, clk_host, shift | 1,000, 2,500, 1,100, 4,000 ps | same |
| Setup WNS, slow corner, functional | -141.4 ps (5.7% of clk_fft's period) | -211.1 ps (8.4%) |
| Setup TNS | -7.49 ns | -9.15 ns |
| Violating endpoints, clk_fft / clk_host | 65 / 41 | 64 / 2 |
| Worst clk_host endpoint | `status[2]`, -58.6 ps | `out_data[10]`, -6.1 ps |

The class counts are those that the change note predicts: 32 clk_fft cells
fewer, and 16 falling-edge and 18 rising-edge clk_host cells more, 16 of
them behind the status bank's gate.

    FIGURE setup_wns_ps -141.4
    u_core.g_stage[1].g_rotator.u_rotator.data_out[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2439.18 2580.59 -141.42 (VIOLATED)
    status[2] (output)                    750.00  808.60  -58.60 (VIOLATED)

The setup WNS lies inside the specification's window, negative by 5% to
10% of the clk_fft period, at 5.7%. Nothing was adjusted to place it there.
The worst path is the frozen start's, from a pipeline point's position
counter (`u_core.position[0][37]` here, `u_core.position[2][8]` there)
into the output register of the rotator after stage 1, which the change
does not touch. It is 70 ps better than the frozen start, although before
placement revision 2 was 31 ps worse. Three starts of the first revision
from one RTL and period gave -174.1 to -211.1 ps on this path, and
synthesis maps this logic anew in revision 2, so its placement is one more
draw from that spread, 33 ps beyond the best of the three.

## Output ports on clk_host

The start is worse than the frozen one at the clk_host output ports.
Fifteen of the 16 `status` bits and 25 of the 64 `out_data` bits miss their
output budget (330 ps, 30% of the period), where the frozen start missed
two `out_data` bits by up to 6.1 ps. The I/O placer of the stock flow put
the pins elsewhere: every `out_data` pin sat on the bottom edge in the
first revision, and here 58 sit on the top edge and 6 on the right, with
the 16 `status` pins on the right edge. The banks followed only partly.

| Path | Revision 1 | Revision 2 |
|---|---|---|
| `out_data[21]`: flop, pin | (55.5, 4.2), (56.9, 0) um | (52.5, 147.7), (83.9, 154.4) um |
| `out_data[21]`: inverter out, port buffer, slack | 17.8 ps, 62.2 ps, +34.4 ps | 52.5 ps, 87.0 ps, -26.1 ps |
| `status[2]`: flop, pin | | (94.0, 108.4), (154.4, 100.8) um |
| `status[2]`: slack | | -58.6 ps, 75.6 ps in a port buffer at 18.3 fF |

Before placement `status` had 36.8 ps of slack (change note). Both of
revision 2's flows start from this database, so the miss is common to them,
and sign-off after routing is likely to fail these ports in both. It is
listed in the known issues.

## Test plans on the new netlist

`flow/run.py fft_r2 reduced tool --cores 4 --through stitch_resize` made
the reduced start (synthesis 42 s, floorplan 107 s, global placement 82 s)
with the reduced size's blockage and hand-stitched segment, and stitched it
with basilisk to the reduced plan:

    scan swap: 634 flops swapped, 634 scan flops, 0 excluded by the test plan, 634 flops in all
    scan blockage: hard placement blockage at 17.0 2.16 19.0 14.0 um
    hand stitch: 12 cells of u_core.sample_q\[0\]$_SDFF_PN0_ onward on clock net u_core.sample_clk, 11 SI pins stitched
    basilisk stitch: fft_engine, 634 scan cells
      chains            4, lengths 158 to 159
      lockup latches    4
    basilisk: changes.tcl applied, 808 changes

`basilisk trace` on the stitched database (`3_4_place_resized.odb`), with
the global placement as `--before` and one blockage, found it consistent
with SCANDEF, the chain report and the plan:

    traced 4 chains, lengths 158 to 159, 4 lockups: PASS
    fixed segment cfg_write_data: chain_2, positions 126 to 157 (32 cells), as in SCANDEF and chain report
    642 hops checked against 1 hard placement blockages

The full-size plan was checked on the full start with `basilisk stitch
--dry-run` (shift-mode SDC, slow-corner Liberty), which expands the fixed
segment's pattern and stops if it matches nothing:

    basilisk stitch: fft_engine, 6096 scan cells
      chains            24, lengths 254 to 254
      lockup latches    3
      not stitched      0

## Sign-off files

`signoff/fft_r2.toml`, `signoff/fft_r2.limits.toml` and
`tests/cases/fft_r2/design.json` follow the FFT block's, with revision 2's
RTL, constraints and bench. The limits differ from the first revision's
only in the reset agents' names in the crossing list. Each of the 15 names
of that list matches flops of revision 2's synthesized netlist (1 to 520
each), and no flop of `u_adc_reset` or `u_host_reset` is left.

Early sign-off on the start (`signoff run signoff/fft_r2.toml -D size=full
-D run=start --early .../3_3_place_gp.odb`) passes placement (taps),
exceptions, constrained and sdc (24 items), SIGNOFF PARTIAL.

`signoff run signoff/fft_r2.toml --only design,bench` fails design on one
item, and its bench check passes both runs (workload and smoke):

    fail bench/inside: 2 places where the bench reaches inside the design: tests/cases/fft_r2/bench/fft_r2_tb.sv:53 dut.status, tests/cases/fft_r2/bench/fft_r2_tb.sv:54 dut.status

The first revision's bench, which `fft_r2_tb` wraps, leaves `status`
unconnected, so the wrapper reads the port inside the design. The bench is
not changed here.

## Checks

`tests/test_fft_r2_settings.py` holds revision 2 to the frozen block's
files and plans, and to the halo that make uses. It was seen to fail on a
plan of its own with 23 chains, on a missing periods link, and on a first
revision whose halo differs (make stops with `MACRO_PLACE_HALO is 6 4, the
first revision's is 8 4`). `make unit` passed, 886 tests in 663 s on
commit 9926cb1. The black-box tests, CI's reduced flow and the planted
faults were not run for this change, which touches none of the files they
read.

## Not run

The full-size stitch or drop, the tree, routing and sign-off after routing
(so the crossings check with the new names), the baselines of revision 2,
and a gate-level run of its bench. `flow/run.py` keys revision 2's start on
its own folder, not on the first revision's RTL, settings and constraints
that it reads too; a fix needs `flow/run.py`, which is not changed here.
