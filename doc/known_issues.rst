Known issues
============

Every bar that is not met, every test that fails, every part not yet built
and every weakness found so far is listed here with its reason. A row leaves
this list only when the test or run that shows the fix exists and passes.

Bars not met or not yet judged
------------------------------

The full-size start is frozen at commit f60bce6 (``runs/2026-12-21-fft-start``)
and no run from it has been made, so every full-size bar waits for the three
baselines and the tool flow from it. The figures below come from the two
earlier starts (``runs/2026-12-20-fft-baseline1``, ``runs/2026-12-21-fft-tool``
and ``runs/2026-12-21-fft-baselines-aadd0ee``) and decide nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bar
     - State
   * - Shift-mode hold, zero violations after routing
     - Not judged from the frozen start. In the first start both flows
       missed it at scan-out ports (tool: 85.3 ps, baseline1: 95.6 ps);
       in the start of commit aadd0ee both routed baselines met it at every
       port and register, but at the cost of the functional fault below.
   * - Hold buffers on scan paths, at least 40% fewer than the reference
     - Not judged. From the first start, without the reorder, the tool flow
       had 1,774 against baseline1's 2,735 (35.1% fewer). From the start of
       commit aadd0ee the tool flow with the reorder inserted 1,519 hold
       buffers in its two repairs against 3,398 to 3,420 in the three
       baselines (55% fewer in all, functional ones included); the routed
       baselines had 2,859 and 2,943 on scan paths, and the tool run was
       not routed.
   * - Functional setup, hold and DRC within the rerun noise
     - Not judged. In the first start the tool flow's slow-corner setup WNS
       was -230.5 ps against baseline1's -142.6 ps on the same rotator
       path. From the start of commit aadd0ee the three baselines left the
       post-tree repair at -172 to -193 ps and the tool flow at -227 ps
       (placement parasitics), and the routed baselines read -193.0 and
       -204.3 ps at sign-off on the rotator, with their scan-out ports
       failing as described under Flow and start. The tool flow loses about
       30 to 50 ps here in both starts; the cause is not found.
   * - Cell area within 2% of the reference, equivalence
     - Not judged against a reference. In the first start the tool flow's
       cell area was 1.0% below baseline1's; equiv passed in every judged
       run with scan enable and test mode at 0.
   * - Chain integrity
     - Met on the full block from the first start (without the reorder):
       24 chains of 253 to 254 cells, none above 260, the trace equal to
       SCANDEF and the chain report, and the shift simulation of the routed
       netlist bit-exact. With the reorder it is shown on the reduced block
       only.

Not built yet
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - State
   * - ``basilisk drop``
     - Second release.
   * - The soft-decision FEC decoder test block
     - Second release.
   * - Shift-mode hold repair across clocks in the flow
     - Both flows repair hold with one SDC in which scan enable and test
       mode are free, so every scan hop inside one clock is repaired, and
       the scan ports are budgeted on the clock at their end of the chain.
       A hop between clocks (lockup latch to the next cell) is not timed for
       hold in that SDC, because the functional crossings carry a hold false
       path; the lockup latch gives it half a shift period of margin
       instead.
   * - Rerun noise and the reference run
     - The rule is fixed in the specification (Baseline runs and the
       reference) and ``flow/compare.py`` applies it. No baseline from the
       frozen start exists yet. A full-size detailed route took 2 h 03 on
       seven threads and 16.4 GB, so two routes fit this machine at once,
       and the four runs take two rounds.

