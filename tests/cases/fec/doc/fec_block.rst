FEC decoder test block
======================

``fec_decoder`` is a soft-decision Viterbi decoder that we use as the second test
block of the scan stitcher. It carries the structures a stitcher has to cope with in a
smaller block than the FFT engine: two clock domains, flops on both clock edges, about
1,900 flops behind clock gates, SRAM macros, synchronizers and a reset scheme that
crosses domains. It is compact, parameterized SystemVerilog that both Yosys
(``read_slang``) and Verilator read.

Soft symbol pairs of a terminated rate-1/2 convolutional code arrive on ``clk_io`` and
cross to ``clk_core`` through an asynchronous FIFO. There an add-compare-select (ACS)
array with one radix-2 unit for each of the ``2**(K-1)`` states takes one trellis step
per cycle and writes one decision bit per state into a survivor bank in SRAM. When a
frame ends, its bank is traced back from state 0 while the next frame fills the other
bank, and the decoded bits go into one half of a word buffer. The other half is read
out in natural order and crosses back to ``clk_io`` through a second FIFO. For each
terminated frame the decoder gives exactly the most likely information word, so its
reference model is short and can be checked against an exhaustive search.

Architecture
------------

The size of a Viterbi decoder is set by its ACS array, which grows with ``2**(K-1)``.
At ``K = 7`` the whole block synthesizes to about 12,900 cells, and at ``K = 8`` to
about 23,400, so the full size uses a rate-1/2 code of constraint length 8
(generators 247 and 371 octal, free distance 10). A radix-4 array at ``K = 7``, which
takes two steps per cycle, came to about 25,600 cells on its own in a trial synthesis
and would need frames of an even length, so we kept radix 2.

Frames are terminated by ``K-1`` zero inputs and traced back in full, rather than
decoded with a sliding window, because the result is then exactly the most likely
information word and does not depend on a traceback depth. Each survivor bank holds
``MAX_STEPS`` words of ``2**(K-1)`` bits, which is 32 kbit at full size, so the banks
are ``fakeram7_256x32`` macros side by side. The RAM has a single port, so there are
two banks and the forward pass and the traceback never share one.

Parameters
----------

The RTL defaults are the full size. The reduced size is meant for CI and is selected
with ``VERILOG_TOP_PARAMS = K 5 G0 19 G1 29 SOFT_BITS 3 MAX_STEPS 64 WORD_BITS 8
SCAN_CHAINS 4`` (19 and 29 are 23 and 35 octal).

=============== ============ ========== ==================================================
Parameter       Full         Reduced    Meaning
=============== ============ ========== ==================================================
``K``           8            5          constraint length, 3 to 9
``G0``, ``G1``  247, 371     23, 35     generators in octal, top bit for the current input
``SOFT_BITS``   4            3          bits of each soft value
``MAX_STEPS``   256          64         longest frame in trellis steps, 2K to 256
``WORD_BITS``   16           8          bits of an output word, a power of two
``SCAN_CHAINS`` 8            4          width of ``scan_in`` and ``scan_out``
=============== ============ ========== ==================================================

The reduced size keeps every structure that the stitcher has to handle (both clocks,
both edges, the clock gates, every synchronizer and two SRAMs) in about 3,800 cells.
Its code has the generators 23 and 35 octal and a free distance of 7.

``rtl/fec_decoder.f`` lists the RTL files in compile order.

Ports
-----

Every port is a scalar or a packed vector, and every stream port is on ``clk_io``.

===================== ===== ============== ==================================================
Port                  Dir   Clock          Function
===================== ===== ============== ==================================================
``clk_io``            in                   interface clock
``rst_io``            in    ``clk_io``     synchronous reset, active high
``in_valid``          in    ``clk_io``     symbol offered
``in_ready``          out   ``clk_io``     symbol accepted when both are high
``in_data``           in    falling clk_io ``2*SOFT_BITS`` bits, soft value r1 above r0
``in_last``           in    falling clk_io last symbol of a frame, sampled with ``in_data``
``out_valid``         out   ``clk_io``     word offered
``out_ready``         in    ``clk_io``     word taken when both are high
``out_data``          out   falling clk_io ``WORD_BITS`` decoded bits
``out_last``          out   falling clk_io last word of a frame, launched with ``out_data``
``io_reset_active``   out   ``clk_io``     interface side held in reset
``clk_core``          in                   decoder clock
``rst_core``          in    ``clk_core``   synchronous reset, active high
``scan_in``           in                   ``SCAN_CHAINS`` bits, unused in RTL
``scan_out``          out                  ``SCAN_CHAINS`` bits, tied low in RTL
``scan_en``           in                   unused in RTL
``test_mode``         in                   unused in RTL
===================== ===== ============== ==================================================

