FFT engine revision 2: engineering change note
==============================================

Revision 2 of ``fft_engine`` is the netlist drop that the scan stitcher's second release
must survive. It arrives after the chains of revision 1 were built, and ``basilisk drop``
carries those chains over to it. We made it as an ordinary engineering change to the
frozen block in ``tests/cases/fft``, which stays exactly as it is. This folder holds only
what differs. The other RTL files, the reference model, the first revision's testbench,
the flow settings and the test plans are used from ``tests/cases/fft`` by path, and the
FFT engine test block page still describes everything that this note does not change.

The scan ports, the three clocks and the reset scheme are unchanged, and so is the
arithmetic, so every result is bit for bit that of revision 1.

Changes
-------

====  ======================================================  ============================
Item  Change                                                  Flops at full size
====  ======================================================  ============================
1     A status bank on ``clk_host`` with a new ``status``      34 added
      port
2     The last butterfly stage loses its output register      32 removed
3     The reset agents and the gather register are renamed    42 renamed
====  ======================================================  ============================

Synthesis renames a further 18 flops of the pipeline points' counters as a side
effect (see below). The lists at the end give every flop name.

Item 1: status bank
~~~~~~~~~~~~~~~~~~~

During bring-up we want to see that frames leave the block and that the host does not
write to addresses that do not exist. The configuration port is write-only, so the new
module ``fft_host_status`` (instance ``u_host_status``) counts both in ``clk_host`` and
drives them onto a new output port.

========== ===== ================ ===========================================================
Port       Dir   Clock            Function
========== ===== ================ ===========================================================
``status`` out   falling clk_host 16 bits, rejected writes in 15:8 and frames delivered in 7:0
========== ===== ================ ===========================================================

======= ==================== ===================================================== ==========
Bits    Count                Incremented by                                        At 255
======= ==================== ===================================================== ==========
7:0     frames delivered     a transfer with ``out_valid``, ``out_ready`` and      wraps to 0
                             ``out_last`` high
15:8    writes rejected      an accepted configuration write to an address that     holds
                             is neither CTRL nor a window word of an existing
                             lane
======= ==================== ===================================================== ==========

An event taken at rising edge k of ``clk_host`` is registered there, counted at edge
k+1 and launched on the falling edge after it, so a host that samples ``status`` at its
rising edges sees the event at edge k+2. The extra edge keeps the input delay of
``out_ready`` and ``cfg_addr`` out of the cycle that holds the counters' carry chains.
The window decode is the core's: ``0x800 + 0x100*lane + n`` is a window word when
``lane < LANES`` and ``n < N/2``. A rejected write still crosses to ``clk_fft`` and is
ignored there, as in revision 1, so ``cfg_ready`` behaves as before.

Only ``rst_host`` clears the counts. When it is high at rising edge k, both counts are
cleared there, so ``status`` reads 0 from edge k+1. A reset of another domain, and the hub's reset of
the host side that follows it, leave them alone, so the counts carry across the stream
resets. The reset table of the test block page gains one row:

================================ ============== ============== ==============
Effect                           ``rst_adc``    ``rst_fft``    ``rst_host``
================================ ============== ============== ==============
Status counts                    kept           kept           cleared
================================ ============== ============== ==============

The counters sit behind a clock gate of their own (``u_host_status.u_gate``, enabled
on an event or on ``rst_host``), and the launch bank is a falling-edge register like
the ``out_data`` bank. The 34 new flops are therefore 16 rising-edge flops behind a
gate, 2 rising-edge event flops and 16 falling-edge flops, all on ``clk_host``.
``constraints/fft_r2.sdc`` reads the first revision's constraints and gives ``status``
the output budget of ``out_data``. ``fft_r2_func.sdc`` and ``fft_r2_shift.sdc`` do the
same for the two sign-off modes.

