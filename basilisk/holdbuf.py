"""basilisk count-hold-buffers: buffers added on scan paths after stitching."""

from __future__ import annotations

import argparse
import fnmatch
import json
import os
import re
import tempfile
from dataclasses import dataclass, field
from typing import Optional

from basilisk.model import INPUT, OUTPUT, BasiliskError, CheckFailed, Netlist

HELP = """\
Counts the buffers and delay cells on scan paths that were added after
stitching. The walk starts at every chained SI pin, every lockup latch D pin
and every scan-out port, and goes back through buffers. A buffer counts when
it is not in the stitched netlist (--since) and its whole fanout reaches only
scan inputs or other such buffers. A buffer that drives a scan-out port
directly is never counted, and buffers of the stitched netlist are passed
through without being counted.

The chained pins come from --chains (chains.json) or --scandef. Without
either, they come from the structure: every SI pin of a scan flop that sits
on a net other than a constant is chained, the scan-out ports are the output
ports that match --scan-out (a glob such as 'scan_out*'), and the D pin of a
latch whose output reaches a chained SI pin through buffers and inverters is
a lockup input. Chains are then named by their scan-out port.

The count may not exceed the hold buffers that the repair inserted: the
larger of the sum that the repair logs report ("Inserted N hold buffers.")
and the number of buffers and delay cells of the final netlist that the
stitched netlist lacks and whose names start with "hold", the name that
OpenROAD's hold repair gives them. OpenROAD 26Q2's closing line reports only
the repair's last pass, so the logs alone can fall short. Every --repair-log
must hold at least one hold repair line ("Inserted N hold buffers." or "No
hold violations found.").

The reorder's isolation buffers (names starting with "bsk_iso") stand on scan
paths and are counted like any other buffer there, so the bound adds them.
"""

_INSERTED = re.compile(r"Inserted (\d+) hold buffers\.")
# The instance-name prefix of the buffers that OpenROAD's repair_timing -hold inserts
HOLD_REPAIR_PREFIX = "hold"
_NONE_FOUND = re.compile(r"No hold violations found\.")


@dataclass
class ScanInputs:
    """Where scan data enters storage or leaves the block."""
    source: str                                         # chains, scandef or structure
    pins: dict[tuple[str, str], str] = field(default_factory=dict)    # (instance, pin) -> chain
    ports: dict[str, str] = field(default_factory=dict)                # scan-out port -> chain
    order: list[tuple[str, object]] = field(default_factory=list)     # walk order: (chain, pin or port)


def add_arguments(parser) -> None:
    parser.description = HELP
    parser.formatter_class = argparse.RawDescriptionHelpFormatter
    parser.add_argument("--netlist", help="final Verilog netlist (with --liberty)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file, repeated")
    parser.add_argument("--db", help="final database, instead of --netlist")
    parser.add_argument("--since", required=True,
                        help="stitched Verilog netlist; its cells are never counted")
    parser.add_argument("--chains", help="chain report (chains.json) naming the chained pins")
    parser.add_argument("--scandef", help="SCANDEF naming the chained pins")
    parser.add_argument("--scan-out", dest="scan_out",
                        help="glob of the scan-out ports when neither --chains nor --scandef "
                             "is given")
    parser.add_argument("--repair-log", dest="repair_logs", action="append", default=[],
                        help="log of a hold repair step, repeated")
    parser.add_argument("--out", help="JSON report")


# Reading the inputs

def load_masters(paths: list[str]):
    from basilisk.liberty import read_liberty
    if not paths:
        raise BasiliskError("--liberty is needed to read a Verilog netlist")
    return read_liberty(paths)


def load_design(args) -> tuple[Netlist, Netlist]:
    """The final netlist and the stitched one."""
    from basilisk.verilog import read_verilog
    if bool(args.netlist) == bool(args.db):
        raise BasiliskError("give exactly one of --netlist and --db")
    if args.netlist:
        masters = load_masters(args.liberty)
        final = read_verilog(args.netlist, masters)
    else:
        from basilisk import odbread
        masters = load_masters(args.liberty) if args.liberty else {}
        final = odbread.read_block(odbread.open_database(args.db), masters=masters)
        masters = final.masters
    stitched = read_verilog(args.since, masters, final.design)
    return final, stitched