``in_data`` and ``in_last`` are captured by a bank of falling-edge flops, so the source
must hold them stable around the falling edge of ``clk_io`` in the cycle in which
``in_valid`` is high. ``out_data`` and ``out_last`` come from falling-edge flops that
copy the head of the output FIFO half a cycle after the rising edge that advanced it,
so they are stable at the rising edge where ``out_valid`` and ``out_ready`` are sampled.

``in_valid`` may fall before its symbol is taken. Once ``out_valid`` is high, it,
``out_data`` and ``out_last`` hold until the word is taken or a reset reaches the
output side.

Frames, symbols and words
-------------------------

Each symbol is one trellis step and holds the two soft values of its code bits, r0 for
the bit of ``G0`` and r1 for the bit of ``G1``. A soft value is an unsigned number
from 0, a certain 0, to ``TOP = 2**SOFT_BITS - 1``, a certain 1. A frame of ``L``
steps carries ``L - (K-1)`` information bits followed by the ``K-1`` zero inputs that
return the encoder to state 0. It ends at the symbol with ``in_last`` set or after
``MAX_STEPS`` steps, whichever comes first, so a longer run without ``in_last`` is
decoded as several frames. A frame of fewer than ``K`` steps has no information bits
and gives no output.

Information bit ``i`` of a frame is bit ``i % WORD_BITS`` of word ``i / WORD_BITS``,
and the last word is padded with zeros. ``out_last`` marks the last word of each frame.
For example, at full size a frame of 100 steps carries 93 bits and gives six words,
the last one with 13 bits.

Decoding rules
--------------

The reference model in ``model/fec_model.py`` follows these rules bit for bit.

1. Encoder. The state holds the last ``K-1`` inputs, newest in the top bit. The
   register ``(u << (K-1)) | state`` of input ``u`` gives code bit c0 as the parity of
   its AND with ``G0`` and c1 likewise with ``G1``. The next state is the register
   shifted right by one.
2. Branch metrics. The distance of soft value r from code bit c is r for c = 0 and
   ``TOP - r`` for c = 1, and a branch metric is the sum over both code bits, at most
   ``B = 2*TOP``.
3. Path metrics. Every frame starts with all metrics at zero. State s has the
   predecessors ``(2s) mod 2**(K-1)`` and that plus one, whose oldest bit is the
   decision. Metrics are kept modulo ``2**METRIC_BITS`` with
   ``METRIC_BITS = ceil(log2(K*B + 1)) + 1``. In the first ``K-1`` steps of a frame the
   decision is 0. After them it is 1 only when the difference of the second candidate
   minus the first, taken modulo, has its top bit set, so a tie takes the first.
4. Traceback. From state 0 after the last step, each step's decoded bit is the top bit
   of the state after it, and the state before it is the state shifted left by one,
   without its top bit, with the decision as the new low bit. The last ``K-1`` decoded
   bits are the tail and are not output.

The modulo comparison is exact because after the first ``K-1`` steps every state can
be reached from every other in ``K-1`` steps, so the surviving metrics lie within
``(K-1)*B`` of each other and the two candidates of a state within ``K*B``, which is
less than ``2**(METRIC_BITS-1)``. The first ``K-1`` steps take only predecessors that
descend from state 0, so the starting metrics of the other states never matter.

=================== ======= ======= =============================================
Figure              Full    Reduced Note
=================== ======= ======= =============================================
``B``               30      14      largest branch metric
``K*B``             240     70      bound on the candidates' difference
``METRIC_BITS``     9       8       path metric width
Largest difference  151     48      in the model's self-check at its default seed
=================== ======= ======= =============================================

The model checks itself before every bench run. Its wrapped metrics must take the same
decisions as unbounded integers on noisy and on random frames, the decoded word of
short frames must be as close to the received frame as any information word (by
exhaustive search), noiseless frames must decode exactly, and soft values must give
less than half the bit errors of hard decisions on the same noise (at 2 dB Eb/N0, 20
against 736 of 5,976 bits at full size).