Item 2: last stage without output register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage ``LOG2N-1`` has a delay of one sample and a single adder, so its result can be
written into the reorder RAMs in the cycle that computes it. ``fft_sdf_stage`` takes a
new parameter ``OUTPUT_REGISTER`` (1 by default), and ``fft_core`` clears it for the
last stage and drops that stage's register step from the lag of the reorder point.
The pipeline becomes one ``clk_fft`` step shorter, and results leave in the same order
with the same values. The stage's ``2*DW`` flops (32 at full size, 12 reduced) and its
clock gate go away. Note that the gate and the register stay outside a generate block
in the RTL, so that the other stages keep the instance names of revision 1, and
synthesis removes both in the last stage because nothing reads them.

The timing allows it. Before placement, at the slow corner with the flow's constraints
and clk_fft at the 2.5 ns of the first starts (``flow/timing_check.tcl`` on each
revision's synthesized netlist before the window-enable mend):

===================================================== ============ ============
Setup slack (ps)                                      Revision 1   Revision 2
===================================================== ============ ============
Last stage's output register, D pins                  1,385.8      removed
Reorder RAMs' write data                              2,212.3      1,201.0
Status bank, D pins                                                268.8
``status`` port                                                    36.8
Block, worst path                                     -109.2       -140.7
===================================================== ============ ============

The new path into the reorder RAMs keeps 1.2 ns of its 2.5 ns period. The block's worst
path runs in both revisions from the same counter bit (bit 8 of point 4's position)
into the output register of the rotator after stage 1, which the change does not
touch. Its gates differ between the two netlists, so the 31 ps it lost come from how
synthesis mapped unchanged logic whose counters it also named anew (next section),
not from the change's own paths. The ``status`` port has the same slack as
``out_data``. After global placement both ports look different, because the pins moved
(section Frozen start).

Item 3: renames
~~~~~~~~~~~~~~~

The reset agents' instances are named after their module now: ``u_adc_reset`` becomes
``u_adc_agent`` and ``u_host_reset`` becomes ``u_host_agent``. Their five flops each
keep their register names, so the synchronizers of the crossing table are now
``u_adc_agent.hub_reset_meta`` to ``u_adc_agent.hub_reset_sync`` and
``u_host_agent.hub_reset_meta`` to ``u_host_agent.hub_reset_sync``. The gather register
of ``fft_core`` (``g_gather[l].held``) becomes ``g_gather[l].lane_result``. It holds 32
flops at full size and none at the reduced size, which has one lane.

Renames that synthesis adds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``position`` and ``lane`` are unpacked arrays with one element per pipeline point.
Yosys names their flops by chunks of the flattened bits, and its chunks can differ
between the revisions. At full size ``lane`` is named bit by bit in revision 1 and in
chunks of four bits in revision 2, so its 16 flops change names although every register
bit is the same, and some of revision 1's are plain flops whose reset and enable Yosys
built in logic. A name can even stay in use for another bit when the chunks differ, so a
drop must not match these flops by name alone. ``flop_changes.py`` pairs them by their
flat bit index and checks that every pair keeps its reset value where both names show
it. The exception is the reorder point (point 15 at full size), whose counters now start
one step later, so two of its flops change their reset value and with it Yosys's type
suffix.

Effect on the chains
~~~~~~~~~~~~~~~~~~~~

At full size the block goes from 6,095 to 6,097 flops. The chains of the first
revision's full-size tool run (24 chains of 253 and 254 cells) hold the 32 removed flops
in two chains and the renamed ones in fifteen (table below). The 34 new flops are all on
``clk_host``, whose cells sat in a single mixed chain in that run, and that chain would
reach 287 cells if it took them all, above the plan's maximum of 260. Carrying the
chains over therefore changes the length of several chains, and balancing them to
within one flop of each other means 24 chains of 254. The fixed segment of the
full-size test plan (``u_cfg_bridge.write_data``) keeps its names, so that plan still
applies to revision 2.

Frozen start
------------

Revision 2 runs through the flow as a block of its own (``flow/run.py fft_r2 full
start``) with the first revision's flow settings, periods other than clk_fft's, macro
halos, utilization target and test plans. ``flow/config.mk`` includes the first
revision's and sets only this revision's file list and constraints. The reduced
periods, the shift-mode scope, the size and stage settings and both test plans are
links to the first revision's files, so the stage keys of
``flow/run.py`` follow their content. ``flow/run.py`` sizes the core from the halo
written in the block's own ``config.mk``, so the 6 by 4 um halo is repeated there, and
make stops if the two values ever differ. The test plans fit revision 2 as they stand:
the fixed segment ``cfg_write_data`` and the reduced plan's hand-stitched cells keep
their names, and 6,097 cells make 24 chains of 254 against a maximum of 260.

The full-size starts of both revisions were made again after the window-enable mend,
and revision 2's sources, constraints, flow settings and test plans are frozen from
commit 3276239 on. Revision 2 runs clk_fft at 2,560 ps and revision 1 at 2,375 ps,
each set so that its start misses setup by 5% to 10% of its period. With one period
for both, no value met that for both revisions, because the placer's spread on the
rotator paths is wider than the window. At 2,500 ps revision 2's start misses by
256.4 ps, 10.3% of the period, outside the window; at 2,560 ps it misses by 156.5 ps,
6.1%. The design file's clk_fft target is its period, 2.56 ns. Revision 2's periods file is therefore its
own, and ``fft_r2.sdc`` points ``fft.sdc`` at it. The figures, slow corner, functional
mode, placement parasitics:

============================================== ===================== =====================
Figure                                         Revision 1            Revision 2
============================================== ===================== =====================
Cells (no taps or fill)                        48,673                48,452
Scan cells                                     6,095                 6,097
clk_fft:rise / clk_host:fall / clk_host:rise   5,367 / 65 / 67       5,335 / 81 / 85
Utilization (cells over the core left free)    63.6%                 63.5%
clk_fft period                                 2,375 ps              2,560 ps
Setup WNS (share of the period)                -202.5 ps (8.5%)      -156.5 ps (6.1%)
Worst clk_host port                            ``out_data[47]``,     ``out_data[25]``,
                                               -5.5 ps               -29.3 ps
clk_host output ports that miss their budget   6 of 68               13 of 84
============================================== ===================== =====================

Both worst paths end on a twiddle rotator's output register, after stage 3 in revision
1 and after stage 1 in revision 2. Both of this revision's flows share its start, and
the run record of the starts has the details.

Files
-----

============================== ==================================================================
File                           Contents
============================== ==================================================================
``rtl/fft_engine.sv``          status port and bank, renamed agents (changed)
``rtl/fft_core.sv``            last stage without register, reorder lag, renamed gather register
                               (changed)
``rtl/fft_sdf_stage.sv``       ``OUTPUT_REGISTER`` (changed)
``rtl/fft_host_status.sv``     status bank (new)
``rtl/fft_engine.f``           compile order of both folders' files, from the repository root
``constraints/``               ``status`` budget on top of the first revision's constraints, and
                               links to its periods
``flow/config.mk``             first revision's settings with this file list and constraints
``flow/size_*.mk``,            links to the first revision's size and stage settings
``flow/variant.mk``
``flow/flop_changes.py``       synthesizes both revisions and writes the lists below
``flow/drop.mk``               the drop's settings (revision 1's released tool run of the same
                               size and the rename map), which make reads after the start only
``flow/rename_map.py``         writes the rename maps from ``flop_changes.py``'s pairs
``rename_full.map``,           the rename maps of the drop, generated
``rename_reduced.map``
``flow/timing_check.tcl``      setup figures of a synthesized netlist before placement
``bench/fft_r2_tb.sv``         first revision's testbench with ``status`` connected and checked
``bench/run.sh``               builds and runs the testbench
``bench/plant.py``             plants errors in copies of the RTL and expects the bench to fail
``plan_full.toml``,            links to the first revision's test plans
``plan_reduced.toml``
``design.json``                the design for sign-off (``signoff/fft_r2.toml``), with
                               ``fft_r2_tb`` as its bench
============================== ==================================================================

Verification
------------

``bench/run.sh [full|reduced] TEST [seed]`` runs ``fft_r2_tb`` with the tests of the
first revision's page. The bench is the first revision's testbench with ``status``
connected at the top. It still checks every result against its bit-exact copy of the model, and the
model's own checks against numpy and the twiddle table run first, as in revision 1. It
adds two things. It writes to unmapped addresses (below ``0x800``, lanes that do not
exist, words past ``N/2``) in the gaps between its other writes, from power-up to the
end, and none of them may change a result. These writes draw from a random generator of
their own, so each seed's stimulus is that of revision 1. It also keeps the expected
counts from the ports and compares ``status`` with them at every rising edge of
``clk_host``, and a mismatch stops the run with ``BENCH FAIL``. Before it prints
``BENCH PASS`` a run must have counted at least one frame and one rejected write, and
the resets test must have seen ``rst_host`` clear a count. ``tests/test_fft_r2_bench.py``
checks that the bench connects every port of ``fft_engine`` and keeps every line of the
first revision's bench.

Every test passed at both sizes with seeds 1 and 2 (figures as seed 1 / seed 2):

======= ======== ======= ================= =============== =============== =========
Size    Test     Frames  Status checks     Rejected writes Clears by reset Saturated
======= ======== ======= ================= =============== =============== =========
reduced smoke    48 / 48 2,714 / 2,320     247 / 224       0 / 0           no / no
reduced stalls   48 / 48 3,895 / 3,865     361 / 383       0 / 0           yes / yes
reduced resets   27 / 28 2,591 / 2,261     222 / 209       2 / 2           no / no
reduced workload 48 / 48 2,605 / 2,614     143 / 144       0 / 0           no / no
full    smoke    40 / 40 56,721 / 47,933   6,135 / 5,492   0 / 0           yes / yes
full    stalls   40 / 40 94,574 / 92,293   10,566 / 11,017 0 / 0           yes / yes
full    resets   22 / 22 53,014 / 44,925   5,698 / 5,118   2 / 2           yes / yes
full    workload 40 / 40 108,948 / 108,955 5,992 / 5,996   0 / 0           yes / yes
======= ======== ======= ================= =============== =============== =========

Frames are those the first revision's bench checked (the resets test drops the frames
that a reset cuts), and a clear is a ``rst_host`` that found a nonzero count.

