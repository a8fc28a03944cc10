FFT engine test block
=====================

``fft_engine`` is a streaming FFT that we use as the first test block of the scan
stitcher. Its job is to carry the structures a stitcher has to cope with: three clock
domains, flops on both clock edges, thousands of flops behind clock gates, twelve SRAM
macros, synchronizers and a reset scheme that crosses domains. It is compact,
parameterized SystemVerilog that both Yosys (``read_slang``) and Verilator read.

Samples of ``LANES`` independent channels arrive on ``clk_adc``, cross to ``clk_fft``
through an asynchronous FIFO, are multiplied by a window, transformed by a radix-2\ :sup:`2`
single-path delay feedback (SDF) pipeline, reordered to natural order and cross to
``clk_host`` through a second FIFO. The lanes share one arithmetic pipeline in turn,
one lane of one sample per ``clk_fft`` cycle, but every lane has its own delay lines,
window RAM and reorder RAM. A frame is ``N = 2**LOG2N`` samples per lane.

Parameters
----------

The RTL defaults are the full size. The reduced size is used in CI and is selected
with ``VERILOG_TOP_PARAMS = LANES 1 LOG2N 4 DW 6 TW 6 SRAM_MIN_DELAY 8 SCAN_CHAINS 4``.

================== ===== ======= ===================================================
Parameter          Full  Reduced Meaning
================== ===== ======= ===================================================
``LANES``          2     1       channels per sample (1, 2, 4 or 8)
``LOG2N``          9     4       frame of ``2**LOG2N`` samples, at most 9
``DW``             16    6       bits of the real and of the imaginary part
``TW``             14    6       twiddle bits, at most 16
``SRAM_MIN_DELAY`` 64    8       delay lines at least this long use a RAM macro
``SCAN_CHAINS``    24    4       width of ``scan_in`` and ``scan_out``
================== ===== ======= ===================================================

The reduced size keeps every structure that the stitcher has to handle (three clocks,
both edges, the clock gates, every synchronizer and three SRAMs) in about 5,000 cells,
because detailed routing takes most of the time of a CI run and grows with the cell
count. Its ``SRAM_MIN_DELAY`` is half a frame, so the delay line of the first stage
still sits in a RAM macro.

``rtl/fft_engine.f`` lists the RTL files in compile order. ``rtl/fft_twiddle_rom.sv``
is written by ``model/gen_twiddle.py`` and must not be edited by hand.

Ports
-----

Every port is a scalar or a packed vector. Lane ``l`` of a sample sits in bits
``[l*2*DW +: 2*DW]``, real part in the low ``DW`` bits, both parts two's complement.

===================== ===== ================ ==============================================
Port                  Dir   Clock            Function
===================== ===== ================ ==============================================
``clk_adc``           in                     sample input clock
``rst_adc``           in    ``clk_adc``      synchronous reset, active high
``in_valid``          in    ``clk_adc``      sample offered
``in_ready``          out   ``clk_adc``      sample accepted when both are high
``in_data``           in    falling clk_adc  ``LANES*2*DW`` bits, sampled on the falling edge
``in_reset_active``   out   ``clk_adc``      input side held in reset
``clk_fft``           in                     transform clock
``rst_fft``           in    ``clk_fft``      synchronous reset, active high
``clk_host``          in                     output and configuration clock
``rst_host``          in    ``clk_host``     synchronous reset, active high
``out_valid``         out   ``clk_host``     result offered
``out_ready``         in    ``clk_host``     result taken when both are high
``out_data``          out   falling clk_host ``LANES*2*DW`` bits, launched on the falling edge
``out_last``          out   falling clk_host last bin of a frame, launched with ``out_data``
``out_reset_active``  out   ``clk_host``     output and configuration side held in reset
``cfg_valid``         in    ``clk_host``     configuration write offered
``cfg_ready``         out   ``clk_host``     write accepted when both are high
``cfg_addr``          in    ``clk_host``     12-bit word address
``cfg_data``          in    ``clk_host``     32-bit write data
``scan_in``           in                     ``SCAN_CHAINS`` bits, unused in RTL
``scan_out``          out                    ``SCAN_CHAINS`` bits, tied low in RTL
``scan_en``           in                     unused in RTL
``test_mode``         in                     unused in RTL
===================== ===== ================ ==============================================

``in_data`` is captured by a bank of falling-edge flops, so the source must hold it
stable around the falling edge of ``clk_adc`` in the cycle in which ``in_valid`` is
high. ``out_data`` and ``out_last`` come from falling-edge flops that copy the head of
the output FIFO half a cycle after the rising edge that advanced it, so they are stable
at the rising edge where ``out_valid`` and ``out_ready`` are sampled.

