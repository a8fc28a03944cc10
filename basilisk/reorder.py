"""basilisk reorder: reorder the chains inside their class runs with the built tree's latencies."""

from __future__ import annotations

import argparse
import dataclasses
import math
import os
import sys
import tempfile
import time
from dataclasses import dataclass, field
from typing import Optional

import numpy as np

from basilisk.extract import ClockTracer, Connectivity, flip
from basilisk.model import (FALL, RISE, BasiliskError, Chain, ChainElement, ChainPlan, Netlist, ScanCell,
                            Segment)
from basilisk.odbread import HALO_HELP
from basilisk.order import Router, order_chain, router_for, scan_wire

CORNERS = ("slow", "fast")
DEFAULT_MARGIN_PS = 20.0
DEFAULT_WEIGHT_UM_PER_BUFFER = 25.0
DEFAULT_BUFFER_DELAY_PS = 15.0
FIT_SAMPLE = 200
FIT_LIMIT_PS = 5.0
SETUP_GUARD = 0.10
DEFAULT_SETUP_WEIGHT = 1.0
DEFAULT_ISOLATE_UM = 10.0
MAX_ROUNDS = 4
# share of the model's optimism on newly timed pairs that the next round allows for
TAIL_QUANTILE = 0.90
# More candidates than the stitch looks at, because a hop to a cell a little
# further away can be the one whose clock arrives in time
NEIGHBOURS = 24
# Mending a short hop hands its receiver a safe driver, whose own receiver then needs another,
# so a move must carry long stretches of a run
OR_OPT_SEGMENTS = 32
# cost of a hop that the setup guard forbids; finite, so that cost sums stay numbers
FORBIDDEN = 1e9

HELP = """\
Reorders the cells inside each class run of every chain after clock-tree
synthesis, so that scan hops which the hold repair would buffer become hops
with enough hold slack. The first and last element of each run, the lockup
latches, the ports and the lengths stay. Timing comes from one OpenROAD
process for each corner (and one for the functional mode at the slow
corner), each with only that corner's Liberty loaded. The reorder works in
up to four rounds: each round's order is timed at both corners, later rounds
price every pair already timed by the timer's slack, and the order that
needs the fewest repair buffers by the timer is written. The database is
never edited: the outputs are the five files of the stitch with stage
reorder, and the change list is replayed in the flow's own session.
"""


def add_arguments(parser) -> None:
    parser.description = HELP
    parser.formatter_class = argparse.RawDescriptionHelpFormatter
    parser.add_argument("--db", required=True, help="clock-built database (.odb)")
    parser.add_argument("--plan", required=True, help="test plan (TOML)")
    parser.add_argument("--chains", required=True, help="chain plan (plan.json) of the stitch or the drop")
    parser.add_argument("--liberty-slow", dest="liberty_slow", action="append", default=[],
                        help="Liberty file of the slow corner, repeated")
    parser.add_argument("--liberty-fast", dest="liberty_fast", action="append", default=[],
                        help="Liberty file of the fast corner, repeated")
    parser.add_argument("--sdc", required=True, help="shift-mode SDC")
    parser.add_argument("--sdc-func", dest="sdc_func", required=True, help="functional-mode SDC")
    parser.add_argument("--sdc-var", dest="sdc_vars", action="append", default=[], metavar="NAME=VALUE",
                        help="Tcl global and environment variable set before an SDC is read, repeated")
    parser.add_argument("--rc-script", dest="rc_script",
                        help="Tcl sourced before the SDC for placement parasitics (layer and wire RC)")
    parser.add_argument("--spef-slow", dest="spef_slow", help="parasitics of the slow corner")
    parser.add_argument("--spef-fast", dest="spef_fast", help="parasitics of the fast corner")
    parser.add_argument("--margin", type=float, default=DEFAULT_MARGIN_PS,
                        help=f"hold margin of the repair in ps (default {DEFAULT_MARGIN_PS:g})")
    parser.add_argument("--weight", type=float, default=DEFAULT_WEIGHT_UM_PER_BUFFER,
                        help=f"microns of scan wire worth one hold buffer "
                             f"(default {DEFAULT_WEIGHT_UM_PER_BUFFER:g})")
    parser.add_argument("--buffer-delay", dest="buffer_delay", type=float,
                        default=DEFAULT_BUFFER_DELAY_PS,
                        help=f"hold delay of one repair buffer in ps "
                             f"(default {DEFAULT_BUFFER_DELAY_PS:g})")
    parser.add_argument("--setup-weight", dest="setup_weight", type=float, default=DEFAULT_SETUP_WEIGHT,
                        help=f"extra weight of the hop length of a setup-critical cell, whose functional setup "
                             f"slack is below {SETUP_GUARD * 100:.0f}%% of its clock's period "
                             f"(default {DEFAULT_SETUP_WEIGHT:g}, so its hop counts twice)")
    parser.add_argument("--isolate-length", dest="isolate_length", type=float, default=DEFAULT_ISOLATE_UM,
                        help=f"a hop longer than this many microns from a setup-critical cell gets a buffer "
                             f"beside the cell, so that its wire does not load the cell's functional paths "
                             f"(default {DEFAULT_ISOLATE_UM:g})")
    parser.add_argument("--halo", type=float, default=None, help=HALO_HELP)
    parser.add_argument("--out", help="output folder (required unless --dry-run)")


# Chains in the database

def _describe(load) -> str:
    kind, instance, pin, inverted = load
    text = pin if kind == "port" else f"{instance}/{pin}"
    return text + (" through an odd number of inverters" if inverted else "")


class ChainFollower:
    """Follows scan data from a net to the scan loads that it reaches through buffers and inverters."""

    def __init__(self, netlist: Netlist, connectivity: Connectivity, lockups: set[str], scan_outs: set[str]):
        self.netlist = netlist
        self.connectivity = connectivity
        self.lockups = lockups
        self.scan_outs = scan_outs

    def loads(self, net: Optional[str]) -> list[tuple[str, Optional[str], str, bool]]:
        return self.connectivity.scan_loads(net, self.scan_outs, lambda instance: instance in self.lockups)

    def check(self, chain: Chain, db: str) -> None:
        """The chain must run from its scan-in port through the plan's elements in order to its scan-out."""
        port = self.netlist.ports.get(chain.scan_in)
        if port is None or port.net is None:
            raise BasiliskError(f"chain {chain.name}: scan-in port {chain.scan_in} is not on a net in {db}")
        net = port.net
        where = f"scan-in port {chain.scan_in}"
        for position, element in enumerate(chain.elements + [None]):
            if element is None:
                wanted = ("port", None, chain.scan_out)
                label = f"scan-out port {chain.scan_out}"
            elif element.kind == "cell":
                wanted = ("cell", element.cell.instance, element.cell.si_pin)
                label = f"element {position}, {element.cell.instance}/{element.cell.si_pin}"
            else:
                wanted = ("lockup", element.lockup.instance, element.lockup.in_pin)
                label = f"element {position}, lockup {element.lockup.instance}/{element.lockup.in_pin}"
            found = self.loads(net)
            if len(found) != 1 or found[0][:3] != wanted or found[0][3]:
                seen = ", ".join(_describe(load) for load in found) or "no scan load"
                raise BasiliskError(f"chain {chain.name} in {db} differs from the chain plan at {label}: "
                                    f"{where} reaches {seen}")
            if element is None:
                return
            if element.kind == "cell":
                instance, pin = element.cell.instance, element.cell.out_pin
            else:
                instance, pin = element.lockup.instance, element.lockup.out_pin
            net = self.netlist.instances[instance].pins.get(pin)
            where = f"{instance}/{pin}"