``bench/plant.py`` plants each of these errors in a copy of the RTL, and the testbench
failed on every one. The script exits with an error if the testbench passes with any
of them in place, or if one does not build.

============================================ ============== ===================================
Planted error                                Run            Failure
============================================ ============== ===================================
reorder lag left as in revision 1            reduced smoke  output data mismatch
rejected count wraps instead of holding      reduced stalls status mismatch
last window word counted as rejected         reduced smoke  status mismatch
frame counted without ``out_ready``          reduced stalls status mismatch
frames counted without the event register    reduced smoke  status mismatch
``status`` launched on the rising edge       full smoke     status mismatch
============================================ ============== ===================================

``flow/flop_changes.py all --chains <chains.json>`` runs the synth stage of
``flow/run.py`` with the same settings on both revisions at both sizes, each into a
folder of its own under ``build/fft_r2_synth``, and compares the flop instances of the
two netlists. The chain report is that of a full-size revision 1 run. The script fails
unless every difference is one that this note states: a rename rule or a removed or
added register that matches no flop, any other flop that comes or goes, a changed cell
master, an unexpected clock gate or SRAM count, and an array pair whose reset value
differs outside the reorder point are all errors. It then writes the section below.

Not covered yet:

- The frame count's wrap at 256, because no test delivers that many frames.
- Sign-off's gatesim on the reduced block. Sign-off builds the testbench once with the
  design's default parameters, which are the full size, so the reduced netlists (one
  lane, narrower ports) fail it. Outside sign-off, built with the reduced sizes, the
  testbench passes the reduced synthesized and routed netlists.

