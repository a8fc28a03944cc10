"""basilisk trace: follow the chains in a netlist and compare them with SCANDEF, the report and the plan."""

from __future__ import annotations

import os
import re
import tempfile
from dataclasses import dataclass, field
from typing import Optional

from basilisk.extract import ClockTracer, Connectivity
from basilisk.model import FALL, INPUT, OUTPUT, RISE, BasiliskError, ChainPlan, CheckFailed, Netlist, TestPlan


def add_arguments(parser) -> None:
    parser.description = (
        "Traces every chain from its scan-in port with scan enable and test mode at 1, "
        "counts its shift cycles from the edges and latch phases it meets, and compares "
        "the result with SCANDEF, the chain report and the test plan.")
    parser.add_argument("--db", help="database to trace")
    parser.add_argument("--netlist", help="Verilog netlist to trace, instead of --db")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--plan", required=True, help="test plan (TOML)")
    parser.add_argument("--scandef", help="SCANDEF to compare with")
    parser.add_argument("--chains", help="chain report (chains.json) to compare with")
    parser.add_argument("--sdc", help="shift-mode SDC, for the clock names when --chains is not given")
    parser.add_argument("--before", help="database (.odb) or Verilog netlist before stitching; every "
                        "connection of the dont-touch cells is compared with it")
    parser.add_argument("--blockages", type=int, help="number of hard placement blockages that --db must "
                        "hold; every hop's route estimate is checked against them")
    parser.add_argument("--out", help="text report with every difference")


def plain(name: str) -> str:
    """A name without the database's backslash escapes, for comparing spellings."""
    return re.sub(r"\\(.)", r"\1", name)


# Structural trace

@dataclass
class Element:
    kind: str                       # cell or lockup
    instance: str
    master: str
    in_pin: str
    out_pin: str
    clock: Optional[str] = None
    clock_net: Optional[str] = None
    clock_net_inverted: bool = False
    edge: Optional[str] = None      # effective capture edge of a cell
    open_phase: Optional[str] = None        # effective open phase of a latch
    master_open: Optional[str] = None       # open phase of the latch master at its own pin
    gates: tuple = ()
    inverted: bool = False          # state is the complement of the scan-in bit
    position: Optional[int] = None

    @property
    def edge_class(self) -> Optional[str]:
        return f"{self.clock}:{self.edge}" if self.clock and self.edge else None


@dataclass
class TracedChain:
    scan_in: str
    scan_out: Optional[str] = None
    elements: list[Element] = field(default_factory=list)
    scan_out_inverted: bool = False
    cycles: Optional[int] = None

    @property
    def cells(self) -> list[Element]:
        return [e for e in self.elements if e.kind == "cell"]

    @property
    def length(self) -> int:
        return len(self.cells)

    @property
    def classes(self) -> list[str]:
        found: list[str] = []
        for cell in self.cells:
            if cell.edge_class and cell.edge_class not in found:
                found.append(cell.edge_class)
        return found

    def signature(self) -> str:
        return "__".join(text.replace(":", "_") for text in self.classes)


