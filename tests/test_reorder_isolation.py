"""Isolation buffers on long hops from setup-critical cells, in the reorder's change list."""

from __future__ import annotations

import re
from dataclasses import dataclass, field

import pytest

from basilisk import outputs
from basilisk.model import FALL, RISE, Chain, ChainElement, ChainPlan, Lockup, Rect, ScanCell
from basilisk.order import Router
from basilisk.reorder import TimingModel, isolated_pairs

from test_stitch_support import AND2, BUF, DHL, Builder

ISOLATION_NAME = re.compile(r"bsk_iso_(\d+)$")

# Change lists read back

@dataclass
class Replayed:
    connections: dict[tuple[str, str], str]
    added: dict[str, tuple[str, float, float]] = field(default_factory=dict)
    removed: set[str] = field(default_factory=set)
    new_nets: list[str] = field(default_factory=list)

    def loads(self, net: str) -> set[tuple[str, str]]:
        return {pin for pin, found in self.connections.items() if found == net and pin[1] not in OUTPUT_PINS}


OUTPUT_PINS = ("QN", "Y", "L", "H")
OPTION = re.compile(r"-(\w+)\s+(\{[^}]*\}|\S+)")


def replay(netlist, changes: str) -> Replayed:
    connections = {(name, pin): net for name, instance in netlist.instances.items()
                   for pin, net in instance.pins.items() if net is not None}
    replayed = Replayed(connections)
    for line in changes.splitlines():
        verb, _, rest = line.partition(" ")
        options = {key: value.strip("{}") for key, value in OPTION.findall(rest)}
        verb = verb.removeprefix("basilisk::")
        if verb == "connect":
            key = (options["inst"], options["pin"])
            assert key not in connections, f"{line}: the pin is on {connections.get(key)} already"
            connections[key] = options["net"]
        elif verb == "disconnect":
            key = (options["inst"], options["pin"])
            assert connections.pop(key, None) == options["net"], f"{line}: the pin is not on that net"
        elif verb == "add_inst":
            x, y = (float(v) for v in options["location"].split())
            replayed.added[options["inst"]] = (options["master"], x, y)
        elif verb == "remove_inst":
            replayed.removed.add(options["inst"])
        elif verb == "add_net":
            replayed.new_nets.append(options["net"])
    return replayed


def pins_named(changes: str, instance: str) -> list[str]:
    return [line for line in changes.splitlines() if re.search(rf"-inst {re.escape(instance)}\b", line)]


# Stitched design

def stitched(build: Builder, chain_name: str, index: int, order: list[ScanCell], hold_before: dict):
    """Puts the cells on their chain as the stitch and the repair left them."""
    netlist = build.netlist
    net = f"scan_in[{index}]"
    for cell in order:
        if cell.instance in hold_before:
            buffer = hold_before[cell.instance]
            build.instance(buffer, BUF, cell.x - 3, cell.y, A=net, Y=f"{buffer}_y")
            net = f"{buffer}_y"
        netlist.instances[cell.instance].pins["SI"] = net
        netlist.nets[net].pins.append((cell.instance, "SI"))
        net = f"{cell.instance}_q"
    tie_net = f"n_tie_so_{index}"
    netlist.nets[tie_net].pins.remove((f"so_buf_{index}", "A"))
    netlist.instances[f"so_buf_{index}"].pins["A"] = net
    netlist.nets[net].pins.append((f"so_buf_{index}", "A"))
    return Chain(chain_name, f"scan_in[{index}]", f"scan_out[{index}]",
                 [ChainElement("cell", cell=cell) for cell in order])


def reordered(chain: Chain, names: list[str]) -> Chain:
    cells = {c.instance: c for c in chain.cells}
    return Chain(chain.name, chain.scan_in, chain.scan_out, [ChainElement("cell", cell=cells[n]) for n in names])


def plan_of(*chains: Chain) -> ChainPlan:
    return ChainPlan(design="toy", stage="reorder", netlist_digest="5e0d" + "0" * 60, plan_digest="91c0" + "0" * 60,
                     scan_enable="scan_en", test_mode="test_mode", max_length=10, chains=list(chains))