Throughput and latency
----------------------

The ACS array takes one step per ``clk_core`` cycle while symbols are available. A
traceback starts in the cycle after its frame's last step and frees the bank ``L + 1``
cycles later. With frames of equal length the forward pass therefore waits one cycle
per frame for its bank, and a short frame after a long one waits for the long one's
traceback. The read-out of a frame takes one cycle per word,
far less than its traceback, and the output side delivers at most one word per
``clk_io`` cycle. The input side takes at most one symbol per ``clk_io`` cycle, so
``clk_core`` must run a little faster than the symbol rate to keep up. When it does
not, or when ``out_ready`` is held low, the FIFOs, the word buffer and the banks fill
in turn and ``in_ready`` falls. With the banks, the word buffer and the output free,
the first word of a frame is offered within ``L + 6`` ``clk_core`` cycles and 3
``clk_io`` cycles after the frame's last symbol is taken.

Clocks and crossings
--------------------

The two clocks are unrelated, and either may stop and restart while no reset is in
progress. Every synchronizer is two plain flops in series, named
``*_meta`` (first stage, which feeds only the second) and ``*_sync``, each fed by a
flop in the source domain. Hierarchical names below are as Yosys flattens them.

===================================== ===================================== ==== =================
First stage                           Second stage                          Bits Crossing
===================================== ===================================== ==== =================
``u_in_fifo.read_gray_meta``          ``u_in_fifo.read_gray_sync``          4    clk_core → clk_io
``u_in_fifo.write_gray_meta``         ``u_in_fifo.write_gray_sync``         4    clk_io → clk_core
``u_out_fifo.read_gray_meta``         ``u_out_fifo.read_gray_sync``         4    clk_io → clk_core
``u_out_fifo.write_gray_meta``        ``u_out_fifo.write_gray_sync``        4    clk_core → clk_io
``u_io_reset.hub_reset_meta``         ``u_io_reset.hub_reset_sync``         1    clk_core → clk_io
``u_reset_hub.io_request_meta``       ``u_reset_hub.io_request_sync``       1    clk_io → clk_core
``u_reset_hub.io_acknowledge_meta``   ``u_reset_hub.io_acknowledge_sync``   1    clk_io → clk_core
===================================== ===================================== ==== =================

Two multi-bit paths cross without synchronizers, because the FIFO pointers keep their
source stable while they are read. They need a maximum-delay constraint.

============================================ ========== ========================================
Path                                         From → to  Bound
============================================ ========== ========================================
``u_in_fifo`` storage to the symbol register io → core  one ``clk_core`` period
``u_out_fifo`` storage to the output bank    core → io  half a ``clk_io`` period (falling edge)
============================================ ========== ========================================

Resets
------

Each domain has its own synchronous, active-high reset. No flop has an asynchronous
set or reset, and data registers (path metrics, FIFO storage, the symbol register,
the word buffer) have no reset at all. At power-up both resets must be asserted
together while each clock runs at least 16 cycles.

A reset of either domain resets the whole stream path, because the two FIFOs must
restart empty on both sides. The reset hub in ``clk_core`` coordinates this with a
reset agent in ``clk_io``:

1. The domain whose reset is asserted holds its own logic in reset at once. The agent
   also raises a request to the hub and keeps it until the hub answers.
2. The hub holds the ``clk_core`` side in reset, without touching its FIFO pointers,
   and raises ``hub_reset``. The agent puts ``clk_io`` in reset, clears its FIFO
   pointers and acknowledges.
3. With the acknowledge in, neither side can act on a pointer, so the hub clears the
   ``clk_core`` pointers. It drops ``hub_reset`` once ``rst_core`` and the request are
   low, and it returns to run only after the agent has left reset.

``io_reset_active`` is high from the cycle the reset reaches ``clk_io`` until that
side is released. While it is high, ``in_ready`` and ``out_valid`` are low, so no port
accepts a transfer while the logic behind it is in reset. ``rst_io`` forces both low
in the same cycle. ``rst_core`` reaches the ports after ``hub_reset`` has passed its
synchronizer, within one ``clk_core`` cycle and three ``clk_io`` cycles. Symbols
accepted in between are dropped with the rest, and words already in the output FIFO
may still be delivered. A reset that arrives while the block is still leaving an
earlier one waits for that to finish.