class Tracer:
    """Follows scan data through a netlist in shift mode."""

    def __init__(self, netlist: Netlist, clocks: dict[str, str], scan_outs: set[str],
                 held: dict[str, int]):
        self.netlist = netlist
        self.connectivity = Connectivity(netlist)
        self.clocks = ClockTracer(netlist, clocks, self.connectivity)
        self.scan_outs = scan_outs
        self.held = {netlist.ports[name].net: value for name, value in held.items()
                     if netlist.ports[name].net is not None}
        self.latch_memo: dict[str, bool] = {}
        self.problems: list[str] = []

    def master(self, instance: str):
        return self.netlist.masters[self.netlist.instances[instance].master]

    # scan loads of a net, through buffers and inverters

    def scan_loads(self, net: Optional[str]) -> list[tuple[str, Optional[str], str, bool]]:
        return self.connectivity.scan_loads(net, self.scan_outs, self.latch_on_path)

    def latch_on_path(self, instance: str) -> bool:
        if instance not in self.latch_memo:
            self.latch_memo[instance] = False
            master = self.master(instance)
            out = self.netlist.instances[instance].pins.get(master.output_pin)
            self.latch_memo[instance] = bool(self.scan_loads(out))
        return self.latch_memo[instance]

    # shift-mode values

    def value(self, net: Optional[str]) -> Optional[int]:
        inverted = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.held:
                return self.held[net] ^ inverted
            found = self.netlist.nets.get(net)
            if found is not None and found.constant is not None:
                return found.constant ^ inverted
            driver = self.connectivity.driver(net)
            if driver is None or driver[0] is None:
                return None
            master = self.master(driver[0])
            if master.kind == "tie_low":
                return inverted
            if master.kind == "tie_high":
                return 1 ^ inverted
            if master.kind not in ("buffer", "inverter"):
                return None
            inverted ^= master.kind == "inverter"
            net = self.netlist.instances[driver[0]].pins.get(master.input_pin)
        return None

    def describe_net(self, net: Optional[str]) -> str:
        if net is None:
            return "unconnected"
        value = self.value(net)
        if value is not None:
            return f"at {value} (net {net})"
        return f"on net {net}, driven by {self.connectivity.describe(self.connectivity.driver(net))}"

    # one chain

    def element(self, kind: str, instance: str, in_pin: str, inverted: bool) -> Element:
        master = self.master(instance)
        pins = self.netlist.instances[instance].pins
        clock_net = pins.get(master.clock_pin)
        path = self.clocks.trace(clock_net)
        element = Element(kind, instance, master.name, in_pin, master.output_pin, path.clock,
                          clock_net, path.inverted, gates=path.gates, inverted=inverted)
        if path.clock is None:
            self.problems.append(f"{instance}: clock pin {master.clock_pin} has no clock source "
                                 f"({path.problem})")
        elif kind == "cell":
            element.edge = master.edge if not path.inverted else (FALL if master.edge == RISE else RISE)
        else:
            element.master_open = master.open_phase
            element.open_phase = master.open_phase if not path.inverted else (
                "low" if master.open_phase == "high" else "high")
        for gate in path.gates:
            gate_master = self.master(gate)
            gate_pins = self.netlist.instances[gate].pins
            test = self.value(gate_pins.get(gate_master.test_enable_pin)) if gate_master.test_enable_pin else None
            enable = self.value(gate_pins.get(gate_master.enable_pin)) if gate_master.enable_pin else None
            if test != 1 and enable != 1:
                self.problems.append(
                    f"clock gate {gate} of {instance} is not open in shift mode: "
                    f"{gate_master.test_enable_pin} is {self.describe_net(gate_pins.get(gate_master.test_enable_pin))}, "
                    f"{gate_master.enable_pin} is {self.describe_net(gate_pins.get(gate_master.enable_pin))}")
        if kind == "cell":
            se_net = pins.get(master.scan_enable_pin)
            if self.value(se_net) != 1:
                self.problems.append(f"{instance}/{master.scan_enable_pin} is not at 1 in shift mode: "
                                     f"it is {self.describe_net(se_net)}")
        return element

    def trace(self, scan_in: str) -> TracedChain:
        chain = TracedChain(scan_in)
        net = self.netlist.ports[scan_in].net
        inverted = False
        visited: set[str] = set()
        where = f"scan-in port {scan_in}"
        while True:
            loads = self.scan_loads(net)
            if not loads:
                self.problems.append(f"chain from {scan_in} stops at {where}: its output reaches no SI pin, "
                                     "lockup D pin or scan-out port through buffers and inverters")
                break
            if len(loads) > 1:
                names = ", ".join(pin if kind == "port" else f"{instance}/{pin}"
                                  for kind, instance, pin, _ in loads)
                self.problems.append(f"chain from {scan_in}: {where} feeds {len(loads)} scan loads ({names})")
                break
            kind, instance, pin, flips = loads[0]
            inverted ^= flips
            if kind == "port":
                chain.scan_out = pin
                chain.scan_out_inverted = inverted
                break
            if instance in visited:
                self.problems.append(f"chain from {scan_in} loops back to {instance}")
                break
            visited.add(instance)
            element = self.element(kind, instance, pin, inverted)
            if kind == "cell":
                element.position = chain.length
                inverted ^= self.master(instance).output_inverts
            else:
                inverted ^= self.master(instance).output_inverts
            chain.elements.append(element)
            net = self.netlist.instances[instance].pins.get(element.out_pin)
            where = f"{instance}/{element.out_pin}"
        chain.cycles = shift_cycles(chain)
        return chain


# Shift cycles

