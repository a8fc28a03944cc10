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
       the stitch, ``--liberty-slow`` and ``--liberty-fast`` (repeated),
       ``--sdc`` shift mode, ``--sdc-func`` functional mode, ``--sdc-var
       NAME=VALUE``, ``--rc-script`` Tcl for placement parasitics,
       ``--spef-slow`` and ``--spef-fast`` (both or neither), ``--margin``
       ps, ``--weight`` microns per buffer, ``--buffer-delay`` ps, ``--halo``
     - ``--out DIR``: the same five files, for the reordered chains
   * - ``trace``
     - ``--db`` or ``--netlist`` with ``--liberty``, ``--scandef``,
       ``--chains``, ``--plan``; optionally ``--before`` the database or
       Verilog netlist before stitching, and ``--blockages N`` (with
       ``--db``)
     - ``--out FILE`` (text); a summary on standard output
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
       ``--chains`` or ``--scandef``; ``--since`` the stitched netlist;
       ``--repair-log`` (repeated)
     - ``--out FILE`` (JSON); the total as the first figure of the first
       line on standard output
   * - ``drop``
     - a chain plan and a new netlist (second release; not built yet)
     - a chain plan for the new netlist

Every command takes ``--dry-run``, which reads and checks all inputs, runs the
algorithm and prints a summary, and writes nothing. Without it, ``--out`` is
required. ``plan.json`` holds the whole chain plan (format
``basilisk-chain-plan``, version 1), which ``reorder`` and ``drop`` read back.

Exit codes are the same for every command.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - success; for ``trace`` and ``holdcheck``, the check passed
   * - 1
     - the check ran and failed (``trace`` mismatch, ``holdcheck`` found an
       open path with no written reason)
   * - 2
     - bad or unsupported input; one message on standard error names the
       object at fault, and nothing was written
   * - 3
     - an internal error (a bug); nothing was written

On exit code 2 or 3 no output file exists afterwards, because outputs are
written to a temporary folder and moved into place only at the end. A crash
inside OpenROAD itself kills the process with a signal, so the shell sees 128
plus the signal number instead of 3; that too leaves no output.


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
short. The summary gives the number of hops checked and, for each blockage,
how many hops span it and how much longer their routes round it are.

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
have about the same length. So the new hops are checked as well. Each shift
corner is timed again on a copy of the database in memory with the change
list replayed, and the predicted hold slack of 200 new hops chosen evenly
along the chains (every one when there are fewer) must match the timer's
within a median of 5 ps at both corners. After a first miss the fit is made
again over the current and the new hops together, the chains are reordered
again from the stitched order, and the check is repeated; a second miss
stops reorder with exit code 2, naming the corner and the error. The last
timing also gives the hops short of hold after the reorder by the timer,
which the summary reports beside the model's figure. When nothing moves,
this timing is skipped.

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
reordered as segments, each still traversed from entry to exit, by the moves
of the stitch (Or-opt of one to three segments and 2-opt) on the hop cost,
starting from the stitched order. A cell whose output has functional setup
slack below 10% of its clock's period at the slow corner must not drive a
longer hop than it did, because the extra scan wire loads a path that is
already short. The period is that of the functional clock on the cell's
clock port (the shortest, if there are several). A chain whose total cost
does not fall keeps its order exactly.

The segments are those of the stitch, found again from the chain plan and the
test plan: a plan's fixed segment, the stages of a synchronizer, and a
dont-touch cell with the cell that drives its SI pin. A segment whose cells
change class, with a lockup latch inside it, closes its run.

The chains of the stitch are read from its chain plan (``--chains``), and the
database must still hold them: each chain is followed from its scan-in port
as the trace does, through any buffers that repair put on the scan nets
before the tree, and must meet the plan's elements in the plan's order. A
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
after (by the model, and by the timer from the check above), the sum of the
shortfalls, and the scan wire, and the chain report's text gives the same
figures for each chain. The hops counted are those between two scan cells
with no lockup latch between them, because no other hop can change.

The engine moves no cell between chains. The architecture allows moves
between chains of one edge class, which would reach more of the skew, but a
move between chains also moves lockup latches and synchronizer rules, and is
left for a later version.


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