@pytest.fixture
def design():
    """Chain 0 is reordered from s0 a b c d e f to s0 a c b d e f, and f sits behind a repair buffer."""
    build = Builder(2, width=100, height=20)
    places = {"s0": 2, "a": 4, "b": 30, "c": 18, "d": 44, "e": 58, "f": 70}
    cells = [build.scan_cell(f"u_core/{name}_reg", "clk_a", RISE, x, 5, segment=False)
             for name, x in places.items()]
    other = [build.scan_cell(f"u_core/{name}_reg", "clk_a", RISE, x, 15, segment=False)
             for name, x in (("g", 2), ("h", 20))]

    # functional loads on the drivers' outputs
    build.instance("u_core/sum", AND2, 10, 7, A="u_core/a_reg_q", B="u_core/d_reg_q", Y="u_core/sum_y")
    netlist = build.netlist
    for receiver, source in (("u_core/c_reg", "u_core/a_reg_q"), ("u_core/f_reg", "u_core/e_reg_q"),
                             ("u_core/h_reg", "u_core/g_reg_q")):
        netlist.nets[f"{receiver}_d"].pins.remove((receiver, "D"))
        netlist.instances[receiver].pins["D"] = source
        netlist.nets[source].pins.append((receiver, "D"))

    first = stitched(build, "chain_0", 0, cells, {"u_core/f_reg": "hold_0"})
    second = stitched(build, "chain_1", 1, other, {})
    return build.netlist, first, second


def cell_names(*short: str) -> list[str]:
    return [f"u_core/{name}_reg" for name in short]


def render(design, isolate: set[tuple[str, str]]):
    netlist, first, second = design
    plan = plan_of(reordered(first, cell_names("s0", "a", "c", "b", "d", "e", "f")), second)
    changes, _moved, _removed = outputs.render_reorder_changes(plan, netlist, frozenset(isolate), BUF)
    return plan, changes, replay(netlist, changes)


def pair(a: str, b: str) -> tuple[str, str]:
    return (f"u_core/{a}_reg", f"u_core/{b}_reg")


# pairs that the stitched order has already, in chain order
ISOLATED = [pair("s0", "a"), pair("d", "e"), pair("g", "h")]


def isolation_buffers(replayed: Replayed) -> dict[str, tuple[str, str]]:
    """Each new bsk_iso cell with the nets on its input and output."""
    found = {}
    for name in replayed.added:
        if name.startswith("bsk_iso"):
            found[name] = (replayed.connections.get((name, "A")), replayed.connections.get((name, "Y")))
    return found


# Rendering

def test_each_isolated_hop_gets_one_buffer_on_its_driver(design):
    netlist, _, _ = design
    plan, changes, replayed = render(design, set(ISOLATED) | {pair("e", "f")})
    buffers = isolation_buffers(replayed)
    cells = {c.instance: c for chain in plan.chains for c in chain.cells}

    # pairs in chain order; the hop into f runs through the repair's buffer and is left
    assert len(buffers) == len(ISOLATED), changes
    by_receiver = {}
    for name, (source, target) in buffers.items():
        loads = replayed.loads(target)
        assert len(loads) == 1, f"{name} drives {sorted(loads)}"
        receiver, pin = next(iter(loads))
        assert pin == "SI"
        by_receiver[receiver] = name
    assert sorted(by_receiver) == sorted(b for _, b in ISOLATED)

    numbers = []
    for driver, receiver in ISOLATED:
        name = by_receiver[receiver]
        match = ISOLATION_NAME.match(name)
        assert match, f"isolation buffer named {name}"
        numbers.append(int(match.group(1)))
        source, target = buffers[name]
        assert source == f"{driver}_q", f"{name} input on {source}, not on the output of {driver}"
        assert target == f"{name}_y"
        assert target in replayed.new_nets

        # on the driver's own site, which detailed placement then legalizes
        master, x, y = replayed.added[name]
        assert master == BUF
        width, height = netlist.masters[BUF].width, netlist.masters[BUF].height
        site = netlist.masters[cells[driver].master]
        offset = (x + width / 2 - cells[driver].x, y + height / 2 - cells[driver].y)
        assert abs(offset[0]) <= site.width / 2 and abs(offset[1]) <= site.height / 2, \
            f"{name} stands {offset} um off the centre of its driver {driver}"
    assert numbers == list(range(len(ISOLATED))), f"numbers in chain order: {numbers}"