def shift_cycles(chain: TracedChain) -> Optional[int]:
    """Periods a bit takes from scan-in to scan-out, by a zero-delay simulation.

    Time counts quarter periods. In cycle k the tester strobes scan-out and
    applies scan-in at 4k, the clocks rise at 4k+1 and fall at 4k+3, and every
    clock runs in phase. A flop takes a bit on the first effective edge after
    the bit reached its input, so it samples the old value of a latch that
    opens on that edge. A latch passes a bit at once when it is transparent,
    or when it next opens."""
    if chain.scan_out is None:
        return None
    time = 0
    for element in chain.elements:
        if element.kind == "cell":
            if element.edge is None:
                return None
            time = _next_edge(time, element.edge)
        else:
            if element.open_phase is None:
                return None
            if _phase_after(time) != element.open_phase:
                time = _next_edge(time, RISE if element.open_phase == "high" else FALL)
    return time // 4 + 1


def _next_edge(time: int, edge: str) -> int:
    wanted = 1 if edge == RISE else 3
    following = time + 1
    while following % 4 != wanted:
        following += 1
    return following


def _phase_after(time: int) -> str:
    """Clock level just after the events at time (the clocks start low)."""
    return "high" if time % 4 in (1, 2) else "low"


# Checks of one chain

def check_order(chain: TracedChain) -> list[str]:
    """Class changes, their lockups and their phases."""
    found = []
    previous: Optional[Element] = None
    latches: list[Element] = []
    for element in chain.elements:
        if element.kind == "lockup":
            latches.append(element)
            continue
        if previous is not None and previous.edge_class and element.edge_class:
            between = f"{previous.instance} ({previous.edge_class}) to {element.instance} ({element.edge_class})"
            if previous.edge == RISE and element.edge == FALL:
                found.append(f"chain from {chain.scan_in}: rise-to-fall change from {between}")
            if previous.edge_class != element.edge_class and not latches:
                found.append(f"chain from {chain.scan_in}: class change from {between} has no lockup latch")
            if previous.edge_class == element.edge_class and latches:
                found.append(f"chain from {chain.scan_in}: lockup {latches[0].instance} sits between two "
                             f"cells of one class, {between}")
            if len(latches) > 1:
                found.append(f"chain from {chain.scan_in}: {len(latches)} latches in series between {between}")
            for latch in latches:
                wanted = "high" if element.edge == FALL else "low"
                if latch.open_phase and latch.open_phase != wanted:
                    found.append(
                        f"chain from {chain.scan_in}: lockup {latch.instance} ({latch.master}, clock net "
                        f"{latch.clock_net}{', inverted' if latch.clock_net_inverted else ''}) is transparent "
                        f"while the clock is {latch.open_phase}; before the {element.edge}-edge cell "
                        f"{element.instance} it must be transparent while the clock is {wanted}")
                if latch.clock and latch.clock != previous.clock:
                    found.append(f"chain from {chain.scan_in}: lockup {latch.instance} is clocked by "
                                 f"{latch.clock}, but its launching cell {previous.instance} by {previous.clock}")
        elif latches and previous is None:
            found.append(f"chain from {chain.scan_in}: lockup {latches[0].instance} comes before the first cell")
        previous = element
        latches = []
    if latches:
        found.append(f"chain from {chain.scan_in}: lockup {latches[0].instance} comes after the last cell")
    if chain.cycles is not None and chain.cycles != chain.length:
        found.append(f"chain from {chain.scan_in}: shifts in {chain.cycles} cycles but holds "
                     f"{chain.length} scan cells")
    return found


# Comparisons

def _sequence_differences(label: str, reference: list[tuple[str, str]], traced: list[tuple[str, str]]) -> list[str]:
    found = []
    for index in range(max(len(reference), len(traced))):
        want = reference[index] if index < len(reference) else None
        have = traced[index] if index < len(traced) else None
        if want is None or have is None or plain(want[1]) != plain(have[1]) or want[0] != have[0]:
            want_text = f"{want[0]} {want[1]}" if want else "nothing"
            have_text = f"{have[0]} {have[1]}" if have else "nothing"
            found.append(f"{label} element {index}: {want_text}; the netlist has {have_text}")
    return found


