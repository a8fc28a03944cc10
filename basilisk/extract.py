"""Extraction: scan cells, their clocks, gates, synchronizers and segments."""

from __future__ import annotations

import hashlib
from dataclasses import dataclass
from typing import Callable, Optional

from basilisk import plan as plans
from basilisk.model import (FALL, INOUT, INPUT, OUTPUT, RISE, BasiliskError, ClockGateFix, Instance, Master,
                            Netlist, ScanCell, ScanDesign, Segment, TestPlan)

NOT_STITCHED = "dont-touch, not stitched"
WARNING_NAMES = 5


def dont_touch_warning(unstitched: list[tuple[str, str]]) -> Optional[str]:
    """The warning for dont-touch scan cells that stay off the chains, or None."""
    names = sorted((name for name, reason in unstitched if reason == NOT_STITCHED),
                   key=plans.natural_key)
    if not names:
        return None
    shown = ", ".join(names[:WARNING_NAMES])
    if len(names) > WARNING_NAMES:
        shown += f" and {len(names) - WARNING_NAMES} more"
    if len(names) == 1:
        return (f"1 dont-touch scan cell is not stitched, because its hand-stitched run starts at "
                f"a tied or unconnected SI pin: {shown}")
    return (f"{len(names)} dont-touch scan cells are not stitched, because their hand-stitched run "
            f"starts at a tied or unconnected SI pin: {shown}")


def netlist_digest(netlist: Netlist) -> str:
    """SHA-256 of the sorted "instance master" lines, then the sorted "instance/pin net" lines.

    Every line ends in a newline and the text is UTF-8. Names are spelled as
    the database spells them. A signal pin is any pin that is not a power or
    ground pin of its cell, so a pin tied to a supply net counts."""
    cells = sorted(f"{name} {instance.master}" for name, instance in netlist.instances.items())
    pins = sorted(f"{name}/{pin} {net}" for name, instance in netlist.instances.items()
                  for pin, net in instance.pins.items() if net is not None)
    digest = hashlib.sha256()
    for line in cells:
        digest.update(line.encode("utf-8") + b"\n")
    for line in pins:
        digest.update(line.encode("utf-8") + b"\n")
    return digest.hexdigest()


# Connectivity

