# Full-size FEC block: the frozen start, and the reduced block through the tool flow

`flow/run.py fec full start --cores 4` took the block through synthesis
(155 s), the floorplan with the scan swap and the macro placer (331 s) and
global placement (236 s), beside three full-size routes. Its result,
`build/fec_full/results/asap7/fec/start/3_3_place_gp.odb` (SHA-256
e4c91e9695ad4a15...), is the start of every full-size run of the block.
The database was built from the files that commit cac4e15 holds, and
`flow/run.py` finds every stage of the start up to date on that commit. The
block's sources, constraints, flow settings and test plans are frozen from
commit cac4e15 on.

## Period

The start's slow-corner setup WNS after global placement must be negative by
5% to 10% of the period. Two starts were made, differing only in
`periods_full.tcl`.

| Try | clk_core | clk_io | Setup WNS | Of clk_core | Cells | Utilization |
|---|---|---|---|---|---|---|
| 1 | 1,100 ps | 1,200 ps | -204.2 ps | 18.6% | 27,387 | 68.1% |
| 2, frozen | 1,210 ps | 1,500 ps | -100.2 ps | 8.3% | 26,923 | 67.4% |

The first period came from the reduced block's ACS path after synthesis
(943 ps with 8-bit metrics), with an allowance for the full block's 9-bit
metrics and wider fanout. Placed, the full block's worst path needed
1,304 ps, so the second try took 1,304 / 1.075, the middle of the band,
rounded to 1,210 ps. clk_io went to 1,500 ps in the same step, so that it
runs slower than clk_core and the core keeps up with the input. The second
start's worst path is again the ACS update, from the symbol register through
a branch metric, the candidates' additions and their difference into a path
metric:

    FIGURE setup_wns_ps -100.2
    Startpoint: u_core.soft0[1]$_DFF_P_
    u_core.u_acs.g_state[5].metric_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1142.84 1243.06 -100.22 (VIOLATED)
    tns max -37141.67

Of the 400 worst setup endpoints, 327 are path-metric flops and 73 are the
SRAMs' write data (the decisions).

## Figures

From `flow/start_report.tcl` (slow corner, functional mode through
`fec_func.sdc`, placement parasitics, `MACRO_PLACE_HALO="6 4"`) and
`flow/start_classes.py` (the engine's extraction on the start database).

| Figure | Frozen start | Try 1 |
|---|---|---|
| Cells (standard cells, no taps or fill) | 26,923 | 27,387 |
| Logic cells (no flops, buffers or ties) | 19,525 | 19,525 |
| Scan cells after the swap | 2,067 | 2,067 |
| clk_core:rise (behind a clock gate) | 1,934 (1,809) | |
| clk_io:rise (behind a clock gate) / clk_io:fall | 107 (72) / 26 | |
| Clock gates with SE tied low | 57 | |
| Synchronizers (two stages each) | 19 | |
| Flops left out of scan | none | none |
| SRAMs (fakeram7_256x32) | 8 | 8 |
| Core, and what the SRAMs with 6 x 4 um halos block | 13,105.7 um2, 8,144.0 um2 | same |
| Standard-cell area | 3,344.8 um2 | 3,379.3 um2 |
| Utilization (cells over the core left free) | 67.4% | 68.1% |
| Periods: clk_core, clk_io, shift | 1,210, 1,500, 4,000 ps | 1,100, 1,200, 4,000 ps |
| Setup WNS, slow corner, functional | -100.2 ps (8.3% of clk_core) | -204.2 ps (18.6%) |

    scan swap: 2067 flops swapped, 2067 scan flops, 0 excluded by the test plan, 2067 flops in all
    FIGURE class clk_core:rise 1934 gated 1809
    FIGURE class clk_io:fall 26 gated 0
    FIGURE class clk_io:rise 107 gated 72
    FIGURE synchronizers 19

The utilization is above the 65% that `flow/run.py` sizes the core for. The
sizing allows 7% of growth during placement, measured on the reduced FFT
block, and this block grows by about 11%: timing-driven placement put about
1,200 buffers on the wide fanout of the ACS array (`RSZ-0038 Inserted 1186
buffers in 219 nets`). The halos do not move the ratio, because the core and
the figure subtract the same blocked area. A per-block allowance needs a
change to `flow/run.py`, which keys the FFT block's full-size runs, so it was
not made and the start stands at 67.4%.

`placement.png` (drawn by `flow/picture.py` from the start's DEF) shows the
floorplan. The macro placer set the eight SRAMs (blue) in two rows of four
on the right of the core with only their halos between them, and the
standard cells (grey) fill a strip on the left and a band between the rows.
Global placement reached its routability target (weighted congestion 0.93,
22 overflowed tiles of the estimate).

Early sign-off on the start database (`signoff run signoff/fec.toml -D
size=full -D run=start --early ...`) passes placement (taps), exceptions,
constrained and sdc. Its note names the shift mode's hold cut into the scan
flops' D pins as a false path in need of the project's proof, which is the
Liberty proof of `tests/test_fft_sdc_proof.py`.

## The reduced block through the tool flow

`flow/ci_flow.py --block fec --cores 4` ran the four bench tests, the tool
flow, the trace of the routed database and the shift simulation of the
routed netlist. It passed twice.

| Run | clk_core | Slack after placement | Tool flow | Detailed route | Whole run |
|---|---|---|---|---|---|
| 1 | 1,300 ps | +102.1 ps (7.9%) | 1,370 s | 1,059 s | 1,410 s |
| 2 | 1,210 ps | +34.8 ps (2.9%) | 1,118 s | 679 s | 1,151 s |

The first run gave the reduced block a longer clk_core than the full one, to
keep repair short in CI, as the FFT block's reduced configuration does. Early
sign-off of its stitched database then failed the limits, which hold every
configuration to the specification's clk_core of 1.21 ns:

    fail period/func: clk_core: 1.3 ns (at most 1.21, [[timing.clock]] period_ns)
    fail limits/func: set_max_delay: 1.3 (at most 1.21)
    fail target/clk_core: 1.3 ns (at most 1.21), the shortest period of any mode, against the design's target_ns

The reduced block now keeps 1,210 ps, and early sign-off of the second run's
stitched database passes sdc, constrained, exceptions and placement. Lines of
the second run:

    basilisk stitch took 7.49 s
    hops short of hold  91 before, 46 after by the timer, of 537 hops between scan cells (worse corner, margin 20 ps)
    basilisk reorder took 29.41 s
    [INFO RSZ-0032] Inserted 53 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    traced 4 chains, lengths 135 to 136, 2 lockups: PASS
    SHIFT PASS 4 chains, 272 cycles
    [ci_flow] all steps passed

Both fixed segments stayed whole and in order: the capture bank opens the
one mixed chain (clk_io:fall, then clk_core:rise, then clk_io:rise, with two
DLLx1 lockups), and the symbol register ends a clk_core chain.

The bench's workload test needs both periods and stops without them, and
`ci_flow.py` gives none:

    %Fatal: fec_tb.sv:117: Assertion failed in fec_tb.fail: the workload test needs +io_period_ns and +core_period_ns

`run.sh` now passes the configuration's own periods from the constraints
when none are given, which is how both runs passed it.

Both runs shared the machine with three full-size routes, so their times are
not those of an idle machine. `make test` still runs the FFT block only.

## Not run

The baselines, the full-size tool flow and sign-off after routing were not
run. Sign-off's design and bench groups pass on the full-size RTL (two bench
runs, workload at the block's periods and smoke, 25 s).
