"""Ordering keeps cells behind one clock gate together."""

from basilisk.model import RISE, Segment
from basilisk.order import GATE_CHANGE_COST_UM, Router, order_chain

from test_stitch_support import Builder


def gated_row(gates):
    build = Builder(1)
    segments = []
    for index, gate in enumerate(gates):
        cell = build.scan_cell(f"c{index}", "clk", RISE, 10.0 + 2.0 * index, 10.0, segment=False)
        cell.gate = gate
        segments.append(Segment(cell.instance, [cell]))
    return segments


def changes(order):
    cells = [segment.entry for segment in order.segments]
    return sum(1 for a, b in zip(cells, cells[1:]) if a.gate != b.gate)


def test_alternating_gates_are_grouped():
    # cells 2 um apart in a row, behind gates that alternate along it
    segments = gated_row(["g1", "g2"] * 6)
    order = order_chain([segments], (9.0, 10.0), (34.0, 10.0), Router([]))
    assert changes(order) == 1
    # the detour it pays for that is far below one gate change per hop
    assert order.cost < 11 * 2.0 + GATE_CHANGE_COST_UM * 2 + 2 * 25.0


def test_one_gate_keeps_the_shortest_path():
    segments = gated_row(["g1"] * 8)
    order = order_chain([segments], (9.0, 10.0), (26.0, 10.0), Router([]))
    assert [segment.entry.instance for segment in order.segments] == [f"c{i}" for i in range(8)]
    assert changes(order) == 0
