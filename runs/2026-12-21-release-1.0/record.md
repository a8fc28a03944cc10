# Release 1.0: the full-size runs from a clean checkout

Release 1.0 is commit 9f57245. Its full-size runs used one new, empty build
folder (`/var/cache/basilisk-rel1/build`) and two clean clones. The start and
the first part of the runs came from commit 745ba78 (`make start CORES=14`,
then `make -j3 tool baseline2 baseline1 baseline3 baseline4 CORES=5`); the
session's stop ended baseline3 after its tree and baseline4 before it began.
A clone of 9f57245, linked to the same build folder, then ran `make -j3 full
CORES=5`, which found the start, the tool flow, baseline2 and baseline3's
finished stages up to date and went on from there. Between the two commits no
file that the runs are keyed on changed (the block's RTL, constraints, flow
settings and test plan, the hooks, `bin/`, the engine modules that stitch and
reorder import, and what `flow/plan_tcl.py` prints), which `flow/run.py`'s
keys confirmed. The four judges and the comparison were those of `make
full`; the tool run and baseline2 were judged by hand with the same command
while the other baselines routed, and the tool run also got the sign-off
groups that the judge leaves out.

Commit 745ba78 added a fixed segment to the full-size plan, the
configuration bridge's data register in bit order (`cfg_write_data`, 32
cells). The start is keyed on what `flow/plan_tcl.py` prints for the plan,
which is all that the scan swap and the stock stitch read, so the segment
leaves the start and the baselines alone and changes only the tool flow.

## The start reproduced

The start took 17 minutes on 14 cores. Its database is byte for byte the
frozen start's (`3_3_place_gp.odb`, SHA-256 b1180fe5eb76bb83...), and
`flow/start_report.tcl` and `flow/start_classes.py` give the frozen start's
figures:

| Figure | Release start |
|---|---|
| Cells (standard cells, no taps or fill) | 48,007 |
| Scan cells after the swap | 6,094 (6,094 flops swapped, none excluded) |
| clk_adc:fall / clk_adc:rise / clk_fft:rise / clk_host:fall / clk_host:rise | 64 / 532 / 5,366 / 65 / 67 |
| Flops behind a clock gate, gates with SE tied low, synchronizers | 5,576, 43, 24 |
| SRAMs | 12 |
| Utilization (cells over the core left free by the SRAMs and halos) | 63.1% |
| Setup WNS, slow corner, functional, placement parasitics | -211.1 ps (8.4% of the 2.5 ns clk_fft period) |

    FIGURE setup_wns_ps -211.1
    u_core.g_stage[1].g_rotator.u_rotator.data_out[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2446.87 2657.95 -211.08 (VIOLATED)

## Baselines reproduced

The stock flow gave the earlier runs' results again. Baseline1 stopped in
global routing with GRT-0116 in both parts of the release run, after the
same 3,073 post-tree and 236 global-route hold buffers as in
`runs/2026-12-21-fft-frozen-runs`, and stays a recorded failure. Baseline2,
baseline3 and baseline4 are byte for byte the databases of the judged runs
of `runs/2026-12-21-fft-noise-band` after the tree (`4_cts.odb`) and after
routing (`5_route.odb`, `6_final.v`). Baseline3's and baseline4's
global-route databases (`5_1_grt.odb`) differ in bytes from the earlier
ones, while their logs agree line for line apart from times and thread
counts (2 and 6 threads then, 5 now), and the routed databases that follow
are identical, so the difference changes nothing that routing reads.
Baseline2 ran its global route on 2 and then 5 threads with identical
databases, so the thread count alone does not explain it; we did not look
further.

| Stage times of the release run | baseline3 | baseline4 | tool |
|---|---|---|---|
| tree and post-tree repair | 66 min | 84 min | 54 min |
| global route and its repair | 107 min | 51 min | 106 min |
| detailed route | 132 min | 121 min | 116 min |

The release run's stages ran three and more at once beside other work, so
these times are longer than on an idle machine.

## The tool flow

The stitch and reorder, from the flow's log:

    basilisk stitch: fft_engine, 6094 scan cells
      chains            24, lengths 253 to 254
      lockup latches    4
      run time            17.1 s (reading 12.4 s, extraction 2.1 s, ordering 1.4 s, rendering 1.2 s, writing 0.0 s)
      peak memory         549 MB in this process
    basilisk reorder: fft_engine, 6094 scan cells on 24 chains
      hops short of hold  1136 before, 358 after by the model, 1184 before, 543 after by the timer, of 6066 hops between scan cells (worse corner, margin 20 ps)
      change list         3985 SI pins moved, 0 cells left without a load removed
      run time            411.4 s (reading 7.0 s, timer requests 0.4 s, timer 389.5 s, hop fit 0.4 s, ordering 13.6 s, writing 0.5 s)
      peak memory         992 MB in this process, 917 MB in the largest timer process

The reorder's time was the timer's: 389.5 of 411.4 s in its OpenROAD
processes, one for each corner side by side, run twice (the hops as
stitched, then the new hops with the change list replayed). How that time
splits inside the processes was measured afterwards on the same inputs
(`runs/2026-12-22-reorder-time`): reading the block's SDC takes about 165 s
of each process, and a later engine reuses the first processes for the
second timing, which halves the reorder with outputs byte for byte as
released. The stitch needs 17.1 s and 549 MB.

The fixed segment stands in bit order on chain_2 at positions 206 to 237
in the stitch's chain report, again after the reorder, which moves segments
as units, and in the routed block's trace; the shift simulation, which
checks each scan cell's value at its position, passes on the routed netlist:

    chain_2   206       u_cfg_bridge.write_data\[0\]$_DFFE_PP_     clk_host:rise  no
    ...
    chain_2   237       u_cfg_bridge.write_data\[31\]$_DFFE_PP_    clk_host:rise  yes

    traced 24 chains, lengths 253 to 254, 4 lockups: PASS
    fixed segment cfg_write_data: chain_2, positions 206 to 237 (32 cells), as in SCANDEF and chain report
    SHIFT PASS 24 chains, 508 cycles
    slow: 6122 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 42.64 ps, 0 non-scan violations
    fast: 6122 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 15.15 ps, 0 non-scan violations
    hold buffers on scan paths: 925 (repair logs: 1694 hold buffers inserted; 6122 scan inputs from chains)

The post-tree repair inserted 1,483 hold buffers and the global route's
repair 211 (1,514 and 212 in the earlier tool run). `placement.png` shows
the tool run after the tree, with every reordered chain as a line.

## Before and after

`make compare-full` (`flow/compare.py fft full --baselines baseline2
baseline3 baseline4`) read the four judged runs and exits 1 on two bars.
Baseline3 is the reference (the fewest hold buffers on scan paths among the
runs that close shift hold):

| Bar | Reference (baseline3) | Tool | Noise | Met |
|---|---|---|---|---|
| Shift-mode hold, slow / fast | +35.1 / +12.8 ps | +42.6 / +15.2 ps, a hold check on each of 6,122 scan endpoints | | yes |
| Chain integrity | 24 chains of 64 to 283 | 24 chains of 253 to 254 (plan 24, at most 260), 4 lockups, trace and shift simulation pass | | yes |
| Hold buffers on scan paths, at least 40% fewer | 2,589 | 925 (64% fewer) | 46 | yes |
| Functional setup WNS, slow / fast | -195.0 / +100.5 ps | -189.1 / +110.6 ps | 15.5 / 3.3 ps | yes |
| Functional hold WNS, slow / fast | +40.0 / +13.7 ps | +37.5 / +16.5 ps | 5.1 / 4.8 ps | yes |
| Functional setup TNS, slow | -7.607 ns | -8.421 ns | 0.282 ns | no |
| Functional setup violating endpoints, slow | 65 | 68 | 2 | no |
| Setup TNS at fast, hold TNS at both corners, their endpoints | 0 | 0 | 0 | yes |
| Pins over the slew limit, slow / fast | 0 / 0 | 0 / 0 | 1 / 0 | yes |
| Pins over the capacitance limit | 0 | 0 | 0 | yes |
| Pins over the fanout limit | no limit set | no limit set | | not judged |
| DRC and router violations | 0 | 0 | 0 | yes |
| Cell area, at most 2% more | 7,117.1 um2 | 6,983.2 um2 (-1.9%) | | yes |
| Equivalence, scan enable and test mode at 0 | pass | pass | | yes |

From the comparison's output:

    | func_setup_tns_ss_ns    | no  | -8.42124 against -7.60715, noise 0.282312 |
    | func_setup_violating_ss | no  | 68 against 65, noise 2                    |
    make: *** [Makefile:56: compare-full] Error 1

The baselines' figures are those of `runs/2026-12-21-fft-noise-band` and
`runs/2026-12-21-fft-functional-totals` to the last digit, as their
databases are. Against the earlier tool run (-7.305 ns, 64 endpoints, 928
hold buffers, -206.2 ps), the release's tool run is 5.9 ps better in WNS
and 1.1 ns worse in TNS.


## Why the tool run misses slow-corner setup TNS

The whole of the tool run's extra TNS lies on the 32 `data_out` registers of
the third stage's rotator (`u_core.g_stage[3].g_rotator`), from sign-off's
per-endpoint slacks (`timing/func/SS/sta.tsv`), each endpoint counted once:

| Endpoints at the slow corner (ns) | Tool, release | Tool, earlier | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|---|
| `g_stage[1]` rotator, 32 endpoints | -5.731 | -5.962 | -6.309 | -5.700 | -6.126 |
| `g_stage[3]` rotator, 32 endpoints | -2.679 | -1.342 | -1.581 | -1.904 | -1.496 |
| `out_data` ports and others | -0.011 | -0.0001 | 0 | -0.004 | 0 |

Their worst paths start at the stage's position registers. In the release
run `u_core.position[3][10]` drives eight loads from its QN (5.6 fF, 123 ps
to the first gate), one of them the SI pin of its chain neighbour
`position[3][9]` under 2 um away; in the earlier tool run the flow's setup
repair had split the same net with two rebuffer cells (three loads, 2.3 fF,
98 ps). The path to `data_out[25]` is -110.4 ps against -55.0 ps.

The tool's netlist does not enter repair worse than the baselines'. The
flow's post-tree setup repair, which is the stock one in every run, starts
and ends as follows (endpoint TNS from its own log, placement parasitics):

| Run | Post-tree repair, start | Post-tree repair, end | Sign-off TNS (endpoints) |
|---|---|---|---|
| baseline2 | -13.60 ns (88) | -6.88 ns (65) | -7.889 ns (63) |
| baseline3 | -13.77 ns (86) | -8.54 ns (68) | -7.607 ns (65) |
| baseline4 | -13.73 ns (88) | -7.12 ns (64) | -7.622 ns (63) |
| tool, earlier | -12.77 ns (92) | -7.09 ns (64) | -7.305 ns (64) |
| tool, release | -12.87 ns (85) | -8.29 ns (66) | -8.421 ns (68) |

Both tool runs start with less TNS than any baseline. The repair's result
spreads over 1.7 ns across these five runs with no tie to where it started,
and the release tool run's repair ended with 205 resized cells and 54
buffers against 267 and 119 in the earlier one. Its global-route repair
then started at -14.77 ns and did little (56 resizes and 16 buffers in
4,786 s, against 109 and 76 in 1,016 s). The three baselines' sign-off TNS
happens to fall within 0.282 ns of each other, well inside the repair's own
spread, so the noise band of three runs understates how far one run of the
same flow can land from another. We read the miss as the stock repair's
outcome on the tool's netlist, not as a path that the scan connections made
longer; the fixed segment (the only change to the tool flow's inputs between
the two tool runs) shifts every later placement and repair decision. The
engine was not changed for it. The bar stays missed on this run.

## Sign-off

Every run's verdict is FAIL on slow-corner functional setup, as the start
was set to miss. The judge runs sign-off's timing, placement, routing, drc,
equiv and crossings groups. Every baseline fails crossings as before,
because the stock stitch ends a chain on a synchronizer's first stage
(`u_in_fifo.write_gray_meta[0]`), and baseline2 also fails electrical on its
scan-out buffer's slew. The tool run passes both and fails only `slack`:

    fail setup/func/SS: -0.18905 ns (at least 0), u_core.position[2][3]$_SDFFCE_PN1P_/QN to u_core.g_stage[1].g_rotator.u_rotator.data_out[17]$_DFF_P_/D; 65 of 6637 endpoints miss, by 8.411 ns in all
    fail output_setup/func/SS: -0.006826 ns (at least 0), out_data[7]$_DFF_N_/QN to out_data[7]; 3 of 94 endpoints miss, by 0.009822 ns in all

The groups that the judge leaves out were run on the tool run with
`signoff run signoff/fft.toml -D size=full -D run=tool -D stitch=basilisk
--only macros,grid,lvs,structure,design,bench,gatesim,power,ir` and their
own `--out`: all nine pass (power 22.14 mW on the bench's workload, static
drop 0.33% of VDD). Antenna has no rules in the kit; coverage and mutants
were not run.

## What failed or went unchecked

- The slow-corner setup TNS and violating-endpoint bars, above.
- `make full` was stopped by hand (a kill of make alone, leaving its runs to
  finish) once baseline3 and baseline4 were in their last stages, so that
  their judges ran side by side instead of after baseline2's and the tool
  run's again; the tool run and baseline2 had already been judged by the
  same command on the same commit. The judges and the comparison are
  otherwise those of `make full`.
- Coverage and mutants were not run, and the typical corner and the shift
  mode's electrical items are not read by the comparison.
- The timer's own split was measured after the release on the same inputs,
  not during the release run.
