import json

import pytest

from basilisk.drop import in_place, render_drop_text
from basilisk.model import FALL, RISE

from test_drop_support import (cell_orders, check_counts, column, ports_below_and_above,
                               released_plan, run_drop)
from test_drop_match import Map
from test_stitch_support import DLL, Builder


# Which cells the report names as in place

def places(released, new, moved=()):
    return in_place(new, {name: k for k, name in enumerate(released)}, lambda name: name not in moved)


def test_a_cell_moved_past_an_added_cell_only_stays_in_place():
    # the added cell y does not count, so x still stands between p and n
    assert places(["p", "x", "n"], ["p", "y", "x", "n"], moved={"x"}) == {"p", "x", "n"}


def test_a_cell_moved_past_an_untouched_neighbour_is_the_move():
    # x and n tie for the longest common order; n was never moved, so x is the move
    assert places(["p", "x", "n", "m"], ["p", "n", "x", "m"], moved={"x"}) == {"p", "n", "m"}
    assert places(["p", "x", "n", "m"], ["p", "n", "x", "m"], moved={"n"}) == {"p", "x", "m"}


def test_among_equal_choices_the_earliest_released_cells_stay():
    assert places(["a", "b", "c"], ["c", "b", "a"]) == {"a"}
    assert places(["a", "b", "c", "d"], ["b", "a", "d", "c"]) == {"a", "c"}


def test_the_longest_common_order_comes_before_untouched_cells():
    # b was never moved, but a and c moved together past it keep two cells in place
    assert places(["b", "a", "c"], ["a", "c", "b"], moved={"a", "c"}) == {"a", "c"}


def test_cells_from_other_chains_and_added_cells_are_ignored():
    assert places(["a", "b"], ["z", "b", "q", "a"]) == {"a"}
    assert places([], ["z"]) == set()


# Lockup latches

def mixed_chain(build, skip=()):
    """One chain: clk_a falling, clk_b falling, clk_a rising, clk_b rising, three cells each."""
    names = []
    for k, (clock, edge) in enumerate((("clk_a", FALL), ("clk_b", FALL), ("clk_a", RISE),
                                       ("clk_b", RISE))):
        for j in range(3):
            name = f"{clock[-1]}{edge[0]}{j}_reg"
            if name not in skip:
                build.scan_cell(name, clock, edge, 10, 5 + 6 * k + 2 * j)
            names.append(name)
    return names


def test_a_latch_keeps_its_name_when_its_launching_cell_is_removed():
    old = ports_below_and_above(Builder(1, width=20, height=40), [10])
    names = mixed_chain(old)
    released = released_plan(old, [names])
    assert [latch.instance for latch in released.chains[0].lockups] == [
        "bsk_lockup_0_0", "bsk_lockup_0_1", "bsk_lockup_0_2"]

    new = ports_below_and_above(Builder(1, width=20, height=40), [10])
    mixed_chain(new, skip={"bf2_reg"})
    result = run_drop(released, new)
    latches = {item["name"]: item for item in result.report["lockups"]}
    assert latches["bsk_lockup_0_1"]["status"] == "kept"
    assert latches["bsk_lockup_0_1"]["launching_cell"] == {"released": "bf2_reg", "new": "bf1_reg"}
    chain = result.chain_plan.chains[0]
    assert [latch.instance for latch in chain.lockups] == [
        "bsk_lockup_0_0", "bsk_lockup_0_1", "bsk_lockup_0_2"]
    assert result.report["counts"]["lockups_kept"] == 3


def test_a_vanished_class_removes_its_latches_and_names_a_new_one_above_every_used_number():
    old = ports_below_and_above(Builder(1, width=20, height=40), [10])
    names = mixed_chain(old)
    released = released_plan(old, [names])
    # repair made one released latch a DLLx2; the drop takes the plan's master again
    released.chains[0].lockups[2].master = "DLLx2_ASAP7_75t_R"

    new = ports_below_and_above(Builder(1, width=20, height=40), [10])
    mixed_chain(new, skip={"bf0_reg", "bf1_reg", "bf2_reg"})
    result = run_drop(released, new)
    latches = {item["name"]: item for item in result.report["lockups"]}
    assert latches["bsk_lockup_0_0"]["status"] == "removed"
    assert latches["bsk_lockup_0_1"]["status"] == "removed"
    assert latches["bsk_lockup_0_2"]["status"] == "kept"
    assert latches["bsk_lockup_0_2"]["master"] == DLL
    assert latches["bsk_lockup_0_3"]["status"] == "added"
    assert latches["bsk_lockup_0_3"]["change"] == {"from": "clk_a:fall", "to": "clk_a:rise"}
    chain = result.chain_plan.chains[0]
    assert [latch.instance for latch in chain.lockups] == ["bsk_lockup_0_3", "bsk_lockup_0_2"]
    # never two latches in series
    kinds = [element.kind for element in chain.elements]
    assert all(not (a == b == "lockup") for a, b in zip(kinds, kinds[1:]))