def compare_scandef(scandef, chains: dict[str, TracedChain], plan: TestPlan, design: str,
                    clock_names_known: bool) -> list[str]:
    found = []
    if scandef.design != design:
        found.append(f"SCANDEF is for design {scandef.design}, the netlist is {design}")
    for chain in scandef.chains:
        label = f"SCANDEF chain {chain.name}"
        traced = chains.get(chain.start_pin)
        if traced is None:
            found.append(f"{label}: scan-in {chain.start_pin} starts no traced chain")
            continue
        if traced.scan_out != chain.stop_pin:
            found.append(f"{label}: stops at {chain.stop_pin}, the netlist chain at {traced.scan_out}")
        if chain.max_bits != plan.max_length:
            found.append(f"{label}: MAXBITS {chain.max_bits} but the plan's max_length is {plan.max_length}")
        if clock_names_known and chain.partition != traced.signature():
            found.append(f"{label}: PARTITION {chain.partition}, the netlist chain's classes give "
                         f"{traced.signature()}")
        reference = [("lockup" if element.bits == 0 else "cell", element.instance) for element in chain.elements]
        found += _sequence_differences(label, reference, [(e.kind, e.instance) for e in traced.elements])
        by_name = {plain(e.instance): e for e in traced.elements}
        for element in chain.elements:
            have = by_name.get(plain(element.instance))
            if have is None:
                continue
            if (element.in_pin, element.out_pin) != (have.in_pin, have.out_pin):
                found.append(f"{label}: {element.instance} ( IN {element.in_pin} ) ( OUT {element.out_pin} ), "
                             f"the netlist chain enters at {have.in_pin} and leaves at {have.out_pin}")
            if element.bits not in (None, 0, 1):
                found.append(f"{label}: {element.instance} has BITS {element.bits}; one scan cell holds one bit")
        if traced.cycles is not None and chain.bits != traced.cycles:
            found.append(f"{label}: {chain.bits} bits, the netlist chain shifts in {traced.cycles} cycles")
    starts = {chain.start_pin for chain in scandef.chains}
    for scan_in in chains:
        if scan_in not in starts:
            found.append(f"SCANDEF has no chain from {scan_in}")
    return found


