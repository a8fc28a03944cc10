# Full-size FFT block: baseline4, the tool flow again, and the three-run noise band

From the frozen start of commit f60bce6 (`runs/2026-12-21-fft-start`),
`flow/run.py fft full baseline4 --cores 6` ran on commit 9c655a9 (stock
stitch, OR_SEED 4, chain-to-port shift 3) and `flow/run.py fft full tool
--cores 6` on commit 54bb0b0, both to the routed block at the same time. The
engine of the tool run has the scan-out buffer beside each chain's last cell
(commit 5bb66ce); its stitch and reorder also read the functional mode's new
cut into the lockup latches. Both were judged with `flow/judge.py fft full
RUN --cores 6` (sign-off groups timing, placement, routing, drc, equiv and
crossings, the hold-buffer count, and for the tool the trace, the shift
simulation and holdcheck), and compared with `make compare-full`, which now
uses baseline2, baseline3 and baseline4.

## Why baseline4

Baseline1 stopped in global routing (`runs/2026-12-21-fft-frozen-runs`). A
third probe of that stage, on a copy of the flow's global-route script that
wrote the database where the incremental route failed, gave the layer table
that the flow's log leaves out:

    Layer   Resource   Demand   Max H / Max V / Total overflow
    M2        546536   120787       1 /     0 /      3
    M4        524709   955443   65528 /     0 / 917367
    M5        546816   738489       0 / 65526 / 720786
    M6        387234   998853   65529 /     0 / 982935

A complete global route of that same database, run at once in the same
session, ends with no overflow on any layer (demand 37,687 on M4). The M4 to
M6 demands of the incremental route exceed the complete route's by 14, 11
and 15 times 65,536 to within 450 tracks, and the worst edges read 65,536
less 7 to 10. We read this as usage counters that went below zero in the
incremental rip-up and wrapped; the router's source was not read, and these
edges could not be placed on the die, since the congestion map stored in
the database holds no such values and no report was written. The M2 part is
real: three GCells at (59, 124.5) um, each one track over its 15, all on an
extra M2 guide of one 28-pin setup-repair net (`net12084`) that the complete
route puts two rows higher. They hold only standard cells at a local density
of 0.68, with no SRAM pin, port or hold buffer within 10 um. About 3,800 M2
GCells sit exactly at capacity in baseline1, baseline2 and the complete
route alike, so one more wire in any of them overflows. Three reruns
reproduced the failure exactly (236 hold buffers, same legalization).

Routing baseline1 from the complete route would step outside the stock
flow, so baseline1 stays a recorded failure of the stock flow at seed 1, and
baseline4 takes its place in the noise band (`Makefile`, targets baselines,
judge-full and compare-full).

## Repair and routing

| | baseline4 | tool |
|---|---|---|
| Hold endpoints, post-tree repair | 2,171 | 868 |
| Hold buffers, post-tree repair | 3,178 | 1,514 |
| Hold buffers, global-route repair | 219 | 212 |
| Tree and post-tree repair (stage) | 1,942 s | 2,616 s |
| Global route with repair | 2,572 s | 1,670 s |
| Detailed route | 1 h 40, 15.7 GB | 1 h 43, 15.6 GB |

The tool flow's stitch and reorder, from the flow's log:

    basilisk stitch: fft_engine, 6094 scan cells
      chains            24, lengths 253 to 254
      lockup latches    4
    basilisk stitch took 23.983 s
    hops short of hold  1115 before, 358 after by the model, 1183 before, 540 after by the timer, of 6066 hops between scan cells (worse corner, margin 20 ps)
    change list         3813 SI pins moved, 0 cells left without a load removed
    basilisk reorder took 428.125 s

## Judged figures

`make compare-full` on the judged runs (baseline2 and baseline3 as judged in
`runs/2026-12-21-fft-frozen-runs`):