def test_new_pairs_are_isolated_too(design):
    # b's old receiver c moves away before b's buffer goes onto b's output
    _, changes, replayed = render(design, {pair("a", "c"), pair("b", "d"), pair("d", "e")})
    buffers = isolation_buffers(replayed)
    assert buffers == {"bsk_iso_0": ("u_core/a_reg_q", "bsk_iso_0_y"),
                       "bsk_iso_1": ("u_core/b_reg_q", "bsk_iso_1_y"),
                       "bsk_iso_2": ("u_core/d_reg_q", "bsk_iso_2_y")}, changes
    for name, receiver in (("bsk_iso_0", "c"), ("bsk_iso_1", "d"), ("bsk_iso_2", "e")):
        assert replayed.loads(f"{name}_y") == {(f"u_core/{receiver}_reg", "SI")}
    assert replayed.connections[("u_core/b_reg", "SI")] == "u_core/c_reg_q"
    assert not replayed.removed, changes


def test_a_pair_outside_the_set_is_a_plain_move(design):
    _, _, replayed = render(design, set(ISOLATED))
    assert replayed.connections[("u_core/b_reg", "SI")] == "u_core/c_reg_q"
    assert replayed.connections[("u_core/d_reg", "SI")] == "u_core/b_reg_q"

    # nothing isolated, nothing added
    _, changes, plain = render(design, set())
    assert not plain.added, changes
    assert plain.connections[("u_core/c_reg", "SI")] == "u_core/a_reg_q"
    assert plain.connections[("u_core/e_reg", "SI")] == "u_core/d_reg_q"
    assert pins_named(changes, "u_core/h_reg") == []


def test_a_hop_through_a_repair_buffer_is_left_as_it_is(design):
    _, changes, replayed = render(design, {pair("e", "f")})
    assert not replayed.added, changes
    assert replayed.connections[("u_core/f_reg", "SI")] == "hold_0_y"
    assert replayed.connections[("hold_0", "A")] == "u_core/e_reg_q"
    assert "hold_0" not in replayed.removed
    assert pins_named(changes, "u_core/f_reg") == []


def test_drivers_keep_their_functional_loads(design):
    netlist, _, _ = design
    _, _, replayed = render(design, set(ISOLATED))
    for driver in cell_names("s0", "a", "b", "c", "d", "e", "g"):
        net = f"{driver}_q"
        functional = {pin for pin in netlist.nets[net].pins if pin[1] not in ("SI", *OUTPUT_PINS)}
        assert functional <= replayed.loads(net), f"{net} lost {sorted(functional - replayed.loads(net))}"
    assert ("u_core/sum", "A") in replayed.loads("u_core/a_reg_q")
    assert ("u_core/sum", "B") in replayed.loads("u_core/d_reg_q")


def test_every_chain_follows_its_order_through_the_buffers(design):
    netlist, _, _ = design
    plan, _, replayed = render(design, set(ISOLATED))
    masters = {name: instance.master for name, instance in netlist.instances.items()}
    masters.update({name: added[0] for name, added in replayed.added.items()})
    drivers = {}
    for (instance, pin), net in replayed.connections.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (instance, pin)
    for chain in plan.chains:
        previous = chain.scan_in
        for cell in chain.cells:
            net = replayed.connections[(cell.instance, "SI")]
            while net in drivers and masters[drivers[net][0]] == BUF:
                net = replayed.connections[(drivers[net][0], "A")]
            expected = previous if previous == chain.scan_in else f"{previous}_q"
            assert net == expected, f"{cell.instance}/SI reaches {net}, not {expected}"
            previous = cell.instance