def repair_total(paths: list[str]) -> tuple[int, list[dict]]:
    if not paths:
        raise BasiliskError("no --repair-log given; the count is checked against the hold repair logs")
    total = 0
    logs = []
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as stream:
                text = stream.read()
        except OSError as problem:
            raise BasiliskError(f"cannot read repair log {path}: {problem.strerror}") from None
        inserted = [int(match.group(1)) for match in _INSERTED.finditer(text)]
        clean = len(_NONE_FOUND.findall(text))
        if not inserted and not clean:
            raise BasiliskError(f"repair log {path} has no hold repair line "
                                "('Inserted N hold buffers.' or 'No hold violations found.')")
        total += sum(inserted)
        logs.append({"path": path, "inserted": sum(inserted),
                     "repair_lines": len(inserted) + clean})
    return total, logs


def repair_cells(final: Netlist, stitched: Netlist) -> int:
    """Buffers and delay cells that the hold repair added after stitching, by their names."""
    return sum(1 for name, instance in final.instances.items()
               if name.startswith(HOLD_REPAIR_PREFIX) and name not in stitched.instances
               and final.masters[instance.master].kind == "buffer")


def isolation_cells(final: Netlist, stitched: Netlist) -> int:
    """Buffers that the reorder put beside setup-critical cells on their long scan hops."""
    from basilisk.outputs import ISOLATION_PREFIX

    return sum(1 for name, instance in final.instances.items()
               if name.startswith(ISOLATION_PREFIX) and name not in stitched.instances
               and final.masters[instance.master].kind == "buffer")


def scan_inputs_from_chains(path: str, netlist: Netlist) -> ScanInputs:
    from basilisk.report import read_chains
    plan = read_chains(path)
    inputs = ScanInputs("chains")
    for chain in plan.chains:
        for element in chain.elements:
            if element.kind == "cell":
                key = (element.cell.instance, element.cell.si_pin)
            else:
                key = (element.lockup.instance, element.lockup.in_pin)
            inputs.pins[key] = chain.name
            inputs.order.append((chain.name, key))
        inputs.ports[chain.scan_out] = chain.name
        inputs.order.append((chain.name, chain.scan_out))
    _check_inputs_exist(inputs, netlist, path)
    return inputs


def scan_inputs_from_scandef(path: str, netlist: Netlist) -> ScanInputs:
    from basilisk.scandef import read_scandef
    scandef = read_scandef(path)
    inputs = ScanInputs("scandef")
    for chain in scandef.chains:
        for element in chain.elements:
            key = (element.instance, element.in_pin)
            inputs.pins[key] = chain.name
            inputs.order.append((chain.name, key))
        inputs.ports[chain.stop_pin] = chain.name
        inputs.order.append((chain.name, chain.stop_pin))
    _check_inputs_exist(inputs, netlist, path)
    return inputs


def _check_inputs_exist(inputs: ScanInputs, netlist: Netlist, path: str) -> None:
    for instance, pin in inputs.pins:
        found = netlist.instances.get(instance)
        if found is None:
            raise BasiliskError(f"{path}: instance {instance} is not in the final netlist")
        if pin not in found.pins:
            raise BasiliskError(f"{path}: {instance} ({found.master}) has no pin {pin}")
    for port in inputs.ports:
        if port not in netlist.ports or netlist.ports[port].direction != OUTPUT:
            raise BasiliskError(f"{path}: scan-out port {port} is not an output of the final netlist")