def compare_report(report: ChainPlan, chains: dict[str, TracedChain], plan: TestPlan, tracer: Tracer,
                   scandef) -> list[str]:
    found = []
    netlist = tracer.netlist
    if report.design != netlist.design:
        found.append(f"chain report is for design {report.design}, the netlist is {netlist.design}")
    if report.max_length != plan.max_length:
        found.append(f"chain report max_length {report.max_length}, plan {plan.max_length}")
    for key, port in (("scan_enable", report.scan_enable), ("test_mode", report.test_mode)):
        if port != getattr(plan, key):
            found.append(f"chain report {key} is {port}, the plan's is {getattr(plan, key)}")

    scandef_names = {chain.start_pin: chain.name for chain in scandef.chains} if scandef else {}
    for chain in report.chains:
        label = f"chain report {chain.name}"
        traced = chains.get(chain.scan_in)
        if traced is None:
            found.append(f"{label}: scan-in {chain.scan_in} starts no traced chain")
            continue
        if chain.scan_in in scandef_names and scandef_names[chain.scan_in] != chain.name:
            found.append(f"{label}: SCANDEF calls the chain from {chain.scan_in} {scandef_names[chain.scan_in]}")
        if traced.scan_out != chain.scan_out:
            found.append(f"{label}: scan-out {chain.scan_out}, the netlist chain ends at {traced.scan_out}")
        reference = [(e.kind, e.cell.instance if e.kind == "cell" else e.lockup.instance) for e in chain.elements]
        found += _sequence_differences(label, reference, [(e.kind, e.instance) for e in traced.elements])
        if chain.length != traced.length:
            found.append(f"{label}: length {chain.length}, the netlist chain holds {traced.length} scan cells")
        if traced.cycles is not None and chain.length != traced.cycles:
            found.append(f"{label}: length {chain.length}, the netlist chain shifts in {traced.cycles} cycles")

        by_name = {plain(e.instance): e for e in traced.elements}
        inverted = False
        for element in chain.elements:
            if element.kind == "cell":
                cell = element.cell
                have = by_name.get(plain(cell.instance))
                if have is not None and have.kind == "cell":
                    # Masters are not compared: the repair may resize a cell or
                    # a latch, and its pins, edge or phase and inversion are
                    wanted = {"in": cell.si_pin, "out": cell.out_pin,
                              "clock": cell.clock, "edge": cell.edge, "inverted": inverted}
                    actual = {"in": have.in_pin, "out": have.out_pin,
                              "clock": have.clock, "edge": have.edge, "inverted": have.inverted}
                    for key in wanted:
                        if wanted[key] != actual[key]:
                            found.append(f"{label}: {cell.instance} {key} is {wanted[key]} in the report, "
                                         f"{actual[key]} in the netlist")
                inverted ^= cell.out_inverts
            else:
                latch = element.lockup
                have = by_name.get(plain(latch.instance))
                if have is not None and have.kind == "lockup":
                    # The tree hangs a latch on one of its leaf nets, so the net's
                    # name changes after stitching; its clock and its phase may not,
                    # and the cycle count checks the phase
                    wanted = {"in": latch.in_pin, "out": latch.out_pin,
                              "clock": latch.clock, "open": latch.open_phase}
                    actual = {"in": have.in_pin, "out": have.out_pin,
                              "clock": have.clock, "open": have.master_open}
                    for key in wanted:
                        if wanted[key] != actual[key]:
                            found.append(f"{label}: lockup {latch.instance} {key} is {wanted[key]} in the "
                                         f"report, {actual[key]} in the netlist")
        if inverted != traced.scan_out_inverted:
            found.append(f"{label}: scan_out_inverted is {str(inverted).lower()}, the netlist gives "
                         f"{str(traced.scan_out_inverted).lower()}")
        wanted_classes = []
        for cell in chain.cells:
            if str(cell.edge_class) not in wanted_classes:
                wanted_classes.append(str(cell.edge_class))
        if wanted_classes != traced.classes:
            found.append(f"{label}: classes {wanted_classes}, the netlist chain has {traced.classes}")
    starts = {chain.scan_in for chain in report.chains}
    for scan_in in chains:
        if scan_in not in starts:
            found.append(f"chain report has no chain from {scan_in}")

    test_net = netlist.ports[plan.test_mode].net if plan.test_mode in netlist.ports else None
    for gate in report.clock_gates:
        instance = netlist.instances.get(gate.instance)
        if instance is None:
            found.append(f"chain report clock gate {gate.instance} is not in the netlist")
            continue
        net = instance.pins.get(gate.pin)
        root, inverted = tracer.connectivity.through_buffers(net)
        if root is None or root != test_net or inverted:
            found.append(f"clock gate {gate.instance}/{gate.pin} should be on {gate.now}; it is "
                         f"{tracer.describe_net(net)}")

    on_chains = {plain(e.instance) for chain in chains.values() for e in chain.elements}
    listed = set()
    for instance, reason in report.unstitched:
        listed.add(plain(instance))
        if plain(instance) in on_chains:
            found.append(f"{instance} is listed as not stitched ({reason}) but is on a chain")
    for name, instance in netlist.instances.items():
        master = netlist.masters[instance.master]
        if master.kind == "flop" and master.scan_in_pin and master.scan_enable_pin:
            if plain(name) not in on_chains and plain(name) not in listed:
                found.append(f"scan cell {name} is on no chain and not listed as unstitched")
    return found


def check_plan_counts(chains: dict[str, TracedChain], plan: TestPlan) -> list[str]:
    found = []
    complete = [chain for chain in chains.values() if chain.scan_out is not None]
    if len(complete) != plan.count:
        found.append(f"{len(complete)} chains reach a scan-out port; the plan asks for {plan.count}")
    lengths = [chain.length for chain in complete]
    if lengths and max(lengths) - min(lengths) > 1:
        found.append(f"chain lengths run from {min(lengths)} to {max(lengths)}; they must be within one")
    for chain in complete:
        if chain.length > plan.max_length:
            found.append(f"chain from {chain.scan_in} holds {chain.length} cells, above max_length "
                         f"{plan.max_length}")
    outs = [chain.scan_out for chain in complete]
    for name in sorted({name for name in outs if outs.count(name) > 1}):
        found.append(f"several chains end at {name}")
    return found