A reset of one domain alone has the same effect whichever domain it is, because the
block keeps no configuration.

================================== ==============================================
Part                               Effect of ``rst_io`` or ``rst_core``
================================== ==============================================
Both FIFOs                         emptied
Frame being received               dropped, the next symbol starts a new frame
Frames in the banks or the buffer  dropped
Frame being delivered              cut, ends without ``out_last``
Path metrics, SRAM, word buffer    not cleared, never read before being rewritten
================================== ==============================================

Frames are dropped whole or cut, never shifted. In the first cycle after
``io_reset_active`` falls, ``in_ready`` is high because the input FIFO is empty, and
``out_valid`` is low. The first accepted symbol is step 0 of a new frame, and the
first word delivered is word 0 of the first frame accepted after the reset.

Structures for the scan stitcher
--------------------------------

Counts are from the ``synth`` step of OpenROAD-flow-scripts on asap7 with RVT cells,
Slang front end, ``SYNTH_ARGS = -noabc``, an empty ``ADDER_MAP_FILE``, no ABC delay
target and ``DFFHQx4``, ``DFFLQx4``, ``ICG*`` and ``SDF*`` among the cells not to use.
Every flop is a ``DFFHQNx1`` or ``DFFLQNx1``.

==================================== =========== ==========
Cells and flops                      Full        Reduced
==================================== =========== ==========
Standard cells after synthesis       23,363      3,797
Standard-cell area (um2)             2,872       495
ICGx1 clock gates                    57          34
fakeram7_256x32 macros               8           2
clk_io, falling edge                 26          16
clk_io, rising edge, gated           72          56
clk_io, rising edge, not gated       35          35
clk_core, rising edge, gated         1,809       335
clk_core, rising edge, not gated     125         101
==================================== =========== ==========

Falling-edge flops are the input capture bank (``2*SOFT_BITS + 1`` bits) and the
output bank (``WORD_BITS + 1`` bits), both on ``clk_io``. Clock gates are
``ICGx1_ASAP7_75t_R`` cells, instantiated through ``fec_clock_gate`` with ``SE`` tied
low. They gate the path metrics (one gate per 16 states), every word of the word
buffer, every FIFO entry and the symbol register.

The survivor banks are ``u_core.u_survivors.g_bank[b].g_macro[m].u_macro``, with
``2**(K-1)/32`` macros per bank (rounded up), so four per bank at full size and one at
the reduced size, where the upper half of each word is unused. A bank is written at
the address of the step and read back at falling addresses, and ``rd_out`` must hold
while ``ce_in`` is low.

The synthesis settings are in ``flow/config.mk`` and ``flow/size_*.mk``. They can be
run alone, from the flow's own folder, with ``DESIGN_CONFIG`` set to
``flow/config.mk``, ``BLOCK_SIZE`` and ``PROJECT_ROOT`` as ``flow/run.py`` sets them,
``DONT_USE_CELLS`` as above, and the targets ``do-yosys-canonicalize do-yosys
do-1_synth``. Synthesis takes no delay target from the constraints, so the counts
above do not depend on the periods.

Constraints
-----------

The constraints are one file, ``constraints/fec.sdc``, read in three modes. The flow
reads it as it is, in its own mode. Sign-off reads it through ``fec_func.sdc`` and
``fec_shift.sdc``, which set the mode for that one read, or by itself with
``SIGNOFF_MODE`` set. ``BLOCK_SIZE`` selects the periods of ``periods_full.tcl`` or
``periods_reduced.tcl``.

========== ===================================== ============================ ==========================
Mode       Clocks                                Case analysis                Read by
========== ===================================== ============================ ==========================
flow       functional periods                    none                         every stage of the flow
func       functional periods                    ``scan_en``, ``test_mode``   sign-off, the reorder
                                                 at 0
shift      both at the shift period, in phase    ``scan_en`` at 1             sign-off, the stitch and
                                                                              the reorder
========== ===================================== ============================ ==========================

The flow's mode leaves scan enable and test mode free, so that one repair covers the
functional paths and the scan hops inside each clock. The shift mode leaves test
mode free too, because OpenSTA passes no rising edge through an ICG whose ``SE`` is
held at 1, and the gated flops would lose their clock and their hold checks.