def scan_inputs_from_structure(netlist: Netlist, pattern: Optional[str]) -> ScanInputs:
    if not pattern:
        raise BasiliskError("without --chains or --scandef, --scan-out must give the "
                            "scan-out ports as a glob, for example 'scan_out*'")
    graph = _Graph(netlist)
    inputs = ScanInputs("structure")
    ports = sorted(name for name, port in netlist.ports.items()
                   if port.direction == OUTPUT and fnmatch.fnmatchcase(name, pattern))
    if not ports:
        raise BasiliskError(f"no output port matches --scan-out {pattern!r}")

    chained: set[tuple[str, str]] = set()
    for name, instance in netlist.instances.items():
        master = netlist.masters[instance.master]
        pin = master.scan_in_pin
        if master.kind != "flop" or not pin or not master.scan_enable_pin:
            continue
        net = instance.pins.get(pin)
        if net is None or graph.constant(net) is not None:
            continue
        chained.add((name, pin))

    # lockups: latches whose output reaches a chained SI through buffers and inverters
    lockups: set[tuple[str, str]] = set()
    for name, instance in netlist.instances.items():
        master = netlist.masters[instance.master]
        if master.kind != "latch" or not master.output_pin or not master.data_pin:
            continue
        out = instance.pins.get(master.output_pin)
        if out is not None and graph.reaches(out, chained):
            lockups.add((name, master.data_pin))

    # name each chain by its scan-out port, walking back through the storage
    scan_pins = chained | lockups
    for port in ports:
        inputs.ports[port] = port
        inputs.order.append((port, port))
        net = netlist.ports[port].net
        seen = set()
        while net is not None:
            driver = graph.storage_driver(net)
            if driver is None or driver in seen:
                break
            seen.add(driver)
            master = netlist.masters[netlist.instances[driver].master]
            pin = master.scan_in_pin if master.kind == "flop" else master.data_pin
            if (driver, pin) not in scan_pins:
                break
            inputs.pins[(driver, pin)] = port
            inputs.order.append((port, (driver, pin)))
            net = netlist.instances[driver].pins.get(pin)
    for key in sorted(scan_pins):
        if key not in inputs.pins:
            inputs.pins[key] = "unassigned"
            inputs.order.append(("unassigned", key))
    return inputs


# Netlist queries

