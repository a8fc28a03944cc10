basilisk-scan user guide
========================

basilisk-scan stitches the scan chains of a placed ASAP7 block for you. You
write a test plan that gives the number of chains, their longest allowed
length and the ports they use. After global placement the tool builds chains
that differ in length by one flop at most, puts a lockup latch wherever a chain
passes from one clock domain or clock edge to another, and orders every chain
along short routes around the SRAM macros. After clock-tree synthesis it
reorders the cells inside each chain with the real clock latencies, so that
the stock hold repair finds few scan hops to buffer. Both steps run inside
the OpenROAD-flow-scripts flow through its hook scripts, and both can be run
by hand on a database.

The tool never edits the database it reads. Each step writes a change list,
a Tcl file that the flow's own OpenROAD session replays, together with
SCANDEF, a chain report for the pattern generator and the chain plan that the
next step reads back. The change list carries a digest of the netlist it was
made for, and replay refuses any other netlist, so a stale list cannot be
applied by mistake.

The specification holds the algorithms and every figure that verification
uses, and they are not repeated here. The reduced FFT configuration that CI
runs serves as the example throughout.


What the block must provide
---------------------------

Scan ports
~~~~~~~~~~

The scan ports are declared in the RTL and left unconnected there. The tool
connects them, and the test plan names them.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Plan key
     - In the RTL
   * - one scan-in per chain (``scan_in[k]``)
     - input
     - ``chains.scan_in``
     - unread
   * - one scan-out per chain (``scan_out[k]``)
     - output
     - ``chains.scan_out``
     - tied low
   * - scan enable (``scan_en``), active high
     - input
     - ``chains.scan_enable``
     - unread
   * - test mode (``test_mode``), active high
     - input
     - ``chains.test_mode``
     - unread

The FFT block declares them with the number of chains as a parameter:

.. code-block:: systemverilog

   input  logic [SCAN_CHAINS-1:0] scan_in,
   output logic [SCAN_CHAINS-1:0] scan_out,
   input  logic                   scan_en,
   input  logic                   test_mode
   ...
   assign scan_out = '0;

The flow's port buffering may put a buffer on a port before stitching. A
scan-in port that drives exactly one buffer keeps it and the chain starts
behind it, and a scan-out port driven by a buffer from a constant keeps the
buffer, whose input moves to the chain. A scan-in port that drives anything
else, or a scan-out port that is driven by logic or shares its net, stops the
tool. Both enables must be active high, which is the only level that the
chain report's ``active`` field takes.

Clock gates
~~~~~~~~~~~

Every clock gate between a clock port and a scan flop must be an integrated
clock gate with a test enable pin (SE on the kit's ICGx1). In shift mode every
gate must pass the clock, and the usual mapping ties SE low, as the FFT
block's own gate does:

.. code-block:: systemverilog

   // SE is tied low here and connected to test mode by the scan tool
   ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));

The tool connects every SE that is tied low or left unconnected to the
test-mode port, behind that port's buffer, and lists each gate in the chain
report under ``clock_gates``. An SE tied high, or already on the scan-enable
or test-mode port, is left alone. A gate whose SE is driven by logic, or a
dont-touch gate whose SE is not on the test-mode port, stops the tool. The
path from a clock port to a scan flop may hold buffers, inverters and clock
gates only, and every clock port needs one clock in the shift-mode SDC.

The scan swap
~~~~~~~~~~~~~

Synthesis maps every flop to a plain master. The floorplan hook
(``tcl/hooks/scan_swap.tcl``) then swaps each one to its scan master by the
plan's ``[[cells.scan]]`` map, in odb, because ``scan_replace`` crashes on
asap7. Each flop keeps its name, location and connections, and its SE pin goes
on the scan-enable port. The swap runs before global placement, so the start's
timing and area are those of the scan cells. For the kit's RVT cells the map
is:

.. list-table::
   :header-rows: 1

   * - Functional master
     - Scan master
     - Captures on
   * - ``DFFHQNx1_ASAP7_75t_R``
     - ``SDFHx1_ASAP7_75t_R``
     - rising edge
   * - ``DFFLQNx1_ASAP7_75t_R``
     - ``SDFLx1_ASAP7_75t_R``
     - falling edge

The swap checks every flop before its first edit and stops unless each has a
scan master or is excluded by the plan with a reason. Flops with an
asynchronous set or reset (``DFFASRHQNx1``) have no scan master, so they must
be excluded. The swap also stops when the number of flops after it differs
from the number before.

Dont-use cells
~~~~~~~~~~~~~~

``flow/run.py`` passes this list as ``DONT_USE_CELLS`` on make's command line:

.. code-block:: text

   *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R

The first four entries are the platform's own list, kept as they are. The
platform assigns ``DONT_USE_CELLS`` with ``=``, which overwrites a design
configuration's value, so only the command line can add to it.

.. list-table::
   :header-rows: 1

   * - Cells
     - Why they are kept from synthesis and repair
   * - ``SDF*``
     - Scan cells enter the netlist only through the swap, where the plan's
       map and the flop count are checked, and repair never changes a scan
       cell to another master.
   * - ``ICG*``
     - Every clock gate in the netlist is one that the RTL instantiates, with
       its SE pin as the RTL left it, and repair does not resize it.
   * - ``DFFHQx4``, ``DFFLQx4``
     - These flops have a Q output and no scan twin in the kit. Yosys prefers
       them (DFFLQx4 for every falling-edge flop), so without the bar the
       swap would stop on them.


The test plan
-------------

The test plan is a TOML file, read and checked completely before any other
work. Unknown keys are an error. The plan of the reduced FFT configuration
begins with the two tables that every plan needs:

.. code-block:: toml

   [chains]
   count = 4
   max_length = 160
   scan_in = "scan_in[{index}]"
   scan_out = "scan_out[{index}]"
   scan_enable = "scan_en"
   test_mode = "test_mode"

   [cells]
   lockup_open_high = "DHLx1_ASAP7_75t_R"
   lockup_open_low = "DLLx1_ASAP7_75t_R"
   buffer = "BUFx2_ASAP7_75t_R"

   [[cells.scan]]
   from = "DFFHQNx1_ASAP7_75t_R"
   to = "SDFHx1_ASAP7_75t_R"

   [[cells.scan]]
   from = "DFFLQNx1_ASAP7_75t_R"
   to = "SDFLx1_ASAP7_75t_R"

The other tables are optional and may be repeated. Their ``cells`` and
``stages`` entries are instance name patterns, in which ``*`` matches any run
of characters and every other character stands for itself, including the
backslashes and dollar signs of names that Yosys writes. Use TOML's literal
strings (single quotes) for such names, so that the backslashes stay, as the
full-size plan does:

.. code-block:: toml

   [[fixed_segment]]
   name = "cfg_write_data"
   cells = ['u_cfg_bridge.write_data\[*\]$_DFFE_PP_']

Every pattern must match at least one instance, and the matches of one
pattern are taken in natural order (``reg_2`` before ``reg_10``).

``[chains]``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Key
     - Holds
     - Refused when
   * - ``count``
     - the number of chains, one scan-in and one scan-out port each
     - not a positive integer, or more chains than scan cells
   * - ``max_length``
     - the most scan cells on one chain
     - not a positive integer, or below ceil(F/N) for F scan cells on N
       chains
   * - ``scan_in``, ``scan_out``
     - port names, with ``{index}`` running from 0 to ``count`` - 1
     - any field other than ``{index}``, no ``{index}`` when ``count`` is
       above 1, or a port that does not exist with that direction
   * - ``scan_enable``, ``test_mode``
     - input ports, active high
     - a missing port, an output, or one port named for both

With F scan cells on N chains every chain gets floor(F/N) or ceil(F/N) cells,
so ``max_length`` only bounds the plan. Leave some room above ceil(F/N) for a
later netlist drop that adds flops.

``[cells]`` and ``[[cells.scan]]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lockup_open_high`` and ``lockup_open_low`` are the latches that join two
edge classes, transparent while their clock is high and low. ``buffer`` is the
master of every port buffer the tool adds. Each must exist in the Liberty and
in the LEF, each lockup master must be a latch of the stated phase, and the
buffer must be a buffer.

Each ``[[cells.scan]]`` entry maps a functional master (``from``) to its scan
master (``to``). The swap uses it, and the engine names the expected scan
master when it finds a flop that was not swapped. A map is refused when
``from`` is no flop, ``to`` is no flop with a scan input and a scan enable,
the two capture on different edges, or one master is mapped twice.

``[[exclude]]``
~~~~~~~~~~~~~~~

.. code-block:: toml

   [[exclude]]
   cells = ["u_status.error_flag*"]
   reason = "asynchronous set, no scan master"

Excluded flops are not stitched, and the chain report lists each under
``unstitched`` with its reason. Both keys are required, and the reason may not
be empty. An excluded cell may not be part of a fixed segment, and a
synchronizer whose stitched stage would feed an excluded stage is refused,
because its chain would end on a metastable node.

Note that the swap leaves an excluded flop as it is only when its master has
no entry in the map. An excluded flop whose master has a scan twin is swapped
like any other (the swap counts it as swapped, not as excluded), and then
stays off the chains with its SI pin unconnected. This is a known issue, to
be fixed in the swap.

The swap reads these patterns through ``flow/plan_tcl.py`` and matches them
with Tcl's ``string match``, where ``?``, brackets and backslashes are special,
and ``plan_tcl.py`` refuses a pattern with a backslash. Write exclude patterns
with ``*`` and plain characters only, so that the swap and the engine match
the same cells.

``[[fixed_segment]]``
~~~~~~~~~~~~~~~~~~~~~

A fixed segment is a run of scan cells that must stay together and in the
listed order on one chain, for example a register that a pattern generator
loads as one word. The stitch and the reorder move it as one unit and never
change its inside. A segment may pass from a falling-edge class to a
rising-edge class (it then holds a lockup latch), but never the other way.

.. list-table::
   :header-rows: 1

   * - Refused when
     - Because
   * - a cell is not a scan cell, or is excluded
     - only stitched scan cells can be held in order
   * - a cell is listed twice, or in two segments
     - the order would be ambiguous
   * - a rising-edge cell comes before a falling-edge cell
     - no lockup latch keeps one shift cycle per cell across that change
   * - the segment is longer than ceil(F/N)
     - it cannot fit on one chain
   * - the segments cannot fill chains of exactly floor(F/N) and ceil(F/N)
       cells, or force the classes into contradictory orders
     - the chains could not be balanced to within one flop