Clocks and periods
~~~~~~~~~~~~~~~~~~

============ ======== ======== ====================================================
Clock        Full     Reduced  Set by
============ ======== ======== ====================================================
``clk_core`` 1,210 ps 1,210 ps the start's setup WNS at full size
``clk_io``   1,500 ps 1,500 ps the core's throughput
shift        4,000 ps 4,000 ps longer than either functional period
============ ======== ======== ====================================================

The full block must run near its clock limit, which the project takes as a setup WNS
at the slow corner, after global placement, between 5% and 10% of the period below
zero. The worst paths are the ACS update, from the symbol register through a branch
metric, the two 9-bit additions of the candidates, their 9-bit difference and the
select into ``metric_q``. With placement parasitics they need about 1,310 ps, setup
time and uncertainty included, so at 1,210 ps the start misses by 100.2 ps, 8.3% of
the period. At 1,100 ps it missed by
204.2 ps (18.6%). The reduced block keeps the same period, because sign-off holds
every configuration to the specification's limit. With 8-bit metrics and 16 states it
needs about 1,175 ps, and the period leaves it 34.8 ps (2.9%) of slack after placement.

``clk_io`` takes at most one symbol per cycle, and the core needs ``L + 1`` cycles
for a frame of ``L`` steps, so ``clk_io`` must be slower than ``clk_core`` for the
input to flow without back-pressure. At 1,500 ps it is 24% slower. Its tightest own
path is the falling-edge output bank to ``out_data``, which gets the 20% of the
period left by the output budget (300 ps) and needs about 175 ps after placement.

The shift period of 4 ns is longer than either functional period, so shift setup has
margin everywhere and shift hold is the only closure problem. A lockup latch holds
its output for half a shift period after the receiving edge, which is 2 ns of hold
margin against the skew between the two trees.

Every clock has 20 ps of setup and 5 ps of hold uncertainty. Cells and nets are
derated by 5% early and late, and the SRAM's cell delays by 10%, because the kit
has only its typical view.

Port budgets
~~~~~~~~~~~~

Every stream and reset port is budgeted on its clock with 30% of the period outside
the block on both sides, and at least 2% on inputs. Budgets count
from the clock's mean arrival at its registers, so they follow the built tree once the
flow reads the constraints again after clock-tree synthesis. Outputs drive 10 fF and
inputs are driven by ``BUFx4_ASAP7_75t_R``. ``in_data`` and ``in_last`` are captured
on the falling edge and ``out_data`` and ``out_last`` launched on it, so each has 20%
of the ``clk_io`` period inside the block. In the shift mode the budgets are taken
from the shift period and ``test_mode`` is budgeted on ``clk_core``.

A scan port is budgeted on the clock of the register at its end of the chain (the
first cell for ``scan_in``, the last for ``scan_out``), found through buffers and
inverters, so the hop between a port and its chain stays inside one clock in every
mode. Before stitching a scan port reaches no register and takes ``clk_core``.

Crossings
~~~~~~~~~

In the flow's mode and the functional mode every path between the clocks has a
maximum delay without clock latency and no hold check. The bounds name the clocks
only, because the scan swap makes every flop anew and would leave a bound on an
instance dangling.

============ ============ ============== ==================================================
From         To           Bound, full    Paths
============ ============ ============== ==================================================
``clk_io``   ``clk_core`` 1,210 ps       input FIFO words into the symbol register, the
                                         input write and output read pointers, the reset
                                         request and acknowledge
``clk_core`` ``clk_io``   750 ps         output FIFO words into the falling-edge output
                                         bank, the input read and output write pointers,
                                         ``hub_reset``
============ ============ ============== ==================================================

The first bound is the shorter period, ``min(clk_io, clk_core)``, and the second is half
a ``clk_io`` period, because the output bank reads the FIFO word half a cycle after the
read pointer moves. The synchronizers' first stages need far less than either. In the
shift mode both clocks are one clock in phase and the crossings are timed as ordinary
paths at the shift period.

Exceptions
~~~~~~~~~~