def check_fixed_segments(netlist: Netlist, plan: TestPlan, chains: dict[str, TracedChain], scandef,
                         report: Optional[ChainPlan]) -> tuple[list[str], list[str]]:
    """Each fixed segment of the plan, contiguous and in plan order on one traced chain.

    Positions count scan cells from scan-in, from 0, and only lockup latches
    may sit between two cells of a segment. SCANDEF and the chain report must
    give the same positions."""
    from basilisk.plan import match_pattern

    names = {plain(name): name for name in netlist.instances}
    where: dict[str, tuple[str, int]] = {}
    for scan_in, chain in chains.items():
        for cell in chain.cells:
            where[plain(cell.instance)] = (scan_in, cell.position)
    listed = {}
    if scandef is not None:
        for chain in scandef.chains:
            cells = [element.instance for element in chain.elements if element.bits != 0]
            listed[("SCANDEF", chain.start_pin)] = {plain(name): index for index, name in enumerate(cells)}
    if report is not None:
        for chain in report.chains:
            listed[("chain report", chain.scan_in)] = {
                plain(cell.instance): index for index, cell in enumerate(chain.cells)}
    titles = {chain.start_pin: chain.name for chain in scandef.chains} if scandef else {}
    if report is not None:
        titles.update({chain.scan_in: chain.name for chain in report.chains})

    lines = []
    found = []
    for segment in plan.fixed_segments:
        label = f"fixed segment {segment.name}"
        cells: list[str] = []
        for pattern in segment.cells:
            matched = match_pattern(plain(pattern), names)
            if not matched:
                found.append(f"{label}: pattern {pattern} matches no instance of the netlist")
            cells += [name for name in matched if name not in cells]
        if not cells:
            lines.append(f"{label}: no cell found")
            continue
        missing = [name for name in cells if name not in where]
        if missing:
            found.append(f"{label}: {len(missing)} of its {len(cells)} cells are on no traced chain, "
                         f"first {missing[0]}")
            lines.append(f"{label}: not on one chain")
            continue
        scan_ins = {where[name][0] for name in cells}
        if len(scan_ins) > 1:
            found.append(f"{label}: its cells are on {len(scan_ins)} chains "
                         f"({', '.join(titles.get(s, s) for s in sorted(scan_ins))})")
            lines.append(f"{label}: not on one chain")
            continue
        scan_in = scan_ins.pop()
        positions = [where[name][1] for name in cells]
        chain_name = titles.get(scan_in, f"the chain from {scan_in}")
        wanted = list(range(positions[0], positions[0] + len(cells)))
        if positions != wanted:
            first = next(index for index, (have, want) in enumerate(zip(positions, wanted)) if have != want)
            found.append(f"{label}: on {chain_name} its cells are not contiguous in plan order: "
                         f"{cells[first]} is at position {positions[first]}, not {wanted[first]} "
                         f"after {cells[first - 1]}")
        agreeing = []
        for (source, start), table in listed.items():
            if start != scan_in:
                continue
            stated = [table.get(name) for name in cells]
            if stated != positions:
                index = next(i for i, (a, b) in enumerate(zip(stated, positions)) if a != b)
                found.append(f"{label}: {source} puts {cells[index]} at position {stated[index]}, the netlist "
                             f"at {positions[index]}")
            else:
                agreeing.append(source)
        agree = " and ".join(agreeing)
        span = (f"positions {positions[0]} to {positions[-1]}" if positions == wanted
                else f"positions {', '.join(str(p) for p in positions)}, NOT contiguous in plan order")
        lines.append(f"{label}: {chain_name}, {span} ({len(cells)} cells)" + (f", as in {agree}" if agree else ""))
    return lines, found


def unchained_cells(tracer: Tracer, chains: dict[str, TracedChain]) -> list[str]:
    """Without a chain report: scan cells whose SI is driven but that no chain reaches."""
    found = []
    on_chains = {e.instance for chain in chains.values() for e in chain.elements}
    for name, instance in tracer.netlist.instances.items():
        master = tracer.netlist.masters[instance.master]
        if master.kind != "flop" or not master.scan_in_pin or not master.scan_enable_pin or name in on_chains:
            continue
        net = instance.pins.get(master.scan_in_pin)
        if net is not None and tracer.value(net) is None:
            found.append(f"scan cell {name} has its {master.scan_in_pin} on net {net} but is on no chain")
    return found


# Command

def load_netlist(args, masters) -> tuple[Netlist, object]:
    """The netlist to trace, and its odb block when it comes from a database."""
    if bool(args.db) == bool(args.netlist):
        raise BasiliskError("give exactly one of --db and --netlist")
    if args.netlist:
        from basilisk.verilog import read_verilog
        return read_verilog(args.netlist, masters), None
    from basilisk import odbread
    block = odbread.open_database(args.db)
    return odbread.read_block(block, masters=masters), block