def refresh_plan(plan: ChainPlan, netlist: Netlist, connectivity: Connectivity, db: str) -> ChainPlan:
    """The plan's chains with masters, clock nets and placement taken from the database.

    Repair may have resized a cell and the tree hangs every cell on a new leaf
    net, but a cell's clock and effective edge may not have changed."""
    tracer = ClockTracer(netlist, plan.clocks, connectivity)
    chains = []
    for chain in plan.chains:
        elements = []
        for element in chain.elements:
            if element.kind == "cell":
                cell = element.cell
                instance = netlist.instances.get(cell.instance)
                if instance is None:
                    raise BasiliskError(f"chain {chain.name}: scan cell {cell.instance} is not in {db}")
                master = netlist.masters[instance.master]
                if (master.kind != "flop" or master.scan_in_pin != cell.si_pin
                        or master.output_pin != cell.out_pin or master.clock_pin != cell.clock_pin):
                    raise BasiliskError(f"chain {chain.name}: {cell.instance} is a {instance.master} in {db}, "
                                        f"which lacks the pins {cell.si_pin}, {cell.out_pin} and "
                                        f"{cell.clock_pin} of the chain plan's {cell.master}")
                clock_net = instance.pins.get(master.clock_pin)
                path = tracer.trace(clock_net)
                edge = flip(master.edge) if path.inverted else master.edge
                if path.clock != cell.clock or edge != cell.edge:
                    found = f"{path.clock}:{edge}" if path.clock else f"unclocked ({path.problem})"
                    raise BasiliskError(f"chain {chain.name}: {cell.instance} is {cell.clock}:{cell.edge} in "
                                        f"the chain plan and {found} in {db}")
                elements.append(ChainElement("cell", cell=dataclasses.replace(
                    cell, master=instance.master, out_inverts=master.output_inverts, clock_net=clock_net,
                    clock_net_inverted=path.inverted, gate=path.gates[0] if path.gates else None,
                    x=instance.x + master.width / 2, y=instance.y + master.height / 2)))
            else:
                latch = element.lockup
                instance = netlist.instances.get(latch.instance)
                if instance is None:
                    raise BasiliskError(f"chain {chain.name}: lockup latch {latch.instance} is not in {db}")
                master = netlist.masters[instance.master]
                if master.kind != "latch" or master.open_phase != latch.open_phase:
                    raise BasiliskError(f"chain {chain.name}: lockup {latch.instance} is a {instance.master} "
                                        f"in {db}, not a latch open while its clock is {latch.open_phase}")
                elements.append(ChainElement("lockup", lockup=dataclasses.replace(
                    latch, master=instance.master, clock_net=instance.pins.get(master.clock_pin),
                    x=instance.x, y=instance.y)))
        chains.append(Chain(chain.name, chain.scan_in, chain.scan_out, elements))
    return dataclasses.replace(plan, chains=chains)


# Segments and class runs

@dataclass
class Unit:
    """Elements that move as one: a segment of the stitch, with any lockup inside it."""
    elements: list[ChainElement]
    segment: Optional[Segment] = None

    @property
    def cells(self) -> list[ScanCell]:
        return [element.cell for element in self.elements if element.kind == "cell"]

    @property
    def mixed(self) -> bool:
        return len({cell.edge_class for cell in self.cells}) > 1


@dataclass
class Layout:
    """A chain as units and lockups, with the class runs as lists of unit positions."""
    chain: Chain
    items: list                         # Unit or ChainElement (a lockup between units)
    runs: list[list[int]]


def fixed_pairs(test_plan, netlist: Netlist) -> dict[str, str]:
    from basilisk.plan import expand_fixed_segment

    pairs = {}
    for spec in test_plan.fixed_segments:
        names = expand_fixed_segment(spec, netlist)
        pairs.update(zip(names, names[1:]))
    return pairs


def _joined(before: ScanCell, after: ScanCell, pairs: dict[str, str]) -> bool:
    # The stitch keeps fixed segments, synchronizers and dont-touch cells with
    # the scan cell that drives them, so the same rules find its segments again
    if after.dont_touch or pairs.get(before.instance) == after.instance:
        return True
    return (after.sync_group is not None and after.sync_group == before.sync_group
            and after.sync_stage == before.sync_stage + 1)


def layout(chain: Chain, pairs: dict[str, str]) -> Layout:
    items: list = []
    unit: Optional[Unit] = None
    pending: list[ChainElement] = []
    previous: Optional[ScanCell] = None
    for element in chain.elements:
        if element.kind == "lockup":
            pending.append(element)
            continue
        if unit is not None and _joined(previous, element.cell, pairs):
            unit.elements.extend(pending)
            unit.elements.append(element)
        else:
            if unit is not None:
                items.append(unit)
            items.extend(pending)
            unit = Unit([element])
        pending = []
        previous = element.cell
    if unit is not None:
        items.append(unit)
    items.extend(pending)

    runs: list[list[int]] = []
    current: list[int] = []
    for index, item in enumerate(items):
        if isinstance(item, ChainElement):
            if current:
                runs.append(current)
            current = []
            continue
        current.append(index)
        if item.mixed:
            runs.append(current)
            current = []
    if current:
        runs.append(current)
    for index, item in enumerate(items):
        if isinstance(item, Unit):
            item.segment = Segment(f"{chain.name}_{index}", item.cells, fixed=len(item.cells) > 1)
    return Layout(chain, items, runs)


def hops(chain: Chain) -> list[tuple[ScanCell, ScanCell]]:
    """Every hop from one scan cell straight to the next, with no lockup between."""
    found = []
    previous = None
    for element in chain.elements:
        if element.kind == "lockup":
            previous = None
            continue
        if previous is not None:
            found.append((previous, element.cell))
        previous = element.cell
    return found


# Timing