The constraints have no multicycle path. Every exception other than the crossings is
listed here with what shows it to be safe.

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Exception
     - Mode
     - Shown by
   * - Check arcs from ``CLK`` to ``SI`` of every SDFH and SDFL disabled
     - func
     - With ``SE`` at 0 the next state of every SDFH and SDFL ignores ``SI``, proved
       from the kit's Liberty functions at both corners in
       ``tests/test_fft_sdc_proof.py``
   * - Paths into each lockup latch's ``D`` pin (``bsk_lockup_*``)
     - func
     - ``fec_func_scope.tcl`` walks every latch's fanout when it is read and stops
       unless the latch reaches only ``SI`` pins through buffers and inverters.
       ``tests/test_fec_constraints.py`` shows it stopping on each bad fanout.
   * - Hold from every register into a scan flop's ``D`` pin
     - shift
     - With ``SE`` at 1 the next state ignores ``D``, proved in the same unit tests
   * - Every path from ``scan_en`` and ``test_mode``
     - flow
     - Both hold still through every shift and capture. Timed against one clock they
       would stand as crossings into the other domain.

The ``SI`` arcs are disabled rather than cut by a false path, so that a scan hop from
the other clock keeps its crossing bound. Ports, the SRAM inputs and the clock gates'
enables keep their hold checks in the shift mode. No path runs from a ``clk_io``
register into an SRAM (the start database has none), so unlike the FFT block the
shift mode needs no cut there.

Test plans
----------

The plans are ``plan_full.toml`` and ``plan_reduced.toml``. They were fixed before any
run of the block.

=========================== ============ ============
Entry                       Full         Reduced
=========================== ============ ============
Chains (scan ports)         8            4
Scan cells after the swap   2,067        543
Cells per chain             258 or 259   135 or 136
``max_length``              272          144
=========================== ============ ============

``max_length`` leaves room for a netlist drop that adds 104 flops at full size before
a port must be added (32 at the reduced size). The scan map swaps ``DFFHQNx1`` to
``SDFHx1`` and ``DFFLQNx1`` to ``SDFLx1``, the only flops that synthesis leaves here.
Lockup latches are ``DHLx1`` and ``DLLx1`` and port buffers ``BUFx2``. No flop has an
asynchronous set or reset, so none is excluded, and no cell is dont-touch. The
synchronizers are found by structure (19 at either size), so the plans list none.

Two fixed segments keep a received symbol in the bit order of ``in_data`` and
``in_last`` (r0 from its low bit, then r1, then the last flag), so that one run of
pattern bits loads a symbol into either register.

.. list-table::
   :header-rows: 1
   :widths: 22 43 15 10 10

   * - Segment
     - Cells, in shift order
     - Class
     - Full
     - Reduced
   * - ``symbol_capture``
     - ``in_capture[0]`` to ``in_capture[2*SOFT_BITS]``
     - clk_io, falling
     - 9
     - 7
   * - ``symbol_register``
     - ``u_core.soft0``, ``u_core.soft1`` (each from bit 0), ``u_core.symbol_last``
     - clk_core, rising
     - 9
     - 7

Flow settings
-------------

The settings are split by what reads them, and ``flow/run.py`` keys each stage on the
files it reads, so a change to the reduced size or to a stage after the start does not
make a new full-size start.

==================== ====================================================================
File                 Holds
==================== ====================================================================
``config.mk``        what the start reads: synthesis (Slang, ``-noabc``, no adder map, no
                     ABC delay target), the three SDCs, both corners' Liberty, the SRAM
                     views, the macro halos, the scan swap after the floorplan and the
                     placement density
``size_full.mk``     nothing, the RTL's defaults are the full size
``size_reduced.mk``  the reduced parameters, and the hook that takes the short clock roots'
                     spacing rule and the unused track grids away before detailed routing
``variant.mk``       what the runs read after the start: each flow's stitch and post-tree
                     hooks, the clock wire setting, the SDC read again after the tree, the
                     20 ps hold margin of repair and the functional SDC of the reorder
==================== ====================================================================

``flow/run.py`` passes the cells not to use on make's command line, where the
platform cannot overwrite them, and the block adds none. It also sizes the core for
65% utilization (50% reduced) from the synthesized area, with an allowance for the
scan swap and 7% for growth during placement. This block grows by about 11%, mostly
through the 1,200 buffers that timing-driven placement puts on the wide fanout of the
ACS array (the symbol bits, ``first_step`` and ``forced`` reach every state), so the
full start sits at 67.4%.