``in_valid`` may fall before its sample is taken. Once ``out_valid`` is high, it,
``out_data`` and ``out_last`` hold until the result is taken or a reset reaches the
output side.

Configuration registers
-----------------------

The configuration port is write-only. A write completes in ``clk_fft`` a few cycles
after it is accepted, and ``cfg_ready`` stays low until then, so a second write cannot
overtake the first.

======================================= ========= ============================================
Address                                 Name      Contents
======================================= ========= ============================================
``0x000``                               CTRL      bit 0 ``window_enable``, cleared by ``rst_fft``
``0x800 + 0x100*lane + n``, ``n < N/2`` WINDOW    bits 15:0 coefficient ``n`` of ``lane``
======================================= ========= ============================================

Writes to any other address are ignored, and so are the other bits. The window is
symmetric, so sample ``n`` of a frame and sample ``N-1-n`` share coefficient ``n``. A
window write takes the RAMs for one cycle, and the pipeline holds for that cycle.

A write applies from the first sample that ``clk_fft`` takes after the write
completes, in every lane of that sample. Because samples wait in the 8-entry input
FIFO, that sample may have been accepted at the input up to 8 samples before the
write was accepted, and it is never later than the first sample accepted after
``cfg_ready`` returns. Coefficients and CTRL should therefore be changed between
frames.

Datapath and fixed-point rules
------------------------------

All shifts below are arithmetic, so they round towards minus infinity, and "saturate"
clamps to ``[-2**(DW-1), 2**(DW-1)-1]``. The reference model in
``model/fft_model.py`` follows these rules bit for bit.

1. Window. With ``window_enable`` set, each part ``x`` becomes
   ``(x*w + 2**15) >> 16`` for the unsigned 16-bit coefficient ``w``. Otherwise the
   sample passes unchanged.
2. Butterfly. Stage ``s`` (``s = 0 .. LOG2N-1``) has a delay ``D = N >> (s+1)`` and
   pairs sample ``j`` with sample ``j + D`` in each block of ``2*D``. For each part,
   the sum becomes ``(a + b + 1) >> 1`` and the difference ``(a - b + 1) >> 1``,
   saturated, so the width stays ``DW`` and the whole transform is scaled by ``1/N``.
   Only ``a = 2**(DW-1)-1`` with ``b = -2**(DW-1)`` needs the saturation. A block leaves
   the stage as its ``D`` sums followed by its ``D`` differences.
3. Radix-2\ :sup:`2` pairs. Stages are paired as (0, 1), (2, 3) and so on, and with an
   odd ``LOG2N`` the last stage stands alone. The first stage of a pair multiplies
   differences ``j >= D/2`` by ``-j``, which maps ``(re, im)`` to ``(im, -re)`` and
   saturates ``-re``.
4. Rotator. After every pair whose second stage has ``D >= 2``, sample ``m`` of each
   block of ``4*D`` is multiplied by ``W**k`` with ``W = exp(-2*pi*i/N)``,
   ``k = e*j*N/(4*D)``, ``j = m mod D`` and ``e = 0, 2, 1, 3`` for the four quarters of
   the block. With twiddle codes ``(c, s)`` the result is
   ``(re*c - im*s + 2**(TW-2)) >> (TW-1)`` and ``(re*s + im*c + 2**(TW-2)) >> (TW-1)``,
   saturated. For ``D = 2`` only powers of ``W8`` occur. ``W8**0`` passes, ``W8**2`` is
   the exact ``-j`` of rule 3, and ``W8`` and ``W8**3`` use one constant ``C`` (the
   cosine code of pi/4) as ``(C*(re+im), C*(im-re))`` and ``(C*(im-re), -C*(re+im))``
   with the rounding above. The ``W8`` and ``W8**3`` forms equal the general formula
   with the table codes. For ``D >= 4`` every power, ``W**0`` included, is multiplied by
   its table codes.
5. Twiddle codes. The generated table holds 16-bit codes ``min(floor(v*2**15 + 1/2),
   2**15-1)`` of ``cos`` and ``sin`` for the 65 angles ``2*pi*k/512``, ``k = 0 .. 64``.
   A ``TW``-bit code is ``min((code + 2**(15-TW)) >> (16-TW), 2**(TW-1)-1)``, worked out
   at elaboration. Other angles are unfolded from this eighth of a turn by swapping
   cosine and sine and by quarter turns of ``-j``, which only swap and negate codes.
