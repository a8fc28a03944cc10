"""Change list, SCANDEF, chain report and chain plan, all rendered from a chain plan."""

from __future__ import annotations

import dataclasses
import json
import re
from typing import Optional

from basilisk.extract import Connectivity
from basilisk.model import (OUTPUT, BasiliskError, Chain, ChainPlan, Lockup, Netlist,
                            ScanCell)

REPORT_FORMAT = "basilisk-chains"
PLAN_FORMAT = "basilisk-chain-plan"
VERSION = 1


# Inversion along a chain

def inversions(chain: Chain) -> tuple[list[bool], bool]:
    """Inversion of every cell's state against the bit at scan-in, and of scan-out."""
    inverted = False
    states = []
    for element in chain.elements:
        if element.kind == "cell":
            states.append(inverted)
            if element.cell.out_inverts:
                inverted = not inverted
    return states, inverted


def classes_of(chain: Chain) -> list[str]:
    seen: list[str] = []
    for cell in chain.cells:
        name = str(cell.edge_class)
        if name not in seen:
            seen.append(name)
    return seen


def partition_name(chain: Chain) -> str:
    return "__".join(name.replace(":", "_") for name in classes_of(chain))


# Chain report

def report_data(plan: ChainPlan) -> dict:
    chains = []
    for chain in plan.chains:
        states, scan_out_inverted = inversions(chain)
        elements = []
        position = 0
        for element in chain.elements:
            if element.kind == "cell":
                cell = element.cell
                elements.append({
                    "kind": "cell", "instance": cell.instance, "master": cell.master,
                    "in": cell.si_pin, "out": cell.out_pin, "clock": cell.clock,
                    "edge": cell.edge, "position": position, "inverted": states[position],
                })
                position += 1
            else:
                latch = element.lockup
                elements.append({
                    "kind": "lockup", "instance": latch.instance, "master": latch.master,
                    "in": latch.in_pin, "out": latch.out_pin, "clock": latch.clock,
                    "clock_net": latch.clock_net, "open": latch.open_phase,
                })
        chains.append({
            "name": chain.name,
            "scan_in": chain.scan_in,
            "scan_out": chain.scan_out,
            "length": chain.length,
            "scan_out_inverted": scan_out_inverted,
            "classes": classes_of(chain),
            "elements": elements,
        })
    return {
        "format": REPORT_FORMAT,
        "version": VERSION,
        "design": plan.design,
        "stage": plan.stage,
        "netlist_digest": plan.netlist_digest,
        "plan_digest": plan.plan_digest,
        "scan_enable": {"port": plan.scan_enable, "active": 1},
        "test_mode": {"port": plan.test_mode, "active": 1},
        "clocks": [{"name": name, "port": port} for name, port in sorted(plan.clocks.items())],
        "max_length": plan.max_length,
        "chains": chains,
        "clock_gates": [{"instance": g.instance, "pin": g.pin, "was": g.was, "now": g.now}
                        for g in plan.clock_gates],
        "unstitched": [{"instance": instance, "reason": reason}
                       for instance, reason in plan.unstitched],
    }


def render_report_json(plan: ChainPlan) -> str:
    return json.dumps(report_data(plan), indent=2) + "\n"


def _table(header: list[str], rows: list[list[str]]) -> list[str]:
    widths = [max(len(str(v)) for v in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(v).ljust(w) for v, w in zip(header, widths)).rstrip(),
             "  ".join("-" * w for w in widths)]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    return lines