``[[dont_touch]]``
~~~~~~~~~~~~~~~~~~

.. code-block:: toml

   [[dont_touch]]
   cells = ["u_bist.state*"]
   reason = "hand-stitched test logic"

The tool changes no connection of a dont-touch cell. The database's own
dont-touch flag counts as well. A dont-touch scan cell whose SI pin is driven
by another scan cell's output (through buffers or inverters) keeps that
driver, and the two join one segment, so a stretch of chain that was stitched
by hand stays as it is and is built into a chain like a fixed segment. A
dont-touch scan cell whose SI is tied or unconnected stays out of the chains,
with the reason "dont-touch, not stitched" in the chain report, and so does
every dont-touch cell stitched behind it, since their kept hops would start
off the chain. To put a hand-stitched run on a chain, leave the SI pin of its
first cell open and that cell out of the dont-touch table, as the reduced FFT
block does (see the worked example). A run whose first cell is excluded
instead is refused, as the table below says.

.. list-table::
   :header-rows: 1

   * - Refused when
     - Because
   * - the SI pin is driven by anything but a scan cell's output
     - the kept connection is not a chain hop
   * - the SI driver is not stitched (excluded, or not a scan cell)
     - the segment would start off the chain
   * - the driver is in another edge class
     - the kept hop would need a lockup latch between the two cells
   * - a cell left out of the chains is held in place by a fixed segment or
       synchronizer
     - the two entries contradict each other
   * - a dont-touch clock gate's SE is not on the test-mode port
     - the gate would stop its flops in shift mode
   * - a dont-touch buffer drives a scan-out port
     - its input would have to move to the chain

``[[synchronizer]]``
~~~~~~~~~~~~~~~~~~~~

.. code-block:: toml

   [[synchronizer]]
   stages = ["u_fifo.write_pointer_meta*", "u_fifo.write_pointer_sync*"]

A synchronizer's stages form one fixed segment in stage order, so the only
scan load on any stage but the last is the next stage's SI pin, and no stage
but the last can end a class run or a chain. The tool also finds synchronizers
by structure (a flop whose D pin is driven straight by a flop of another
clock, and whose output drives only the D pin of one flop of its own class),
so an entry is needed only for one that the structure does not show. A stage
pattern may match a bus. Every stage must then match the same number of
flops, and the n-th match of each stage forms the n-th synchronizer. An entry
is refused when its stages match different numbers, a stage is not a flop,
the stages are in different edge classes, a stage does not drive the next
stage's D pin, or a stitched stage feeds one that is not stitched.


Running in the flow
-------------------

The flow runs the tool through hook scripts that OpenROAD-flow-scripts
sources at fixed points. The hooks take a snapshot of the database, run
``bin/basilisk`` on it in a process of its own, and replay the change list in
the flow's session. If the engine fails, the hook fails with it and the stage
stops with the database unchanged.

.. list-table::
   :header-rows: 1

   * - Hook
     - Set by
     - Runs
   * - ``tcl/hooks/scan_swap.tcl``
     - ``POST_FLOORPLAN_TCL``
     - the scan swap, at the end of the floorplan
   * - ``tcl/hooks/stitch_basilisk.tcl``
     - ``PRE_RESIZE_TCL``
     - ``basilisk stitch`` after global placement (or ``basilisk drop``
       when the block names a released chain plan), the replay, and the
       stitched netlist ``3_4_stitched.v``
   * - ``tcl/hooks/pre_cts.tcl``
     - ``PRE_CTS_TCL``
     - the clock wire setting (M5) before the tree is built
   * - ``tcl/hooks/post_cts.tcl``
     - ``POST_CTS_TCL``, with ``SKIP_CTS_REPAIR_TIMING = 1``
     - after the tree: the flow's own step from ``POST_CTS_STITCH_TCL``, the
       SDC read again, setup and hold repair, detailed placement
   * - ``tcl/hooks/post_cts_basilisk.tcl``
     - ``POST_CTS_STITCH_TCL``
     - ``basilisk reorder`` between the tree and repair, the replay, and the
       reordered netlist ``4_1_reordered.v``; keeps the database it read as
       ``4_1_reorder_input.odb``
   * - ``tcl/hooks/pre_detail_route.tcl``
     - ``PRE_DETAIL_ROUTE_TCL`` (reduced size only)
     - removes the track grids above the top routing layer and the
       non-default rule of short clock roots before detailed routing

The baseline flow sets ``STITCH=stock`` instead, which selects
``stitch_stock.tcl`` (the stock method) and ``post_cts_stock.tcl`` (nothing).
The FFT block's settings are split by stage. ``config.mk`` holds what the
start reads:

.. code-block:: make

   export SDC_FILE = $(BLOCK_DIR)/constraints/fft.sdc
   export FLOW_SDC = $(BLOCK_DIR)/constraints/fft.sdc
   export SHIFT_SDC = $(BLOCK_DIR)/constraints/fft_shift.sdc
   export CORNERS = slow fast
   export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
   export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
   export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/tcl/hooks/scan_swap.tcl

and ``variant.mk`` what the runs read after it:

.. code-block:: make

   ifneq ($(STITCH),)
   export PRE_RESIZE_TCL = $(PROJECT_ROOT)/tcl/hooks/stitch_$(STITCH).tcl
   export POST_CTS_STITCH_TCL = $(PROJECT_ROOT)/tcl/hooks/post_cts_$(STITCH).tcl
   endif
   export PRE_CTS_TCL = $(PROJECT_ROOT)/tcl/hooks/pre_cts.tcl
   export SKIP_CTS_REPAIR_TIMING = 1
   export POST_CTS_TCL = $(PROJECT_ROOT)/tcl/hooks/post_cts.tcl
   export HOLD_SLACK_MARGIN = 20
   export FUNC_SDC = $(BLOCK_DIR)/constraints/fft_func.sdc

``size_reduced.mk`` adds the reduced parameters, ``PRE_DETAIL_ROUTE_TCL``
with its ``CLOCK_NDR_MIN_SPAN``, and two hooks that only CI's reduced run
carries: ``POST_PDN_TCL`` runs ``tests/cases/fft/flow/scan_blockage.tcl``,
which adds a hard placement blockage after the power grid, and
``POST_GLOBAL_PLACE_TCL`` runs ``tests/cases/fft/flow/hand_stitch.tcl``, which
stitches the sample register by hand after global placement. Both run in the
start, so every run of that size, and a stitch by hand on its placed
database, sees them. The worked example shows what they do.
``flow/run.py`` sets the rest on make's command line: ``PROJECT_ROOT``,
``TEST_PLAN``, ``BLOCK_SIZE``, ``STITCH``, ``DONT_USE_CELLS``, the core and die
areas, ``OR_SEED`` and ``STOCK_PORT_SHIFT``. The hooks read
``TEST_PLAN``, ``SHIFT_SDC``, ``FUNC_SDC``, ``SLOW_LIB_FILES``,
``FAST_LIB_FILES``, ``HOLD_SLACK_MARGIN`` (the reorder's ``--margin``),
``BLOCK_SIZE`` and ``PROJECT_ROOT`` (passed to the SDC as ``--sdc-var``), and
the flow's own ``RESULTS_DIR`` and ``PLATFORM_DIR``, and the stitch hook the
drop's settings below. A new block sets the same variables in its own
configuration.

The stitch writes its outputs to ``$RESULTS_DIR/scan_stitch`` and the reorder
to ``$RESULTS_DIR/scan_reorder``. The later checks read the reorder's folder
when it exists.

A netlist drop in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

When a block's netlist changes after its chains went out, we want the new
chains to keep the released ones wherever the new netlist allows, rather
than be stitched again from nothing. ``basilisk drop`` does that, and the
stitch hook runs it in place of the stitch when the block's settings name a
released chain plan:

.. list-table::
   :header-rows: 1

   * - Setting
     - Names
   * - ``RELEASED_CHAIN_PLAN``
     - the released chain plan, ``scan_reorder/plan.json`` of the released
       run; set, it makes the hook drop instead of stitch
   * - ``RELEASED_DB``
     - the database that plan was made from, ``4_1_reorder_input.odb`` of
       the same run, which the reorder hook keeps for this (required)
   * - ``RELEASED_TEST_PLAN``
     - the test plan of the released run (required)
   * - ``RENAME_MAP``
     - the flops whose names changed, one ``released new`` pair a line
       (optional)

A block keeps these settings in ``tests/cases/BLOCK/flow/drop.mk``, beside
its ``config.mk``. ``flow/run.py`` gives make that file as well in every
stage after the start, and not in the start, because the released files are
chosen after the new netlist's start is frozen and its configuration must
stay as it was frozen.
The FFT block's revision 2 is set up this way. Its released run is revision
1's tool flow of the same size in the same build folder, so that run must be
made first, unless ``RELEASED_RUN`` in the environment names a folder that
holds a release's ``scan_reorder`` and ``4_1_reorder_input.odb``:

.. code-block:: make

   RELEASED_RUN := $(or $(RELEASED_RUN),$(PROJECT_ROOT)/build/fft_$(BLOCK_SIZE)/results/asap7/fft/tool)
   export RELEASED_CHAIN_PLAN = $(RELEASED_RUN)/scan_reorder/plan.json
   export RELEASED_DB = $(RELEASED_RUN)/4_1_reorder_input.odb
   export RELEASED_TEST_PLAN = $(PROJECT_ROOT)/tests/cases/fft/plan_$(BLOCK_SIZE).toml
   export RENAME_MAP = $(PROJECT_ROOT)/tests/cases/fft_r2/rename_$(BLOCK_SIZE).map

Everything else is as for a stitch. The hook passes the new placed database,
``TEST_PLAN``, ``SHIFT_SDC`` and ``SLOW_LIB_FILES``, the drop writes its files
into ``scan_stitch`` (the stitch's five and the drop report ``drop.json`` and
``drop.txt``), and the hook replays the change list and writes
``3_4_stitched.v``. The reorder then takes the drop's ``plan.json`` and the
rest of the flow, the trace and the shift simulation run unchanged:

.. code-block:: console

   $ flow/run.py fft reduced tool --cores 4
   $ flow/ci_flow.py --block fft_r2 --cores 4

At full size, ``make full BLOCK=fft_r2`` runs revision 2's start, then its
baselines beside revision 1's tool flow through the tree (``make
released``), and revision 2's tool flow once that has finished. A
non-empty ``RELEASED_RUN`` skips the released run.

