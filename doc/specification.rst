basilisk-scan specification
===========================

basilisk-scan stitches scan chains on placed ASAP7 blocks of 25,000 to
45,000 cells. It takes the place of the stock OpenROAD stitching step at two
points of the flow. After global placement, ``basilisk stitch`` builds chains
to a test plan, balanced to within one flop, with a lockup latch wherever a
chain changes clock domain or clock edge, and orders each chain along short
routes around the SRAM macros. After clock-tree synthesis,
``basilisk reorder`` reorders the chains with the real clock latencies, so
that the stock hold repair has little left to fix on scan paths.

The engine is a Python package (``basilisk/``) that runs under
``openroad -python``. It reads the database and asks OpenROAD's timer for
latencies and delays, and it never edits the database it reads. Everything it
wants changed is written as a change list, a Tcl file that the flow's own
OpenROAD session replays through the change-list library (``tcl/``). Python
decides and Tcl applies.

This document is written for two readers: the block owner, who runs the tool
and reads its reports, and the verification engineer, who checks what it
produced. The limits that verification needs are stated once, here.


Place in the flow
-----------------

Both flows start from one frozen database. Synthesis, the floorplan, the scan
cell swap and global placement are common to both, and so is everything after
stitching except the reorder.

.. list-table::
   :header-rows: 1

   * - Step
     - Baseline flow
     - Tool flow
   * - Synthesis, floorplan
     - common
     - common
   * - Scan cell swap (DFFHQN to SDFH, DFFLQN to SDFL), in the floorplan hook
     - common
     - common
   * - Global placement, frozen as the start
     - common
     - common
   * - Stitching
     - the stock method: per clock domain, by location, no lockups
     - ``basilisk stitch``, change list replayed in the hook
   * - Detailed placement, clock-tree synthesis
     - stock
     - stock, same settings
   * - Reorder after the tree
     - none
     - ``basilisk reorder``, change list replayed before repair
   * - Timing and hold repair, each mode
     - stock, until shift hold is closed
     - stock, same settings
   * - Global and detailed routing, extraction
     - stock
     - stock, same settings

The scan swap runs before global placement, so that the start's timing and
utilization are those of the scan cells that both flows stitch. The swap is an
odb script, because ``scan_replace`` crashes on asap7. It fails unless every
flop has a scan master or is excluded by the test plan with a reason, and it
compares the flop counts before and after the swap. DFFHQx4 and DFFLQx4 have no
scan twin, so both are kept out of synthesis through ``DONT_USE_CELLS`` on
make's command line, where the platform's own setting cannot overwrite them.


Commands
--------

Every command runs as ``bin/basilisk COMMAND [options]``, which starts
``openroad -python`` on the engine. All paths are files; the engine never
writes to an input.

.. list-table::
   :header-rows: 1

   * - Command
     - Reads
     - Writes
   * - ``stitch``
     - ``--db`` placed .odb, ``--plan`` test plan, ``--liberty`` (repeated),
       ``--sdc`` shift-mode SDC, ``--halo`` macro halo in microns (default
       2, or the halo stored on the instance if larger), ``--netlist``
       Verilog (optional cross-check of instances and masters)
     - ``--out DIR``: ``changes.tcl``, ``chains.scandef``, ``chains.json``,
       ``chains.txt``, ``plan.json`` (the chain plan)
   * - ``reorder``
     - ``--db`` clock-built .odb, ``--plan``, ``--chains`` the chain plan of
       the stitch or the drop, ``--liberty-slow`` and ``--liberty-fast``
       (repeated), ``--sdc`` shift mode, ``--sdc-func`` functional mode,
       ``--sdc-var NAME=VALUE``, ``--rc-script`` Tcl for placement
       parasitics, ``--spef-slow`` and ``--spef-fast`` (both or neither),
       ``--margin`` ps, ``--weight`` microns per buffer, ``--buffer-delay``
       ps, ``--setup-weight`` the extra weight of a setup-critical cell's
       hop, ``--isolate-length`` microns, ``--halo`` as for the stitch
     - ``--out DIR``: the same five files, for the reordered chains
   * - ``trace``
     - ``--db`` or ``--netlist``, ``--liberty``, ``--plan``, and
       ``--scandef`` or ``--chains`` or both; ``--sdc`` for the clock names
       when there is no ``--chains``; optionally ``--before`` the database
       or Verilog netlist before stitching, and ``--blockages N`` (with
       ``--db``)
     - ``--out FILE`` (text), written on exit 1 too; a summary on standard
       output
   * - ``holdcheck``
     - ``--db``, ``--chains`` (or ``--scan-out GLOB`` for chains with no
       report), ``--sdc`` shift mode, ``--liberty-slow`` and
       ``--liberty-fast``, ``--spef-slow`` and ``--spef-fast`` (both or
       neither; without them no wire parasitics are used, and the report
       says so), ``--reasons`` written reasons (TOML), ``--sdc-var
       NAME=VALUE``
     - ``--out FILE``: every open shift hold path with its reason, written
       on exit 1 too
   * - ``count-hold-buffers``
     - ``--netlist`` final Verilog with ``--liberty``, or ``--db``;
       ``--chains`` or ``--scandef`` (or ``--scan-out GLOB`` for chains with
       no report); ``--since`` the stitched netlist; ``--repair-log``
       (repeated)
     - ``--out FILE`` (JSON), written on exit 1 too; the total as the first
       figure of the first line on standard output
   * - ``drop``
     - ``--chains`` the released chain plan (``plan.json``),
       ``--released-db`` the database whose digest that plan records,
       ``--released-plan`` the test plan it was built for (default
       ``--plan``), ``--db`` the new placed .odb, ``--plan`` the test plan
       for the new netlist, ``--liberty`` (repeated), ``--sdc`` shift mode,
       ``--rename`` rename map (optional), ``--move-cost`` microns (default
       25), ``--halo``, ``--netlist`` (optional cross-check)
     - ``--out DIR``: the five files of the stitch for the new design, and
       ``drop.json`` and ``drop.txt`` (the drop report)

Every command takes ``--dry-run``, which reads and checks all inputs, runs the
algorithm and prints a summary, and writes nothing. Without it, ``--out`` is
required. ``plan.json`` holds the whole chain plan (format
``basilisk-chain-plan``, version 1), which ``reorder`` and ``drop`` read back.

``bin/basilisk COMMAND --help`` describes every option as the table above
does. For ``--halo`` of the stitch, the reorder and the drop it says that
each macro is grown by the larger of the option (2 microns when it is not
given) and the halo stored on the instance, and for ``--chains`` of the
reorder that the file is the chain plan (``plan.json``) of the stitch or of
the drop.

Exit codes are the same for every command.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - success; for ``trace``, ``holdcheck`` and ``count-hold-buffers``, the
       check passed
   * - 1
     - the check ran and failed: ``trace`` found a difference, ``holdcheck``
       found an open path with no written reason, a chained cell with no
       clock arrival or a scan endpoint with no hold check, or
       ``count-hold-buffers`` counted more buffers on scan paths than the
       hold repair inserted
   * - 2
     - bad or unsupported input, or an option that the command line
       refuses; one message on standard error names
       the object at fault, and nothing was written
   * - 3
     - an internal error (a bug), or a timer process of ``reorder`` or
       ``holdcheck`` that ended without an answer; nothing was written

On exit code 1, ``trace``, ``holdcheck`` and ``count-hold-buffers`` still
write their ``--out`` report, so that the differences, open paths or counted
buffers can be read; with ``--dry-run`` they write nothing. On exit code 2
or 3 nothing is written, because every output is rendered in full before the
first one is written, and each is written under a temporary name beside its
target and moved into place at the end. Files that an earlier run left at
``--out`` stay as they were, which is why the flow's stitch and reorder hooks
delete their output folder before they start the engine. A crash inside
OpenROAD itself kills the process with a signal, so the shell sees 128 plus
the signal number instead of 3, and nothing is written then either. A crash
of one of the timer processes that ``reorder`` and ``holdcheck`` start gives
exit code 3, with the process, its exit status and the error lines of its
log in the message.


Test plan
---------

The test plan is a TOML file. It is read and checked completely before any
other work. Unknown keys are an error.

.. code-block:: toml

   [chains]
   count = 24                        # chains, one scan-in and one scan-out each
   max_length = 200                  # most scan cells on one chain
   scan_in = "scan_in[{index}]"      # port names; {index} runs 0 .. count-1
   scan_out = "scan_out[{index}]"
   scan_enable = "scan_en"           # input port, active high
   test_mode = "test_mode"           # input port, active high

   [cells]
   lockup_open_high = "DHLx1_ASAP7_75t_R"   # transparent while CLK is high
   lockup_open_low = "DLLx1_ASAP7_75t_R"    # transparent while CLK is low
   buffer = "BUFx2_ASAP7_75t_R"             # for new port buffers

   [[cells.scan]]                    # scan swap map: functional master -> scan master
   from = "DFFHQNx1_ASAP7_75t_R"
   to = "SDFHx1_ASAP7_75t_R"

   [[exclude]]                       # flops kept out of the chains
   cells = ["u_sync/*_meta"]         # instance names, * matches any run of characters
   reason = "synchronizer first stage, kept functional"

   [[fixed_segment]]                 # cells that must stay in this order on one chain
   name = "cfg_shadow"
   cells = ["u_cfg/shadow_reg_0_", "u_cfg/shadow_reg_1_"]

   [[dont_touch]]                    # cells whose connections the tool must not change
   cells = ["u_bist/state_reg_*"]
   reason = "hand-stitched test logic"

   [[synchronizer]]                  # optional; synchronizers are also found by structure
   stages = ["u_fifo/wptr_meta_reg_3_", "u_fifo/wptr_sync_reg_3_"]

Plan checks:

* ``count`` and ``max_length`` are positive integers, and every port named by
  ``scan_in``, ``scan_out``, ``scan_enable`` and ``test_mode`` exists with the
  right direction.
* Every master in ``[cells]`` exists in the Liberty and the LEF, and each
  lockup master is a latch with the stated open phase.
* Every name pattern in ``exclude``, ``fixed_segment``, ``dont_touch`` and
  ``synchronizer`` matches at least one instance, and every
  ``fixed_segment`` cell is a scan cell that is not excluded.
* The plan's digest (SHA-256 of the file's bytes) goes into every output, so
  a later step can tell which plan the chains were built for.


Data model
----------

.. list-table::
   :header-rows: 1

   * - Object
     - Holds
   * - Scan cell
     - instance, master, SI, SE and output pins, output inversion, clock pin,
       clock source (a clock of the shift SDC), effective edge after every
       inverter on the clock path, clock gate if any, location, dont-touch
       flag, synchronizer stage if any
   * - Segment
     - an ordered run of scan cells that moves as one unit: entry pin, exit
       pin, length, inversion parity, edge class at each end. A free cell is
       a segment of length one.
   * - Chain
     - scan-in port, scan-out port, ordered segments, lockup latches between
       them, length in shift cycles
   * - Chain plan
     - the chains, the digest of the test plan, and the digest of the netlist
       they refer to
   * - Change
     - one edit, with the state it expects before the edit

The chain plan is the single source of truth. SCANDEF, the chain report and
the change list are rendered from it, and the stitched netlist is written by
OpenROAD from the database after the change list has been replayed. A chain's
length counts scan cells only, because a lockup latch adds no shift cycle.

The netlist digest is the SHA-256 of the sorted lines ``instance master`` for
every instance, followed by the sorted lines ``instance/pin net`` for every
connected signal pin (any pin that is not a supply pin of its cell). Lines
are UTF-8, each ends in a newline, and they are sorted by code point. The change list carries it, and replay refuses a
database whose digest differs.

Edge classes
~~~~~~~~~~~~

The edge class of a scan cell is its clock source together with its effective
edge at the clock pin. The effective edge is the cell's own edge (SDFH
captures on the rising edge of CLK, SDFL on the falling edge) inverted once
for every inverter between the clock source and the pin. Buffers and clock
gates keep the phase. A class is written ``CLOCK:rise`` or ``CLOCK:fall``, for
example ``clk_fft:rise``.

A clock gate keeps its flops in their master's class. The usual mapping ties
the gate's SE pin low, and in shift mode such a gate would stop its flops, so
the tool connects every SE that is tied low or left unconnected to the
test-mode port as a recorded change. The gates hang on the output of the
port's buffer, as every other load of a switching port does. That is the
flow's own buffer when the port already drives exactly one buffer, and
otherwise a new buffer of the plan's ``[cells]`` table, named
``bsk_test_mode_buf`` on net ``bsk_test_mode`` and placed at the port. Only
when the port already drives other logic directly do the gates join it on the
port net. An SE tied high already keeps the gate open and is left alone, and
so is an SE on the test-mode or scan-enable port or behind a buffer of either.
A gate whose SE is driven by logic, or a dont-touch gate whose SE is not
already on the test-mode port, stops the tool with an error that names it.

Synchronizers
~~~~~~~~~~~~~

A synchronizer is a run of two or more flops in one class where each stage
but the last drives the next stage's D pin and nothing else. They are found
from the plan's ``[[synchronizer]]`` entries and by structure: a flop whose D
pin is driven straight by a flop of another clock, and whose output drives
only the D pin of one flop of its own class. The stages of every synchronizer
form one fixed segment in stage order. The only scan load on any stage but the
last is then the next stage's SI pin, so scan never hangs a long wire on a
metastable node, and no stage but the last can end a class run or a chain.

Segments
~~~~~~~~

Fixed segments come from the plan and from synchronizers. A dont-touch scan
cell keeps every connection it has: if its SI is driven by another scan
cell's output, the two join one segment, and a dont-touch cell whose SI is
tied or unconnected stays out of the chains and is listed in the chain report
with the reason "dont-touch, not stitched". A segment that holds a rise-to-fall
change (see below) is an error.


Building the chains
-------------------

Sizing
~~~~~~

With F scan cells and N chains, every chain gets floor(F/N) or ceil(F/N)
cells. If ceil(F/N) is above ``max_length``, or if a fixed segment is longer
than ceil(F/N), the plan cannot be met and the tool stops with an error that
names the figures or the segment.

Partition
~~~~~~~~~

Each edge class of C cells gets floor(C/L) whole chains of its own, where L is
the length that its chains get from the sizing, and its cells are split among
them by recursive bisection of the placement with exact counts (cut along the
longer side of the bounding box, at the position that gives each side its
exact share). The cells left over in every class form the remainders. The
remainders are packed into the mixed chains, ordered so that each mixed chain
changes class as few times as possible: classes are taken whole where they
fit, and a class is split between two mixed chains only when it must be.

Order inside a mixed chain
~~~~~~~~~~~~~~~~~~~~~~~~~~

A mixed chain holds every falling-edge class, of any clock, ahead of every
rising-edge class. The reason is the latch table below: a rising-edge cell
can never feed a falling-edge cell on one chain.

