# The timer rounds and the isolation buffers at full size

The three full-size tool flows ran again with the reorder in timer rounds
and with isolation buffers on long hops from setup-critical cells, and were
judged and compared against the same judged baselines as before. The FFT
block and revision 2 now meet every bar. The FEC block meets every bar but
the number of violating endpoints at the slow corner.

## What ran

The tool flows used clean clones of commit 14f6f35 (FFT and FEC blocks) and
of commit 5bfce8d (revision 2, whose first attempt at 14f6f35 stopped in the
reorder with the `KeyError` that 5bfce8d fixes), with `make tool BLOCK=...
CORES=4`, in a build folder of their own that held copies of the three
frozen starts from the second release's build folder. Revision 2 dropped
release 1.0's chains from the kept copy of release 1.0's reorder outputs
(`RELEASED_RUN`, `runs/2026-12-22-release-2-runs`). The later commits change
no path that these runs took: every round of all three reorders ranked
above the one before, so the rule that now lets a misjudged round go on
did not apply, and none of the plans has a dont-touch cell.

The baselines are the judged ones of the second release's runs for the FEC
block and revision 2. The FFT block's judged baselines were lost with an
earlier machine, so baseline2 to baseline4 were run again from the frozen
start with commit c29bfc3 (`make -j3 baseline2 baseline3 baseline4
BLOCK=fft CORES=4`) and judged with commit cb18100. They came out with
release 1.0's figures (baseline3: 2,589 hold buffers on scan paths,
-7.6071 ns; baseline2: -7.8895 ns). All runs were judged with `flow/judge.py
BLOCK full RUN` and compared with `flow/compare.py BLOCK full --baselines
baseline2 baseline3 baseline4`, both from commit cb18100. Three detailed
routes at most ran at once, on one pool of route slots shared by every block.

| Stage time (s) | FFT | revision 2 | FEC |
|---|---|---|---|
| tree, reorder and post-tree repair | 1,365 | 1,206 | 1,900 |
| global route and its repair | 2,144 | 1,023 | 1,013 |
| detailed route (three at once, 4 threads each) | 4,144 | 4,590 | 4,464 |

## The reorder

    FFT   round 4  written    363 short by the model, 372 by the timer, tail bound 368 (...), 441 buffers by the timer, scan wire 17517.9 um
          change list         4093 SI pins moved, 0 cells left without a load removed, 0 buffers on hops over 10 um from setup-critical cells
          run time            174.3 s (...)   peak memory 992 MB in this process, 968 MB in the largest timer process
    r2    round 4  written    201 short by the model, 224 by the timer, tail bound 218 (...), 258 buffers by the timer, scan wire 27798.5 um
          change list         5174 SI pins moved, 3 cells left without a load removed, 23 buffers on hops over 10 um from setup-critical cells
          run time            200.0 s (...)   peak memory 900 MB in this process, 913 MB in the largest timer process
    FEC   round 4  written    145 short by the model, 146 by the timer, tail bound 148 (...), 185 buffers by the timer, scan wire 5430.9 um
          change list         1326 SI pins moved, 0 cells left without a load removed, 4 buffers on hops over 10 um from setup-critical cells
          run time            62.3 s (...)    peak memory 707 MB in this process, 577 MB in the largest timer process

| Hops short of hold after the reorder, by the timer | before (release runs) | now | a third fewer |
|---|---|---|---|
| FFT | 543 | 372 | no (362 needed) |
| revision 2 | 591 | 224 | yes |
| FEC | 281 | 146 | yes |

The FFT and revision 2 written orders miss their tail bounds by 4 and 6
hops, with the summary's warning. The FEC block's four isolation buffers
took it into the post-tree repair at -191.6 ps and -136.0 ns of endpoint
TNS, from the repair's first line, against -219.3 ps and -170.4 ns in the
second release's tool run and -176.6 to -187.3 ps and -103.1 to -135.2 ns
in the baselines (`runs/2026-12-22-functional-causes`).

## The bars

| Bar | FFT: before / now | reference (baseline3) | revision 2: before / now | reference (baseline3) | FEC: before / now | reference (baseline4) |
|---|---|---|---|---|---|---|
| Shift hold, slow / fast (ps) | +42.6 / +15.2, +43.7 / +10.2 | +35.1 / +12.8 | +41.7 / +10.0, +39.6 / +10.4 | +49.2 / +14.9 | +50.9 / +17.1, +50.1 / +16.4 | +53.0 / +19.2 |
| Hold buffers on scan paths | 925, 813 (69% fewer) | 2,589 | 1,014, 713 (73% fewer) | 2,619 | 401, 263 (73% fewer) | 984 |
| Setup TNS, slow (ns) | -8.421, -7.671 | -7.607 (noise 0.282) | -11.51, -11.16 | -10.88 (noise 0.75) | -106.85, -99.91 | -62.05 (noise 39.33) |
| Setup violating endpoints, slow | 68, 63 | 65 (noise 2) | 112, 107 | 102 (noise 23) | 1,500, 1,488 | 1,292 (noise 130) |
| Hold WNS, fast (ps) | +16.5, +10.2 | +13.7 (noise 4.8) | +12.6, +14.8 | +15.5 (noise 2.3) | +22.4, +22.4 | +25.3 (noise 53.7) |
| Cell area (um2) | 6,983.2, 6,986.6 (-1.8%) | 7,117.1 | 7,022.7, 7,000.6 (-2.1%) | 7,149.0 | 3,702.5, 3,681.8 (-0.7%) | 3,705.9 |
| Bars missed | 2, none | | 1, none | | 2, 1 | |

"Before" is the release 1.0 run for the FFT block and the second release's
runs for the other two. Every other bar (chain integrity with trace and
shift simulation, setup and hold WNS at both corners, the TNS and endpoints
at the fast corner, slew, capacitance, DRC, router violations and
equivalence) is met on all three runs, and holdcheck passes on each. From
the comparison:

    fft     compare exit 0
    fft_r2  compare exit 0
    fec     | func_setup_violating_ss | no | 1488 against 1292, noise 130 |

`placement.png` shows the routed FEC tool run with its eight chains, drawn
as straight lines from cell to cell.

## The FEC block's endpoints

| Violating endpoints, slow | tool | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|
| ACS path-metric registers | 1,146 | 1,149 | 1,146 | 1,085 |
| SRAM inputs | 287 | 212 | 221 | 194 |
| others | 55 | 49 | 55 | 13 |

The path metrics now equal baseline2 and baseline3. The excess lies on the
SRAMs' inputs, chiefly the address and enable pins on paths from the
`rst_core` port (-2.94 ns on `addr_in` against -0.15 to -0.47 ns), through
the hold buffers that the stock repair puts there for the SRAMs' 50 ps hold
requirement, as in the second release's run. That cause is not yet
treated.

## What failed or was not checked

- The FEC block's violating endpoints at the slow corner (1,488 against
  1,292, noise 130), above.
- The FFT block keeps 372 hops short of hold after the reorder, 10 more than
  a third fewer than release 1.0's 543.
- These runs do not come from a new, empty build folder: the starts are
  copies of the frozen ones and the FEC and revision 2 baselines are the
  second release's. Only one run of each block was made, so the runs say
  nothing of the spread of the tool flow itself.
- Sign-off's extra groups (power, gatesim, ir and the rest) were not run on
  these tool runs.