Baseline
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Issue
     - Reason and consequence
   * - ``execute_dft_plan`` takes no ASAP7 scan cell
     - OpenROAD's DFT reads scan cells from Liberty ``test_cell`` groups,
       which the kit's SDFH and SDFL lack, so it reports DFT-0007 ("is not a
       scan cell") for every flop and stitches nothing. The baseline uses
       ``tcl/hooks/stitch_stock.tcl``, a copy of its documented method:
       buckets by clock and edge, ceil(bits / max_length) chains per bucket
       filled in name order, nearest-neighbour order from the lower-left
       cell, chains to ports in name order, no lockup latches.
   * - The stock method cannot meet the plan's chain lengths
     - Each clock and edge gets chains of its own. At full size, with five
       buckets and 24 ports, the maximum length must be raised from 260 to
       283 for the chains to fit the ports, and the chains then hold 64 to
       283 cells. The reduced configuration, with five buckets and four
       ports, has no baseline at all.
   * - The stock stitch's scan-out buffer misses the slew limit
     - ``stock_scan_out_buf_8`` (BUFx2) drives its port at 0.336 ns, above
       the 0.32 ns limit, at the slow corner in both modes, so baseline1
       fails sign-off's electrical check (``runs/2026-12-20-fft-baseline1``).
       The flow's repair left it over the limit.

Flow and start
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Issue
     - Reason and consequence
   * - Shift hold at scan-out ports, and the scan ports' budget clock
     - With every scan port budgeted on clk_fft, a chain that ended on a
       clk_adc or clk_host cell crossed clocks into its port, and the flow's
       repair never saw its shift hold: baseline1 of the first start missed
       it at three ports by up to 95.6 ps (``runs/2026-12-20-fft-baseline1``).
       The start of commit aadd0ee added hold budgets against every clock,
       moved by the difference of mean arrivals, and setup false paths on
       the scan ports in the flow's mode. Its repair then closed shift hold
       at the ports, but put about 800 ps of slow-corner delay on a port
       whose chain ends on clk_host, and the functional mode's crossing
       bound into that port fails by about 600 ps (placement parasitics,
       after the tree, ``runs/2026-12-21-fft-baselines-aadd0ee``). The
       constraints now budget each scan port on the clock of the register
       at its end of the chain, in every mode, which needs a third start;
       it is not built yet.
   * - Row slivers beside the SRAMs reached no ground strap
     - The first start left 4 um rows between the right-hand SRAMs' halos
       and the core edge, and sign-off's grid check failed connected/VSS
       on their fill and end caps. The second start cuts rows to the
       placement halo, and ``check_power_grid`` finds every VSS and VDD
       shape connected after detailed placement. Sign-off's grid check
       after routing has not been run on it yet.
   * - The SRAMs stay on the stock clock tree's macro tree
     - The kit notes for the stock flow report that moving the SRAMs'
       clock pins onto the register tree after the tree is built, with the
       clock wire setting, halved the hold buffers on another block. The
       frozen settings use the wire setting only; the move was not tried
       here. Both flows share the tree, and the SRAMs are on no chain, so
       the scan-path figures do not depend on it, but both flows may carry
       more functional hold buffers into and out of the SRAMs than the best
       stock setting would.
   * - Full-size detailed routing needs about 16 GB and two hours
     - Baseline1 and baseline2 of the start of commit aadd0ee each took
       2 h 03 on seven threads, at 15.9 and 16.4 GB, so no more than two
       full-size routes fit this machine's 48 GB. The router is slow on the
       reduced block too (792 s for 4,947 cells). The platform's power grid
       joins its M1 and M2 followpins with vias all along every row, which
       was the first suspect: on the reduced block, removing those vias
       (156,267 V1 shapes down to 9,327) shortened the router's first pass
       only from 12 min 6 s to 11 min 4 s on three threads, with the same
       violations, so the cause lies elsewhere and is not found.
   * - The reduced parameters shared the file of the full start's settings
     - The smaller reduced block (commit 4b113b0) changed the first full
       start's content key, though not a line that the full size reads.
       The flow settings are now split: ``config.mk`` holds what the start
       reads, ``size_full.mk`` and ``size_reduced.mk`` the sizes, and
       ``variant.mk`` the stages after the start, each keyed on its own.
   * - A lockup latch reads as zero functional setup slack
     - In functional mode the path into a lockup latch's D pin is timed,
       and the latch borrows time, so its slack reads exactly 0. On a block
       whose functional paths all meet, that hides the real margin
       (``runs/2026-12-20-reduced-signoff``); on the full block the real
       WNS is negative and shows.