A fixed segment whose cells change class closes the run of its entry class,
and the run of its exit class follows at once, so the segment's two classes
stand next to each other in the class order of every chain that holds both.
The classes are therefore ordered in blocks, each block being a class together
with the classes that segments join to it. Blocks of falling classes only come
first, then a block that goes from falling to rising, then blocks of rising
classes only, and blocks of one kind follow the clock name of their first
class. With a segment from clk_a:fall to clk_a:rise and a clk_b:fall class on
the same mixed chain, the order is clk_b:fall, clk_a:fall, clk_a:rise, so the
segment's rising cell feeds only rising cells. Putting clk_a:fall first by
name would leave clk_a:rise feeding clk_b:fall, a rise-to-fall change.

Two segments that would join one class to two others (clk_a:fall to
clk_a:rise and clk_a:fall to clk_b:rise, say), or two others to one, cannot
both keep their classes together, and neither can two blocks that each go
from falling to rising. Only the first such join makes a block, with the
joins taken by their entry class (falling classes first, then by clock
name) and then by their exit class in the same order. The
others keep their classes only in the segment's direction, as an order.
When the packing then puts two such segments on one mixed chain, the stitch
can still stop with a rise-to-fall error on an input that another packing
would serve.

Ordering
~~~~~~~~

Each chain is an asymmetric path from its scan-in port, through all its
segments (each traversed from entry to exit), to its scan-out port. The cost
of a hop is the rectilinear distance from the driving pin to the receiving
pin around macros and hard placement blockages, each grown by its halo. The
distance is the shortest rectilinear path on the visibility graph of the
obstacle corners, so a hop never assumes a wire straight through an SRAM. A
hop between two cells behind different clock gates (or between a gated and an
ungated cell) costs 20 microns more: it crosses two branches of the tree that
is not built yet, and their skew is what the stock hold repair buffers. On the
full FFT block this cut such hops from 2,785 of 5,556 to 780, for 19% more
scan wire, and the post-tree repair's hold buffers in the tool flow from
5,047 to 2,120, where the stock stitch needs about 3,100. A
greedy nearest-neighbour start is improved by Or-opt (moving runs of one to
three segments) and 2-opt moves. A 2-opt move reverses a stretch of the order,
which keeps each segment's own direction because segments are traversed from
entry to exit whatever their position. Moves never mix the class runs of a
mixed chain.

Ports
~~~~~

Port k of the plan is the pair ``scan_in[k]`` and ``scan_out[k]``, and the
chain on it is named ``chain_k``. Chains are matched to port pairs by least
total distance (an assignment problem solved exactly) from the scan-in port
to the chain's first cell and from its last cell to the scan-out port.

Each port switches in shift mode, so each gets a buffer, as the flow's port
buffering gives the functional ports. A scan-in port with no load gets a new
buffer of the plan's ``[cells]`` table, ``bsk_scan_in_buf_k`` on net
``bsk_scan_in_k``, placed at the port, and a port that already drives exactly
one buffer keeps it. A scan-out port that is undriven or driven by a tie
cell gets a new buffer, ``bsk_scan_out_k``, placed beside the chain's last
cell rather than at the port. The last cell's output also drives its functional loads, and a chain
can end tens of microns from its port, so the long wire must hang on the
buffer and not on that net (a flop's QN at the slow corner misses the slew
limit behind 80 um of wire). A scan-out port that the flow already drives
through a buffer from a constant keeps that buffer where it is, and the
buffer's input moves to the chain. A new port buffer is given the location
that centres it on the port or on the last cell's centre, moved inside the
core where it would stand outside, and the flow's detailed placement then
puts it on a legal site.

Stitch summary
~~~~~~~~~~~~~~

The stitch prints a summary on standard output, one line for each figure.

.. list-table::
   :header-rows: 1

   * - Line
     - Gives
   * - ``chains``
     - the number of chains and their shortest and longest length
   * - ``edge classes``
     - the classes of the scan cells and the number of mixed chains
   * - ``lockup latches``
     - the latches on all chains
   * - ``clock gates tied``
     - the clock gates whose SE pin the change list moves to test mode
   * - ``not stitched``
     - the scan cells left off the chains, and how many of them are
       dont-touch cells that are not stitched
   * - ``scan wire length``
     - the route estimate of every hop of every chain, in microns
   * - ``clock-gate changes``
     - the hops between cells behind different clock gates

The scan wire length sums, over every chain, the rectilinear distance around
obstacles (the router of the ordering, halos included) of each hop: from the
scan-in port to the first element, from each element to the next, and from
the last element to the scan-out port. Lockup latches are elements, and the
hops inside fixed segments and hand-stitched runs count like any other. A
hop runs between cell centres, and a port is taken at its location. The 20
microns that the ordering adds to a hop between clock gates are not part of
it. This is the sum that the reorder gives as its scan wire before its
moves, so on the same placement the two figures are equal.

A dont-touch scan cell that stays out of the chains, because its hand-stitched
run starts at a tied or unconnected SI pin, is easy to miss when the entry
that made it dont-touch was a mistake. The stitch therefore prints one line
on standard error once the chains are built, before the summary, whenever
there is such a cell::

   basilisk: warning: 12 dont-touch scan cells are not stitched, because their hand-stitched run starts at a tied or unconnected SI pin: u_core.sample_q\[0\]$_SDFF_PN0_, u_core.sample_q\[1\]$_SDFF_PN0_, u_core.sample_q\[2\]$_SDFF_PN0_, u_core.sample_q\[3\]$_SDFF_PN0_, u_core.sample_q\[4\]$_SDFF_PN0_ and 7 more

The line gives the number of such cells and the first five of them in the
natural order of their names (numbers compared as numbers), as the
database spells them, followed by ``and K more`` when there are more than
five. For a single cell it reads ``1 dont-touch scan cell is not stitched,
because its hand-stitched run starts at a tied or unconnected SI pin: NAME``.
The cells are the chain report's ``unstitched`` entries with the reason
``dont-touch, not stitched``, whether the test plan's ``[[dont_touch]]``
table or the database's flag made them dont-touch. The summary's line then
reads ``not stitched      14 (12 dont-touch, see the warning)``, where 14
counts every unstitched cell, and without such a cell it gives the count
alone (``not stitched      2``). The warning does not change the exit code.
The drop prints the same warning for the new design and adds the line
``dont-touch, not stitched`` with their number to its summary on standard
output.


Lockup latches
--------------

The shift clocks run in phase with period T, rising at 0 and falling at T/2.
Every class change in a chain gets exactly one latch, placed beside the
launching cell and clocked from the launching cell's own clock net. The latch
is transparent during the half period that ends at the receiving cell's
capture edge, so it adds no shift cycle, and it holds its output for half a
period after that edge, which gives the receiving cell half a period of hold
margin against any skew between the two trees.

.. list-table::
   :header-rows: 1

   * - Launching edge
     - Receiving edge
     - Latch open during
     - Latch on a net in phase with the source
     - Latch on an inverted net
   * - fall
     - fall (other clock)
     - T to 3T/2 (clock high)
     - DHL
     - DLL
   * - rise
     - rise (other clock)
     - T/2 to T (clock low)
     - DLL
     - DHL
   * - fall
     - rise (same or other clock)
     - T/2 to T (clock low)
     - DLL
     - DHL
   * - rise
     - fall
     - none works; never occurs
     - error
     - error

Cycle by cycle, for fall to fall: A launches bit b at T/2. The DHL is closed
from T/2 to T and still holds the bit A launched one period earlier, so B,
capturing at T/2, takes that older bit with half a period of margin. The DHL
opens at T and passes b, and B captures b at 3T/2: one shift cycle per cell.

For rise to rise: A launches b at 0, the DLL is closed from 0 to T/2 and holds
the previous bit until T/2, opens at T/2 and passes b, and B captures b at T.

For fall to rise: A launches b at T/2, the DLL opens at T/2 and passes b, and
B captures it at T. The latch closes at T and holds b until 3T/2, when A
launches the next bit, so B's hold margin at T is half a period.

For rise to fall: A launches b at 0 and B captures at T/2. A DHL passes b at
once and B takes the bit of the same cycle, so the chain shifts one cycle less
than it has cells. A DLL opens at T/2, exactly at B's capture edge, and races
it. No latch works, so a mixed chain puts every falling class ahead of every
rising class, and a fixed segment that holds a rise-to-fall change, or
segments that would force one, stop the tool with an error that names them.

The phase of a clock net is the parity of the inverters between the clock
source and that net; clock gates and buffers keep it. The latch type is
chosen from the phase of the net the latch is actually on, so a latch on a
net behind a cloned clock inverter gets the other type. The reorder chooses
it again every time it moves a latch.


Change list
-----------

The change list is a Tcl file of change-list commands, one per line, which a
plain ``openroad`` session replays after ``source tcl/basilisk.tcl``. The
commands follow the usual OpenROAD conventions: one verb each, single-dash
options, names as the database spells them.

.. code-block:: tcl

   basilisk::begin -design fft_engine -stage stitch -netlist_digest 3f2a... -plan_digest 91c0...
   basilisk::disconnect -inst u_core/x_reg -pin SI -net zero_net_12
   basilisk::connect -inst u_core/x_reg -pin SI -net u_core/w_reg_qn
   basilisk::add_inst -inst bsk_lockup_0_1 -master DLLx1_ASAP7_75t_R -location {12.345 67.890}
   basilisk::add_net -net bsk_lockup_0_1_q
   basilisk::commit

Each SI pin is connected to the net that the previous element's output
already drives, so the first cell's output net now feeds both its functional
loads and the next SI. New nets appear only at a lockup latch's output and
where an output pin had no net. A tie cell left without a load is removed
with its net. A lockup latch is placed with its lower-left corner within
5 microns of the launching cell.

.. list-table::
   :header-rows: 1

   * - Command
     - Expects before the edit
     - Does
   * - ``begin -design D -stage S -netlist_digest H -plan_digest P``
     - the block is named D and its netlist digest is H
     - opens the list
   * - ``add_net -net N``
     - no net N
     - creates signal net N
   * - ``remove_net -net N``
     - net N exists and has no pin and no port
     - deletes N
   * - ``add_inst -inst I -master M -location {x y}``
     - no instance I; master M exists
     - creates I, placed (status PLACED, orientation from the row) at x, y in
       microns; the legalizer moves it later
   * - ``remove_inst -inst I``
     - I exists and none of its signal pins is connected
     - deletes I
   * - ``connect -inst I -pin P -net N``
     - I/P exists and is unconnected; net N exists
     - connects I/P to N
   * - ``disconnect -inst I -pin P -net N``
     - I/P is connected to N
     - disconnects I/P
   * - ``swap_master -inst I -from M -to M2``
     - I has master M; M2 has the same signal pins
     - changes the master in place
   * - ``place_inst -inst I -from {x y} -to {x y}``
     - I is at the first location
     - moves I
   * - ``commit``
     - every change above holds in order
     - applies all changes, or none

Replay is two passes. The first pass runs every command against a shadow
copy of the state it touches, so a change may rely on an earlier one (a
``connect`` after a ``disconnect`` of the same pin), and fails at the first
change whose expectation does not hold, with a message that gives the line,
the change and what was found. Nothing is edited then. Only when all changes
hold does the second pass edit the database. ``basilisk::replay FILE`` does
both passes; ``basilisk::replay FILE -dry_run`` does only the first.

The second pass logs how to undo each edit, and an edit that fails there
undoes the ones before it. ``basilisk::replay FILE -keep_undo`` keeps that
log once the list has applied, and ``basilisk::take_back`` then undoes the
whole list: removed nets and instances come back with their names, masters,
orientations, locations and placement status, and every pin goes back to
its net. The reorder's timer uses this to try one order after another on
the database as read. A replay refuses to start while a kept list has not
been taken back, and the ``begin`` line of the next list checks the netlist
digest again, so a take-back that left the netlist changed stops it.


SCANDEF
-------

The tool writes the SCANCHAINS section of DEF 5.8 and nothing else of the
DEF, with the DEF header lines that a reader needs (``VERSION``,
``DIVIDERCHAR``, ``BUSBITCHARS``, ``DESIGN``, ``END DESIGN``).

.. code-block:: text

   SCANCHAINS 24 ;
   - chain_0
     + PARTITION clk_fft_rise MAXBITS 200
     + START PIN scan_in[0]
     + ORDERED
       u_a/x_reg ( IN SI ) ( OUT QN )
       u_a/y_reg ( IN SI ) ( OUT QN )
       bsk_lockup_3 ( IN D ) ( OUT Q ) ( BITS 0 )
       u_b/z_reg ( IN SI ) ( OUT QN )
     + STOP PIN scan_out[0] ;
   END SCANCHAINS

Every chain is one ORDERED list, in shift order from scan-in to scan-out, with
each lockup latch in its place and ``BITS 0``. The tool reorders the chains
itself after the tree, so the SCANDEF records exactly the stitched order for
the trace and the pattern generator, rather than offering floating cells to a
later tool. The partition name is the chain's class signature, the classes
joined by ``__`` with ``:`` written ``_`` (a single-class chain has one), and
MAXBITS is the plan's ``max_length``.


Chain report
------------

The chain report is written twice: ``chains.json`` for the pattern generator
and ``chains.txt`` as a table for people. Both come from the chain plan.

.. code-block:: json

   {
     "format": "basilisk-chains",
     "version": 1,
     "design": "fft_engine",
     "stage": "stitch",
     "netlist_digest": "3f2a...",
     "plan_digest": "91c0...",
     "scan_enable": {"port": "scan_en", "active": 1},
     "test_mode": {"port": "test_mode", "active": 1},
     "clocks": [{"name": "clk_fft", "port": "clk_fft"}],
     "max_length": 200,
     "chains": [
       {
         "name": "chain_0",
         "scan_in": "scan_in[0]",
         "scan_out": "scan_out[0]",
         "length": 190,
         "scan_out_inverted": false,
         "classes": ["clk_adc:fall", "clk_fft:rise"],
         "elements": [
           {"kind": "cell", "instance": "u_a/x_reg", "master": "SDFLx1_ASAP7_75t_R",
            "in": "SI", "out": "QN", "clock": "clk_adc", "edge": "fall",
            "position": 0, "inverted": false},
           {"kind": "lockup", "instance": "bsk_lockup_3", "master": "DLLx1_ASAP7_75t_R",
            "in": "D", "out": "Q", "clock": "clk_adc", "clock_net": "clknet_3_1",
            "open": "low"}
         ]
       }
     ],
     "clock_gates": [{"instance": "u_g/icg", "pin": "SE", "was": "constant 0", "now": "test_mode"}],
     "unstitched": [{"instance": "u_x/sync_meta_reg", "reason": "synchronizer first stage"}]
   }

``position`` counts scan cells from the scan-in end, starting at 0; latches
have none. A cell's state is the value it captured at its D or SI pin, as the
functional netlist sees it. After ``length`` shift cycles, the bit applied at
scan-in in shift cycle k (counting from 0) is held in the cell at position
``length - 1 - k``. ``inverted`` is true when that cell's state is the
complement of the bit applied at scan-in, and ``scan_out_inverted`` is true
when scan-out shows the complement of a bit applied at scan-in ``length``
cycles earlier. Every SDFH and SDFL output (QN) is the complement of the
state and the latches do not invert, so on a chain of plain scan cells
``inverted`` alternates from cell to cell, starting at false, and
``scan_out_inverted`` is the parity of ``length``.

