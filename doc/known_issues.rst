Known issues
============

Every bar that is not met, every test that fails, every part not yet built
and every weakness found so far is listed here with its reason. A row leaves
this list only when the test or run that shows the fix exists and passes.

Bars not met or not yet judged
------------------------------

From the frozen start of commit f60bce6 (``runs/2026-12-21-fft-start``),
the tool flow, baseline2 and baseline3 are routed and judged
(``runs/2026-12-21-fft-frozen-runs``). Baseline1 stopped in global
routing, so the noise band comes from two runs and every bar below that
needs it is provisional. Baseline3 is the reference.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bar
     - State
   * - Shift-mode hold, zero violations after routing
     - Met by the tool run at both corners: +42.6 ps at the slow and
       +8.7 ps at the fast corner, the output ports included, and
       ``holdcheck`` finds a hold check on each of the 6,122 scan endpoints
       with no violation. Baseline2 closes it too (+38.2 and +8.9 ps).
   * - Hold buffers on scan paths, at least 40% fewer than the reference
     - Met, provisionally: 1,007 against baseline3's 2,589 (61% fewer;
       baseline2 has 2,595). The reference can still change when baseline1
       is judged.
   * - Functional setup, hold and DRC within the rerun noise
     - Provisional, with a two-run noise band. Slow-corner setup is
       within it (-196.3 ps against baseline3's -195.0 ps, spread 15.5 ps),
       DRC and router violations are 0 in every run, and functional hold
       is 5.3 ps worse at the slow and 5.0 ps worse at the fast corner,
       0.2 ps beyond the spread of 5.1 and 4.8 ps, so it is not met as the
       figures stand. The output port out_data[10] misses setup by 4.3 ps;
       baseline3 misses at out_data[7] by 3.5 ps and baseline2 passes by
       0.6 ps. The fast-corner setup WNS
       reads 0 ps on lockup latch bsk_lockup_2_1, which borrows time and
       whose output reaches only an SI pin that functional mode does not
       check (see Weaknesses found); the next endpoint has +110.5 ps
       against baseline2's +100.2 ps. The earlier starts' 30 to 50 ps
       setup loss of the tool flow after the post-tree repair did not come
       back from the frozen start, where it entered that repair 20 to 45 ps
       ahead of the baselines and left it within their spread.
   * - Cell area within 2% of the reference, equivalence
     - Met, provisionally: 7,010.7 um2 against baseline3's 7,117.1 um2
       (-1.5%); equiv passes on every run with scan enable and test mode
       at 0.
   * - Chain integrity
     - Met by the tool run: 24 chains of 253 to 254 cells with 4 lockup
       latches, the trace equal to SCANDEF and the chain report, and the
       shift simulation of the routed netlist bit-exact over 508 cycles.
   * - Sign-off's electrical check
     - The tool run and baseline2 miss the slew limit at one scan-out
       buffer at the slow corner (baseline3 passes): the tool run at bsk_scan_out_23/A (0.3221 ns against
       0.32), baseline2 at stock_scan_out_buf_10/Y (0.3413 ns). The tool's
       buffer stood at its port, 80 um from the chain's last cell, so the
       wire hung on that flop's functional output. The stitch now places a
       new scan-out buffer beside the last cell (specification, Ports); no
       full-size run has it yet.
   * - Sign-off's grid, ir, power, antenna and lvs groups
     - Not run on any routed full-size block. The judge runs timing,
       placement, routing, drc, equiv and crossings.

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
       reference) and ``flow/compare.py`` applies it; ``--baselines`` judges
       against fewer runs, provisionally. From the frozen start baseline2
       and baseline3 are judged. A full-size detailed route took 1 h 30 on seven
       threads and up to 15.7 GB, so two routes fit this machine at once.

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
   * - Baseline1 of the frozen start stops in global routing
     - After the global-route repair's 236 hold buffers, the incremental
       route left congestion and the stock script stopped with GRT-0116.
       A rerun of the stage with that one call allowed to leave congestion
       stopped at the next incremental route, and a second with all three
       incremental routes allowed to stopped at the parasitics estimate
       (EST-0005, no global route to estimate from), so the failure
       repeats. Where the overflow lies is not known, since no run wrote a
       congestion report or a database. Baseline2 and baseline3 and the tool flow
       passed the same step (``runs/2026-12-21-fft-frozen-runs``). The
       next step is a rerun that writes the database with the congestion
       allowed, to find the overflow, and then a decision, recorded, on
       whether baseline1 is routed from there or replaced by a fourth seed.
   * - The stock stitch can end a chain on a synchronizer's first stage
     - Baseline2 and baseline3 of the frozen start end a chain (on
       scan_out[21] and scan_out[22]) on u_in_fifo.write_gray_meta[0], the first stage of a two-flop
       synchronizer, and sign-off's crossings check fails it. The method
       orders each bucket by nearest neighbour and knows no fixed segments.
   * - The stock stitch's scan-out buffer misses the slew limit
     - ``stock_scan_out_buf_8`` (BUFx2) drives its port at 0.336 ns, above
       the 0.32 ns limit, at the slow corner in both modes, so baseline1
       fails sign-off's electrical check (``runs/2026-12-20-fft-baseline1``).
       The flow's repair left it over the limit. Baseline2 of the frozen
       start fails the same way at ``stock_scan_out_buf_10`` (0.3413 ns).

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
   * - Full-size detailed routing needs about 16 GB and an hour and a half
     - The tool flow and baseline2 of the frozen start took 5,415 and
       5,388 s on seven threads each, at 15.4 and 15.7 GB, so no more than
       two full-size routes fit this machine's 48 GB. On the reduced block
       a probe (``runs/2026-12-21-router-probe``) found about 40% of the
       router's first pass in windows reached by several short clock
       roots, each carrying the tree's double-spacing rule, and 15% in the
       platform's track grids above M7. The reduced configuration now
       removes both before routing (``tcl/hooks/pre_detail_route.tcl``),
       which halved its route. The full-size settings, which all four
       runs share, do not use the hook, because the runs from the frozen
       start had begun without it. The full block has 104 root nets with a
       rule, 66 of them spanning less than 20 um; what the hook would gain
       there is not measured, and nor is its effect on timing.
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
       (``runs/2026-12-20-reduced-signoff``). On the full block it is the
       fast corner's functional setup WNS of the routed tool run (0 ps at
       bsk_lockup_2_1, +110.5 ps at the next endpoint), so the comparison
       with the baselines reads it as a loss of 100 ps. The latch's output
       reaches only an SI pin, whose checks functional mode disables, so a
       false path to the lockup latches' D pins in functional mode would
       be exact; it needs the structural proof that every latch of the
       block is a lockup on a scan hop, and is not made yet.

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
   * - CI time depends on the machine's load
     - CI passed in 892 s on commit 9b1376d beside a full-size route at low
       priority, and in 1,276 to 1,361 s before the reduced block's router
       hook (``runs/2026-12-21-ci``). It has not been timed on an idle
       machine since the hook. The reduced block's detailed route is still
       the largest single step (332 s).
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
       buffers a hop needs (25 um each, 15 ps each). With it the routed
       full block had 1,007 hold buffers on scan paths against baseline2's
       2,595 (``runs/2026-12-21-fft-frozen-runs``); other weights were not
       tried at full size.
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
       its errors near the repair's margin: from the frozen start the
       model left 366 hops short of hold where the timer, after the change
       list, counted 557 (``runs/2026-12-21-fft-frozen-runs``; 543 from the
       start of commit aadd0ee), though the median error of the new hops
       was 1.65 ps at the slow corner. A margin on the
       model's side, or a second pass on the timer's own slacks, is not
       tried.
