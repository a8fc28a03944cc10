# The noise baselines of the longer moves' runs

The tool flows of commit a5a5301 were judged against each block's reference
baseline alone (`runs/2026-12-23-longer-moves-full-size`,
`runs/2026-12-23-longer-moves-fft`), since the other noise baselines had
not been routed in that record's build folder (a clean clone of a5a5301
with a new, empty build folder). This record finishes what the machine's
time allowed of them, in the same build folder, from their kept stages: no
file that the runs are keyed on has changed since a5a5301, so every stage
found up to date was reused and the rest ran from committed files.
`placement.png` shows the FEC block's baseline3, routed (no chain drawn, since the stock stitch writes no chain plan).

## What ran

    flow/run.py fec full baseline2 --cores 4       (from its global route)
    flow/run.py fec full baseline3 --cores 4       (from its global route)
    flow/run.py fft_r2 full baseline4 --cores 4    (from its global route)
    flow/run.py fft_r2 full baseline2 --cores 5    (from its tree)
    flow/run.py fft full baseline2 --cores 5       (from its tree)
    flow/run.py fft full baseline4 --cores 5       (from its tree)
    flow/run.py fft full baseline1 --cores 2       (from the start)
    flow/judge.py BLOCK full RUN --cores 4 to 6
    flow/compare.py fec full --baselines baseline2 baseline3 baseline4
    flow/compare.py fft_r2 full --baselines baseline3 baseline4

with `BASILISK_ROUTE_SLOTS=3`, so that three detailed routes ran at once,
beside two replays of the FEC block's repair (`runs/2026-12-23-fec-grt-repair`)
and the judging, on 15 cores at a load of 27 to 36. Revision 2's baseline4
took 9,191 s to route (14.8 GB at its peak), the FEC block's baseline2 and
baseline3 FEC_ROUTE_TIME.

The FFT block's baseline2 and baseline4 finished their global routes and
were stopped while they waited for a route slot, since their detailed
routes (about two and a half hours each here) could not end before the
session's stop; their global routes are kept. Revision 2's baseline2
R2B2_STATE. The FFT block's baseline1, the recorded failure, R1_STATE.

## FEC block: the three-baseline band

FEC_TABLE

## Revision 2: baseline4

Baseline4 came out with the second release's figures for it (2,655 hold
buffers on scan paths, -11.503 ns and 125 endpoints of slow-corner setup,
`runs/2026-12-22-release-2-runs`). Against baseline3 and baseline4 alone
(`flow/compare.py` calls the result provisional and exits 1, since the
third baseline is missing), the tool run of commit a5a5301 meets every
bar:

| Bar | Reference (baseline3) | Tool, a5a5301 | Noise (baseline3, baseline4) | Met |
|---|---|---|---|---|
| Hold buffers on scan paths | 2,619 | 471 (82% fewer) | 36 | yes |
| Functional setup WNS, slow / fast | -210.0 / +79.6 ps | -209.1 / +77.1 ps | 1.8 / 12.1 ps | yes |
| Functional hold WNS, slow / fast | +35.6 / +15.5 ps | +43.2 / +14.1 ps | 2.2 / 2.3 ps | yes |
| Functional setup TNS, slow | -10.879 ns | -10.753 ns | 0.624 ns | yes |
| Functional setup violating endpoints, slow | 102 | 101 | 23 | yes |
| Shift hold, slow / fast | +49.2 / +14.9 ps | +42.1 / +14.8 ps | | yes |
| Cell area | 7,149.0 um2 | 6,997.3 um2 (-2.1%) | 3.2 | yes |
| Every other bar | | met | | yes |

The fast-corner hold WNS, the bar that the second release's run missed, is
+14.1 ps here against +15.5 ps with 2.3 ps of noise.

## What failed or was not checked

- The FFT block's baseline2 and baseline4 and revision 2's baseline2 were
  not judged, so neither of the two FFT configurations has its three-run
  band in this build folder, and no release has been made from it.
- The route times were taken on a loaded machine.