``flow/run.py`` reads the four settings through make before it starts a run
of the tool flow. When a chain plan is named, the run is keyed on
``drop.mk``, on the content of every named file and on the drop's own modules
as well, so a new released run or an edited rename map redoes the run from
the stitch. A named file that is missing stops ``flow/run.py`` at once,
before the start, and an empty setting counts as not set. The stock flow's
hook reads none of them. A block run by make without ``flow/run.py`` can set
the same variables in its own configuration.

The drop report tells how much of the released chains survived:

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
   * - ``in_place``
     - on their released chain, in the released order (renamed ones too)
   * - ``moved_on_chain``, ``moved_to_chain``
     - moved, with the step that moved them (class changed, segment
       changed, balance, improvement)
   * - ``added``, ``removed``
     - new in, or gone from, the chains, each with its reason

The specification's section Netlist drop defines every field, and how the
drop places added cells and restores the balance.


Running by hand
---------------

Every command runs as ``bin/basilisk COMMAND [options]``, which starts
``openroad -python`` on the engine. Every command takes ``--dry-run``, which
reads and checks every input, runs the whole algorithm, prints its summary
and writes nothing. Without it, ``--out`` is required. Outputs are written
beside ``--out`` under a temporary name and moved into place at the end, so a
command that stops with an error (exit code 2 or 3) writes nothing. The
files that an earlier run left at ``--out`` then stay as they were and can be
taken for the new run's output, so remove an old ``--out`` before you run a
command again, as the flow's hooks do. A run that succeeds replaces its own
files there and leaves any other file in the folder alone.

Stitch
~~~~~~

.. list-table::
   :header-rows: 1

   * - Option
     - Gives
   * - ``--db FILE``
     - the placed database
   * - ``--plan FILE``
     - the test plan
   * - ``--liberty FILE``
     - a Liberty file, repeated for every library (the slow corner's, as the
       flow passes them)
   * - ``--sdc FILE``
     - the shift-mode SDC, from which the stitch takes the clocks and their
       sources
   * - ``--netlist FILE``
     - optional Verilog netlist, checked to hold the same instances and
       masters as the database
   * - ``--halo UM``
     - halo around macros for the routing estimate, in microns; the larger
       of this (default 2) and the halo stored on the instance is used
   * - ``--out DIR``
     - the output folder

The SDC is read by OpenROAD, so an SDC that takes settings from the
environment gets them from the shell (the FFT block's reads ``BLOCK_SIZE``
and ``PROJECT_ROOT``).

The summary's scan wire length is the route estimate of every hop of every
chain, from each scan-in port through every cell and latch to its scan-out
port, between cell centres. It counts the hops inside fixed segments and
hand-stitched runs as well, and it is the same sum as the reorder's scan
wire before its moves, so the two can be compared directly.

A dont-touch scan cell whose hand-stitched run starts at a tied or
unconnected SI pin stays off the chains. The stitch and the drop then print
a warning on standard error with the number of such cells and the first
five names, and the summary's ``not stitched`` line gives how many of the
unstitched cells are dont-touch. The run still succeeds, so check the
warning against the plan's ``[[dont_touch]]`` table.

Reorder
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Option
     - Gives
   * - ``--db FILE``
     - the clock-built database, before repair
   * - ``--plan FILE``
     - the test plan the stitch used (its digest is checked)
   * - ``--chains FILE``
     - the chain plan (``plan.json``) of the stitch or of the drop; the chain
       report will not do
   * - ``--liberty-slow FILE``, ``--liberty-fast FILE``
     - the Liberty of each corner, repeated
   * - ``--sdc FILE``, ``--sdc-func FILE``
     - the shift-mode and the functional-mode SDC
   * - ``--sdc-var NAME=VALUE``
     - a Tcl global and environment variable set before each SDC is read,
       repeated
   * - ``--rc-script FILE``
     - Tcl sourced before the SDC for placement parasitics (the flow writes
       one with the platform's ``setRC.tcl`` and the clock wire setting)
   * - ``--spef-slow FILE``, ``--spef-fast FILE``
     - parasitics of each corner, both or neither; without them placement
       estimates are used
   * - ``--margin PS``
     - the repair's hold margin (default 20, the flow's ``HOLD_SLACK_MARGIN``)
   * - ``--weight UM``
     - the scan wire that one hold buffer is worth (default 25)
   * - ``--buffer-delay PS``
     - the hold delay of one repair buffer at the fast corner (default 15)
   * - ``--halo UM``
     - as for the stitch
   * - ``--out DIR``
     - the output folder

The reorder follows each chain of the chain plan from its scan-in port in the
database and stops if any chain differs, so it must run on the database that
the stitch's change list was replayed on, after the tree and before the hold
repair. It times both corners and the functional mode in OpenROAD processes
of its own, which is most of its run time. After the summary it prints one
line on standard error for each timer process, with the wall time of each
step: start-up, Liberty, database, change list, parasitics script, SDC,
parasitics, propagated clocks, the full timing update, each query and the
answer. The two shift-mode processes stay open after their first answer and
time the change list as well, so their second line starts at the change
list. For example, on the full FFT block:

.. code-block:: text

   basilisk reorder: timer process slow corner: 153.1 s (start-up 0.8 s, Liberty 2.9 s, database 0.3 s, parasitics script 0.0 s, SDC 131.5 s, parasitics 4.9 s, propagated clocks 0.0 s, full update 10.9 s, clocks 0.0 s, clock pin arrivals 0.4 s, tree pin arrivals 0.0 s, hold paths 1.1 s, answer 0.3 s)
   basilisk reorder: timer process slow corner, reordered: 25.9 s (change list 6.6 s, parasitics 4.5 s, full update 13.6 s, clocks 0.0 s, clock pin arrivals 0.0 s, tree pin arrivals 0.0 s, hold paths 1.1 s, answer 0.2 s)

Most of the first line is the SDC, whose port budgets measure the clock
arrival at every register once for each budget.

Replaying a change list
~~~~~~~~~~~~~~~~~~~~~~~

A change list is replayed in a plain ``openroad`` session that holds the
database it was made for:

.. code-block:: tcl

   read_db placed.odb
   source tcl/basilisk.tcl
   basilisk::replay scan/changes.tcl -dry_run
   basilisk::replay scan/changes.tcl
   write_db stitched.odb
   write_verilog stitched.v

``basilisk::replay FILE`` works in two passes. The first checks every change
against a shadow copy of the database, in order, and the second makes the
edits only when every change holds. With ``-dry_run`` only the first pass
runs. The first line of every list is ``basilisk::begin``, which names the
design and the netlist digest. The digest covers every instance with its
master and every connected signal pin with its net, so any edit since the
list was written (a repair step, another replay) changes it. A list that does
not match stops at its first line with the digest that the database has, and
nothing is edited. The file is read in a safe interpreter that knows only the
change-list commands, so any other command in it is an error too. Sourcing a
list directly also works, and applies it at ``basilisk::commit`` after the
same check.

Each line of a list is one change with the state it expects:

.. code-block:: tcl

   basilisk::add_inst -inst bsk_lockup_3_0 -master DHLx1_ASAP7_75t_R -location {67.298 14.409}
   basilisk::connect -inst bsk_lockup_3_0 -pin CLK -net clk_adc
   basilisk::connect -inst bsk_lockup_3_0 -pin D -net _0496_

The specification lists every command of the library with what it expects.


What the tool writes
--------------------

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``changes.tcl``
     - the change list, to replay as above
   * - ``chains.scandef``
     - the SCANCHAINS section of DEF 5.8, every chain one ORDERED list in
       shift order, lockup latches in place with ``BITS 0``
   * - ``chains.json``
     - the chain report for the pattern generator
   * - ``chains.txt``
     - the same report as tables, one row per chain and one per cell; the
       reorder adds its hold and wire figures for each chain
   * - ``plan.json``
     - the chain plan, which ``reorder`` reads back
   * - stitched netlist
     - written by OpenROAD after the replay (``write_verilog``); the flow
       writes ``3_4_stitched.v`` and ``4_1_reordered.v``

The change list, both chain reports and the chain plan carry the stage
(``stitch`` or ``reorder``) and the digests of the test plan and of the
netlist they were made for.

Reading the chain report
~~~~~~~~~~~~~~~~~~~~~~~~

A pattern generator needs from ``chains.json``:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``scan_enable``, ``test_mode``
     - the ports to hold at ``active`` (always 1) while shifting
   * - ``clocks``
     - each clock and its port; in shift mode every clock port runs at the
       shift period of the block's shift-mode SDC, in phase
   * - ``chains[].scan_in``, ``scan_out``
     - the chain's ports
   * - ``chains[].length``
     - scan cells on the chain, which is also its number of shift cycles;
       lockup latches add none
   * - ``chains[].elements``
     - cells and lockup latches in shift order from scan-in; a cell has its
       ``position`` (0 at the scan-in end), clock, edge and ``inverted``, and a
       latch its clock net and open phase
   * - ``chains[].scan_out_inverted``
     - true when scan-out shows the complement of the bit applied at scan-in
       ``length`` cycles earlier
   * - ``unstitched``
     - flops kept out of the chains, each with its reason
   * - ``clock_gates``
     - every gate whose SE the tool connected, and what it was before

Scan-in is applied and scan-out strobed just before each rising edge of the
shift clock. After ``length`` shift cycles, the bit applied in cycle k
(counting from 0) sits in the cell at position ``length - 1 - k``. A cell's
state is the value it captured, as the functional netlist sees it, and
``inverted`` says whether that state is the complement of the bit applied at
scan-in. The kit's scan flops drive SI of the next cell from QN, so on a
chain of plain scan cells ``inverted`` alternates from cell to cell, and a
chain of odd length shows its bits inverted at scan-out.

The trace
~~~~~~~~~

``basilisk trace`` follows every chain of a database (``--db``) or a netlist
(``--netlist``, with ``--liberty``) from its scan-in port, with scan enable
and test mode at 1, and counts its shift cycles from the edges and latch
phases it meets. It then compares, chain by chain, the order, ports, lengths,
cycle counts, lockups and inversions with ``--scandef`` and ``--chains``
(either or both) and with the plan's count and lengths. A cell is compared by
its pins, clock, edge and inversion and a latch by its pins, clock and open
phase, so repair may resize either. ``--out`` gets every difference, and
standard output a summary. Any difference exits with code 1. Without
``--chains`` the clock names come from ``--sdc``. Given a plan with fixed
segments, the trace also checks that each segment's cells sit in plan order
at consecutive positions of one chain, with only lockup latches between them,
and prints one line for each segment.