class Connectivity:
    """Drivers and loads of every net. A driver or load is (instance, pin), or (None, port)."""

    def __init__(self, netlist: Netlist):
        self.netlist = netlist
        self.drivers: dict[str, list[tuple[Optional[str], str]]] = {}
        self.loads: dict[str, list[tuple[Optional[str], str]]] = {}
        for name, net in netlist.nets.items():
            drivers = []
            loads = []
            for instance_name, pin in net.pins:
                direction = self.pin_direction(instance_name, pin)
                if direction in (OUTPUT, INOUT):
                    drivers.append((instance_name, pin))
                if direction in (INPUT, INOUT):
                    loads.append((instance_name, pin))
            for port_name in net.ports:
                direction = netlist.ports[port_name].direction
                if direction in (INPUT, INOUT):
                    drivers.append((None, port_name))
                if direction in (OUTPUT, INOUT):
                    loads.append((None, port_name))
            self.drivers[name] = drivers
            self.loads[name] = loads

    def master(self, instance_name: str) -> Master:
        return self.netlist.masters[self.netlist.instances[instance_name].master]

    def pin_direction(self, instance_name: str, pin: str) -> str:
        master_pin = self.master(instance_name).pins.get(pin)
        return master_pin.direction if master_pin is not None else INOUT

    def driver(self, net: Optional[str]) -> Optional[tuple[Optional[str], str]]:
        """The single driver of a net, or None when it has none or several."""
        if net is None:
            return None
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def describe(self, driver: Optional[tuple[Optional[str], str]]) -> str:
        if driver is None:
            return "nothing"
        instance_name, pin = driver
        if instance_name is None:
            return f"port {pin}"
        return f"{instance_name}/{pin} ({self.netlist.instances[instance_name].master})"

    def through_buffers(self, net: Optional[str], inverters: bool = False) -> tuple[Optional[str], bool]:
        """Follow a net back through buffers (and inverters if asked) to the net of the first other driver.

        Returns that net and whether an odd number of inverters was passed."""
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] is None:
                break
            master = self.master(driver[0])
            if driver[1] != master.output_pin or master.kind not in ("buffer", "inverter"):
                break
            if master.kind == "inverter":
                if not inverters:
                    break
                inverted = not inverted
            net = self.netlist.instances[driver[0]].pins.get(master.input_pin)
        return net, inverted

    def loads_through_buffers(self, net: Optional[str],
                              inverters: bool = False) -> list[tuple[Optional[str], str]]:
        """Loads of a net, with every buffer (and inverter if asked) replaced by the loads of its output."""
        found = []
        stack = [net] if net is not None else []
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                instance_name, pin = load
                if instance_name is not None:
                    master = self.master(instance_name)
                    passes = master.kind == "buffer" or (inverters and master.kind == "inverter")
                    if passes and pin == master.input_pin:
                        out = self.netlist.instances[instance_name].pins.get(master.output_pin)
                        if out is not None:
                            stack.append(out)
                            continue
                found.append(load)
        return found

    def scan_loads(self, net: Optional[str], scan_outs: set[str],
                   is_lockup: Callable[[str], bool]) -> list[tuple[str, Optional[str], str, bool]]:
        """(kind, instance, pin or port, inverted) of every scan load reached from net.

        The walk passes buffers and inverters. A latch's D pin is a scan load
        only when is_lockup accepts the latch."""
        found = []
        stack = [(net, False)] if net is not None else []
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance is None:
                    if pin in scan_outs:
                        found.append(("port", None, pin, inverted))
                    continue
                master = self.master(instance)
                if master.kind == "flop" and master.scan_enable_pin and pin == master.scan_in_pin:
                    found.append(("cell", instance, pin, inverted))
                elif master.kind == "latch" and pin == master.data_pin and is_lockup(instance):
                    found.append(("lockup", instance, pin, inverted))
                elif master.kind in ("buffer", "inverter") and pin == master.input_pin:
                    out = self.netlist.instances[instance].pins.get(master.output_pin)
                    if out is not None:
                        stack.append((out, inverted != (master.kind == "inverter")))
        return found


# Clock tracing

@dataclass(frozen=True)
class ClockPath:
    """How a clock source reaches one net."""
    clock: Optional[str]                # None when no source is reached
    inverted: bool                      # odd number of inverters from the source
    gates: tuple[str, ...]              # clock gates passed, nearest first
    problem: str = ""                   # why no source was reached