def check_dont_touch(args, plan: TestPlan, netlist: Netlist, masters, chains: dict[str, TracedChain],
                     titles: dict[str, str]) -> tuple[list[str], list[str]]:
    from basilisk import connections
    before = connections.read_before(args.before, masters)
    cells = connections.dont_touch_cells(plan, before)
    connections.require_cells(cells, args.before)
    results, found = connections.compare(before, netlist, cells)
    where = {plain(cell.instance): (titles.get(scan_in, scan_in), cell.position)
             for scan_in, chain in chains.items() for cell in chain.cells}
    lines = []
    for result in results:
        place = where.get(plain(result.name))
        lines.append(result.line() + (f", {place[0]} position {place[1]}" if place else ", on no chain"))
    return lines, found


def check_blockages(args, netlist: Netlist, block, chains: dict[str, TracedChain],
                    titles: dict[str, str]) -> tuple[list[str], list[str], list[str]]:
    from basilisk import blockages
    from basilisk.order import router_for
    hops = []
    for scan_in, chain in chains.items():
        hops += blockages.chain_hops(netlist, titles.get(scan_in, scan_in), scan_in,
                                     [element.instance for element in chain.elements], chain.scan_out)
    rects = blockages.hard_blockages(block)
    figures, spanning, found = blockages.check_hops(hops, rects, args.blockages,
                                                    router_for(netlist.obstacles), netlist.obstacles)
    lines = [f"{len(hops)} hops checked against {len(rects)} hard placement blockages"]
    lines += [blockages.describe(figure) for figure in figures]
    table = ["", "Hops that span a hard placement blockage", ""] + blockages.spanning_table(spanning)
    return lines, table, found


def check_ports(netlist: Netlist, plan: TestPlan) -> None:
    wanted = [(plan.scan_in_port(i), "chains.scan_in", INPUT) for i in range(plan.count)]
    wanted += [(plan.scan_out_port(i), "chains.scan_out", OUTPUT) for i in range(plan.count)]
    wanted += [(plan.scan_enable, "chains.scan_enable", INPUT), (plan.test_mode, "chains.test_mode", INPUT)]
    for name, key, direction in wanted:
        port = netlist.ports.get(name)
        if port is None:
            raise BasiliskError(f"port {name} (plan key {key}) does not exist in {netlist.design}")
        if port.direction != direction:
            raise BasiliskError(f"port {name} (plan key {key}) is an {port.direction} port, not an {direction}")


def clock_sources(args, netlist: Netlist, report: Optional[ChainPlan]) -> tuple[dict[str, str], str]:
    if report is not None:
        for name, port in report.clocks.items():
            if port not in netlist.ports:
                raise BasiliskError(f"clock {name} of the chain report: port {port} is not in {netlist.design}")
        return dict(report.clocks), "the chain report"
    if args.sdc:
        from basilisk.sdc import read_clocks_text
        return read_clocks_text(args.sdc, netlist.ports), f"SDC {args.sdc}"
    inputs = {name: name for name, port in netlist.ports.items() if port.direction == INPUT}
    return inputs, "the clock ports (no --chains or --sdc)"


def trace_design(netlist: Netlist, plan: TestPlan, scandef, report: Optional[ChainPlan],
                 clocks: dict[str, str], clock_names_known: bool) -> tuple[dict[str, TracedChain], list[str]]:
    check_ports(netlist, plan)
    scan_outs = {plan.scan_out_port(i) for i in range(plan.count)}
    tracer = Tracer(netlist, clocks, scan_outs, {plan.scan_enable: 1, plan.test_mode: 1})
    chains: dict[str, TracedChain] = {}
    for index in range(plan.count):
        scan_in = plan.scan_in_port(index)
        chains[scan_in] = tracer.trace(scan_in)

    differences = list(tracer.problems)
    for chain in chains.values():
        differences += check_order(chain)
        if chain.scan_out is not None and chain.cycles is None:
            differences.append(f"chain from {chain.scan_in}: its shift cycles could not be counted")
    differences += check_plan_counts(chains, plan)
    if scandef is not None:
        differences += compare_scandef(scandef, chains, plan, netlist.design, clock_names_known)
    if report is not None:
        differences += compare_report(report, chains, plan, tracer, scandef)
    else:
        differences += unchained_cells(tracer, chains)
    return chains, differences


