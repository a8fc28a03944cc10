"""Clock gates: a tied SE goes to test mode, anything else stops the tool."""

import re

from checks import cells_of
from support import assert_bad_input, is_buffer, load_plan

# Distance within which a new port buffer counts as at its port
AT_PORT_UM = 2.0


def port_net(netlist, port):
    net = netlist.ports[port][1]
    assert net, f"port {port} has no net"
    return net


def buffer_from_port(netlist, net, port):
    """The buffer that drives net straight from the port's own net."""
    drivers = netlist.drivers(net)
    assert len(drivers) == 1 and drivers[0][0] == "pin", f"net {net} is driven by {drivers}"
    _kind, instance, pin = drivers[0]
    master = netlist.master(instance)
    assert is_buffer(master) and pin == "Y", f"net {net} is driven by {instance}/{pin} ({master})"
    assert netlist.net_of(instance, "A") == port_net(netlist, port), (
        f"{instance}/A is on {netlist.net_of(instance, 'A')!r}, not on the net of port {port}")
    return instance


def recorded_gates(stitched):
    return [(gate["instance"], gate["pin"], gate["now"]) for gate in stitched.report["clock_gates"]]


def connects(changes, instance, pin, net):
    return re.search(rf"^\s*basilisk::connect\s+-inst\s+\{{?{re.escape(instance)}\}}?\s+-pin\s+"
                     rf"{re.escape(pin)}\s+-net\s+\{{?{re.escape(net)}\}}?\s*$", changes, re.MULTILINE)


# Port with no load: a new buffer

def test_tied_se_moves_to_test_mode(work):
    stitched, replayed = work.stitched_database("clock_gate")
    [gate] = stitched.report["clock_gates"]
    assert gate["instance"] == "gate_icg"
    assert gate["pin"] == "SE"
    assert gate["now"] == "test_mode"
    assert "0" in str(gate["was"]), f"'was' does not record the constant: {gate['was']!r}"

    before, after = replayed.before, replayed.after
    assert before.net_of("gate_icg", "SE") == "gate_se"
    assert before.load_pins(port_net(before, "test_mode")) == [], "the case's test-mode port has a load"

    se_net = after.net_of("gate_icg", "SE")
    buffer = buffer_from_port(after, se_net, "test_mode")
    assert (buffer, se_net) == ("bsk_test_mode_buf", "bsk_test_mode")
    assert buffer not in before.instances
    assert after.master(buffer) == load_plan(stitched.plan)["cells"]["buffer"]
    test_net = port_net(after, "test_mode")
    assert after.load_pins(test_net) == [(buffer, "A")], f"test-mode port net loads {after.load_pins(test_net)}"
    assert after.load_ports(test_net) == []

    _direction, _net, port_x, port_y = after.ports["test_mode"]
    buffer_x, buffer_y = after.instances[buffer].centre
    distance = (abs(buffer_x - port_x) + abs(buffer_y - port_y)) / after.dbu
    assert distance <= AT_PORT_UM, f"{buffer} is {distance:.1f} um from port test_mode"
    assert after.instances[buffer].status == "PLACED"

    assert connects(stitched.changes, "gate_icg", "SE", "bsk_test_mode"), \
        "no recorded change connects gate_icg/SE to bsk_test_mode"


# Port that drives exactly one buffer: the flow's own buffer

def test_tied_se_joins_the_port_buffer(work):
    stitched, replayed = work.stitched_database("clock_gate_port_buffer")
    assert recorded_gates(stitched) == [("gate_icg", "SE", "test_mode")], \
        "only the tied gate may move; kept_icg is already behind the test-mode port's buffer"

    before, after = replayed.before, replayed.after
    assert before.load_pins(port_net(before, "test_mode")) == [("input1", "A")]
    assert before.net_of("kept_icg", "SE") == "net1"

    se_net = after.net_of("gate_icg", "SE")
    assert buffer_from_port(after, se_net, "test_mode") == "input1"
    assert after.net_of("kept_icg", "SE") == "net1"
    test_net = port_net(after, "test_mode")
    assert after.load_pins(test_net) == [("input1", "A")], \
        f"a second load on the test-mode port net: {after.load_pins(test_net)}"
    assert "bsk_test_mode_buf" not in after.instances
    assert connects(stitched.changes, "gate_icg", "SE", "net1"), \
        "no recorded change connects gate_icg/SE to net1"


# Port that drives logic directly: the port net itself

def test_tied_se_joins_a_port_that_drives_logic(work):
    stitched, replayed = work.stitched_database("clock_gate_shared_port")
    assert recorded_gates(stitched) == [("gate_icg", "SE", "test_mode")], \
        "only the tied gate may move; kept_icg is already on the test-mode port"

    before, after = replayed.before, replayed.after
    test_net = port_net(before, "test_mode")
    assert before.load_pins(test_net) == [("kept_icg", "SE")]

    assert port_net(after, "test_mode") == test_net
    assert after.net_of("gate_icg", "SE") == test_net
    assert sorted(after.load_pins(test_net)) == [("gate_icg", "SE"), ("kept_icg", "SE")]
    assert "bsk_test_mode_buf" not in after.instances
    assert connects(stitched.changes, "gate_icg", "SE", test_net), \
        f"no recorded change connects gate_icg/SE to {test_net}"


def test_gated_cells_keep_their_class(work):
    stitched = work.stitch("clock_gate").require_success()
    [chain] = stitched.report["chains"]
    assert chain["classes"] == ["clk_a:rise"]
    assert len(cells_of(chain)) == 5
    assert all(element["kind"] == "cell" for element in chain["elements"]), "a lockup on a one-class chain"


def test_gate_driven_by_logic_is_refused(work):
    assert_bad_input(work.stitch("clock_gate_logic"), "gate_icg", "gate_se_and")


def test_dont_touch_gate_is_refused(work):
    assert_bad_input(work.stitch("clock_gate", "dont_touch_gate.toml"), "gate_icg")