6. Reorder. The pipeline delivers bins in bit-reversed order. The reorder RAM of each
   lane is written and read at the same address on every step, with frames taking
   natural and bit-reversed addresses in turn, so the word read back is the previous
   frame in natural order. Bin 0 leaves first and ``out_last`` marks bin ``N-1``.

Against ``numpy.fft.fft(x)/N`` on random inputs of quarter scale, the model's error
is at most 4 LSB and at most 1 LSB rms (measured at full size: 3.3 LSB largest,
0.72 LSB rms, +0.5 LSB mean, the mean coming from the half-up rounding).

Throughput and flushing
-----------------------

``clk_fft`` does one lane of one sample per cycle, so it must run faster than
``LANES`` times the sample rate to keep up. When it does not, or when ``out_ready``
is held low, the FIFOs fill and ``in_ready`` falls. A frame leaves the engine while the
frame after next enters. When the input has been empty at a frame boundary for 64
``clk_fft`` cycles while real frames are still inside, the core steps whole flush
frames through the pipeline until every real frame has come out. Flush frames never
reach the output. A frame whose input stopped part way stays inside until it is
completed, and so do the two frames before it.

A slow source meets back-pressure too. When its samples come so far apart that the
input is empty at a frame boundary for 64 ``clk_fft`` cycles, flush frames start at
every boundary, and ``in_ready`` can then stay low for up to two frame times
(``2*LANES*N`` ``clk_fft`` cycles) while they pass. For example, with ``clk_fft`` at
700 ps and one sample every 100 ``clk_fft`` cycles, ``in_ready`` is low for 4 sample
periods at every frame boundary after the first, and the data stays correct.

Clocks and crossings
--------------------

The three clocks are unrelated, and any of them may stop and restart while no reset
is in progress. Every synchronizer is two plain flops in series, named
``*_meta`` (first stage, which feeds only the second) and ``*_sync``, each fed by a
flop in the source domain. Hierarchical names below are as Yosys flattens them.

===================================== ===================================== ==== ==================
First stage                           Second stage                          Bits Crossing
===================================== ===================================== ==== ==================
``u_in_fifo.read_gray_meta``          ``u_in_fifo.read_gray_sync``          4    clk_fft → clk_adc
``u_in_fifo.write_gray_meta``         ``u_in_fifo.write_gray_sync``         4    clk_adc → clk_fft
``u_out_fifo.read_gray_meta``         ``u_out_fifo.read_gray_sync``         4    clk_host → clk_fft
``u_out_fifo.write_gray_meta``        ``u_out_fifo.write_gray_sync``        4    clk_fft → clk_host
``u_adc_reset.hub_reset_meta``        ``u_adc_reset.hub_reset_sync``        1    clk_fft → clk_adc
``u_host_reset.hub_reset_meta``       ``u_host_reset.hub_reset_sync``       1    clk_fft → clk_host
``u_reset_hub.adc_request_meta``      ``u_reset_hub.adc_request_sync``      1    clk_adc → clk_fft
``u_reset_hub.adc_acknowledge_meta``  ``u_reset_hub.adc_acknowledge_sync``  1    clk_adc → clk_fft
``u_reset_hub.host_request_meta``     ``u_reset_hub.host_request_sync``     1    clk_host → clk_fft
``u_reset_hub.host_acknowledge_meta`` ``u_reset_hub.host_acknowledge_sync`` 1    clk_host → clk_fft
``u_cfg_bridge.request_meta``         ``u_cfg_bridge.request_sync``         1    clk_host → clk_fft
``u_cfg_bridge.acknowledge_meta``     ``u_cfg_bridge.acknowledge_sync``     1    clk_fft → clk_host
===================================== ===================================== ==== ==================

Three multi-bit paths cross without synchronizers, because a handshake keeps their
source stable while they are read. They need a maximum-delay constraint.

================================================ ========== ========================================
Path                                             From → to  Bound
================================================ ========== ========================================
``u_in_fifo`` storage to the core                adc → fft  one ``clk_fft`` period
``u_out_fifo`` storage to the output bank        fft → host half a ``clk_host`` period (falling edge)
``u_cfg_bridge.held_address``, ``held_data``     host → fft two ``clk_fft`` periods
================================================ ========== ========================================

Resets
------

Each domain has its own synchronous, active-high reset. No flop has an asynchronous
set or reset, and data registers (delay lines, FIFO storage, banks) have no reset at
all. At power-up all three resets must be asserted together while every clock runs at
least 16 cycles.

