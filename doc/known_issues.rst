Known issues
============

Every bar that is not met, every test that fails, every part not yet built
and every weakness found so far is listed here with its reason. A row leaves
this list only when the test or run that shows the fix exists and passes.

Bars not met or not yet judged
------------------------------

At this commit the FFT block of both revisions has new RTL and new starts
(the window-enable mend, ``runs/2026-12-24-fft-starts``), and the comparison
leaves out of the noise band every baseline whose last hold repair gave up or
that leaves a functional violation that the reference does not have. Each
block's tool run and baselines were routed and judged on those starts
(``runs/2026-12-24-full-bands``, ``runs/2026-12-25-bands``): revision 2 and
the FFT block against full bands, the FEC block against its reference
alone. The rows below are the misses
of those runs and of the earlier ones, what the current rule does to the
earlier bands, what sign-off still fails, and what has not been judged.
Release 1.0's full-size runs (``runs/2026-12-21-release-1.0``) had baseline3
as the reference and the band from baseline2 to baseline4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - State
   * - Functional setup TNS and violating endpoints in release 1.0's tool run
     - Missed in release 1.0's run (-8.421 ns and 68 endpoints against the
       reference's -7.607 ns and 65, noise 0.282 ns and 2), on the 32
       ``data_out`` registers of ``u_core.g_stage[3].g_rotator`` whose
       position registers the stock repair did not split. The tool flow of
       commit 14f6f35, with the timer rounds, meets both (-7.671 ns and 63,
       ``runs/2026-12-23-rounds-full-size``), and so does that of commit
       a5a5301, with the longer moves (-7.650 ns and 65,
       ``runs/2026-12-23-longer-moves-fft``); release 1.0's figures stand
       for release 1.0.
   * - Functional setup TNS and violating endpoints in the FEC block's
       full-size tool run
     - Missed by the tool run of commit a5a5301: -105.73 ns and 1,485 endpoints
       at the slow corner against the reference's -62.05 ns and 1,292
       (noise 38.13 ns and 130 from baseline3 and baseline4, judged in its
       build folder; 39.33 ns and 130 with baseline2's earlier figure). The
       timer-rounds run of commit 14f6f35 met the TNS (-99.91 ns) and
       missed the endpoints (1,488, ``runs/2026-12-23-rounds-full-size``);
       the second release's run missed both (-106.85 ns, 1,500). The gap to
       the reference comes from its clock tree: the tool run, baseline2 and
       baseline3 get nearly the same stock tree and enter the post-tree
       repair within 1.2 ns of each other, while baseline4's tree clocks
       four of the eight ACS groups 36 to 52 ps later and enters it 32 ns
       better (``runs/2026-12-23-fec-reference-tree``). The gap to baseline2
       and baseline3 comes from the stock repair after global routing, which
       works through the violating endpoints worst first and stops on its
       TNS fix-rate rule: in the tool run it stopped on the 45th of 1,519,
       while the first SRAM address or enable pin ranked 140th, so the reset
       cone that feeds those pins kept its synthesis sizes; in baseline2 such
       a pin ranked 33rd, one resize there gained 2.2 ns, and the repair
       went on (``runs/2026-12-23-fec-grt-repair``). The tool run's SRAM
       paths entered that repair 20 ps better than baseline2's, which is
       what put them out of its reach. The isolation buffers of commit
       14f6f35 on the plan's fixed-segment hops were the one attempt so far
       (``runs/2026-12-22-functional-causes``); the run of commit a5a5301
       changed the reorder for the hops short of hold and is not counted as
       one. Both causes lie in stock steps after the tool's, which the bars
       keep as the baselines run them, and no cause within the stitch or the
       reorder has been found for a second attempt.
   * - Slow-corner slew in revision 2's tool run
     - Missed: one pin over the limit where the reference (baseline4) and
       the band (baseline2, baseline4, baseline5) have none. The SI pin of
       ``u_core.g_stage[1].u_stage.g_lane[0].u_delay.g_sram.address[3]``
       sees 0.3288 ns against 0.32 ns in both modes. Its driver is the QN of
       an SDFHx1 delay-line flop 106.6 um of routed wire away, which also
       drives functional logic, and the reorder buffers such a hop only when
       the driving cell is setup-critical (the weakness below). Every other
       bar of revision 2 is met (``runs/2026-12-24-full-bands``).
   * - The FEC block's functional bars at this commit
     - Not met. Baseline4, the reference, is the only one of the block's
       eight distinct baselines that gives noise, so the bars are judged
       against it with no noise (the noise band's row below). The tool run
       misses slow-corner setup WNS (-144.7 ps against -109.2 ps), TNS
       (-103.63 ns against -62.05 ns) and violating endpoints (1,454 against 1,292), and
       fast-corner hold WNS (+21.1 ps against +25.3 ps, with no hold
       violation), and meets every other bar, the hold-buffer bar with 152
       against 984 (``runs/2026-12-24-full-bands``). The setup gap has the
       cause in the first row. The hold gap lies on the survivor SRAMs'
       inputs: the tool run's five worst fast-corner hold paths in sign-off's
       report end on SRAM inputs at +21.1 to +24.8 ps, just above the
       repair's 20 ps margin, with the SRAM clock behind the stock macro
       tree's delay buffers, while baseline4's five worst end on registers
       at +25.3 to +26.0 ps (``runs/2026-12-25-bands``). Why baseline4's
       SRAM inputs end with more slack was not traced. ``flow/compare.py``
       does not know whether a distinct seed is left, so on this block it
       still reports that the band is short and calls the functional bars
       provisional; under the specification's rule (Baseline runs and the
       reference) these verdicts are final.
   * - Clock slew at the typical corner in the FFT tool run
     - Sign-off's clocks check fails on one clock pin of 6,099 in both
       modes: ``taps[300]`` of the stage-3 delay line's first lane sees
       68.6 ps against the limit of 60 ps at the typical corner
       (``runs/2026-12-24-mend-runs``), and no FFT baseline fails the check.
       The stock tree builder put that flop on a leaf whose BUFx24 stands
       about 80 um above it, with 12 sinks over 104 um and 127.4 um of wire
       (``runs/2026-12-24-full-bands``). Both flows build the tree with the
       same settings, so this is the builder's clustering on the tool flow's
       placement; neither the reorder nor the repairs rebuild the leaves.
   * - The FEC block's noise band is its reference alone
     - Baseline2 and baseline3 leave fast-corner hold violations on 12 and
       20 ``wd_in`` pins of the survivor SRAMs (worst -17.2 and -28.5 ps)
       that baseline4, the reference, closes (``runs/2026-12-22-fec-full``),
       and baseline1 and baseline5 to baseline8 end their last hold repair
       with ``RSZ-0064`` on the first survivor SRAM's inputs (the stock hold
       repair's row under Baseline), so none of the seven gives noise. The
       block's eight scan ports give it eight chain-to-port assignments and
       ``OR_SEED`` reaches only the detailed router, so these eight are every
       distinct baseline that the recipe gives, and all eight have been run.
       Under the specification's rule (Baseline runs and the reference) the
       band is baseline4 alone. A band of one run has no spread, so the FEC
       block's functional bars allow the tool run no difference from
       baseline4 at all.
   * - The FEC block's earlier functional verdicts
     - Superseded. The FEC tables of release 2, the timer rounds and the
       longer moves took every functional band from baseline2 to baseline4,
       so from two runs that the current rule leaves out, and their misses of
       the setup TNS and violating-endpoint bars (the first row above) and
       their met bars alike were judged against a band that no longer
       stands.
   * - Functional hold WNS at the fast corner in revision 2's tool run
     - Missed in the second release's run (+12.6 ps against +15.5 ps, noise
       2.3 ps) on a delay-line hop that scan does not touch. The tool run of
       commit 5bfce8d meets it (+14.8 ps) and every other bar
       (``runs/2026-12-23-rounds-full-size``); the earlier figure stands for
       the second release.
   * - The three-run noise band understates the stock repair's spread
     - The three baselines' sign-off setup TNS lies within 0.282 ns, while
       the flow's post-tree repair alone ends 1.7 ns apart across the same
       runs and the two tool runs (``runs/2026-12-21-release-1.0``). A single
       tool run can therefore miss or meet the TNS bar by the repair's
       chance alone. The specification's bar is unchanged.
   * - Sign-off's verdict on the full block
     - FAIL in every run, on slow-corner functional setup (-189.1 ps in the
       release's tool run, -195.0 to -210.4 ps in the baselines), which the
       start was set to miss and no flow closes. The tool run also misses
       output setup at three ports by 9.8 ps in all (worst out_data[7],
       -6.8 ps), and baseline3 at out_data[7] by 3.5 ps.
   * - Fanout in the functional bar
     - Not judged. Neither the kit's Liberty files (``default_fanout_load``
       only) nor the FFT block's SDCs set a fanout limit, so sign-off's
       electrical check has no fanout item and ``flow/compare.py`` says so
       in place of a count. Slew and capacitance are judged.
   * - Sign-off's coverage and mutants groups
     - Not run at full size. Design, bench, gatesim, power, ir, macros, grid,
       lvs and structure were run on the tool run and on baseline3; antenna
       does not apply to the kit.