class ClockTracer:
    """Traces clock nets back through buffers, inverters and clock gates to a clock of the shift SDC."""

    def __init__(self, netlist: Netlist, clocks: dict[str, str], connectivity: Optional[Connectivity] = None):
        self.netlist = netlist
        self.connectivity = connectivity or Connectivity(netlist)
        self.memo: dict[str, ClockPath] = {}
        self.sources: dict[str, str] = {}
        for clock, source in clocks.items():
            if source in netlist.ports:
                net = netlist.ports[source].net
            elif "/" in source and source.rsplit("/", 1)[0] in netlist.instances:
                instance_name, pin = source.rsplit("/", 1)
                net = netlist.instances[instance_name].pins.get(pin)
            else:
                raise BasiliskError(f"clock {clock}: its source {source} is not in {netlist.design}")
            if net is None:
                raise BasiliskError(f"clock {clock}: its source {source} is not connected")
            if net in self.sources:
                raise BasiliskError(f"clocks {self.sources[net]} and {clock} are on the same net {net}")
            self.sources[net] = clock

    def trace(self, net: Optional[str]) -> ClockPath:
        steps: list[tuple[str, bool, Optional[str]]] = []
        visiting = set()
        current = net
        last = None
        while True:
            if current is None:
                base = ClockPath(None, False, (), "the clock pin is not connected" if last is None
                                 else f"the clock input of {last} is not connected")
                break
            if current in self.memo:
                base = self.memo[current]
                break
            if current in self.sources:
                base = ClockPath(self.sources[current], False, ())
                break
            if current in visiting:
                base = ClockPath(None, False, (), f"the clock path loops at net {current}")
                break
            visiting.add(current)
            drivers = self.connectivity.drivers.get(current, [])
            if len(drivers) != 1:
                problem = (f"net {current} has no driver" if not drivers
                           else f"net {current} has {len(drivers)} drivers")
                base = ClockPath(None, False, (), problem)
                break
            instance_name, pin = drivers[0]
            if instance_name is None:
                base = ClockPath(None, False, (), f"port {pin} is not a clock of the shift SDC")
                break
            instance = self.netlist.instances[instance_name]
            master = self.netlist.masters[instance.master]
            last = instance_name
            if master.kind in ("buffer", "inverter") and pin == master.output_pin:
                steps.append((current, master.kind == "inverter", None))
                current = instance.pins.get(master.input_pin)
            elif master.kind == "clock_gate" and pin == master.gated_clock_pin:
                steps.append((current, False, instance_name))
                current = instance.pins.get(master.clock_pin)
            else:
                driver = self.connectivity.describe(drivers[0])
                base = ClockPath(None, False, (), f"net {current} is driven by {driver}, "
                                 "which is not a buffer, inverter or clock gate")
                break
        path = base
        for step_net, inverts, gate in reversed(steps):
            gates = ((gate,) + path.gates) if gate else path.gates
            path = ClockPath(path.clock, path.inverted != inverts, gates, path.problem)
            self.memo[step_net] = path
        if not steps and net is not None:
            self.memo[net] = path
        return path

    def instance_path(self, instance: Instance) -> ClockPath:
        master = self.netlist.masters[instance.master]
        return self.trace(instance.pins.get(master.clock_pin))

    def effective_edge(self, instance: Instance) -> tuple[Optional[str], Optional[str]]:
        """(clock, edge) at a flop after the inverters on its clock path; clock is None if unclocked."""
        master = self.netlist.masters[instance.master]
        path = self.instance_path(instance)
        if path.clock is None:
            return None, None
        return path.clock, flip(master.edge) if path.inverted else master.edge

    def effective_open_phase(self, instance: Instance) -> tuple[Optional[str], Optional[str]]:
        """(clock, phase) in which a latch is transparent, relative to its clock source."""
        master = self.netlist.masters[instance.master]
        path = self.instance_path(instance)
        if path.clock is None:
            return None, None
        phase = master.open_phase
        if path.inverted:
            phase = "low" if phase == "high" else "high"
        return path.clock, phase


def flip(edge: str) -> str:
    return FALL if edge == RISE else RISE


# Extraction

def _is_scan_flop(master: Master) -> bool:
    return master.kind == "flop" and bool(master.scan_in_pin) and bool(master.scan_enable_pin)


