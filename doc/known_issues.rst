Known issues
============

Every bar that is not met, every test that fails, every part not yet built
and every weakness found so far is listed here with its reason. A row leaves
this list only when the test or run that shows the fix exists and passes.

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
   * - The stock method cannot meet a plan with fewer ports than buckets
     - Each clock and edge gets chains of its own, so the reduced
       configuration, with five buckets and four ports, has no baseline.
       At full size the maximum length is raised until the chains fit the
       24 ports, and the hook prints the length it used.

Test blocks
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Issue
     - Reason and consequence
   * - The reduced FFT configuration has about 10,600 cells
     - The brief asks for a few thousand. Each lane keeps its own delay
       lines, window RAM and reorder RAM so that every feature stays, and
       LOG2N of 5 would save only 2,000 cells. CI takes longer for it.
   * - The reduced configuration is not near its clock limit, nor at 65%
     - It serves CI only. Its clk_fft period (1,600 ps) leaves about 10% of
       slack after placement and its core is sized for 50% utilization, so
       that repair and detailed routing stay short in CI. At 1,360 ps and
       70% its detailed routing alone took 36 minutes
       (``runs/2026-12-20-reduced-tool``).
   * - No four-state simulation of the block
     - The bench runs in Verilator, which is two-state, so a flop left out
       of reset would not show there.