The eight SRAMs of the full size are placed by the flow's macro placer with halos of
6 um to the left and right and 4 um above and below. Rows stop where the halo does, so
that no sliver of rows is left beside an SRAM out of reach of the ground straps. The
placer sets the SRAMs in two rows of four, on the right of the core, with only their
halos between them. The standard cells fill a strip on the left and a band between
the two rows. Every SRAM's pins lie along one of its long sides and face a halo,
which carries wires but no cells.

The start
---------

The full-size start (``build/fec_full/results/asap7/fec/start/3_3_place_gp.odb``) is
the one that the files of commit cac4e15 make, and it is recorded in
``runs/2026-12-21-fec-start``. The block's sources, constraints, flow settings
(``config.mk``, ``size_full.mk`` and ``variant.mk``) and test plans are frozen from that
commit on. A change to any of them makes a new start, and every run from the old one
is then redone.

===================================== ============================================
Figure                                Full-size start
===================================== ============================================
Cells (standard cells, no taps)       26,923
Scan cells                            2,067
clk_core:rise (gated)                 1,934 (1,809)
clk_io:rise (gated) / clk_io:fall     107 (72) / 26
Clock gates with ``SE`` tied low      57
SRAMs                                 8
Standard-cell area                    3,344.8 um2
Core, and what the SRAMs block        13,105.7 um2, 8,144.0 um2
Utilization                           67.4%
Setup WNS, slow corner, functional    -100.2 ps (8.3% of ``clk_core``'s period)
===================================== ============================================

Verification
------------

``bench/run.sh [full|reduced] [smoke|stalls|resets|workload] [seed] [frames]`` runs the
model's self-check, generates vectors for the seed under ``build/rtl_work/``, builds the
testbench with Verilator and runs it. Further arguments are passed to the simulator.
Vectors are never committed. The first input frames are the edge cases: the longest
frame, a frame with one information bit, a frame of the ``K-1`` tail steps alone, and a
run without ``in_last`` longer than ``MAX_STEPS``, which the decoder splits. The other
frames have random lengths and mix noiseless symbols, Gaussian noise at 4 dB and
1 dB, random values, constant values, values next to the middle and flipped hard
decisions.

The testbench ``bench/fec_tb.sv`` drives the two clocks at unrelated periods picked from
the seed (``clk_core`` is the slower one in some seeds), stalls both streams at random
and compares every word with the model. It reads nothing inside the DUT and prints
``BENCH PASS`` or ``BENCH FAIL``. It holds a bit-exact copy of the model's arithmetic.
Given vectors (``+vectors=DIR``) it first checks that its copy gives every expected
word. Without vectors, as in a gate-level run, it makes the frames from the seed (with
uniform rather than Gaussian noise) and takes the expected words from its copy. The
``FEC_*`` size defines select the reduced configuration. Without them the DUT keeps its
own defaults. The check that ``scan_out`` is tied low needs ``FEC_SCAN_OUT_TIED``,
which ``run.sh`` sets.

================ ==============================================================================
Test             What it does
================ ==============================================================================
``smoke``        every frame, with random stalls on both sides; no frame may be lost
``stalls``       a consumer that takes a word in 3% of cycles, so every stage fills; fails
                 unless ``in_ready`` held the input back
``resets``       each domain reset alone in mid-traffic, three times, in a seeded order
``workload``     frames back to back with neither side stalling, at the periods given as
                 ``+io_period_ns`` and ``+core_period_ns``, which it requires; ``run.sh``
                 passes the configuration's own periods unless they are given
================ ==============================================================================

Throughout, the testbench fails if ``in_ready`` or ``out_valid`` is high while
``rst_io`` or ``io_reset_active`` is. Around each reset it offers a symbol and is ready
for a word from the reset request on, and in the first cycle after ``io_reset_active``
falls it requires the symbol to be taken and no word to be offered. The resets test
fails unless all six resets were followed by such a first-cycle access, and every frame
accepted after the last reset must come out complete.

Note that at the reduced size the candidates' difference stays far below the bound,
so a path metric one bit narrower than ``METRIC_BITS`` passes the reduced bench. The
full size catches it.

The simulation models of ``ICGx1_ASAP7_75t_R`` and ``fakeram7_256x32`` in ``model/``
are used only by the testbench. The RAM model stores ``wd_in`` on a write and returns
the old word, and ``rd_out`` holds while ``ce_in`` is low.