class _Extractor:
    def __init__(self, netlist: Netlist, plan: TestPlan, clocks: dict[str, str]):
        self.netlist = netlist
        self.plan = plan
        self.clocks = clocks
        self.connectivity = Connectivity(netlist)
        self.tracer = ClockTracer(netlist, clocks, self.connectivity)
        self.excluded = plans.excluded_reasons(plan, netlist)
        self.dont_touch_plan = plans.dont_touch_reasons(plan, netlist)
        self.cells: dict[str, ScanCell] = {}
        self.unstitched: dict[str, str] = {}
        self.classes: dict[str, tuple[Optional[str], Optional[str]]] = {}

    def master(self, instance: Instance) -> Master:
        return self.netlist.masters[instance.master]

    def is_dont_touch(self, instance: Instance) -> bool:
        return instance.dont_touch or instance.name in self.dont_touch_plan

    def run(self) -> ScanDesign:
        scan_instances = self.find_scan_cells()
        self.trace_clocks(scan_instances)
        gate_fixes = self.check_gates()
        pairs: dict[str, tuple[str, str]] = {}
        predecessors: dict[str, tuple[str, str]] = {}
        fixed_names = self.fixed_segments(pairs, predecessors)
        self.synchronizers(pairs, predecessors)
        self.dont_touch(pairs, predecessors)
        segments = self.build_segments(pairs, predecessors, fixed_names)
        si_nets = {name: self.netlist.instances[name].pins.get(cell.si_pin) for name, cell in self.cells.items()}
        unstitched = sorted(self.unstitched.items(), key=lambda item: plans.natural_key(item[0]))
        return ScanDesign(
            netlist=self.netlist, plan=self.plan, netlist_digest=netlist_digest(self.netlist),
            clocks=dict(self.clocks), cells=self.cells, segments=segments, gate_fixes=gate_fixes,
            unstitched=unstitched, si_nets=si_nets)

    # scan cells

    def find_scan_cells(self) -> list[Instance]:
        found = []
        for name in sorted(self.netlist.instances, key=plans.natural_key):
            instance = self.netlist.instances[name]
            master = self.master(instance)
            if master.kind != "flop":
                continue
            if name in self.excluded:
                self.unstitched[name] = self.excluded[name]
                continue
            if not _is_scan_flop(master):
                swap = self.plan.scan_map.get(master.name)
                hint = (f"; the scan swap should have made it {swap}" if swap
                        else "; exclude it in the test plan with a reason")
                raise BasiliskError(f"flop {name} ({master.name}) has no scan master{hint}")
            found.append(instance)
        return found

    def trace_clocks(self, instances: list[Instance]) -> None:
        for instance in instances:
            master = self.master(instance)
            clock_net = instance.pins.get(master.clock_pin)
            path = self.tracer.trace(clock_net)
            if path.clock is None:
                raise BasiliskError(f"scan cell {instance.name}: clock pin {master.clock_pin} has no clock "
                                    f"source in the shift SDC ({path.problem})")
            edge = flip(master.edge) if path.inverted else master.edge
            self.cells[instance.name] = ScanCell(
                instance=instance.name, master=master.name, si_pin=master.scan_in_pin,
                se_pin=master.scan_enable_pin, out_pin=master.output_pin, out_inverts=master.output_inverts,
                clock_pin=master.clock_pin, clock_net=clock_net, clock=path.clock, edge=edge,
                clock_net_inverted=path.inverted, gate=path.gates[0] if path.gates else None,
                x=instance.x + master.width / 2, y=instance.y + master.height / 2,
                dont_touch=self.is_dont_touch(instance))
            self.classes[instance.name] = (path.clock, edge)

    # clock gates

    def check_gates(self) -> list[ClockGateFix]:
        gates = set()
        for cell in self.cells.values():
            gates.update(self.tracer.trace(cell.clock_net).gates)
        test_net = self.port_net(self.plan.test_mode)
        enable_net = self.port_net(self.plan.scan_enable)
        fixes = []
        for name in sorted(gates, key=plans.natural_key):
            instance = self.netlist.instances[name]
            master = self.master(instance)
            pin = master.test_enable_pin
            if pin is None:
                raise BasiliskError(f"clock gate {name} ({master.name}) has no test enable pin, "
                                    "so the flops behind it stop in shift mode")
            net = instance.pins.get(pin)
            root, _ = self.connectivity.through_buffers(net)
            if root is not None and root == test_net:
                continue
            dont_touch = self.is_dont_touch(instance)
            constant = self.netlist.nets[root].constant if root is not None else None
            if dont_touch:
                state = "unconnected" if net is None else (
                    f"constant {constant}" if constant is not None
                    else f"driven by {self.connectivity.describe(self.connectivity.driver(root))}")
                raise BasiliskError(f"clock gate {name} is dont-touch and its {pin} pin is {state}, "
                                    f"not on the test-mode port {self.plan.test_mode}")
            if root is not None and root == enable_net:
                continue                # on scan enable, the gate already opens in shift mode
            if net is None:
                fixes.append(ClockGateFix(name, pin, None, "unconnected"))
            elif constant == 0:
                fixes.append(ClockGateFix(name, pin, net, "constant 0"))
            elif constant == 1:
                # A gate held open needs no change, and moving it to test mode
                # would let it gate in functional mode.
                continue
            else:
                driver = self.connectivity.driver(root)
                raise BasiliskError(f"clock gate {name}: its {pin} pin is driven by "
                                    f"{self.connectivity.describe(driver)}, not by the test-mode port "
                                    f"{self.plan.test_mode} or a constant")
        return fixes

    def port_net(self, port: str) -> Optional[str]:
        found = self.netlist.ports.get(port)
        return found.net if found is not None else None

    # ordering constraints: pairs[a] = (b, why) means b must follow a directly

    def link(self, first: str, second: str, why: str, pairs: dict, predecessors: dict) -> None:
        if first == second:
            raise BasiliskError(f"{first} would follow itself ({why})")
        if first in pairs and pairs[first][0] != second:
            raise BasiliskError(f"{first} must be followed by both {pairs[first][0]} ({pairs[first][1]}) "
                                f"and {second} ({why})")
        if second in predecessors and predecessors[second][0] != first:
            raise BasiliskError(f"{second} must follow both {predecessors[second][0]} "
                                f"({predecessors[second][1]}) and {first} ({why})")
        pairs[first] = (second, why)
        predecessors[second] = (first, why)

    def fixed_segments(self, pairs: dict, predecessors: dict) -> dict[str, str]:
        owner: dict[str, str] = {}
        for spec in self.plan.fixed_segments:
            names = plans.expand_fixed_segment(spec, self.netlist)
            for name in names:
                if name in owner:
                    raise BasiliskError(f"{name} is in fixed segments {owner[name]} and {spec.name}")
                owner[name] = spec.name
                if name not in self.cells:
                    reason = self.unstitched.get(name)
                    what = f"is not stitched ({reason})" if reason else "is not a scan cell"
                    raise BasiliskError(f"fixed segment {spec.name}: {name} {what}")
            for first, second in zip(names, names[1:]):
                self.link(first, second, f"fixed segment {spec.name}", pairs, predecessors)
        return owner

    # synchronizers

    def class_of(self, name: str) -> tuple[Optional[str], Optional[str]]:
        if name not in self.classes:
            instance = self.netlist.instances[name]
            self.classes[name] = self.tracer.effective_edge(instance)
        return self.classes[name]

    def flop_output_loads(self, name: str) -> list[tuple[Optional[str], str]]:
        instance = self.netlist.instances[name]
        master = self.master(instance)
        loads = []
        for pin, master_pin in master.pins.items():
            if master_pin.direction == OUTPUT and instance.pins.get(pin) is not None:
                # The kit's flops have only an inverted output, so synthesis puts
                # an inverter between the stages of a synchronizer
                loads.extend(self.connectivity.loads_through_buffers(instance.pins[pin], inverters=True))
        return loads

    def next_stage(self, name: str) -> Optional[str]:
        """The flop that is the only load of this flop's output, through its D pin (and its SI pin)."""
        loads = self.flop_output_loads(name)
        targets = {instance_name for instance_name, _ in loads}
        if len(targets) != 1 or None in targets:
            return None
        target = targets.pop()
        master = self.master(self.netlist.instances[target])
        if master.kind != "flop":
            return None
        pins = {pin for _, pin in loads}
        if master.data_pin not in pins or not pins <= {master.data_pin, master.scan_in_pin}:
            return None
        if self.class_of(target) != self.class_of(name) or self.class_of(name)[0] is None:
            return None
        return target

    def data_source_flop(self, name: str) -> Optional[str]:
        instance = self.netlist.instances[name]
        master = self.master(instance)
        net, _ = self.connectivity.through_buffers(instance.pins.get(master.data_pin), inverters=True)
        driver = self.connectivity.driver(net)
        if driver is None or driver[0] is None:
            return None
        if self.master(self.netlist.instances[driver[0]]).kind != "flop":
            return None
        return driver[0]

    def structural_synchronizers(self) -> list[list[str]]:
        found = []
        for name in sorted(self.netlist.instances, key=plans.natural_key):
            instance = self.netlist.instances[name]
            if self.master(instance).kind != "flop":
                continue
            source = self.data_source_flop(name)
            if source is None:
                continue
            clock = self.class_of(name)[0]
            source_clock = self.class_of(source)[0]
            if clock is None or source_clock is None or clock == source_clock:
                continue
            stages = [name]
            following = self.next_stage(name)
            while following is not None and following not in stages:
                stages.append(following)
                following = self.next_stage(following)
            if len(stages) >= 2:
                found.append(stages)
        return found

    def synchronizers(self, pairs: dict, predecessors: dict) -> None:
        listed: list[list[str]] = []
        for entry in self.plan.synchronizers:
            for stages in plans.expand_synchronizer(entry, self.netlist):
                self.check_listed_synchronizer(stages)
                listed.append(stages)
        taken = {name for stages in listed for name in stages}
        everything = list(listed)
        for stages in self.structural_synchronizers():
            if not taken.intersection(stages):
                everything.append(stages)
                taken.update(stages)

        for stages in everything:
            group = stages[0]
            stitched = [name for name in stages if name in self.cells]
            # a stitched stage followed by an unstitched one would end a run on a metastable node
            for earlier, later in zip(stages, stages[1:]):
                if earlier in self.cells and later not in self.cells:
                    reason = self.unstitched.get(later, "not a scan cell")
                    raise BasiliskError(f"synchronizer {group}: stage {earlier} is stitched but the next "
                                        f"stage {later} is not ({reason})")
            for index, name in enumerate(stages):
                if name in self.cells:
                    self.cells[name].sync_group = group
                    self.cells[name].sync_stage = index
            for first, second in zip(stitched, stitched[1:]):
                if pairs.get(first, (None,))[0] == second:
                    continue            # a fixed segment already holds them in this order
                self.link(first, second, f"synchronizer {group}", pairs, predecessors)

    def check_listed_synchronizer(self, stages: list[str]) -> None:
        for name in stages:
            if self.master(self.netlist.instances[name]).kind != "flop":
                raise BasiliskError(f"synchronizer stage {name} is not a flop")
        classes = {self.class_of(name) for name in stages}
        if len(classes) != 1 or None in next(iter(classes)):
            described = ", ".join(f"{name} ({_class_text(self.class_of(name))})" for name in stages)
            raise BasiliskError(f"synchronizer stages are not in one edge class: {described}")
        for first, second in zip(stages, stages[1:]):
            data_pin = self.master(self.netlist.instances[second]).data_pin
            if (second, data_pin) not in self.flop_output_loads(first):
                raise BasiliskError(f"synchronizer stage {first} does not drive the {data_pin} pin of {second}")

    # dont-touch cells keep their connections

    def dont_touch(self, pairs: dict, predecessors: dict) -> None:
        heads: dict[str, Optional[str]] = {}
        for name in sorted(self.cells, key=plans.natural_key):
            cell = self.cells[name]
            if not cell.dont_touch:
                continue
            net, _ = self.connectivity.through_buffers(self.netlist.instances[name].pins.get(cell.si_pin),
                                                       inverters=True)
            if net is None or self.netlist.nets[net].constant is not None:
                heads[name] = None
                continue
            driver = self.connectivity.driver(net)
            source = driver[0] if driver is not None else None
            if source is None or self.master(self.netlist.instances[source]).kind != "flop" or (
                    driver[1] not in self.output_pins(source)):
                raise BasiliskError(f"dont-touch scan cell {name}: its {cell.si_pin} pin is driven by "
                                    f"{self.connectivity.describe(driver)}, which is not a scan cell output")
            if source not in self.cells:
                reason = self.unstitched.get(source, "not a scan cell")
                raise BasiliskError(f"dont-touch scan cell {name}: its {cell.si_pin} pin is driven by "
                                    f"{source}, which is not stitched ({reason})")
            heads[name] = source

        # a run of dont-touch cells whose first SI is tied stays out as a whole
        out = set()
        for name in heads:
            run = [name]
            current = heads[name]
            while current is not None and current in heads and current not in run:
                run.append(current)
                current = heads[current]
            if current is None:
                out.update(run)
        for name in out:
            del self.cells[name]
            self.unstitched[name] = NOT_STITCHED
        for name, source in heads.items():
            if name in out or source is None:
                continue
            if self.classes[source] != self.classes[name]:
                raise BasiliskError(f"dont-touch scan cell {name} keeps its scan input from {source}, but "
                                    f"{source} is {_class_text(self.classes[source])} and {name} is "
                                    f"{_class_text(self.classes[name])}; the change needs a lockup latch")
            if pairs.get(source, (None,))[0] == name:
                continue
            self.link(source, name, f"dont-touch {name} keeps its scan input", pairs, predecessors)
        for name in out:
            for table in (pairs, predecessors):
                if name in table:
                    raise BasiliskError(f"{name} is {NOT_STITCHED} but is also held in place "
                                        f"({table[name][1]})")

    def output_pins(self, name: str) -> set[str]:
        master = self.master(self.netlist.instances[name])
        return {pin for pin, master_pin in master.pins.items() if master_pin.direction == OUTPUT}

    # segments

    def build_segments(self, pairs: dict, predecessors: dict, fixed_owner: dict[str, str]) -> list[Segment]:
        segments = []
        placed = set()
        heads = [name for name in pairs if name not in predecessors]
        for head in heads:
            run = [head]
            while run[-1] in pairs:
                run.append(pairs[run[-1]][0])
            placed.update(run)
            names = [fixed_owner[name] for name in run if name in fixed_owner]
            if names:
                label = names[0]
            elif any(self.cells[name].sync_group for name in run):
                label = f"synchronizer {next(self.cells[n].sync_group for n in run if self.cells[n].sync_group)}"
            else:
                label = f"dont-touch run {run[0]}"
            segments.append(Segment(label, [self.cells[name] for name in run], fixed=True))
        looped = [name for name in pairs if name not in placed]
        if looped:
            raise BasiliskError(f"the fixed order of {', '.join(sorted(looped)[:4])} forms a loop")

        # a fixed segment of one cell still moves as a fixed unit
        for spec in self.plan.fixed_segments:
            names = [name for name, owner in fixed_owner.items() if owner == spec.name]
            if len(names) == 1 and names[0] not in placed:
                placed.add(names[0])
                segments.append(Segment(spec.name, [self.cells[names[0]]], fixed=True))

        for segment in segments:
            self.check_segment_edges(segment)

        plan_order = {spec.name: index for index, spec in enumerate(self.plan.fixed_segments)}
        segments.sort(key=lambda s: (0, plan_order[s.name], []) if s.name in plan_order
                      else (1, 0, plans.natural_key(s.cells[0].instance)))
        for name in sorted(self.cells, key=plans.natural_key):
            if name not in placed:
                segments.append(Segment(name, [self.cells[name]]))
        return segments

    def check_segment_edges(self, segment: Segment) -> None:
        for index, cell in enumerate(segment.cells):
            if cell.edge != RISE:
                continue
            for later in segment.cells[index + 1:]:
                if later.edge == FALL:
                    raise BasiliskError(
                        f"segment {segment.name} holds a rise-to-fall change: {cell.instance} "
                        f"({cell.edge_class}) before {later.instance} ({later.edge_class}), "
                        "which no lockup latch can join")


def _class_text(edge_class: tuple[Optional[str], Optional[str]]) -> str:
    clock, edge = edge_class
    return f"{clock}:{edge}" if clock else "unclocked"


def extract(netlist: Netlist, plan: TestPlan, clocks: dict[str, str]) -> ScanDesign:
    """Find the stitchable scan cells, their edge classes, clock gate fixes and segments."""
    return _Extractor(netlist, plan, clocks).run()