``classes`` lists the edge classes of the chain's cells in shift order, each
class once, where it first appears. A chain of the drop can hold one class in
two runs, when a segment that changes class is placed further along than a
run of its entry class, and that class is still listed once. The list then
always matches the SCANDEF partition name and what ``basilisk trace``
derives from the cells, and the runs themselves are read from the elements.

The text report gives a table with a row for each chain (name, ports, length,
classes, lockups, scan-out inversion) and a table of every cell (chain,
position, instance, class, inversion).


Checks
------

Trace
~~~~~

``basilisk trace`` follows every chain structurally from its scan-in port, in
a database or a netlist, with scan enable and test mode at 1. From each pin it
follows the net to the single SI pin of a scan cell, the D pin of a latch or
the scan-out port, passing through buffers and inverters (each inverter flips
the running inversion). Any other fanout on the shift path (a second scan
load, a gate that is not a buffer or inverter) is an error. It then counts the
chain's shift cycles by a zero-delay simulation of the chain's storage
elements over half periods, with each flop capturing on its effective edge and
each latch transparent in its effective open phase: the count is the number of
periods a bit takes from scan-in to scan-out. As on a tester, scan-in is
applied and scan-out strobed just before each rising edge of the shift clock.
The trace also checks that scan enable reaches every SE pin at 1, that every
clock gate on a chained cell's clock is open in shift mode, that each lockup
is clocked by its launching cell's clock, and that every scan cell is either
on a chain or listed as unstitched. It compares, chain by chain, the
order, the ports, the length, the cycle count, the lockups and the inversions
with the SCANDEF, the chain report and the plan (count, lengths within one,
none above ``max_length``). A cell is compared by its pins, clock, edge and
inversion and a lockup by its pins, clock and open phase, not by master name,
because the flow's repair may resize either (a DLLx1 becomes a DLLx2) without
changing what it does. Any difference fails the trace (exit code 1).

Fixed segments are checked on the traced chains. The cells of each
``[[fixed_segment]]`` are found as the stitch finds them, with each pattern
matched against the names without their backslash escapes, and they must sit
on one chain at consecutive positions in plan order. Only lockup latches may
stand between two of them. SCANDEF and the chain report must give the same
positions. The trace prints one line for each segment, for example::

   fixed segment cfg_write_data: chain_1, positions 110 to 141 (32 cells), as in SCANDEF and chain report

The shift simulation compares every cell's output with its position in the
chain report, so once the trace has tied the report to the plan, the
simulation covers the segment's order as well.

Given ``--before``, the database or netlist as it was before stitching, the
trace compares every connection of the dont-touch cells (the plan's
``[[dont_touch]]`` cells and the instances flagged dont-touch in that
database) with what it was then. The clock tree and repair put buffers on
clock and data nets, and the stitch adds loads to a cell's output, so a
connection counts as unchanged when:

* an input pin has the same source once buffers and inverters are passed on
  both sides, that is the same cell and output pin, the same port or the
  same constant, with the same inversion;
* an SI pin that another scan cell's output drove directly, as hand-stitched
  test logic does, is on the same net with the same driver and no cell
  between them;
* an output pin still reaches every load that it reached before, through
  buffers and inverters with the same inversion, and may reach more;
* a pin that was open is still open.

A cell that the repair resized to a master with the same pins still passes,
and the line for it says so, because a cell that only the plan marks cannot
be kept from the repair. A dont-touch cell that is missing, or whose new
master has other pins, fails. The trace prints one line for each cell with
its chain and position, and without any dont-touch cell it stops with exit
code 2.

Given ``--blockages N``, the trace reads the hard placement blockages of
``--db`` (not soft, with no density limit), which must number exactly N and
must each be among the obstacles that the engine reads, and holds every hop
of the traced chains to them. The hops run from the scan-in port to the
first element, from element to element (lockup latches included) and from
the last element to the scan-out port, between cell centres as the stitch
measures them. A hop fails when either end lies inside a blockage, or when
the engine's route estimate (the router of the stitch and the reorder, with
the obstacles it reads from the database) is shorter than the shortest
rectilinear route that keeps out of every blockage. The check finds that
route by itself, on the grid of the blockages' edges and the hop's two ends,
so a blockage that the router missed shows as an estimate that is too
short.

A hop spans a blockage when the box of its two ends, a line or a point
included, reaches into the blockage's interior. The summary on standard
output and the report give the number of hops checked and, for each
blockage, how many hops span it, how many of them go round it and how much
longer their routes round it are in all. A hop goes round a blockage when the
shortest route clear of every blockage is longer than the Manhattan distance
of its ends, and it passes by when a route of Manhattan length stays clear.
The report then names every hop that spans a blockage, in a table with one
row for each hop and blockage that it spans, in chain order:

.. list-table::
   :header-rows: 1

   * - Column
     - Gives
   * - ``chain``
     - the chain, by its name in SCANDEF or the chain report
   * - ``from``, ``to``
     - the hop's two ends, each an instance (a cell or a latch) or a port
   * - ``blockage``
     - the blockage's lower-left and upper-right corners in microns
   * - ``manhattan``, ``estimate``, ``clear route``
     - the Manhattan distance of the ends, the engine's route estimate and
       the shortest route clear of every blockage, in microns
   * - ``route``
     - ``goes round`` or ``passes by`` as above; ``runs through`` when the
       estimate is shorter than the clear route, and ``end inside`` when an
       end lies inside a blockage, both of which also fail the trace

With a bar from (10, 0) to (12, 20) and a hop of chain_0 from cell a at
(5, 5) to cell b at (15, 5), the shortest clear route runs down round the
bar's lower end, 5 + 10 + 5 = 20 um against a Manhattan distance of 10 um,
and the row reads::

   chain    from  to  blockage                            manhattan  estimate  clear route  route
   chain_0  a     b   (10.000, 0.000) to (12.000, 20.000)    10.000    20.000       20.000  goes round

A hop with an end inside has no clear route, which is then given as ``-``.
When no hop spans a blockage, the report says so in place of the table.

Shift simulation
~~~~~~~~~~~~~~~~

``tests/shiftsim`` generates a Verilator bench from the chain report for a
netlist, with cell models read from the kit's Liberty. The bench holds scan
enable and test mode at 1, runs every clock at the shift period in phase,
shifts a random pattern of ``length`` bits into every chain, then shifts it
out while shifting a second pattern in, and compares every bit at scan-out
with the expected value, inversions included. It ends with ``SHIFT PASS`` or
names the first chain and bit that differ.

Hold paths left open
~~~~~~~~~~~~~~~~~~~~

``basilisk holdcheck`` lists every shift-mode hold violation after routing and
extraction at the slow and fast corners, each with a written reason and the
figures that support it. Each corner is timed in a process of its own, with
only that corner's Liberty loaded. A violation with no reason fails, on scan
endpoints and on any other endpoint that shift mode times. It also fails if
any scan cell on a chain has no arrival of the clock edge it captures on at
its clock pin (both edges for a lockup latch), or if any chained SI pin,
lockup latch D pin or scan-out port has no hold check, at either corner,
because a missing check would read as zero violations. The edge matters: with
test mode held at 1 by case analysis the gated flops still see the falling
edge, so a check for any arrival at all would pass.

Given a SPEF for a corner, holdcheck fails unless every driver of a loaded
net is annotated, because a net without parasitics would be timed as an
ideal wire. A driver with nothing to drive is left out: an output pin with no
net or alone on its net (the tree's dummy loads), and an input port whose net
reaches no instance pin and no other port (a test-mode port in a flow that
leaves its clock gates tied).

A reason is an ``[[open_path]]`` entry of the reasons file with ``endpoint``
(``*`` is the only wildcard), ``reason``, ``figures`` (a table of the numbers
that support it) and optionally ``corners`` and ``worst_slack_ps``, beyond
which the reason no longer covers the path.


Reorder after the tree
----------------------

Once the tree is built, the skew between two scan cells is known, and it is
what the stock hold repair buffers on a scan hop. ``basilisk reorder`` runs
between clock-tree synthesis and repair. It reorders the cells inside each
chain so that hops which the repair would buffer become hops it leaves alone,
at a bounded cost in scan wire, and writes a change list that the flow's
session replays before repair.

Timing data
~~~~~~~~~~~

The engine times the clock-built database at the slow and the fast corner,
each in an OpenROAD process of its own with only that corner's Liberty loaded,
as holdcheck does. It reads the shift-mode SDC (with ``clock_tree_built`` set,
so that port budgets follow the tree), propagates every clock, and takes wire
parasitics from ``--spef-slow`` and ``--spef-fast`` when given and otherwise
from placement estimates after ``--rc-script`` (the flow's own layer and
clock-wire settings). From each corner it reads:

* the early and late arrival of the working edge at the clock pin of every
  chained scan cell and lockup latch (for a latch, the edge that closes it),
  and at every driver output of the clock tree on the way there, which gives
  the common path of two clock pins and its CRPR (late less early arrival at
  the last common pin);
* the early arrival at the SI pin, the required time and the hold slack of
  every current hop, from the worst hold path into each SI pin;
* the functional setup slack of every scan cell's output, at the slow corner
  only, from a third process that reads ``--sdc-func`` instead of the shift
  SDC, and the period of every functional clock.

The hold requirement of a receiving cell B is the required time of its
current hop less B's late clock arrival, plus the CRPR of that hop. It holds
the library's hold time and the clock's hold uncertainty, and it stays with B
whatever its new driver. A chained cell with no arrival of its working edge,
or a hop whose worst hold path does not start at the chain predecessor, stops
the reorder with exit code 2.

The early delay of a hop, from the driving cell's clock pin to the receiving
SI pin, is fitted at each corner by least squares as ``a + b * length + c *
fanout`` over the current hops, where ``length`` is the hop's rectilinear
distance around obstacles and ``fanout`` the number of loads on the driver's
output net. A hop whose SI pin sits behind a buffer is left out of the fit,
because every new hop is a plain wire. The fit is checked against the timer
on 200 hops chosen evenly along the chains (every hop when there are fewer):
if the median absolute error exceeds 5 ps at either corner, reorder stops
with exit code 2 and names the corner and the error.

That check cannot see an error in the CRPR or the hold requirement: the hold
requirement is derived from the current hop's own path, so an error in either
cancels there, and only a hop between a new pair of cells shows it. Nor can
it see a slope that the current hops do not fix, which happens when they all
have about the same length. Above all, it cannot see the error that the
moves themselves pick out. Among the many pairs that a cell could drive, the
moves keep those that the model judges best, so where the model errs they
keep the pairs on which it errs on the optimistic side, and a small median
error leaves a tail of new hops that the timer finds short. On the full-size
blocks that tail held a third to three quarters of the hops short of hold
after the first reorder. The reorder therefore times its own result and
orders again with what the timer said, in rounds.

Timer rounds
~~~~~~~~~~~~

A pair of cells A and B is timed once an order has put B's SI on A's output,
and its timer slack at each corner is kept for the rest of the run. The
first timing times every current pair. That slack belongs to the pair and
not to the order around it: A's output drives exactly one SI pin (or the
isolation buffer in front of it, below) in every order, its other loads do
not change, a repair buffer on the hop is kept exactly when the pair is
kept, and the clock arrivals, the CRPR and B's hold check depend only on the
two cells and the wire between them. This holds for
placement parasitics. With a SPEF it does not, because the nets that a
change list alters have no extracted parasitics.

The cost of a hop takes its slack at each corner from the timer for a pair
that has been timed, and from the model for one that has not, lowered by the
tail allowance of the corner. The allowance is the 90th percentile of the
model's slack less the timer's over every pair that a round has timed for
the first time, each error taken with the fit that predicted it, and it
never falls from one round to the next. It is zero in the first round. It
keeps the moves from trading a hop that the timer has passed for a new one
that the model merely believes in. A new pair whose SI pin has no hold check
after the change list, or whose worst hold path starts at another cell,
gets no timer slack. It counts as short by the timer, with a slack so low
that no later order keeps it, stays out of the fit and the median check, and
the summary names it on a warning line. A pair from a setup-critical cell
over more than ``L_iso`` microns is timed in every round with the isolation
buffer that the change list gives it (see Moves), so its slack is that of
the buffered hop whatever the order.

Each round starts from the best order so far (the stitched order, round 0,
before the first), reorders every chain with the moves below, renders the
change list against the database as read, and times it at both shift
corners. The fit is then made again over the current plain hops and every
new pair timed so far. Orders are ranked by the repair buffers that their
timed slacks ask for, the sum over hops of ``ceil(S / D)`` as in the hop
cost, then by the hops short of hold, then by scan wire, and the best one is
written. The rounds end when a round moves nothing, when a round neither
ranks above the best order nor misses its own tail bound, or after four
rounds. A round that misses its bound has shown the model wrong on pairs
that the next round then knows, so it never ends the rounds by itself.

The median check stays, as a rule that stops the search. It is made in the
first round on 200 of the pairs timed for the first time, chosen evenly
along the chains (every one when there are fewer), with the model's own
predictions and no allowance, and it passes when the median error is within
5 ps at both corners. After a miss, or when the first round has no new pair
that the timer timed, it is made once more in the second round, with the
second fit. A second miss, a second round with no new timed pair, or rounds
that end before the second check, end the rounds and put a warning in the
summary with the rounds, corners, sample sizes and errors. The reorder
still writes the best order. The model only chooses which orders are tried,
and the timer has timed every order that the rounds rank: the stitched order
in the first timing (without the isolation buffers that a written order may
gain, which only add delay to a hop) and every round's order in full. A
model that fails this rule therefore costs the search its later rounds, not
the written order its figures, and the run is not failed. On a small case
with scan buffers on its chains, the second fit missed the three new hops
of round 2 by a median of 5.7 ps, after round 1 had cut the hops short by
the timer from 5 to 2. Later rounds time only the few pairs that the moves
chose for their predicted slack, which would make the check read the choice
and not the fit. The fit over the current hops in the first timing is a
check of the inputs and fails the run (see Errors).

A class run of two or three units has no element that can move, since its
first and last stay. Its hops, and the hops inside a fixed segment, are
timed by the first timing and never change.

Tail bound
~~~~~~~~~~

The model's count of a round is the number of its hops that the round's
cost calls short of hold before the round is timed, and the timer's count is
the number that the timing finds below the margin at the worse corner. The
two can differ only on the round's new pairs, the pairs that no order before
has timed, because a timed pair's slack is the timer's own. Let U be the
number of new pairs that the cost calls not short, and let k of n such pairs
have turned out short before: in the first round, the current plain hops
that the moves can change (a segment's exit to the next segment's entry in a
run of four units or more) and that the first fit calls not short, and in a
later round, the new pairs called not short in every round before. With the
rate ``q = (k + 1) / (n + 2)``, which is never exactly 0 or 1, about qU of
the U pairs turn out short, and the bound on the timer's count is