def clock_path(netlist: Netlist, connectivity: Connectivity, instance: str, pin: str,
               transition: str) -> list[tuple[Optional[str], str, str]]:
    """Pins of the clock tree from the source to the pin: (instance or None for a port, pin, transition)."""
    steps = []
    net = netlist.instances[instance].pins.get(pin)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            break
        driver, out = drivers[0]
        steps.append((driver, out, transition))
        if driver is None:
            break
        master = connectivity.master(driver)
        pins = netlist.instances[driver].pins
        if master.kind in ("buffer", "inverter") and out == master.output_pin:
            if master.kind == "inverter":
                transition = flip(transition)
            net = pins.get(master.input_pin)
        elif master.kind == "clock_gate" and out == master.gated_clock_pin:
            net = pins.get(master.clock_pin)
        else:
            break
    return list(reversed(steps))


def _pin_key(step: tuple[Optional[str], str, str]) -> str:
    instance, pin, transition = step
    return f"{instance or ''}/{pin}/{transition}"


@dataclass
class CornerData:
    name: str
    early: dict[str, float] = field(default_factory=dict)      # clock arrival at each chained cell
    late: dict[str, float] = field(default_factory=dict)
    tree_early: list[float] = field(default_factory=list)      # by tree pin number
    tree_late: list[float] = field(default_factory=list)
    hold: dict[str, float] = field(default_factory=dict)       # requirement at each receiving SI
    slack: dict[str, float] = field(default_factory=dict)      # timer's hold slack of each current hop
    fit: tuple[float, float, float] = (0.0, 0.0, 0.0)          # ps, ps per um, ps per load
    fit_error: Optional[float] = None                            # median absolute, ps
    fit_hops: int = 0
    check_error: Optional[float] = None                          # on the new hops, ps
    check_hops: int = 0


class TimingModel:
    """Clock arrivals, CRPR, hold requirements and hop delays at both corners."""

    def __init__(self, margin: float, router: Router):
        self.margin = margin
        self.router = router
        self.corners: list[CornerData] = []
        self.clock_pins: list[tuple[str, str, str]] = []        # (instance, pin, edge it works on)
        self.paths: dict[str, tuple[int, ...]] = {}            # tree pins from the source, by cell
        self.fanout: dict[str, int] = {}
        self.measured: list[tuple[str, float, list[float]]] = []     # hops the fit is made on
        self.critical: set[str] = set()
        self._crpr: dict[tuple[str, str], tuple[float, ...]] = {}
        # the timer's hold slack of every pair timed so far, and the allowance for the others
        self.timed: dict[tuple[str, str], tuple[float, ...]] = {}
        self.allowance: list[float] = []

    def length(self, a: ScanCell, b: ScanCell) -> float:
        return self.router.distance(a.x, a.y, b.x, b.y)

    def crpr(self, a: str, b: str) -> tuple[float, ...]:
        key = (a, b)
        found = self._crpr.get(key)
        if found is None:
            common = None
            for x, y in zip(self.paths[a], self.paths[b]):
                if x != y:
                    break
                common = x
            if common is None:
                found = tuple(0.0 for _ in self.corners)
            else:
                found = tuple(c.tree_late[common] - c.tree_early[common] for c in self.corners)
            self._crpr[key] = found
        return found

    def fit(self, measured: list[tuple[str, float, list[float]]], check: bool = True) -> None:
        """Least squares at each corner over (driver, length, delay at each corner), checked on
        hops evenly along the list unless told not to."""
        if not measured:
            return
        columns = np.column_stack([np.ones(len(measured)), [length for _, length, _ in measured],
                                   [self.fanout[a] for a, _, _ in measured]])
        count = min(FIT_SAMPLE, len(measured))
        sample = np.unique(np.linspace(0, len(measured) - 1, count).round().astype(int))
        for index, data in enumerate(self.corners):
            delays = np.array([values[index] for _, _, values in measured])
            solution, *_ = np.linalg.lstsq(columns, delays, rcond=None)
            data.fit = tuple(float(value) for value in solution)
            data.fit_error = float(np.median(np.abs(columns[sample] @ solution - delays[sample])))
            data.fit_hops = len(sample)
            if check and data.fit_error > FIT_LIMIT_PS:
                raise BasiliskError(
                    f"{data.name} corner: the hop delay model ({data.fit[0]:.1f} ps + {data.fit[1]:.3f} ps/um "
                    f"+ {data.fit[2]:.2f} ps/load) misses the timer by a median of {data.fit_error:.1f} ps on "
                    f"{len(sample)} hops, above the {FIT_LIMIT_PS:g} ps limit")
        self.measured = list(measured)

    def delay(self, corner: CornerData, a: str, length: float) -> float:
        base, per_um, per_load = corner.fit
        return base + per_um * length + per_load * self.fanout[a]

    def slack(self, index: int, a: str, b: str, length: float) -> float:
        corner = self.corners[index]
        return (corner.early[a] + self.delay(corner, a, length)
                - (corner.late[b] + corner.hold[b] - self.crpr(a, b)[index]))

    def predicted(self, index: int, a: str, b: str, length: float) -> float:
        """Hold slack of a hop as the cost sees it: the timer's for a timed pair, else the model's less
        the allowance."""
        known = self.timed.get((a, b))
        if known is not None:
            return known[index]
        return self.slack(index, a, b, length) - (self.allowance[index] if self.allowance else 0.0)

    def shortfall(self, a: str, b: str, length: float, raw: bool = False) -> float:
        """The larger of the two corners' shortfalls of a hop from cell a to cell b, in ps; raw is the
        model alone."""
        worst = 0.0
        for index in range(len(self.corners)):
            slack = self.slack(index, a, b, length) if raw else self.predicted(index, a, b, length)
            worst = max(worst, self.margin - slack)
        return worst


def timing_requests(args, plan: ChainPlan, netlist: Netlist, connectivity: Connectivity,
                    liberty: dict[str, list[str]], spef: dict[str, Optional[str]],
                    variables: dict[str, str], model: TimingModel) -> tuple[dict, list[tuple]]:
    clock_pins = model.clock_pins
    tree = {}
    for chain in plan.chains:
        for element in chain.elements:
            if element.kind == "cell":
                cell = element.cell
                edge = netlist.masters[cell.master].edge
                clock_pins.append((cell.instance, cell.clock_pin, edge))
                steps = clock_path(netlist, connectivity, cell.instance, cell.clock_pin, edge)
                numbers = []
                for step in steps:
                    numbers.append(tree.setdefault(_pin_key(step), (len(tree), step))[0])
                model.paths[cell.instance] = tuple(numbers)
                net = netlist.instances[cell.instance].pins.get(cell.out_pin)
                model.fanout[cell.instance] = len(connectivity.loads.get(net, [])) if net else 0
            else:
                latch = element.lockup
                closing = FALL if latch.open_phase == "high" else RISE
                clock_pins.append((latch.instance, latch.clock_pin, closing))
    tree_pins = [step for _, step in sorted(tree.values())]
    hold_pins = sorted({(b.instance, b.si_pin) for chain in plan.chains for _, b in hops(chain)})
    output_pins = sorted({(e.cell.instance, e.cell.out_pin) for chain in plan.chains
                          for e in chain.elements if e.kind == "cell"})

    def request(corner: str, mode: str) -> dict:
        return {"db": os.path.abspath(args.db), "liberty": liberty[corner], "mode": mode,
                "sdc": os.path.abspath(args.sdc if mode == "shift" else args.sdc_func),
                "spef": spef[corner], "rc_script": os.path.abspath(args.rc_script) if args.rc_script else None,
                "variables": variables, "clock_pins": clock_pins, "tree_pins": tree_pins,
                "hold_pins": hold_pins, "output_pins": output_pins}

    requests = {"slow corner": request("slow", "shift"), "fast corner": request("fast", "shift"),
                "slow corner, functional mode": request("slow", "func")}
    return requests, tree_pins