The total is checked against the hold repair's own log lines: the count on
scan paths may not exceed the sum of ``Inserted N hold buffers.`` over the
logs given, a log that says ``No hold violations found.`` counts as zero, and
the command fails when a log holds neither line. The baseline's chains are not
in a chain report, so ``--scan-out GLOB`` takes the chained SI pins from the
structure instead (every SI pin of a scan flop on a net that is not a
constant).


Errors
------

Every error below stops the command with exit code 2, one message that names
the object at fault, and no output.

.. list-table::
   :header-rows: 1

   * - Case
     - Message names
   * - a scan-in, scan-out, scan-enable or test-mode port missing or of the
       wrong direction
     - the port and the plan key
   * - the plan cannot balance: ceil(F/N) above ``max_length``, or a fixed
       segment longer than ceil(F/N)
     - F, N, the maximum, or the segment
   * - a fixed segment that holds a rise-to-fall change, or segments that
       force one
     - the segment and the two cells
   * - a flop with no scan master that the plan does not exclude
     - the instance and its master
   * - a lockup master that is unknown or not a latch of the stated phase
     - the master
   * - a clock gate whose SE is driven by logic, or a dont-touch gate
     - the gate and the driver
   * - a scan cell with no clock source in the shift SDC
     - the instance and its clock pin
   * - a plan pattern that matches nothing
     - the pattern and its table
   * - fewer scan cells than chains, or fixed segments that cannot fill
       chains of exactly floor(F/N) and ceil(F/N) cells
     - the figures or the segments
   * - an SE pin of a scan cell on a net driven by logic
     - the cell and the driver
   * - a scan-out port driven by logic, or whose net has other loads
     - the port
   * - a dont-touch cell whose kept scan connection would need a lockup
       latch
     - the two cells
   * - a change list that does not match the database
     - the line, the change and what was found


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

Three complete baseline runs are made from the start; they differ in the
stock stitch's chain-to-port assignment and in ``OR_SEED``. A baseline that
the stock flow cannot take to the routed block is kept as a recorded failure
and replaced by one more seed; on the FFT block baseline4 replaces baseline1,
whose global routing stops. The reference
run is fixed by this rule before any tool result exists: among the runs that
close shift hold, the one with the fewest hold buffers on scan paths, and on a
tie the one with the better functional setup WNS at the slow corner. The
hold-buffer bar is judged against the reference run. For the functional bars,
the rerun noise of a figure is the spread (largest less smallest) of that
figure over the three runs, and the tool's figure may be worse than the
reference's by at most that spread.

``flow/compare.py BLOCK SIZE`` applies this rule to runs that
``flow/judge.py`` has judged. A run closes shift hold when sign-off's shift
hold slack is not negative at the slow and the fast corner and every shift
hold item of its slack check passes, hold at the scan-out ports included; the tool run's shift-hold bar also needs
``basilisk holdcheck`` to pass, which fails a chained SI pin without a hold
check. Cell area passes up to exactly 2% above the reference. The functional figures are sign-off's
setup and hold WNS at both corners, its DRC count and the router's violation
count. The command prints the figures of every run with the spread, the
reference, and each bar of the table below with the figures that decide it.
It exits 0 only when every bar is met, 1 when a bar is unmet, no baseline run
closes shift hold or the tool run is not judged, and 2 when a judged run lacks
a file or figure that it needs.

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
     - signoff timing (functional mode), routing and drc, within the rerun
       noise; cell area within 2% of the reference; signoff equiv with scan
       enable and test mode held at 0

Sizes and margins
-----------------

The FFT block has 6,094 scan cells after the swap (5,965 rising-edge, 129
falling-edge) and 24 scan ports, so every chain holds 253 or 254 cells. The
plan's ``max_length`` of 260 leaves room for a netlist drop that adds up to
about 140 flops before a port must be added. The reduced configuration has
612 scan cells on 4 ports: 153 each, against a ``max_length`` of 160.

The shift period is 4 ns, longer than any functional period (the longest is
clk_fft's 2.5 ns), so shift setup has margin everywhere and shift hold is the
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
hard placement blockage. The trace on the routed database checks all three.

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

The write_data bits are spread over the core, so the segment holds the
engine to an order that it would never choose. In the global placement of
the reduced block they span 36 by 55 um, and their hops in bit order add up
to 425 um, where the median distance from a scan cell to its nearest scan
neighbour is 0.68 um.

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
