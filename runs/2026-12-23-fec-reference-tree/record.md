# The FEC block's reference tree

The FEC block's tool run of commit a5a5301 misses the slow-corner setup TNS
and violating-endpoint bars against baseline4, the reference
(`runs/2026-12-23-longer-moves-full-size`). We rebuilt baseline2 and
baseline3 of the FEC block in the same build folder (a clean clone of
a5a5301 with a new, empty build folder; their stages are content-keyed, so
the runs are those of the release commit too) and compared the four runs at
the start and the end of the post-tree repair, and by their clock trees.
`placement.png` shows the tool run's routed placement with its eight chains,
drawn as straight lines from cell to cell.

## The repair after the tree

From each run's `4_1_cts.log`, the stock repair that follows the tree (and,
in the tool flow, the reorder):

| Post-tree repair | tool | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|
| setup, iteration 0: WNS (ps), endpoint TNS (ns), endpoints | -191.6, -135.98, 1,380 | -187.3, -135.24, 1,381 | -185.8, -134.83, 1,380 | -176.6, -103.08, 1,434 |
| setup, final: WNS (ps), endpoint TNS (ns), endpoints | -103.8, -70.59, 1,276 | -104.5, -78.60, 1,297 | -104.3, -76.25, 1,291 | -81.9, -43.45, 1,123 |
| hold: endpoints found | 226 | 806 | 812 | 793 |
| hold: end | `RSZ-0064` at -61.3 ps, -1.43 ns left | `RSZ-0064` at -41.2 ps, -0.99 ns left | `RSZ-0064` at -43.3 ps, -0.98 ns left | closed at +20.0 ps |

The tool run enters the repair where baseline2 and baseline3 do, within
1.2 ns of endpoint TNS, and leaves it 5.7 to 8.0 ns better than they do.
Baseline4 enters it 32 ns better than all three. The hold repair of
baseline2, baseline3 and the tool run stops on the SRAM pins (`addr_in` and
`wd_in` of `g_bank[0].g_macro[0]`) with `RSZ-0064`, since a buffer there
would break their setup; only baseline4's closes.

## The trees

We timed each run's `4_1_cts.odb` with its `4_cts.sdc`, the slow corner's
RVT Liberty, and the flow's placement parasitics and clock wire
(`clock_arrivals.tcl`), and averaged the clock arrival over each group of
registers (`clock_groups.py`). The ACS path-metric registers sit behind
eight clock gates, one for each group of 16 states.

| Mean clock arrival, slow (ps) | sinks | tool | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|---|
| ACS states 0-15 | 144 | 445 | 443 | 440 | 429 |
| ACS states 16-31 | 144 | 452 | 454 | 453 | 492 |
| ACS states 32-47 | 144 | 448 | 448 | 447 | 439 |
| ACS states 48-63 | 144 | 431 | 431 | 431 | 445 |
| ACS states 64-79 | 144 | 446 | 445 | 443 | 482 |
| ACS states 80-95 | 144 | 437 | 437 | 437 | 489 |
| ACS states 96-111 | 144 | 454 | 449 | 450 | 490 |
| ACS states 112-127 | 144 | 431 | 432 | 431 | 446 |
| soft-decision registers | 8 | 468 | 469 | 469 | 461 |
| survivor words | 512 | 469 | 464 | 460 | 485 |
| output FIFO entries | 136 | 459 | 459 | 459 | 485 |
| SRAMs | 8 | 522 | 522 | 522 | 502 |

The tool run, baseline2 and baseline3 got nearly the same tree: no group
differs by more than 9 ps among them. Baseline4's tree clocks four of the
eight ACS groups 36 to 52 ps later, and the soft-decision registers, which
launch the worst paths into every ACS group, 7 ps earlier. Those groups hold
most of the block's setup misses, so each of their paths gains that much.
Its tree also clocks the SRAMs 20 ps earlier, which eases their 50 ps hold
on the short paths from `rst_core` and `u_core.step[*]`, so its hold repair
closes where the other three stop. The four runs differ before the tree only
by their stitch: the stock stitch's chain-to-port order in the baselines,
the tool's chains and lockup latches in the tool run. The tree step is the
stock one, with the same settings in all four.

So the 32 ns by which the tool run enters its repair behind the reference
is the reference's tree, which two of the three baselines do not get
either, and nothing that the tool's stitch or reorder does reaches it. The
noise band of the TNS bar (39.33 ns, from the three baselines' sign-off)
holds the same spread.

## After global routing

From each run's `5_1_grt.log`, the stock repair on the global route's
parasitics:

| Repair after global routing | tool | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|
| setup, iteration 0: endpoint TNS (ns), endpoints | -127.90, 1,519 | -132.88, 1,477 | -137.74, 1,483 | -96.98, 1,481 |
| setup, final: endpoint TNS (ns), endpoints | -121.55, 1,518 | -112.11, 1,393 | -106.06, 1,378 | -74.94, 1,392 |
| hold: endpoints found, buffers | 88, 251 | 144, 60 | 139, 51 | 26, 26 |
| hold: end | closed at +20.1 ps | -42.5 ps left on `wd_in[31]` | -52.7 ps left on `wd_in[7]` | closed at +20.1 ps |

The tool run enters this repair 5.0 to 9.8 ns better than baseline2 and
baseline3, and leaves it 9.4 to 15.5 ns worse: the setup repair recovers
6.4 ns there, against 20.8, 31.7 and 22.0 ns in the baselines, with a
similar number of moves (295 resized and 126 inserted, against 429 and 102
in baseline2). Why it recovers less on the tool's netlist was not traced.
The hold repair then closes every SRAM input in the tool run, with 251
buffers, where baseline2 and baseline3 stop with the SRAMs' write-data pins
still short of hold. Those two baselines end with functional hold misses
there (Known issues, Bars not met or not yet judged), so they cannot be the
reference. Whether the tool run's 251 buffers cost the setup that it misses
on the same pins was not traced.

## Sign-off

Sign-off's slow-corner functional setup misses by endpoint group
(`endpoint_groups.py` on `timing/func/SS/sta.tsv`):

| Violating endpoints, slow (TNS, ns) | tool | baseline4 |
|---|---|---|
| ACS (`u_core.u_acs`) | 1,157 (-93.17) | 1,085 (-54.71) |
| SRAM `addr_in`, `ce_in`, `we_in` | 63 (-1.94) | 11 (-0.15) |
| SRAM `wd_in` | 233 (-9.99) | 183 (-6.98) |
| others | 32 (-0.63) | 13 (-0.21) |
| total | 1,485 (-105.73) | 1,292 (-62.05) |

## What failed or was not checked

- Baseline2 and baseline3 were in detailed routing when this record was
  written, so the sign-off table has the tool run and baseline4 only. Their
  earlier judging (`runs/2026-12-22-functional-causes`) gave -101.38 and
  -100.18 ns, from the same start and the same flow, and the first line of
  their post-tree repair here equals that record's to the digits it gives.
- The clock arrivals are the flow's placement estimate after the tree, not
  sign-off's; sign-off's own sink arrivals of the tool run and baseline4
  (`sink` rows of `sta.tsv`) show the same pattern (ACS states 80-95: 365
  against 413 ps; soft-decision registers: 393 against 387 ps).
- Why the tree builder gave baseline4 a different tree from inputs that
  differ only by the stitch was not traced.