def render(netlist: Netlist, source: str, references: list[str], clock_source: str,
           chains: dict[str, TracedChain], names: dict[str, str], differences: list[str],
           notes: list[str], tables: list[str] = ()) -> str:
    lines = [f"basilisk trace of {netlist.design} ({source})",
             f"compared with: {', '.join(references)}",
             f"clock names from {clock_source}", ""]
    rows = [("chain", "scan-in", "scan-out", "cells", "cycles", "lockups", "inverted", "classes")]
    for chain in chains.values():
        rows.append((names.get(chain.scan_in, "-"), chain.scan_in, chain.scan_out or "-", str(chain.length),
                     "-" if chain.cycles is None else str(chain.cycles),
                     str(sum(1 for e in chain.elements if e.kind == "lockup")),
                     "yes" if chain.scan_out_inverted else "no", " ".join(chain.classes)))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("")
    lines += notes
    lines += tables
    if tables:
        lines.append("")
    if differences:
        lines.append(f"FAIL: {len(differences)} differences")
        lines += [f"  {text}" for text in differences]
    else:
        lines.append("PASS: every chain matches")
    return "\n".join(lines) + "\n"


def run(args) -> int:
    from basilisk.liberty import read_liberty
    from basilisk.plan import read_plan
    from basilisk.report import read_chains
    from basilisk.scandef import read_scandef

    if not args.scandef and not args.chains:
        raise BasiliskError("give --scandef or --chains (or both) to compare the trace with")
    if not args.out and not args.dry_run:
        raise BasiliskError("--out is needed unless --dry-run is given")
    if not args.liberty:
        raise BasiliskError("--liberty is needed to know the cells")
    if args.blockages is not None and not args.db:
        raise BasiliskError("--blockages needs --db, because a netlist holds no blockage")
    if args.blockages is not None and args.blockages < 1:
        raise BasiliskError(f"--blockages must be at least 1, not {args.blockages}")
    plan = read_plan(args.plan)
    scandef = read_scandef(args.scandef) if args.scandef else None
    report = read_chains(args.chains) if args.chains else None
    masters = read_liberty(args.liberty)
    netlist, block = load_netlist(args, masters)
    clocks, clock_source = clock_sources(args, netlist, report)
    clock_names_known = report is not None or bool(args.sdc)

    chains, differences = trace_design(netlist, plan, scandef, report, clocks, clock_names_known)
    names = {chain.start_pin: chain.name for chain in scandef.chains} if scandef else {}
    if report is not None:
        names.update({chain.scan_in: chain.name for chain in report.chains})

    checks = []
    segment_lines, found = check_fixed_segments(netlist, plan, chains, scandef, report)
    checks += segment_lines
    differences += found
    if args.before:
        touch_lines, found = check_dont_touch(args, plan, netlist, masters, chains, names)
        checks += touch_lines
        differences += found
    tables = []
    if args.blockages is not None:
        blockage_lines, tables, found = check_blockages(args, netlist, block, chains, names)
        checks += blockage_lines
        differences += found

    references = [f"test plan {args.plan}"]
    if scandef is not None:
        references.append(f"SCANDEF {args.scandef}")
    if report is not None:
        references.append(f"chain report {args.chains}")
    notes = []
    if scandef is not None and not clock_names_known:
        notes.append("SCANDEF partition names were not compared: the clock names need --chains or --sdc.")
    if report is None:
        notes.append("Without a chain report, inversions, lockup masters and unstitched cells were not compared.")
    notes += checks
    text = render(netlist, args.db or args.netlist, references, clock_source, chains, names,
                  differences, notes, tables)

    lengths = [chain.length for chain in chains.values()]
    print(f"traced {len(chains)} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(1 for c in chains.values() for e in c.elements if e.kind == 'lockup')} lockups: "
          + ("PASS" if not differences else f"FAIL, {len(differences)} differences"))
    for line in checks:
        print(line)
    for difference in differences[:10]:
        print(f"  {difference}")
    if len(differences) > 10:
        print(f"  ... and {len(differences) - 10} more in {args.out}")
    if args.dry_run:
        print("dry run: nothing written")
    else:
        _write(args.out, text)
    if differences:
        raise CheckFailed(f"trace found {len(differences)} differences"
                          + (f" (listed in {args.out})" if not args.dry_run else ""))
    return 0


def _write(path: str, text: str) -> None:
    folder = os.path.dirname(os.path.abspath(path))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".trace.", suffix=".txt")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)
