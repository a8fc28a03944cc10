# Full-size FFT block: the frozen start

`make start` (flow/run.py fft full start) on commit e7e3138 took the block
through synthesis, the floorplan with the scan swap, and global placement.
Its result, `build/fft_full/results/asap7/fft/start/3_3_place_gp.odb`
(SHA-256 e0b5c1bb2f2c6857...), is the start of every full-size run, stitched
by neither flow yet. It replaces a start made on commit 2729696 (figures at
the end), whose flow constraints timed paths from the scan-enable port. Its sources, flow settings (`tests/cases/fft/flow/config.mk`,
`tests/cases/fft/constraints/`) and test plan (`tests/cases/fft/plan_full.toml`)
are frozen from this commit on; a change to any of them makes a new start, and
the baseline runs are then redone.

The figures come from `flow/start_report.tcl` (slow corner, functional mode,
placement parasitics) and `flow/start_classes.py` (the engine's extraction on
the start database).

| Figure | Value |
|---|---|
| Cells (standard cells, no taps or fill) | 47,915 |
| Logic cells (no flops, buffers or ties) | 36,542 |
| Scan cells after the swap | 6,094 |
| clk_adc:fall / clk_adc:rise | 64 / 532 |
| clk_fft:rise | 5,366 |
| clk_host:fall / clk_host:rise | 65 / 67 |
| Flops behind a clock gate | 5,576 (512 clk_adc, 5,064 clk_fft) |
| Clock gates with SE tied low | 43 |
| Synchronizers (two stages each) | 24 |
| Flops left out of scan | none |
| SRAMs (fakeram7_256x32) | 12 |
| Core, and what the SRAMs with 6 x 4 um halos block | 22,536 um2, 12,216 um2 |
| Standard-cell area | 6,506.5 um2 |
| Utilization (cells over the core left free) | 63.0% |
| Periods: clk_adc, clk_fft, clk_host, shift | 1,000, 2,500, 1,100, 4,000 ps |
| Setup WNS, slow corner, functional | -174.1 ps (7.0% of clk_fft's period) |

    scan swap: 6094 flops swapped, 6094 scan flops, 0 excluded by the test plan, 6094 flops in all
    u_core.g_stage[1].g_rotator.u_rotator.data_out[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2439.18 2613.29 -174.10 (VIOLATED)
    out_data[63] (output)                 750.00  754.77   -4.77 (VIOLATED)

The worst path is the twiddle rotator of the second stage pair, a single-cycle
16 x 14 complex multiply. The period was set from that path's delay after
synthesis (2,561 ps) so that the start would fall in the 5 to 10% band, and
the first placed start with this period gave -208 ps; this one is the same
RTL with the final constraints.

`placement.png` shows the floorplan: the twelve SRAMs (blue) placed by the
macro placer along three sides, the standard cells in grey.

## Earlier attempts

- The start of commit 2729696 had 48,027 cells, 63.2% utilization and a WNS
  of -205.0 ps (8.2%); its flow constraints timed the scan-enable port as a
  crossing into every domain (`runs/2026-12-20-fft-first-cts`).

- A period of 800 ps, taken from the RTL's first estimate, left the start
  1.8 ns short; the synthesized critical path set 2,500 ps.
- The first start placed at 69.6% on the reduced block, because repair and
  port buffering add about 7% of cell area after synthesis; the floorplan
  sizing allows for it, and the full block came out at 63.2%.
- OpenSTA wrote a crossing bound on the clk_host falling-edge registers that
  it could not read back, and a bound on register instances that the scan swap
  had destroyed; the crossings now name clocks only.

## Constraints before routing

`signoff run signoff/fft.toml -D size=full -D run=tool -D stitch=basilisk
--early` on the tool flow's stitched database (3_4_place_resized.odb, the
start with its chains), both modes, every corner:

    PASS  placement    2 of 2 items passed, 15 s
    PASS  exceptions   3 of 3 items passed, 88 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at tests/cases/fft/constraints/fft_shift_scope.tcl:9
    PASS  constrained  19 of 19 items passed, 88 s
    PASS  sdc          24 of 24 items passed, 88 s
    SIGNOFF PARTIAL fft-full-tool (not signed off): 4 passed

The false path the note names (shift mode, register to scan-flop D pins) is
proved by `tests/test_fft_sdc_proof.py` from the Liberty functions of every
SDFH and SDFL cell at both corners. A first version also cut hold into the
SRAM inputs inside clk_fft, with no proof; it now cuts only the paths from
clk_adc and clk_host registers.