.. code-block:: text

   bound = model count + ceil(qU + 3 * sqrt(qU(1 - q) + q(1 - q) U^2 / (n + 2)))

The root is the standard deviation of a binomial count of U pairs at rate q
together with that of the rate itself, drawn from n pairs. The first round
nearly always misses its bound, since q from the current hops knows nothing
of the pairs that the moves pick out, and a missed bound keeps the rounds
going: the fit is made again and the chains are reordered. When the rounds
end with a written order above its own bound, the summary says so on a
warning line and the reorder still writes it with exit code 0, because its
timer count is a measurement and the stitched order is written instead
whenever no round ranks above it.

The summary gives, for every round, the model's count, the timer's count,
the bound, the buffers that the timer's slacks ask for and the scan wire,
and marks the round that was written.

Kept timer processes
~~~~~~~~~~~~~~~~~~~~

Without a SPEF, the rounds are timed by the two shift-mode processes of the
first timing, which stay open for them. Each replays the round's change
list on the database it holds in memory, estimates the placement parasitics
of every net again and updates the timing. Before a round's change list is
replayed, the previous round's edits are taken back from the change-list
library's undo log, so every round's list applies to the database as read,
which is the one that its netlist digest names. The clocks that were still
ideal when the first estimate was made are made ideal again for each new
estimate, because the estimate gives the nets of an ideal clock no
parasitics, and are then propagated again. The SDC is not read again. A new
read would give the same constraints, because the change list only moves SI
pins, removes buffers left without a load and adds isolation buffers on scan
hops, and the first and last cell
of every chain stay where they are. A shift-mode SDC must therefore not
derive its constraints from the SI wiring inside a chain. With a SPEF,
every round is timed by two new processes that replay the change list before
they read the SDC. Reading the SDC is most of a timer process's time on the
FFT block (about three minutes), where every port budget measures the clock
arrivals at all the registers, so four rounds with a SPEF take about twelve
minutes more than without.

Hop cost
~~~~~~~~

A hop from cell A to cell B is short of hold by

.. code-block:: text

   shortfall = max(0, M + t_hold(B) + L_late(B) - L_early(A) - CRPR(A, B) - d_hop(A, B))

at each corner, with ``M`` the repair's hold margin (``--margin``, 20 ps by
default, the flow's ``HOLD_SLACK_MARGIN``), ``t_hold`` the SI hold
requirement, ``L`` the clock arrivals with derates and ``d_hop`` the fitted
early delay. A penalty that started at zero slack would miss the band between
zero and ``M`` that the repair still buffers: at the fast corner an SDFH
clock-to-output is about 45 ps and the SI hold about 7 ps, so a hop with more
than about 18 ps of skew plus its wire delay is buffered although its slack is
positive. The repair buffers a hop short by 1 ps as surely as one short by
10 ps, so the penalty counts buffers, not picoseconds. The hop's cost is its
length in microns plus ``W`` times ``ceil(S / D)``, where ``S`` is the larger
of the two corners' shortfalls, ``D`` (``--buffer-delay``, 15 ps by default)
the hold delay of one repair buffer at the fast corner (the kit's fast
Liberty gives a BUFx2 driving 1 to 3 fF 13 to 17 ps), and ``W``
(``--weight``, 25 microns by default) the scan wire that one buffer is
worth. The mean hop on the full FFT block is about 2.6 microns, so
the default accepts a detour of about ten hops' wire to save one buffer.

Moves
~~~~~

Cells stay in their chain, and each chain keeps its class runs, its lockup
latches, its ports and its length. Inside each class run, the first and the
last element stay where they are, because they face a port or a lockup latch
and carry the rule on synchronizer stages. The elements between them are
reordered as segments, each still traversed from entry to exit, by the
stitch's Or-opt and 2-opt moves on the hop cost, starting from the order that
the round starts from. Here an Or-opt move carries a stretch of up to 32
segments, where the stitch's carries three. Mending a short hop gives its
receiver a driver that is safe for it, and that driver's old receiver then
needs a driver of its own, so the exchanges that mend hops are long ones. On
the full FFT block's kept reorder input, four rounds with stretches of three
left 372 hops short by the timer. One lies inside a fixed segment, and each
of the other 371 had a driver in its own class run that is safe for it, at a
median of 0.2 microns more wire than its own, which the moves could not
reach:

.. list-table::
   :header-rows: 1

   * - Longest stretch
     - Hops short by the timer
     - Scan wire (um)
     - Ordering (s)
   * - 3
     - 372
     - 17,518
     - 18
   * - 16
     - 148
     - 18,653
     - 24
   * - 32
     - 104
     - 18,959
     - 34
   * - 64
     - 101
     - 19,017
     - 52

The ordering time is the whole reorder's, over its four rounds. Beyond 32
the count hardly falls while that time keeps growing. A move's search grows
linearly with the longest stretch, and more so where many hops are short,
because a neighbour can only be passed over when it is further away than
what the move saves, and a short hop's buffer weight makes that saving
large.

A cell whose output has functional setup slack below 10% of its clock's period
at the slow corner is setup-critical. It must not drive a longer hop than it
did in the stitched order, because the extra scan wire loads a path that is
already short, and the length of its hop counts ``1 + G`` times in the cost,
with ``G`` (``--setup-weight``, 1 by default) the extra weight of scan wire on
such a net, so that the moves also shorten its hop where the hold cost allows.
The length is the router's distance between the two cells, as for any hop.
With the default, a setup-critical cell accepts half the detour that another
cell accepts to save one repair buffer (12.5 um against 25 um). That is a
choice and not a derivation: the wire's delay at the driver is small beside
the SI pin it feeds, which every scan cell drives whatever the order. The
period is that of the functional clock on the cell's clock port (the shortest,
if there are several). A chain whose total cost does not fall keeps its order
exactly.

A hop between two scan cells that leaves a setup-critical cell over more
than ``L_iso`` microns (``--isolate-length``, 10 by default) gets a buffer of
the plan's ``[cells]`` table placed on the driving cell's own site, named
``bsk_iso_N`` on net ``bsk_iso_N_y`` with N counted from 0 in the order of
the chains, and the receiving SI pin moves onto the buffer's output. The
flow's detailed placement after repair legalizes it. A hop that already runs
through a buffer that repair put on the scan net is left as it is, and so
is a hop into a dont-touch cell, whose SI pin the engine never moves. The scan wire then loads the
buffer and not the critical net, whose functional paths see only the
buffer's input (0.51 fF for BUFx2 at the slow corner, against 0.54 fF for
an SDFHx1 SI pin). Ten microns of wire is about 1.7 fF at the placement
estimate, so the buffer takes off about as much load as a typical SDFHx1
output already drives. Such hops are few, because the moves keep hops short,
but a fixed segment can force them: on the full-size FEC block the plan's
``symbol_capture`` segment runs in bit order between the two clusters of the
soft-decision registers, whose outputs feed the whole ACS array, and its two
18 um hops more than doubled the load on two of those outputs. Every round
renders its change list with these buffers, so the timer's slack of such a
pair is that of the buffered hop, and such a pair stays out of the fit,
which is for plain wires. The stitched order, when it is written, gets them
too. ``count-hold-buffers`` counts them as buffers on scan paths (see
Counting hold buffers on scan paths).

The segments are those of the stitch, found again from the chain plan and the
test plan: a plan's fixed segment, the stages of a synchronizer, and a
dont-touch cell with the cell that drives its SI pin. A segment whose cells
change class, with a lockup latch inside it, closes its run.

The chains of the stitch, or of a netlist drop, are read from its chain plan
(``--chains``), and the database must still hold them: each chain is
followed from its scan-in port as the trace does, through any buffers that
repair put on the scan nets before the tree, and must meet the plan's
elements in the plan's order. A
chain that differs is an error (exit code 2) naming the chain and the first
element that differs.

Outputs
~~~~~~~

