# Full-size runs after the window-enable mend and the new baseline rule

The build folder of the earlier runs was gone with the machine, so every
full-size run was started again in a new, empty build folder from commits
8ddab93 (the FEC block, whose inputs did not change after it) and fab52f5 to
625cb51 (the FFT block and revision 2, on the starts of
`runs/2026-12-24-fft-starts`). Each stage is keyed on what it reads, and no
commit after fab52f5 changes a file that these stages read. The runs shared
the machine's 15 cores with up to twelve other runs and CI, so the stage
times below are long.

## Tool flow

From the flows' logs:

| Figure | FFT | revision 2 | FEC |
|---|---|---|---|
| Scan cells, chains | 6,095 on 24 of 253 to 254 | 6,097 on 24 of 254 to 255 (drop) | 2,067 on 8 of 258 to 259 |
| Lockup latches | 4 | 4 kept | 2 |
| Hops short of hold after the reorder, by the timer (longer moves' runs) | 143 (104) | 82 (120) | 58 (59) |
| Same, by the model | 131 | 71 | 57 |
| Reorder time, peak memory | 312 s, 906 MB | 248 s, 890 MB | 228 s, 708 MB |

    warning: the written order has 143 hops short of hold by the timer, above its tail bound of 140, so the hop model misjudges more new pairs than its record predicts
    hops short of hold  1543 before, 131 after by the model, 1560 before, 143 after by the timer, of 6067 hops between scan cells (worse corner, margin 20 ps)

On the FFT block the tail check warned: the timer found 143 hops short
where its bound allows 140. The reorder wrote its order and the flow went
on, as the specification has it for a single miss. Revision 2's drop kept
5,590 cells in place, moved 435 along their chain and 38 to another, added
34 and removed 32, with the 60 renames of the new map.

## The stock repairs

The closing line of each hold repair (`RSZ-0032`, which counts the last pass
only) and whether it gave up (`RSZ-0064`). These are not the hold-buffer
bar, which `basilisk count-hold-buffers` judges on the routed netlists.

| Run | Post-tree repair | Repair after global routing |
|---|---|---|
| FFT tool | 990 | 296 |
| FFT baseline2 / baseline3 / baseline4 | 3,484 / 3,435 / 3,531 | not finished |
| Revision 2 tool | 612 | not finished |
| Revision 2 baseline2 / baseline3 / baseline4 | 2,883 / 2,982 / 2,861 | - / 403 / - |
| FEC tool | 1, `RSZ-0064` | not finished |
| FEC baseline4 | 1,306 | 26 |
| FEC baseline5 | 14, `RSZ-0064` | not finished |
| FEC baseline6 | 5, `RSZ-0064` | 55, `RSZ-0064` |
| FEC baseline7 | 50, `RSZ-0064` | not finished |

    [INFO RSZ-0046] Found 152 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 55 hold buffers.

The last three lines are FEC baseline6's repair after global routing, so
baseline6 gives no noise. The post-tree `RSZ-0064` of the FEC tool run and
of four of the first five FEC baselines led to the rule that only the last
repair's counts (commit 625cb51); under the first reading of the rule the
FEC block would have had one baseline out of five to give noise.

## State at this record

| Run | Last stage done | Note |
|---|---|---|
| FFT tool | final | judged |
| FFT baseline3 (reference of the earlier runs) | global route | its detailed route was stopped to free memory for the FEC runs |
| FFT baseline2, baseline4 | detailed placement, tree | in the tree and in global routing, taken only as far as global routing, at low priority |
| Revision 2 tool | global route | its detailed route was stopped to free memory and a route slot |
| Revision 2 baseline3 | tree | in global routing |
| Revision 2 baseline2, baseline4 | tree, global route | taken only as far as global routing, at low priority |
| FEC baseline4 | final | judged |
| FEC tool, baseline5 | global route | in detailed routing |
| FEC baseline6 | global route | its detailed route was stopped: it gives no noise whatever its routed figures |
| FEC baseline7 | tree | in global routing, at low priority |

Five detailed routes at once took all 48 GB and 10 GB of swap, which is why
three of them were stopped. FEC baseline4's detailed route was still at
about 1,100 violations after its fifth pass, two and a half hours in.

`placement.png` shows the FFT tool run after the tree, with every reordered
chain drawn as straight lines from cell to cell.

## Judged

Two runs were routed and judged (`flow/judge.py`, both keyed, exit 0):
FEC baseline4 after 10,900 s of detailed routing and the FFT tool run after
5,078 s.

FEC baseline4 came out with every figure of its judging in
`runs/2026-12-22-fec-full`: 984 hold buffers on scan paths, shift hold
+53.0 / +19.2 ps, slow-corner setup WNS -109.2 ps, TNS -62.05 ns on 1,292
endpoints, fast-corner hold WNS +25.3 ps with no hold violation, 3,705.9
um2, equivalence passes. Its repair logs hold no stop (`repair_stops` is
empty), so it gives noise under the current rule. `flow/compare.py fec full
--baselines baseline4` makes it the reference with a band of one run.

The FFT tool run on the new start:

| Figure | FFT tool run |
|---|---|
| Hold buffers on scan paths | 494 (1,286 hold repair cells in all, 6,123 scan inputs) |
| Shift hold, slow / fast | +43.6 / +13.2 ps; holdcheck passes at both corners |
| Chains | 24 of 253 to 254, trace passes, fixed segment on chain_6 at 192 to 223, shift simulation passes (508 cycles) |
| Functional setup WNS, slow / fast | -211.0 ps (8.9% of 2,375 ps) / +100.3 ps |
| Functional setup TNS, slow | -10.27 ns on 76 endpoints (67 registers, 9 output ports) |
| Functional hold WNS, slow / fast | +43.2 / +13.4 ps, no hold violation |
| DRC, router violations | 0, 0 |
| Cell area, placed cells | 7,056.0 um2, 51,368 |
| Sign-off | FAIL on slow-corner setup (started so) and on clock slew at the typical corner: `taps[300]` of the stage-3 delay line's first lane sees 68.6 ps against 60, 1 of 6,099 clock pins |

    hold buffers on scan paths: 494 (repair logs: 1286 hold buffers inserted; 1286 hold repair cells added since stitching; 0 isolation buffers of the reorder; 6123 scan inputs from chains)
    SHIFT PASS 24 chains, 508 cycles

No baseline of the new FFT start was judged, so none of the FFT block's
bars is decided; release 1.0's reference (2,589 hold buffers) was made on
the former RTL, start and period and is not the reference of this run.

## Not run

The FEC tool run and baseline5 were still routing when this record was
written. The FEC block's baseline2 and baseline3 were not run again (their
earlier figures are in `runs/2026-12-22-fec-full`), nor the FFT block's
baseline1. Sign-off's clock slew at the typical corner was not looked into
beyond its item.