def render_report_text(plan: ChainPlan) -> str:
    lines = [f"Scan chains of {plan.design} ({plan.stage})",
             f"netlist digest {plan.netlist_digest}",
             f"plan digest    {plan.plan_digest}",
             f"scan enable {plan.scan_enable}, test mode {plan.test_mode}, "
             f"max_length {plan.max_length}", ""]
    rows = []
    for chain in plan.chains:
        _, scan_out_inverted = inversions(chain)
        rows.append([chain.name, chain.scan_in, chain.scan_out, str(chain.length),
                     " ".join(classes_of(chain)), str(len(chain.lockups)),
                     "yes" if scan_out_inverted else "no"])
    lines += _table(["chain", "scan-in", "scan-out", "length", "classes", "lockups",
                     "scan-out inverted"], rows)
    lengths = [chain.length for chain in plan.chains]
    if lengths:
        lines += ["", f"{len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}, "
                      f"{sum(lengths)} scan cells, "
                      f"{sum(len(c.lockups) for c in plan.chains)} lockup latches"]

    rows = []
    latches = []
    for chain in plan.chains:
        states, _ = inversions(chain)
        position = 0
        for element in chain.elements:
            if element.kind == "cell":
                cell = element.cell
                rows.append([chain.name, str(position), cell.instance, str(cell.edge_class),
                             "yes" if states[position] else "no"])
                position += 1
            else:
                latch = element.lockup
                latches.append([chain.name, str(position - 1), latch.instance, latch.master,
                                latch.clock_net, latch.open_phase])
    lines += ["", "Cells in shift order", ""]
    lines += _table(["chain", "position", "instance", "class", "inverted"], rows)
    if latches:
        lines += ["", "Lockup latches", ""]
        lines += _table(["chain", "after position", "instance", "master", "clock net", "open"],
                        latches)

    if plan.clock_gates:
        lines += ["", "Clock gates tied to test mode", ""]
        lines += _table(["instance", "pin", "was", "now"],
                        [[g.instance, g.pin, g.was, g.now] for g in plan.clock_gates])
    if plan.unstitched:
        lines += ["", "Scan cells not stitched", ""]
        lines += _table(["instance", "reason"], [[i, r] for i, r in plan.unstitched])
    return "\n".join(lines) + "\n"


# Chain plan, every field kept

def plan_data(plan: ChainPlan) -> dict:
    data = {"format": PLAN_FORMAT, "version": VERSION}
    data.update(dataclasses.asdict(plan))
    data["unstitched"] = [list(entry) for entry in plan.unstitched]
    return data


def render_plan_json(plan: ChainPlan) -> str:
    return json.dumps(plan_data(plan), indent=1) + "\n"


# SCANDEF

