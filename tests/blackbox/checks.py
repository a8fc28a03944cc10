"""Checks of the stitch outputs against the specification, shared by the tests."""

from __future__ import annotations

import math
import re

from support import (CHANGE_VERBS, Netlist, ReplayResult, StitchResult, begin_options,
                     change_lines, file_digest, is_buffer, latch_open_level, load_plan, port_names,
                     required_latch, shift_cycles, trace_chain)

# Distance within which a lockup latch counts as beside its launching cell
BESIDE_UM = 5.0


def cells_of(chain: dict) -> list[dict]:
    return [element for element in chain["elements"] if element["kind"] == "cell"]


def class_of(element: dict) -> str:
    return f"{element['clock']}:{element['edge']}"


def runs(classes: list[str]) -> list[str]:
    compressed = []
    for name in classes:
        if not compressed or compressed[-1] != name:
            compressed.append(name)
    return compressed


def plan_match(instance: str, pattern: str) -> bool:
    """A test plan's name pattern, where only * is special, so that a
    backslash-escaped bus bit is matched as the database spells it."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), instance) is not None


def excluded(plan: dict, instance: str) -> bool:
    return any(plan_match(instance, pattern)
               for entry in plan.get("exclude", []) for pattern in entry["cells"])


def chained_cells(report: dict) -> list[str]:
    return [element["instance"] for chain in report["chains"] for element in cells_of(chain)]


# Chain report

def check_report(stitched: StitchResult, netlist: Netlist, split_runs: bool = False):
    report = stitched.report
    plan = load_plan(stitched.plan)
    settings = plan["chains"]

    assert report["format"] == "basilisk-chains"
    assert report["version"] == 1
    assert report["design"] == netlist.design
    assert report["stage"] == "stitch"
    assert report["plan_digest"] == file_digest(stitched.plan), "plan digest is not the SHA-256 of the plan"
    assert re.fullmatch(r"[0-9a-f]{64}", report["netlist_digest"]), report["netlist_digest"]
    assert report["scan_enable"] == {"port": settings["scan_enable"], "active": 1}
    assert report["test_mode"] == {"port": settings["test_mode"], "active": 1}
    assert report["max_length"] == settings["max_length"]
    assert isinstance(report["clock_gates"], list)
    assert isinstance(report["unstitched"], list)
    for clock in report["clocks"]:
        assert set(clock) >= {"name", "port"}, clock
        assert clock["port"] in netlist.ports, f"clock port {clock['port']} is not a port"

    chains = report["chains"]
    assert len(chains) == settings["count"], "chain count differs from the plan"
    assert len({chain["name"] for chain in chains}) == len(chains), "chain names repeat"
    assert sorted(chain["scan_in"] for chain in chains) == \
        sorted(port_names(settings["scan_in"], settings["count"]))
    assert sorted(chain["scan_out"] for chain in chains) == \
        sorted(port_names(settings["scan_out"], settings["count"]))

    clock_ports = {clock["name"]: clock["port"] for clock in report["clocks"]}
    for chain in chains:
        check_chain(chain, netlist, plan, clock_ports, split_runs)

    # every cell once, balanced to within one
    placed = chained_cells(report)
    assert len(placed) == len(set(placed)), "a scan cell is on two chains or twice on one"
    total = len(placed)
    count = settings["count"]
    lengths = sorted(chain["length"] for chain in chains)
    assert lengths[0] >= total // count and lengths[-1] <= math.ceil(total / count), (
        f"lengths {lengths} are not floor/ceil of {total}/{count}")
    assert lengths[-1] <= settings["max_length"]

    unstitched = {entry["instance"] for entry in report["unstitched"]}
    kept_out = [pattern for key in ("exclude", "dont_touch") for entry in plan.get(key, [])
                for pattern in entry["cells"]]
    for entry in report["unstitched"]:
        assert entry.get("reason"), f"unstitched {entry} has no reason"
        assert any(plan_match(entry["instance"], pattern) for pattern in kept_out), \
            f"{entry['instance']} is left out although the plan neither excludes it nor keeps it untouched"
    expected = {cell for cell in netlist.scan_cells()
                if not excluded(plan, cell) and cell not in unstitched}
    assert set(placed) == expected, (
        f"chained cells differ from the design's scan cells: missing {sorted(expected - set(placed))}, "
        f"extra {sorted(set(placed) - expected)}")


def check_chain(chain: dict, netlist: Netlist, plan: dict, clock_ports: dict[str, str],
                split_runs: bool = False):
    name = chain["name"]
    elements = chain["elements"]
    cells = cells_of(chain)
    assert all(element["kind"] in ("cell", "lockup") for element in elements), name
    assert chain["length"] == len(cells), f"{name}: length counts something other than scan cells"
    assert [cell["position"] for cell in cells] == list(range(len(cells))), \
        f"{name}: positions do not count from 0 at scan-in"
    assert [cell["inverted"] for cell in cells] == [index % 2 == 1 for index in range(len(cells))], \
        f"{name}: inversion does not alternate from false"
    assert chain["scan_out_inverted"] == (len(cells) % 2 == 1), f"{name}: scan_out_inverted"

    lockup_masters = {plan["cells"]["lockup_open_high"], plan["cells"]["lockup_open_low"]}
    for element in elements:
        instance = element["instance"]
        if element["kind"] == "cell":
            assert instance in netlist.instances, f"{name}: {instance} is not in the design"
            assert element["master"] == netlist.master(instance)
            assert (element["in"], element["out"]) == ("SI", "QN")
            port, edge = netlist.edge_class(instance)
            assert element["edge"] == edge, f"{instance}: edge {element['edge']}, expected {edge}"
            assert clock_ports.get(element["clock"]) == port, \
                f"{instance}: clock {element['clock']} is not the clock of port {port}"
        else:
            assert "position" not in element or element["position"] is None, \
                f"{name}: lockup {instance} has a position"
            assert element["master"] in lockup_masters, f"{instance}: master {element['master']}"
            assert (element["in"], element["out"]) == ("D", "Q")
            assert element["open"] == latch_open_level(element["master"])
            assert element.get("clock_net"), f"{instance}: no clock_net"

    classes = [class_of(cell) for cell in cells]
    if split_runs:
        # a drop may place a segment that changes class as a second run of one
        # of its classes; the report still lists each class once, where it first appears
        assert chain["classes"] == list(dict.fromkeys(classes)), \
            f"{name}: classes {chain['classes']}, each class once in order is {list(dict.fromkeys(classes))}"
    else:
        assert chain["classes"] == runs(classes), f"{name}: classes {chain['classes']} vs order {runs(classes)}"
        assert len(chain["classes"]) == len(set(chain["classes"])), f"{name}: a class run is split"
    edges = [cls.rsplit(":", 1)[1] for cls in runs(classes)]
    assert edges == sorted(edges, key=lambda edge: edge != "fall"), \
        f"{name}: a rising class comes ahead of a falling one: {runs(classes)}"

    # exactly one latch at each class change, none anywhere else
    assert elements[0]["kind"] == "cell" and elements[-1]["kind"] == "cell", \
        f"{name}: a lockup at the end of the chain"
    previous = None
    latches = []
    for element in elements:
        if element["kind"] == "lockup":
            latches.append(element)
            continue
        if previous is not None:
            changed = class_of(previous) != class_of(element)
            assert len(latches) == (1 if changed else 0), (
                f"{name}: {len(latches)} latches between {previous['instance']} and {element['instance']}")
            if latches:
                assert latches[0]["clock"] == previous["clock"], \
                    f"{latches[0]['instance']} is not on the launching cell's clock"
        previous = element
        latches = []


# SCANDEF

def check_scandef(stitched: StitchResult, netlist: Netlist):
    report = stitched.report
    scandef = stitched.scandef
    assert scandef.header.get("VERSION") == "5.8"
    assert scandef.header.get("DIVIDERCHAR") == "/"
    assert scandef.header.get("BUSBITCHARS") == "[]"
    assert scandef.header.get("DESIGN") == netlist.design
    assert scandef.declared == len(scandef.chains) == len(report["chains"])
    by_name = {chain.name: chain for chain in scandef.chains}
    listed = []
    for chain in report["chains"]:
        written = by_name.get(chain["name"])
        assert written is not None, f"SCANDEF has no chain {chain['name']}"
        assert written.start == chain["scan_in"]
        assert written.stop == chain["scan_out"]
        assert written.partition == "__".join(cls.replace(":", "_") for cls in chain["classes"])
        assert written.maxbits == report["max_length"]
        assert [element[0] for element in written.elements] == \
            [element["instance"] for element in chain["elements"]], \
            f"{chain['name']}: SCANDEF order differs from chains.json"
        for (instance, pin_in, pin_out, bits), element in zip(written.elements, chain["elements"]):
            if element["kind"] == "cell":
                assert (pin_in, pin_out, bits) == ("SI", "QN", None), instance
            else:
                assert (pin_in, pin_out, bits) == ("D", "Q", 0), instance
        listed += [element[0] for element in written.elements]
    assert len(listed) == len(set(listed)), "SCANDEF lists an instance twice"


def check_text_report(stitched: StitchResult):
    text = (stitched.out / "chains.txt").read_text()
    for chain in stitched.report["chains"]:
        assert chain["name"] in text, f"chains.txt does not name {chain['name']}"
        for cell in cells_of(chain):
            assert cell["instance"] in text, f"chains.txt does not list {cell['instance']}"


def check_change_list_form(stitched: StitchResult, netlist: Netlist):
    text = stitched.changes
    lines = change_lines(text)
    verbs = []
    for line in lines:
        match = re.match(r"basilisk::(\w+)(\s|$)", line)
        assert match and match.group(1) in CHANGE_VERBS, f"not a change-list command: {line!r}"
        verbs.append(match.group(1))
    assert verbs[0] == "begin" and verbs[-1] == "commit", "change list is not opened and committed"
    assert verbs.count("begin") == 1 and verbs.count("commit") == 1
    options = begin_options(text)
    report = stitched.report
    assert options.get("-design") == netlist.design
    assert options.get("-stage") == "stitch"
    assert options.get("-netlist_digest") == report["netlist_digest"]
    assert options.get("-plan_digest") == report["plan_digest"]


# Replayed database

def check_replayed(stitched: StitchResult, replayed: ReplayResult):
    report = stitched.report
    plan = load_plan(stitched.plan)
    settings = plan["chains"]
    before, after = replayed.before, replayed.after
    scan_outs = set(port_names(settings["scan_out"], settings["count"]))
    scan_enable_net = after.ports[settings["scan_enable"]][1]
    dbu = after.dbu

    for chain in report["chains"]:
        traced = trace_chain(after, chain["scan_in"], scan_outs)
        assert traced.scan_out == chain["scan_out"], f"{chain['name']} ends at {traced.scan_out}"
        assert [(hop.kind, hop.instance) for hop in traced.hops] == \
            [(element["kind"], element["instance"]) for element in chain["elements"]], \
            f"{chain['name']}: the SI connections give another order"
        for hop, element in zip(traced.hops, chain["elements"]):
            if hop.kind == "cell":
                assert hop.inverted == element["inverted"], f"{hop.instance}: inversion"
                assert after.net_of(hop.instance, "SE") == scan_enable_net, \
                    f"{hop.instance}/SE is not on {settings['scan_enable']}"
        assert traced.scan_out_inverted == chain["scan_out_inverted"]
        cycles = shift_cycles(after, traced)
        assert cycles == chain["length"], \
            f"{chain['name']}: a bit takes {cycles} shift cycles for {chain['length']} cells"

        hops = traced.hops
        for index, hop in enumerate(hops):
            if hop.kind != "lockup":
                continue
            launch, receive = hops[index - 1], hops[index + 1]
            assert launch.kind == "cell" and receive.kind == "cell"
            latch_net = after.net_of(hop.instance, "CLK")
            assert latch_net == after.net_of(launch.instance, "CLK"), \
                f"{hop.instance} is not on the clock net of {launch.instance}"
            _port, inversions = after.net_phase(latch_net)
            _launch_clock, launch_edge = after.edge_class(launch.instance)
            _receive_clock, receive_edge = after.edge_class(receive.instance)
            expected = required_latch(launch_edge, receive_edge, inversions % 2 == 1)
            assert after.master(hop.instance).startswith(expected), (
                f"{hop.instance} is {after.master(hop.instance)}, the latch table asks for {expected} "
                f"({launch_edge} to {receive_edge}, net {latch_net} inverted {inversions % 2 == 1})")
            latch_x, latch_y = after.instances[hop.instance].centre
            cell_x, cell_y = after.instances[launch.instance].centre
            distance = (abs(latch_x - cell_x) + abs(latch_y - cell_y)) / dbu
            assert distance <= BESIDE_UM, \
                f"{hop.instance} is {distance:.1f} um from its launching cell {launch.instance}"
            assert after.instances[hop.instance].status == "PLACED"

    # what may change: chained SI pins, fixed clock-gate SE pins, the input of
    # the flow's own scan-out buffer, new latches and buffers, and tie cells
    # left without a load
    chained = set(chained_cells(report))
    free_pins = {(cell, "SI") for cell in chained}
    free_pins |= {(gate["instance"], gate["pin"]) for gate in report["clock_gates"]}
    for port in scan_outs:
        for driver in before.drivers(before.ports[port][1]):
            if driver[0] == "pin" and is_buffer(before.master(driver[1])):
                free_pins.add((driver[1], "A"))
    after_connections = after.connections()
    for key, net in before.connections().items():
        if key[0] not in after.instances or key in free_pins:
            continue
        assert after_connections.get(key) == net, \
            f"{key[0]}/{key[1]} moved from {net!r} to {after_connections.get(key)!r}"
    for name, instance in before.instances.items():
        if name in after.instances:
            assert after.master(name) == instance.master, f"{name} changed master"
        else:
            assert instance.master.startswith("TIE"), f"{name} ({instance.master}) was removed"
    lockups = {element["instance"] for chain in report["chains"]
               for element in chain["elements"] if element["kind"] == "lockup"}
    for name in set(after.instances) - set(before.instances):
        master = after.master(name)
        if name in lockups:
            assert master == next(element["master"] for chain in report["chains"]
                                  for element in chain["elements"] if element["instance"] == name)
        else:
            assert master == plan["cells"]["buffer"], f"new instance {name} ({master})"
    assert lockups <= set(after.instances), "a lockup of the report is missing after replay"
