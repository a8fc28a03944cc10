# The longer moves at full size

The three full-size tool flows ran with the reorder's longer moves (Or-opt
stretches of up to 32 segments) and the median check's stop rule, from a new,
empty build folder on a replaced machine, beside the reference baseline of
each block. This record gives what had finished when the runs were
ended: revision 2's tool run and baseline3, judged and compared, and the
FEC block's tool run, judged. `placement.png` shows revision 2's routed
tool run with its 24 chains, drawn as straight lines from cell to cell.

## What ran

A clean clone of commit a5a5301 with a new, empty build folder ran, on 15
cores and 47 GB with a 32 GB swap file:

    flow/run.py fft full start --cores 5      (and fec, fft_r2)
    flow/run.py fft full tool --through cts --cores 4
    flow/run.py fft full tool --cores 4       flow/run.py fft_r2 full tool --cores 4
    flow/run.py fec full tool --cores 4
    flow/run.py fft full baseline3 --cores 5  (and fec baseline4, fft_r2 baseline3)

Revision 2's drop read the FFT tool run of this build folder through its
tree. All three starts came out byte for byte the frozen ones
(`3_3_place_gp.odb` SHA-1 e41dfdad... for the FFT block, 008805e3... for the
FEC block, 047f71cb... for revision 2). The other six baselines of the noise
band (baseline2 and baseline4 of the FFT block, baseline2 and baseline3 of
the FEC block, baseline2 and baseline4 of revision 2) were started as well,
but were stopped in their tree stage to give the memory to these routes, and
were not routed before the runs were ended.

`flow/run.py` keeps its route slots per block, not per build folder, so five
detailed routes started at once and filled the memory. The FFT tool run's
route was stopped at 10% of its first pass, to go on once revision 2's
baseline3 had routed, and the FFT baseline3's route was held back by taking
its block's free slots by hand. Stage times below are those of this loaded
machine (a load average of 18 to 45), not of an undisturbed run.

| Stage time (s) | FFT tool | FFT baseline3 | r2 tool | r2 baseline3 | FEC tool | FEC baseline4 |
|---|---|---|---|---|---|---|
| tree, reorder and post-tree repair | 2,414 | 3,550 | 2,190 | 1,880 | 4,814 | 1,851 |
| global route and its repair | 4,514 | 4,975 | 1,944 | 3,149 | 2,404 | 4,444 |
| detailed route | stopped | not started | 9,180 | 10,304 | 9,378 | not finished |

## The reorder

    FFT   round 4  written    96 short by the model, 104 by the timer, tail bound 104 (72 new pairs called safe, 3.9% turned short before), 132 buffers by the timer, scan wire 18959.4 um
          hops short of hold  1136 before, 96 after by the model, 1184 before, 104 after by the timer, of 6066 hops between scan cells (worse corner, margin 20 ps)
          run time            359.6 s (reading 7.8 s, timer requests 0.3 s, timer 267.0 s, hop fit 1.5 s, ordering 81.7 s, writing 1.3 s)
          peak memory         993 MB in this process, 968 MB in the largest timer process
    r2    round 4  written    82 short by the model, 120 by the timer, tail bound 107 (183 new pairs called safe, 7.5% turned short before), 139 buffers by the timer, scan wire 25260.1 um
          warning: the written order has 120 hops short of hold by the timer, above its tail bound of 107, so the hop model misjudges more new pairs than its record predicts
          run time            451.6 s (reading 8.3 s, timer requests 0.3 s, timer 338.8 s, hop fit 1.6 s, ordering 101.3 s, writing 1.3 s)
          peak memory         978 MB in this process, 910 MB in the largest timer process
    FEC   round 3  written    58 short by the model, 59 by the timer, tail bound 68 (40 new pairs called safe, 9.8% turned short before), 70 buffers by the timer, scan wire 5968.5 um
          run time            127.0 s (reading 3.2 s, timer requests 0.1 s, timer 88.7 s, hop fit 0.4 s, ordering 33.9 s, writing 0.7 s)
          peak memory         707 MB in this process, 578 MB in the largest timer process

| Hops short of hold after the reorder, by the timer | release runs | timer rounds (`runs/2026-12-23-rounds-full-size`) | now | a third fewer than the release runs |
|---|---|---|---|---|
| FFT | 543 | 372 | 104 | yes (362 needed) |
| revision 2 | 591 | 224 | 120 | yes (394) |
| FEC | 281 | 146 | 59 | yes (187) |

The FFT block's figure is the one that the kept reorder input gave before
the change (`runs/2026-12-23-fec-sram-inputs` names that input), here from
the flow itself. The reorder's times are 1.7 to 2.3 times those of the same
steps on an idle machine (215 s for the FFT block), since the timer shared
the cores with eleven other runs; the SDC reading alone took 117 to 184 s
of each timer process's start. No median check missed, so the stop rule of
commit 057782d did not act.

## Revision 2, judged

