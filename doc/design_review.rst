Design review
=============

The plan was broken by working concrete cases through it. Each row gives the
failing case, its severity, the fix that is now in the specification, and the
test or run that covers it. A row names a test or run only once it exists and
passes; until then it says what is missing.

Shift clocks below run in phase with period T, rising at 0 and falling at
T/2.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A rising-edge cell feeds a falling-edge cell on a mixed chain. A DHL
       passes the bit of the same cycle, so the chain shifts L-1 cycles for L
       cells; a DLL opens exactly at the capture edge and races it.
     - high
     - Every falling class precedes every rising class in a mixed chain. The
       latch is open during the half period that ends at the receiver's
       capture edge. Rise to fall never occurs, and segments that hold or
       force one are an error.
     - ``tests/test_lockup_table.py`` (every edge pair and the refused one),
       ``tests/blackbox/test_edge_classes.py`` (order, latches, refused
       segment), ``tests/test_shiftsim_bench.py`` (a chain with both latch
       types shifts; a wrong latch fails)
   * - A DLL hung on an inverted leaf clock net opens from 0 to T/2, so the
       next cell gets the bit a cycle late. STA and a trace that counts
       cells both miss it.
     - high
     - The latch type follows the required open phase and the phase of the
       actual net, again at every re-hang. The trace counts shift cycles from
       edges and latch phases.
     - ``tests/blackbox/test_edge_classes.py``: cells behind the inverter
       join the falling class, the latch on that net is the other type, and
       the trace counts the extra cycle of a wrong latch
   * - With only DFFHQx4 barred, Yosys maps every falling-edge flop to
       DFFLQx4, which has no scan twin, and every check still passes on
       chains with no falling edge.
     - high
     - DFFHQx4 and DFFLQx4 are in DONT_USE_CELLS on make's command line. The
       swap fails unless every flop has a scan master or a written exclusion,
       and compares flop counts.
     - ``tests/test_flow_scan_swap.py`` (the swap stops on DFFLQx4), and the
       full start's figures in ``runs/2026-12-20-fft-start``: 64 clk_adc and
       65 clk_host falling-edge scan cells
   * - The reorder's hold penalty starts at zero slack while the repair
       buffers every hop below its margin, so hops with 8 to 37 ps of skew
       cost nothing and still get buffers.
     - high
     - The penalty uses the repair's hold margin, early launch and late
       capture with CRPR and derates, and its delay model is checked against
       report_checks.
     - ``tests/blackbox/test_reorder.py`` (hops short of hold under the
       20 ps margin fall on a skewed tree, the check of the delay model
       stops a poor fit); ``runs/2026-12-21-reorder-development``
   * - The hold-buffer count counts buffered hops, not buffers. Three buffers
       in series before one SI count as one, and a real 75% cut reads as
       37.5%.
     - high
     - Walk back from every SI, lockup input and scan-out port through added
       buffers and delay cells, and count each one whose whole fanout reaches
       only scan inputs. Totals are checked against the repair log.
     - ``tests/test_holdbuf_count.py`` (three buffers in series count three,
       a shared functional buffer counts none);
       ``runs/2026-12-20-fft-baseline1`` (2,735 on scan paths within the
       3,399 of the repair logs); ``runs/2026-12-21-fft-frozen-runs``
       (baseline2 2,595 within 3,397, baseline3 2,589 within 3,384);
       ``runs/2026-12-21-fft-noise-band`` (baseline4 2,635 within 3,397, the
       tool flow 928 within 1,726); ``runs/2026-12-21-release-1.0`` (the
       release's tool flow 925 within 1,694)
   * - Rerun noise from OR_SEED alone measures only detailed routing, so the
       functional bar passes or fails on noise.
     - high
     - The noise is the spread over three complete baseline runs that differ
       in the stock stitch's chain-to-port assignment and in OR_SEED.
     - ``tests/test_flow_compare.py`` (the spread and the bar at its edge);
       ``runs/2026-12-21-fft-noise-band`` (baseline2, baseline3 and
       baseline4 of the frozen start routed and judged; baseline1 stopped in
       global routing and is kept as a recorded failure). The release run
       shows that the stock repair's own spread can exceed this band
       (``runs/2026-12-21-release-1.0``), which the known issues list.
   * - A reorder move empties a one-cell class run, leaving a DHL and a DLL
       in series, which act as a flop and add a shift cycle.
     - medium
     - The reorder moves cells only inside a class run and keeps the first
       and the last element of every run, so no run is emptied and every
       latch keeps its launching and receiving cell.
     - ``tests/blackbox/test_reorder.py`` (chains keep their cells, ports,
       class runs, lockups and run ends; the trace passes after replay)
   * - A synchronizer's first stage ends a class run or a chain, so in
       functional mode it drives a lockup or a scan-out port, which breaks
       the crossings rule.
     - medium
     - Synchronizer stages are found from the plan and by structure, and no
       stage but the last may end a class run or a chain.
     - ``tests/blackbox/test_synchronizer.py``; ``runs/2026-12-21-fft-tool``
       (sign-off crossings, 6 of 6)
   * - The clock period was set on the routed baseline, where each probe is a
       full run and the band is narrower than the run-to-run change.
     - medium
     - The WNS band applies to the frozen start at the slow corner after
       global placement.
     - ``runs/2026-12-21-release-1.0``: -211.1 ps at 2.5 ns, 8.4%, on the
       start that reproduced the frozen one byte for byte
   * - The usual clock-gate mapping ties the ICG's SE low, so a tool that
       stops on every gate not driven by a test port stops on every gated
       flop.
     - medium
     - The tool connects a constant SE to the test-mode port as a recorded
       change. Only an SE driven by logic, or a dont-touch gate, is an error.
     - ``tests/blackbox/test_clock_gate.py``; ``runs/2026-12-21-fft-tool``
       (sign-off equiv with scan enable and test mode at 0, 6 of 6)
   * - With the platform's 10 um halos, twelve SRAMs do not fit a core sized
       by a utilization that counts them.
     - low
     - Utilization is standard-cell area over the core left free by the
       macros and their halos, with halos chosen for the block.
     - ``runs/2026-12-21-release-1.0``: 63.1% with 6 x 4 um halos

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With test mode held at 1 by case analysis, OpenSTA passes no rising
       edge through the ICGs, so 500 gated flops have no capture clock,
       their SI hold checks vanish, and sign-off reports zero violations.
     - high
     - The shift mode leaves test mode free, in the flow and at sign-off, so
       gated flops keep their clock. ``basilisk holdcheck`` fails if any
       chained SI pin or lockup input lacks a hold check at either corner.
     - ``tests/test_holdcheck_command.py``: a gated bank timed with test
       mode at 1 fails naming its SI pins, and passes with test mode free;
       ``runs/2026-12-21-fft-frozen-runs`` (the routed tool run: 6,122 scan
       endpoints, every one with a hold check at both corners)
   * - The order s1, x, s2 is legal when only the end of a class run is
       ruled out, so a long scan wire can load a synchronizer's metastable
       node, and MTBF falls by orders of magnitude while every check passes.
     - medium
     - The stages of every synchronizer form one fixed segment in stage
       order, so the only scan load on any stage but the last is the next
       stage's SI pin.
     - ``tests/blackbox/test_synchronizer.py`` (the first stage drives only
       the second stage's SI and D) and ``tests/test_extract_segments.py``
       (stages joined by buffers or inverters become one segment)
   * - Three baseline runs are made but the reference is not fixed, so the
       40% bar passes or fails with the choice between the best, the mean and
       the worst run.
     - medium
     - Before any run, the reference is fixed as the run with the fewest
       hold buffers on scan paths among those that close shift hold, ties to
       the better functional WNS. The spread of the three runs is only the
       functional noise allowance.
     - the rule is in the specification and ``tests/test_flow_compare.py``
       applies it; baseline2, baseline3 and baseline4 of the frozen start
       close shift hold, and baseline3 is the reference
       (``runs/2026-12-21-fft-noise-band``)
   * - The start's WNS window is measured before the scan swap, on plain
       flops, so the real start with scan multiplexers can fall outside the
       window and above the planned utilization.
     - medium
     - The swap runs in the floorplan stage, before global placement, and the
       period, WNS window and utilization are set on that scan-cell
       database.
     - ``runs/2026-12-21-release-1.0`` (the swap's log line, 6,094 flops
       swapped, and the figures measured on the scan cells)

Review of the netlist drop
--------------------------

The drop was reviewed from the requirements and the specification alone,
before any of it was built. We worked the drops of the specification's
examples through the text and recomputed every count of the drop report:
two renames that swap names in chain_5 (with both map lines, 6,094 cells in
place and 2 renamed; with one line, 1 removed and 1 added), the loss of the
cell that launches ``bsk_lockup_2_1`` or of the one it feeds (F = 6,093,
q = 253, r = 21, T = 1, the latch kept), the loss of clk_host:fall (T = 63,
two latches removed and one added) and the arrival of clk_dbg:rise (T = 19
against a least of 0), three cells lost from chain_15 (T = 3), an added
synchronizer with new stages or with an old first stage (T = 1 against a
least of 0), and a renamed cell placed 150 microns away (a cycle of three
moves priced at 75 microns against a saving near 280). These agree with the
text, apart from the rows below. Every fix is now in the specification's
section Netlist drop or its error table. The in-memory tests build chains
shaped like the FFT block's released ones (24 chains of 254, chain_2 and
chain_15 of 253, chain_2 with its five runs) on a synthetic placement, and
the end-to-end tests use the small case ``tests/cases/small/drop``. The
black-box tests in ``tests/blackbox/test_drop.py`` were written from the
specification alone, on the small ``drop_*`` cases, and every drop that they
run is replayed, traced and recounted from its tables. They are named below
beside the unit tests where they pass.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A new fixed segment runs from clk_adc:fall to clk_fft:rise. The end of
       chain_2's clk_adc:fall run meets the placing rule (its entry run ends
       there and its exit run may begin there as a new one), but the
       segment's clk_fft:rise cell then feeds the clk_host:fall run. That is
       a rise-to-fall change, which no latch can serve, so the drop builds a
       chain that shifts a cycle short or stops on a legal input.
     - medium
     - Every gap, for placing, balance and improvement alike, must leave
       every falling run of its chain ahead of every rising run. The segment
       goes between chain_2's clk_host:fall and clk_adc:rise runs, or at the
       start of a clk_fft:rise chain.
     - ``tests/test_drop_report.py`` (a clk_a:fall to clk_a:rise segment
       beside a clk_a:fall and a clk_b:fall run goes between the falling
       and rising runs, one latch per class change) and
       ``tests/test_drop_command.py`` (the same on the small case, replayed
       and traced); black-box ``test_class_changing_segment_keeps_falling_runs_first``
       and ``test_replay_and_trace[cross]`` (the segment behind the clk_b
       falling run, clk_a:fall left in two runs, replayed and traced), and
       ``test_split_class_runs_pass_and_rise_to_fall_fails`` (the chain
       checks refuse the faulty gap). The stitch from nothing stops on the
       same input, which the known issues list as the stitch's fault with a
       segment that changes class beside another falling class
   * - The dont-touch cells ``u_bist/state_reg_0`` to ``_3`` form a
       hand-stitched run, and the new netlist ties the SI pin of the first.
       It leaves the chains, but ``state_reg_1`` is still driven by the cell
       it followed, so by the text it stays in place, behind a cell that no
       chain holds, and its chain breaks there.
     - medium
     - A dont-touch cell is stitched only behind a scan cell that the new
       design stitches. A tied head takes the whole run out as "dont-touch,
       not stitched", as the stitch's extraction does, and an SI pin driven
       by logic or by an unstitched flop stops the drop (new row in the
       error table). The database that the drop reads may hold these
       hand-stitched SI connections.
     - ``tests/test_drop_command.py``: the small case ties the head of a
       hand-stitched pair, both cells are removed as "dont-touch, not
       stitched" and the trace and shift simulation pass; with the head
       behind an excluded flop the drop exits with code 2 and names both.
       Black-box ``test_tied_head_takes_the_hand_stitched_run_out`` and
       ``test_replay_and_trace[keep-tied]`` (the same on ``drop_keep``, the
       SI pins left as they were) and
       ``test_bad_segment_in_a_drop[dont-touch-behind-excluded]``
   * - On chain_9 the improvement moves an in-place cell x past an added
       cell only. It pays 25 microns and counts one move, but x still stands
       in order among the cells in place, so the report lists nothing. Moved
       past its in-place neighbour n instead, x and n tie for the common
       subsequence, and the report may name n as moved by the improvement.
       A synchronizer's first stage that is picked up and put back is in
       place and not listed, so the k of its chain, and the least number of
       balance moves, cannot be recomputed from the report.
     - medium
     - The common subsequence keeps most cells that no step moved, then the
       cells earliest in the released order. A move is priced as the report
       judges place. The cells table lists every cell that a step moved,
       also when it ends in place, with its steps, and every count is
       defined from the tables.
     - every in-memory drop in ``tests/test_drop_*.py`` recomputes each
       count of the report from its tables, the worked examples included;
       ``tests/test_drop_report.py`` has a relocation by the improvement
       past untouched neighbours (the relocated cell is the move), and
       checks the place rule for a cell moved past an added cell only
       (still in place), but not through an improvement move. Black-box
       ``test_report_counts`` recomputes every count, the cells in place
       and the chains table of each small drop from the chains and the
       rename map, ``test_free_moves_straighten_the_swap`` has a relocation
       by the improvement, and ``tests/blackbox/test_drop_checks.py`` shows
       the recount refusing a neighbour named as the move, the later of two
       moved cells kept in place and a set in place that is not the largest.
       No drop yet makes an improvement move past an added cell only, which
       the known issues keep open as the drop's move past an added cell
   * - With q = 4 and r = 0, a chain of six cells in three segments of two
       beside two chains of three gives T = 2. No transfer lowers T by its
       segment's length, yet one lowers it by one, so the text neither
       chooses a transfer nor stops. Read as a stop, the drop refuses chains
       that three moved cells would balance.
     - low
     - A transfer that lowers T by its full length is taken first, and
       otherwise one that lowers T at all. The drop stops only when no
       transfer lowers T, naming the chain with the most cells.
     - ``tests/test_drop_balance.py``: this case balances after three
       cells, and six cells in segments of two on two chains stop the drop
       with the sizing error that exits with code 2. Black-box
       ``test_segments_longer_than_the_steps_still_balance`` (two fixed
       pairs and a new pair on one chain beside two short chains, balanced
       after three cells with a least of 0)
   * - ``cfg_shadow`` is in both test plans, and the new pattern leaves out
       ``shadow_reg_1_``, which is still a scan cell. The text stops the
       drop, but the error table named only removals and renames, so the
       drop could carry the segment without that cell and without a message.
     - low
     - A match that the new segment does not list, or lists out of order,
       stops the drop whatever the cause, and the error table says so.
     - ``tests/test_drop_command.py`` (exit code 2, the message names the
       segment and the cell, no output) and ``tests/test_drop_match.py``;
       black-box ``test_bad_segment_in_a_drop`` with the cell left out of
       the new pattern, lost, excluded, made a buffer or listed out of
       order
   * - ``scan_out[3]`` is driven by the flow's buffer from a tie cell. The
       stitch keeps that buffer at the port and moves its input to the
       chain, while the drop's text placed it beside the chain's last cell,
       so one netlist gives a different change list after a drop.
     - low
     - A scan-out buffer that the drop makes is placed beside the last cell,
       and the flow's own buffer stays where it is, as in the stitch.
     - ``tests/test_drop_command.py``: the small case's ``scan_out[1]``
       keeps the flow's buffer, whose input moves to the chain; black-box
       ``test_flow_scan_out_buffer_stays_where_it_is`` (the buffer keeps its
       place and its input moves to the chain's last cell)
   * - When clk_host:fall vanishes, q = 251 and r = 5. Chain_15 (253 cells)
       lowers T whether it gives one cell or two, yet the example said it
       gives two.
     - low
     - The example says one or two, as the wire decides which five chains
       end with 252.
     - ``tests/test_drop_examples.py`` checks T = 63, five chains of 252
       and nineteen of 251, all 63 cells on chain_2, and the latches;
       black-box ``test_vanished_class_leaves_one_new_latch`` does the same
       on a small mixed chain (two latches removed, one added, T = 1). The
       full block's figures need a drop of the full block, which the known
       issues keep open with the drop in the flow


Review of the timer rounds
--------------------------

The timer rounds were reviewed from the requirements and the specification
alone, with the change to the specification beside them, by working the
cases below through the method as written. The method was changed before the
full-size runs wherever the row says so.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A new pair whose SI pin has no hold check after a round's change list,
       or whose worst hold path starts elsewhere, stopped the run with exit
       code 2 after a clean first timing, and a path from elsewhere would
       have been kept as the pair's slack.
     - high
     - Exit code 2 stays for the current hops of the first timing. A new
       pair that cannot be timed counts as short with a slack so low that no
       later order keeps it, stays out of the fit and the median check, and
       the summary names it on a warning line.
     - Not covered by a test: no small case makes such a pair. The full-size
       runs' summaries show no such warning (``runs/2026-12-23-rounds-full-size``).
   * - With every hop short at a corner, every order has the same count of
       short hops, and a rank by that count keeps the earliest order and
       loses any cut in buffers.
     - high
     - Orders rank by the repair buffers that their timed slacks ask for,
       then by hops short, then by scan wire. The stitched order is round 0,
       can be written, and meets its bound by definition.
     - ``tests/test_reorder_rounds.py``
       (``test_orders_rank_by_buffers_then_short_hops_then_wire``,
       ``test_timer_buffers_count_ceil_of_the_worse_shortfall``); black-box
       ``test_written_round_ranks_best``
   * - An allowance drawn from the previous round alone swings from round
       to round, and round 1, which nearly always misses its bound, ended the
       run with exit code 2 when no later round beat it.
     - high
     - The allowance is pooled over every pair timed for the first time and
       never falls. The rounds end when nothing moves, when a round does not
       rank above the best while the best meets its bound, or after four. A
       written order above its bound gets a warning and exit code 0, since
       its count is the timer's own.
     - ``test_allowance_keeps_a_timed_order_against_new_pairs``; black-box
       ``test_rounds_stop_once_the_best_meets_its_bound`` and
       ``test_warning_when_the_written_order_misses_its_bound``
   * - Class runs of two or three units, and hops inside fixed segments,
       can never change but entered the first round's rate and median
       sample.
     - low
     - The first round's rate and the median sample are taken over hops
       that the moves can change, in runs of four units or more.
     - ``test_changeable_hops_are_those_between_units_of_long_runs``,
       ``test_runs_of_four_units_count_and_runs_of_three_do_not``,
       ``test_short_runs_and_fixed_segments_never_change``,
       ``test_first_round_rate_counts_changeable_plain_hops_the_fit_calls_safe``
   * - The tail bound took the rate from the previous round alone, with no
       allowance for the error of the rate itself and no tolerance when the
       rate or the number of pairs was zero.
     - medium
     - The rate is (k + 1) / (n + 2) over every pair called safe before, and
       the bound's spread adds the variance of the rate, drawn from n pairs.
     - ``test_tail_bound_follows_the_formula``,
       ``test_tail_bound_is_never_below_the_model_count``
   * - Later rounds time a handful of pairs picked for their predicted
       slack, so a median check there reads the choice, and a second miss
       stopped the run.
     - medium
     - The check is made in the first round, and once more in the second
       after a miss there. The fit is made again after every round over
       every plain pair timed so far, and the allowance is taken from each
       pair's error against the fit that predicted it.
     - Black-box ``test_margin_of_35_ps_times_several_rounds`` runs four
       rounds; the full-size summaries print the first round's check
   * - ``S`` named both the larger shortfall and the setup weight.
     - low
     - The setup weight is ``G``.
     - The specification
   * - The undo of a replayed list was not specified, and a take-back that
       left the netlist changed would go unnoticed.
     - medium
     - The change-list section gives ``-keep_undo`` and
       ``basilisk::take_back``. A replay, dry or not, is refused while a kept
       list stands, and the next list's ``begin`` line checks the digest.
     - ``tests/test_changes_take_back.py`` (every test); black-box
       ``test_written_order_times_as_reported`` compares the kept
       processes' count with a fresh timing
   * - With a SPEF, the nets that a change list alters have no extracted
       parasitics, so a pair's slack depends on which nets the round touched,
       and four rounds read the SDC eight times.
     - medium
     - The specification says so and gives the cost. The flow gives no SPEF
       to the reorder.
     - Not covered: listed in the known issues
   * - A setup-critical cell below the 10% line may not lengthen its hop at
       all, one just above it may take any detour that the buffer weight
       pays for, and a block where every cell is critical barely reorders.
     - medium
     - Not changed. The summary gives the number of setup-critical cells.
       A length budget from each cell's slack is not built.
     - Not covered: listed in the known issues
   * - The 1 ps/um given for the wire's delay is the hop fit's slope, which
       is mostly the driver's clock-to-output, and the default of ``G`` had
       no derivation.
     - low
     - The specification says what the default does (half the detour to
       save a buffer) and that it is a choice.
     - The specification
   * - A pair's slack was claimed to be independent of the order round it,
       which needs a repair buffer on the hop to go with the pair.
     - low
     - A repair buffer is kept exactly when its pair is kept, which the
       specification now says.
     - ``test_written_order_times_as_reported`` and
       ``test_stitched_order_times_as_reported`` (a fresh timing gives the
       written round's figures exactly)


Review of the isolation buffers
-------------------------------

The isolation buffers were reviewed in the same way, from the requirements,
the specification and its change. The full-size runs of commit 14f6f35 were
already under way, so the rows say which fixes came after them.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A hop into a dont-touch cell got a buffer, which moves a
       hand-stitched SI pin that the stitch refuses to move and the trace
       checks.
     - high
     - No isolation buffer into a dont-touch cell (commit 5bfce8d, after
       the FFT and FEC runs, which have no dont-touch cells).
     - The reduced FFT block's CI run, whose hand-stitched segment the trace
       checks on the routed database
   * - The first timing times the current hops without their isolation
       buffers, so a current critical hop over the length keeps an
       unbuffered, pessimistic slack until a round times it, and round 0
       is ranked on it.
     - medium
     - Not changed. The error is on the safe side for hold, since a buffer
       only adds delay.
     - Not covered: listed in the known issues
   * - An untimed isolated pair is costed as a plain wire, and orders are
       ranked on repair buffers without the isolation buffers, which the
       hold-buffer bar counts.
     - low
     - Not changed. The full-size blocks get 0 to 4 such buffers.
     - The full-size runs' summaries (``runs/2026-12-23-rounds-full-size``)
   * - A block where most cells are setup-critical could get many buffers
       against the 2% area bar.
     - medium
     - Not changed; the summary gives the number of buffers.
     - Not covered: listed in the known issues
   * - A critical last cell of a chain drives the scan-out port's buffer
       over any distance, and the rule covers only hops between two scan
       cells.
     - low
     - Not changed.
     - Not covered: listed in the known issues
   * - The chain plan, SCANDEF and the chain report do not name the
       isolation buffers.
     - low
     - As for repair's buffers on scan nets, the trace and the shift
       simulation pass through them, and a netlist drop reads the database
       from before the reorder.
     - The trace and shift simulation of the routed full-size FEC block
       (``runs/2026-12-23-rounds-full-size``)
   * - The count's bound grew by the isolation buffers, which cannot hide
       an overcount, but a walk that skipped them would go unseen.
     - low
     - Not changed: the walk has no rule for names.
     - ``tests/test_holdbuf_isolation.py``
   * - Length alone decides, though the gain depends on the driver's own
       load; placement on the driver's site leaves the distance to the
       legalizer.
     - low
     - Not changed.
     - Not covered: listed in the known issues
   * - ``L`` named two other things in the specification.
     - low
     - The length is ``L_iso``, and the numbering of the buffers is defined.
     - The specification

Review of the longer moves and the median check's stop rule
-----------------------------------------------------------

The reorder's Or-opt moves were given stretches of up to 32 segments, and a
second miss of the median check was turned from an error into the end of
the rounds. Both were reviewed from the requirements, the specification
and the change, with the cases worked by hand and on small random
instances of the ordering. The full-size tool flows of commit 52c24ff were
already under way, so the rows say which fixes came after them. The
stretch itself is tested in ``tests/test_order_stretch.py``, and planted
fault F26 lies in the moves.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The second check could be skipped and read as a pass: round 1
       misses and the rounds end before round 2, round 2 moves nothing, or
       round 2 makes no new pair that the timer timed, which left the check
       empty and the summary saying there was no new hop to check.
     - medium
     - A first round without a timed new pair asks for the second check,
       an empty second check is not a pass, and each of the three endings
       gives a warning with the rounds, corners, sample sizes and errors
       (commit 057782d, after the full-size runs, whose first checks
       passed).
     - ``tests/blackbox/test_reorder_model_miss.py`` (a second miss); the
       other two endings are not covered by a test. On that test's case the
       round that missed ties the best round on buffers and short hops and
       stays within its bound, so writing round 1 whatever its rank, or
       going on after the second miss, is not told apart there
   * - After the change the new-pair check can no longer fail a run, so it
       reads as a check that cannot fail.
     - medium
     - The specification calls it a stop rule and says why: the timer has
       timed every order that the rounds rank, so a bad model costs the
       search its later rounds and not the written order its figures. The
       fit over the current hops in the first timing still fails the run.
     - ``tests/blackbox/test_reorder_model_miss.py``; the first fit's
       error by the existing error tests
   * - The specification gave 371 and 372 for one count.
     - medium
     - 372 hops were short by the timer; one lies inside a fixed segment,
       and the other 371 had a safe driver in their own class run.
     - The specification
   * - The ordering time grows linearly with the stretch and more where
       many hops are short, because the neighbour search prunes on the
       move's saving, which a buffer weight makes large; the table did not
       say what its seconds cover.
     - low
     - The specification says both, and that the seconds are the whole
       reorder's ordering time over its rounds.
     - The full-size runs' summaries give the ordering time
   * - "Every order that a round ranks has been timed in full" does not
       hold for the stitched order, which may be written with isolation
       buffers that were timed without them; the warning called a sample
       of new hops all of the round's new hops.
     - low
     - Both reworded; a buffer only adds delay to a hop.
     - The specification and the summary text