def round_requests(requests: dict, plan: ChainPlan, changes: str, number: int) -> dict:
    """Shift mode at both corners on a copy of the database with a round's change list replayed."""
    hold_pins = sorted({(b.instance, b.si_pin) for chain in plan.chains for _, b in hops(chain)})
    checks = {}
    for corner in CORNERS:
        request = dict(requests[f"{corner} corner"], changes=changes, clock_pins=[], tree_pins=[],
                       output_pins=[], hold_pins=hold_pins)
        checks[f"{corner} corner, round {number}"] = request
    return checks


# slack given to a new pair that the timer could not time, so that no later order keeps it
UNTIMED_SLACK = -1e6


def timed_hops(answers: dict, plan: ChainPlan, model: TimingModel,
               number: int) -> tuple[dict[tuple[str, str], tuple[tuple[float, ...], tuple[float, ...]]], list[str]]:
    """The timer's hold slack and early delay at each corner of every hop of a round's order, and the
    hops it could not time, which get UNTIMED_SLACK."""
    found: dict[tuple[str, str], tuple[list[float], list[float]]] = {}
    untimed = []
    for index, data in enumerate(model.corners):
        ends = answers[f"{data.name} corner, round {number}"]["hold_ends"]
        for chain in plan.chains:
            for a, b in hops(chain):
                end = ends.get(f"{b.instance}/{b.si_pin}")
                slacks, delays = found.setdefault((a.instance, b.instance), ([], []))
                if end is None or end["launch"] != a.instance:
                    why = "no hold check" if end is None else f"a worst hold path from {end['launch']}"
                    untimed.append(f"{a.instance} to {b.instance}/{b.si_pin} ({data.name} corner, {why})")
                    slacks.append(UNTIMED_SLACK)
                    delays.append(math.nan)
                else:
                    slacks.append(end["slack"])
                    delays.append(end["arrival"] - data.early[a.instance])
    return {pair: (tuple(slacks), tuple(delays)) for pair, (slacks, delays) in found.items()}, untimed


def read_timing(answers: dict, plan: ChainPlan, model: TimingModel, tree_pins: list[tuple],
                setup_guard: float, buffered: set[tuple[str, str]]) -> dict:
    """Fill the model from the timers' answers, fit the hop delay and check it. Returns the guard's figures."""
    for corner in CORNERS:
        answer = answers[f"{corner} corner"]
        data = CornerData(corner)
        arrivals = answer["clock_pins"]
        missing = []
        for instance, pin, edge in model.clock_pins:
            early, late = arrivals[_pin_key((instance, pin, edge))]
            if early is None or late is None:
                missing.append(f"{instance}/{pin} ({edge})")
            else:
                data.early[instance] = early
                data.late[instance] = late
        if missing:
            shown = ", ".join(missing[:5]) + (f" and {len(missing) - 5} more" if len(missing) > 5 else "")
            raise BasiliskError(f"{corner} corner: {len(missing)} chained clock pins have no arrival of the "
                                f"edge they work on in shift mode: {shown}")
        tree = answer["tree_pins"]
        for step in tree_pins:
            early, late = tree[_pin_key(step)]
            data.tree_early.append(0.0 if early is None else early)
            data.tree_late.append(0.0 if late is None else late)
        model.corners.append(data)

    # hold requirement and delay of every current hop
    measured = []
    for chain in plan.chains:
        for a, b in hops(chain):
            length = model.length(a, b)
            delays = []
            for index, corner in enumerate(CORNERS):
                answer = answers[f"{corner} corner"]
                end = answer["hold_ends"].get(f"{b.instance}/{b.si_pin}")
                if end is None:
                    raise BasiliskError(f"{corner} corner: {b.instance}/{b.si_pin} has no hold check in shift "
                                        f"mode, so its hop from {a.instance} cannot be timed")
                if end["launch"] != a.instance:
                    raise BasiliskError(f"{corner} corner: the worst hold path into {b.instance}/{b.si_pin} "
                                        f"starts at {end['launch']}, not at its chain predecessor {a.instance}")
                data = model.corners[index]
                crpr = model.crpr(a.instance, b.instance)[index]
                data.hold[b.instance] = end["required"] - data.late[b.instance] + crpr
                data.slack[b.instance] = end["slack"]
                delays.append(end["arrival"] - data.early[a.instance])
            # A new hop is always a plain wire, so a hop through a buffer stays out of the fit
            if (a.instance, b.instance) not in buffered:
                measured.append((a.instance, length, delays))

    # hop delay model, fitted at each corner and checked on hops evenly along the chains
    model.fit(measured)

    # every current hop has been timed
    for chain in plan.chains:
        for a, b in hops(chain):
            model.timed[(a.instance, b.instance)] = tuple(corner.slack[b.instance] for corner in model.corners)

    # functional setup guard
    functional = answers["slow corner, functional mode"]
    periods: dict[str, float] = {}
    for clock in functional["clocks"]:
        for port in clock["ports"]:
            periods[port] = min(periods.get(port, math.inf), clock["period"])
    slacks = functional["setup_slack"]
    guarded = 0
    for chain in plan.chains:
        for cell in chain.cells:
            port = plan.clocks.get(cell.clock)
            if port not in periods:
                raise BasiliskError(f"the functional SDC defines no clock on port {port}, the source of "
                                    f"{cell.clock}, so the setup guard of {cell.instance} has no period")
            slack = slacks.get(f"{cell.instance}/{cell.out_pin}")
            if slack is not None and slack < setup_guard * periods[port]:
                model.critical.add(cell.instance)
                guarded += 1
    return {"guarded": guarded, "buffered": len(buffered)}


# Ordering

@dataclass
class ChainFigures:
    name: str
    hops: int = 0
    short_before: int = 0
    short_after: int = 0
    sum_before: float = 0.0
    sum_after: float = 0.0
    wire_before: float = 0.0
    wire_after: float = 0.0
    timer_short: int = 0
    timer_after: Optional[int] = None
    reordered: bool = False


def stitched_reach(layouts: list[Layout], model: TimingModel) -> dict[str, float]:
    """Length of the hop that each cell drives inside its class run in the stitched order."""
    reach = {}
    for chain_layout in layouts:
        for run in chain_layout.runs:
            units = [chain_layout.items[k] for k in run]
            for before, after in zip(units, units[1:]):
                a, b = before.segment.exit, after.segment.entry
                reach[a.instance] = model.length(a, b)
    return reach


