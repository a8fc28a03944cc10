# The longer moves on the full-size FFT block, routed and judged

The FFT block's tool flow of commit a5a5301 (the reorder's Or-opt stretches
of up to 32 segments and the median check's stop rule) and its reference,
baseline3, were routed and judged in the build folder of
`runs/2026-12-23-longer-moves-full-size`: a clean clone of a5a5301 with a
new, empty build folder, whose stages are content-keyed, so that the runs
are those of the later commits too (no file that the runs are keyed on has
changed since). Both runs' tree and global-route stages came from that
record; their detailed routes ran again here from their global routes.
`placement.png` shows the tool run's routed placement with its 24 chains,
drawn as straight lines from cell to cell.

## What ran

    flow/run.py fft full tool --cores 5        flow/run.py fft full baseline3 --cores 5
    flow/judge.py fft full tool --cores 4      flow/judge.py fft full baseline3 --cores 4
    flow/compare.py fft full --baselines baseline3

The two detailed routes ran side by side with two FEC baselines and four
other baselines in their tree and global-route stages, on 15 cores (a load
of 16 to 31): 6,297 s and 15.1 GB for the tool run, 6,519 s and 14.9 GB for
baseline3. `flow/compare.py` with one baseline calls its result provisional
and exits 1, since one run gives a noise band of zero; the noise column
below is release 1.0's three-run band (`runs/2026-12-21-release-1.0`),
whose baselines this build folder has not yet rebuilt.

## Result

Baseline3 came out with release 1.0's figures for it (2,589 hold buffers on
scan paths, -7.6071 ns, 65 endpoints, -195.0 ps).

| Bar | Reference (baseline3) | Tool, a5a5301 | Release 1.0's noise | Met |
|---|---|---|---|---|
| Shift-mode hold, slow / fast | +35.1 / +12.8 ps | +41.5 / +11.7 ps; holdcheck, trace and shift simulation pass | | yes |
| Chain integrity | 24 chains of 64 to 283 | 24 chains of 253 to 254 (plan 24, at most 260) | | yes |
| Hold buffers on scan paths, at least 40% fewer | 2,589 | 408 (84% fewer; release 1.0: 925, timer rounds: 813) | 46 | yes |
| Functional setup WNS, slow / fast | -195.0 / +100.5 ps | -198.1 / +112.2 ps | 15.5 / 3.3 ps | yes |
| Functional hold WNS, slow / fast | +40.0 / +13.7 ps | +38.7 / +11.7 ps | 5.1 / 4.8 ps | yes |
| Functional setup TNS, slow | -7.607 ns | -7.650 ns | 0.282 ns | yes |
| Functional setup violating endpoints, slow | 65 | 65 | 2 | yes |
| Setup TNS at fast, hold TNS at both corners, their endpoints | 0 | 0 | 0 | yes |
| Slew, capacitance, DRC and router violations | 0 | 0 | | yes |
| Cell area, at most 2% more | 7,117.1 um2 | 6,956.2 um2 (-2.3%) | | yes |
| Equivalence, scan enable and test mode at 0 | pass | pass | | yes |

Every bar is met, three of them (slow-corner setup WNS, both hold WNS and
the setup TNS) within release 1.0's band and not against the reference
alone. Release 1.0's misses on the setup TNS and the violating endpoints do
not come back. Sign-off's verdict is FAIL on slow-corner functional setup,
as for every run of the block.

The repairs, from the flow's logs:

| Repair | tool | baseline3 |
|---|---|---|
| post-tree setup: endpoint TNS before, after (ns) | -12.87, -8.29 | -13.77, -8.54 |
| post-tree hold: endpoints found, buffers | 417, 951 | 2,186, 3,121 |
| after global routing, hold buffers | 220 | 263 |

The reorder of this run left 104 hops short of hold by the timer
(`runs/2026-12-23-longer-moves-full-size`, at most 362 needed), and the
routed block has 408 hold buffers on scan paths, against 925 in release
1.0 and 813 with the timer rounds (`runs/2026-12-23-rounds-full-size`).

## What failed or was not checked

- The noise band is release 1.0's, from baselines that this build folder
  has not rebuilt; baseline2 and baseline4 of the FFT block were taken
  through global routing here and not routed. The comparison is therefore
  provisional.
- One tool run, on a loaded machine; the route times are not those of an
  idle one.
- Sign-off's extra groups (power, gatesim, ir and the rest) were not run.
