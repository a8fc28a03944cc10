"""Rules of the reorder's timer rounds that need no timer: tail bound, ranking, hop cost and moves."""

from __future__ import annotations

import itertools
import math

import pytest

from basilisk.model import FALL, RISE, Chain, ChainElement, ChainPlan, Lockup, ScanCell
from basilisk.order import Router
from basilisk.reorder import (CornerData, Round, TimingModel, changeable, first_counts, layout,
                              reorder_chain, stitched_reach, tail_bound, timer_buffers)

MARGIN = 20.0
BUFFER_DELAY = 15.0
WEIGHT = 25.0


def cell(name: str, x: float, y: float = 0.0, clock: str = "clk_a", edge: str = RISE) -> ScanCell:
    return ScanCell(instance=name, master="SDFHx1_ASAP7_75t_R", si_pin="SI", se_pin="SE", out_pin="QN",
                    out_inverts=True, clock_pin="CLK", clock_net=clock, clock=clock, edge=edge,
                    clock_net_inverted=False, gate=None, x=x, y=y)


def lockup(name: str, x: float) -> ChainElement:
    return ChainElement("lockup", lockup=Lockup(instance=name, master="DHLx1_ASAP7_75t_R", in_pin="D",
                                                out_pin="Q", clock_pin="CLK", clock="clk_a",
                                                clock_net="clk_a", open_phase="high", x=x, y=0.0))


def chain(*items) -> Chain:
    elements = [item if isinstance(item, ChainElement) else ChainElement("cell", cell=item) for item in items]
    return Chain("chain_0", "scan_in[0]", "scan_out[0]", elements)


def names(found: Chain) -> list[str]:
    return [e.cell.instance if e.kind == "cell" else e.lockup.instance for e in found.elements]


def timing_model(cells: list[ScanCell], slow: float = 30.0, fast: float = 30.0) -> TimingModel:
    """Every untimed pair gets the given model slack at each corner, whatever its length."""
    model = TimingModel(MARGIN, Router([]))
    for name, base in (("slow", slow), ("fast", fast)):
        corner = CornerData(name, fit=(base, 0.0, 0.0))
        for c in cells:
            corner.early[c.instance] = 0.0
            corner.late[c.instance] = 0.0
            corner.hold[c.instance] = 0.0
        model.corners.append(corner)
    for c in cells:
        model.fanout[c.instance] = 1
        model.paths[c.instance] = ()
    return model


def time_pairs(model: TimingModel, pairs: dict[tuple[str, str], tuple[float, float]]):
    model.timed.update(pairs)


def reorder(found: Chain, model: TimingModel, setup_weight: float = 1.0) -> tuple[Chain, bool]:
    return reorder_chain(layout(found, {}), model, WEIGHT, BUFFER_DELAY, setup_weight,
                         stitched_reach([layout(found, {})], model))


# Tail bound

def spec_bound(model_count: int, unsure: int, turned: int, seen: int) -> int:
    q = (turned + 1) / (seen + 2)
    root = math.sqrt(q * unsure * (1 - q) + q * (1 - q) * unsure ** 2 / (seen + 2))
    return model_count + math.ceil(q * unsure + 3 * root)


@pytest.mark.parametrize("model_count, unsure, turned, seen, expected", [
    (7, 0, 3, 40, 7),           # no new pair can turn short
    (0, 0, 0, 0, 0),
    (2, 6, 0, 19, 5),           # q = 1/21
    (0, 10, 0, 0, 17),          # n = 0 gives q = 1/2
    (4, 20, 8, 8, 29),          # k = n gives q = 9/10
    (1, 2, 0, 0, 5),            # qU + 3 sigma is exactly 4
    (10, 100, 5, 200, 20),
])
def test_tail_bound_follows_the_formula(model_count, unsure, turned, seen, expected):
    assert spec_bound(model_count, unsure, turned, seen) == expected
    assert tail_bound(model_count, unsure, turned, seen) == expected