Two checks run only when asked for. ``--before`` names the database or
netlist before stitching (in the flow, the global placement database), and
the trace then compares every connection of the dont-touch cells with what it
was there, passing through the buffers and inverters that the tree and repair
added, and prints one line for each cell. A plan and a database without any
dont-touch cell stop this check with exit code 2. ``--blockages N`` (with
``--db``) checks that the database holds exactly N hard placement blockages
and that the route estimate of every hop keeps out of them, and prints one
line for each blockage. The specification gives both rules in full.

Holdcheck
~~~~~~~~~

``basilisk holdcheck`` times the shift mode of the routed database at the
slow and the fast corner, each in a process of its own with only that
corner's Liberty (``--liberty-slow``, ``--liberty-fast``) and parasitics
(``--spef-slow`` and ``--spef-fast``, without which no wire parasitics are
used, as the report then says). The shift-mode SDC (``--sdc``) is read as it
is, with ``--sdc-var NAME=VALUE`` for the variables it needs. The FFT
block's SDC budgets its ports with sign-off's ``at_mean_arrival``, which
propagates the clocks and follows the built tree only when the Tcl global
``clock_tree_built`` is 1, as the flow's post-tree hook sets it. On a routed
database of such a block, give ``--sdc-var clock_tree_built=1``. Without it
the clocks stay ideal, and holdcheck fails with hold violations, behind the
scan-in ports and on functional paths, that the timed tree does not have. The
chained pins come from ``--chains``, or for a run with no chain report from
the structure with ``--scan-out GLOB``. It
fails when any shift-mode hold violation has no written reason, when a
chained scan cell or latch has no arrival of the clock edge it works on, or
when a chained SI pin, latch D pin or scan-out port has no hold check, since
a missing check would read as zero violations. ``--out`` gets every open
path with its reason, on failure too.

Reasons are written in a TOML file given with ``--reasons``, one
``[[open_path]]`` table each:

.. code-block:: toml

   [[open_path]]
   endpoint = "u_core/x_reg/SI"     # INSTANCE/PIN or a port; * matches any run
   corners = ["fast"]               # optional, both corners by default
   reason = "why it cannot be fixed"
   figures = { skew_ps = 48.0, hold_ps = 7.1 }
   worst_slack_ps = -6.0            # optional: a worse slack is not covered

``reason`` and at least one figure are required. A reason covers a violation
at its endpoint and corners down to ``worst_slack_ps``, so a path that gets
worse later is open again.

Counting hold buffers
~~~~~~~~~~~~~~~~~~~~~

``basilisk count-hold-buffers`` counts the buffers and delay cells that were
added on scan paths after stitching. From every chained SI pin, lockup D pin
and scan-out port it walks back through buffers, and counts each cell that is
not in the stitched netlist (``--since``) and whose whole fanout reaches only
scan inputs. The buffer that drives a scan-out port is never counted. The
chained pins come from ``--chains``, ``--scandef`` or, for the baseline,
``--scan-out GLOB``. The total may not exceed the hold buffers that repair
inserted, taken as the larger of the sum of ``Inserted N hold buffers.`` over
the ``--repair-log`` files and the number of buffers named ``hold*`` that the
netlist gained after stitching, plus the reorder's isolation buffers
(``bsk_iso*``). The netlist's figure is needed because OpenROAD's closing
repair line counts only the repair's last pass. Each log must hold a hold
repair line. In the flow these are ``4_1_cts.log`` and ``5_1_grt.log``. The JSON
report (``--out``) gives the total, the figure for each chain and every cell
counted.


Worked example: the reduced FFT block
-------------------------------------

The reduced FFT configuration is the block that CI routes: the FFT engine with
one lane, 16-point frames and four scan chains, about 5,000 cells with three
clocks, both clock edges, 25 clock gates and three SRAMs. Its test plan
begins with the tables shown in the test plan section and adds a fixed
segment and a dont-touch table, and its floorplan holds a hard placement
blockage. The last part of this example shows those three. The excerpts
below come from the test command (``make test``) run on commit dbf38d0 in a
fresh clone whose build folder was empty, on a machine that full-size runs
were sharing. The FFT block's flow had one core up to its clock tree and two
after it. The commands by hand were then run on copies of that run's files.
Liberty warnings of the kit (STA-1212) are left out.

The flow
~~~~~~~~

The build folder should be a link to a folder of your own under
``/var/cache``, so that the stage databases outlive the checkout. The folder
must exist before the first run:

.. code-block:: shell

   mkdir -p /var/cache/basilisk-$USER
   ln -s /var/cache/basilisk-$USER build
   /usr/bin/python3 flow/ci_flow.py --block fft --cores 4

Check that ``$USER`` is set. Where it is empty, as in a shell that a job
runner starts, these lines would make ``/var/cache/basilisk-``, which every
such shell shares, so write a name of your own in its place.

``flow/ci_flow.py`` runs the block's four bench tests (smoke, stalls, resets
and workload), then the tool flow from synthesis to the routed block through
``flow/run.py``, then the trace and the shift simulation of the routed
netlist, and holdcheck on the routed block, as in Checks on the routed block
below. ``make ci-flow`` runs it for this block beside the reduced FEC block
and revision 2, which stop after their clock trees, and shares ``CORES``
between them, as the README describes. There ``make ci-fft-tree`` first
takes the block through its tree with ``flow/run.py``, and
``flow/ci_flow.py`` then finds those stages up to date and goes on from
global routing. Each stage is kept in ``build/fft_reduced`` under a key of
the content it reads, so a second run redoes only the stages whose inputs
changed. The tree run printed these lines among its stage logs:

.. code-block:: text

   [run.py] start: make do-yosys-canonicalize do-yosys do-1_synth
   ...
   scan swap: 613 flops swapped, 613 scan flops, 0 excluded by the test plan, 613 flops in all
   ...
   [run.py] tool: make do-3_4_place_resized
   ...
   basilisk stitch: fft_engine, 613 scan cells
     chains            4, lengths 153 to 154
     edge classes      5 (clk_adc:fall, clk_adc:rise, clk_fft:rise, clk_host:fall, clk_host:rise), 2 mixed chains
     lockup latches    4
     clock gates tied  25
     not stitched      0
     scan wire length  1751.4 um (estimated, routed around obstacles)
     clock-gate changes 115 (hops between cells behind different gates)
     run time            9.6 s (reading 8.6 s, extraction 0.3 s, ordering 0.4 s, rendering 0.2 s, writing 0.0 s)
     peak memory         295 MB in this process
     written to /var/cache/basilisk-rel4/ci1/build/fft_reduced/results/asap7/fft/tool/scan_stitch (9.6 s)
   basilisk stitch took 11.535 s
   basilisk: changes.tcl applied, 787 changes

The swap found a scan master for every flop. The stitch put the 613 scan
cells in five edge classes on four chains, three of 153 and one of 154, which
are floor(613/4) and ceil(613/4), well under the plan's 160. Two chains hold
a single class and two are mixed, with a lockup latch at each of their four
class changes. The 25 clock gates had SE tied low, and their SE pins now hang
on the test-mode port's buffer. The last line is the replay in the flow's
session. After the tree, the reorder runs in the same way, just before
repair, and printed:

.. code-block:: text

   basilisk reorder: fft_engine, 613 scan cells on 4 chains
     timing              slow and fast corners, placement estimates after /var/cache/basilisk-rel4/ci1/build/fft_reduced/results/asap7/fft/tool/4_1_reorder_rc.tcl, 30 s
     hop delay, slow     66.3 ps + 1.241 ps/um + 4.95 ps/load, median error 1.75 ps on 200 hops; new hops' hold slack within 2.23 ps of the timer (median of 200)
     hop delay, fast     30.6 ps + 0.597 ps/um + 2.45 ps/load, median error 0.97 ps on 200 hops; new hops' hold slack within 1.15 ps of the timer (median of 200)
     setup guard         14 cells below 10% of their clock's period, their hops weighted 2 times
     chains reordered    4 of 4
     round 0             stitched order, 110 short by the timer, 110 buffers by the timer, scan wire 1724.3 um
     round 1             16 short by the model, 43 by the timer, tail bound 22 (278 new pairs called safe, 0.5% turned short before), 43 buffers by the timer, scan wire 1941.7 um
     round 2             17 short by the model, 21 by the timer, tail bound 41 (116 new pairs called safe, 10.0% turned short before), 21 buffers by the timer, scan wire 2011.5 um
     round 3             17 short by the model, 20 by the timer, tail bound 22 (15 new pairs called safe, 8.1% turned short before), 20 buffers by the timer, scan wire 2011.8 um
     round 4  written    17 short by the model, 19 by the timer, tail bound 21 (8 new pairs called safe, 8.5% turned short before), 19 buffers by the timer, scan wire 2028.2 um
     hops short of hold  119 before, 17 after by the model, 110 before, 19 after by the timer, of 605 hops between scan cells (worse corner, margin 20 ps)
     shortfall sum       431.2 ps before, 81.7 ps after
     scan wire           1724.3 um before, 2028.2 um after
     change list         287 SI pins moved, 0 cells left without a load removed, 1 buffers on hops over 10 um from setup-critical cells
   ...
   basilisk: changes.tcl applied, 578 changes
   ...
   [INFO RSZ-0032] Inserted 123 hold buffers.

Of the 605 hops between two scan cells of one class, the timer found 110
short of the repair's 20 ps hold margin before the reorder. Each round line
gives what the round's order looked like before the timer was asked (short
by the model), what the timer then found (short by the timer), the tail
bound that the timer's count should stay within, the repair buffers that the
timed slacks ask for, and the scan wire. The first round trusted the fitted
model and was wrong on 27 hops (43 short by the timer against 16 by the
model). The second round knew the timer's slack of every pair that the first
had made, and came within 4 hops of its own prediction (21 against 17). The
rounds stop once a round gains nothing and the model got it right, or after
four. Here each round needed fewer buffers by the timer than the one before,
so all four ran and round 4's order is written (19 short, 304 um more scan
wire than the stitched order). When the written order's timer count is above
its bound, a warning line says so, and the order is still written because
its count is the timer's own. When the
fitted model misses the timer by more than 5 ps on the new hops of the first
round and again after its second fit, a warning line gives both misses and
the rounds stop, with the best order so far written. The setup guard found
14 cells within 10% of their period, whose hops count twice in the cost and
may not grow, and one of them drove a hop longer than 10 um, which got an
isolation buffer (``bsk_iso_0``) beside it. The stitch counts every hop, as
the reorder does. Its 1,751.4 um is measured on the global placement, and
the reorder's 1,724.3 um before its moves after detailed placement, which
moves the cells a little. The post-tree repair then inserted 123 hold
buffers, scan and functional paths together, and global routing's repair 3
more. ``flow/ci_flow.py`` took the block from there and ended with these
checks on the routed block:

.. code-block:: text

   [ci_flow] tool flow: /usr/bin/python3 flow/run.py fft reduced tool --cores 2 --through final
   ...
   [run.py] tool: cts is up to date (f159e241dad268a7)
   [run.py] tool: make do-5_1_grt
   ...
   [ci_flow] ok tool flow (898 s)
   [ci_flow] trace on the routed database: bin/basilisk trace --db .../6_final.odb --scandef .../scan_reorder/chains.scandef --chains .../scan_reorder/chains.json --plan .../plan_reduced.toml --out .../trace.txt --before .../3_3_place_gp.odb --blockages 1 --liberty ...
   traced 4 chains, lengths 153 to 154, 4 lockups: PASS
   fixed segment cfg_write_data: chain_1, positions 102 to 133 (32 cells), as in SCANDEF and chain report
   dont-touch u_core.sample_q[1]$_SDFF_PN0_: 5 pins unchanged, SI kept on net _0090_, chain_0 position 9
   ...
   621 hops checked against 1 hard placement blockages
   blockage (17.000, 2.160) to (19.000, 14.000): 3 hops span it, 0 of them go round it, 0.0 um longer in all
   [ci_flow] ok trace on the routed database (3 s)
   [ci_flow] shift simulation of the routed netlist: ...
   SHIFT PASS 4 chains, 308 cycles
   [ci_flow] ok shift simulation of the routed netlist (15 s)
   [ci_flow] shift hold on the routed database: bin/basilisk holdcheck --db .../6_final.odb --sdc .../fft_shift.sdc --sdc-var BLOCK_SIZE=reduced --sdc-var clock_tree_built=1 --chains .../scan_reorder/chains.json ...
   slow: 621 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 47.14 ps, 0 non-scan violations
   fast: 621 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 17.17 ps, 0 non-scan violations
   PASS
   [ci_flow] ok shift hold on the routed database (9 s)
   [ci_flow] fft: all steps passed

The tool flow's 898 s count from global routing on, and 687 s of them went
to detailed routing. The shift simulation shifted two patterns of 154 bits,
the length of the longest chain, through every chain of the routed netlist
and compared every bit at scan-out.

The chains
~~~~~~~~~~

Everything below sits in ``build/fft_reduced/results/asap7/fft/tool``, the
stitch's files in ``scan_stitch`` and the reorder's in ``scan_reorder``. The
chain table of ``scan_reorder/chains.txt``:

.. code-block:: text

   chain    scan-in     scan-out     length  classes                                               lockups  scan-out inverted
   -------  ----------  -----------  ------  ----------------------------------------------------  -------  -----------------
   chain_0  scan_in[0]  scan_out[0]  153     clk_fft:rise                                          0        yes
   chain_1  scan_in[1]  scan_out[1]  153     clk_fft:rise clk_host:rise                            1        yes
   chain_2  scan_in[2]  scan_out[2]  154     clk_fft:rise                                          0        no
   chain_3  scan_in[3]  scan_out[3]  153     clk_adc:fall clk_host:fall clk_adc:rise clk_fft:rise  3        yes

Chain 3 shows the ordering rule: both falling-edge classes come first and the
rising-edge classes after them, with one latch at each of the three class
changes. Chains 0, 1 and 3 have 153 cells, an odd number, so they show their
bits inverted at scan-out. Chain 2 has 154, an even number, and shows them
as they were applied. The first latch of chain 3 joins two falling-edge
classes of different clocks, so it is open while its clock is high (DHL). In
SCANDEF it stands in its place with ``BITS 0``:

.. code-block:: text

   - chain_3
     + PARTITION clk_adc_fall__clk_host_fall__clk_adc_rise__clk_fft_rise MAXBITS 160
     + START PIN scan_in[3]
     + ORDERED
       in_capture\[3\]$_DFF_N_ ( IN SI ) ( OUT QN )
       ...
       in_capture\[10\]$_DFF_N_ ( IN SI ) ( OUT QN )
       bsk_lockup_3_0 ( IN D ) ( OUT Q ) ( BITS 0 )
       out_last$_DFF_N_ ( IN SI ) ( OUT QN )

and in ``chains.json`` it sits between the two cells it joins, re-hung by the
reorder on the leaf net of the built tree:

.. code-block:: text

   {"kind": "cell", "instance": "in_capture\\[10\\]$_DFF_N_", "master": "SDFLx1_ASAP7_75t_R", "in": "SI", "out": "QN", "clock": "clk_adc", "edge": "fall", "position": 11, "inverted": true}
   {"kind": "lockup", "instance": "bsk_lockup_3_0", "master": "DHLx1_ASAP7_75t_R", "in": "D", "out": "Q", "clock": "clk_adc", "clock_net": "clknet_2_3__leaf_clk_adc_regs", "open": "high"}
   {"kind": "cell", "instance": "out_last$_DFF_N_", "master": "SDFLx1_ASAP7_75t_R", "in": "SI", "out": "QN", "clock": "clk_host", "edge": "fall", "position": 12, "inverted": false}

A pattern generator loads the bit for ``out_last`` (position 12) in shift
cycle 153 - 1 - 12 = 140 of chain 3, and its value appears there as applied,
since ``inverted`` is false. The reorder also appends its hold and wire
figures for each chain to ``chains.txt``:

.. code-block:: text

   chain    hops  short before  short after  timer before  timer after  shortfall before (ps)  shortfall after (ps)  wire before (um)  wire after (um)  reordered
   -------  ----  ------------  -----------  ------------  -----------  ---------------------  --------------------  ----------------  ---------------  ---------
   chain_0  152   22            9            20            10           75.9                   40.8                  447.8             478.3            yes
   chain_1  151   34            0            34            0            148.4                  0.0                   442.7             566.9            yes
   chain_2  153   5             0            3             0            6.9                    0.0                   274.7             274.6            yes
   chain_3  149   58            8            53            9            200.0                  40.9                  559.1             708.4            yes

Stitching and replaying by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitch can be run by hand on the start's placed database, with the kit's
slow-corner Liberty as the flow passes it. The FFT block's SDC reads the
block size from the environment. The first line empties the option lists, so
that the lines can be run again in the same shell:

.. code-block:: shell

   liberty= liberty_slow= liberty_fast=
   lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
   for f in $lib/asap7sc7p5t_*_RVT_SS_nldm_2[12]* $lib/fakeram7_256x32.lib; do
     liberty="$liberty --liberty $f"; liberty_slow="$liberty_slow --liberty-slow $f"
   done
   for f in $lib/asap7sc7p5t_*_RVT_FF_nldm_2[12]* $lib/fakeram7_256x32.lib; do
     liberty_fast="$liberty_fast --liberty-fast $f"
   done
   export BLOCK_SIZE=reduced PROJECT_ROOT=$PWD
   run=build/fft_reduced/results/asap7/fft
   mkdir -p build/hand
   bin/basilisk stitch --db $run/start/3_3_place_gp.odb --plan tests/cases/fft/plan_reduced.toml \
       --sdc tests/cases/fft/constraints/fft_shift.sdc $liberty --out build/hand/scan_stitch

.. code-block:: text

   basilisk stitch: fft_engine, 613 scan cells
     chains            4, lengths 153 to 154
     ...
     run time            4.1 s (reading 3.8 s, extraction 0.1 s, ordering 0.1 s, rendering 0.1 s, writing 0.0 s)
     peak memory         294 MB in this process
     written to build/hand/scan_stitch (4.1 s)

The five files are byte for byte those of the flow's ``scan_stitch`` (``cmp``
finds no difference). With ``--dry-run`` instead of ``--out`` it prints the
same summary and ends with ``dry run, nothing written`` and its run time. The
list is then replayed on the same database by a Tcl file
(``build/hand/replay.tcl``, run with ``openroad -no_splash -exit
build/hand/replay.tcl``):

.. code-block:: tcl

   read_db build/fft_reduced/results/asap7/fft/start/3_3_place_gp.odb
   source tcl/basilisk.tcl
   basilisk::replay build/hand/scan_stitch/changes.tcl -dry_run
   basilisk::replay build/hand/scan_stitch/changes.tcl
   write_db build/hand/stitched.odb
   write_verilog build/hand/stitched.v
   basilisk::replay build/hand/scan_stitch/changes.tcl

.. code-block:: text

   basilisk: changes.tcl holds 787 changes that match the database (dry run, nothing edited)
   basilisk: changes.tcl applied, 787 changes
   Error: replay.tcl, 7 basilisk: changes.tcl line 1: begin -design fft_engine -stage stitch -netlist_digest c33ec1e0ab51af71522fcd35abe04ddb7e4c1b79264d1dd8669f82d92afa10c0 -plan_digest 7c11494510c5ec267310616c06d366f5ec763a93c022d5e61bd53f507e84b8d5: the netlist digest of the database is 6a09167ecae1ed0ff2d42b57cc09ed5d94e1a9ce4d99c7e58c36d6f60303ebbf; nothing was edited

The stitched netlist is the same as the flow's ``3_4_stitched.v``. The second
replay of the same list is refused, since the database is stitched now and
its digest has changed, and ``openroad`` exits with code 1.

A plan that cannot be met stops before anything is written. With
``max_length = 150`` in a copy of the plan:

.. code-block:: text

   basilisk: error: the plan cannot balance: 613 scan cells in 4 chains need chains of 154 cells, above max_length 150

The command exits with code 2 and no output folder exists. A name pattern
written without the backslashes that Yosys puts in bus names matches nothing:

.. code-block:: text

   basilisk: error: pattern 'u_cfg_bridge.write_data[*]$_DFFE_PP_' in [[fixed_segment]] cfg_write_data matches no instance

Written as the TOML literal string ``'u_cfg_bridge.write_data\[*\]$_DFFE_PP_'``,
the same segment is accepted.

The reorder needs the clock-built database before repair, which the flow
keeps only while its hook runs, so the example does not run it by hand. On
such a database it is run as the hook runs it, with the flow's parasitics
script and the block's SDC variables:

.. code-block:: shell

   bin/basilisk reorder --db clock_built.odb --plan tests/cases/fft/plan_reduced.toml \
       --chains $run/tool/scan_stitch/plan.json \
       --sdc tests/cases/fft/constraints/fft_shift.sdc \
       --sdc-func tests/cases/fft/constraints/fft_func.sdc \
       --sdc-var BLOCK_SIZE=reduced --sdc-var PROJECT_ROOT=$PWD \
       --rc-script rc.tcl --margin 20 $liberty_slow $liberty_fast --out build/hand/scan_reorder

where ``rc.tcl`` sources the platform's ``setRC.tcl`` and sets
``set_wire_rc -clock -layer M5``. Given the reorder's ``chains.json`` in
place of the stitch's ``plan.json``, it stops at once:

.. code-block:: text

   basilisk: error: --chains build/fft_reduced/results/asap7/fft/tool/scan_reorder/chains.json is a chain report; the reorder needs the chain plan (plan.json), which keeps every cell's pins and clock

Checks on the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace compares the routed database with the outputs of the last step that
changed the chains, here the reorder:

.. code-block:: shell

   scan=$run/tool/scan_reorder
   bin/basilisk trace --db $run/tool/6_final.odb --plan tests/cases/fft/plan_reduced.toml \
       --scandef $scan/chains.scandef --chains $scan/chains.json $liberty --out build/hand/trace.txt

.. code-block:: text

   traced 4 chains, lengths 153 to 154, 4 lockups: PASS
   fixed segment cfg_write_data: chain_1, positions 102 to 133 (32 cells), as in SCANDEF and chain report

``trace.txt`` holds a table of the traced chains with their cell and cycle
counts, which agree for every chain. The dont-touch and blockage checks need
``--before`` and ``--blockages``, as CI gives them, and the last part of this
example shows their lines. Given the stitch's files instead, the same trace
fails (exit code 1), because the reorder changed the order:

.. code-block:: text

   traced 4 chains, lengths 153 to 154, 4 lockups: FAIL, 1044 differences
   fixed segment cfg_write_data: chain_1, positions 102 to 133 (32 cells), as in SCANDEF and chain report
     SCANDEF chain chain_0 element 1: cell u_core.g_stage\[2\].u_stage.g_lane\[0\].u_delay.g_flops.taps\[4\]$_DFF_P_; the netlist has cell u_core.idle_count\[4\]$_SDFFE_PP0P_
     ...
     ... and 1034 more in build/hand/trace_stitch.txt
   basilisk: check failed: trace found 1044 differences (listed in build/hand/trace_stitch.txt)

The segment's line names only the files that put the segment where the
netlist has it. Here both still do, since the reorder left the segment at
the positions 102 to 133 that the stitch gave it. A file that puts a segment
elsewhere is left out of that line, and the difference is counted with the
others and listed at the end of the ``--out`` file in a line such as
``fixed segment S: SCANDEF puts X at position P, the netlist at Q``.

The hold buffers on scan paths are counted against the two repair logs:

.. code-block:: shell

   logs=build/fft_reduced/logs/asap7/fft/tool
   bin/basilisk count-hold-buffers --netlist $run/tool/6_final.v $liberty \
       --since $run/tool/3_4_stitched.v --chains $scan/chains.json \
       --repair-log $logs/4_1_cts.log --repair-log $logs/5_1_grt.log --out build/hand/hold_buffers.json

.. code-block:: text

   hold buffers on scan paths: 23 (repair logs: 126 hold buffers inserted; 126 hold repair cells added since stitching; 1 isolation buffers of the reorder; 621 scan inputs from chains)

The 621 scan inputs are the 613 SI pins, the four lockup D pins and the four
scan-out ports. The count holds 22 of the 126 hold buffers that repair
inserted and the reorder's isolation buffer (12, 0, 1 and 10 on chains 0 to
3, in ``hold_buffers.json``, which also lists the eight port buffers that
were left out and why). Given only ``5_1_grt.log``, whose repair inserted 3,
the count still passes with the same 23, because the bound takes the
netlist's 126 cells named ``hold*`` in place of the log's 3 and adds the
isolation buffer, 127 in all.

