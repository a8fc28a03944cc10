# The FEC block's repair after global routing: how far down the list it gets

The FEC block's tool run of commit a5a5301 enters the stock repair after
global routing 5.0 to 9.8 ns of endpoint TNS better than baseline2 and
baseline3 and leaves it 9.4 to 15.5 ns worse, and its SRAM address, enable
and write-enable pins keep the slow reset cone (`_22970_`, `_22971_`,
`_22976_` at their synthesis sizes) that every baseline's repair upsizes
(`runs/2026-12-23-fec-reference-tree`, `runs/2026-12-23-fec-sram-inputs`).
We replayed that repair on the kept tree databases of the build folder of
`runs/2026-12-23-longer-moves-full-size` with the resizer's own debug
messages, to see which endpoints it works on.

## What ran

For each run, the flow's global-route stage (`make do-5_1_grt`, the settings
of `flow/run.py` for that run: stitch, `OR_SEED` and port shift) on a copy of
the run's `4_cts.odb` and `4_cts.sdc` in a flow variant of its own, with one
addition: a `PRE_GLOBAL_ROUTE_TCL` hook (`pre_grt_probe.tcl`) that wraps the
stage's `repair_timing_helper`. Before the stock `repair_timing` it writes
every violating setup endpoint in slack order (`report_checks -format end`),
then turns on the resizer's `repair_setup` debug messages, and it ends the
session after the repair. `repair_order.py` reads the list and the log:

    make -f $FLOW_HOME/Makefile <the run's settings> FLOW_VARIANT=probe_grt_RUN \
      PRE_GLOBAL_ROUTE_TCL=pre_grt_probe.tcl do-5_1_grt     (PROBE_DIR set)
    repair_order.py PROBE_DIR

`placement.png` shows the tool run's routed placement with its eight chains,
drawn as straight lines from cell to cell.

The replay is the flow's repair: its progress lines equal the flow's
`5_1_grt.log` to every digit at iterations 0, 500 and 900 for the tool run
and baseline2, and at iteration 0 for baseline3. Baseline2's replay was
stopped once it had passed the endpoint below, and baseline3's before its
repair had gone far (its flow log runs to iteration 3,700); the tool run's
replay ran through both phases.

## How the repair works through the endpoints

The installed resizer's setup repair takes the violating endpoints worst
first and spends passes on each until no move helps; a pass may make the
slack worse for a while before it is undone. From iteration 1,000 on, every
hundredth iteration it compares the TNS gained over the last hundred, as a
share of the TNS at the start, with a threshold, and after two such windows
in a row below it, it ends the phase. A sizing-only phase (`+` in the
progress table), which keeps only moves that improve both WNS and TNS, then
starts again from the worst endpoint under the same rule. The tool run's
replay prints the rule as it applies it:

    LEGACY* Phase: Exiting at iteration 1300 because incr fix rate -0.98% is < 0.02% [endpoint 42/1519]
    LEGACY* Phase: Exiting at iteration 1400 because incr fix rate -0.96% is < 0.02% [endpoint 45/1519]
    LEGACY* Phase: Exiting due to no TNS progress for two opto cycles
    LAST_GASP+ Phase: Exiting at iteration 1500 because incr fix rate -0.00% is < 0.01% [endpoint 89/1519]
    LAST_GASP+ Phase: Exiting at iteration 1600 because incr fix rate 0.00% is < 0.01% [endpoint 189/1519]

The rate is measured on the endpoint TNS, as a share of the -127.90 ns at
the start. The first phase keeps a move that improves the worst slack or the
endpoint being worked on even when the TNS gets worse, and in the tool run's
replay the TNS went from -121.49 ns at iteration 1,200 to -122.75 ns at
1,300 and -123.98 ns at 1,400 (the last with moves still on trial), so both
windows came out negative and the phase ended on its 45th endpoint.

| Violating setup endpoints before the repair: count, first rank, slack (ps) | tool | baseline2 | baseline3 |
|---|---|---|---|
| all | 1,519 | 1,477 | 1,483 |
| ACS path metrics | 1,157, rank 1, -150.8 to -5.3 | 1,158, rank 1, -153.3 to -6.2 | 1,159, rank 1, -178.0 to -9.8 |
| SRAM `addr_in`, `ce_in`, `we_in` | 72, rank 140, -120.6 to -18.8 | 65, rank 33, -140.8 to -1.9 | 75, rank 116, -132.8 to -7.4 |
| SRAM `wd_in` | 235, rank 41, -130.9 to -1.0 | 194, rank 249, -121.7 to -0.0 | 186, rank 17, -150.2 to -0.5 |
| others | 55, rank 764 | 60, rank 252 | 63, rank 269 |

| How far the repair got | tool | baseline2 |
|---|---|---|
| first phase: iterations, endpoints worked on | 1,400, the worst 45 | 1,600 (flow log); at least the worst 36 |
| SRAM address and enable pins among them | none (the first ranks 140th) | `g_bank[0].g_macro[2].u_macro/ce_in`, 33rd |
| second phase: endpoints worked on, cells resized | the worst 189, 10 (one SRAM enable pin, 62nd, with no move kept) | not replayed; 102 cells resized (flow log) |

In baseline2 the 33rd endpoint is an SRAM enable pin on the path from
`rst_core` through the reset cone. The repair works on it at iterations
1,298 to 1,300, resizes one cell, and the endpoint TNS goes from -121.66 to
-119.51 ns in those two iterations, since that cone feeds every address and
enable pin of the SRAMs. That gain is most of the window that ends at
iteration 1,300 (-121.93 to -119.51 ns, where the tool run's went from
-121.49 to -122.75 ns), and baseline2's first phase runs on to iteration
1,600. At the start of its second phase
baseline2 has 1,406 violating endpoints (the flow log), against 1,519 in
the tool run, whose first phase ends at iteration 1,400 on the 45th
endpoint without reaching any SRAM address or enable pin.

So the tool run keeps the slow reset cone because its SRAM paths enter the
repair better, not worse: its worst SRAM enable pin is at -120.6 ps, 20 ps
better than baseline2's, which puts it 140th in the list, and the repair
stops long before. Baseline3's first such pin ranks 116th; its flow log
shows a first phase that ran to iteration 3,700, which is how far its TNS
kept improving, and its cone was upsized (`runs/2026-12-23-fec-sram-inputs`).
This accounts for the 72 violating SRAM address, enable and write-enable
pins of the tool run at sign-off against 23 and 26 in baseline2 and
baseline3, and for the repair's smaller gain on the tool's netlist.

## What it means for the tool

Which endpoints the stock repair reaches depends on where each endpoint's
slack ranks among some 1,500 and on how fast the TNS falls on the first few
dozen. The tool's steps end before the tree, and the repairs after them stay
the stock ones with the baselines' settings, as the functional bars require
for a fair comparison; no change in the stitch or the reorder sets that
order. That answers the one question that the reference-tree record left open:
the FEC block's remaining gap to baseline2 and baseline3 comes from the
stock repair's stop rule, and the gap to baseline4 from its clock tree.

## What failed or was not checked

- Baseline3's and baseline4's repairs were not replayed to the end, so
  baseline3's visit to its SRAM enable pins is inferred from its flow log
  and its routed cone, not seen.
- Baseline2's stop messages were not seen, since its replay was stopped
  at iteration 1,400; its flow log shows the first phase ending at 1,600.
- No tool run was made with a change; this record is evidence for the
  functional-bar work, not one of its attempts.