def render_scandef(plan: ChainPlan) -> str:
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             f"DESIGN {plan.design} ;", "", f"SCANCHAINS {len(plan.chains)} ;"]
    for chain in plan.chains:
        lines.append(f"- {chain.name}")
        lines.append(f"  + PARTITION {partition_name(chain)} MAXBITS {plan.max_length}")
        lines.append(f"  + START PIN {chain.scan_in}")
        lines.append("  + ORDERED")
        for element in chain.elements:
            if element.kind == "cell":
                cell = element.cell
                lines.append(f"    {cell.instance} ( IN {cell.si_pin} ) ( OUT {cell.out_pin} )")
            else:
                latch = element.lockup
                lines.append(f"    {latch.instance} ( IN {latch.in_pin} ) "
                             f"( OUT {latch.out_pin} ) ( BITS 0 )")
        lines.append(f"  + STOP PIN {chain.scan_out} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    return "\n".join(lines) + "\n"


# Change list

_PLAIN = re.compile(r"^[A-Za-z0-9_./:-]+$")


def tcl_word(text: str) -> str:
    """Quote a name so that Tcl reads it back unchanged and substitutes nothing."""
    if _PLAIN.match(text):
        return text
    if "{" not in text and "}" not in text and "\n" not in text and not text.endswith("\\"):
        return "{" + text + "}"
    return "".join("\\" + c if c in "\\{}[]$\"; \t\n" else c for c in text)


def _point(x: float, y: float) -> str:
    return "{" + f"{x:.3f} {y:.3f}" + "}"


class _Edits:
    """Writes change-list commands and keeps a shadow of the connections they touch,
    so that every command states exactly what it expects."""

    def __init__(self, netlist: Netlist):
        self.netlist = netlist
        self.lines: list[str] = []
        self.pin_net: dict[tuple[str, str], Optional[str]] = {}
        self.net_pins: dict[str, set[tuple[str, str]]] = {}
        self.new_nets: set[str] = set()
        self.instances: dict[str, str] = {}         # new instance -> master
        self.removed: set[str] = set()
        self.emptied: list[str] = []

    # shadow
    def net_of(self, instance: str, pin: str) -> Optional[str]:
        key = (instance, pin)
        if key not in self.pin_net:
            inst = self.netlist.instances.get(instance)
            self.pin_net[key] = inst.pins.get(pin) if inst is not None else None
        return self.pin_net[key]

    def pins_of(self, net: str) -> set[tuple[str, str]]:
        if net not in self.net_pins:
            found = self.netlist.nets.get(net)
            pins = set(found.pins) if found is not None else set()
            self.net_pins[net] = {p for p in pins if self.net_of(*p) == net}
        return self.net_pins[net]

    def net_exists(self, net: str) -> bool:
        return net in self.netlist.nets or net in self.new_nets

    def fresh_net(self, stem: str) -> str:
        name = stem
        suffix = 1
        while self.net_exists(name) or name in self.netlist.instances:
            name = f"{stem}_{suffix}"
            suffix += 1
        return name

    # commands
    def emit(self, verb: str, **options):
        words = [f"basilisk::{verb}"]
        for key, value in options.items():
            words.append(f"-{key}")
            words.append(value if key in ("location", "from", "to") and value.startswith("{")
                         else tcl_word(value))
        self.lines.append(" ".join(words))

    def add_net(self, net: str):
        if self.net_exists(net):
            raise AssertionError(f"net {net} exists already")
        self.new_nets.add(net)
        self.net_pins[net] = set()
        self.emit("add_net", net=net)

    def add_inst(self, instance: str, master: str, x: float, y: float):
        if instance in self.netlist.instances or instance in self.instances:
            raise BasiliskError(f"instance {instance} already exists; the database looks "
                                f"stitched already")
        self.instances[instance] = master
        self.emit("add_inst", inst=instance, master=master, location=_point(x, y))

    def connect(self, instance: str, pin: str, net: str):
        if self.net_of(instance, pin) is not None:
            raise AssertionError(f"{instance}/{pin} is connected already")
        if not self.net_exists(net):
            raise AssertionError(f"net {net} does not exist")
        self.pins_of(net).add((instance, pin))
        self.pin_net[(instance, pin)] = net
        self.emit("connect", inst=instance, pin=pin, net=net)

    def disconnect(self, instance: str, pin: str):
        net = self.net_of(instance, pin)
        if net is None:
            raise AssertionError(f"{instance}/{pin} is not connected")
        self.pins_of(net).discard((instance, pin))
        self.pin_net[(instance, pin)] = None
        self.emptied.append(net)
        self.emit("disconnect", inst=instance, pin=pin, net=net)

    def move_pin(self, instance: str, pin: str, net: str):
        if self.net_of(instance, pin) == net:
            return
        if self.net_of(instance, pin) is not None:
            self.disconnect(instance, pin)
        self.connect(instance, pin, net)

    def remove_inst(self, instance: str):
        self.removed.add(instance)
        self.emit("remove_inst", inst=instance)

    def remove_net(self, net: str):
        self.emit("remove_net", net=net)


def _port_net(netlist: Netlist, name: str, role: str) -> str:
    port = netlist.ports.get(name)
    if port is None:
        raise BasiliskError(f"{role} port {name} does not exist")
    if port.net is None:
        raise BasiliskError(f"{role} port {name} is not on a net")
    return port.net


def _output_pin(netlist: Netlist, master_name: str) -> str:
    master = netlist.masters[master_name]
    if master.output_pin:
        return master.output_pin
    outputs = [p.name for p in master.pins.values() if p.direction == OUTPUT]
    if len(outputs) != 1:
        raise BasiliskError(f"master {master_name} has no single output pin")
    return outputs[0]


def _is_constant(netlist: Netlist, net: Optional[str]) -> bool:
    if net is None:
        return True
    found = netlist.nets.get(net)
    if found is None:
        return False
    if found.constant is not None:
        return True
    drivers = _drivers(netlist, net)
    return bool(drivers) and all(
        netlist.masters[netlist.instances[i].master].kind in ("tie_low", "tie_high")
        for i, _ in drivers)


def _drivers(netlist: Netlist, net: str) -> list[tuple[str, str]]:
    found = netlist.nets.get(net)
    if found is None:
        return []
    result = []
    for instance, pin in found.pins:
        inst = netlist.instances.get(instance)
        if inst is None:
            continue
        master = netlist.masters.get(inst.master)
        if master is not None and pin in master.pins and master.pins[pin].direction == OUTPUT:
            result.append((instance, pin))
    return result


def render_changes(plan: ChainPlan, netlist: Netlist, buffer_master: str) -> str:
    """The change list that stitches the chains of the plan into the netlist."""
    edits = _Edits(netlist)
    edits.emit("begin", design=plan.design, stage=plan.stage,
               netlist_digest=plan.netlist_digest, plan_digest=plan.plan_digest)
    scan_enable_net = _port_net(netlist, plan.scan_enable, "scan-enable")
    _port_net(netlist, plan.test_mode, "test-mode")

    # clock gates to test mode
    if plan.clock_gates:
        gate_net = _port_buffer_net(edits, netlist, plan.test_mode, "test-mode",
                                    "bsk_test_mode_buf", "bsk_test_mode", buffer_master,
                                    shared=True)
        for gate in plan.clock_gates:
            edits.move_pin(gate.instance, gate.pin, gate_net)

    for index, chain in enumerate(plan.chains):
        driver_net = _scan_in_net(edits, netlist, chain, index, buffer_master)
        position = 0
        for element in chain.elements:
            if element.kind == "lockup":
                driver_net = _hang_lockup(edits, element.lockup, driver_net)
                continue
            cell = element.cell
            _rewire_si(edits, cell, driver_net)
            _tie_scan_enable(edits, netlist, cell, scan_enable_net)
            driver_net = _output_net(edits, cell, f"bsk_scan_{index}_{position}")
            position += 1
        _drive_scan_out(edits, netlist, chain, index, driver_net, buffer_master, cell)

    _remove_orphan_ties(edits, netlist)
    edits.emit("commit")
    return "\n".join(edits.lines) + "\n"


def _rewire_si(edits: _Edits, cell: ScanCell, net: str):
    current = edits.net_of(cell.instance, cell.si_pin)
    if current == net:
        return
    if cell.dont_touch:
        raise BasiliskError(f"dont-touch cell {cell.instance} would need its {cell.si_pin} pin "
                            f"moved from {current or 'no net'} to {net}")
    edits.move_pin(cell.instance, cell.si_pin, net)


_connectivity: dict[int, Connectivity] = {}


def _buffered_from(netlist: Netlist, net: Optional[str], source: str) -> bool:
    # The flow buffers the high-fanout scan-enable net, so an SE pin may sit
    # behind a tree of buffers that starts at the port
    key = id(netlist)
    if key not in _connectivity:
        _connectivity.clear()
        _connectivity[key] = Connectivity(netlist)
    reached, inverted = _connectivity[key].through_buffers(net)
    return reached == source and not inverted


def _tie_scan_enable(edits: _Edits, netlist: Netlist, cell: ScanCell, scan_enable_net: str):
    current = edits.net_of(cell.instance, cell.se_pin)
    if current == scan_enable_net or cell.dont_touch:
        return
    if current is not None and _buffered_from(netlist, current, scan_enable_net):
        return
    if not _is_constant(netlist, current):
        raise BasiliskError(f"scan enable pin {cell.instance}/{cell.se_pin} is driven by net "
                            f"{current}, not by a constant or the scan-enable port")
    edits.move_pin(cell.instance, cell.se_pin, scan_enable_net)


def _output_net(edits: _Edits, cell: ScanCell, stem: str) -> str:
    net = edits.net_of(cell.instance, cell.out_pin)
    if net is not None:
        return net
    if cell.dont_touch:
        raise BasiliskError(f"dont-touch cell {cell.instance} has no net on {cell.out_pin}")
    net = edits.fresh_net(stem)
    edits.add_net(net)
    edits.connect(cell.instance, cell.out_pin, net)
    return net


def _hang_lockup(edits: _Edits, latch: Lockup, driver_net: str) -> str:
    edits.add_inst(latch.instance, latch.master, latch.x, latch.y)
    edits.connect(latch.instance, latch.clock_pin, latch.clock_net)
    edits.connect(latch.instance, latch.in_pin, driver_net)
    net = edits.fresh_net(f"{latch.instance}_q")
    edits.add_net(net)
    edits.connect(latch.instance, latch.out_pin, net)
    return net


def _buffer(netlist: Netlist, buffer_master: str):
    if buffer_master not in netlist.masters:
        raise BasiliskError(f"buffer master {buffer_master} is not in the Liberty")
    master = netlist.masters[buffer_master]
    if master.kind != "buffer" or not master.input_pin:
        raise BasiliskError(f"buffer master {buffer_master} is not a buffer")
    return master


def _scan_in_net(edits: _Edits, netlist: Netlist, chain: Chain, index: int,
                 buffer_master: str) -> str:
    return _port_buffer_net(edits, netlist, chain.scan_in, "scan-in", f"bsk_scan_in_buf_{index}",
                            f"bsk_scan_in_{index}", buffer_master)


def _port_buffer_net(edits: _Edits, netlist: Netlist, port_name: str, role: str,
                     buffer_name: str, net_stem: str, buffer_master: str,
                     shared: bool = False) -> str:
    """The net behind an input port's buffer, made if need be.

    Every port that switches gets a buffer, as the flow's port buffering gives
    the functional ones, so no new load hangs on the port net itself. The
    flow buffers ports before the stitch, when the scan-in and test-mode ports
    still have no load. A shared port (test mode) that already drives logic
    without a buffer takes the new loads on its own net."""
    port_net = _port_net(netlist, port_name, role)
    drivers = _drivers(netlist, port_net)
    loads = [p for p in netlist.nets[port_net].pins if p not in drivers]
    if len(loads) == 1:
        instance, pin = loads[0]
        master = netlist.masters[netlist.instances[instance].master]
        if master.kind == "buffer" and pin == master.input_pin:
            out = edits.net_of(instance, master.output_pin)
            if out is not None:
                return out
    if loads and shared:
        return port_net
    if loads:
        names = ", ".join(f"{i}/{p}" for i, p in loads)
        raise BasiliskError(f"{role} port {port_name} already drives {names}")
    master = _buffer(netlist, buffer_master)
    port = netlist.ports[port_name]
    x, y = _inside_core(netlist, port.x - master.width / 2, port.y - master.height / 2,
                        master.width, master.height)
    net = edits.fresh_net(net_stem)
    edits.add_net(net)
    edits.add_inst(buffer_name, buffer_master, x, y)
    edits.connect(buffer_name, master.input_pin, port_net)
    edits.connect(buffer_name, _output_pin(netlist, buffer_master), net)
    return net


def _drive_scan_out(edits: _Edits, netlist: Netlist, chain: Chain, index: int,
                    driver_net: str, buffer_master: str, last: ScanCell):
    port_net = _port_net(netlist, chain.scan_out, "scan-out")
    if driver_net == port_net:
        return
    drivers = _drivers(netlist, port_net)
    loads = [p for p in netlist.nets[port_net].pins if p not in drivers]
    if loads or len(netlist.nets[port_net].ports) > 1:
        names = ", ".join([f"{i}/{p}" for i, p in loads]
                          + [p for p in netlist.nets[port_net].ports if p != chain.scan_out])
        raise BasiliskError(f"scan-out port {chain.scan_out} shares net {port_net} with {names}")

    # a buffer from a constant: its input moves to the chain
    if len(drivers) == 1:
        instance, _ = drivers[0]
        master = netlist.masters[netlist.instances[instance].master]
        if master.kind == "buffer" and master.input_pin:
            source = edits.net_of(instance, master.input_pin)
            if not _is_constant(netlist, source):
                raise BasiliskError(f"scan-out port {chain.scan_out} is driven by buffer "
                                    f"{instance} from net {source}, not from a constant")
            if netlist.instances[instance].dont_touch:
                raise BasiliskError(f"scan-out port {chain.scan_out} is driven by "
                                    f"dont-touch buffer {instance}")
            edits.move_pin(instance, master.input_pin, driver_net)
            return

    for instance, pin in drivers:
        kind = netlist.masters[netlist.instances[instance].master].kind
        if kind not in ("tie_low", "tie_high"):
            raise BasiliskError(f"scan-out port {chain.scan_out} is driven by {instance}/{pin}, "
                                f"not by a constant")
    for instance, pin in drivers:
        edits.disconnect(instance, pin)
        inst = netlist.instances[instance]
        if not inst.dont_touch and all(edits.net_of(instance, p) is None for p in inst.pins):
            edits.remove_inst(instance)

    # Beside the last cell, so that the wire to the port hangs on the buffer
    # and not on the cell's functional output net
    master = _buffer(netlist, buffer_master)
    name = f"bsk_scan_out_{index}"
    x, y = _inside_core(netlist, last.x - master.width / 2, last.y - master.height / 2,
                        master.width, master.height)
    edits.add_inst(name, buffer_master, x, y)
    edits.connect(name, master.input_pin, driver_net)
    edits.connect(name, _output_pin(netlist, buffer_master), port_net)


def _inside_core(netlist: Netlist, x: float, y: float, width: float, height: float):
    core = netlist.core or netlist.die
    if core is not None:
        x = min(max(x, core.x0), max(core.x0, core.x1 - width))
        y = min(max(y, core.y0), max(core.y0, core.y1 - height))
    return round(x, 3), round(y, 3)


def _remove_orphan_ties(edits: _Edits, netlist: Netlist):
    # A tie cell whose every load moved to a port net is taken out with its net,
    # so that no floating constant driver stays behind.
    for net in dict.fromkeys(edits.emptied):
        pins = edits.pins_of(net)
        found = netlist.nets.get(net)
        if found is None or found.ports or len(pins) != 1:
            continue
        instance, pin = next(iter(pins))
        inst = netlist.instances.get(instance)
        if inst is None or inst.dont_touch or instance in edits.removed:
            continue
        master = netlist.masters.get(inst.master)
        if master is None or master.kind not in ("tie_low", "tie_high"):
            continue
        if any(edits.net_of(instance, other) is not None for other in inst.pins if other != pin):
            continue
        edits.disconnect(instance, pin)
        edits.remove_inst(instance)
        edits.remove_net(net)


ISOLATION_PREFIX = "bsk_iso"


def render_reorder_changes(plan: ChainPlan, netlist: Netlist, isolate: frozenset = frozenset(),
                           buffer_master: Optional[str] = None) -> tuple[str, int, int]:
    """The change list that puts a reordered plan into the netlist it was planned on.

    Every SI pin that its chain predecessor does not already reach through
    buffers moves onto the predecessor's output net. A pair (driver, receiver)
    in isolate gets a buffer of its own beside the driver instead, unless a
    buffer already stands between them. A buffer or inverter left without a
    load is taken out with its output net, and so is the one before it.
    Returns the list, the SI pins moved and the cells removed."""
    edits = _Edits(netlist)
    edits.emit("begin", design=plan.design, stage=plan.stage,
               netlist_digest=plan.netlist_digest, plan_digest=plan.plan_digest)
    connectivity = Connectivity(netlist)
    moved = 0
    isolated = 0
    left: list[str] = []
    for chain in plan.chains:
        driver_net = None
        driver = None
        for element in chain.elements:
            if element.kind == "lockup":
                latch = element.lockup
                driver_net = edits.net_of(latch.instance, latch.out_pin)
                driver = None
                continue
            cell = element.cell
            current = edits.net_of(cell.instance, cell.si_pin)
            if driver_net is not None:
                root, inverted = connectivity.through_buffers(current, inverters=True)
                behind_buffer = root == driver_net and not inverted and current != driver_net
                if driver is not None and (driver.instance, cell.instance) in isolate and not behind_buffer:
                    net = _isolate_hop(edits, netlist, driver, cell, driver_net, buffer_master, isolated)
                    isolated += 1
                    moved += 1
                    if current is not None and current != driver_net:
                        left.append(current)
                elif root != driver_net or inverted:
                    _rewire_si(edits, cell, driver_net)
                    moved += 1
                    if current is not None:
                        left.append(current)
            driver_net = edits.net_of(cell.instance, cell.out_pin)
            driver = cell
            if driver_net is None:
                raise BasiliskError(f"scan cell {cell.instance} has no net on {cell.out_pin}")
    removed = _remove_unloaded(edits, netlist, left)
    edits.emit("commit")
    return "\n".join(edits.lines) + "\n", moved, removed


def _isolate_hop(edits: _Edits, netlist: Netlist, driver: ScanCell, cell: ScanCell, driver_net: str,
                 buffer_master: Optional[str], number: int) -> str:
    # The buffer stands on the driver's own site, and the flow's detailed placement legalizes it
    if buffer_master is None:
        raise AssertionError("a hop to isolate needs a buffer master")
    master = _buffer(netlist, buffer_master)
    name = f"{ISOLATION_PREFIX}_{number}"
    net = edits.fresh_net(f"{name}_y")
    edits.add_net(net)
    edits.add_inst(name, buffer_master, driver.x - master.width / 2, driver.y - master.height / 2)
    edits.connect(name, master.input_pin, driver_net)
    edits.connect(name, _output_pin(netlist, buffer_master), net)
    _rewire_si(edits, cell, net)
    return net


def _remove_unloaded(edits: _Edits, netlist: Netlist, nets: list[str]) -> int:
    removed = 0
    queue = list(dict.fromkeys(nets))
    while queue:
        net = queue.pop(0)
        found = netlist.nets.get(net)
        if found is None or found.ports or found.constant is not None:
            continue
        pins = edits.pins_of(net)
        drivers = [(i, p) for i, p in pins
                   if netlist.masters[edits.instances.get(i) or netlist.instances[i].master].pins[p].direction
                   == OUTPUT]
        if len(drivers) != 1 or len(pins) != 1:
            continue
        instance, pin = drivers[0]
        inst = netlist.instances[instance]
        master = netlist.masters[inst.master]
        if (master.kind not in ("buffer", "inverter") or pin != master.output_pin or inst.dont_touch
                or instance in edits.removed):
            continue
        source = edits.net_of(instance, master.input_pin)
        for other in inst.pins:
            if edits.net_of(instance, other) is not None:
                edits.disconnect(instance, other)
        edits.remove_inst(instance)
        edits.remove_net(net)
        removed += 1
        if source is not None:
            queue.append(source)
    return removed


def render_all(plan: ChainPlan, netlist: Netlist, buffer_master: str) -> dict[str, str]:
    """The five output files by name. Everything is rendered before anything is
    written, so a bad input stops the command with no file written."""
    return {
        "changes.tcl": render_changes(plan, netlist, buffer_master),
        "chains.scandef": render_scandef(plan),
        "chains.json": render_report_json(plan),
        "chains.txt": render_report_text(plan),
        "plan.json": render_plan_json(plan),
    }