A reset of any one domain resets the whole stream path, because the two FIFOs must
restart empty on both sides. The reset hub in ``clk_fft`` coordinates this with a
reset agent in each of the other two domains:

1. The domain whose reset is asserted holds its own logic in reset at once. An agent
   also raises a request to the hub and keeps it until the hub answers.
2. The hub holds the ``clk_fft`` side in reset, without touching its FIFO pointers,
   and raises ``hub_reset``. Each agent puts its domain in reset, clears its FIFO
   pointers and acknowledges.
3. With both acknowledges in, no side can act on a pointer, so the hub clears the
   ``clk_fft`` pointers. It drops ``hub_reset`` once every reset input and request is
   low, and it returns to run only after both agents have left reset.

``in_reset_active`` and ``out_reset_active`` are high from the cycle the reset reaches
that side until the side is released. While they are high, ``in_ready``,
``out_valid`` and ``cfg_ready`` are low. A domain's own reset forces its port low in
the same cycle. A reset of another domain reaches the port after its request and
``hub_reset`` have passed their synchronizers, within one cycle of the resetting
domain's clock, three ``clk_fft`` cycles and three cycles of the port's clock, and
samples accepted in between are dropped with the rest. A reset that arrives while the
block is still leaving an earlier one waits for that to finish.

In the first cycle after ``in_reset_active`` falls, ``in_ready`` is high. In the first
cycle after ``out_reset_active`` falls, ``out_valid`` is low, and ``cfg_ready`` is high
unless a write accepted before the reset is still to be performed.

================================ ============== ============== ==============
Effect                           ``rst_adc``    ``rst_fft``    ``rst_host``
================================ ============== ============== ==============
Both FIFOs and the pipeline      emptied        emptied        emptied
Frames not yet fully output      dropped        dropped        dropped
CTRL                             kept           cleared        kept
Window coefficients (RAM)        kept           kept           kept
Accepted configuration write     completed      completed      may be dropped
================================ ============== ============== ==============

A configuration write crosses by a four-phase request and acknowledge. If ``rst_fft``
hits before the write is acknowledged, the write is performed once the hub has
released ``clk_fft``, so a CTRL write still in flight lands after the reset clears
CTRL. ``rst_host`` drops a write that ``clk_fft`` has not yet seen.

Frames are dropped whole or cut, never shifted. After ``in_reset_active`` falls, the
first accepted sample is sample 0 of a new frame. After ``out_reset_active`` falls, the
first result is bin 0 of the first frame accepted after the reset. A frame that was
being delivered when ``out_reset_active`` rose simply ends without ``out_last``.

Structures for the scan stitcher
--------------------------------

Counts are from the ``synth`` step of OpenROAD-flow-scripts on asap7 with RVT cells,
Slang front end, ``SYNTH_ARGS = -noabc``, an empty ``ADDER_MAP_FILE`` and
``DFFHQx4``, ``DFFLQx4``, ``ICG*`` and ``SDF*`` among the cells not to use. Every flop
is a ``DFFHQNx1`` or ``DFFLQNx1``.

==================================== =========== ==========
Cells and flops                      Full        Reduced
==================================== =========== ==========
Standard cells after synthesis       44,881      5,062
ICGx1 clock gates                    43          25
fakeram7_256x32 macros               12          3
clk_adc, falling edge                64          12
clk_adc, rising edge, gated          512         96
clk_adc, rising edge, not gated      20          20
clk_fft, rising edge, gated          5,065       273
clk_fft, rising edge, not gated      302         132
clk_host, falling edge               65          13
clk_host, rising edge, not gated     67          67
==================================== =========== ==========

Falling-edge flops are the input capture bank (``in_capture``, ``LANES*2*DW`` bits on
``clk_adc``) and the output bank (``out_data`` and ``out_last``, ``LANES*2*DW + 1``
bits on ``clk_host``). Clock gates are ``ICGx1_ASAP7_75t_R`` cells, instantiated
through ``fft_clock_gate`` with ``SE`` tied low. They gate the output register of
every stage and rotator, the sample and window registers, every flop delay line (one
gate per lane), every FIFO entry and the lane gather register.

RAM macros, per lane (instance paths below ``u_core``, each ending in ``u_macro``):

==================================== ============================================ ==== =======
Use                                  Instance path                                Full Reduced
==================================== ============================================ ==== =======
Stage delays from ``SRAM_MIN_DELAY`` ``g_stage[s].u_stage.g_lane[l].u_delay...``  3    1
Window coefficients                  ``g_window[l].u_window_ram...``              1    1
Reorder, ``N`` words                 ``g_reorder[l].u_reorder_ram...``            2    1
==================================== ============================================ ==== =======