Flop changes
------------

.. flop changes begin
.. Generated by tests/cases/fft_r2/flow/flop_changes.py. Run it again rather than
   editing this section by hand.

This section is generated by ``flow/flop_changes.py`` from the synthesized netlists
of both revisions and from a chain report of revision 1.

========================================== ======= ======= ========== ==========
Count                                      Full r1 Full r2 Reduced r1 Reduced r2
========================================== ======= ======= ========== ==========
Flops                                      6,095   6,097   613        635
Kept under the same name                   6,003           590
Renamed                                            60                 11
Removed                                    32              12
Added                                              34                 34
Renamed in the position and lane arrays            18                 1
Names that revision 2 gives to another bit         0                  0
Clock gates                                43      43      25         25
SRAM macros                                12      12      3          3
========================================== ======= ======= ========== ==========

======= ======= ==================== =====
Change  Size    Master               Flops
======= ======= ==================== =====
Removed full    DFFHQNx1_ASAP7_75t_R 32
Removed reduced DFFHQNx1_ASAP7_75t_R 12
Added   full    DFFHQNx1_ASAP7_75t_R 18
Added   full    DFFLQNx1_ASAP7_75t_R 16
Added   reduced DFFHQNx1_ASAP7_75t_R 18
Added   reduced DFFLQNx1_ASAP7_75t_R 16
======= ======= ==================== =====

