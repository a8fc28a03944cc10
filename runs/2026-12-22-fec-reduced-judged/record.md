# The reduced FEC block judged and compared

The judge and the comparison had run only on the FFT block. Before the FEC
block's full-size runs finish, we ran the whole chain on its reduced
configuration from commit d6775a9 in an empty build folder: the start, the
tool flow and three baselines (`flow/run.py fec reduced tool` and
`baseline2` to `baseline4`, two cores each beside the full-size routes),
`flow/judge.py fec reduced RUN` on each and `flow/compare.py fec reduced
--baselines baseline2 baseline3 baseline4`. Nothing in the judge or the
comparison needed a change for the new block.

## Tool flow

    basilisk stitch: fec_decoder, 543 scan cells
      chains            4, lengths 135 to 136
      edge classes      3 (clk_core:rise, clk_io:fall, clk_io:rise), 1 mixed chains
      lockup latches    2
    basilisk reorder: fec_decoder, 543 scan cells on 4 chains
      hops short of hold  89 before, 26 after by the model, 91 before, 46 after by the timer, of 537 hops between scan cells (worse corner, margin 20 ps)
      run time            15.6 s (reading 2.0 s, timer requests 0.0 s, timer 13.1 s, hop fit 0.0 s, ordering 0.5 s, writing 0.0 s)

The routed block's checks:

    traced 4 chains, lengths 135 to 136, 2 lockups: PASS
    fixed segment symbol_capture: chain_0, positions 0 to 6 (7 cells), as in SCANDEF and chain report
    fixed segment symbol_register: chain_1, positions 129 to 135 (7 cells), as in SCANDEF and chain report
    SHIFT PASS 4 chains, 272 cycles
    slow: 549 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 51.86 ps, 0 non-scan violations
    fast: 549 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 17.95 ps, 0 non-scan violations
    hold buffers on scan paths: 55 (repair logs: 56 hold buffers inserted; 549 scan inputs from chains)

The tool flow took 22 minutes, 17 of them in detailed routing.
`placement.png` shows the routed tool run with its four chains.

## Comparison

Sign-off's timing, placement, routing, drc, equiv and crossings groups
passed on all four runs (13 checks each). Baseline4 is the reference.

| Bar | Reference (baseline4) | Tool | Noise | Met |
|---|---|---|---|---|
| Shift-mode hold, slow / fast | +48.8 / +19.0 ps on 547 scan endpoints | +51.9 / +18.0 ps on 549 scan endpoints | | yes |
| Chain integrity | 4 chains from the stock stitch | 4 chains of 135 to 136 (plan 4, at most 144), trace and shift simulation pass | | yes |
| Hold buffers on scan paths, at least 40% fewer | 231 | 55 (76% fewer) | | yes |
| Functional setup WNS, slow / fast | +39.0 / +190.1 ps | +42.9 / +200.2 ps | 1.1 / 1.8 ps | yes |
| Functional hold WNS, slow / fast | +68.5 / +19.2 ps | +47.7 / +20.1 ps | 23.4 / 2.8 ps | yes |
| TNS and violating endpoints, both corners | 0 | 0 | 0 | yes |
| Slew, capacitance, DRC, router violations | 0 | 0 | 0 | yes |
| Cell area, at most 2% more | 610.3 um2 | 596.4 um2 (-2.3%) | | yes |
| Equivalence, scan enable and test mode at 0 | pass | pass | | yes |
| Fanout | no limit set | no limit set | | not judged |

The baselines put 239, 241 and 231 hold buffers on scan paths.

## What failed or was not run

Sign-off's gatesim, power and ir groups fail on the reduced tool run. The
testbench is built by sign-off with the design's default parameters, which
are the full size, so it drives the reduced netlist with full-size frames
(`BENCH FAIL: word with no frame sent`), and power and ir use that bench's
workload. The same gatesim on the full-size synthesized netlist passed its
build and runs. Grid, macros, structure, design, lvs and bench pass on the
reduced tool run. Coverage and mutants were not run. The reduced block is
a means to try the chain of checks; its bars are not the release's.
