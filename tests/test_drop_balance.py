from types import SimpleNamespace

import pytest

from basilisk.drop import BALANCE, _Drop, imbalance
from basilisk.model import RISE, BasiliskError

from test_drop_support import cell_orders, column, ports_below_and_above, released_plan, run_drop
from test_stitch_support import Builder


def test_the_imbalance_counts_the_cells_that_transfers_must_carry():
    assert imbalance([4, 4, 4], 4, 0) == 0
    assert imbalance([6, 3, 3], 4, 0) == 2
    assert imbalance([5, 4, 3], 4, 0) == 1
    # r chains may hold q + 1, and no more of them
    assert imbalance([5, 5, 4], 4, 2) == 0
    assert imbalance([5, 5, 5, 3], 4, 2) == 1
    # the FFT block's vanishing class: 22 chains of 254, one of 253 and one of 188
    assert imbalance([254] * 22 + [253, 188], 251, 5) == 63
    assert imbalance([274] + [254] * 21 + [253, 253], 254, 18) == 19


def paired(build, stem, count, x, y0=5.0):
    """Scan cells in fixed segments of two, in a column."""
    names = []
    for k in range(count):
        first = build.scan_cell(f"{stem}{k}a_reg", "clk_a", RISE, x, y0 + 4 * k, segment=False)
        second = build.scan_cell(f"{stem}{k}b_reg", "clk_a", RISE, x, y0 + 4 * k + 2, segment=False)
        build.fixed(f"{stem}{k}", [first, second])
        names += [first.instance, second.instance]
    return names


def test_segments_longer_than_the_balance_steps_still_balance():
    # q = 4 and r = 0: a chain of six cells in three segments of two, beside two
    # chains of three, gives T = 2, and no transfer lowers T by its length
    old = Builder(3, width=60, height=40)
    long = paired(old, "s", 3, 10)
    short1 = column(old, "a", 3, 30)
    short2 = column(old, "b", 3, 50)
    released = released_plan(old, [long, short1, short2])

    new = Builder(3, width=60, height=40)
    paired(new, "s", 3, 10)
    column(new, "a", 3, 30)
    column(new, "b", 3, 50)
    result = run_drop(released, new)
    assert [len(order) for order in cell_orders(result)] == [4, 4, 4]
    counts = result.report["counts"]
    # one segment of two, then a single cell passed on
    assert counts["balance_transfers"] == 3
    assert counts["balance_least"] == 2
    for order in cell_orders(result):
        for k in range(3):
            if f"s{k}a_reg" in order:
                at = order.index(f"s{k}a_reg")
                assert order[at + 1] == f"s{k}b_reg"


def test_a_balance_that_no_transfer_brings_closer_stops_the_drop():
    # six cells in segments of two on two chains: 4 and 2 cannot become 3 and 3
    old = Builder(2, width=40, height=40)
    first = paired(old, "s", 2, 10)
    second = paired(old, "t", 1, 30)
    released = released_plan(old, [first, second])

    new = Builder(2, width=40, height=40)
    paired(new, "s", 2, 10)
    paired(new, "t", 1, 30)
    with pytest.raises(BasiliskError, match="the plan cannot balance: chain_0 holds 4 cells, and no "
                                            "transfer"):
        run_drop(released, new)


def test_the_sizing_of_the_stitch_stops_a_drop_that_grew_too_long():
    old = Builder(2, max_length=4, width=40, height=40)
    released = released_plan(old, [column(old, "a", 4, 10), column(old, "b", 4, 30)])
    new = Builder(2, max_length=4, width=40, height=40)
    column(new, "a", 5, 10)
    column(new, "b", 4, 30)
    with pytest.raises(BasiliskError, match="9 scan cells in 2 chains need chains of 5 cells, above "
                                            "max_length 4"):
        run_drop(released, new)


def test_the_balance_takes_an_added_cell_before_one_in_its_released_place():
    old = ports_below_and_above(Builder(2, width=40, height=40), [10, 30])
    released = released_plan(old, [column(old, "a", 4, 10), column(old, "b", 3, 30)])

    new = ports_below_and_above(Builder(2, width=40, height=40), [10, 30])
    column(new, "a", 4, 10)
    column(new, "b", 3, 30)
    # next to chain_0's cells, so it is placed there first
    new.scan_cell("new_reg", "clk_a", RISE, 12, 8)
    result = run_drop(released, new)
    orders = cell_orders(result)
    assert "new_reg" in orders[1]
    assert orders[0] == [f"a{k}_reg" for k in range(4)]
    counts = result.report["counts"]
    assert counts["balance_transfers"] == 1 and counts["balance_moves"] == 0
    assert counts["balance_least"] == 0 and counts["in_place"] == 7


def test_which_chains_end_long_is_chosen_by_wire_with_the_cells():
    # three cells lost from the middle chain: the cells that make up for them come
    # from its neighbours, not from the chains that an index would pick
    xs = [10, 45, 50, 55, 90]
    old = ports_below_and_above(Builder(5, width=100, height=40), xs)
    orders = [column(old, f"c{k}_", 5, x) for k, x in enumerate(xs)]
    released = released_plan(old, orders)

    new = ports_below_and_above(Builder(5, width=100, height=40), xs)
    for k, x in enumerate(xs):
        column(new, f"c{k}_", 2 if k == 2 else 5, x)
    result = run_drop(released, new)
    lengths = [len(order) for order in cell_orders(result)]
    # F = 22 gives q = 4 and r = 2
    assert sorted(lengths) == [4, 4, 4, 5, 5]
    assert lengths[2] == 4
    donors = {row["released_chain"] for row in result.report["cells"] if row["reason"] == "balance"}
    assert donors <= {"chain_1", "chain_3"}
    assert result.report["counts"]["balance_least"] == 2


def test_a_moved_segment_has_no_cell_left_in_place_for_the_balance():
    # The balance breaks ties on a cached count of cells still in place, and a
    # segment that it moves twice must not keep its count from before the first move.
    drop = _Drop(released=None, design=SimpleNamespace(plan=None), rename=None, released_fixed={},
                 released_names=None, move_cost=1.0, stitch_wire=None)
    drop.carried = {"a_reg": None, "b_reg": None, "c_reg": None}
    moved = SimpleNamespace(ident=0, cells=[SimpleNamespace(instance="a_reg"),
                                            SimpleNamespace(instance="b_reg")])
    kept = SimpleNamespace(ident=1, cells=[SimpleNamespace(instance="c_reg"),
                                           SimpleNamespace(instance="new_reg")])
    assert drop.still_in_place(moved) == 2
    assert drop.still_in_place(kept) == 1

    drop.mark(moved, BALANCE)
    assert drop.still_in_place(moved) == 0
    assert drop.still_in_place(kept) == 1
