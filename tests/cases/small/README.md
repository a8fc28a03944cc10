# Small cases

Each folder holds a structural netlist in ASAP7 RVT cells, already swapped to
SDFH and SDFL scan cells with SE on `scan_en` and SI open, a floorplan, a
shift-mode SDC (every clock at 1000 ps, in phase, `scan_en` held at 1) and
one or more test plans. The black-box tests in `tests/blackbox` turn each
folder into a placed database at test time with `build_db.tcl`, which reads
the kit's LEF and Liberty from `$FLOW_HOME/platforms/asap7`. `floorplan.tcl`
gives the die, every cell and the scan ports in microns, and `other_ports`
spreads the remaining ports along the top edge. The tests run with
`/usr/bin/python3 -m pytest tests/blackbox` and need `openroad` on the path
and `FLOW_HOME` set. They build in `build/tests`.

| Case | Holds | Plans |
|---|---|---|
| `mixed_edges` | three cells each of clk_a and clk_b on both edges, one chain | `plan.toml`; `rise_fall_segment.toml` fixes a rising cell ahead of a falling one |
| `inverted_clock` | a falling class of SDFL cells on clk_a and SDFH cells behind a clock inverter, then clk_b rising | `plan.toml` ends the falling run on the inverted net by a fixed segment; `free.toml` leaves the order free |
| `synchronizer` | a two-stage synchronizer from clk_a into clk_b, found by structure, and a pair named by the plan | `plan.toml` |
| `clock_gate` | an ICG with SE tied low by a TIELO, gated and ungated flops | `plan.toml`; `dont_touch_gate.toml` makes the gate dont-touch |
| `clock_gate_logic` | the same gate with SE driven by an AND2 | `plan.toml` |
| `clock_gate_port_buffer` | a tied-low ICG, and an ICG whose SE is on the flow's own buffer of `test_mode` | `plan.toml` |
| `clock_gate_shared_port` | a tied-low ICG, and an ICG whose SE is on `test_mode` itself | `plan.toml` |
| `balance` | seven cells on one clock for three chains | `plan.toml`, and one plan for each plan check and error |
| `dont_touch` | a dont-touch cell already shifting from its neighbour, and one with SI tied low | `plan.toml` |
| `no_scan_master` | SDFL cells and a DFFHQNx1 the swap left in | `plan.toml` maps only DFFLQNx1 |
| `async_flop` | SDFH cells and a DFFASRHQNx1 | `plan.toml`; `exclude.toml` excludes the flop |
| `no_clock` | one scan cell on a clock the SDC leaves out | `plan.toml` |
| `partition` | two columns of four cells either side of an SRAM, scan ports crossed over | `plan.toml` |
| `holdbuf` | stitched and final netlists, SCANDEF and chain report for the hold-buffer count | written by `make_files.py` |
| `drop` | a released and a new netlist of one block (`drop_block`), each in its own folder with its floorplan: both edges of two clocks, a gated pair, a fixed segment and a hand-stitched dont-touch pair; the new one renames three flops (two of them swapped), loses two, adds two and a synchronizer, moves one to the other clock and ties the dont-touch head, and its flops form functional rings for the reorder | `plan.toml` for both netlists, `bridge.toml` with a new falling-to-rising segment, and one plan for each drop error; `rename.map`; `func.sdc` and `rc.tcl` for the reorder |
| `reorder_skew` | a falling clk_b run, a lockup and ten clk_a cells in a column with a fixed segment on one chain, fourteen clk_c cells in a line on the other, each group a functional ring; `build_tree.tcl` builds the tree and the test puts every odd clk_a cell behind four buffers | `plan.toml`; `func.sdc`, `func_critical.sdc` (every cell critical) and `shift_loaded.sdc` (a load that breaks the hop model) for the reorder |