Not tested yet
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - State
   * - The drop's move past an added cell
     - The rule that such a move leaves a cell in place, and so costs
       nothing, is tested on the report's place rule alone. The placing puts
       an added cell where the move never pays, so no small drop makes it.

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
     - The incremental global route after the global-route repair reports
       overflow (GRT-0116) in every rerun. Its layer table shows M4 to M6
       demands that exceed a complete route's by whole multiples of 65,536,
       which reads as wrapped usage counters in the router, and three real
       M2 GCells one track over, on one setup-repair net's new guide. A
       complete global route of the same database has no overflow
       (``runs/2026-12-21-fft-noise-band``). The stock flow is not changed
       around it: baseline1 is a recorded failure, and baseline4 takes its
       place in the noise band. ``make baselines`` still runs it and goes on
       past its error.
   * - Revision 2's baseline3 stops in global routing
     - Its incremental global route after the repair reports congestion
       (``[ERROR GRT-0116]``, after 403 hold buffers), as the FFT block's
       baseline1 does (``runs/2026-12-24-full-bands``). It is a recorded
       failure: ``make baselines BLOCK=fft_r2`` runs it and goes on past its
       error, and baseline5 takes its place in the noise band. Its layer
       table was not read.
   * - The stock hold repair gives up on the FEC block's SRAM write-data pins
     - Baseline5, baseline6, baseline7 and baseline8 end their repair after
       global routing with ``RSZ-0064``, the repair's own table ending at
       -46.7, -50.1, -42.9 and -42.0 ps on write-data pins of the first
       survivor SRAM, and
       baseline1's repair, which found 140 endpoints with hold violations,
       gives up at -54.3 ps on an address pin of the same SRAM
       (``runs/2026-12-24-full-bands``, ``runs/2026-12-25-bands``). Routed
       and judged, baseline5 to baseline8 each leave 3 to 16 fast-corner
       hold violations on that SRAM's write-data pins at sign-off (worst
       -7.2 to -18.3 ps), in both modes, so none closes shift hold
       (``runs/2026-12-25-bands``). In baseline1's global-routed database,
       timed again with placement parasitics, the worst pin,
       ``addr_in[7]``, misses hold by 99.3 ps at the fast corner, where the
       SRAM's clock arrives 225.4 ps after that of the launching register,
       and has 85.9 ps of setup slack at the slow corner on its path from
       the ``rst_core`` port. A delay at the pin that meets the repair's
       20 ps hold margin would fail setup, so the repair, which keeps setup,
       gives up; the SRAM's Liberty view asks 50 ps of hold on its inputs.
       The same was not measured on the other seeds. The floorplan is frozen
       with the block and is not changed around it, so the FEC block's band
       is its reference alone (the noise band's row above).
   * - The stock stitch can end a chain on a synchronizer's first stage
     - Baseline2, baseline3 and baseline4 of the frozen start end a chain (on
       scan_out[21], scan_out[22] and scan_out[23]) on u_in_fifo.write_gray_meta[0], the first stage of a two-flop
       synchronizer, and sign-off's crossings check fails it. The method
       orders each bucket by nearest neighbour and knows no fixed segments.
   * - The stock stitch's scan-out buffer misses the slew limit
     - ``stock_scan_out_buf_8`` (BUFx2) drives its port at 0.336 ns, above
       the 0.32 ns limit, at the slow corner in both modes, so baseline1
       fails sign-off's electrical check (``runs/2026-12-20-fft-baseline1``).
       The flow's repair left it over the limit. Baseline2 of the frozen
       start fails the same way at ``stock_scan_out_buf_10`` (0.3413 ns),
       and four of the five FFT baselines of the current start miss it too:
       baseline2 at ``stock_scan_out_buf_8`` (0.3317 ns), baseline4 and
       baseline5 at ``stock_scan_out_buf_11`` (0.3381 and 0.3574 ns) and
       baseline6 at ``stock_scan_out_buf_14`` (0.3301 ns)
       (``runs/2026-12-24-full-bands``, ``runs/2026-12-25-bands``).
       Baseline5, the reference, is one of them, so the FFT block's slow
       slew bar would let a tool run leave two pins over the limit (the
       reference's one and the band's spread of one); the judged tool run
       leaves none.
   * - The stock flow leaves test mode unread
     - The stock method ties the clock gates' test enable, so test_mode
       drives nothing and sign-off's structure check fails baseline2,
       baseline3 and baseline4 on an unread input
       (``runs/2026-12-21-fft-noise-band``). The tool run connects it and
       passes.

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
   * - clk_host output ports miss their budget at the FFT block's starts
     - After global placement 13 of revision 2's 84 clk_host output ports
       miss their output budget, the worst (``out_data[25]``) by 29.3 ps,
       and 6 of the first revision's 68 by up to 5.5 ps
       (``runs/2026-12-24-fft-starts``). The I/O placer puts the
       ``out_data`` pins up to tens of micrometres from their falling-edge
       bank. The starts are frozen with them, so sign-off after routing may
       fail these ports in every flow. Revision 2's first start missed 40 of
       80, the worst ``status[2]`` by 58.6 ps.
   * - The reduced parameters shared the file of the full start's settings
     - The smaller reduced block (commit 4b113b0) changed the first full
       start's content key, though not a line that the full size reads.
       The flow settings are now split: ``config.mk`` holds what the start
       reads, ``size_full.mk`` and ``size_reduced.mk`` the sizes, and
       ``variant.mk`` the stages after the start, each keyed on its own.
   * - Shift-mode hold repair across clocks in the flow
     - Both flows repair hold with one SDC in which scan enable and test
       mode are free, so every scan hop inside one clock is repaired, and
       the scan ports are budgeted on the clock at their end of the chain.
       A hop between clocks (lockup latch to the next cell) is not timed for
       hold in that SDC, because the functional crossings carry a hold false
       path; the lockup latch gives it half a shift period of margin
       instead.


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
   * - CI takes about half an hour beside full-size runs, not twenty minutes
     - With the reduced FEC block and revision 2 beside the FFT block, CI
       passed on commit d77725e in 1,655 s and on commit 774e33f in 1,839 s,
       on five cores for the three flows, at load averages of 18 to 35 and
       about 20 on 15 cores (``runs/2026-12-22-ci``). On the same machine
       with nothing else running it passed on commit 82df869 in 691 s, with
       ten cores for the flows, which ``.ci/run`` now takes from the load
       (five to twelve). The FFT block's own flow is the whole
       length: 553 s for its start, of which the macro placer takes 220 s,
       and 680 s in detailed routing on four threads. Everything else ends
       more than ten minutes earlier. On twelve cores and the FFT block
       alone, CI took 892 to 1,302 s (``runs/2026-12-21-ci``). CI has not
       been timed on an idle machine with the three blocks.
   * - The netlist drop at full size runs outside CI only
     - The stitch hook runs the drop when the block's
       settings name a released chain plan, and the reduced FFT block's
       revision 2 went through the tool flow that way, with the trace and
       the shift simulation passing on the routed result
       (``runs/2026-12-21-fft-r2-drop``). The command's black-box tests,
       written from the specification alone, pass on the small ``drop_*``
       cases. The full-size revision 2 was dropped from release 1.0's
       chains, routed, judged and compared with three baselines
       (``runs/2026-12-22-release-2-runs``). CI runs the reduced revision 2 with the drop through its
       tree and checks it there, but does not route it. The released files
       are build files of revision 1's run, so that run must exist in the
       same build folder (or ``RELEASED_RUN`` names a kept copy), and CI
       starts the drop only when revision 1's reduced run has its tree.
   * - The FFT block's revision 2: what its runs leave open
     - Revision 2 (``tests/cases/fft_r2``) is simulated at both sizes and
       its full-size start is frozen (``runs/2026-12-21-fft-r2-start``), with
       the first revision's settings and test plans by link. The reduced
       block is stitched with its plan, and the full-size plan passes the
       stitch's dry run on the start. The reduced block also passes the tool
       flow with the drop from revision 1's chains, the trace and the shift
       simulation (``runs/2026-12-21-fft-r2-drop``). Its full-size start was
       made again from a clean checkout, byte for byte the frozen one, and
       its tool flow and three baselines are routed, judged and compared
       (``runs/2026-12-22-release-2-runs``, and the row among the bars
       above).
       Sign-off has its own configuration, with the reset agents' new names
       in the crossing list. Revision 2's testbench is the first revision's
       with ``status`` connected at the top and compared at every rising edge
       of ``clk_host`` with a model of the two counts. A run fails unless
       both counts moved, and in the resets test unless ``rst_host`` cleared
       one. Sign-off's design and bench checks pass on the RTL with either
       size's settings, and the bench check fails on a copy whose ``status``
       swaps the two counts. Sign-off's gatesim fails on the routed reduced
       block, because sign-off builds the bench once with the design's
       default parameters, which are the full size, while the reduced
       netlists have narrower ports and one lane (the first symptom is a
       window write to the second lane that the netlist counts as rejected).
       Building the bench with the reduced sizes would override the design's
       parameters, which the design check forbids. Outside sign-off, with
       the reduced sizes and no override (a netlist has no parameters), the
       bench passes all four tests with seeds 1 and 2 on the reduced
       synthesized and routed netlists with sign-off's cell models, from
       three random starts and from all ones. Gatesim at full size
       passes on the routed tool run and on baseline3
       (``runs/2026-12-22-release-2-runs``); coverage and mutants have not
       been run on revision 2. The frame count's wrap at 256 is not reached by any test.
   * - The FEC block runs through its tree only in CI
     - Its RTL, bench, constraints, test plans and flow
       settings are written and its full-size start is frozen
       (``runs/2026-12-21-fec-start``). The reduced block passes the tool
       flow with the trace, the shift simulation and holdcheck on the routed
       result (``runs/2026-12-22-ci``). CI runs it through its tree only.
       Its full-size baselines and tool flow have been started from a clean
       checkout with the start reproduced byte for byte, routed, judged and
       compared (``runs/2026-12-22-fec-full``): every bar is met but the
       slow corner's setup TNS and violating endpoints, in the rows above.
   * - CI routes only the FFT block
     - Revision 2 and the FEC block stop after their trees in CI, so their
       routing, holdcheck and the shift simulation of their routed netlists
       run outside it. Each route would be as long as the FFT block's or
       longer: the reduced FEC block's detailed routing took 2,805 s on two
       threads under the same kind of load. Both blocks pass all of
       ``flow/ci_flow.py``, holdcheck included, on their routed results
       outside CI (``runs/2026-12-22-ci``).
   * - The full block's critical path is a single-cycle complex multiply
     - The twiddle rotator is not pipelined, so clk_fft runs at 2.375 ns at
       the slow RVT corner (2.56 ns in revision 2). The block is still near
       its own limit (the start is 8.5% short, revision 2's 6.1%,
       ``runs/2026-12-24-fft-starts``), which is what the bars need, but it
       is slower than a production FFT of this size would be.
   * - A start's setup WNS moves further than the 5 to 10% window is wide
     - The one flop of the window-enable mend moved the first revision's
       start from -211.1 to -64.0 ps at 2.5 ns, and revision 2's from -141.4
       to -256.4 ps, on rotator paths that the mend does not touch
       (``runs/2026-12-24-fft-starts``). The placer's spread on those paths
       is wider than the window, so the periods were set again, each
       revision's on its own, and any later change to the RTL or to the
       start's settings may need the same.
   * - The FEC start is at 67.4% utilization, not 65%
     - ``flow/run.py`` sizes every core with a 7% allowance for growth
       during placement, measured on the reduced FFT block. The FEC block
       grows by about 11%, mostly through the buffers that timing-driven
       placement puts on the ACS array's wide fanout, and the halos do not
       change the ratio (``runs/2026-12-21-fec-start``). A per-block
       allowance needs a change to ``flow/run.py``, which keys the FFT
       block's full-size runs.
   * - The reduced FEC block runs at its full size's clk_core period
     - Sign-off's limits hold every configuration to the specification's
       1.21 ns, so the reduced block has only 2.9% of setup slack after
       placement, where the reduced FFT block has 8.3%. Its tool flow took
       1,118 s on four threads beside three full-size routes, 679 s of it
       in detailed routing.
   * - No four-state simulation of the block
     - The bench runs in Verilator, which is two-state, so a flop left out
       of reset would not show there.
   * - signoff's coverage and mutants groups are not run on the block
     - The bench now builds in sign-off's own runs: it takes the DUT's
       default (full) parameters, checks a bit-exact copy of the model inside
       it, and has a workload run at the block's periods. On baseline3 of
       the frozen start, design, bench, gatesim, power and ir pass
       (``runs/2026-12-21-fft-noise-band``). Coverage and mutants have not
       been run.
   * - The resets test fails at full size with 16 frames
     - ``run.sh full resets`` with 16 frames counts 16 port accesses after
       the six resets, below its floor of 18, and passes with the script's
       default of 40 frames. The test is not among design.json's runs.
   * - The drop's planted faults are checked without ``test_drop_command.py``
     - The command's tests take about 100 s on their own, so the drop
       group's check runs the other drop tests (about 30 s). A planted
       fault in the mark of a moved segment, which must drop the balance's
       cached count of cells still in place, passed every drop test, the
       command's included. The count is now tested directly, but no drop
       case moves a segment twice in a tie on changes, so the tie-break is
       covered only by that test and not by a whole drop.

Faults in files that key the full-size runs
-------------------------------------------

The floorplan stage of the start is keyed on ``tcl/hooks/scan_swap.tcl`` and
``flow/plan_tcl.py``, and the FFT block's full-size runs also on
``flow/run.py``. Changing any of them would build the frozen starts again.
Both FFT starts were built again for the window-enable mend, which asked for
no other change, so the faults below stay until a change that may rebuild
every start mends them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Reason and consequence
   * - The scan swap swaps an excluded flop whose master has a scan twin
     - The swap looks a flop's master up in the plan's ``[[cells.scan]]``
       map before it looks at the exclusions, so only an excluded flop
       without a map entry is left as it is. An excluded flop with one is
       made a scan cell, which the engine then keeps off the chains as the
       plan asks, with its SI pin unconnected and its SE pin on the
       scan-enable port, so in shift mode it captures a floating input. The
       swap counts it as swapped and not as excluded. The specification's
       example of an exclusion, a synchronizer's first stage kept
       functional, needs the flop to stay a plain flop, so the swap must
       check the exclusions first. The stock stitch takes every SDF cell,
       so in the baseline such a flop would even be stitched. Neither FFT
       plan excludes a flop, so no run so far is affected.
   * - The swap matches exclude patterns by other rules than the engine
     - In a plan pattern only ``*`` is a wildcard, and the engine takes every
       other character as itself. The swap matches exclude patterns with
       Tcl's ``string match``, where ``?``, brackets and backslashes are
       special, and ``flow/plan_tcl.py``, which hands the plan to the hooks,
       refuses any string with a backslash. An exclusion written with
       Yosys's escaped names (``u_in_fifo.write_gray_meta\[0\]$_DFF_P_``)
       therefore stops the floorplan stage, and a pattern with ``?`` can
       match other flops in the swap than in the engine. Until the fix, the
       user guide asks for exclude patterns of ``*`` and plain characters
       only.
   * - Revision 2's start is keyed on its own folder only
     - ``flow/run.py`` keys a block's synthesis on the files under its own
       ``tests/cases`` folder. Revision 2 also reads, through its file list
       and its included settings, the first revision's unchanged RTL,
       ``config.mk`` and constraints (``fft.sdc`` among them, which also reads
       revision 2's own periods), so a change to them would leave revision
       2's start up to date in a build folder that already holds it. The
       starts of the window-enable mend were built in an empty build folder,
       so no run is affected. A fix needs ``flow/run.py`` to key the files
       that a file list names and the settings that a configuration
       includes.

Weaknesses found
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Weakness
     - Where it shows
   * - A long scan hop on an x1 output gets no buffer unless its cell is setup-critical
     - The reorder puts an isolation buffer only on a hop longer than 10 um
       from a setup-critical cell. Revision 2's tool run kept a 106.6 um hop
       from the QN of an SDFHx1 delay-line flop that also drives functional
       logic, and sign-off reads 0.3288 ns of slew at its SI pin against
       0.32 ns at the slow corner, which misses the slew bar
       (``runs/2026-12-24-full-bands``). The hop model prices hold, not
       slew, and the flow's repair after global routing did not buffer the
       net. The post-tree reorder made that hop (the drop's order had a
       short one there); it cut the hops longer than 50 um from 88 in the
       drop's order to 28, measured on the routed placement, but sets no
       bound on any one hop's length.
   * - Revision 2's testbench is a copy of the first revision's
     - Sign-off's design check forbids a bench that reads a second design,
       so ``fft_r2_tb.sv`` repeats the first revision's bench (about 420
       lines in one run) with ``status`` and its count model added.
       ``tests/test_fft_r2_bench.py`` fails when a line of the first bench
       is lost or changed in the copy, so a fix to one bench has to be made
       in both by hand.
   * - OpenROAD 26Q2's hold repair reports only its last pass
     - ``repair_timing`` restarts its buffer count at each new hold pass,
       and its closing ``RSZ-0032`` line counts the last pass only: on the
       full-size FEC block the post-tree repair's line read 110 and 2 where
       the databases gained 1,327 and 848 hold buffers
       (``runs/2026-12-22-fec-full``). ``count-hold-buffers`` therefore
       bounds its count by the larger of the logs' sum and the buffers named
       ``hold*`` that the netlist gained after stitching. That bound rests on
       the repair's naming. The "hold buffers inserted" figures of the
       earlier FFT records are the logs' lines and were not checked against
       their databases, which are gone. On revision 2's four runs the two
       agree (1,610 to 3,386).
   * - The reorder runs for three to four minutes on the full block, most
       of it reading the SDC, against the aim of a few minutes per block
     - In the release run it took 411.4 s, of which 389.5 s were spent in
       the timer's OpenROAD processes, beside three flows. Timing every step
       of those processes (``runs/2026-12-22-reorder-time``) showed that
       reading the SDC takes 160 to 170 s of each one's 190 to 200 s, because
       every port budget of ``fft.sdc`` calls ``at_mean_arrival``, which
       walks the clock paths of every register (52 calls in the shift mode,
       51 in the functional mode). The Liberty takes 4 s, the database under
       1 s, the parasitics 5 s, the full timing update 11 to 16 s and the
       queries 1 to 6 s. The check of the new hops read everything again in
       two new processes. It now runs in the two shift-mode processes, which
       stay open for it and take 26 s instead of 150 to 200 s, with every
       timer answer and output unchanged. The reorder then took 219 s on the
       release run's inputs at a load average of 20, the first timing being
       168 s of it, and its largest timer process 954 MB (917 MB in the
       release run). Taking ``at_mean_arrival`` once for each clock in
       ``fft.sdc`` gives the same constraints (``write_sdc`` is equal line
       for line) and reads in 18 s, which would bring the reorder to about
       100 s. It is not made because ``fft.sdc`` keys the frozen start and
       every stage of both flows. ``fec.sdc`` is built the same way. The
       stitch took 17.1 s and 549 MB.
   * - The reorder's timer estimates placement parasitics before it
       propagates the clocks
     - The estimate gives the nets of an ideal clock no parasitics, so a
       shift-mode SDC that leaves its clocks ideal is timed without clock
       wire. The FFT and FEC SDCs propagate every clock while they are read
       (``at_mean_arrival`` does so once ``clock_tree_built`` is set), so
       their figures are not affected. The small black-box case's SDC is, and
       propagating before the estimate would change its figures, so the
       order is kept until it can be changed with its tests
       (``runs/2026-12-22-reorder-time``).
   * - The partition keeps only one falling-to-rising segment's classes
       together
     - A fixed segment's two classes stand next to each other on a mixed
       chain, but only one block of classes may go from falling to rising.
       With two such segments of different classes, the packing can put both
       on one mixed chain, and the stitch then stops with a rise-to-fall
       error where another packing would serve. No test block has such
       segments.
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
   * - The reorder's hop model is still a little optimistic on the pairs it
       has not timed
     - The moves pack new hops just above the repair's 20 ps margin, where
       a fit error of 1 ps and an SI hold requirement that follows the new
       hop's sharper slew push many of them short
       (``runs/2026-12-22-hop-model-cause``). The timer rounds now time
       every order and price each timed pair by the timer's own slack. On
       the kept full-size inputs the written orders' model and timer counts
       then differ by 1 hop on the FEC block, 9 on the FFT block and 23 on
       revision 2, and the FFT block's and revision 2's written orders miss
       their tail bounds by 4 and 6, with a warning. The model itself still
       counts loads instead of capacitance and keeps each receiver's old
       hold requirement; the terms that would fix both were tried on copies
       and are not in the engine.
   * - The longer moves put their extra scan wire on cells just above the
       setup line
     - With stretches of up to 32 segments the written FFT order has
       2,833 um more scan wire than the stitched order, against 1,391 um
       with stretches of three. 825 um of the extra lies on the 679 cells
       (11% of the scan cells) whose functional setup slack is 10 to 20% of
       their period, whose hops may grow since they are not
       setup-critical. The line at
       10% is a cliff, not a weight that fades with slack. In the routed
       FEC run of commit a5a5301 the ACS path metrics lost 6.3 ns of setup
       TNS against the timer rounds' run and the block missed its TNS bar
       (-105.73 ns against at most -101.38 ns); whether the extra wire or
       the stock repair's spread did it was not measured. Revision 2 met
       its TNS bar (``runs/2026-12-23-longer-moves-full-size``).
   * - The ordering time grows with the longest stretch
     - A move's search grows linearly with the stretch and more where many
       hops are short. The FFT block's ordering took 43 s of a 215 s
       reorder in the flow, beside three other full-size runs; a block with
       most hops short would take longer.
   * - The reorder's timer and SPEF
     - With a SPEF, the nets that a round's change list alters have no
       extracted parasitics, so a pair's slack depends on the round, and
       four rounds read the SDC eight times (about twelve minutes on the
       FFT block). The flow gives the reorder no SPEF.
   * - The reorder's timer estimates clock nets only for clocks that the
       SDC propagates
     - The timer estimates placement parasitics before it propagates the
       clocks, so the nets of a clock that the SDC leaves ideal get no wire
       parasitics. The test blocks' SDCs propagate every clock once the tree
       is built, through the port-budget helper, so their reorder sees the
       same clock nets as the flow's repair. On the black-box small case,
       whose SDC does not, a timing that propagates first sees more skew
       (-49.2 ps against -27.7 ps on one hop).
   * - The setup-critical line is a cliff
     - A cell below 10% of its period may not lengthen its hop at all, one
       just above may take any detour that the buffer weight pays for, and
       on a block where every cell is critical the reorder barely moves. A
       length budget from each cell's slack is not built. The summary gives
       the number of critical cells (92 on the FEC block, 124 and 384 on
       the FFT block and revision 2).
   * - Isolation buffers: what the rule leaves out
     - The rule looks at length alone, not at the driver's own load; it
       leaves out a critical chain end that drives the scan-out port's
       buffer; the buffer is placed on the driver's site and the flow's
       legalizer may move it away in a full row; the first timing times
       current critical hops without their buffers, which only makes
       round 0 look worse for hold; and an untimed isolated pair is costed
       as a plain wire. A block with most cells critical and long hops
       would get many buffers against the 2% area bar; the full-size
       blocks get 0 to 4.
   * - The reduced block's hand-stitched cells are dont-touch only in the
       test plan, which the stock repair does not read
     - The clock tree builder stops (ODB-0370) on a flop flagged dont-touch
       in the database, so the flag cannot be set before the tree, and the
       hooks between the tree and repair are shared by every size. The repair may resize
       the cells, which the trace's connection check allows and reports. The
       nets between them are dont-touch in the database, so the repair can
       neither buffer the segment's scan hops nor fix their hold. In the CI
       run of this change they kept 24.8 to 32.7 ps of shift hold slack at
       the fast corner (placement parasitics, no derate). CI runs
       ``holdcheck`` on the routed reduced block, with the flow's one SPEF
       for both corners, and its worst scan slack at the fast corner is
       18.93 ps (``runs/2026-12-22-ci``).
   * - Global placement leaves cells over the reduced block's hard blockage
     - At the end of global placement, 23 cells overlap the bar and 7 have
       their centre inside it (none a scan cell); detailed placement moves
       them out. The stitch runs on the global placement, where the router
       moves a pin inside an obstacle to its nearest free edge and charges
       the move.
   * - The blockage check holds the route estimate, not the routed wire
     - Hops run between cell centres, as the engine measures them, and a
       placement blockage does not stop the router's wires, so the check
       says that the engine's estimates go round the blockage, not that the
       scan nets do.
