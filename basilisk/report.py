"""Reading a chain report (chains.json) or a chain plan (plan.json) back into a ChainPlan."""

from __future__ import annotations

import json
from typing import Any

from basilisk.model import (FALL, RISE, BasiliskError, Chain, ChainElement, ChainPlan,
                            ClockGateChange, Lockup, ScanCell)
from basilisk.outputs import PLAN_FORMAT, REPORT_FORMAT, VERSION


def read_chains(path: str) -> ChainPlan:
    """A chain plan from either file; the format field tells them apart."""
    try:
        with open(path, encoding="utf-8") as handle:
            data = json.load(handle)
    except FileNotFoundError:
        raise BasiliskError(f"chain file {path} does not exist") from None
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise BasiliskError(f"chain file {path} is not readable JSON: {error}") from None
    if not isinstance(data, dict):
        raise BasiliskError(f"chain file {path} does not hold a JSON object")
    kind = data.get("format")
    if kind == REPORT_FORMAT:
        return chains_from_report(data, path)
    if kind == PLAN_FORMAT:
        return chains_from_plan(data, path)
    raise BasiliskError(f"chain file {path} has format {kind!r}, expected "
                        f"{REPORT_FORMAT!r} or {PLAN_FORMAT!r}")


class _Reader:
    def __init__(self, path: str):
        self.path = path

    def fail(self, where: str, message: str):
        raise BasiliskError(f"chain file {self.path}: {where}: {message}")

    def field(self, data: dict, key: str, kind, where: str) -> Any:
        if not isinstance(data, dict):
            self.fail(where, "is not an object")
        if key not in data:
            self.fail(where, f"has no {key!r}")
        value = data[key]
        kinds = kind if isinstance(kind, tuple) else (kind,)
        if not isinstance(value, kinds) or (isinstance(value, bool) and bool not in kinds):
            self.fail(where, f"{key!r} is {value!r}, not {kinds[0].__name__}")
        return value

    def known(self, data: dict, keys: set[str], where: str):
        unknown = sorted(set(data) - keys)
        if unknown:
            self.fail(where, f"unknown keys {', '.join(unknown)}")

    def version(self, data: dict):
        version = self.field(data, "version", int, "top level")
        if version != VERSION:
            self.fail("top level", f"version {version} is not supported (expected {VERSION})")


# chains.json

_REPORT_KEYS = {"format", "version", "design", "stage", "netlist_digest", "plan_digest",
                "scan_enable", "test_mode", "clocks", "max_length", "chains", "clock_gates",
                "unstitched"}
_CHAIN_KEYS = {"name", "scan_in", "scan_out", "length", "scan_out_inverted", "classes",
               "elements"}
_CELL_KEYS = {"kind", "instance", "master", "in", "out", "clock", "edge", "position", "inverted"}
_LOCKUP_KEYS = {"kind", "instance", "master", "in", "out", "clock", "clock_net", "open"}


def chains_from_report(data: dict, path: str = "chains.json") -> ChainPlan:
    """The report holds no placement, clock pins or nets of the cells; those fields
    come back empty. Output inversions are recovered from the cells' inversions."""
    reader = _Reader(path)
    reader.known(data, _REPORT_KEYS, "top level")
    reader.version(data)
    top = "top level"
    ports = {}
    for key in ("scan_enable", "test_mode"):
        entry = reader.field(data, key, dict, top)
        reader.known(entry, {"port", "active"}, key)
        ports[key] = reader.field(entry, "port", str, key)
        if reader.field(entry, "active", int, key) != 1:
            reader.fail(key, "only active-high ports are supported")
    clocks = {}
    for k, entry in enumerate(reader.field(data, "clocks", list, top)):
        where = f"clocks[{k}]"
        reader.known(entry, {"name", "port"}, where)
        clocks[reader.field(entry, "name", str, where)] = reader.field(entry, "port", str, where)

    plan = ChainPlan(
        design=reader.field(data, "design", str, top),
        stage=reader.field(data, "stage", str, top),
        netlist_digest=reader.field(data, "netlist_digest", str, top),
        plan_digest=reader.field(data, "plan_digest", str, top),
        scan_enable=ports["scan_enable"],
        test_mode=ports["test_mode"],
        max_length=reader.field(data, "max_length", int, top),
        clocks=clocks,
    )

    names = set()
    for k, entry in enumerate(reader.field(data, "chains", list, top)):
        chain = _report_chain(reader, entry, f"chains[{k}]")
        if chain.name in names:
            reader.fail(f"chains[{k}]", f"chain name {chain.name} appears twice")
        names.add(chain.name)
        plan.chains.append(chain)

    for k, entry in enumerate(reader.field(data, "clock_gates", list, top)):
        where = f"clock_gates[{k}]"
        reader.known(entry, {"instance", "pin", "was", "now"}, where)
        plan.clock_gates.append(ClockGateChange(*(reader.field(entry, key, str, where)
                                                  for key in ("instance", "pin", "was", "now"))))
    for k, entry in enumerate(reader.field(data, "unstitched", list, top)):
        where = f"unstitched[{k}]"
        reader.known(entry, {"instance", "reason"}, where)
        plan.unstitched.append((reader.field(entry, "instance", str, where),
                                reader.field(entry, "reason", str, where)))
    return plan