def reorder_chain(chain_layout: Layout, model: TimingModel, weight: float, buffer_delay: float,
                  setup_weight: float, reach: dict[str, float]) -> tuple[Chain, bool]:
    """The chain in its new order, and whether it changed; an unchanged chain is the input itself."""
    items = list(chain_layout.items)
    before_total = 0.0
    after_total = 0.0
    for run in chain_layout.runs:
        if len(run) < 4:
            continue
        units = [items[k] for k in run]
        first, inner, last = units[0], units[1:-1], units[-1]
        exits = [u.segment.exit.instance for u in inner] + [first.segment.exit.instance, None]
        entries = [u.segment.entry.instance for u in inner] + [None, last.segment.entry.instance]

        def cost(a: int, b: int, length: float, exits=exits, entries=entries) -> float:
            launch = exits[a]
            factor = 1.0
            if launch in model.critical:
                if length > reach[launch] + 1e-6:
                    return FORBIDDEN
                factor += setup_weight
            # the repair buffers a hop short by 1 ps as it does one short by a whole buffer
            buffers = math.ceil(model.shortfall(launch, entries[b], length) / buffer_delay - 1e-9)
            return factor * length + weight * buffers

        start = (first.segment.exit.x, first.segment.exit.y)
        end = (last.segment.entry.x, last.segment.entry.y)
        segments = [u.segment for u in inner]
        stitched = order_chain([segments], start, end, model.router, improve=False,
                               initial=segments, hop_cost=cost, neighbour_count=NEIGHBOURS)
        improved = order_chain([segments], start, end, model.router, initial=segments,
                               hop_cost=cost, neighbour_count=NEIGHBOURS, or_opt_segments=OR_OPT_SEGMENTS)
        before_total += stitched.cost
        after_total += min(improved.cost, stitched.cost)
        if improved.cost < stitched.cost - 1e-6:
            by_segment = {id(u.segment): u for u in inner}
            for k, segment in zip(run[1:-1], improved.segments):
                items[k] = by_segment[id(segment)]
    if after_total >= before_total - 1e-6:
        return chain_layout.chain, False
    elements = []
    for item in items:
        elements.extend(item.elements if isinstance(item, Unit) else [item])
    return Chain(chain_layout.chain.name, chain_layout.chain.scan_in, chain_layout.chain.scan_out,
                 elements), True


def _worst_check(model: TimingModel) -> tuple[str, int, float]:
    worst = max(model.corners, key=lambda corner: corner.check_error)
    return worst.name, worst.check_hops, worst.check_error


def _model_warning(number: Optional[int], first: Optional[tuple], second: Optional[tuple]) -> str:
    """The summary's warning when the median check of the new pairs is not settled."""
    if first is None:
        opening = "round 1 made no new hop that the timer timed, so its fit went unchecked"
    else:
        corner, count, error = first
        opening = (f"the hold slack of {count} sampled new hops of round 1 misses the timer by a median of "
                   f"{error:.1f} ps at the {corner} corner, above the {FIT_LIMIT_PS:g} ps limit")
    if number is None:
        return f"{opening}, and the rounds ended before the second fit was checked"
    if second is None:
        return f"{opening}, and round {number} made no new hop that the timer timed, so the rounds stop there"
    corner, count, error = second
    return (f"{opening}, and after the second fit {count} sampled new hops of round {number} miss it by "
            f"{error:.1f} ps at the {corner} corner, so the rounds stop there")


def _order(chain: Chain) -> list[str]:
    return [e.cell.instance if e.kind == "cell" else e.lockup.instance for e in chain.elements]


def chain_figures(before: Chain, after: Chain, model: TimingModel, netlist: Netlist) -> ChainFigures:
    """Figures of one chain against its stitched order, by the cost's view of the hops at the time."""
    figures = ChainFigures(before.name, reordered=_order(before) != _order(after))
    for a, b in hops(before):
        short = model.shortfall(a.instance, b.instance, model.length(a, b), raw=True)
        figures.hops += 1
        figures.short_before += short > 0
        figures.sum_before += short
        slack = min(corner.slack[b.instance] for corner in model.corners)
        figures.timer_short += slack < model.margin
    for a, b in hops(after):
        short = model.shortfall(a.instance, b.instance, model.length(a, b))
        figures.short_after += short > 0
        figures.sum_after += short
    figures.wire_before = scan_wire(before, netlist, model.router)
    figures.wire_after = scan_wire(after, netlist, model.router)
    return figures


@dataclass
class Round:
    number: int
    chains: list[Chain]
    figures: list[ChainFigures]
    model_count: int
    timer_count: int
    bound: Optional[int]                 # none for the stitched order, which the timer counted itself
    buffers: int = 0                     # sum of ceil(shortfall / D) by the timer
    wire: float = 0.0
    unsure: int = 0                      # new pairs that the cost called not short
    rate: float = 0.0                    # rate at which such pairs turned out short before
    untimed: list[str] = field(default_factory=list)
    isolated: int = 0
    changes: str = ""
    moved: int = 0
    removed: int = 0

    @property
    def within(self) -> bool:
        return self.bound is None or self.timer_count <= self.bound

    @property
    def rank(self) -> tuple:
        return (self.buffers, self.timer_count, round(self.wire, 3))


def changeable(layouts: list["Layout"]) -> set[tuple[str, str]]:
    """Hops that the moves can change: from a segment's exit to the next segment's entry inside a run
    of four units or more."""
    found = set()
    for chain_layout in layouts:
        for run in chain_layout.runs:
            if len(run) < 4:
                continue
            units = [chain_layout.items[k] for k in run]
            for before, after in zip(units, units[1:]):
                found.add((before.segment.exit.instance, after.segment.entry.instance))
    return found


def first_counts(plan: ChainPlan, model: TimingModel, buffered: set[tuple[str, str]],
                 movable: set[tuple[str, str]]) -> tuple[int, int]:
    """Current plain hops that the moves can change and the fit calls not short, and how many of them
    the timer finds short."""
    unsure = 0
    turned = 0
    for chain in plan.chains:
        for a, b in hops(chain):
            pair = (a.instance, b.instance)
            if pair in buffered or pair not in movable:
                continue
            if model.shortfall(a.instance, b.instance, model.length(a, b), raw=True) <= 0:
                unsure += 1
                turned += min(corner.slack[b.instance] for corner in model.corners) < model.margin
    return unsure, turned


def timer_buffers(chains: list[Chain], model: TimingModel, buffer_delay: float) -> int:
    """Repair buffers that the timed slack of every hop asks for, as the cost counts them."""
    total = 0
    for chain in chains:
        for a, b in hops(chain):
            slacks = model.timed[(a.instance, b.instance)]
            total += math.ceil(max(0.0, model.margin - min(slacks)) / buffer_delay - 1e-9)
    return total