def test_a_segment_from_falling_to_rising_goes_where_no_rise_feeds_a_fall():
    # A new fixed segment from clk_a:fall to clk_a:rise. The end of the clk_a:fall
    # run would let its rising cell feed the clk_b:fall run, which no latch can join.
    old = ports_below_and_above(Builder(1, width=20, height=40), [10])
    names = mixed_chain(old)
    released = released_plan(old, [names])

    new = ports_below_and_above(Builder(1, width=20, height=40), [10])
    mixed_chain(new, skip={"af2_reg"})
    first = new.scan_cell("af2_reg", "clk_a", FALL, 10, 9, segment=False)
    second = new.scan_cell("bridge_reg", "clk_a", RISE, 10, 10, segment=False)
    new.fixed("bridge", [first, second])
    result = run_drop(released, new)
    cells = result.chain_plan.chains[0].cells
    edges = [cell.edge for cell in cells]
    assert edges == sorted(edges, key=lambda edge: edge != FALL)
    order = [cell.instance for cell in cells]
    at = order.index("af2_reg")
    assert order[at + 1] == "bridge_reg"
    assert [str(cell.edge_class) for cell in cells[at - 1:at + 3]] == [
        "clk_b:fall", "clk_a:fall", "clk_a:rise", "clk_a:rise"]
    changes = sum(1 for a, b in zip(cells, cells[1:]) if a.edge_class != b.edge_class)
    assert changes == len(result.chain_plan.chains[0].lockups)


# Improvement

def far_cell_case(move_cost):
    """a1 of a column has moved to the far end of it in the new placement."""
    old = ports_below_and_above(Builder(1, width=20, height=40), [10])
    names = column(old, "a", 4, 10)
    released = released_plan(old, [names])
    new = ports_below_and_above(Builder(1, width=20, height=40), [10])
    for k in range(4):
        new.scan_cell(f"a{k}_reg", "clk_a", RISE, 10, 30 if k == 1 else 5 + 2 * k)
    return run_drop(released, new, move_cost=move_cost)


def test_a_relocation_past_untouched_neighbours_is_a_move_by_the_improvement():
    result = far_cell_case(25.0)
    assert cell_orders(result) == [["a0_reg", "a2_reg", "a3_reg", "a1_reg"]]
    rows = result.report["cells"]
    assert rows == [{"name": "a1_reg", "released_name": "a1_reg", "status": "moved_on_chain",
                     "chain": "chain_0", "released_chain": "chain_0", "reason": "improvement",
                     "renamed": False, "steps": ["improvement"]}]
    assert result.report["counts"]["improvement_moves"] == 1
    assert result.report["wire"]["new"] < result.report["wire"]["carried"]


def test_a_move_cost_above_every_detour_leaves_the_released_order():
    result = far_cell_case(100.0)
    assert cell_orders(result) == [["a0_reg", "a1_reg", "a2_reg", "a3_reg"]]
    assert result.report["counts"]["improvement_moves"] == 0
    assert result.report["move_cost"] == 100.0


