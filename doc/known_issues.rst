Known issues
============

Every bar that is not met, every test that fails, every part not yet built
and every weakness found so far is listed here with its reason. A row leaves
this list only when the test or run that shows the fix exists and passes.

Bars not yet judged
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bar
     - State
   * - All four bars on the full-size FFT block
     - The start is frozen (``runs/2026-12-20-fft-start``). The first
       baseline run and the tool flow were started from it but had not
       reached routing when this commit was made, and the second and third
       baseline runs were not started. No full-size figure of shift hold,
       chain integrity, hold buffers or functional mode exists yet, so none
       of these bars is claimed.
   * - Hold buffers on scan paths, at least 40% fewer than the reference
     - Not judged. After the tree, the stock repair put 2,120 hold buffers
       into the tool flow against 3,132 into baseline1, 32% fewer, but those
       are all hold buffers, functional ones too, before routing
       (``runs/2026-12-20-fft-second-cts``). The scan-path count needs the
       routed runs, and the reorder with real latencies is not built.
   * - Functional mode times SI pins
     - The kit's scan flops have unconditional setup and hold arcs on SI, so
       with scan enable at 0 OpenSTA still times scan hops, and a hop from a
       scan-in port or from another clock's cell stands as a crossing: the
       worst functional setup paths of both flows after the tree end at SI
       pins (``runs/2026-12-20-fft-second-cts``). The functional mode needs a
       false path into SI pins, proved from the Liberty functions as the
       shift mode's cut into D pins is. It was found after the start was
       frozen, and the stage keys make any edit of ``fft.sdc`` a new start,
       so the fix waits for the next start, with the three baseline runs.

Not built yet
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - State
   * - ``basilisk reorder``
     - Specified (Reorder after the tree) but not written. The chain plan,
       ``plan.json`` and the change list already carry what it needs. Until
       it exists the tool flow stitches once, at placement, and the hold
       cost of the specification is not used.
   * - ``basilisk drop``
     - Second release.
   * - The soft-decision FEC decoder test block
     - Second release.
   * - Shift-mode hold repair in the flow
     - Both flows repair hold with one SDC in which scan enable and test
       mode are free, so every scan hop inside one clock is repaired. A hop
       between clocks (lockup latch to the next cell) is not timed for hold
       in that SDC, because the functional crossings carry a hold false path;
       the lockup latch gives it half a shift period of margin instead.
       Whether shift hold closes is judged after routing in the shift mode.
   * - Rerun noise and the reference run
     - The rule that picks the reference among the three baseline runs is
       fixed in the specification (Baseline runs and the reference), but the
       runs themselves are not done.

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

Test blocks and CI
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Issue
     - Reason and consequence
   * - The reduced FFT configuration has about 10,600 cells
     - The brief asks for a few thousand. Each lane keeps its own delay
       lines, window RAM and reorder RAM so that every feature stays, and
       LOG2N of 5 would save only 2,000 cells.
   * - The reduced configuration is not near its clock limit, nor at 65%
     - It serves CI only. Its clk_fft period (1,600 ps) leaves about 10% of
       slack after placement and its core is sized for 50% utilization, so
       that repair and detailed routing stay short in CI. At 1,360 ps and
       70% its detailed routing alone took 36 minutes
       (``runs/2026-12-20-reduced-tool``).
   * - CI takes longer than twenty minutes
     - The reduced block's flow from synthesis to routing takes most of it,
       detailed routing above all; the unit and black-box tests run beside
       it. The time of the last CI run is in its record.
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