The same five files as the stitch, with stage ``reorder``: the change list
(``-stage reorder``, with the clock-built database's netlist digest), SCANDEF,
the chain report and the chain plan for the new order, which ``trace`` and the
shift simulation then read. For each moved hop the change list disconnects
the receiving SI pin from the net it is on and connects it to the net of its
new driver's output. A buffer (or inverter) that repair had put on a scan net
and that is left with no load is removed with its output net, and so is the
one before it if that too is left without a load. The summary names, over
all chains and at the worse corner, the hops with a shortfall before and
after (by the model, and by the timer from the round that was written), the
sum of the shortfalls, and the scan wire, with one line for each round (see
Tail bound), and the chain report's text gives the same figures for each
chain. The hops counted are those between two scan cells
with no lockup latch between them, because no other hop can change.

The engine moves no cell between chains. The architecture allows moves
between chains of one edge class, which would reach more of the skew, but a
move between chains also moves lockup latches and synchronizer rules, and is
left for a later version.


Netlist drop
------------

A netlist that arrives after the chains were released goes through synthesis,
the scan swap and global placement as before, and then ``basilisk drop`` takes
the place of the stitch. Instead of building chains from nothing, it carries
the released chain plan onto the new placed database. Every flop that survives
keeps its chain, and its place in that chain, wherever the new netlist allows,
so SCANDEF and the chain report change only where cells were added, removed or
had to move. The drop writes the five files of the stitch for the new design
and a drop report of what changed. After the tree, the reorder runs on the
chain plan of the drop exactly as it does after a stitch.

The drop reads the same kind of database as the stitch (scan cells swapped,
no lockup latch, and every SI pin tied or unconnected except where a
dont-touch cell keeps a hand-stitched connection) and never edits it. It
reads no timing.

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Option
     - Holds
   * - Released chain plan
     - ``--chains``
     - the ``plan.json`` that went out with the released chains, written by
       the reorder (the usual case), the stitch or an earlier drop. It
       records the digest of the test plan it was built for and the netlist
       digest of the database that the command which wrote it read.
   * - Released database
     - ``--released-db``
     - the database whose netlist digest the released plan records (the
       clock-built database for a plan of the reorder, the placed database
       for one of the stitch or a drop)
   * - Released test plan
     - ``--released-plan``
     - the test plan that the released chains were built for, ``--plan``
       when omitted
   * - New placed database
     - ``--db``
     - the new netlist after the scan swap and global placement
   * - Test plan
     - ``--plan``
     - the test plan for the new netlist
   * - Liberty and shift-mode SDC
     - ``--liberty`` (repeated), ``--sdc``
     - as for the stitch
   * - Rename map
     - ``--rename``
     - optional, the flops whose names changed (format below)
   * - Move cost
     - ``--move-cost``
     - the scan wire in microns that a move must save before the
       improvement makes it, 25 by default
   * - Halo and netlist
     - ``--halo``, ``--netlist``
     - as for the stitch

The new test plan may differ from the released one in ``[cells]``, in
``max_length`` and in its lists (``[[exclude]]``, ``[[dont_touch]]``,
``[[synchronizer]]`` and ``[[fixed_segment]]``), because a new clock crossing
or a renamed segment needs a new entry or pattern. Its ``count``, port
patterns, scan enable and test mode must equal the released plan's, because
they define the chains that are carried. The new plan is checked against the
new database exactly as the stitch checks it, and its digest is the one that
the outputs of the drop carry.

Which netlist a plan belongs to
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new database's netlist digest always differs from the released one, so
digests alone cannot show that the released plan belongs to the block being
dropped. The drop checks instead that the released plan, the released
database and the released test plan belong together:

* every scan cell on a released chain is an instance of the released
  database with the master that the plan gives it;
* the netlist digest of the released database, computed as the data model
  defines it, equals the released plan's netlist digest;
* the SHA-256 of the released test plan equals the released plan's plan
  digest;
* the released plan and both databases name the same design.

A failure of any of these means that the plan was built for another netlist
or another test plan, and the drop stops. A database that lacks a chain cell,
or holds one with another master, always has another digest as well, and the
drop then names the cell rather than the digests, because the cell points at
the cause (a routed database given in place of the clock-built one, whose
repair resized a flop, say). The digests are compared only when every chain
cell is there with its master. Past these checks the drop relates
the new netlist to the released one by instance names and the rename map
alone. It cannot prove that one descends from the other. A new database in
which no cell of the released chains finds a stitchable match is refused as
another netlist, since a drop that keeps nothing is a stitch.

Rename map
~~~~~~~~~~

The rename map is a UTF-8 text file with one rename on each line, the
released name first and the new name second, separated by spaces or tabs.
Names are spelled as the databases spell them, escapes included, and hold no
wildcard. Blank lines and lines whose first non-blank character is ``#`` are
ignored. The FFT block's flop names end in the cell type that synthesis
inferred, so a flop that gains or loses an enable is renamed although
nothing else about it changed:

.. code-block:: text

   # released name                         new name
   u_core.windowed_q\[3\]$_DFF_P_           u_core.windowed_q\[3\]$_DFFE_PP_
   u_cfg_bridge.write_data\[0\]$_DFFE_PP_   u_cfg_bridge.write_data\[0\]$_DFF_P_

Every released name must be an instance of the released database, and every
new name an instance of the new database. Each released name and each new
name may appear once, so the map is one to one. A line that names the same
instance twice is allowed and changes nothing. A line whose released name is
on no chain still claims its new name, so that name matches nothing else. The
SHA-256 of the file goes into the drop report.

Matching
~~~~~~~~

Each scan cell on a released chain is matched to at most one instance of the
new database. The rename map is applied first. A released name that the map
lists matches its new name and nothing else, and a new name that the map
lists is reached only through the map. Every other released cell matches the
new instance of the same name, if there is one. The map must come first
because renames can swap names. With ``a`` renamed to ``b`` and ``b`` to
``a``, matching equal names first would pair each cell with the other flop,
and the map could no longer be applied.

A released cell is then carried, removed or picked up:

.. list-table::
   :header-rows: 1

   * - The match
     - Outcome
   * - none
     - removed
   * - an instance that the new design does not stitch (not a scan cell,
       excluded by the new test plan, or a dont-touch cell left out)
     - removed, with the reason
   * - a scan cell of the same edge class
     - carried. A different master of that class (SDFHx2 for SDFHx1, say)
       changes nothing.
   * - a scan cell of another edge class
     - carried, but picked up and placed again as an added cell would be,
       because it no longer fits its class run

A stitched scan cell of the new design that no released cell matches is
added. That includes a cell that the released plan lists as not stitched.

Segments of the new design
~~~~~~~~~~~~~~~~~~~~~~~~~~

The segments of the new design are found exactly as the stitch finds them:
fixed segments from the new test plan, synchronizers from the plan and by
structure, and every dont-touch cell with the cell that drives its SI pin.
Removed cells are closed up and cells whose class changed are picked up
first. A segment of two or more cells then stays where it is when all its
cells are still there, next to each other and in the segment's order on one
chain. Otherwise all its carried cells are picked up, and the segment is
placed again as a whole. A synchronizer that appears is handled this way,
so no stage but the last ends a class run or a chain, whatever the released
order was. A dont-touch cell likewise keeps every connection that it has in
the new database, and it is stitched only behind a scan cell that the new
design stitches. It stays in place while its SI pin is still driven by the
cell that it followed on the released chain, and moves with the cell that
now drives that pin. When the pin is tied or unconnected, the cell leaves the
chains as removed ("dont-touch, not stitched"), and so does every dont-touch
cell behind it on a hand-stitched run, because their SI pins hang on a cell
that no chain holds. An SI pin driven by logic, or by a flop that the new
design does not stitch (one that the new test plan excludes, say), stops the
drop as it stops the stitch.

A fixed segment that both test plans list, by name, must come through the
drop whole. Its released cells are those that the released test plan's
patterns match in the released database. Every one of them must be carried,
and their matches must stand in the new test plan's segment of the same name,
in the same order, so a pattern generator that loads the segment as one run
of bits still finds its bits in order. A cell that is removed stops the
drop, and so does a match that the new segment does not list or lists out of
order, whether a rename moved it or the new pattern left it out. On the
FFT block, renaming the flops of cfg_write_data from ``$_DFFE_PP_`` to
``$_DFF_P_`` needs a new pattern in the new test plan and a line for each
flop in the rename map, and the segment then comes through whole. The
segment may gain cells, and it is then placed again as a whole. A segment
that the new test plan no longer lists leaves its cells as free cells, in
place.

Carrying the chains
~~~~~~~~~~~~~~~~~~~

Each released chain keeps its name, and so its port pair. Its carried cells
that were not picked up stay in the released order, and every removed cell is
closed up. Its predecessor then drives its successor, the scan-in buffer
drives a new first cell, and a new last cell drives the scan-out buffer. A
class run that loses all its cells disappears, and the runs on either side
of it meet. Removing cells cannot put a rising class ahead of a falling one,
so the carried chains keep the order that the lockup table needs.

The remaining steps place the added and picked-up segments, restore the
balance and improve the wire. They measure wire with the hop cost of the
stitch (the rectilinear distance around obstacles, plus 20 microns for a hop
between cells behind different clock gates), written d below. A lockup latch
stands beside its launching cell, so it adds no wire of its own. A gap is the
place between two neighbouring elements of a chain, ports included and latches
ignored, that is not inside a segment. Putting segment s into the gap between
p and n adds d(p, s) + d(s, n) - d(p, n) of wire (with d(p, s) measured to the
segment's entry and d(s, n) from its exit), and taking it out saves as much.
That difference is the segment's detour.

Placing added cells
~~~~~~~~~~~~~~~~~~~

Added segments and picked-up segments are placed one at a time, longest
first, then in the natural order of the first cell's name. Each goes to the
gap, on any chain, that adds the fewest class changes and, among those, the
least wire. A gap in a run of the segment's class, or at either end of that
run, adds no class change. A chain without such a run can take the segment as
a new run, in a gap between two runs or at either end of the chain, wherever
every falling run stays ahead of every rising run. That adds one class change
and so one lockup latch. A segment whose cells change class goes only where
the run of its entry class ends and that of its exit class begins, either of
them possibly new. That rule alone would allow a rise-to-fall change next to
the segment, so every gap is also held to the order of the lockup table: after
the insertion, every falling run of the chain must still stand ahead of every
rising run. A segment from clk_adc:fall to clk_fft:rise can go on chain_2
between the clk_host:fall and clk_adc:rise runs, or at the start of a
clk_fft:rise chain, but not at the end of chain_2's clk_adc:fall run, where
its clk_fft:rise cell would feed the clk_host:fall run. No gap splits a run
of another class, and a tie in wire goes to the chain with the lower index,
then to the earlier gap. This step ignores chain lengths, which the balance
puts right.

A new edge class never needs a port of its own, because a mixed chain takes
it behind a lockup latch. The plan's chains can fail to take the new netlist
only by its size, which the sizing of the stitch checks with F the new
design's stitched scan cells.

Balance
~~~~~~~

With F scan cells and N chains, every chain must end with q = floor(F/N) or
q + 1 cells, exactly r = F - qN of them with q + 1. A transfer takes one
segment from its chain into a gap of another, under the rules for placing
added cells. For chain lengths c, the fewest cells that transfers must carry
is

.. code-block:: text

   T = sum over chains of max(0, c - q - 1)  +  max(0, a - r)

where a counts the chains with at least q + 1 cells. T is zero exactly when
the chains are balanced. The balance makes transfers one at a time until T is
zero. Each is chosen among the transfers that lower T by exactly the
segment's length, or, only when there is none, among those that lower T at
all. The one chosen adds the fewest class changes, counted on both chains, so
a transfer that empties a class run is credited with the change it removes.
Then it takes a cell that is already out of its released place (an added or
picked-up cell) rather than one still in it, which for a segment means the
fewest carried cells that no step has moved yet. Then it changes the wire
least (the wire added at the new gap less the wire saved at the old), and a
tie goes to the lower donor chain, the earlier segment and the lower
receiving chain. Which chains end with q + 1 is therefore decided with the
transfers, by cost, and not fixed beforehand.

The second choice is needed where segments are longer than the steps of the
balance. With q = 4 and r = 0, a chain of six cells made of three segments of
two, beside two chains of three, gives T = 2, and no transfer lowers T by
two, because a chain of three that takes a segment holds five. The chain of
six gives a segment anyway, which lowers T by one, and the receiver then
passes a single cell on to the other chain of three. Every transfer lowers T,
so the balance ends. If T is above zero and no transfer lowers it at all, the
drop stops with the sizing error of the stitch and names the chain with the
most cells.

A move is a carried cell that ends out of place (defined under the drop
report). With k the carried cells left on each chain after the pick-ups, and
a counting the chains with at least q + 1 of them, the least number of moves
that balance needs is the same formula over k. The report gives it beside the
number of cells that the balance took from their released places. The two
differ only where taking an added or picked-up cell instead would have added
a class change, where such a segment was too long to leave, or where a
segment carried more cells than T fell by, as in the examples below.

Improvement
~~~~~~~~~~~

The balance makes only the transfers that the lengths need, so it can leave
long hops: a donor far from the chain it filled, or a carried cell that
placement put far from its chain neighbours. The improvement then makes
moves that pay for themselves. The price of a cell is ``--move-cost``
microns of wire if the move takes it out of its released place, as the drop
report judges place, and nothing otherwise. An added cell or one already
out of place costs nothing, and so does a relocation that leaves a cell
between the same two cells in place on its released chain (past an added
cell, say), because the report still counts it in place. The price of a
candidate is the sum over the cells it moves. The default of 25 microns is
about ten mean hops of the full FFT block.

Segments are visited once each, in decreasing order of their detour after the
balance. When its turn comes, a segment's detour is taken again, and the
segment is passed over if that is no more than its own price (the move cost
for each of its cells that is in place now), because taking it out saves no
more. For each other segment two candidates are priced, and
the one whose saving less its price is larger is taken if that is above
zero:

* relocation to the cheapest gap of its class run on its own chain;
* for a one-cell segment, a cycle. The cell goes into the cheapest gap of a
  run of its class on the chain B, other than its own, where that gap is
  cheapest. B then passes one cell on along the cheapest path of transfers
  that leads back to the cell's own chain, so every chain keeps its length.
  The path is found with Dijkstra's algorithm over the chains. The cost from
  chain i to chain j is the least, over the one-cell segments of i that have
  a run of their class on j, of the cell's price plus the wire change of its
  transfer into the cheapest gap of that run, taken as zero where it is
  negative. Here a cell's price is the move cost when it is in place now and
  nothing otherwise, and the cell's own chain is looked at without the cell,
  which has left it by then. The cycle's real saving and price are computed
  on the chains as the cycle leaves them before it is taken.

The improvement adds no class change, splits no segment and moves no cell
twice, though it may move a cell that the placing or the balance moved
before. A transfer may empty a class run, which removes a class change. A
move cost larger than every detour leaves the improvement only the cells that
cost nothing, and the drop then makes only the moves that class changes,
segments and balance force.

Lockup latches and ports
~~~~~~~~~~~~~~~~~~~~~~~~

Once the order is final, lockup latches are derived for every chain as the
stitch derives them. Each class change gets one, placed beside its launching
cell, clocked from that cell's clock net in the new database, and of the type
that the phase of that net needs. The class changes of a chain are matched
with those of its released chain in order, so the n-th change from class P to
class Q keeps the name of the released n-th change from P to Q, even when its
launching cell is another one. Every other change gets the name
``bsk_lockup_K_N``, for chain K, with the lowest N above every number that the
chain has used. A released latch whose change is gone is removed. Every
latch's master comes from the new test plan's ``[cells]``, whatever repair
made of the released one (two of the FFT block's released latches are DLLx2).
Because the drop derives every latch again from the final order, an emptied
class run can never leave two latches in series.

Every chain keeps its port pair. Port buffers are made or reused as in the
stitch. A scan-out buffer that the drop makes is placed beside the chain's
last cell, and one that the flow already put on the port stays where it is
and takes its input from that cell.
Clock gates whose SE pin is tied are connected to the test-mode port as in the
stitch, from what the new database holds.

Outputs of the drop
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``changes.tcl``
     - the change list, ``-stage drop``, with the new database's netlist
       digest and the new test plan's digest. The new database holds no
       chains, so the list stitches the new chains into it from the start,
       as the list of a stitch does.
   * - ``chains.scandef``, ``chains.json``, ``chains.txt``
     - SCANDEF and the chain report of the new chains, stage ``drop``
   * - ``plan.json``
     - the chain plan of the drop, which the reorder reads
   * - ``drop.json``, ``drop.txt``
     - the drop report

The change list, SCANDEF, the chain report and the chain plan are rendered
from the chain plan of the drop as the stitch renders its own, so they agree
with each other and with the database once the list is replayed, and
``basilisk trace`` checks them there as after a stitch. The summary on
standard output gives the report's counts.

Drop report
~~~~~~~~~~~

The report compares the new chains with the released ones. A carried cell
is in place when it is on its released chain and the cells in place on that
chain appear in the same order in the released and in the new chain. For
every chain the drop names as in place a largest such set of cells (a longest
common subsequence of the two orders, with cells compared by identity, so a
renamed cell counts as itself). Among several, it takes the one that keeps
most of the cells that no step of the drop moved (picked up, transferred by
the balance or moved by the improvement), and among those the one whose
cells stand earliest in the released order, compared from the scan-in end.
A relocation that puts a cell just past its neighbour therefore makes the
relocated cell the move, never the neighbour that nothing touched. Every
other carried cell is a move, either on its own chain or to another chain,
and its reason is the step that first took it out of place. Added cells,
removed cells and latches do not count, so no cell loses its place because a
neighbour was removed or a cell was added ahead of it.

Place is judged after the placing, after the balance and after the
improvement, and a move's reason is the step after which it first stood out
of place: its pick-up reason for the placing, otherwise ``balance`` or
``improvement``. A cell that no step moved can still lose its place when
moved cells cross it and the longest common order runs through them (with
released order b, a, c, placing the new segment a, c ahead of b leaves a and c
in place and b out). Its reason is then the step after which that happened,
and for the placing it is the pick-up reason of the first crossing cell in the
released order.

The report's wire figures are in the hop cost d of the steps above, so they
include the 20 microns of every hop between cells behind different clock
gates. The carried wire takes every carried cell, picked up or not, in its
released order on the new placement. The wire of a stitch from nothing is
null when the stitch would stop on the new database (a fixed segment that its
partition cannot pack, say), and the text report then gives its message.

.. list-table::
   :header-rows: 1

   * - Field of ``drop.json``
     - Holds
   * - ``format``, ``version``
     - ``basilisk-drop``, 1
   * - ``design``
     - the block name
   * - ``released``
     - ``stage``, ``netlist_digest`` and ``plan_digest`` of the released
       chain plan
   * - ``netlist_digest``, ``plan_digest``
     - those of the new database and the new test plan, as in the drop's
       chain plan
   * - ``rename_map``
     - ``sha256`` of the map, ``renames`` (its lines with a rename, so not
       a line that names one instance twice) and ``on_chains`` (those of
       them whose released name is on a released chain); null without a map
   * - ``move_cost``
     - the price of a move in microns
   * - ``counts``
     - the counts below
   * - ``wire``
     - ``carried`` (before anything is placed), ``new`` (the new chains)
       and ``stitch`` (the chains that the stitch would build from nothing
       on the new database), in microns, and ``longest_hop`` of the new
       chains with its ``length``, ``from`` and ``to`` (instance or port)
   * - ``chains``
     - for every chain: ``name``, ``released_length``, ``kept`` (its
       carried cells left after the pick-ups), ``length`` and ``lockups``
   * - ``cells``
     - a row for every cell that is not in place under its own name, and for
       every cell that a step moved although it ends in place: ``name`` (in
       the new design, null when removed), ``released_name`` (null for a new
       cell, and for an added cell the name it descends from), ``status``,
       ``chain`` (null when removed), ``released_chain`` (null when added),
       ``reason``, ``renamed`` (true or false) and ``steps``, the steps that
       moved it in order (``pick-up``, ``balance``, ``improvement``)
   * - ``lockups``
     - a row for every latch of either plan: ``name``, ``status`` (``kept``,
       ``added`` or ``removed``), ``chain``, ``change`` (``from`` and ``to``
       class), ``launching_cell`` (``released`` and ``new``, null where the
       plan has no such latch) and ``master`` (the drop's, or the released
       one for a removed latch)

.. list-table::
   :header-rows: 1

   * - Key of ``counts``
     - Counts
   * - ``released_cells``, ``new_cells``
     - scan cells on the released and on the new chains
   * - ``in_place``, ``moved_on_chain``, ``moved_to_chain``, ``added``,
       ``removed``
     - cells of each status
   * - ``renamed``
     - carried cells whose name changed, in place or not
   * - ``lockups_kept``, ``lockups_added``, ``lockups_removed``
     - latches of each status
   * - ``balance_transfers``
     - cells transferred by the balance
   * - ``balance_moves``
     - those among them that left their released place
   * - ``balance_least``
     - the least number of moves that balance needs
   * - ``improvement_moves``
     - moves made by the improvement

.. list-table::
   :header-rows: 1

   * - Status of a cell
     - Reasons, spelled as the report spells them (REASON is the written reason
       of the plan)
   * - ``in_place`` (listed only when renamed or moved back into place)
     - ``renamed``, ``moved back into place``, or both joined by a comma
   * - ``moved_on_chain``, ``moved_to_chain``
     - ``class changed``, ``segment changed``, ``balance``, ``improvement``
   * - ``added``
     - ``new``, ``not stitched in the released plan (REASON)``,
       ``renamed from a cell on no released chain``
   * - ``removed``
     - ``no match``, ``name taken by a rename``, ``not a scan cell``,
       ``excluded (REASON)``, ``dont-touch, not stitched``

The counts must add up. The released chain cells are those in place, moved and
removed, and the new chain cells those in place, moved and added. The released
latches are those kept and removed, and the new latches those kept and added.
The other counts follow from the tables. The cells transferred by the balance
are the rows whose steps include the balance, those that left their released
place are the moves whose reason is the balance, and the moves made by the
improvement are those whose reason is the improvement. The k of a chain, for
the least number that balance needs, is its released length less its removed
cells and less the rows that name it as released chain and list a pick-up,
and the chains table gives it as ``kept``.
The wire of a stitch from nothing is there to judge the drop by. A drop whose
wire is far above it has paid for stability with wire, and the block owner may
prefer a stitch. ``drop.txt`` gives the same counts as a table, then the cells
and latches as tables in chain order.

After the drop
~~~~~~~~~~~~~~

In the flow the drop runs in the stitch hook when the block's settings name
a released chain plan, and its change list is replayed there. The settings
are make variables, which the hook reads from its environment. A block keeps
them in its own ``flow/drop.mk``, which ``flow/run.py`` gives make in every
stage after the start and never in the start, so that a frozen start's
configuration is not touched when a drop is set up.

.. list-table::
   :header-rows: 1

   * - Setting
     - Drop option
     - Names
   * - ``RELEASED_CHAIN_PLAN``
     - ``--chains``
     - the released chain plan. The hook drops when this is set and
       stitches when it is not.
   * - ``RELEASED_DB``
     - ``--released-db``
     - the released database, required with a chain plan
   * - ``RELEASED_TEST_PLAN``
     - ``--released-plan``
     - the released test plan, required with a chain plan
   * - ``RENAME_MAP``
     - ``--rename``
     - the rename map, optional

A setting that is empty or blank counts as not set. The hook checks the
settings before it writes or edits anything. Released inputs named without
``RELEASED_CHAIN_PLAN``, a chain plan without ``RELEASED_DB`` or
``RELEASED_TEST_PLAN``, and a setting that names a file that does not exist
(or a folder) each stop it with a Tcl error that names the setting and the
path. Every other input is the one the stitch gets: the snapshot of the
placed database as ``--db``, ``TEST_PLAN`` as ``--plan``, ``SHIFT_SDC`` and
the slow corner's Liberty. The drop writes into ``scan_stitch``, the folder
of the stitch, and the hook replays its change list and writes
``3_4_stitched.v`` as after a stitch, so no later stage or check needs to
know which of the two ran.

The reorder hook keeps the clock-built database that it read,
``4_1_reorder_input.odb`` beside the stage's results, because the reorder's
chain plan records that database's netlist digest. A released run of the
tool flow therefore holds both files that a drop needs, ``scan_reorder/plan.json``
and ``4_1_reorder_input.odb``. The stitch's own snapshot is not kept, since
its netlist is that of ``3_3_place_gp.odb``.

Detailed placement and the tree then run as usual, and ``basilisk reorder``
reads the drop's ``plan.json`` with ``--chains`` and the new test plan with
``--plan``.
It makes the checks that it makes after a stitch (the plan digest, the
design, and every chain followed through the clock-built database) and needs
nothing of the released plan. The reorder keeps every chain's cells, class
runs, latches, ports and length, so the chain membership, balance and latches
that the drop set reach routing unchanged, and only the order inside class
runs can change. The figures of the drop report for chains therefore still
hold after the reorder, while its places describe the order that the drop
left. The trace, the shift simulation and holdcheck then read the outputs of
the reorder, as after a stitch.

Examples
~~~~~~~~

The examples start from the FFT block's released chains: 24 chains of 254
cells, except chain_2 and chain_15 with 253. Chain_2 is the only mixed chain,
with runs of clk_adc:fall (64 cells), clk_host:fall (65), clk_adc:rise (24),
clk_fft:rise (33) and clk_host:rise (67) and the latches ``bsk_lockup_2_0``
to ``bsk_lockup_2_3`` between them. Chain_6 and chain_14 hold clk_adc:rise
and the others clk_fft:rise.

*Two renames that swap names.* Synthesis swaps the names of two clk_fft:rise
cells a and b of chain_5, and the map holds ``a b`` and ``b a``. The released
a matches the new b, which is the same flop, and the released b matches the
new a. Both stay in place and are listed as renamed. A map that holds only
``a b`` leaves the released b with no match, because its name now belongs to
the rename of a, and the new a with no match either. The report then shows b
removed and a added, which points at the missing line. The result is still
legal, at the price of one cell placed again.

*A removed cell next to a lockup latch.* The new netlist loses
``out_data\[62\]$_DFF_N_``, the last clk_host:fall cell of chain_2, which
launches ``bsk_lockup_2_1`` into the clk_adc:rise run. The change from
clk_host:fall to clk_adc:rise remains, so the latch keeps its name. Its
launching cell is now ``out_data\[63\]$_DFF_N_``, the run's new last cell,
which the latch is placed beside and whose clock net in the new database
sets its type (a DLL on a net in phase with clk_host). Chain_2 has 252
cells, and F = 6,093 gives q = 253 and r = 21, so T = 1. Chain_2 is the
only chain that may take, and one cell moves to it from a chain of 254, a
clk_fft:rise or clk_adc:rise cell that joins the run of its own class,
chosen by wire. Had the removed cell been the first clk_adc:rise cell, the
latch would simply feed the next one.

*An edge class that vanishes.* The new netlist loses all 65 clk_host:fall
cells. The clk_adc:fall and clk_adc:rise runs of chain_2 meet, so
``bsk_lockup_2_0`` and ``bsk_lockup_2_1`` are removed, and one new latch,
``bsk_lockup_2_4``, serves the change from clk_adc:fall to clk_adc:rise (a
DLL on a net in phase with clk_adc). Chain_2 keeps 188 cells. F = 6,029 gives
q = 251 and r = 5, so T = 63. Every chain of 254 gives two or three cells and
chain_15 one or two, as the wire decides which five chains end with 252, and
all 63 join chain_2's clk_fft:rise or clk_adc:rise run. That is also the
least number of moves, because no cell was added. The donors are spread over
the die, so the improvement may trade the longest of these insertions for
cycles through the chains between.

*An edge class that appears.* Twenty clk_dbg:rise flops arrive on a new
clock, which the shift SDC must define, or the drop stops as the stitch
would. The first of them finds no run of its class and opens one where that
adds the least wire after every falling run, say at the end of chain_12,
behind a new latch ``bsk_lockup_12_0`` (a DLL on a net in phase with
clk_fft). The other 19 join that run, since any other gap adds a class
change. Chain_12 then holds 274 cells, and F = 6,114 gives q = 254, r = 18
and T = 19. A clk_dbg:rise cell leaving chain_12 would open its class on a
second chain, so 19 clk_fft:rise cells of chain_12 go to the chains that may
take one. The report gives 19 balance
moves against a least of 0, which buy one latch instead of as many as twenty.

*A chain that would fall below the balance.* Three cells of chain_15 are
removed and nothing is added. F = 6,091 gives q = 253 and r = 19, chain_15
holds 250, and T = 3. Three of the 22 chains of 254 must end with 253, and
the balance chooses them together with the cells, by wire, so the cells come
from chain_15's neighbours. Fixing beforehand which chains end short (by
index, say) would take them from wherever those chains lie.

*An added synchronizer.* The new netlist adds a two-stage synchronizer on
clk_host, whose first stage the test plan does not exclude. Extraction finds
it by structure and makes it one segment. The only clk_host:rise run is on
chain_2, so the segment goes into that run with no class change, possibly at
its end before ``scan_out[2]``, which is allowed because the last stage then
ends the chain. Chain_2 holds 255 cells, and F = 6,096 gives q = 254, r = 0
and T = 1. The segment of two cannot leave, since no chain may take two
cells, so one clk_fft:rise cell of chain_2 moves to chain_15, the only chain
below 254. When a carried cell becomes the first stage of a new synchronizer
whose second stage is added, the two are picked up and placed as one segment.
The gap where the first stage stood is usually the cheapest, and the cell is
then in place again, listed as moved back into place. If it used to end its
class run, the new last stage now launches the latch instead.

*A renamed cell that also moves across the die.* A clk_fft:rise cell of
chain_9 is renamed, and global placement puts the new cell among the cells
of chain_20, 150 microns from its chain neighbours. Carried in place, it
would receive and drive hops of about 150 microns, and a QN output misses the
slow-corner slew limit behind 80. Its detour of nearly 300 microns brings it
early in the improvement. Relocation on chain_9 saves little, since no part
of chain_9 is near. A cycle puts it into chain_20 for a few microns, and
chain_20 passes one cell on through a chain between, back to chain_9. With
three moves, the price is 75 microns against a saving near 280, so the
cycle is taken, and the cell is listed as moved to another chain by the
improvement and as renamed. Had its class changed as well, it would have
been picked up at once and placed like an added cell.

Counting hold buffers on scan paths
-----------------------------------

One counting command (``basilisk count-hold-buffers``) is run on the final
netlist of both flows. From every chained SI pin, every lockup latch D pin and
every scan-out port it walks back through every buffer and delay cell, and
counts each one that is not in the stitched netlist (added after stitching)
and whose whole fanout reaches only scan inputs (SI pins, lockup D pins,
scan-out ports, or other such cells). A buffer that also feeds a functional
pin is not counted, because the repair placed it for the functional path. The
buffer that drives a scan-out port is passed through but never counted,
because the flow's port buffering puts it there in both flows. Every cell on
a walked path is counted once, so a run of three buffers in front of one SI
counts three. Inverters end the walk.

The total is checked against what the hold repair inserted. The count on scan
paths may not exceed the larger of two figures: the sum of ``Inserted N hold
buffers.`` over the logs given, where a log that says ``No hold violations
found.`` counts as zero, and the number of buffers and delay cells in the
final netlist that the stitched netlist lacks and whose instance names start
with ``hold``, the name that OpenROAD's hold repair gives the buffers it
inserts. The bound is the larger of these two figures plus the number of
the reorder's isolation buffers (``bsk_iso_N``) in the final netlist that
the stitched netlist lacks, because those stand on scan paths and are
counted with the rest, while neither figure includes them
(``isolation_cells`` in the report). The second figure is needed because OpenROAD 26Q2's closing line
counts only the repair's last pass: when the repair starts a new pass, the
verbose table's buffer column starts again from zero, and the buffers of the
earlier passes are left out of the closing line. Both figures and the larger
one are in the report (``repair_total``, ``repair_cells`` and
``repair_bound``). The command fails when a log holds neither line, so a run
whose repair did not run cannot pass on names alone. The baseline's chains are
not in a chain report, so ``--scan-out GLOB`` takes the chained SI pins from
the structure instead (every SI pin of a scan flop on a net that is not a
constant).


Errors
------

Each error stops the command with one message on standard error that names
the object at fault, ``basilisk: error:`` for exit code 2 and ``basilisk:
check failed:`` for exit code 1. The tables below give each case, what its
message names and its exit code, grouped by what the error concerns. A
bug is exit code 3 and is not listed. The change-list library and the flow's
hooks report their errors as Tcl errors instead, and an ``openroad`` script
that meets one stops with status 1, so the flow's stage stops with it.

Command line and input files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - an option that the command line refuses: unknown, a required one
       missing, or a value of the wrong type
     - the option
     - 2
   * - no ``--out`` without ``--dry-run``, or an ``--out`` of ``stitch`` or
       ``reorder`` that exists and is not a folder
     - the option and the path
     - 2
   * - an input file that is missing or cannot be read (database, test
       plan, SDC, Liberty, netlist, chain file, SCANDEF, reasons file,
       SPEF, parasitics script, repair log), or a file option of
       ``reorder`` or ``holdcheck`` that is needed and not given
     - the option or the kind of file, and the path
     - 2
   * - a database that OpenROAD cannot read or that holds no block
     - the file and OpenROAD's message
     - 2
   * - a Liberty file that does not parse (a group not closed, a brace,
       parenthesis or word out of place, no library group), or a bus with an
       unknown ``bus_type``
     - the file and line, or the bus
     - 2
   * - a Verilog netlist (``--netlist``, ``--since``) that is not a flat
       gate-level netlist: a syntax error, parameters, a statement other
       than declarations, assigns and instances, connections by position, a
       constant with x or z, an instance of a module, no top module or
       several (for ``--since``, no module of the final design's name), a
       port without a direction, an assign to a constant
     - the file and line, and the construct
     - 2
   * - a netlist instance whose cell is not in the Liberty, that is declared
       twice, or that connects a pin the cell lacks or a bus of another width
     - the file and line, the instance, and the cell or pin
     - 2
   * - a SCANDEF that is not a DEF 5.8 SCANCHAINS section in the form given
       under SCANDEF: another ``VERSION``, a header statement missing or
       repeated, a statement or clause out of place, an element without
       ``IN`` and ``OUT``, a chain without ``START``, ``ORDERED`` and
       ``STOP``, a chain count that differs from the chains that follow, a
       chain defined twice
     - the file and line, what was expected and what was found
     - 2
   * - a chain file (``--chains``) that is not JSON, has another format than
       ``basilisk-chains`` or ``basilisk-chain-plan`` or another version
       than 1, or a field that is missing, unknown or of the wrong type, or
       a chain report whose positions, lengths, classes or inversions do not
       agree with its cells, or whose enables are not active high
     - the file, the place in it (``chains[2].elements[5]``) and the field
     - 2
   * - an ``--sdc-var`` that is not NAME=VALUE with a plain variable name
     - the value given
     - 2
   * - only one of ``--spef-slow`` and ``--spef-fast``, or no
       ``--liberty-slow`` or ``--liberty-fast`` (``reorder``,
       ``holdcheck``)
     - the options
     - 2
   * - ``openroad`` not on the PATH, so that ``reorder`` and ``holdcheck``
       cannot start their timer processes
     - the program
     - 2

Test plan
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - a plan that is not valid TOML, or has an unknown key, a missing table
       or key, or a value of the wrong kind (``count`` or ``max_length`` not
       a positive integer, an empty string or list, a ``[[synchronizer]]``
       of fewer than two stages)
     - the file and the key
     - 2
   * - a ``scan_in`` or ``scan_out`` pattern with a field other than
       ``{index}``, or without ``{index}`` when ``count`` is above 1
     - the key and the pattern
     - 2
   * - a functional master mapped twice in ``[[cells.scan]]``, or a fixed
       segment name defined twice
     - the master or the segment
     - 2
   * - a scan-in, scan-out, scan-enable or test-mode port missing or of the
       wrong direction, in every command that reads a plan and a design, or
       one port named for both scan enable and test mode
     - the port and the plan key
     - 2
   * - a ``[cells]`` or ``[[cells.scan]]`` master that is not in the Liberty
       or the LEF, a lockup master that is not a latch of the stated phase,
       a buffer master that is not a buffer, or a scan map whose ``from`` is
       no flop, whose ``to`` has no scan input and scan enable, or whose two
       masters capture on different edges
     - the master and the plan key, and the edges
     - 2
   * - a plan pattern that matches nothing
     - the pattern and its table
     - 2
   * - a fixed segment cell that is not a scan cell, is excluded, or is
       listed twice in one segment or in two segments
     - the segment and the cell
     - 2
   * - a ``[[synchronizer]]`` entry whose stage patterns match different
       numbers of flops, a stage that is not a flop, stages in different
       edge classes, or a stage that does not drive the next stage's D pin
     - the stages with their match counts or classes, or the two stages
     - 2

Scan cells, clocks and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - a flop with no scan master that the plan does not exclude
     - the instance and its master, and the scan master of the plan's map
       when it has one
     - 2
   * - a scan cell with no clock source in the shift SDC (the path back from
       its clock pin meets a cell other than a buffer, inverter or clock
       gate, an unconnected pin, a net with no driver or several, a port
       that is no clock, or a loop)
     - the instance, its clock pin and where the path stopped
     - 2
   * - a shift SDC that does not give one clock to each clock source:
       ``read_sdc`` fails on it, a clock has several sources, no clock has
       a source, two clocks share a port, pin or net, or a clock's source is
       not in the design or not connected
     - the file, the clocks and the source, or the timer's message
     - 2
   * - a clock gate on a scan cell's clock path whose master has no test
       enable pin
     - the gate and its master
     - 2
   * - a clock gate whose SE is driven by logic, or a dont-touch gate whose
       SE is not on the test-mode port
     - the gate and its SE pin's driver or state
     - 2
   * - an SE pin of a scan cell on a net driven by logic
     - the pin and its net
     - 2
   * - a design with no scan cell left to stitch (every flop excluded, or
       dont-touch and not stitched)
     - the design
     - 2

Segments and balance
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - the plan cannot balance: ceil(F/N) above ``max_length``, or a fixed
       segment longer than ceil(F/N); in a drop, F counts the new design's
       scan cells, and a balance that no transfer brings closer also stops it
     - F, N, the maximum, the segment, or the chain
     - 2
   * - fewer scan cells than chains, or fixed segments that cannot fill
       chains of exactly floor(F/N) and ceil(F/N) cells
     - the figures, or the chain lengths and the segment lengths
     - 2
   * - a fixed segment, synchronizer or dont-touch run that holds a
       rise-to-fall change, or segments that ask for the classes in
       contradictory orders
     - the segment and the two cells with their classes, or the classes
     - 2
   * - fixed segments, synchronizers and dont-touch cells that ask for
       different orders: a cell that must be followed by two cells or
       follow two, a cell that would follow itself, a fixed order that
       forms a loop
     - the cells and the entry behind each order
     - 2
   * - a synchronizer, listed or found by structure, whose stitched stage
       feeds a stage that is not stitched
     - the synchronizer, both stages and why the later one is not stitched
     - 2
   * - a dont-touch cell whose SI pin is driven by logic, or by a flop that
       is not stitched
     - the cell and the driver
     - 2
   * - a dont-touch cell whose kept scan connection would need a lockup
       latch
     - the two cells and their classes
     - 2
   * - a dont-touch cell left out of the chains (its hand-stitched run
       starts at a tied or unconnected SI) that a fixed segment or
       synchronizer holds in place
     - the cell and the entry
     - 2
   * - a dont-touch cell whose SI pin the change list would have to move
       (its kept driver reaches it through a buffer or inverter), or whose
       output has no net
     - the cell, the pin and its nets
     - 2

Ports and the database
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - a scan-in port that already drives logic (anything but exactly one
       buffer)
     - the port and its loads
     - 2
   * - a scan-out port driven by logic or by a buffer from a net that is not
       constant, driven by a dont-touch buffer, or whose net has other loads
       or ports
     - the port, and the driver or the other loads
     - 2
   * - a scan-in, scan-out, scan-enable or test-mode port on no net
     - the port
     - 2
   * - a new instance whose name the database already holds (a lockup
       latch or port buffer of an earlier stitch, so the database is
       stitched already)
     - the instance
     - 2
   * - a ``--netlist`` that does not hold the database's instances with the
       same masters
     - the netlist, the instance and both masters
     - 2

Reorder
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - ``--margin``, ``--weight``, ``--setup-weight`` or ``--isolate-length`` negative,
       ``--buffer-delay`` not positive, or ``--halo`` negative (``--halo``
       for ``stitch`` too)
     - the option and its value
     - 2
   * - a ``--chains`` that is a chain report rather than a chain plan
     - the file
     - 2
   * - a chain plan built for another test plan or another design, or with
       another number of chains than the plan's ``count``
     - the file, and both digests, designs or counts
     - 2
   * - a chain of the chain plan that the database does not hold as
       planned: its scan-in port on no net, a net that reaches another scan
       load than the next element, a cell or latch missing, a cell whose
       master lacks the plan's pins or that is now in another clock or edge,
       a latch of another open phase
     - the chain, the element and what the database holds there
     - 2
   * - a corner or mode that cannot be timed: the parasitics script, the
       SDC or a SPEF does not read, or placement parasitics cannot be
       estimated
     - the corner or mode and the timer's message
     - 2
   * - chained clock pins with no arrival of the edge they work on
     - the corner, their number and the first of them
     - 2
   * - a current hop whose SI pin has no hold check in shift mode, or
       whose worst hold path does not start at its chain predecessor, in
       the first timing (a new pair in a round gets a warning instead)
     - the corner, the SI pin and the launching cell
     - 2
   * - a scan cell's clock port with no clock in the functional SDC
     - the port, the clock and the cell
     - 2
   * - a hop delay model that misses the timer by a median of more than
       5 ps on the current hops
     - the corner, the fit and the error
     - 2

Trace
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - neither ``--scandef`` nor ``--chains``, not exactly one of ``--db``
       and ``--netlist``, or no ``--liberty``
     - the options
     - 2
   * - a clock of the chain report whose port is not in the design
     - the clock and the port
     - 2
   * - a ``create_clock`` in ``--sdc`` that the reader cannot follow
       without a timer: a source other than ``get_ports``, a ``get_ports``
       that finds no port, a variable that is not set, unbalanced braces,
       brackets or quotes, an option without its value
     - the file and line, and the word
     - 2
   * - any difference between the traced chains and SCANDEF, the chain
       report or the plan
     - the number of differences (``--out`` lists them)
     - 1

Holdcheck
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - not exactly one of ``--chains`` and ``--scan-out``
     - the options
     - 2
   * - a reasons file that is not valid TOML or has an unknown key, an
       entry without an endpoint, a reason or figures, a figure that is
       neither a number nor text, a corner other than slow and fast, or a
       ``worst_slack_ps`` that is not a number
     - the file, the entry and the key
     - 2
   * - no chained SI pin, or a chained pin on a cell that is neither a flop
       nor a latch
     - the pin and its master
     - 2
   * - a corner that cannot be timed: the SDC or the SPEF does not read
     - the corner and the timer's message
     - 2
   * - a SPEF that leaves a driver of a loaded net without parasitics
     - the corner, the SPEF, the number of drivers and the first of them
     - 2
   * - a chained scan cell or latch with no clock arrival at an edge it
       works on, at either corner
     - the corner, their number and the first of them
     - 1
   * - a chained SI pin, lockup D pin or scan-out port with no hold check,
       at either corner
     - the corner, their number and the first of them
     - 1
   * - a shift-mode hold violation, on a scan endpoint or any other, that no
       written reason covers
     - their number, and each endpoint with its corner and slack
     - 1

Counting hold buffers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - both ``--chains`` and ``--scandef``, not exactly one of ``--netlist``
       and ``--db``, a netlist without ``--liberty``, or none of
       ``--chains``, ``--scandef`` and ``--scan-out``
     - the options
     - 2
   * - a chained instance, pin or scan-out port of ``--chains`` or
       ``--scandef`` that the final netlist lacks, or a scan-out port that
       is not an output (``holdcheck`` too, on its database)
     - the file and the instance, pin or port
     - 2
   * - no output port that matches ``--scan-out`` (``holdcheck`` too)
     - the pattern
     - 2
   * - no ``--repair-log``, or a log with neither ``Inserted N hold
       buffers.`` nor ``No hold violations found.``
     - the log
     - 2
   * - more buffers counted on scan paths than the larger of the repair
       logs' sum and the hold repair cells added since stitching (the JSON
       report is still written)
     - all three figures
     - 1

Change-list replay
~~~~~~~~~~~~~~~~~~

Every error of the check pass names the file, the line and the change, and
ends with "nothing was edited". Nothing is edited after any error in this
table.

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - a change list made for another database: another block name or
       another netlist digest in ``begin``
     - the line, the change and the name or digest that the database has
     - Tcl error
   * - a change whose expected state does not hold: a net or instance that
       exists or is missing, a net that still has pins or a port, an
       instance with a pin still connected, a pin that the master lacks, a
       pin on another net or unconnected, another master, a master with
       other signal pins, another location, an unknown master
     - the line, the change and what was found
     - Tcl error
   * - a file that is not a change list: a command other than the
       library's, a change after ``commit``, an unfinished command, no
       ``begin`` or no ``commit``, a second ``begin``, a change before
       ``begin``, options not in pairs, an unknown, repeated or missing
       option, a location that is not {x y}
     - the file, the line and the command
     - Tcl error
   * - ``basilisk::replay`` with no file, more than one, an unknown option or
       a file it cannot read, while a sourced list is still open, or with no
       design loaded
     - the call or the file
     - Tcl error

Flow hooks
~~~~~~~~~~

The stitch and reorder hooks run the engine with ``exec``, so an engine that
exits with a code other than 0 stops the hook with a Tcl error, its own
message printed just above.

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - scan swap: flops whose master has no scan master in the plan's map
       and that the plan does not exclude
     - their number and the first five, with their masters
     - Tcl error
   * - scan swap: a scan master of the plan that the library lacks, no
       scan-enable port, or a scan master that lacks a pin of the flop it
       replaces
     - the master, the port, or the master, pin and flop
     - Tcl error
   * - the plan as the hooks read it (``flow/plan_tcl.py``): a port
       pattern, scan map entry, exclude pattern or reason with unbalanced
       braces or a backslash, or an exclude entry without a reason
     - the text or the plan
     - Tcl error
   * - stock stitch: a scan cell with no clock source, more clock and edge
       buckets than scan ports, or a scan port missing
     - the cell, both counts, or the port
     - Tcl error
   * - routing hook: ``CLOCK_NDR_MIN_SPAN`` not set, or a
       ``MAX_ROUTING_LAYER`` that is no routing layer
     - the variable or the layer
     - Tcl error
   * - stitch hook: ``RELEASED_DB``, ``RELEASED_TEST_PLAN`` or
       ``RENAME_MAP`` set without ``RELEASED_CHAIN_PLAN``, or a chain plan
       without ``RELEASED_DB`` or ``RELEASED_TEST_PLAN``
     - the settings that are set, or the one that is missing
     - Tcl error
   * - stitch hook: a released input's setting that names a file that does
       not exist, or a folder
     - the setting and the path
     - Tcl error

Netlist drop
~~~~~~~~~~~~

The drop stops on every error of the stitch above, and on these of its own.

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Case
     - Message names
     - Exit
   * - a drop's released chain plan that is not a chain plan of version 1
     - the file and the format it holds
     - 2
   * - a drop's released database that lacks a cell of the released chains
       or holds it with another master, or, with every chain cell there,
       whose netlist digest is not the released plan's (the plan was built
       for another netlist)
     - the cell (and both masters), or both digests
     - 2
   * - a drop's released test plan whose digest is not the released plan's
       plan digest (the plan was built for another test plan)
     - both digests
     - 2
   * - a drop whose released plan and two databases name different designs
     - the three names
     - 2
   * - a drop's new test plan with another chain count, port pattern, scan
       enable or test mode than the released test plan
     - the key and both values
     - 2
   * - a rename map line that does not hold exactly two names
     - the file and the line number
     - 2
   * - a rename map name that does not exist (a released name missing from
       the released database, or a new name missing from the new database)
     - the line number and the name
     - 2
   * - a rename map that maps two released cells to one new name, or one
       released name twice
     - both line numbers and the name
     - 2
   * - a cell of a fixed segment that both test plans of a drop list, which
       the drop removes
     - the segment, the cell and why (no match, not a scan cell, excluded)
     - 2
   * - a cell of a fixed segment that both test plans of a drop list, whose
       match the new test plan's segment does not list or lists out of order
     - the segment and the cell, or the two cells
     - 2
   * - a new database in which no cell of the released chains finds a
       stitchable match (another netlist, or every name changed with no
       rename map)
     - the number of released chain cells and the new design's scan cells
     - 2


Modes, corners and judging
--------------------------

Each block has two SDC modes. The functional mode holds scan enable and test
mode at 0 by case analysis. Because the kit's scan flops keep unconditional
setup and hold arcs on SI, the functional mode also disables the check arcs
from CLK to SI of every scan master; with scan enable at 0 the next state does
not depend on SI, which the unit tests prove from the Liberty functions. A
false path would do the same for the checks but leave the scan hops between
clocks without the delay bound that every crossing must keep.

The functional mode also cuts the path into each lockup latch's D pin. A
lockup latch drives only the next cell's SI pin, through buffers and
inverters at most, so with scan enable at 0 nothing it captures reaches a
register's next state or a port. Left timed, the latch borrows time and its
setup slack reads exactly 0, which hides the block's real margin. The
constraints walk every latch's fanout (``bsk_lockup_*``) when they are read
and stop with an error if a branch ends on anything but an SI pin of a scan
flop, so the cut holds for the netlist that is timed.

The shift mode holds scan enable at 1 and runs
every clock port at one shift period, in phase, so hops between domains are
timed. The shift mode does not hold test mode at 1 by case analysis, in the
flow or at sign-off: OpenSTA passes no rising edge through an ICG whose SE is
held at 1, and the flops behind every gate would lose their clock and their
hold checks with it. Test mode is instead left free; the gate's enable is then
timed as a gating check and its flops keep their clock. ``holdcheck`` fails if
any chained SI pin lacks a hold check.

Both flows repair with a third reading of the constraints, the flow's own
mode: the functional clocks with scan enable and test mode free, so that one
repair covers the functional paths and the scan hops inside each clock. No
path from scan enable or test mode is timed, since both hold still through a
whole shift or capture.

In all three modes a scan port is budgeted on the clock of the register at
its end of the chain (the first cell for a scan-in port, the last for a
scan-out port), found through any buffers and inverters, so that the hop
between a port and its chain stays inside one clock. A port that reaches no
register, as before stitching, is budgeted on the block's main clock. The
constraints are read again once the chains and the tree exist, so the flow
repairs each port against its own clock's mean arrival. Two earlier
readings of this rule failed on the FFT block. With every scan port on
clk_fft, a chain that ended on clk_host, whose tree is about 170 ps shorter,
crossed clocks into its port, so the repair never saw its shift hold
(baseline1 missed it by up to 95.6 ps). With hold budgets against every
clock, moved by the difference of mean arrivals, the repair put about
800 ps of slow-corner delay on such a port to meet hold at the fast corner,
and the functional mode's crossing bound into the port then failed by
600 ps.

Both modes are timed at the slow and fast RVT corners with 5% early and late
derates. The bars are judged on the whole block after routing and extraction,
in a fresh process.

Baseline runs and the reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three complete baseline runs give the rerun noise. They are made from the
start and differ in the stock stitch's chain-to-port assignment and in
``OR_SEED``: baseline N has seed N and turns the assignment by N - 1 ports,
for N from 1 to 8. ``OR_SEED`` reaches only the detailed router in this flow
(the flow's detailed-route script passes it on as ``-or_seed``), so before
routing two baselines differ only in their turns of the assignment, and on a
block with P scan ports baselines N and N + P would be the same run up to
routing. The FEC block's eight ports give it eight distinct baselines.
A baseline gives no noise and cannot be the reference when

* the stock flow cannot take it to the routed block; it is kept as a recorded
  failure (on the FFT block, baseline1, and on revision 2, baseline3, whose
  global routing stops with congestion, GRT-0116);
* its repair stopped on an error: a line of its post-tree or global-route
  log (``4_1_cts.log``, ``5_1_grt.log``) begins with ``[ERROR``, or a line
  of the global-route log holds ``RSZ-0064``, with which the last hold
  repair gives up on endpoints that it could not bring to their hold margin.
  The post-tree repair's ``RSZ-0064`` does not count, because the repair
  after global routing takes up the endpoints that it left, in the tool
  flow as in the baselines; on the FEC block it ends the post-tree repair
  of the tool run and of four of its first five baselines;
* it leaves a functional violation that the reference does not have: a
  counted figure of the functional table below (setup or hold violating
  endpoints at either corner, DRC or router violations, pins over the slew,
  capacitance or fanout limit at either corner) is above 0 where the
  reference's is 0.

Each such baseline is replaced by one more seed. When no distinct seed is
left, as on the FEC block, the bars are judged against the baselines that
give noise, and a bar missed there is not met. The spread of a repair that
stopped early, or of a violation that the reference closed, measures a failed
run, not rerun noise. The reference run is fixed before any tool result
exists: among the baselines whose repair did not stop on an error and that
close shift hold, the one with the fewest hold buffers on scan paths, and on
a tie the one with the better functional setup WNS at the slow corner. The
noise band is the reference and the other baselines that give noise, taken
in the order named, three runs in all; a further baseline is not read for the
band. The hold-buffer bar is judged against the reference run. For the
functional bars, the rerun noise of a figure is the spread (largest less
smallest) of that figure over the band's three runs, and the tool's figure may
be worse than the reference's by at most that spread. Whatever the band, a
tool run with a functional hold violation at a corner (a hold endpoint with a
negative slack, as counted below) misses that corner's functional hold WNS,
TNS and violating-endpoint bars.

``flow/compare.py BLOCK SIZE`` applies this rule to runs that
``flow/judge.py`` has judged. A run closes shift hold when sign-off's shift
hold slack is not negative at the slow and the fast corner and every shift
hold item of its slack check passes, hold at the scan-out ports included; the tool run's shift-hold bar also needs
``basilisk holdcheck`` to pass, which fails a chained SI pin without a hold
check. Cell area passes up to exactly 2% above the reference. The command
prints the figures of every run with the spread, the reference, and each bar
of the table below with the figures that decide it.
It also prints each baseline that gives no noise with its reason (the log line,
or the figure with its value and the reference's), and the runs of the band.
It exits 0 only when every bar is met; 1 when a bar is unmet, no baseline run
closes shift hold, the tool run is not judged, or fewer than three baselines
give noise (the functional bars are then provisional while a distinct seed
is left); and 2 when a judged run lacks a file, section or figure that it
needs or holds one that does not parse. A baseline judged before ``flow/judge.py`` recorded its repair log
lines (``repair_stops`` in its summary, below) is such a run.

``flow/judge.py BLOCK SIZE RUN`` judges a routed run in fresh processes:
sign-off's timing, placement, routing, drc, equiv and crossings groups, the
hold-buffer count, and for the tool run the trace and the shift simulation,
then ``basilisk holdcheck`` on sign-off's parasitics. Its summary
(``judge/RUN/summary.json`` under the block's build folder) records under
``repair_stops`` every line of the run's post-tree and global-route logs that
stops a repair as above, as ``LOG: LINE``, an empty list when there is none,
and ``null`` when either log is missing. It then reads the run as the
comparison does. The judge run is keyed on what it reads (the run's layout,
netlists, chains and repair logs, the Liberty files, the checks, the
sign-off configuration, the block's case files and the tools' versions), and
a keyed run is not judged again until the key changes. The key is written
only when sign-off wrote its report, every check in it has one of sign-off's
verdicts (pass, fail, open for a miss on the pending list, or n/a for a check
with nothing to judge) and none has the status error, with which sign-off marks
a check that could not run, and the comparison's reading of the run found every file,
section and figure that it needs; otherwise ``flow/judge.py`` names what is
missing and exits 1, so a check that could not run is never kept as judged.

.. list-table::
   :header-rows: 1

   * - Bar
     - Judged by
   * - Shift-mode hold
     - ``signoff run --only timing``, shift mode, both corners, after routing
       and extraction; ``basilisk holdcheck`` for the reasons of open paths
   * - Chain integrity
     - ``basilisk trace`` on the final database against SCANDEF and the plan,
       and the shift simulation of the routed netlist
   * - Hold buffers on scan paths
     - ``basilisk count-hold-buffers`` on both final netlists: at least 40%
       fewer than the reference run
   * - Functional mode
     - signoff timing (functional mode, slow and fast corners: setup and hold
       WNS, TNS and violating endpoints, pins over the slew and capacitance
       limits), routing and drc, each within the rerun noise; cell area
       within 2% of the reference; signoff equiv with scan enable and test
       mode held at 0

Functional figures
~~~~~~~~~~~~~~~~~~

One worst path says little on its own. Every run misses slow-corner setup by
about 200 ps, so the functional bar also counts how much and how widely each
run misses. Every figure below is read in the functional mode at the slow
(SS) and the fast (FF) corner, from the run's sign-off folder
``judge/RUN/signoff`` under the build folder (the report path in the run's
summary is used only when that folder holds no ``report.json``, and the
``timing`` folder is then read beside that report). The typical
corner and the shift mode's items are not read. Each figure is a bar of its
own, named as in the first column, and is judged against the reference
within its rerun noise as above. ``C`` stands for the corner, in lower case
in the names (``func_setup_tns_ss_ns``) and in upper case in sign-off's
figures, folders and items (``timing/func/SS/sta.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Source
     - Better when
   * - ``func_setup_C_ns``, ``func_hold_C_ns`` (WNS)
     - figures ``setup_slack_func_C_ns`` and ``hold_slack_func_C_ns`` of
       ``report.json``
     - larger
   * - ``func_setup_tns_C_ns``, ``func_hold_tns_C_ns`` (TNS)
     - sum of the negative endpoint slacks in ``timing/func/C/sta.tsv``
     - larger
   * - ``func_setup_violating_C``, ``func_hold_violating_C``
     - number of endpoints with a negative slack in the same file
     - smaller
   * - ``drc_violations``, ``router_violations``
     - figures of the same names in ``report.json``
     - smaller
   * - ``slew_violations_C``, ``capacitance_violations_C``
     - the count N of "N pins over" that begins the text of items
       ``slew/func/C`` and ``capacitance/func/C`` of the electrical check
     - smaller
   * - ``fanout_violations_C``
     - the same, from item ``fanout/func/C``, where a fanout limit is set
     - smaller

Sign-off's timer writes one ``slack`` row for each endpoint and path group
into ``sta.tsv``, with seven tab-separated fields: ``slack``, the side
(``max`` or ``min``), the check role, 1 for a port endpoint or 0, the slack in
ns, the endpoint and the startpoint. Setup rows have side ``max`` and role
``setup`` or ``output setup``. Hold rows have side ``min`` and role ``hold`` or
``output hold``. Register and output-port endpoints are added into one TNS
and one count for each check and corner. Sign-off's slack items give the two
parts apart (on the FFT tool run, "63 of 6637 endpoints miss" for registers
and "1 of 94" for the output ports at the slow corner, 64 here). An endpoint that is reached in two path groups has a row in each and
counts once, at its worse slack. On the FFT block 400 setup endpoints have
two rows, one from a register and one from the rst_fft port. A slack of
exactly 0 is met. TNS is rounded to six decimals in ns, the resolution of the
file, and is 0 when no endpoint fails. Rows of other kinds are not read.

A figure that is equal in all three baselines has no noise, so any worsening
fails it. For example, the FFT
baselines have no fast-corner hold violation, so a single failing hold
endpoint at FF fails ``func_hold_violating_ff`` and ``func_hold_tns_ff_ns``.

Fanout is not judged on the FFT block. The kit's Liberty files, the SRAM's
included, set ``default_fanout_load`` but no ``max_fanout`` or
``default_max_fanout``, and the block's SDCs have no ``set_max_fanout``, so the timer's fanout report is
empty and sign-off's electrical check writes no fanout item. It notes
"neither Liberty nor the SDC limits fanout" instead. When no compared run has
a fanout item at a corner, the command prints that fanout is not judged there
and why, writes a "not judged" row in its bar table, and lists the figure with
its reason under ``not_judged`` in the JSON output. It never reports 0
violations for it. When every compared run has the item, the figure is judged
like the others.

The comparison stops with exit 2 and writes no JSON output, naming the run
and the file, line or item, when any of these holds for a run that it reads:

* ``timing/func/SS/sta.tsv`` or ``timing/func/FF/sta.tsv`` is missing, or its
  last line is not ``end`` (the timer did not finish it; nothing, not even a
  blank line, may follow it);
* a ``slack`` row has other than seven fields, a role other than the four
  above (``recovery``, for example) or on the other side, a port field other
  than 0 or 1, an empty endpoint, or a slack that is not a finite number;
* the file has no setup row or no hold row;
* the report has no electrical check with items, lacks a slew or capacitance
  item of either corner, or one of the functional SS and FF slew,
  capacitance and fanout items has a text that does not begin with a pin
  count (the other items, such as ``port_buffers``, are not read);
* a fanout item of a corner is missing and the electrical check does not
  carry the note above;
* some compared runs have a fanout item at a corner and others do not.

The JSON output of ``--out`` holds every run's figures under the names above,
the reference, the runs of the band (``band``), each baseline that gives no
noise with its reasons (``no_noise``: a list of objects with ``run`` and
``reasons``), the noise of each judged figure, the number of baseline runs
in the band (``noise_runs``), the bars (name, met, and the figures that
decide it) and the list ``not_judged``.

Sizes and margins
-----------------

The FFT block has 6,095 scan cells after the swap (5,966 rising-edge, 129
falling-edge) and 24 scan ports, so every chain holds 253 or 254 cells. The
plan's ``max_length`` of 260 leaves room for a netlist drop that adds up to
about 140 flops before a port must be added. The reduced configuration has
613 scan cells on 4 ports: 153 or 154 each, against a ``max_length`` of 160.

The shift period is 4 ns, longer than any functional period (the longest is
revision 2's clk_fft at 2.56 ns), so shift setup has margin everywhere and shift hold is the
only closure problem. A lockup latch holds its output for half a shift period
after the receiving cell's capture edge, which gives 2 ns of hold margin
against the skew between two clock trees; the trees of this block differ by
far less (tens of picoseconds at the fast corner).

The flow's hold margin ``HOLD_SLACK_MARGIN`` is 20 ps. It covers the
difference between the flow's placement and global-route parasitics and
sign-off's extraction, and it is the M of the reorder's cost. With SDFHx1's
fast-corner clock-to-output of about 45 ps and SI hold of about 7 ps, a hop
needs no buffer while its net skew (late capture less early launch, after
CRPR) stays below about 18 ps plus its wire delay.

Port budgets are 30% of the clock period for the outside logic on both
sides, with a minimum of 2% of the period on inputs, against each clock's
mean arrival at its registers.


The reduced configuration in CI
-------------------------------

CI runs the reduced FFT configuration through the whole tool flow, and its
plan and floorplan carry the three features that the small unit cases
otherwise cover alone: a fixed segment, a segment of dont-touch cells and a
hard placement blockage. The trace on the routed database checks all three,
and holdcheck times its shift mode at both corners.

.. list-table::
   :header-rows: 1

   * - Feature
     - Made by
     - Checked by
   * - Fixed segment ``cfg_write_data``: the 32 bits of the configuration
       bridge's ``write_data`` register, in bit order
     - the reduced test plan
     - the trace's line for the segment, and the shift simulation
   * - Hand-stitched segment: ``u_core.sample_q[0]`` to ``[11]``, one gated
       clk_fft branch, each bit's SI on the previous bit's output net, bits 1
       to 11 dont-touch
     - the reduced size's hook after global placement
       (``POST_GLOBAL_PLACE_TCL``), and the plan's ``[[dont_touch]]`` table
     - the trace with ``--before`` the global placement database
   * - Hard placement blockage, 2 um wide, from x = 17 to 19 um and from the
       core's lower edge up to y = 14 um
     - the reduced size's hook after the power grid (``POST_PDN_TCL``)
     - the trace with ``--blockages 1``

Where the write_data bits lie depends on the placement. In the reduced
block's first start they spanned 36 by 55 um and their hops in bit order
added up to 425 um, so the segment held the engine to an order that it would
never choose. Since the window-enable mend the placer puts them in a narrow
column, with 56 um of hops in bit order, so the segment now checks mainly
that its order and place are kept.

The hand-stitched cells are marked for the engine through the plan's
``[[dont_touch]]`` table and not through the database's dont-touch flag. The
clock tree builder stops with ODB-0370 on a flop flagged dont-touch, because
it must move the clock pin onto the tree, and the only hooks between the
tree and repair are the ones that every size shares, so the flag could not
be set again there for this block alone. The plan
keeps the engine off every connection of the cells, but the stock repair
does not read it, so the hook also flags the 11 nets between the bits
dont-touch in the database. The repair then never buffers the segment's own
scan connections, and the last bit's output net stays free, because the
stitch must connect the next element of the chain to it. Bit 0 is not
dont-touch. Its SI stays open, so the stitch joins the segment to a chain
through it, whereas a dont-touch cell with an open SI would keep the whole
segment out of the chains. The repair may still resize the cells, which the
connection check allows.

The blockage stands in the strip under the SRAMs, between the input FIFO
and the configuration bridge, where the chains run from the scan ports at
the lower-left corner. On the same placement, a stitch that did not see the
blockage gave 19 hops whose box spans the bar, and 11 of them had no
staircase route clear of it.

Two more reduced blocks run beside the FFT block in CI, each through its
clock tree, the reorder and the post-tree repair, with the trace on the
clock-built database and the shift simulation of a netlist written from it:

.. list-table::
   :header-rows: 1

   * - Block
     - What it adds to CI
     - Left out of CI
   * - Revision 2 of the FFT block
     - ``basilisk drop`` in the stitch hook, from the chains that the
       reduced FFT run's reorder released, with the rename map; the three
       features above after the drop
     - routing, holdcheck, the shift simulation of the routed netlist
   * - FEC decoder
     - a second design with two clocks in three edge classes, one mixed
       chain with two lockup latches, and two fixed segments, one of which
       opens the mixed chain
     - routing, holdcheck, the shift simulation of the routed netlist

The FEC block's plan holds no dont-touch cells and its floorplan no
blockage, so its trace checks the chains and the fixed segments only. The
routing is left out because the FFT block's route already sets CI's length
and each of the other two would add another as long.