class _Graph:
    def __init__(self, netlist: Netlist):
        self.netlist = netlist
        self.drivers: dict[str, tuple[str, str]] = {}
        self.loads: dict[str, list[tuple[str, str]]] = {}
        for name, instance in netlist.instances.items():
            master = netlist.masters[instance.master]
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                master_pin = master.pins.get(pin)
                if master_pin is not None and master_pin.direction == OUTPUT:
                    self.drivers[net] = (name, pin)
                elif master_pin is not None and master_pin.direction == INPUT:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, instance: str):
        return self.netlist.masters[self.netlist.instances[instance].master]

    def constant(self, net: str) -> Optional[int]:
        seen = set()
        inverted = 0
        while net not in seen:
            seen.add(net)
            found = self.netlist.nets.get(net)
            if found is not None and found.constant is not None:
                return found.constant ^ inverted
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master = self.master(driver[0])
            if master.kind == "tie_low":
                return 0 ^ inverted
            if master.kind == "tie_high":
                return 1 ^ inverted
            if master.kind not in ("buffer", "inverter"):
                return None
            inverted ^= master.kind == "inverter"
            net = self.netlist.instances[driver[0]].pins.get(master.input_pin)
            if net is None:
                return None
        return None

    def reaches(self, net: str, targets: set[tuple[str, str]]) -> bool:
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if (instance, pin) in targets:
                    return True
                master = self.master(instance)
                if master.kind in ("buffer", "inverter") and pin == master.input_pin:
                    out = self.netlist.instances[instance].pins.get(master.output_pin)
                    if out is not None:
                        stack.append(out)
        return False

    def storage_driver(self, net: str) -> Optional[str]:
        """The flop or latch that drives net, through buffers and inverters."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master = self.master(driver[0])
            if master.kind in ("flop", "latch"):
                return driver[0]
            if master.kind not in ("buffer", "inverter"):
                return None
            net = self.netlist.instances[driver[0]].pins.get(master.input_pin)
        return None


# Counting

@dataclass
class Count:
    cells: list[dict] = field(default_factory=list)
    left_out: list[dict] = field(default_factory=list)
    per_chain: dict[str, int] = field(default_factory=dict)

    @property
    def total(self) -> int:
        return len(self.cells)


def count_hold_buffers(final: Netlist, stitched: Netlist, inputs: ScanInputs) -> Count:
    graph = _Graph(final)
    scan_ports = set(inputs.ports)
    qualified: dict[str, bool] = {}

    def is_buffer(instance: str) -> bool:
        return graph.master(instance).kind == "buffer"

    def only_scan_fanout(instance: str, trail: frozenset) -> bool:
        if instance in qualified:
            return qualified[instance]
        if instance in trail:
            return False
        master = graph.master(instance)
        out = final.instances[instance].pins.get(master.output_pin)
        good = out is not None
        if good:
            net = final.nets.get(out)
            for port in net.ports if net else []:
                if port not in scan_ports:
                    good = False
            loads = graph.loads.get(out, [])
            if not loads and not (net and net.ports):
                good = False
            for load, pin in loads:
                if not good:
                    break
                if (load, pin) in inputs.pins:
                    continue
                load_master = graph.master(load)
                if load_master.kind == "buffer" and pin == load_master.input_pin:
                    good = only_scan_fanout(load, trail | {instance})
                else:
                    good = False
        qualified[instance] = good
        return good

    counted: set[str] = set()
    left: set[str] = set()
    count = Count()
    for chain, start in inputs.order:
        count.per_chain.setdefault(chain, 0)
        if isinstance(start, tuple):
            net = final.instances[start[0]].pins.get(start[1])
            target = f"{start[0]}/{start[1]}"
        else:
            net = final.ports[start].net
            target = start
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = graph.drivers.get(net)
            if driver is None or not is_buffer(driver[0]):
                break
            instance = driver[0]
            if not only_scan_fanout(instance, frozenset()):
                break
            master = graph.master(instance)
            drives_port = any(port in scan_ports for port in final.nets[net].ports)
            if drives_port:
                if instance not in left:
                    left.add(instance)
                    count.left_out.append({"instance": instance, "master": master.name,
                                           "reason": f"drives scan-out port {target}"})
            elif instance in stitched.instances:
                if instance not in left:
                    left.add(instance)
                    count.left_out.append({"instance": instance, "master": master.name,
                                           "reason": "in the stitched netlist"})
            elif instance not in counted:
                counted.add(instance)
                count.per_chain[chain] += 1
                count.cells.append({"instance": instance, "master": master.name,
                                    "chain": chain, "feeds": target,
                                    "delay_cell": bool(master.is_delay_cell)})
            net = final.instances[instance].pins.get(master.input_pin)
    return count


# Command

def run(args) -> int:
    if not args.out and not args.dry_run:
        raise BasiliskError("--out is needed unless --dry-run is given")
    if args.chains and args.scandef:
        raise BasiliskError("give --chains or --scandef, not both")
    final, stitched = load_design(args)
    if args.chains:
        inputs = scan_inputs_from_chains(args.chains, final)
    elif args.scandef:
        inputs = scan_inputs_from_scandef(args.scandef, final)
    else:
        inputs = scan_inputs_from_structure(final, args.scan_out)
    repaired, logs = repair_total(args.repair_logs)
    count = count_hold_buffers(final, stitched, inputs)
    cells = repair_cells(final, stitched)
    isolation = isolation_cells(final, stitched)
    bound = max(repaired, cells) + isolation

    report = {
        "format": "basilisk-hold-buffers",
        "version": 1,
        "design": final.design,
        "netlist": args.netlist or args.db,
        "since": args.since,
        "chained_from": inputs.source,
        "scan_inputs": len(inputs.pins) + len(inputs.ports),
        "total": count.total,
        "repair_total": repaired,
        "repair_cells": cells,
        "isolation_cells": isolation,
        "repair_bound": bound,
        "repair_logs": logs,
        "chains": count.per_chain,
        "cells": count.cells,
        "left_out": count.left_out,
    }
    print(f"hold buffers on scan paths: {count.total} "
          f"(repair logs: {repaired} hold buffers inserted; {cells} hold repair cells "
          f"added since stitching; {isolation} isolation buffers of the reorder; "
          f"{len(inputs.pins) + len(inputs.ports)} scan inputs from {inputs.source})")
    if count.total > bound:
        if args.out and not args.dry_run:
            _write_json(args.out, report)
        raise CheckFailed(f"{count.total} buffers counted on scan paths but the repair logs "
                          f"report only {repaired} hold buffers and the final netlist has "
                          f"only {cells} hold repair cells and {isolation} isolation buffers "
                          f"that the stitched one lacks")
    if args.dry_run:
        print("dry run: nothing written")
        return 0
    _write_json(args.out, report)
    return 0


def _write_json(path: str, report: dict) -> None:
    folder = os.path.dirname(os.path.abspath(path))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".holdbuf.", suffix=".json")
    with os.fdopen(handle, "w") as stream:
        json.dump(report, stream, indent=2)
        stream.write("\n")
    os.replace(temporary, path)