# Dont-touch receiver

def dont_touch_design():
    build = Builder(1, width=100, height=10)
    cells = [build.scan_cell(f"u_bist/{name}_reg", "clk_a", RISE, x, 5, segment=False,
                             dont_touch=name == "x")
             for name, x in (("s0", 2), ("a", 4), ("x", 30), ("b", 32))]
    chain = stitched(build, "chain_0", 0, cells, {})
    return build.netlist, chain


def test_a_dont_touch_receiver_keeps_its_scan_connection():
    netlist, chain = dont_touch_design()
    model = TimingModel(20.0, Router([]))
    model.critical = {"u_bist/a_reg"}
    isolate = isolated_pairs([chain], model, 10.0)
    plan = plan_of(chain)
    changes, _, _ = outputs.render_reorder_changes(plan, netlist, isolate, BUF)
    replayed = replay(netlist, changes)
    assert replayed.connections[("u_bist/x_reg", "SI")] == "u_bist/a_reg_q"
    assert pins_named(changes, "u_bist/x_reg") == []
    assert not isolation_buffers(replayed), changes


# The isolated pairs

def scan_cell(name: str, x: float, y: float = 0.0, edge: str = RISE) -> ScanCell:
    return ScanCell(instance=name, master="SDFHx1_ASAP7_75t_R", si_pin="SI", se_pin="SE", out_pin="QN",
                    out_inverts=True, clock_pin="CLK", clock_net="clk_a", clock="clk_a", edge=edge,
                    clock_net_inverted=False, gate=None, x=x, y=y)


def latch(name: str, x: float) -> ChainElement:
    return ChainElement("lockup", lockup=Lockup(instance=name, master=DHL, in_pin="D", out_pin="Q",
                                                clock_pin="CLK", clock="clk_a", clock_net="clk_a",
                                                open_phase="high", x=x, y=0.0))


def test_isolated_pairs_are_the_long_hops_out_of_critical_cells():
    # a macro between v and w makes their 8 um hop 28 um long
    obstacles = [Rect(103.0, -10.0, 105.0, 10.0)]
    cells = {name: scan_cell(name, x) for name, x in (("p", 0), ("q", 10), ("r", 20.5), ("s", 40),
                                                      ("t", 41), ("u", 80), ("v", 100), ("w", 108),
                                                      ("k", 130), ("m", 150))}
    cells["u"] = scan_cell("u", 80, edge=FALL)
    elements = [ChainElement("cell", cell=cells[name]) for name in ("p", "q", "r", "s", "t")]
    elements.append(latch("bsk_lockup_0_0", 60))
    elements += [ChainElement("cell", cell=cells[name]) for name in ("u", "v", "w", "k", "m")]
    chain = Chain("chain_0", "scan_in[0]", "scan_out[0]", elements)

    model = TimingModel(20.0, Router(obstacles))
    # p to q is exactly L, t reaches u only through the latch, k is not critical
    # and m faces the scan-out port
    model.critical = {"p", "q", "s", "t", "u", "v", "m"}
    found = isolated_pairs([chain], model, 10.0)
    assert found == {("q", "r"), ("u", "v"), ("v", "w")}


def test_the_isolate_length_sets_the_boundary():
    cells = [scan_cell("a", 0), scan_cell("b", 6), scan_cell("c", 12.5), scan_cell("d", 12.5, 7.0)]
    chain = Chain("chain_0", "scan_in[0]", "scan_out[0]", [ChainElement("cell", cell=c) for c in cells])
    model = TimingModel(20.0, Router([]))
    model.critical = {"a", "b", "c"}
    assert isolated_pairs([chain], model, 10.0) == set()
    assert isolated_pairs([chain], model, 6.5) == {("c", "d")}
    assert isolated_pairs([chain], model, 6.0) == {("b", "c"), ("c", "d")}
    assert isolated_pairs([chain], model, 0.0) == {("a", "b"), ("b", "c"), ("c", "d")}
    model.critical = set()
    assert isolated_pairs([chain], model, 0.0) == set()
