# The full-size FEC block: tool flow, three baselines, judged and compared

A clean clone of commit de8864b with a new, empty build folder ran `make -j4
-O full BLOCK=fec CORES=4` (up to four detailed routes at once) beside
revision 2's runs. The start came out byte for byte the frozen one
(`3_3_place_gp.odb`, SHA-256 e4c91e9695ad4a15...). The flows and sign-off
ran from de8864b. `make full` then stopped in its comparison, because
`basilisk count-hold-buffers` failed on every run (below). After the fix
(commit 279006a, which changes no file that the runs are keyed on), `flow/judge.py fec
full RUN --skip-signoff` counted again on the kept sign-off folders, and
`flow/compare.py fec full --baselines baseline2 baseline3 baseline4` compared
the four runs.

| Stage time (h:mm) | tool | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|
| tree and post-tree repair | 0:13 | 0:16 | 0:14 | 0:10 |
| global route and its repair | 0:20 | 0:18 | 0:28 | 0:17 |
| detailed route (four at once, 4 threads each) | 1:14 | 2:10 | 1:34 | 1:24 |

## The hold repair's own count

The counter failed on baseline2, baseline3 and the tool run with more
buffers on scan paths than the repair logs reported (821 against 170 in
baseline2). The logs were wrong, not the count. OpenROAD 26Q2's
`repair_timing` restarts its buffer count at each new hold pass (the verbose
table's column drops from 272 to 1, eleven times in baseline2's post-tree
repair), and its closing `RSZ-0032` line gives the last pass only. The
databases tell the real figure:

| Cells named `hold*` | baseline2 | baseline4 | tool |
|---|---|---|---|
| after the tree (`4_cts.odb`) | 1,327 | 1,352 | 848 |
| after global routing and in the final database | 1,726 | 1,376 | 1,222 |
| `RSZ-0032` lines of both repairs | 110 + 60 | 1,306 + 26 | 2 + 374 |

The counter now takes the larger of the logs' sum and the hold-named buffers
that the netlist gained after stitching as its bound.

## Tool flow

    basilisk stitch: fec_decoder, 2067 scan cells
      chains            8, lengths 258 to 259
      edge classes      3 (clk_core:rise, clk_io:fall, clk_io:rise), 1 mixed chains
      lockup latches    2
      run time            6.0 s (reading 5.2 s, extraction 0.4 s, ordering 0.2 s, rendering 0.3 s, writing 0.0 s)
    basilisk reorder: fec_decoder, 2067 scan cells on 8 chains
      hops short of hold  316 before, 99 after by the model, 336 before, 281 after by the timer, of 2057 hops between scan cells (worse corner, margin 20 ps)
      scan wire           5073.7 um before, 5207.9 um after
      run time            31.3 s (reading 1.8 s, timer requests 0.1 s, timer 25.3 s, hop fit 0.0 s, ordering 4.1 s, writing 0.1 s)

The routed block's checks:

    fixed segment symbol_capture: chain_7, positions 7 to 15 (9 cells), as in SCANDEF and chain report
    fixed segment symbol_register: chain_6, positions 59 to 67 (9 cells), as in SCANDEF and chain report
    PASS: every chain matches
    SHIFT PASS 8 chains, 518 cycles
    slow: 2077 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 50.91 ps, 0 non-scan violations
    fast: 2077 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 17.11 ps, 0 non-scan violations
    hold buffers on scan paths: 401 (repair logs: 376 hold buffers inserted; 1222 hold repair cells added since stitching; 2077 scan inputs from chains)

The same tool flow in an earlier build folder, lost before it was routed,
gave 98 and 282 hops short of hold after the reorder. We did not find why
the tree's result differs by one hop between the two runs.
`placement.png` shows the routed tool run with its eight chains, drawn as
straight lines from cell to cell.

## Comparison

Sign-off's placement, routing, drc, equiv and crossings groups pass on all
four runs. Only baseline4 closes shift hold, so it is the reference.
Baseline2 and baseline3 miss hold at the fast corner on the SRAMs' write
data, in both modes (12 and 20 endpoints, worst -17.2 and -28.5 ps), where
the post-tree repair stopped with `RSZ-0064`.

| Bar | Reference (baseline4) | Tool | Noise | Met |
|---|---|---|---|---|
| Shift-mode hold, slow / fast | +53.0 / +19.2 ps | +50.9 / +17.1 ps, a hold check on each of 2,077 scan endpoints | | yes |
| Chain integrity | 8 chains of 26 to 323 | 8 chains of 258 to 259 (plan 8, at most 272), 2 lockups, trace and shift simulation pass | | yes |
| Hold buffers on scan paths, at least 40% fewer | 984 | 401 (59% fewer) | 163 | yes |
| Functional setup WNS, slow / fast | -109.2 / +171.7 ps | -143.0 / +180.4 ps | 39.8 / 4.4 ps | yes |
| Functional hold WNS, slow / fast | +47.1 / +25.3 ps | +60.7 / +22.4 ps | 19.3 / 53.7 ps | yes |
| Functional setup TNS, slow | -62.05 ns | -106.85 ns | 39.33 ns | no |
| Functional setup violating endpoints, slow | 1,292 | 1,500 | 130 | no |
| Setup TNS at fast, hold TNS at both corners, their endpoints | 0 | 0 | up to 0.197 ns and 20 | yes |
| Pins over the slew or capacitance limit, DRC, router violations | 0 | 0 | 0 | yes |
| Pins over the fanout limit | no limit set | no limit set | | not judged |
| Cell area, at most 2% more | 3,705.9 um2 | 3,702.5 um2 (-0.1%) | | yes |
| Equivalence, scan enable and test mode at 0 | pass | pass | | yes |

The baselines put 821, 841 and 984 hold buffers on scan paths.

## The setup TNS miss

Nearly all of the slow corner's setup TNS lies on the ACS array's path-metric
registers (`u_core.u_acs.g_state[*].metric_q`), the start's critical path,
and there the tool run is no worse than two of the three baselines:

| Setup TNS, slow (ns) | baseline2 | baseline3 | baseline4 | tool |
|---|---|---|---|---|
| path-metric registers | -91.86 | -89.32 | -54.71 | -91.53 |
| SRAM inputs | -8.00 | -8.64 | -7.13 | -13.07 |
| everything | -101.38 | -100.18 | -62.05 | -106.85 |

Baseline4, the reference, came out of the stock setup repair 35 ns better on
the path metrics than the other two baselines, so the reference is the best
of the three and the noise band (39.3 ns) is the distance to the others. The
tool run is 0.3 ns better than baseline2 on the path metrics and loses 5 ns
on the SRAMs' inputs. As in release 1.0, the spread of the stock repair on a
block that is set to miss its clock is wider than three runs show, and the
bar compares the tool run with the luckiest one.

## Other sign-off groups

`signoff run signoff/fec.toml -D size=full -D run=tool -D stitch=basilisk
--only macros,grid,lvs,structure,design,bench,gatesim,power,ir` with its own
`--out`: all nine pass on the tool run (power 26.41 mW on the bench's
workload). On baseline4, eight pass (26.34 mW) and structure fails, since
the stock flow leaves `test_mode` unread:

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

Sign-off's verdict is FAIL on every run, on the slow corner's functional
setup, which the start was set to miss.

## What failed or was not run

- The setup TNS and violating-endpoint bars, above.
- Coverage and mutants were not run. The extra groups were run on the tool
  run and the reference only.
- `make full` ended in its comparison because of the count above. The
  counts and the comparison were run again by hand with the same commands.