def test_tail_bound_is_never_below_the_model_count():
    for model_count, unsure, seen in itertools.product((0, 3, 50), (0, 1, 7, 200), (0, 1, 5, 90)):
        for turned in sorted({0, seen // 2, seen}):
            bound = tail_bound(model_count, unsure, turned, seen)
            assert bound == spec_bound(model_count, unsure, turned, seen), (model_count, unsure, turned, seen)
            assert bound >= model_count
            if unsure:
                # q is never 0, so a pair called safe can always turn short
                assert bound > model_count


# Ranking of orders

def test_timer_buffers_count_ceil_of_the_worse_shortfall():
    cells = [cell(name, x) for name, x in (("a", 0), ("b", 1), ("c", 2), ("d", 4), ("e", 5), ("f", 6))]
    found = chain(cells[0], cells[1], cells[2], lockup("bsk_lockup_0_0", 3), cells[3], cells[4], cells[5])
    model = timing_model(cells)
    time_pairs(model, {
        ("a", "b"): (50.0, 5.0),        # S = 15, one buffer
        ("b", "c"): (4.999, 30.0),      # S just above 15, two
        ("d", "e"): (20.0, 20.0),       # on the margin, none
        ("e", "f"): (-40.0, 10.0),      # S = 60, four
    })
    assert timer_buffers([found], model, BUFFER_DELAY) == 7


def test_orders_rank_by_buffers_then_short_hops_then_wire():
    def made(number, buffers, short, wire):
        return Round(number, [], [], model_count=0, timer_count=short, bound=None, buffers=buffers, wire=wire)

    rounds = [made(0, 19, 5, 100.0), made(1, 6, 4, 150.0), made(2, 6, 2, 300.0), made(3, 6, 2, 250.0),
              made(4, 7, 0, 90.0)]
    ranked = sorted(rounds, key=lambda r: r.rank)
    assert [r.number for r in ranked] == [3, 2, 1, 4, 0]
    assert min(rounds, key=lambda r: r.rank).number == 3


# Hop cost

def test_timed_pair_costs_the_timer_slack():
    cells = [cell("a", 0), cell("b", 10)]
    model = timing_model(cells, slow=-80.0, fast=-80.0)
    time_pairs(model, {("a", "b"): (25.0, 12.0)})
    model.allowance = [30.0, 30.0]
    assert model.shortfall("a", "b", 10.0) == pytest.approx(8.0)
    assert model.shortfall("a", "b", 500.0) == pytest.approx(8.0)


def test_untimed_pair_costs_the_model_slack_less_the_allowance_of_each_corner():
    cells = [cell("a", 0), cell("b", 10)]
    model = timing_model(cells, slow=50.0, fast=30.0)
    assert model.shortfall("a", "b", 10.0) == pytest.approx(0.0)
    model.allowance = [15.0, 0.0]
    assert model.shortfall("a", "b", 10.0) == pytest.approx(0.0)
    model.allowance = [0.0, 15.0]
    assert model.shortfall("a", "b", 10.0) == pytest.approx(5.0)
    model.allowance = [40.0, 12.0]
    assert model.shortfall("a", "b", 10.0) == pytest.approx(10.0)
    # a pair timed since then no longer sees the allowance
    time_pairs(model, {("a", "b"): (40.0, 40.0)})
    assert model.shortfall("a", "b", 10.0) == pytest.approx(0.0)


def line_chain():
    """F A B C L in chain order; the shortest wire visits C before B."""
    cells = [cell("F", 0), cell("A", 2), cell("B", 6), cell("C", 4), cell("L", 8)]
    return chain(*cells), cells


def stitched_pairs(found: Chain, slack: float) -> dict[tuple[str, str], tuple[float, float]]:
    order = names(found)
    return {(a, b): (slack, slack) for a, b in zip(order, order[1:])}


def test_a_pair_that_the_timer_passed_holds_against_a_pessimistic_model():
    found, cells = line_chain()
    model = timing_model(cells)
    for corner in model.corners:
        corner.late["B"] = 100.0
    time_pairs(model, stitched_pairs(found, 50.0))
    reordered, changed = reorder(found, model)
    assert names(reordered) == ["F", "A", "B", "C", "L"] and not changed

    # without the timer's word, every hop into B looks alike and wire decides
    model.timed.clear()
    reordered, changed = reorder(found, model)
    assert names(reordered) == ["F", "A", "C", "B", "L"] and changed


def test_a_pair_that_the_timer_failed_is_left():
    found, cells = line_chain()
    model = timing_model(cells)
    time_pairs(model, stitched_pairs(found, 50.0))
    time_pairs(model, {("A", "C"): (-100.0, -100.0)})
    reordered, _ = reorder(found, model)
    order = names(reordered)
    assert order[order.index("A") + 1] != "C", f"the reorder kept a pair that the timer failed: {order}"
    assert order == ["F", "A", "B", "C", "L"]


@pytest.mark.parametrize("allowance, moves", [
    ([0.0, 0.0], True),
    ([9.0, 9.0], True),
    ([10.0, 0.0], True),        # model slack of new pairs exactly on the margin
    ([0.0, 15.0], False),
    ([15.0, 0.0], False),
])
def test_allowance_keeps_a_timed_order_against_new_pairs(allowance, moves):
    found, cells = line_chain()
    model = timing_model(cells)
    time_pairs(model, stitched_pairs(found, 50.0))
    time_pairs(model, {("A", "B"): (15.0, 15.0)})
    model.allowance = allowance
    reordered, changed = reorder(found, model)
    assert changed == moves
    assert names(reordered) == (["F", "A", "C", "B", "L"] if moves else ["F", "A", "B", "C", "L"])


# Setup weight

def setup_chain():
    """X is setup-critical; F X B A L saves 4 um on its hop for 6 um elsewhere."""
    cells = [cell("F", 0, 0), cell("X", 1, 0), cell("A", 7, 6), cell("B", 8, 1), cell("L", 20, 0)]
    found = chain(*cells)
    model = timing_model(cells)
    model.critical = {"X"}
    return found, model


@pytest.mark.parametrize("setup_weight, moves", [(0.0, False), (0.4, False), (0.6, True), (1.0, True)])
def test_setup_weight_counts_the_critical_hop_one_plus_g_times(setup_weight, moves):
    found, model = setup_chain()
    reordered, changed = reorder(found, model, setup_weight)
    assert changed == moves
    assert names(reordered) == (["F", "X", "B", "A", "L"] if moves else ["F", "X", "A", "B", "L"])


def test_critical_cell_drives_no_longer_hop_than_stitched():
    cells = [cell("F", 0), cell("A", 2), cell("B", 4), cell("C", 6), cell("L", 8)]
    found = chain(*cells)

    # the timer fails A into B, and every way round it lengthens A's hop
    free = timing_model(cells)
    time_pairs(free, stitched_pairs(found, 50.0))
    time_pairs(free, {("A", "B"): (-100.0, -100.0)})
    reordered, changed = reorder(found, free)
    order = names(reordered)
    assert changed and order[order.index("A") + 1] != "B"

    critical = timing_model(cells)
    critical.timed = dict(free.timed)
    critical.critical = {"A"}
    reordered, _ = reorder(found, critical)
    order = names(reordered)
    assert order[order.index("A") + 1] == "B", f"A drives a longer hop than its stitched 2 um: {order}"


def test_guard_holds_to_the_stitched_hop_from_a_later_order():
    found, model = setup_chain()
    reach = stitched_reach([layout(found, {})], model)
    assert reach == {"F": 1.0, "X": 12.0, "A": 6.0, "B": 13.0}

    # From a round's order in which X drives B (8 um), the timer fails X into B. X may
    # go back to A, 12 um away, because the guard measures against the stitched order.
    later = chain(*(c for name in ("F", "X", "B", "A", "L") for c in found.cells if c.instance == name))
    time_pairs(model, stitched_pairs(found, 50.0))
    time_pairs(model, {("X", "B"): (-100.0, -100.0)})
    reordered, changed = reorder_chain(layout(later, {}), model, WEIGHT, BUFFER_DELAY, 1.0, reach)
    assert changed and names(reordered) == ["F", "X", "A", "B", "L"]


# Changeable hops

def mixed_chain():
    """A falling run of three, a lockup, and a rising run of five units with a fixed pair."""
    falling = [cell(name, x, edge=FALL) for name, x in (("f0", 0), ("f1", 1), ("f2", 2))]
    rising = [cell(name, x) for name, x in (("r0", 4), ("r1", 5), ("p0", 6), ("p1", 7), ("r2", 8), ("r3", 9))]
    found = chain(*falling, lockup("bsk_lockup_0_0", 3), *rising)
    return found, falling + rising, {"p0": "p1"}


def test_changeable_hops_are_those_between_units_of_long_runs():
    found, _, pairs = mixed_chain()
    movable = changeable([layout(found, pairs)])
    assert movable == {("r0", "r1"), ("r1", "p0"), ("p1", "r2"), ("r2", "r3")}


def test_runs_of_four_units_count_and_runs_of_three_do_not():
    short = chain(cell("a", 0), cell("b", 1), cell("c", 2))
    assert changeable([layout(short, {})]) == set()
    four = chain(cell("a", 0), cell("b", 1), cell("c", 2), cell("d", 3))
    assert changeable([layout(four, {})]) == {("a", "b"), ("b", "c"), ("c", "d")}
    # a fixed pair makes the four cells three units
    assert changeable([layout(four, {"b": "c"})]) == set()


def test_short_runs_and_fixed_segments_never_change():
    found, cells, pairs = mixed_chain()
    model = timing_model(cells)
    time_pairs(model, stitched_pairs(found, 50.0))
    for pair in (("f0", "f1"), ("f1", "f2"), ("p0", "p1")):
        time_pairs(model, {pair: (-200.0, -200.0)})
    time_pairs(model, {("r1", "p0"): (-200.0, -200.0)})
    reordered, changed = reorder_chain(layout(found, pairs), model, WEIGHT, BUFFER_DELAY, 1.0,
                                       stitched_reach([layout(found, pairs)], model))
    order = names(reordered)
    assert changed, "the rising run of five units had a failed pair to leave"
    assert order[:4] == ["f0", "f1", "f2", "bsk_lockup_0_0"]
    assert order[order.index("p0") + 1] == "p1"
    assert order[4] == "r0" and order[-1] == "r3"


def test_first_round_rate_counts_changeable_plain_hops_the_fit_calls_safe():
    found, cells, pairs = mixed_chain()
    model = timing_model(cells)
    for corner in model.corners:
        corner.late["r2"] = 50.0                   # the fit calls p1 into r2 short
        corner.slack.update({c.instance: 50.0 for c in cells})
    model.corners[1].slack["p0"] = 10.0            # timer: r1 into p0 short at the fast corner
    model.corners[0].slack["r3"] = 20.0            # on the margin, not short
    model.corners[1].slack["f1"] = -50.0           # short, but in a run of three
    model.corners[1].slack["r1"] = -50.0           # short, but on a buffered hop
    time_pairs(model, {(a, b): (model.corners[0].slack[b], model.corners[1].slack[b])
                       for a, b in zip(names(found), names(found)[1:]) if "lockup" not in a + b})
    plan = ChainPlan(design="toy", stage="stitch", netlist_digest="", plan_digest="", scan_enable="scan_en",
                     test_mode="test_mode", max_length=20, chains=[found])
    movable = changeable([layout(found, pairs)])
    seen, turned = first_counts(plan, model, {("r0", "r1")}, movable)
    # (r1, p0) and (r2, r3) are counted; (p1, r2) is called short and (r0, r1) is buffered
    assert (seen, turned) == (2, 1)