def _report_chain(reader: _Reader, data: dict, where: str) -> Chain:
    reader.known(data, _CHAIN_KEYS, where)
    name = reader.field(data, "name", str, where)
    chain = Chain(name=name, scan_in=reader.field(data, "scan_in", str, where),
                  scan_out=reader.field(data, "scan_out", str, where))
    length = reader.field(data, "length", int, where)
    scan_out_inverted = reader.field(data, "scan_out_inverted", bool, where)
    classes = reader.field(data, "classes", list, where)

    cells: list[tuple[ScanCell, bool]] = []
    for k, entry in enumerate(reader.field(data, "elements", list, where)):
        place = f"{where}.elements[{k}]"
        kind = reader.field(entry, "kind", str, place)
        if kind == "cell":
            reader.known(entry, _CELL_KEYS, place)
            edge = reader.field(entry, "edge", str, place)
            if edge not in (RISE, FALL):
                reader.fail(place, f"edge {edge!r} is neither rise nor fall")
            position = reader.field(entry, "position", int, place)
            if position != len(cells):
                reader.fail(place, f"position {position} where {len(cells)} was expected")
            cell = ScanCell(
                instance=reader.field(entry, "instance", str, place),
                master=reader.field(entry, "master", str, place),
                si_pin=reader.field(entry, "in", str, place), se_pin="",
                out_pin=reader.field(entry, "out", str, place), out_inverts=False,
                clock_pin="", clock_net="", clock=reader.field(entry, "clock", str, place),
                edge=edge, clock_net_inverted=False, gate=None, x=0.0, y=0.0)
            cells.append((cell, reader.field(entry, "inverted", bool, place)))
            chain.elements.append(ChainElement("cell", cell=cell))
        elif kind == "lockup":
            reader.known(entry, _LOCKUP_KEYS, place)
            phase = reader.field(entry, "open", str, place)
            if phase not in ("high", "low"):
                reader.fail(place, f"open {phase!r} is neither high nor low")
            latch = Lockup(
                instance=reader.field(entry, "instance", str, place),
                master=reader.field(entry, "master", str, place),
                in_pin=reader.field(entry, "in", str, place),
                out_pin=reader.field(entry, "out", str, place), clock_pin="",
                clock=reader.field(entry, "clock", str, place),
                clock_net=reader.field(entry, "clock_net", str, place),
                open_phase=phase, x=0.0, y=0.0)
            chain.elements.append(ChainElement("lockup", lockup=latch))
        else:
            reader.fail(place, f"kind {kind!r} is neither cell nor lockup")

    if length != len(cells):
        reader.fail(where, f"length {length} but {len(cells)} cells")
    if not cells:
        reader.fail(where, "holds no scan cell")
    if cells[0][1]:
        reader.fail(where, "the first cell is marked inverted")
    # the first cell's state is the scan-in bit, so each output's inversion is
    # the change of inversion from one cell to the next
    for (cell, inverted), (_, following) in zip(cells, cells[1:]):
        cell.out_inverts = inverted != following
    cells[-1][0].out_inverts = cells[-1][1] != scan_out_inverted

    expected = []
    for cell, _ in cells:
        if str(cell.edge_class) not in expected:
            expected.append(str(cell.edge_class))
    if classes != expected:
        reader.fail(where, f"classes {classes} do not match the cells ({expected})")
    return chain


# plan.json

def chains_from_plan(data: dict, path: str = "plan.json") -> ChainPlan:
    reader = _Reader(path)
    reader.version(data)
    top = "top level"
    try:
        chains = []
        for k, entry in enumerate(reader.field(data, "chains", list, top)):
            where = f"chains[{k}]"
            elements = []
            for j, element in enumerate(reader.field(entry, "elements", list, where)):
                place = f"{where}.elements[{j}]"
                kind = reader.field(element, "kind", str, place)
                if kind == "cell":
                    elements.append(ChainElement("cell", cell=ScanCell(
                        **reader.field(element, "cell", dict, place))))
                elif kind == "lockup":
                    elements.append(ChainElement("lockup", lockup=Lockup(
                        **reader.field(element, "lockup", dict, place))))
                else:
                    reader.fail(place, f"kind {kind!r} is neither cell nor lockup")
            chains.append(Chain(name=reader.field(entry, "name", str, where),
                                scan_in=reader.field(entry, "scan_in", str, where),
                                scan_out=reader.field(entry, "scan_out", str, where),
                                elements=elements))
        plan = ChainPlan(
            design=reader.field(data, "design", str, top),
            stage=reader.field(data, "stage", str, top),
            netlist_digest=reader.field(data, "netlist_digest", str, top),
            plan_digest=reader.field(data, "plan_digest", str, top),
            scan_enable=reader.field(data, "scan_enable", str, top),
            test_mode=reader.field(data, "test_mode", str, top),
            max_length=reader.field(data, "max_length", int, top),
            clocks=dict(reader.field(data, "clocks", dict, top)),
            chains=chains,
            clock_gates=[ClockGateChange(**g) for g in reader.field(data, "clock_gates", list, top)],
            unstitched=[(i, r) for i, r in reader.field(data, "unstitched", list, top)],
        )
    except TypeError as error:
        raise BasiliskError(f"chain file {path}: {error}") from None
    return plan