The lists below are exact for the full size. Each line stands for one instance per
bit in its range, so ``data_out[31:0]$_DFF_P_`` names the 32 instances
``data_out[0]$_DFF_P_`` to ``data_out[31]$_DFF_P_``.

Renamed flops (full size)
~~~~~~~~~~~~~~~~~~~~~~~~~

========================================= ================================================ =====
Revision 1                                Revision 2                                       Flops
========================================= ================================================ =====
``u_adc_reset.acknowledge$_DFF_P_``       ``u_adc_agent.acknowledge$_DFF_P_``              1
``u_adc_reset.held_reset$_DFF_P_``        ``u_adc_agent.held_reset$_DFF_P_``               1
``u_adc_reset.hub_reset_meta$_DFF_P_``    ``u_adc_agent.hub_reset_meta$_DFF_P_``           1
``u_adc_reset.hub_reset_sync$_DFF_P_``    ``u_adc_agent.hub_reset_sync$_DFF_P_``           1
``u_adc_reset.request$_DFF_P_``           ``u_adc_agent.request$_DFF_P_``                  1
``u_core.g_gather[0].held[31:0]$_DFF_P_`` ``u_core.g_gather[0].lane_result[31:0]$_DFF_P_`` 32
``u_core.lane[2,0]$_SDFFCE_PN0P_``        ``u_core.lane[0][2,0]$_SDFFCE_PN0P_``            2
``u_core.lane[3,1]$_DFF_P_``              ``u_core.lane[0][3,1]$_SDFFCE_PN1P_``            2
``u_core.lane[6,4]$_SDFFCE_PN0P_``        ``u_core.lane[1][2,0]$_SDFFCE_PN0P_``            2
``u_core.lane[7,5]$_DFF_P_``              ``u_core.lane[1][3,1]$_SDFFCE_PN1P_``            2
``u_core.lane[8]$_SDFFCE_PN0P_``          ``u_core.lane[2][0]$_SDFFCE_PN0P_``              1
``u_core.lane[10]$_SDFFCE_PP0P_``         ``u_core.lane[2][2]$_SDFFCE_PP0P_``              1
``u_core.lane[11,9]$_DFFE_PP_``           ``u_core.lane[2][3,1]$_DFFE_PP_``                2
``u_core.lane[13]$_DFFE_PP_``             ``u_core.lane[3][1]$_DFFE_PP_``                  1
``u_core.lane[14,12]$_SDFFCE_PP0P_``      ``u_core.lane[3][2,0]$_SDFFCE_PP0P_``            2
``u_core.lane[15]$_DFFE_PP_``             ``u_core.lane[3][3]$_SDFFCE_PP0P_``              1
``u_core.position[15][0]$_SDFFCE_PP1P_``  ``u_core.position[15][0]$_SDFFCE_PP0P_``         1
``u_core.position[15][1]$_SDFFCE_PP0P_``  ``u_core.position[15][1]$_SDFFCE_PP1P_``         1
``u_host_reset.acknowledge$_DFF_P_``      ``u_host_agent.acknowledge$_DFF_P_``             1
``u_host_reset.held_reset$_DFF_P_``       ``u_host_agent.held_reset$_DFF_P_``              1
``u_host_reset.hub_reset_meta$_DFF_P_``   ``u_host_agent.hub_reset_meta$_DFF_P_``          1
``u_host_reset.hub_reset_sync$_DFF_P_``   ``u_host_agent.hub_reset_sync$_DFF_P_``          1
``u_host_reset.request$_DFF_P_``          ``u_host_agent.request$_DFF_P_``                 1
========================================= ================================================ =====

