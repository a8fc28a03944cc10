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
took 9,191 s to route (14.8 GB at its peak), the FEC block's baseline3
about 4 hours 10 minutes, from a start at 17:58 to its end at 22:14.

The FFT block's baseline2 and baseline4 finished their global routes and
were stopped while they waited for a route slot, since their detailed
routes (about two and a half hours each here) could not end before this
record was written; their global routes are kept. Revision 2's baseline2
was routed (its flow ended at 22:50) and was being judged at this record's
commit. The FEC block's baseline2 was still in the detailed router's
stubborn-tile passes, with 13 violations left, after almost five hours. The
FFT block's baseline1, the recorded failure, was in its global-route stage.

## FEC block: the three-baseline band

Baseline3 came out with the figures of its earlier judging
(`runs/2026-12-22-functional-causes`: -100.18 ns and 1,422 endpoints of
slow-corner setup, and -28.5 ps of fast-corner hold on 20 SRAM write-data
pins), and baseline4, judged again with judge keys, with its own (984 hold
buffers on scan paths, -62.05 ns, 1,292 endpoints). The tool run, judged
again with `--force` (see below), gave its earlier figures too. Baseline2
had not finished routing, so `flow/compare.py` ran on baseline3 and
baseline4, calls the result provisional and exits 1:

| Bar | Reference (baseline4) | Tool, a5a5301 | Noise (baseline3, baseline4) | Met |
|---|---|---|---|---|
| Shift-mode hold, slow / fast | +53.0 / +19.2 ps | +51.2 / +18.0 ps; holdcheck, trace and shift simulation pass | | yes |
| Hold buffers on scan paths | 984 | 153 (84% fewer) | 143 | yes |
| Functional setup WNS, slow / fast | -109.2 / +171.7 ps | -137.4 / +188.0 ps | 28.9 / 3.4 ps | yes |
| Functional hold WNS, slow / fast | +47.1 / +25.3 ps | +53.0 / +20.5 ps | 15.9 / 53.7 ps | yes |
| Functional setup TNS, slow | -62.05 ns | -105.73 ns | 38.13 ns | no |
| Functional setup violating endpoints, slow | 1,292 | 1,485 | 130 | no |
| Cell area | 3,705.9 um2 | 3,671.5 um2 (-0.9%) | | yes |
| Every other bar | | met | | yes |

With baseline2's earlier sign-off figure (-101.38 ns, 1,410 endpoints) the
band would be 39.33 ns and 130, as in the earlier judging, and both bars
would still be missed, by 4.35 ns and 63 endpoints. The causes are in
`runs/2026-12-23-fec-reference-tree` and `runs/2026-12-23-fec-grt-repair`.

The first judging of the tool run for this record ran at the lowest
priority beside three detailed routes; sign-off's routing rules check
stopped after 30 minutes with "openroad had not finished", so the report
had no router-violation figure, and `flow/compare.py` stopped with
"sign-off gives no figure router_violations" (exit 2) and judged nothing.
`flow/judge.py` had still written its judge key (Known issues, Weaknesses
found). The run was judged again with `--force` at normal priority, which
passed the check (0 violations).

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

- The FFT block's baseline2 and baseline4 were not routed and revision 2's
  baseline2 not judged, and the FEC block's baseline2 had not finished
  routing, so no block has its three-run band from this build folder and
  no release has been made from it.
- The route times were taken on a loaded machine.