Holdcheck times the routed block in shift mode. The flow writes one SPEF
(``6_final.spef``, from the platform's extraction rules), which is given here
for both corners. Sign-off extracts each corner on its own, and the bar is
judged on those:

.. code-block:: shell

   bin/basilisk holdcheck --db $run/tool/6_final.odb --chains $scan/chains.json \
       --sdc tests/cases/fft/constraints/fft_shift.sdc \
       --sdc-var BLOCK_SIZE=reduced --sdc-var clock_tree_built=1 \
       $liberty_slow $liberty_fast \
       --spef-slow $run/tool/6_final.spef --spef-fast $run/tool/6_final.spef --out build/hand/holdcheck.txt

.. code-block:: text

   slow: 621 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 47.14 ps, 0 non-scan violations
   fast: 621 scan endpoints, 0 without a hold check, 0 unclocked, 0 scan violations, worst scan slack 17.17 ps, 0 non-scan violations
   PASS

No path is open, so no reason is needed. ``holdcheck.txt`` lists the
database, the SDC and its variables, the parasitics of each corner and the
figures above, then every open path under its reason. Without
``--sdc-var clock_tree_built=1`` the same command fails (exit code 1) with
three scan violations at each corner, on the first cell behind three scan-in
ports, and 15 and 5 on functional endpoints, because the clocks are then
ideal (see Holdcheck above):

.. code-block:: text

   slow: 621 scan endpoints, 0 without a hold check, 0 unclocked, 3 scan violations, worst scan slack -123.57 ps, 15 non-scan violations
   fast: 621 scan endpoints, 0 without a hold check, 0 unclocked, 3 scan violations, worst scan slack -36.83 ps, 5 non-scan violations
   FAIL, 2 problems

Fixed segments, dont-touch cells and blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reduced plan keeps the 32 bits of the configuration bridge's
``write_data`` register together in bit order, so that a pattern generator
loads a configuration word as one run of bits, and marks bits 1 to 11 of the
sample register dont-touch:

.. code-block:: toml

   [[fixed_segment]]
   name = "cfg_write_data"
   cells = ['u_cfg_bridge.write_data\[*\]$_DFFE_PP_']

   [[dont_touch]]
   cells = ['u_core.sample_q\[1\]$_SDFF_PN0_',
            'u_core.sample_q\[2\]$_SDFF_PN0_',
            ...
            'u_core.sample_q\[11\]$_SDFF_PN0_']
   reason = "hand-stitched test logic"

The other two features come from the reduced size's hooks in the start. After
the power grid, ``scan_blockage.tcl`` puts a hard placement blockage 2 um
wide on the core's lower edge, in the strip under the SRAMs that the chains
from the scan ports in the lower-left corner run through. After global
placement, ``hand_stitch.tcl`` connects each bit's SI pin to the previous
bit's QN net and flags the 11 nets between them dont-touch, so that repair
cannot buffer them. Bit 0 keeps its SI pin open and stays out of the
dont-touch table, so the stitch joins the run to a chain through it. The
specification's section on the reduced configuration in CI explains why the
cells are dont-touch in the plan and not in the database. The hooks print
one line each, in the start's ``2_4_floorplan_pdn.log`` and
``3_3_place_gp.log``:

.. code-block:: text

   scan blockage: hard placement blockage at 17.0 2.16 19.0 14.0 um
   hand stitch: 12 cells of u_core.sample_q\[0\]$_SDFF_PN0_ onward on clock net u_core.sample_clk, 11 SI pins stitched

The stitch summary shown with the flow above has no line for the segments.
Its ``not stitched 0`` says that the hand-stitched run went onto a chain
rather than out of it. The 31 hops inside ``write_data`` (56 um from cell
centre to cell centre on this placement, where its bits sit close together
in the channel between two SRAMs) and the 11 inside the sample register
(40 um) are fixed, and the scan wire length counts them with the others. The
segments show in ``chains.txt`` as runs of consecutive positions, here in
the reorder's file:

.. code-block:: text

   chain    position  instance                                                                          class          inverted
   chain_0  7         u_core.idle_count\[1\]$_SDFFE_PP0P_                                               clk_fft:rise   yes
   chain_0  8         u_core.sample_q\[0\]$_SDFF_PN0_                                                   clk_fft:rise   no
   chain_0  9         u_core.sample_q\[1\]$_SDFF_PN0_                                                   clk_fft:rise   yes
   ...
   chain_0  19        u_core.sample_q\[11\]$_SDFF_PN0_                                                  clk_fft:rise   yes
   chain_0  20        u_core.coefficient_q\[14\]$_DFF_P_                                                clk_fft:rise   no
   ...
   chain_1  101       u_cfg_bridge.write_address\[11\]$_DFFE_PP_                                        clk_host:rise  yes
   chain_1  102       u_cfg_bridge.write_data\[0\]$_DFFE_PP_                                            clk_host:rise  no
   chain_1  103       u_cfg_bridge.write_data\[1\]$_DFFE_PP_                                            clk_host:rise  yes
   ...
   chain_1  133       u_cfg_bridge.write_data\[31\]$_DFFE_PP_                                           clk_host:rise  yes
   chain_1  134       u_cfg_bridge.write_address\[2\]$_DFFE_PP_                                         clk_host:rise  no

The stitch had put the sample register at positions 135 to 146 of chain 0.
The reorder moved it as one unit to positions 8 to 19, near scan-in, and
left its inside as it was. It left the ``clk_host`` run of chain 1 as the
stitch had ordered it, so ``write_data`` stays at positions 102 to 133. A
pattern generator loads bit i of the word in shift cycle
153 - 1 - (102 + i) = 50 - i of chain 1, from bit 31 in cycle 19 to bit 0 in
cycle 50, and inverts the bits whose ``inverted`` is true (bit 0 is not,
bit 31 is).

The trace in CI checks all three. Its lines, from the run above:

.. code-block:: text

   fixed segment cfg_write_data: chain_1, positions 102 to 133 (32 cells), as in SCANDEF and chain report
   dont-touch u_core.sample_q[1]$_SDFF_PN0_: 5 pins unchanged, SI kept on net _0090_, chain_0 position 9
   dont-touch u_core.sample_q[2]$_SDFF_PN0_: 5 pins unchanged, SI kept on net _0091_, chain_0 position 10
   ...
   dont-touch u_core.sample_q[11]$_SDFF_PN0_: 5 pins unchanged, SI kept on net _0100_, chain_0 position 19
   621 hops checked against 1 hard placement blockages
   blockage (17.000, 2.160) to (19.000, 14.000): 3 hops span it, 0 of them go round it, 0.0 um longer in all

The segment's line says that the 32 cells sit in plan order at consecutive
positions of one chain in the routed database. Each dont-touch line says that
the cell's five pins (D, SI, SE, CLK and QN) have the same sources, and at
least the same loads, as in the global placement database once the tree's
buffers are passed, and that its SI pin is still on the previous bit's net
with no cell between. The 621 hops run from each scan-in port through every
cell and latch to its scan-out port. The boxes of 3 of them reach into the
bar. For none of those is the shortest route clear of it longer than the
Manhattan distance, and no hop's route estimate was shorter than its route
clear of the bar, or the trace would have failed. The report
(``trace.txt``) names each of the 3 hops in a table, with its chain, its two
ends, the three distances and whether it goes round the bar or passes by:

.. code-block:: text

   chain    from        to                                                                     blockage                             manhattan  estimate  clear route  route
   chain_0  scan_in[0]  u_core.g_stage\[2\].u_stage.g_lane\[0\].u_delay.data_out\[3\]$_DFF_P_  (17.000, 2.160) to (19.000, 14.000)     38.274    38.274       38.274  passes by
   chain_1  scan_in[1]  u_out_fifo.g_entry\[2\].entry_q\[8\]$_DFF_P_                           (17.000, 2.160) to (19.000, 14.000)     92.394    92.394       92.394  passes by
   chain_3  scan_in[3]  in_capture\[3\]$_DFF_N_                                                (17.000, 2.160) to (19.000, 14.000)     60.720    60.720       60.720  passes by

All three are hops from a scan-in port to the first cell of its chain, and
each passes by the bar, because a route of Manhattan length fits beside it.
On this placement no hop inside ``write_data`` or the sample register
reaches into the bar, so none of them has to go round it. A trace by hand
with ``--before $run/start/3_3_place_gp.odb --blockages 1`` added to the
trace command above prints the same lines.

The repair could not buffer the hand-stitched hops, since their nets are
dont-touch, and ``hold_buffers.json`` lists no buffer in front of a
``sample_q`` SI pin. It lists none inside ``write_data`` either, whose hops
repair was free to buffer. Holdcheck above times all 11 hand-stitched SI
pins with the rest and finds no violation at either corner.

A plan that breaks these rules stops the stitch with exit code 2. With
bit 0 excluded in a copy of the plan (reason "kept out of the chains"), the
hand-stitched run would start off the chain:

.. code-block:: text

   basilisk: error: dont-touch scan cell u_core.sample_q\[1\]$_SDFF_PN0_: its SI pin is driven by u_core.sample_q\[0\]$_SDFF_PN0_, which is not stitched (kept out of the chains)

and a second fixed segment that lists bit 2 ahead of bit 1 contradicts the
hand-stitched order:

.. code-block:: text

   basilisk: error: u_core.sample_q\[1\]$_SDFF_PN0_ must follow both u_core.sample_q\[2\]$_SDFF_PN0_ (fixed segment sample_reversed) and u_core.sample_q\[0\]$_SDFF_PN0_ (dont-touch u_core.sample_q\[1\]$_SDFF_PN0_ keeps its scan input)

With bit 0 added to the dont-touch table instead, the stitch does not stop.
Bit 0 keeps its open SI, so the whole run of 12 stays off the chains, each
cell with the reason ``dont-touch, not stitched``. The stitch warns on
standard error with the count and the first five names, and the summary
shows ``not stitched 12 (12 dont-touch, see the warning)`` and chains of
150 and 151.


Errors and exit codes
---------------------

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - success; for ``trace``, ``holdcheck`` and ``count-hold-buffers`` the
       check passed
   * - 1
     - the check ran and failed (a trace difference, an open hold path with
       no reason, a chained cell with no clock arrival or a scan endpoint
       with no hold check, more buffers counted than the repair logs
       report); the ``--out`` report is still written
   * - 2
     - bad or unsupported input, or an option that the command line
       refuses; one message on standard error names the object at fault
       (``basilisk: error: ...``), and nothing was written
   * - 3
     - an internal error, a bug, or a timer process of ``reorder`` or
       ``holdcheck`` that ended without an answer; nothing was written

A crash inside OpenROAD ends the process with a signal, so the shell sees 128
plus the signal number instead of 3, and nothing is written either.

Every error of exit code 2 is one line, ``basilisk: error:`` and a message
that names the object at fault. The tables below give the messages by the
words they start with or contain, grouped by what they concern, with the
usual cause and the remedy.

Test plan
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Message
     - Cause
     - Remedy
   * - ``test plan P: unknown key``, ``has no``, ``must be a positive
       integer``, ``must be a non-empty string``, ``not valid TOML``
     - a key is misspelt, missing or of the wrong type
     - correct the key that the message names
   * - ``test plan P: chains.scan_in = ...: the only field allowed is
       {index}`` or ``must contain {index}``
     - the port pattern has another field, or lacks ``{index}`` with more
       than one chain
     - write the pattern with ``{index}`` and nothing else in braces
   * - ``port N (plan key K) does not exist`` or ``is an output port; it
       must be an input``
     - the plan's port names or directions differ from the block's
     - declare the port in the RTL, or correct the pattern
   * - ``port N is both chains.scan_enable and chains.test_mode``
     - one port named for both
     - give test mode a port of its own
   * - ``master M (plan key K) is not in the Liberty`` or ``is not in the
       LEF``
     - a ``[cells]`` or ``[[cells.scan]]`` master is unknown
     - pass the Liberty that holds it (``--liberty``), or correct the name
   * - ``master M (plan key K) is not a latch``, ``is transparent while its
       clock is ...``, ``is not a buffer``, ``is not a flop``, ``is not a
       scan flop``; ``cells.scan maps ... edge``
     - a master of the wrong kind, phase or edge
     - choose DHL for ``lockup_open_high``, DLL for ``lockup_open_low``, a
       buffer, and scan twins of the same edge
   * - ``pattern 'P' in [[T]] matches no instance``
     - the pattern does not match the names as the database spells them
     - copy the name from the netlist or ``chains.txt``; keep Yosys's
       backslashes in a TOML literal string
   * - ``fixed segment S lists X twice``, ``X is in fixed segments A and
       B``, ``fixed segment S is defined twice``
     - overlapping segment entries
     - list each cell in one segment, once
   * - ``fixed segment S: X (M) is not a scan cell``, ``is excluded by the
       plan``, ``is not stitched``
     - a segment cell that cannot be on a chain
     - remove the cell from the segment or from ``[[exclude]]``
   * - ``[[synchronizer]] ...: the stages match different numbers of
       instances``
     - stage patterns of a bus that differ in width
     - make every stage pattern match one flop per bit

Scan cells, clocks and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Message
     - Cause
     - Remedy
   * - ``flop X (M) has no scan master; the scan swap should have made it
       S``
     - the database was not swapped (or predates the swap)
     - stitch the database of the flow's floorplan stage or later
   * - ``flop X (M) has no scan master; exclude it in the test plan with a
       reason``
     - a master with no map entry, such as a flop with asynchronous set or
       reset
     - add a ``[[cells.scan]]`` entry, or an ``[[exclude]]`` with a reason
   * - ``scan cell X: clock pin CLK has no clock source in the shift SDC``
       (with the reason found on the way)
     - the clock path meets a cell other than a buffer, inverter or clock
       gate, an unconnected pin, or a port with no clock
     - define the clock on that port in the shift-mode SDC, or exclude the
       flop
   * - ``clock C has N sources``, ``no clock with a source``, ``clocks A
       and B are both on S``, ``clock C: its source S is not in D``
     - the shift-mode SDC does not give one clock per clock port
     - write one ``create_clock`` on each clock port in shift mode
   * - ``clock gate G (M) has no test enable pin``
     - a gate master without SE
     - use an integrated clock gate with a test enable
   * - ``clock gate G: its SE pin is driven by ..., not by the test-mode
       port or a constant``
     - logic drives the test enable
     - tie SE low in the RTL (the tool connects it) or drive it from
       ``test_mode``
   * - ``clock gate G is dont-touch and its SE pin is ...``
     - a dont-touch gate that the tool would have to rewire
     - connect its SE to ``test_mode`` in the RTL, or drop the dont-touch
   * - ``scan enable pin X/SE is driven by net N, not by a constant or the
       scan-enable port``
     - something rewired SE after the swap
     - keep SE on the scan-enable port (the swap connects it)
   * - ``N has no scan cell to stitch``
     - every flop is excluded or dont-touch and unstitched
     - check the plan's exclusions

Segments and balance
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Message
     - Cause
     - Remedy
   * - ``F scan cells cannot fill N chains``
     - fewer scan cells than chains
     - lower ``count``
   * - ``the plan cannot balance: F scan cells in N chains need chains of C
       cells, above max_length M``
     - ceil(F/N) is above ``max_length``
     - raise ``max_length`` or ``count``
   * - ``the plan cannot balance: segment S holds L cells, more than the
       C of the longest chain``
     - a fixed segment (or synchronizer, or dont-touch run) longer than a
       chain
     - shorten or split the segment, or use fewer chains
   * - ``the fixed segments cannot be packed into chains of exactly A and B
       cells``
     - segment lengths that no split into floor(F/N) and ceil(F/N) can hold
     - change the segment lengths or ``count``
   * - ``segment S holds a rise-to-fall change``; ``fixed segments force A
       ahead of B, a rise-to-fall change``; ``... in contradictory orders``
     - a segment puts a rising-edge cell before a falling-edge one, directly
       or through the order of classes that the segments imply
     - put the falling-edge cells first, or split the segment at the change
   * - ``X must be followed by both A and B``, ``must follow both``,
       ``would follow itself``, ``the fixed order of ... forms a loop``
     - fixed segments, synchronizers and dont-touch cells that ask for
       different orders
     - make the entries agree
   * - ``synchronizer stage X is not a flop``, ``stages are not in one edge
       class``, ``stage A does not drive the D pin of B``
     - a ``[[synchronizer]]`` entry that is not a synchronizer
     - correct the stage patterns, or drop the entry
   * - ``synchronizer G: stage A is stitched but the next stage B is not``
     - part of a synchronizer excluded or dont-touch
     - exclude every stage or none
   * - ``dont-touch scan cell X: its SI pin is driven by ..., which is not a
       scan cell output`` or ``which is not stitched``
     - a dont-touch cell's kept scan input comes from logic or from a cell
       off the chains
     - fix the hand-stitched connection, or drop the dont-touch
   * - ``dont-touch scan cell X keeps its scan input from S, but ... the
       change needs a lockup latch``; ``dont-touch cell X takes its scan
       input from ..., so a lockup latch would be needed``
     - a kept hop between two edge classes
     - put a lockup latch into the hand-stitched segment, or drop the
       dont-touch
   * - ``X is dont-touch, not stitched but is also held in place``,
       ``dont-touch cell X would need its SI pin moved``, ``dont-touch cell
       X has no net on QN``
     - a dont-touch cell that other entries or the chain need to change
     - make the entries agree

Ports and the database
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Message
     - Cause
     - Remedy
   * - ``scan-in port P already drives ...``
     - the scan-in port drives logic
     - leave scan-in unread in the RTL
   * - ``scan-out port P shares net N with ...``, ``is driven by X/Y, not by
       a constant``, ``is driven by buffer B from net N, not from a
       constant``, ``is driven by dont-touch buffer B``
     - the scan-out port is driven by logic or shares its net
     - tie scan-out low in the RTL
   * - ``scan-in port P is not on a net``
     - a port with no net in the database
     - check the port's connection in the floorplan
   * - ``instance I already exists; the database looks stitched already``
     - the database already holds the tool's cells
     - stitch the database from before the replay
   * - ``cannot read database``, ``database D has no block``, ``netlist P:
       instance X is not in the database``
     - a wrong or damaged file, or a ``--netlist`` from another run
     - give the matching files
   * - ``--out D exists and is not a folder``, ``--out is required unless
       --dry-run is given``, ``... does not exist``
     - a wrong option
     - correct the option

Reordering
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Message
     - Cause
     - Remedy
   * - ``--chains F is a chain report; the reorder needs the chain plan``
     - ``chains.json`` given for ``--chains``
     - give the stitch's ``plan.json``
   * - ``--chains F was built for another test plan``, ``is for design
       D``, ``holds N chains, the test plan asks for M``
     - the chain plan and the test plan or database do not belong together
     - give the plan and database of the same stitch
   * - ``chain C in DB differs from the chain plan at ...``, ``scan cell X
       is not in``, ``lockup latch L is not in``, ``is a M in DB``
     - the database is not the one the stitch's list was replayed on, or
       something rewired the chains
     - run on the clock-built database of the same flow run, before repair
   * - ``chained clock pins have no arrival of the edge they work on``,
       ``X/SI has no hold check in shift mode``
     - the shift-mode SDC stops a clock, for example by holding test mode at
       1 by case analysis
     - leave test mode free in the shift-mode SDC (the specification explains
       why)
   * - ``the worst hold path into X/SI starts at Y, not at its chain
       predecessor``
     - another path into the SI pin
     - check the shift-mode SDC and the netlist around that pin
   * - ``the functional SDC defines no clock on port P``
     - ``--sdc-func`` lacks a clock that a scan cell uses
     - give the block's functional-mode SDC
   * - ``the hop delay model ... misses the timer by a median of E ps``
     - the fitted delays do not follow the timer, usually because the
       parasitics differ from the flow's
     - give the flow's ``--rc-script``, or the SPEF of both corners
   * - ``give both --spef-slow and --spef-fast, or neither``,
       ``--liberty-slow is needed``, ``--margin``, ``--weight``,
       ``--buffer-delay`` or ``--halo`` out of range, ``--sdc-var ... is not
       NAME=VALUE``, ``openroad is not on PATH``
     - a missing or wrong option
     - correct the option

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Message
     - Cause
     - Remedy
   * - ``trace found N differences`` (exit 1)
     - the database or netlist differs from SCANDEF, the chain report or
       the plan
     - compare with the outputs of the last step that changed the chains;
       ``--out`` lists every difference
   * - ``N shift-mode hold violations on scan endpoints have no written
       reason`` (exit 1), and the same for non-scan endpoints
     - open shift hold paths
     - fix them, or write a reason with its figures in ``--reasons``
   * - ``scan endpoints have no hold check``, ``chained clock pins have no
       clock arrival`` (exit 1)
     - the shift-mode SDC hides checks
     - correct the SDC; a missing check never counts as a pass
   * - ``the SPEF S leaves N drivers ... without parasitics``
     - a SPEF of another database
     - give the SPEF extracted from the database that is checked
   * - ``reasons file R: ...``
     - a reason without ``reason`` or figures, an unknown key or corner
     - correct the entry the message names
   * - ``N buffers counted on scan paths but the repair logs report only M
       hold buffers`` (exit 1)
     - logs of the wrong run, or a log missing
     - give every hold repair log of the run
   * - ``repair log L has no hold repair line``, ``no --repair-log given``
     - a log without ``Inserted N hold buffers.`` or ``No hold violations
       found.``
     - give the logs of the repair steps (``4_1_cts.log``,
       ``5_1_grt.log``)
   * - ``give exactly one of --db and --netlist``, ``give exactly one of
       --chains and --scan-out``, ``give --scandef or --chains``, ``no
       chained SI pin was found``, ``no output port matches --scan-out``
     - missing or conflicting options
     - correct the options

The flow's hooks
~~~~~~~~~~~~~~~~

The hooks stop their stage with a Tcl error. The stitch and the reorder hook
pass on the engine's own message and exit code.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Message
     - Cause
     - Remedy
   * - ``scan swap: N flops have no scan master and no exclusion in the test
       plan, for example ...``
     - flops whose master has no ``[[cells.scan]]`` entry, such as
       DFFHQx4 or DFFLQx4 when ``DONT_USE_CELLS`` lost its command-line
       value, or flops with asynchronous set or reset
     - run the flow through ``flow/run.py``, add a map entry, or exclude the
       flops with a reason
   * - ``scan swap: scan master S of the test plan is not in the library``,
       ``no scan-enable port P``
     - the plan names a master or port that the design lacks
     - correct the plan
   * - ``scan swap: B flops before the swap and A after``, ``... scan flops
       and ... excluded flops, but N flops``
     - the swap lost or gained a flop
     - report it as a bug, with the floorplan log
   * - ``plan_tcl.py: ... has unbalanced braces or a backslash``, ``an
       exclude entry of P has no reason``
     - an exclude pattern or plan string that the hooks cannot pass to Tcl
     - write the pattern with ``*`` in place of the escaped characters
   * - ``pre_detail_route: CLOCK_NDR_MIN_SPAN is not set``, ``... is no
       routing layer of the technology``
     - the reduced size's routing hook without its settings
     - set ``CLOCK_NDR_MIN_SPAN`` and ``MAX_ROUTING_LAYER`` with
       ``PRE_DETAIL_ROUTE_TCL``
   * - ``stitch hook: RELEASED_DB, ... set without RELEASED_CHAIN_PLAN``,
       ``RELEASED_CHAIN_PLAN is set, but RELEASED_DB is not`` (or
       ``RELEASED_TEST_PLAN``)
     - a drop's settings given in part
     - set the chain plan, the released database and the released test plan
       together, or none of them for a stitch
   * - ``stitch hook: S names P, which does not exist``, ``... which is not a
       file``; ``run.py: tool: S names P, which is not a file``
     - a released input that is not there, usually because the released
       run has not been made in this build folder
     - make the released run first, or correct the setting

Replay
~~~~~~

Replay errors are Tcl errors in the OpenROAD session. Each names the file, the
line and the change, and every one raised by the check pass ends with
``nothing was edited``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Message
     - Cause
     - Remedy
   * - ``the netlist digest of the database is H``, ``the block is named D``
     - the list was made for another database, or the database changed since
     - make the list again from the database at hand
   * - ``net N already exists``, ``instance I already exists``, ``pin I/P is
       connected to net N``, ``pin I/P is unconnected``, ``instance I is at
       {x y}``, ``instance I has master M``
     - a change whose expected state does not hold (with a matching digest
       this means an edited list)
     - make the list again; never edit one by hand
   * - ``not a change-list command``, ``change after commit``, ``ends
       without commit``, ``holds no change list``, ``unfinished command``,
       ``options must come in pairs``, ``unknown option``, ``missing
       option``
     - a damaged or hand-edited file
     - make the list again
   * - ``the edit failed (...) after the check pass``
     - OpenROAD refused an edit that the check accepted
     - the library takes back the edits it made and says so; report it as a
       bug


Limits
------

The tool stitches, orders and reorders. It does not do the rest of the scan
job, and some cases are outside what it handles. Open items and their figures
are kept in the known issues list.

* It inserts no scan cells. The swap is a flow hook for masters that have a
  scan twin in the kit, and the engine stops on a flop that was not swapped
  and is not excluded.
* It repairs no timing. The reorder lowers what the stock hold repair has to
  buffer, and holdcheck reports what is left open. Neither adds a cell for
  hold.
* The reorder moves cells only inside their own chain and class run. The
  first and last element of each run, the lockup latches, the ports and the
  lengths stay. Moves between chains are left for a later version.
* The reorder must run before the post-tree hold repair. It prices every hop
  as a plain wire, so on a repaired database it would take repair's buffers
  out again.
* The reorder's hop model is optimistic on the hops it picks, so it counts
  fewer hops short of hold than the timer does afterwards. Both figures are
  printed, and the timer's is the true one.
* The ordering uses nearest-neighbour starts improved by Or-opt and 2-opt
  moves, which can settle in a local optimum that crosses a macro more often
  than needed. The routing estimate around obstacles grows with the square of
  the number of obstacle corners, which is fine for a dozen SRAMs and has not
  been measured with hundreds of blockages.
* A chain never passes from a rising-edge cell to a falling-edge cell, since
  no lockup latch keeps one shift cycle per cell there. Every mixed chain
  puts its falling-edge classes first, and segments that would need the other
  order are refused.
* Hops between clocks (a lockup latch to the next cell) are not repaired for
  hold in the flow, because the functional crossings carry a hold false
  path in the SDC that repair reads. The latch gives them half a shift
  period of margin instead.
* Scan enable and test mode must be active high, each chain has exactly one
  scan-in and one scan-out port, and the netlists that trace and the
  hold-buffer counter read must be flat Verilog.
* Exclude patterns must use ``*`` and plain characters only (see
  ``[[exclude]]``).
* A netlist drop needs the released run's chain plan and database, which
  are build files that the repository does not keep, so the released run
  must be made in the same build folder before the drop's run (see A netlist
  drop in the flow).
* New cells (lockup latches, port buffers) are given a location beside the
  cell or port they serve, and the flow's detailed placement legalizes them.
