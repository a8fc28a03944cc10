"""Connections of dont-touch cells, before stitching and in a later netlist."""

from __future__ import annotations

from dataclasses import dataclass
from typing import Optional

from basilisk import plan as plans
from basilisk.extract import Connectivity
from basilisk.model import INPUT, OUTPUT, BasiliskError, Netlist, TestPlan
from basilisk.trace import plain


def dont_touch_cells(plan: TestPlan, netlist: Netlist) -> dict[str, str]:
    """The plan's [[dont_touch]] cells and the instances flagged dont-touch, with their reasons."""
    cells = plans.dont_touch_reasons(plan, netlist)
    for name, instance in netlist.instances.items():
        if instance.dont_touch:
            cells.setdefault(name, "dont-touch in the database")
    return cells


class _View:
    """Sources and loads of pins in one netlist, followed through buffers and inverters."""

    def __init__(self, netlist: Netlist):
        self.netlist = netlist
        self.connectivity = Connectivity(netlist)
        self.by_plain = {plain(name): name for name in netlist.instances}

    def instance(self, name: str):
        found = self.by_plain.get(plain(name))
        return self.netlist.instances[found] if found is not None else None

    def constant(self, net: str) -> Optional[int]:
        found = self.netlist.nets.get(net)
        if found is not None and found.constant is not None:
            return found.constant
        driver = self.connectivity.driver(net)
        if driver is not None and driver[0] is not None:
            kind = self.connectivity.master(driver[0]).kind
            if kind in ("tie_low", "tie_high"):
                return int(kind == "tie_high")
        return None

    def source(self, net: Optional[str]) -> str:
        """What drives a net once buffers and inverters are passed: a cell pin, a port or a constant."""
        if net is None:
            return "unconnected"
        root, inverted = self.connectivity.through_buffers(net, inverters=True)
        value = self.constant(root)
        if value is not None:
            return f"constant {value ^ inverted}"
        drivers = self.connectivity.drivers.get(root, [])
        if len(drivers) != 1:
            return f"{len(drivers)} drivers"
        instance, pin = drivers[0]
        where = f"port {plain(pin)}" if instance is None else f"{plain(instance)}/{pin}"
        return where + (" inverted" if inverted else "")

    def direct_driver(self, net: Optional[str]) -> str:
        if net is None:
            return "nothing"
        drivers = self.connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return f"{len(drivers)} drivers"
        instance, pin = drivers[0]
        return f"port {plain(pin)}" if instance is None else f"{plain(instance)}/{pin}"

    def reached(self, net: Optional[str]) -> set[str]:
        """Every load that a net reaches through buffers and inverters, with its inversion."""
        found = set()
        stack = [(net, False)] if net is not None else []
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.connectivity.loads.get(current, []):
                suffix = " inverted" if inverted else ""
                if instance is None:
                    found.add(f"port {plain(pin)}{suffix}")
                    continue
                master = self.connectivity.master(instance)
                if master.kind in ("buffer", "inverter") and pin == master.input_pin:
                    out = self.netlist.instances[instance].pins.get(master.output_pin)
                    if out is not None:
                        stack.append((out, inverted != (master.kind == "inverter")))
                        continue
                found.add(f"{plain(instance)}/{pin}{suffix}")
        return found


@dataclass
class CellResult:
    name: str
    reason: str
    pins: int = 0
    scan_net: Optional[str] = None      # the SI net kept from a scan cell, if any
    resized: Optional[str] = None       # "MASTER to MASTER" when the repair resized the cell

    def line(self) -> str:
        text = f"dont-touch {plain(self.name)}: {self.pins} pins unchanged"
        if self.scan_net is not None:
            text += f", SI kept on net {plain(self.scan_net)}"
        if self.resized is not None:
            text += f", resized from {self.resized}"
        return text


def compare(before: Netlist, after: Netlist, cells: dict[str, str]) -> tuple[list[CellResult], list[str]]:
    """Hold every connection of the dont-touch cells to what it was before stitching.

    An input pin must have the same source once buffers and inverters are
    passed on both sides (the same cell and pin, port or constant, with the
    same inversion), so the clock tree and repair buffers may come in between.
    An output pin must still reach every load it reached before, in the same
    way, and may reach more. An SI pin that a scan cell's output drove
    directly must stay on the same net with the same driver and no cell
    between them. A pin left open stays open."""
    old = _View(before)
    new = _View(after)
    results = []
    found = []
    for name in sorted(cells, key=lambda n: plans.natural_key(plain(n))):
        result = CellResult(name, cells[name])
        results.append(result)
        was = before.instances[name]
        now = new.instance(name)
        if now is None:
            found.append(f"dont-touch {plain(name)} is not in the netlist after stitching")
            continue
        master = before.masters[was.master]
        if now.master != was.master:
            result.resized = f"{was.master} to {now.master}"
            if set(after.masters[now.master].pins) != set(master.pins):
                found.append(f"dont-touch {plain(name)} became a {now.master}, whose pins differ from "
                             f"its {was.master}")
                continue
        for pin, master_pin in sorted(master.pins.items()):
            net_before = was.pins.get(pin)
            net_after = now.pins.get(pin)
            label = f"dont-touch {plain(name)}/{pin}"
            if net_before is None or net_after is None:
                if (net_before is None) != (net_after is None):
                    found.append(f"{label} was {'open' if net_before is None else 'on net ' + plain(net_before)}"
                                 f" and is {'open' if net_after is None else 'on net ' + plain(net_after)}")
                else:
                    result.pins += 1
                continue
            if master_pin.direction == INPUT:
                if pin == master.scan_in_pin and _from_scan_cell(old, net_before):
                    driver = old.direct_driver(net_before)
                    if plain(net_after) != plain(net_before) or new.direct_driver(net_after) != driver:
                        found.append(f"{label} was on net {plain(net_before)} driven by {driver}; it is "
                                     f"on net {plain(net_after)} driven by {new.direct_driver(net_after)}")
                        continue
                    result.scan_net = net_before
                source_before = old.source(net_before)
                source_after = new.source(net_after)
                if source_before != source_after:
                    found.append(f"{label} was driven from {source_before} and is driven from {source_after}")
                    continue
            elif master_pin.direction == OUTPUT:
                lost = old.reached(net_before) - new.reached(net_after)
                if lost:
                    listed = ", ".join(sorted(lost)[:4]) + (" ..." if len(lost) > 4 else "")
                    found.append(f"{label} no longer reaches {len(lost)} of its loads: {listed}")
                    continue
            else:
                if plain(net_before) != plain(net_after):
                    found.append(f"{label} was on net {plain(net_before)} and is on net {plain(net_after)}")
                    continue
            result.pins += 1
    return results, found


def _from_scan_cell(view: _View, net: str) -> bool:
    driver = view.connectivity.driver(net)
    if driver is None or driver[0] is None:
        return False
    master = view.connectivity.master(driver[0])
    return master.kind == "flop" and bool(master.scan_in_pin) and driver[1] == master.output_pin


def read_before(path: str, masters) -> Netlist:
    """The netlist before stitching, from a database (.odb) or a Verilog file."""
    if path.endswith(".odb"):
        from basilisk import odbread
        return odbread.read_block(odbread.open_database(path), masters=masters)
    from basilisk.verilog import read_verilog
    return read_verilog(path, masters)


def require_cells(cells: dict[str, str], source: str) -> None:
    if not cells:
        raise BasiliskError(f"no dont-touch cell in the test plan or in {source}, so there is nothing to compare")