Revision 2's tool run and baseline3 were judged with `flow/judge.py fft_r2
full RUN --cores 4` and compared with `flow/compare.py fft_r2 full
--baselines baseline3`, which calls the result provisional and exits 1,
since one baseline gives a noise band of zero. Baseline3 came out with the
figures of its earlier judging (`runs/2026-12-22-release-2-runs`: 2,619 hold
buffers on scan paths, -10.8788 ns, 102 endpoints, -210.0 ps, +15.5 ps).
The noise column gives that record's three-run band, not judged again here.

    | hold buffers on scan paths                  | yes        | 471 against 2619 (82% fewer, at least 40% needed)                                     |
    | func_setup_ff_ns                            | no         | 0.077083 against 0.079638, noise 0                                                    |
    | func_hold_ff_ns                             | no         | 0.014084 against 0.015522, noise 0                                                    |
    | func_setup_tns_ss_ns                        | yes        | -10.7528 against -10.8788, noise 0                                                    |
    | func_setup_violating_ss                     | yes        | 101 against 102, noise 0                                                              |
    | cell area                                   | yes        | 6997.3 um2 against 7149.0 um2 (-2.1%, at most +2%)                                    |

| Bar | Reference (baseline3) | Tool, a5a5301 | Earlier noise band | Met |
|---|---|---|---|---|
| Shift hold, slow / fast | +49.2 / +14.9 ps | +42.1 / +14.8 ps; holdcheck, trace and shift simulation pass | | yes |
| Chain integrity | 24 chains of 64 to 281 | 24 chains of 254 (plan 24, at most 260) | | yes |
| Hold buffers on scan paths | 2,619 | 471 (82% fewer; release 2: 1,014, timer rounds: 713) | | yes |
| Functional setup WNS, slow / fast | -210.0 / +79.6 ps | -209.1 / +77.1 ps | 12.0 / 12.1 ps | yes (fast: no with no noise) |
| Functional hold WNS, slow / fast | +35.6 / +15.5 ps | +43.2 / +14.1 ps | 7.8 / 2.3 ps | yes (fast: no with no noise) |
| Functional setup TNS, slow | -10.88 ns | -10.75 ns | 0.75 ns | yes |
| Functional setup violating endpoints, slow | 102 | 101 | 23 | yes |
| Every other bar (TNS at fast, hold TNS, slew, capacitance, DRC, router, area, equivalence) | | | | yes |

Every bar but the fast corner's setup and hold WNS is met against the
reference alone; those two are met within the earlier band (2.5 ps against
12.1 ps, 1.4 ps against 2.3 ps). Sign-off's verdict is FAIL on
slow-corner functional setup and output setup only.

## The FEC block, judged

The FEC tool run was judged with `flow/judge.py fec full tool --cores 4`.
Its baseline4 was still in detailed routing when the runs were ended, so
`flow/compare.py` could not run; the reference figures below are baseline4's
as judged in `runs/2026-12-22-fec-full`, from a start that this build
folder reproduced byte for byte, and the noise is that record's band.
Neither was judged again here.

| Bar | Reference (baseline4, earlier judging) | Tool, a5a5301 | Noise | Met |
|---|---|---|---|---|
| Shift hold, slow / fast | +53.0 / +19.2 ps | +51.2 / +18.0 ps; holdcheck, trace and shift simulation pass | | yes |
| Chain integrity | | 8 chains of 258 to 259 (plan 8, at most 272) | | yes |
| Hold buffers on scan paths, at least 40% fewer | 984 | 153 (84% fewer; release 2: 401, timer rounds: 263) | 163 | yes |
| Functional setup WNS, slow / fast | -109.2 / +171.7 ps | -137.4 / +188.0 ps | 39.8 / 4.4 ps | yes |
| Functional hold WNS, slow / fast | +47.1 / +25.3 ps | +53.0 / +20.5 ps | 19.3 / 53.7 ps | yes |
| Functional setup TNS, slow | -62.05 ns | -105.73 ns | 39.33 ns | no (-101.38 ns at most) |
| Functional setup violating endpoints, slow | 1,292 | 1,485 | 130 | no (1,422 at most) |
| Setup TNS at fast, hold TNS at both corners, their endpoints | 0 | 0 | | yes |
| Slew, capacitance, DRC, router violations | 0 | 0 | 0 | yes |
| Cell area, at most 2% more | 3,705.9 um2 | 3,671.5 um2 (-0.9%) | | yes |
| Equivalence, scan enable and test mode at 0 | pass | pass | | yes |

Sign-off's verdict is FAIL on slow-corner functional setup only (`slack`,
35 of 36 items); every other group that the judge runs passes.

The violating endpoints by kind, from sign-off's `timing/func/SS/sta.tsv`,
against the timer rounds' tool run (`runs/2026-12-23-fec-sram-inputs`):

| Violating endpoints, slow (TNS, ns) | tool, a5a5301 | tool, 14f6f35 |
|---|---|---|
| ACS path metrics | 1,150 (-92.61) | 1,146 (-86.31) |
| SRAM `addr_in`, `ce_in`, `we_in` | 63 (-1.94) | 72 (-3.58) |
| SRAM `wd_in` | 233 (-9.99) | 215 (-8.16) |
| others | 39 (-1.19) | 55 (-1.86) |
| total | 1,485 (-105.73) | 1,488 (-99.91) |

The endpoint count is that of the timer rounds' run, and the TNS bar, which
that run met, is missed here by 4.35 ns, on the ACS path metrics (6.3 ns
worse) and the SRAMs' write data. The run left the post-tree setup
repair at -70.59 ns of endpoint TNS, most of it on the path metrics,
against baseline4's -43.45 ns (below). Which of the two changes since 14f6f35 moved them, the longer moves'
extra scan wire on cells just above the setup line or the stock repair's
spread, was not measured.


## The FEC block's SRAM clocks

The earlier record of the SRAM inputs (`runs/2026-12-23-fec-sram-inputs`)
found the tool runs' loss on the address, enable and write-enable pins from
`rst_core`, and the reset cone that the repair after global routing upsized
in every baseline and in neither tool run. This run's databases after the
tree show where it starts. We timed the tool run's and baseline4's
`4_1_cts.odb` in OpenROAD with their `4_cts.sdc`, the RVT Liberty of both
corners and placement parasitics:

| SRAM clock arrival after the tree, fast / slow (ps) | tool | baseline4 |
|---|---|---|
| `g_bank[0].g_macro[0]` | 432 / 697 | 359 / 594 |
| `g_bank[0].g_macro[1]` | 367 / 621 | 303 / 554 |
| `g_bank[0].g_macro[2]` | 297 / 535 | 276 / 500 |
| `g_bank[0].g_macro[3]` | 298 / 537 | 302 / 557 |
| `g_bank[1].g_macro[0]` | 420 / 683 | 355 / 590 |
| `g_bank[1].g_macro[1]` | 405 / 666 | 362 / 597 |
| `g_bank[1].g_macro[2]` | 280 / 517 | 279 / 511 |
| `g_bank[1].g_macro[3]` | 285 / 522 | 298 / 552 |
| registers `u_core.step[1]` to `[3]` | 269 / 506 | 268 / 506 |

Four of the eight SRAMs are clocked 43 to 73 ps later at the fast corner in
the tool run. In both runs the stock tree put the eight SRAMs on the macro
tree of `clk_core`, of 57 sinks. In the tool run one leaf buffer behind
five delay buffers drives four SRAMs on 111.8 fF; in baseline4 the delay
buffers follow the leaf, which drives three on 88.5 fF. The SRAMs stand
where the frozen start put them in both runs, and each of the 57 clock
gates stands within 0.7 um of its place in the other run, moved by the
legalization after each stitch.

The later SRAM clock makes the SRAMs' 50 ps hold harder on every input
whose path is short. On `g_bank[0].g_macro[0]/addr_in[7]`, from
`u_core.step[7]`, the fast corner's hold slack after the post-tree repair is
-113.5 ps in the tool run and +16.8 ps in baseline4 (495.5 ps of SRAM clock
against 409.5 ps, with the data 44 ps later in baseline4 through the five
hold buffers that its repair placed). The repairs then part:

| Repair | tool | baseline4 |
|---|---|---|
| post-tree setup: violating endpoints before, after; endpoint TNS after | 1,380, 1,276; -70.59 ns | 1,434, 1,123; -43.45 ns |
| post-tree hold: endpoints found; end | 226; stopped with `RSZ-0064` at -61.3 ps on `addr_in[7]` | 793; closed at +20.0 ps |
| after global routing, setup: violating endpoints before, after; endpoint TNS after | 1,519, 1,518; -121.55 ns | 1,481, 1,392; -74.94 ns |
| after global routing, hold: endpoints found; closing line | 88; 251 buffers, +20.1 ps | 26; 26 buffers, +20.1 ps |

The post-tree hold repair in the tool run stops on the SRAM address pins,
since a buffer there would break their setup, and leaves the misses to the
repair after global routing, which closes them on the global route's
estimate with buffers that sign-off's extraction then finds short of setup.
The tool's steps touch neither the tree nor these paths: the tree is the
stock one on a placement that differs from the baseline's only by the
stitch and its legalization. Whether the same SRAMs land late in the other
baselines, which also lose endpoints on the SRAM inputs against baseline4,
was not measured here, since their databases were not rebuilt.

## What failed or was not checked

- The FFT block's routed runs: its tool run was stopped at 10% of its
  detailed route's first pass and its baseline3 waited for a route slot,
  so the FFT block's hold buffers on scan paths and its functional bars are
  not judged for these moves. Its reorder figures above come from the flow.
- The FEC block's baseline4 was still in detailed routing, and the other
  six baselines were stopped in their tree stage, so no comparison has its
  three-run noise band, and the FEC block has no comparison at all in this
  run; its reference figures are those of the earlier judging.
- The FEC block misses the slow corner's setup TNS (-105.73 ns against at
  most -101.38 ns) and violating endpoints (1,485 against at most 1,422).
- Revision 2's written order missed its tail bound (120 by the timer
  against 107), with the summary's warning.
- One tool run of each block; the stage times are those of a machine
  loaded well beyond its cores, and two routes were stopped by hand.
- Sign-off's extra groups (power, gatesim, ir and the rest) were not run.