Removed flops (full size)
~~~~~~~~~~~~~~~~~~~~~~~~~

==================================================== =====
Instance                                             Flops
==================================================== =====
``u_core.g_stage[8].u_stage.data_out[31:0]$_DFF_P_`` 32
==================================================== =====

Added flops (full size)
~~~~~~~~~~~~~~~~~~~~~~~

==================================================== =====
Instance                                             Flops
==================================================== =====
``u_host_status.frame_event$_DFF_P_``                1
``u_host_status.frames_delivered[7:0]$_SDFFE_PP0P_`` 8
``u_host_status.reject_event$_DFF_P_``               1
``u_host_status.status[15:0]$_DFF_N_``               16
``u_host_status.writes_rejected[7:0]$_SDFFE_PP0P_``  8
==================================================== =====

Clock gates (full size)
~~~~~~~~~~~~~~~~~~~~~~~

======= ==========================================
Change  Instance
======= ==========================================
removed ``u_core.g_stage[8].u_stage.u_gate.u_icg``
added   ``u_host_status.u_gate.u_icg``
======= ==========================================

Chains of the first revision (full size)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells of each chain of the first revision's full-size tool run (chain report of
netlist digest ``a40d4c5d176de939``) that revision 2 removes or renames. Chains
not listed keep every cell under its name.

======== ================================================================== ====== ======= ======= ====
Chain    Classes                                                            Length Removed Renamed Left
======== ================================================================== ====== ======= ======= ====
chain_1  clk_fft:rise                                                       254    0       1       254
chain_2  clk_fft:rise                                                       254    0       1       254
chain_4  clk_fft:rise                                                       254    0       2       254
chain_5  clk_fft:rise                                                       254    0       23      254
chain_6  clk_adc:fall clk_host:fall clk_adc:rise clk_fft:rise clk_host:rise 253    0       5       253
chain_11 clk_fft:rise                                                       254    0       3       254
chain_14 clk_fft:rise                                                       254    0       1       254
chain_15 clk_fft:rise                                                       254    0       1       254
chain_16 clk_adc:rise                                                       254    0       5       254
chain_17 clk_fft:rise                                                       254    0       1       254
chain_18 clk_fft:rise                                                       254    21      3       233
chain_19 clk_fft:rise                                                       254    0       2       254
chain_20 clk_fft:rise                                                       254    0       1       254
chain_22 clk_fft:rise                                                       254    0       1       254
chain_23 clk_fft:rise                                                       254    11      10      243
======== ================================================================== ====== ======= ======= ====

.. flop changes end
