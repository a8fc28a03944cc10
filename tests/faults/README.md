# Planted faults

CI plants faults in copies of the repository and fails unless a check catches each one. A fault is one line of the engine, the change-list library, the constraints of the FFT or the FEC block, a flow hook or CI's own flow script, changed by one operator from a fixed list. The lines are drawn by `draw.py` into `table.tsv`, which is committed before it is run, and `run.py` plants every row and runs its check.

## Targets and checks

| Group | Files | Live rows | Check that must fail |
|---|---|---|---|
| engine | `basilisk/lockup.py`, `partition.py`, `extract.py`, `outputs.py` | 2 | the module's unit tests, `tests/test_<module>_*.py` |
| library | `tcl/basilisk.tcl` | 1 | `tests/test_changes_*.py` |
| constraints | `tests/cases/fft/constraints/fft.sdc` | 2 | `check_sdc.py` |
| flow | `tcl/hooks/scan_swap.tcl` | 1 | `check_swap.py` |
| trace | `basilisk/trace.py` (the fixed segment check only), `connections.py`, `blockages.py` | 2 | for each file in turn, `tests/test_trace_fixed_segments.py`, `test_trace_dont_touch.py` or `test_trace_blockages.py` |
| compare | `flow/compare.py` (the functional and electrical figures, their reading and judging) | 2 | `tests/test_flow_compare.py` and `test_flow_compare_functional.py` |
| drop | `basilisk/drop.py` | 2 | every `tests/test_drop_*.py` except `test_drop_command.py` |
| fec-constraints | `tests/cases/fec/constraints/`: `fec.sdc`, its two wrappers, both scope files and both periods files | 2 | `check_fec_sdc.py` |
| partition | `basilisk/partition.py` (the class joins) | 2 | `tests/test_partition_*.py` and `test_stitch_build.py` |
| scan-wire | `basilisk/order.py` (the scan wire sum), `stitch.py` (the stitch summary) | 2 | `tests/test_stitch_build.py`, then the black-box `test_scan_wire.py` |
| blockage-table | `basilisk/blockages.py` (the spanning hops and their table), `trace.py` (its blockage check) | 2 | `tests/test_trace_blockages.py`, then the black-box `test_trace_blockage_report.py` |
| ci-flow | `flow/ci_flow.py` (the block rules) | 2 | `tests/test_flow_ci_blocks.py` and `test_flow_ci_drop_check.py` |
| rounds | `basilisk/reorder.py` (the timer rounds' counts, rates and bound, and the isolation set) | 1 | `tests/test_reorder_rounds.py` and `test_reorder_isolation.py` |
| search | `basilisk/order.py` (the ordering moves, their stretch limit included) | 1 | every `tests/test_order_*.py` |

A live row is one whose status is `drawn` or `caught`. The constraints, flow and fec-constraints groups are the ones in constraints or flow settings.

Some groups draw only from listed top-level functions, classes and tables of a file. A scope belongs to its group, so `basilisk/trace.py` gives the trace group the lines of `check_fixed_segments` and the blockage-table group those of `check_blockages`, and `basilisk/partition.py` is whole in the engine group.

| Group | File | Functions, classes and tables |
|---|---|---|
| trace | `basilisk/trace.py` | `check_fixed_segments` |
| compare | `flow/compare.py` | `FUNCTIONAL`, `FANOUT`, `SIGNOFF_FIGURES`, `_endpoint_slacks`, `_timing_totals`, `_electrical`, `read_run`, `fanout_judged`, `noise_band`, `judge_tool` |
| partition | `basilisk/partition.py` | `_class_key`, `_join_blocks`, `class_order` |
| scan-wire | `basilisk/order.py` | `element_centre`, `scan_wire` |
| scan-wire | `basilisk/stitch.py` | `StitchSummary` |
| blockage-table | `basilisk/blockages.py` | `SpanningHop`, `check_hops`, `spanning_table` |
| blockage-table | `basilisk/trace.py` | `check_blockages` |
| ci-flow | `flow/ci_flow.py` | `BLOCKAGES`, `CHECKPOINTS`, `RESULT_NAMES`, `scan_folder`, `check_drop`, `blockage_count`, `has_dont_touch` |
| rounds | `basilisk/reorder.py` | `changeable`, `first_counts`, `timer_buffers`, `isolated_pairs`, `isolation_count`, `short_rate`, `tail_bound`, `Round` |
| search | `basilisk/order.py` | `OR_OPT_SEGMENTS`, `ChainPath` |

The scopes are listed in `draw.py`, which stops if a listed name is no longer defined. The `main` of `flow/ci_flow.py` is left out, because only a run of the reduced flow exercises it.

The drop's check leaves out `test_drop_command.py` because it takes over a minute and a half on its own, so a fault that only the command's tests would see is not caught by this group's check. The black-box files run in one pytest-xdist process (`-n 1`). A plain session would build the stitch of every case before its first test, and one process builds only what its own tests ask for.

## Operators

| Operator | Applies to | Fault |
|---|---|---|
| `flip-comparison` | `<`, `<=`, `>`, `>=`, `==`, `!=`, and Tcl's `eq`, `ne` | the comparison is negated (`<` becomes `>=`, `==` becomes `!=`) |
| `swap-and-or` | `and`, `or`, `&&`, `\|\|` | swapped |
| `negate-condition` | the condition of an `if`, `elif`, `elseif` or `while` that fits on its line | wrapped in `not (...)` or `!(...)`, or a leading `not`/`!` is removed |
| `off-by-one` | an integer literal | one more or one less |
| `swap-name` | a string naming a cell, pin, edge or port | replaced by its partner: DHLx1 and DLLx1, SDFHx1 and SDFLx1, DFFHQNx1 and DFFLQNx1, SE and SI, rise and fall, scan_en and test_mode, clk_io and clk_core, and clk_adc to clk_fft to clk_host to clk_adc |
| `delete-line` | a whole statement on one line | replaced by `pass` in Python, emptied in Tcl |
| `scale-constant` | a decimal constant other than 0 and 1 | a factor between 0.5 and 2 becomes 1.0 (0.95 and 1.05 lose their margin), any other becomes 0.0 (0.05, 0.30) |

Only code is a candidate. Comments, blank lines, docstrings, f-strings and Tcl message strings (a quoted string that holds a space) are left out, and a Tcl line inside a braced list is data, so it is never deleted. A fault must build (the Python file compiles, the Tcl file is complete for `tclsh`), otherwise another one is drawn.

## Drawing

```
/usr/bin/python3 tests/faults/draw.py          # a new table; refuses to overwrite one
/usr/bin/python3 tests/faults/draw.py --add    # successors for rows that are no longer live
```

Each group is filled up to its live rows. For a row, a line is drawn uniformly among the group's candidate lines that are not yet in the table, then an operator among those that apply to it, then the place on the line. The generator of each row is seeded from the fixed seed, the group and the number of rows already drawn, so the draw is repeatable and adding rows never changes earlier ones.

## The table

`table.tsv` is tab-separated with a header line. Its columns are the row's `id`, `group`, `file` and `line`, the `operator`, the `original` and `mutated` text of the line, the `check` command and the `status`.

| Status | Meaning |
|---|---|
| `drawn` | not yet recorded as caught |
| `caught` | recorded by `run.py --record` after its check failed on the fault |
| `equivalent: REASON` | shown to change no behaviour; the reason is required |
| `not built` | the fault no longer builds; the row is no longer run |
| `line gone` | the line's text is no longer in the file; the row is no longer run |

Rows are never removed or rewritten, and later draws only add rows. A row leaves the run only as `not built` or `line gone`, and a fault shown to be equivalent stays listed with its reason. In all three cases `draw.py --add` draws its successor.

## Running

```
/usr/bin/python3 tests/faults/run.py --jobs 8
```

For every row, the files that git lists (tracked, and untracked ones it does not ignore) are copied to `build/faults/run/<id>/`, the fault is planted, and the row's check is run in the copy. Every check is also run once on an unfaulted copy. A copy has its own `build/` folder with a link to the original `build/fft_reduced`, and `FAULTS_ORIGIN` names the original checkout, so a check reads the reduced blocks' results from there and writes only into the copy.

The fault is planted at the row's line. When that line has changed, the row's text is looked for in the whole file, and a single match is used and reported as moved. No match or several matches make the row `line gone`.

| Outcome | Verdict |
|---|---|
| the check fails on the fault and passes on the unfaulted copy | caught, passed |
| the check passes on a fault marked equivalent | passed |
| the check passes on any other fault | failed |
| the check fails on the unfaulted copy too | failed, because it proves nothing |
| the check times out (600 s) | failed |
| the fault does not build, or its line is gone | failed until the row is marked and a successor drawn |

One line is printed for each row, and the last line is `N passed, M failed`. The exit status is 1 when anything failed. With `--record`, the outcome goes into the status column (`caught`, `not built`, `line gone`). Logs and copies stay in `build/faults/run/`.

## The constraint check

`check_sdc.py` reads the block's SDC in OpenSTA on a stand-in netlist that has the reduced block's ports and a plain and a scan register on each clock, and writes it back with `write_sdc`, so that every figure is compared as the timer holds it. It reads each configuration (full, and reduced with `BLOCK_SIZE=reduced`) through `fft_func.sdc` and `fft_shift.sdc` with a conflicting `SIGNOFF_MODE` (the wrapper must win), through `fft.sdc` with `SIGNOFF_MODE` set as sign-off does, and through `fft.sdc` alone for the flow's own mode. It also reads a copy of `fft.sdc` in a results folder, as the flow does, and requires an unknown mode or size to stop with an error. After each read `fft_mode` must be unset again.

The figures it holds the constraints to:

| Figure | Source |
|---|---|
| periods of each clock, and the shift period | `periods_full.tcl`, `periods_reduced.tcl` |
| clock uncertainty, port budgets in percent of the period, driver and load | `signoff/fft.limits.toml` |
| derates: 0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAM's cell delay | sign-off's rule for a kit with only a typical SRAM view |
| case analysis: scan enable and test mode at 0 (func), scan enable at 1 (shift), none (flow) | the specification, section "Modes, corners and judging" |
| crossings (func and flow): every ordered pair of clocks bounded by the shorter period with `-ignore_clock_latency`, and no hold relation | the block's constraints |
| scan ports false in func, timed on clk_fft in shift and flow, and the D pins of scan flops false in shift | the block's constraints |

The constraints are written at the limits, so the check requires each figure to equal its limit and sees a change in either direction. Periods must also stay within the limits' `period_ns`, and every `set_max_delay` within `max_delay_ns`. The check judges constraints as written and not the paths they match, and it does not hold the crossing bounds to the path-specific bounds of the block document.

Where `signoff/fft_reduced.toml` and the reduced block's placed database (`build/fft_reduced/results/asap7/fft/start/3_3_place_gp.odb` in the original checkout) both exist, `signoff run signoff/fft_reduced.toml --early DB` is run as well and must end in `SIGNOFF PARTIAL`. Otherwise the check prints that sign-off was not run and why.

## The FEC constraint check

`check_fec_sdc.py` does for the FEC block what `check_sdc.py` does for the FFT block, and shares its reading of `write_sdc` output. The stand-in has the reduced block's ports, a plain register on each clock and three scan flops. One chain runs from a falling-edge flop on clk_io through a lockup latch (`bsk_lockup_0`, a DLLx1) and a buffer to a rising-edge flop, with a port buffer at its scan-in and two at its scan-out. A second chain holds one clk_core flop with no buffer, and the scan ports of the last two chains reach no register, as before stitching. Each configuration is read through `fec_func.sdc` and `fec_shift.sdc` with a conflicting `SIGNOFF_MODE`, through `fec.sdc` with `SIGNOFF_MODE` set and alone, and once as a copy in a results folder. An unknown mode or size must stop the read, and after each read `fec_mode` must be unset.

| Figure | Source |
|---|---|
| periods of both clocks, and the shift period, each equal to its limit in every size | `signoff/fec.limits.toml` |
| clock uncertainty, port budgets in percent of the period, driver and load | `signoff/fec.limits.toml` |
| derates: 0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAM's cell delay | as for the FFT block |
| case analysis: scan enable and test mode at 0 (func), scan enable at 1 (shift), none (flow) | the block document, section Constraints |
| stream and reset ports on their own clock, test_mode on clk_core in shift only, scan_en never budgeted | the block document, section Port budgets |
| scan ports on the clock of the register at their end of the chain, through buffers, and on clk_core where they reach none | the block document, section Port budgets |
| crossings (func and flow): clk_io to clk_core bounded by the shorter period, clk_core to clk_io by half the clk_io period, both with `-ignore_clock_latency` and no hold relation | the block document, section Crossings |
| func through its wrapper: the CLK to SI checks of every SDFH and SDFL disabled, and the paths into the lockup latch's D pin false | the block document, section Exceptions |
| shift: no hold from any register, the latch included, into a scan flop's D pin | the block document, section Exceptions |
| flow: no path from scan_en or test_mode | the block document, section Exceptions |

Three more reads of `fec_func.sdc` give the lockup latch a fanout that the functional scope must refuse: a plain flop's D pin beside the scan flop's SI, a buffer on to an output port, and a buffer that reaches no SI pin. Each must stop with an error that names `fec_func_scope` and the latch. Every set_max_delay must also stay within the limits' `max_delay_ns`.

Where `signoff/fec.toml` and the reduced block's stitched database (`build/fec_reduced/results/asap7/fec/tool/3_4_place_resized.odb` in the original checkout) both exist, `signoff run signoff/fec.toml --early DB` is run with the reduced size and must end in `SIGNOFF PARTIAL`. Under the fault runner a missing database fails the check. `make faults` therefore waits for `ci-fec`, whose run through the tree leaves that database in the build folder.

## The swap check

`check_swap.py` synthesizes a small RTL module with Yosys (`dfflibmap` on the RVT Liberty, with the x4 flops barred as in the flow) into five rising-edge flops (one behind an ICGx1), two falling-edge flops, six flops with asynchronous set and reset, one SDFHx1 already in place and a fakeram7_256x32. Each case floorplans it in OpenROAD, gives every instance its own location, orientation and status, sources `tcl/hooks/scan_swap.tcl` as the flow does, and compares the database before and after.

| Case | Expected |
|---|---|
| swap, with the asynchronous flops excluded | DFFHQNx1 to SDFHx1 and DFFLQNx1 to SDFLx1 under the same names, places and nets, SE on the scan-enable net, SI open, everything else untouched, and the summary 7 swapped, 8 scan, 6 excluded, 14 in all |
| scan enable without a net | the hook makes the net on the port; 7, 7, 0, 7 |
| only excluded flops | 0, 0, 6, 6 |
| no flops | 0, 0, 0, 0 |
| flops with no scan master, half of them excluded, one such flop | an error giving the count and naming at most five of them, database untouched |
| unknown scan master, no scan-enable port | an error naming it, database untouched |
| scan master without the flop's QN | an error naming the master, the pin and the flop |
| scan map to a master without SE | an error |

## Tests

`test_faults_mutate.py`, `test_faults_run.py` and `test_faults_checks.py` test the operators, the draw's rules, every verdict of `run.py` on a small repository, and the three checks passing on the repository and failing on a bad input. They run with the other unit tests.

## History of the table

F03 (the library's digest of a block with no instance) escaped
`tests/test_changes_replay.py` on the first run. A test of that digest was
added in `tests/test_changes_digest_empty.py`, and the library group's check
was widened to every `tests/test_changes_*.py` file, for F03 and every later
row.

F13 (the drop's mark of a moved segment, which must drop the segment's
cached count of cells still in place) escaped every `tests/test_drop_*.py`
file on its first run, `test_drop_command.py` included. With the line
deleted, a segment that the balance moves a second time keeps the count from
before its first move, so it can lose a tie on changes that it should win.
No drop case moves a segment twice in such a tie. A test of the count after a
move was added to `tests/test_drop_balance.py`, which is part of the drop
group's check.