def isolated_pairs(chains: list[Chain], model: TimingModel, length: float) -> frozenset:
    """Hops between two scan cells that leave a setup-critical cell over more than length microns,
    except into a dont-touch cell, whose SI pin stays where it is."""
    return frozenset((a.instance, b.instance) for chain in chains for a, b in hops(chain)
                     if a.instance in model.critical and not b.dont_touch and model.length(a, b) > length)


def isolation_count(changes: str) -> int:
    """Isolation buffers that a change list adds; a pair whose hop runs through a repair buffer gets none."""
    from basilisk.outputs import ISOLATION_PREFIX

    return changes.count(f"basilisk::add_inst -inst {ISOLATION_PREFIX}_")


def short_rate(turned: int, seen: int) -> float:
    # smoothed, so that a rate drawn from few pairs is never exactly 0 or 1
    return (turned + 1) / (seen + 2)


def tail_bound(model_count: int, unsure: int, turned: int, seen: int) -> int:
    """The model's count plus the pairs expected to turn short among those it calls safe, with three
    standard deviations of that number and of the rate it rests on."""
    rate = short_rate(turned, seen)
    expected = rate * unsure
    variance = expected * (1 - rate) + rate * (1 - rate) * unsure * unsure / (seen + 2)
    return model_count + math.ceil(expected + 3.0 * math.sqrt(variance) - 1e-9)


# Outputs