def test_a_renamed_cell_far_from_its_chain_travels_in_a_cycle():
    # chain_0 runs up x = 10, chain_1 up x = 60 and then across to its scan-out port
    # above chain_0's. The renamed a2 now sits among chain_1's cells.
    old = Builder(2, width=80, height=50)
    ports_below_and_above(old, [10, 60])
    old.netlist.ports["scan_out[1]"].x = 12
    a = column(old, "a", 6, 10)
    b = column(old, "b", 5, 60)
    old.scan_cell("c_reg", "clk_a", RISE, 12, 35)
    released = released_plan(old, [a, b + ["c_reg"]])

    new = Builder(2, width=80, height=50)
    ports_below_and_above(new, [10, 60])
    new.netlist.ports["scan_out[1]"].x = 12
    for k in range(6):
        name = "a2_new_reg" if k == 2 else f"a{k}_reg"
        new.scan_cell(name, "clk_a", RISE, 60.5 if k == 2 else 10, 10.1 if k == 2 else 5 + 2 * k)
    column(new, "b", 5, 60)
    new.scan_cell("c_reg", "clk_a", RISE, 12, 35)
    result = run_drop(released, new, rename=Map({"a2_reg": "a2_new_reg"}))
    orders = cell_orders(result)
    assert "a2_new_reg" in orders[1] and "c_reg" in orders[0]
    rows = {row["name"]: row for row in result.report["cells"]}
    assert rows["a2_new_reg"]["status"] == "moved_to_chain"
    assert rows["a2_new_reg"]["reason"] == "improvement" and rows["a2_new_reg"]["renamed"]
    assert rows["c_reg"]["status"] == "moved_to_chain" and rows["c_reg"]["reason"] == "improvement"
    counts = result.report["counts"]
    assert counts["improvement_moves"] == 2 and counts["renamed"] == 1
    assert [len(order) for order in orders] == [6, 6]


# Wire figures

def test_the_wire_of_the_new_chains_counts_the_hops_inside_segments():
    # a fixed segment of three cells 10 um apart on a straight chain: the new
    # chains run 40 um from port to port, 20 of them inside the segment
    def design():
        build = ports_below_and_above(Builder(1, width=20, height=40), [10])
        cells = [build.scan_cell(f"s{k}_reg", "clk_a", RISE, 10, 10 + 10 * k, segment=False)
                 for k in range(3)]
        build.fixed("cfg", cells)
        return build

    old = design()
    released = released_plan(old, [["s0_reg", "s1_reg", "s2_reg"]])
    result = run_drop(released, design())
    wire = result.report["wire"]
    assert wire["new"] == pytest.approx(40.0)
    assert wire["carried"] == pytest.approx(40.0)
    assert wire["longest_hop"]["length"] == pytest.approx(10.0)


# Report files

def test_the_text_report_gives_the_counts_cells_and_latches():
    old = ports_below_and_above(Builder(1, width=20, height=40), [10])
    released = released_plan(old, [mixed_chain(old)])
    new = ports_below_and_above(Builder(1, width=20, height=40), [10])
    mixed_chain(new, skip={"bf0_reg", "bf1_reg", "bf2_reg"})
    result = run_drop(released, new, stitch_wire=123.4)
    text = render_drop_text(result.report)
    assert "removed                                    3" not in text
    assert "| removed" not in text
    for needle in ("Counts", "Cells", "Lockup latches", "bsk_lockup_0_3", "no match",
                   "scan wire, stitch from nothing             123.4 um"):
        assert needle in text
    json.dumps(result.report)
    assert result.report["format"] == "basilisk-drop" and result.report["version"] == 1


@pytest.mark.parametrize("skip", [set(), {"ar0_reg"}])
def test_the_counts_add_up_for_small_drops(skip):
    old = ports_below_and_above(Builder(1, width=20, height=40), [10])
    released = released_plan(old, [mixed_chain(old)])
    new = ports_below_and_above(Builder(1, width=20, height=40), [10])
    mixed_chain(new, skip=skip)
    run_drop(released, new)


def test_the_recount_fails_on_a_report_that_does_not_add_up():
    old = ports_below_and_above(Builder(1, width=20, height=40), [10])
    released = released_plan(old, [mixed_chain(old)])
    new = ports_below_and_above(Builder(1, width=20, height=40), [10])
    mixed_chain(new, skip={"bf0_reg"})
    result = run_drop(released, new)
    for change in (lambda report: report["counts"].update(in_place=report["counts"]["in_place"] + 1),
                   lambda report: report["cells"].pop(0),
                   lambda report: report["lockups"].pop(),
                   lambda report: report["counts"].update(balance_least=5)):
        report = json.loads(json.dumps(result.report))
        change(report)
        with pytest.raises(AssertionError):
            check_counts(report, released, result.chain_plan)