Test blocks and CI
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Issue
     - Reason and consequence
   * - The reduced configuration is not near its clock limit, nor at 65%
     - It serves CI only. Its clk_fft period (1,600 ps) leaves 8.3% of slack
       after placement and its core is sized for 50% utilization, so that
       repair and detailed routing stay short in CI. At 1,360 ps and 70% the
       earlier, larger configuration's detailed routing alone took 36
       minutes (``runs/2026-12-20-reduced-tool``).
   * - CI takes about 23 minutes
     - On this machine alone it passed in 1,361 s, over the twenty minutes
       it aims at. The reduced block's flow takes most of it, and detailed
       routing most of the flow (792 s of 1,250 s), even at 4,947 cells: the
       router's time follows the die, which the three SRAMs and their halos
       set. The unit and black-box tests run beside it
       (``runs/2026-12-20-ci-small-reduced``).
   * - The full block's critical path is a single-cycle complex multiply
     - The twiddle rotator is not pipelined, so clk_fft runs at 2.5 ns at
       the slow RVT corner. The block is still near its own limit (the start
       is 8.2% short), which is what the bars need, but it is slower than a
       production FFT of this size would be.
   * - No four-state simulation of the block
     - The bench runs in Verilator, which is two-state, so a flop left out
       of reset would not show there.
   * - signoff's function group is not run on the block
     - The bench reads vectors that ``tests/cases/fft/bench/run.sh``
       generates into the build folder, which signoff's own bench runs do
       not make. The bench is run by ``run.sh`` in CI instead; coverage,
       mutants and gate simulation of the block are not judged.

Weaknesses found
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Weakness
     - Where it shows
   * - 2-opt and Or-opt can settle in a local optimum that crosses a macro
       more often than needed; longer moves (3-opt) are not made
     - Ordering; no test shows a case where this costs wire
   * - The obstacle router's corner table grows with the square of the
       number of obstacle corners
     - Fine for 12 SRAMs; not measured with hundreds of hard blockages
   * - A crash inside OpenROAD exits with its signal, not the code 3 that
       the specification gives an internal error
     - Any command; documented in the specification's exit codes
   * - The placement picture draws straight lines between consecutive
       cells, not the routed or estimated paths around macros
     - ``flow/picture.py``
   * - The reorder's buffer weights are set from the kit and the block's
       mean hop, not from a judged run
     - A first cost, linear at 2 um per ps of shortfall, priced the many
       hops that are short by a few picoseconds at a few microns, though the
       repair buffers each of them; on the reduced block it left 80 hold
       buffers on scan paths against 104 without the reorder
       (``runs/2026-12-21-reorder-development``). The cost now counts the
       buffers a hop needs (25 um each, 15 ps each), but no full-size run
       with it has been routed and judged.
   * - The reorder prices every hop as a plain wire, so on a database
       that hold repair has already buffered it takes the buffers out
     - Run by hand on the first full start's tool database after the
       post-tree repair, it found 1,211 hops behind buffers, moved 4,571 SI
       pins and removed 1,499 buffers, leaving 473 hops short of hold by
       the timer where there had been 2. The flow runs it before that
       repair, where no scan hop was buffered on either block.
   * - OpenROAD 26Q2's Python ``Timing.getPinArrival`` gives the late
       arrival for early and late alike
     - The reorder reads its arrivals from the timer's pin properties in
       Tcl instead. ``holdcheck`` uses it only to see that an arrival
       exists, which is unaffected.
   * - The reorder's hop model is optimistic on the hops it picks
     - The moves favour the hops that the fitted model judges best, and so
       its errors near the repair's margin: from the start of commit
       aadd0ee the model left 366 hops short of hold where the timer,
       after the change list, counted 543
       (``runs/2026-12-21-fft-baselines-aadd0ee``), though the median
       error of the new hops was 1.5 ps at the slow corner. A margin on the
       model's side, or a second pass on the timer's own slacks, is not
       tried.