def figures_text(figures: list[ChainFigures], margin: float) -> str:
    rows = [("chain", "hops", "short before", "short after", "timer before", "timer after",
             "shortfall before (ps)", "shortfall after (ps)", "wire before (um)", "wire after (um)", "reordered")]
    for f in figures:
        rows.append((f.name, str(f.hops), str(f.short_before), str(f.short_after), str(f.timer_short),
                     str(f.timer_after), f"{f.sum_before:.1f}", f"{f.sum_after:.1f}", f"{f.wire_before:.1f}",
                     f"{f.wire_after:.1f}", "yes" if f.reordered else "no"))
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    lines = ["", "Reorder after the tree", "",
             f"Hops from one scan cell to the next in the same class whose hold slack at the worse corner is "
             f"below the {margin:g} ps margin, by the hop model and by the timer (placement parasitics, the "
             f"change list replayed on a copy), and the sum of their shortfalls by the model.", ""]
    lines.append("  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


def print_timer_steps(timer_steps: list[tuple[str, list]]) -> None:
    # On standard error, so that the summary stays as it was
    for name, spent in timer_steps:
        total = sum(seconds for _, seconds in spent)
        detail = ", ".join(f"{step} {seconds:.1f} s" for step, seconds in spent)
        print(f"basilisk reorder: timer process {name}: {total:.1f} s ({detail})", file=sys.stderr)


def _existing(path: Optional[str], what: str) -> str:
    if not path:
        raise BasiliskError(f"{what} is needed")
    if not os.path.isfile(path):
        raise BasiliskError(f"cannot read {what} {path}")
    return os.path.abspath(path)


def run(args) -> int:
    from basilisk import odbread, outputs, plan as plans, timing
    from basilisk.extract import netlist_digest
    from basilisk.liberty import read_liberty
    from basilisk.report import read_chains
    from basilisk.stitch import _write_folder
    from basilisk.usage import Steps

    steps = Steps()
    if not args.dry_run and not args.out:
        raise BasiliskError("--out is required unless --dry-run is given")
    if args.out and os.path.exists(args.out) and not os.path.isdir(args.out):
        raise BasiliskError(f"--out {args.out} exists and is not a folder")
    db = _existing(args.db, "--db")
    _existing(args.plan, "--plan")
    _existing(args.chains, "--chains")
    _existing(args.sdc, "--sdc")
    _existing(args.sdc_func, "--sdc-func")
    if args.rc_script:
        _existing(args.rc_script, "--rc-script")
    liberty = {}
    for corner in CORNERS:
        paths = getattr(args, f"liberty_{corner}")
        if not paths:
            raise BasiliskError(f"--liberty-{corner} is needed (repeated for each file)")
        liberty[corner] = [_existing(path, f"--liberty-{corner}") for path in paths]
    if bool(args.spef_slow) != bool(args.spef_fast):
        raise BasiliskError("give both --spef-slow and --spef-fast, or neither")
    spef = {corner: _existing(getattr(args, f"spef_{corner}"), f"--spef-{corner}")
            if getattr(args, f"spef_{corner}") else None for corner in CORNERS}
    if not math.isfinite(args.margin) or args.margin < 0:
        raise BasiliskError(f"--margin {args.margin} must be a number of ps, not negative")
    if not math.isfinite(args.weight) or args.weight < 0:
        raise BasiliskError(f"--weight {args.weight} must be a number of microns per buffer, not negative")
    if not math.isfinite(args.isolate_length) or args.isolate_length < 0:
        raise BasiliskError(f"--isolate-length {args.isolate_length} must be a number of microns, not negative")
    if not math.isfinite(args.setup_weight) or args.setup_weight < 0:
        raise BasiliskError(f"--setup-weight {args.setup_weight} must be a number, not negative")
    if not math.isfinite(args.buffer_delay) or args.buffer_delay <= 0:
        raise BasiliskError(f"--buffer-delay {args.buffer_delay} must be a positive number of ps")
    halo = odbread.DEFAULT_HALO_UM if args.halo is None else args.halo
    if halo < 0:
        raise BasiliskError(f"--halo {halo} is negative")
    variables = timing.sdc_variables(args.sdc_vars)

    # inputs
    test_plan = plans.read_plan(args.plan)
    netlist = odbread.read_block(odbread.open_database(db), halo, read_liberty(liberty["slow"]))
    plans.check_plan(test_plan, netlist)
    stitched = read_chains(args.chains)
    if any(not e.cell.clock_pin for chain in stitched.chains for e in chain.elements if e.kind == "cell"):
        raise BasiliskError(f"--chains {args.chains} is a chain report; the reorder needs the chain plan "
                            f"(plan.json), which keeps every cell's pins and clock")
    if stitched.plan_digest != test_plan.digest:
        raise BasiliskError(f"--chains {args.chains} was built for another test plan (digest "
                            f"{stitched.plan_digest[:12]}, {args.plan} has {test_plan.digest[:12]})")
    if stitched.design != netlist.design:
        raise BasiliskError(f"--chains {args.chains} is for design {stitched.design}, {db} holds {netlist.design}")
    if len(stitched.chains) != test_plan.count:
        raise BasiliskError(f"--chains {args.chains} holds {len(stitched.chains)} chains, the test plan "
                            f"asks for {test_plan.count}")

    # the chains must still be in the database as planned
    connectivity = Connectivity(netlist)
    follower = ChainFollower(netlist, connectivity,
                             {latch.instance for chain in stitched.chains for latch in chain.lockups},
                             {chain.scan_out for chain in stitched.chains})
    for chain in stitched.chains:
        follower.check(chain, db)
    current = refresh_plan(stitched, netlist, connectivity, db)
    pairs = fixed_pairs(test_plan, netlist)
    layouts = [layout(chain, pairs) for chain in current.chains]
    steps.mark("reading")

    # timing at both corners
    model = TimingModel(args.margin, router_for(netlist.obstacles))
    requests, tree_pins = timing_requests(args, current, netlist, connectivity, liberty, spef, variables, model)
    steps.mark("timer requests")
    # Without a SPEF the shift corners' processes stay open to time the change
    # list, which saves reading the Liberty, the database and the SDC again
    kept = () if spef["slow"] else tuple(f"{corner} corner" for corner in CORNERS)
    with tempfile.TemporaryDirectory(prefix="basilisk-reorder-") as folder, \
            timing.TimerProcesses(folder) as timers:
        timer_started = time.monotonic()
        answers = timers.start(requests, kept)
        timer_seconds = time.monotonic() - timer_started
        timer_steps = [(name, answer["steps"]) for name, answer in answers.items()]
        steps.mark("timer")
        buffered = set()
        for chain in current.chains:
            for a, b in hops(chain):
                if (netlist.instances[b.instance].pins.get(b.si_pin)
                        != netlist.instances[a.instance].pins.get(a.out_pin)):
                    buffered.add((a.instance, b.instance))
        guard = read_timing(answers, current, model, tree_pins, SETUP_GUARD, buffered)
        first_fit_hops = len(model.measured)
        first_fits = [(corner.fit, corner.fit_error, corner.fit_hops) for corner in model.corners]
        refitted = False
        steps.mark("hop fit")

        # Timer rounds: each round orders from the best order so far with what the timer has
        # said, and the timer then times the whole new order
        reach = stitched_reach(layouts, model)
        movable = changeable(layouts)
        stitched_figures = [chain_figures(chain, chain, model, netlist) for chain in current.chains]
        for f in stitched_figures:
            f.timer_after = f.timer_short
        best = Round(0, current.chains, stitched_figures, model_count=sum(f.short_after for f in stitched_figures),
                     timer_count=sum(f.timer_short for f in stitched_figures), bound=None,
                     buffers=timer_buffers(current.chains, model, args.buffer_delay),
                     wire=sum(f.wire_after for f in stitched_figures))
        stitched_round = best
        rounds: list[Round] = []
        first_seen, first_turned = first_counts(current, model, buffered, movable)
        pooled_seen, pooled_turned = 0, 0
        optimism: list[list[float]] = [[] for _ in model.corners]
        plain_new: dict[tuple[str, str], tuple[float, list[float]]] = {}
        # the median check is made in the first round, and once more after a miss
        check_stage = "first"
        first_miss: Optional[tuple] = None
        model_missed: Optional[str] = None
        for number in range(1, MAX_ROUNDS + 1):
            chains = []
            for chain in best.chains:
                chain, _ = reorder_chain(layout(chain, pairs), model, args.weight, args.buffer_delay,
                                         args.setup_weight, reach)
                chains.append(chain)
            steps.mark("ordering")
            if all(_order(a) == _order(b) for a, b in zip(chains, best.chains)):
                break
            result = dataclasses.replace(current, stage="reorder", netlist_digest=netlist_digest(netlist),
                                         chains=chains)
            for before, after in zip(current.chains, result.chains):
                if sorted(c.instance for c in before.cells) != sorted(c.instance for c in after.cells):
                    raise AssertionError(f"chain {before.name} lost or gained cells in the reorder")
            isolate = isolated_pairs(result.chains, model, args.isolate_length)
            changes, moved, removed = outputs.render_reorder_changes(result, netlist, isolate, test_plan.buffer)

            # what the cost expects, before the timer is asked
            figures = [chain_figures(before, after, model, netlist)
                       for before, after in zip(current.chains, result.chains)]
            new_pairs = [(a, b) for chain in result.chains for a, b in hops(chain)
                         if (a.instance, b.instance) not in model.timed]
            unsure = [(a, b) for a, b in new_pairs if model.shortfall(a.instance, b.instance, model.length(a, b)) <= 0]
            model_count = sum(f.short_after for f in figures)
            seen, turned_before = (first_seen, first_turned) if number == 1 else (pooled_seen, pooled_turned)
            bound = tail_bound(model_count, len(unsure), turned_before, seen)

            # the round's order, timed at both corners
            check_started = time.monotonic()
            path = os.path.join(folder, f"changes_{number}.tcl")
            with open(path, "w", encoding="utf-8") as stream:
                stream.write(changes)
            checks = round_requests(requests, result, path, number)
            if kept:
                answers = timers.follow({name: (name.split(",")[0], request) for name, request in checks.items()})
            else:
                answers = timers.start(checks)
            timer_seconds += time.monotonic() - check_started
            timer_steps += [(name, answer["steps"]) for name, answer in answers.items()]
            steps.mark("timer")
            timed, untimed = timed_hops(answers, result, model, number)

            # the model alone against the timer on the pairs timed for the first time
            errors: list[list[float]] = [[] for _ in model.corners]
            checked = [(a, b) for a, b in new_pairs if min(timed[(a.instance, b.instance)][0]) > UNTIMED_SLACK]
            for a, b in checked:
                slacks = timed[(a.instance, b.instance)][0]
                for index in range(len(model.corners)):
                    errors[index].append(model.slack(index, a.instance, b.instance, model.length(a, b))
                                         - slacks[index])
            # a round with no new pair that the timer timed makes no check
            made = False
            within = True
            if check_stage != "done" and checked:
                made = True
                sample = np.unique(np.linspace(0, len(checked) - 1, min(FIT_SAMPLE, len(checked))).round()
                                   .astype(int))
                for index, data in enumerate(model.corners):
                    misses = [abs(errors[index][k]) for k in sample]
                    data.check_hops = len(misses)
                    data.check_error = float(np.median(misses))
                    within = within and data.check_error <= FIT_LIMIT_PS
            turned = sum(min(timed[(a.instance, b.instance)][0]) < model.margin for a, b in unsure)
            for chain_figure, chain in zip(figures, result.chains):
                chain_figure.timer_after = sum(min(timed[(a.instance, b.instance)][0]) < model.margin
                                               for a, b in hops(chain))
            done = Round(number, result.chains, figures, model_count, sum(f.timer_after for f in figures), bound,
                         unsure=len(unsure), rate=short_rate(turned_before, seen), untimed=untimed,
                         changes=changes, moved=moved, removed=removed, isolated=isolation_count(changes))

            # What the next round knows: every pair of this order, the model's optimism on the
            # pairs new to it (measured before they joined the fit), and a fit over every plain
            # hop timed so far
            for pair, (slacks, _) in timed.items():
                model.timed[pair] = slacks
            done.buffers = timer_buffers(result.chains, model, args.buffer_delay)
            done.wire = sum(f.wire_after for f in figures)
            rounds.append(done)
            pooled_seen += len(unsure)
            pooled_turned += turned
            for index, values in enumerate(errors):
                optimism[index].extend(values)
            model.allowance = [max(model.allowance[index] if model.allowance else 0.0,
                                   float(np.quantile(values, TAIL_QUANTILE)) if values else 0.0)
                               for index, values in enumerate(optimism)]
            for a, b in checked:
                if (a.instance, b.instance) not in isolate:
                    plain_new[(a.instance, b.instance)] = (model.length(a, b),
                                                           list(timed[(a.instance, b.instance)][1]))
            stop = False
            if check_stage == "first":
                if made and within:
                    check_stage = "done"
                else:
                    first_miss = _worst_check(model) if made else None
                    refitted = True
                    check_stage = "second"
            elif check_stage == "second":
                check_stage = "done"
                if not (made and within):
                    model_missed = _model_warning(number, first_miss, _worst_check(model) if made else None)
                    stop = True
            model.fit(model.measured[:first_fit_hops]
                      + [(pair[0], length, delays) for pair, (length, delays) in plain_new.items()], check=False)
            steps.mark("hop fit")

            # A round that the model misjudged taught the next one something, so only a round
            # that neither ranks above the best nor missed its own bound ends the rounds
            improved = done.rank < best.rank
            if improved:
                best = done

            # The timer judges every order that is ranked, so a model that the second fit
            # cannot mend only stops the search; the best order is still written
            if stop:
                break
            if not improved and done.within:
                break
        if check_stage == "second":
            model_missed = _model_warning(None, first_miss, None)

    # the figures before the reorder are those of the first fit
    for written, stitched_figure in zip(best.figures, stitched_round.figures):
        written.short_before, written.sum_before = stitched_figure.short_before, stitched_figure.sum_before
    if best.number == 0:
        result = dataclasses.replace(current, stage="reorder", netlist_digest=netlist_digest(netlist),
                                     chains=current.chains)
        isolate = isolated_pairs(result.chains, model, args.isolate_length)
        changes, moved, removed = outputs.render_reorder_changes(result, netlist, isolate, test_plan.buffer)
        best.isolated = isolation_count(changes)
    else:
        result = dataclasses.replace(current, stage="reorder", netlist_digest=netlist_digest(netlist),
                                     chains=best.chains)
        changes, moved, removed = best.changes, best.moved, best.removed
    figures = best.figures

    files = {
        "changes.tcl": changes,
        "chains.scandef": outputs.render_scandef(result),
        "chains.json": outputs.render_report_json(result),
        "chains.txt": outputs.render_report_text(result) + figures_text(figures, args.margin),
        "plan.json": outputs.render_plan_json(result),
    }

    cells = sum(chain.length for chain in result.chains)
    total = ChainFigures("all")
    for f in figures:
        for name in ("hops", "short_before", "short_after", "sum_before", "sum_after", "wire_before",
                     "wire_after", "timer_short"):
            setattr(total, name, getattr(total, name) + getattr(f, name))
    parasitics = "SPEF" if spef["slow"] else (f"placement estimates after {args.rc_script}" if args.rc_script
                                                 else "placement estimates, no --rc-script")
    print(f"basilisk reorder: {netlist.design}, {cells} scan cells on {len(result.chains)} chains")
    print(f"  timing              slow and fast corners, {parasitics}, {timer_seconds:.0f} s")
    for corner, (first_fit, fit_error, fit_hops) in zip(model.corners, first_fits):
        a, b, c = first_fit
        fit = (f"{a:.1f} ps + {b:.3f} ps/um + {c:.2f} ps/load, median error {fit_error:.2f} ps on "
               f"{fit_hops} hops" if fit_error is not None else "no plain hop to fit")
        check = (f"new hops' hold slack within {corner.check_error:.2f} ps of the timer (median of "
                 f"{corner.check_hops})" if corner.check_error is not None else "no new hop to check")
        print(f"  hop delay, {corner.name:<5}    {fit}; {check}")
    if guard["buffered"]:
        print(f"  buffered hops       {guard['buffered']}, left out of the fit, since a new hop is a plain wire")
    if refitted:
        print("  second fit          over the current and the new hops, after the first missed the new ones")
    print(f"  setup guard         {guard['guarded']} cells below {SETUP_GUARD:.0%} of their clock's period, "
          f"their hops weighted {1 + args.setup_weight:g} times")
    print(f"  chains reordered    {sum(f.reordered for f in figures)} of {len(figures)}")
    for done in [stitched_round] + rounds:
        mark = "written" if done is best else ""
        if done.number == 0:
            print(f"  round 0  {mark:<7}    stitched order, {done.timer_count} short by the timer, "
                  f"{done.buffers} buffers by the timer, scan wire {done.wire:.1f} um")
            continue
        print(f"  round {done.number}  {mark:<7}    {done.model_count} short by the model, {done.timer_count} by the "
              f"timer, tail bound {done.bound} ({done.unsure} new pairs called safe, {done.rate:.1%} turned short "
              f"before), {done.buffers} buffers by the timer, scan wire {done.wire:.1f} um")
    for done in rounds:
        for text in done.untimed[:5]:
            print(f"  warning: round {done.number} could not time the hop from {text}")
        if len(done.untimed) > 5:
            print(f"  warning: round {done.number} could not time {len(done.untimed) - 5} more hops")
    if model_missed is not None:
        print(f"  warning: {model_missed}")
    if not best.within:
        print(f"  warning: the written order has {best.timer_count} hops short of hold by the timer, above its tail "
              f"bound of {best.bound}, so the hop model misjudges more new pairs than its record predicts")
    timer_after = sum(f.timer_after for f in figures)
    print(f"  hops short of hold  {total.short_before} before, {total.short_after} after by the model, "
          f"{total.timer_short} before, {timer_after} after by the timer"
          f"{'' if rounds else ' (nothing moved)'}, of {total.hops} hops between scan cells "
          f"(worse corner, margin {args.margin:g} ps)")
    print(f"  shortfall sum       {total.sum_before:.1f} ps before, {total.sum_after:.1f} ps after")
    print(f"  scan wire           {total.wire_before:.1f} um before, {total.wire_after:.1f} um after")
    print(f"  change list         {moved} SI pins moved, {removed} cells left without a load removed, "
          f"{best.isolated} buffers on hops over {args.isolate_length:g} um from setup-critical cells")
    if args.dry_run:
        for line in steps.lines("timer process"):
            print(f"  {line}")
        print(f"  dry run, nothing written ({steps.total():.1f} s)")
        print_timer_steps(timer_steps)
        return 0
    _write_folder(args.out, files)
    steps.mark("writing")
    for line in steps.lines("timer process"):
        print(f"  {line}")
    print(f"  written to {args.out} ({steps.total():.1f} s)")
    print_timer_steps(timer_steps)
    return 0
