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
| `dont_touch_run` | a hand-stitched run of twelve cells, `run_q[1]_reg` to `run_q[12]_reg`, whose first SI is tied low, four free cells and one flop to exclude | `plan.toml` makes the whole run dont-touch, `five.toml` its first five cells, `free.toml` none |
| `blockage_hops` | two rows of three cells far apart, for blockages that the tests add across their hops | `plan.toml` |
| `no_scan_master` | SDFL cells and a DFFHQNx1 the swap left in | `plan.toml` maps only DFFLQNx1 |
| `async_flop` | SDFH cells and a DFFASRHQNx1 | `plan.toml`; `exclude.toml` excludes the flop |
| `no_clock` | one scan cell on a clock the SDC leaves out | `plan.toml` |
| `partition` | two columns of four cells either side of an SRAM, scan ports crossed over | `plan.toml` |
| `holdbuf` | stitched and final netlists, SCANDEF and chain report for the hold-buffer count | written by `make_files.py` |
| `drop` | a released and a new netlist of one block (`drop_block`), each in its own folder with its floorplan: both edges of two clocks, a gated pair, a fixed segment and a hand-stitched dont-touch pair; the new one renames three flops (two of them swapped), loses two, adds two and a synchronizer, moves one to the other clock and ties the dont-touch head, and its flops form functional rings for the reorder | `plan.toml` for both netlists, `bridge.toml` with a new falling-to-rising segment, and one plan for each drop error; `rename.map`; `func.sdc` and `rc.tcl` for the reorder |
| `reorder_skew` | a falling clk_b run, a lockup and ten clk_a cells in a column with a fixed segment on one chain, fourteen clk_c cells in a line on the other, each group a functional ring; `build_tree.tcl` builds the tree and the test puts every odd clk_a cell behind four buffers | `plan.toml`; `func.sdc`, `func_critical.sdc` (every cell critical) and `shift_loaded.sdc` (a load that breaks the hop model) for the reorder |

The drop cases hold a released design and one or more new designs of the
same module, each in a folder of its own (`released/`, `new*/`) with its
netlist and floorplan. The tests stitch the released design with `basilisk
stitch` and drop its chain plan onto each new database. Where a choice of the
drop falls to the wire, the new floorplan puts the cell that the rule must
pick much nearer than any other, so the expected result does not hang on a
micron. A new design whose shift SDC differs keeps it in its own folder.

| Case | Released design | New designs | Plans and maps |
|---|---|---|---|
| `drop_swap` | two rows of four clk_a cells, spare ports for other scan ports | `new` swaps the names of s1_reg and s2_reg; `new_port_buffer` adds the flow's buffer from a tie cell on scan_out[1]; `new_renamed_all` renames every flop and loses one; `new_other_design` is `new` under another module name; `released_resized` and `released_lost` are released databases that resize or lose s1_reg | `swap.rename`, `one_line.rename`, and one map for each rename-map error; `plan_*.toml` change one plan key each, or lower `max_length` |
| `drop_lockup` | a mixed chain (two falling clk_a cells, a latch, two rising clk_b cells) beside two columns of clk_b cells | `new_launch` loses the latch's launching cell, `new_receive` the cell it feeds; both move p2_reg next to the end of the mixed chain | `plan.toml` |
| `drop_columns` | five columns of four clk_a cells | `new_short` leaves one cell in the middle column and moves the fourth column 10 um nearer it; `new_class` adds three clk_c cells above the last column, with its own SDC; `new_pairs` adds a pair above the first column and loses b3_reg and c3_reg | `plan.toml`; `plan_pairs.toml` makes the first column two fixed pairs and the new cells a third |
| `drop_added` | a clk_a column and two clk_b columns | `new_flop` adds a clk_b flop beside the clk_a column; `new_sync` adds a two-stage synchronizer above the last column; `new_stage` turns n1_reg into a first stage with a new second stage beside it | `plan.toml` |
| `drop_vanish` | a mixed chain of clk_a falling, clk_b falling and clk_a rising, beside two columns | `new` loses the clk_b cells and moves p1_reg above the mixed chain; `new_cross` adds a falling and a rising clk_a flop beside fa0_reg and moves ra0_reg 6 um left | `plan.toml`; `plan_cross.toml` makes the two new flops a fixed segment |
| `drop_move` | three chains of four end to end along one line | `new` renames a1_reg to a1_q_reg and places it among the last chain's cells | `move.rename` |
| `drop_keep` | a fixed segment `cfg`, a hand-stitched run of two dont-touch cells behind bist_head_reg, four free cells | `new_kept` renames the segment and loses f1_reg; `new_added` adds a free flop; `new_tied` ties the run's first SI; `new_lost` loses cfg1_dffe_reg; `new_logic` makes it a buffer | `plan_kept.toml` with `keep.rename`, `plan_free.toml` without the segment, and one plan for each segment error |