A delay line of ``D`` samples keeps ``D-1`` words in its macro and uses the macro's
output register as the last stage. Its address counter wraps at ``D-2`` and the macro
is enabled only on that lane's steps, so it relies on ``rd_out`` holding while
``ce_in`` is low.

The reduced size's flow settings add two things that the RTL does not have, so that
CI stitches around them. After the power grid, a hard placement blockage 2 um wide
stands on the core's lower edge between x = 17 and 19 um, up to y = 14 um, across the
strip under the SRAMs where the chains run. After global placement, the twelve bits of
``u_core.sample_q`` are stitched by hand in bit order, each bit's ``SI`` on the
previous bit's output net, as test logic stitched in the RTL would be. The reduced
test plan marks bits 1 to 11 dont-touch and keeps the configuration bridge's
``write_data`` register in bit order as a fixed segment. The specification's section
on the reduced configuration gives the reasons and the checks.

Verification
------------

``bench/run.sh [full|reduced] TEST [seed]`` checks the generated
table against its generator, checks the model against numpy, generates vectors for
the seed under ``build/rtl_work/``, builds the testbench with Verilator and runs it.
Vectors are never committed. Frame 0 is random at full scale, and frame 1 holds the
range edges that the difference saturation covers. The other frames mix random,
quarter-scale, tone, impulse, constant and small inputs. The testbench ``bench/fft_tb.sv`` drives the three clocks
at unrelated periods picked from the seed, loads the window through the configuration
port, stalls both streams at random and compares every result with the model. It
reads nothing inside the DUT and prints ``BENCH PASS`` or ``BENCH FAIL``.

The testbench also holds a bit-exact copy of the model's arithmetic. Given vectors
(``+vectors=DIR``, as ``run.sh`` passes them) it first checks that its copy gives
every expected frame. Without vectors, as in sign-off's gate-level runs, it makes the
window and the frames from the seed and takes the expected results from its copy.
The ``FFT_*`` size defines select the reduced configuration. Without them the DUT
keeps its own parameter defaults, which are the full configuration, so no parameter
is overridden. The check that ``scan_out`` is tied low needs ``FFT_SCAN_OUT_TIED``,
which ``run.sh`` sets, because a stitched netlist drives ``scan_out`` from its chains.

==================== ==============================================================================
Test                 What it does
==================== ==============================================================================
``smoke``            plain frames, windowed frames, then plain again, with random stalls
``stalls``           a slow consumer, so both FIFOs fill and ``in_ready`` falls
``resets``           each domain reset alone in mid-traffic, twice, in a seeded order, each followed
                     by a transfer attempt on every port in the first cycle after the reset ends
``workload``         windowed frames back to back with neither side stalling, every clock at the
                     block's own period (clk_adc 1.0 ns, clk_host 1.1 ns, and clk_fft from
                     ``+period_ns``, which ``run.sh`` and sign-off pass at the full size, or
                     2.5 ns); sign-off's power and ir checks take its activity
``ctrl_between``     a whole frame, then CTRL flipped while the input waits inside the flush time-out
                     (12 to 41 ``clk_fft`` cycles after the last sample), eight times; the frame
                     before each write must come out with the old setting in every lane and the
                     frame after it with the new
``ctrl_paused``      the input held at a random sample of a frame for 1,024 to 3,071 ``clk_fft``
                     cycles, CTRL flipped, then the rest of the frame, eight times; every lane must
                     switch exactly at the held sample
``ctrl_streaming``   CTRL flipped while samples stream with random input stalls, eight times;
                     every lane must switch at the same sample, within the range that the input
                     FIFO's 8 entries leave open
==================== ==============================================================================

The three CTRL tests run at the full size only (at least two lanes, and
``ctrl_streaming`` needs ``N >= 64``), with ``clk_adc`` at 5.4 ns, ``clk_fft`` at
2.5 ns and ``clk_host`` at 3.0 ns, and compare every bin of every lane with the
model, the window applied per sample as the configuration rule says.

The resets test checks that no port accepts a transfer while its side is in reset,
that results before a reset are correct as far as they go, and that every frame
accepted after the last reset comes out complete. It fails if fewer than 18 port
accesses followed the six resets. The simulation models of ``ICGx1_ASAP7_75t_R`` and
``fakeram7_256x32`` in ``model/`` are used only by the testbench. The RAM model stores
``wd_in`` on a write and returns the old word, and ``rd_out`` holds while ``ce_in`` is
low.