| Figure | baseline2 | baseline3 | baseline4 | tool | Noise |
|---|---|---|---|---|---|
| Shift hold, slow (ps) | 38.2 | 35.1 | 30.9 | 49.3 | |
| Shift hold, fast (ps) | 8.9 | 12.8 | 12.7 | 15.7 | |
| Hold buffers on scan paths | 2,595 | 2,589 | 2,635 | 928 | 46 |
| Hold buffers inserted (repair logs) | 3,397 | 3,384 | 3,397 | 1,726 | |
| Functional setup WNS, slow (ps) | -210.4 | -195.0 | -206.3 | -206.2 | 15.5 |
| Functional setup WNS, fast (ps) | 100.2 | 100.5 | 103.5 | 112.3 | 3.3 |
| Functional hold WNS, slow (ps) | 34.9 | 40.0 | 39.2 | 40.0 | 5.1 |
| Functional hold WNS, fast (ps) | 8.9 | 13.7 | 12.7 | 16.1 | 4.8 |
| DRC and router violations | 0 | 0 | 0 | 0 | 0 |
| Cell area (um2) | 7,136.1 | 7,117.1 | 7,125.1 | 7,001.3 | 19.0 |
| Chains, lengths | 24, 64 to 283 | 24, 64 to 283 | 24, 64 to 283 | 24, 253 to 254 | |
| Equivalence | pass | pass | pass | pass | |

Reference run: baseline3, the fewest hold buffers on scan paths among the
runs that close shift hold. Every bar is met:

    | shift-mode hold, both corners   | yes | 49.3 ps slow, 15.7 ps fast, holdcheck exit 0 |
    | chain integrity                 | yes | 24 chains of 253 to 254 (plan 24, at most 260), trace exit 0, shift simulation exit 0 |
    | hold buffers on scan paths      | yes | 928 against 2589 (64% fewer, at least 40% needed) |
    | func_hold_ss_ns                 | yes | 0.039978 against 0.040013, noise 0.005071 |
    | func_hold_ff_ns                 | yes | 0.016103 against 0.013718, noise 0.004803 |
    | cell area                       | yes | 7001.3 um2 against 7117.1 um2 (-1.6%, at most +2%) |

holdcheck on sign-off's parasitics:

    slow: 6122 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 49.27 ps, 0 non-scan violations
    fast: 6122 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 15.71 ps, 0 non-scan violations

The trace found 24 chains of 253 to 254 with 4 lockups equal to SCANDEF, and
the shift simulation of the routed netlist passed over 508 cycles.

## What changed against the first tool run

The first tool run from this start (`runs/2026-12-21-fft-frozen-runs`,
engine of commit dbde9bf) failed sign-off's electrical check on
bsk_scan_out_23/A (0.3221 ns against 0.32 ns at the slow corner), and its
fast-corner functional setup WNS read 0 ps at a lockup latch that borrows
time. With the scan-out buffer beside the last cell, electrical passes
13 of 13. With the cut into the lockup latches' D pins, the fast-corner
functional setup WNS is the real one (+112.3 ps, at in_capture[47]);
sign-off's exceptions check passes with the cut (3 of 3), and on the first
run's database the same constraints gave +114.0 ps. The two tool runs
otherwise differ by rerun noise: functional hold moved from 34.7 to 40.0 ps
(slow) and from 8.7 to 16.1 ps (fast), and scan-path hold buffers from
1,007 to 928.

## Sign-off verdicts and the other groups

Every run's sign-off verdict is FAIL. Functional setup at the slow corner
misses in all four runs by about 200 ps, as the start was set to (its WNS
after global placement was 8.4% of the period), and no flow closes it. The
tool run's only other miss is out_data[7] by 0.09 ps (output setup, slow
corner). Baseline4 fails crossings as baseline2 and baseline3 do: the stock
stitch ends a chain (scan_out[23]) on u_in_fifo.write_gray_meta[0], the
first stage of a synchronizer.

The groups that the judge does not run were run with `signoff run
signoff/fft.toml -D size=full -D run=RUN -D stitch=... --only GROUPS` and
their own `--out`, on the bench of commit 2a5c3f3 (baseline3's design, bench,
gatesim, power and ir ran from a worktree holding the same bench files,
before that commit):

| Group | baseline2 | baseline3 | baseline4 | tool |
|---|---|---|---|---|
| macros, grid, lvs | pass | pass | pass | pass |
| structure | fail: test_mode unread | fail: test_mode unread | fail: test_mode unread | pass (4 latches listed) |
| design, bench | | pass | | pass |
| gatesim (synth and final, 4 starts) | | pass | | pass |
| power (workload, TT) | | 22.19 mW | | 22.15 mW |
| ir (VDD drop, limit 5%) | | 0.33% | | 0.34% |

Antenna is not applicable (the kit has no antenna rules), and lvs traces the
GDS's metal and vias to the cells' pins, since the kit has no LVS deck. The
stock flow leaves the clock gates' test enable tied, so test_mode reads
nothing in the baselines. Coverage and mutants were not run.

## Not checked

The stitch's and reorder's memory were not measured in these runs (the
first tool run measured 549 MB and 917 MB alone). Baseline1 was not routed.
