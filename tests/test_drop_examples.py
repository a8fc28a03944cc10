"""The specification's worked examples of a netlist drop, on chains shaped like the FFT
block's released ones."""

from collections import Counter

import pytest

from basilisk.model import FALL, RISE

from test_drop_support import (PITCH_Y, STRIP, cell_orders, fft_builder, fft_cells,
                               released_plan, run_drop)


@pytest.fixture(scope="module")
def released():
    build = fft_builder()
    orders = fft_cells(build)
    return build, orders, released_plan(build, orders)


def classes_of(result, chain):
    return [str(cell.edge_class) for cell in result.chain_plan.chains[chain].cells]


def runs(classes):
    found = []
    for name in classes:
        if not found or found[-1][0] != name:
            found.append([name, 0])
        found[-1][1] += 1
    return [tuple(run) for run in found]


def test_the_released_chains_are_as_the_examples_describe(released):
    _, orders, plan = released
    lengths = [len(order) for order in orders]
    assert sum(lengths) == 6094
    assert [k for k, n in enumerate(lengths) if n == 253] == [2, 15]
    assert [latch.instance for latch in plan.chains[2].lockups] == [
        f"bsk_lockup_2_{n}" for n in range(4)]


def test_a_removed_cell_next_to_a_lockup_latch(released):
    build, orders, plan = released
    host_fall = [n for n in orders[2] if build.cells[n].edge_class.clock == "clk_host"
                 and build.cells[n].edge == FALL]
    gone = host_fall[-1]
    new = fft_builder()
    fft_cells(new, skip={gone})
    result = run_drop(plan, new)

    latch = next(item for item in result.report["lockups"] if item["name"] == "bsk_lockup_2_1")
    assert latch["status"] == "kept"
    assert latch["launching_cell"] == {"released": gone, "new": host_fall[-2]}
    counts = result.report["counts"]
    assert counts["balance_least"] == 1 and counts["balance_moves"] == 1
    moved = [row for row in result.report["cells"] if row["reason"] == "balance"]
    assert len(moved) == 1 and moved[0]["chain"] == "chain_2"
    assert build.cells[moved[0]["name"]].edge == RISE
    # F = 6,093 gives q = 253 and r = 21
    assert Counter(len(order) for order in cell_orders(result)) == {254: 21, 253: 3}
    # the cell joins the run of its own class
    assert len(runs(classes_of(result, 2))) == 5


def test_an_edge_class_that_vanishes(released):
    build, orders, plan = released
    gone = {n for n in orders[2] if n.startswith("u_clk_host/") and build.cells[n].edge == FALL}
    assert len(gone) == 65
    new = fft_builder()
    fft_cells(new, skip=gone)
    result = run_drop(plan, new)

    counts = result.report["counts"]
    assert counts["balance_least"] == 63 and counts["balance_moves"] == 63
    assert counts["balance_transfers"] == 63 and counts["removed"] == 65
    lengths = Counter(len(order) for order in cell_orders(result))
    assert lengths == {252: 5, 251: 19}
    movers = [row for row in result.report["cells"] if row["reason"] == "balance"]
    assert all(row["chain"] == "chain_2" for row in movers)
    assert [run[0] for run in runs(classes_of(result, 2))] == [
        "clk_adc:fall", "clk_adc:rise", "clk_fft:rise", "clk_host:rise"]
    status = {item["name"]: item["status"] for item in result.report["lockups"]}
    assert status == {"bsk_lockup_2_0": "removed", "bsk_lockup_2_1": "removed",
                      "bsk_lockup_2_2": "kept", "bsk_lockup_2_3": "kept", "bsk_lockup_2_4": "added"}
    assert result.chain_plan.chains[2].lockups[0].instance == "bsk_lockup_2_4"


def test_a_chain_that_would_fall_below_the_balance(released):
    build, orders, plan = released
    gone = set(orders[15][100:103])
    new = fft_builder()
    fft_cells(new, skip=gone)
    result = run_drop(plan, new)

    counts = result.report["counts"]
    assert counts["balance_least"] == 3 and counts["balance_moves"] == 3
    lengths = [len(order) for order in cell_orders(result)]
    assert Counter(lengths) == {254: 19, 253: 5}
    movers = [row for row in result.report["cells"] if row["reason"] == "balance"]
    assert {row["chain"] for row in movers} == {"chain_15"}
    # The donors are the chains that end short, chosen by wire with the cells: near
    # chain_15, and none with another class (chain_14 holds clk_adc:rise)
    donors = {int(row["released_chain"].split("_")[1]) for row in movers}
    assert len(donors) == 3 and all(abs(k - 15) <= 3 and k != 14 for k in donors)
    short = {k for k, n in enumerate(lengths) if n == 253}
    assert short == {2, 15} | donors


def test_an_edge_class_that_appears(released):
    build, orders, plan = released

    def debug_clock(new):
        for k in range(20):
            new.scan_cell(f"u_dbg/d{k}_reg", "clk_dbg", RISE, STRIP * 12 + 3 + (k % 4) * 5,
                          60 + (k // 4) * PITCH_Y)

    new = fft_builder()
    fft_cells(new, extra=debug_clock)
    # a move cost that no detour reaches leaves the balance's moves as they are
    result = run_drop(plan, new, move_cost=1000.0)

    counts = result.report["counts"]
    assert counts["added"] == 20
    assert counts["balance_moves"] == 19 and counts["balance_least"] == 0
    assert counts["lockups_added"] == 1
    holders = [k for k, order in enumerate(cell_orders(result))
               if any(name.startswith("u_dbg/") for name in order)]
    assert len(holders) == 1
    chain = holders[0]
    # one run of the new class, at either end of a chain with no falling run
    found = runs(classes_of(result, chain))
    assert ("clk_dbg:rise", 20) in (found[0], found[-1]) and len(found) == 2
    assert [latch.instance for latch in result.chain_plan.chains[chain].lockups] == [
        f"bsk_lockup_{chain}_0"]
    movers = [row for row in result.report["cells"] if row["reason"] == "balance"]
    assert {row["released_chain"] for row in movers} == {f"chain_{chain}"}
    assert all(build.cells[row["name"]].edge_class.clock == "clk_fft" for row in movers)
    assert Counter(len(order) for order in cell_orders(result)) == {255: 18, 254: 6}


def test_an_added_synchronizer(released):
    build, orders, plan = released
    host_rise = [n for n in orders[2] if n.startswith("u_clk_host/") and build.cells[n].edge == RISE]
    anchor = build.cells[host_rise[30]]

    def synchronizer(new):
        first = new.scan_cell("u_sync/meta_reg", "clk_host", RISE, anchor.x + 1, anchor.y + 0.5,
                              segment=False)
        second = new.scan_cell("u_sync/sync_reg", "clk_host", RISE, anchor.x + 1.5, anchor.y + 0.5,
                               segment=False)
        new.fixed("u_sync", [first, second], sync=True)

    new = fft_builder()
    fft_cells(new, extra=synchronizer)
    result = run_drop(plan, new)

    order = cell_orders(result)[2]
    at = order.index("u_sync/meta_reg")
    assert order[at + 1] == "u_sync/sync_reg"
    assert runs(classes_of(result, 2))[-1] == ("clk_host:rise", 69)
    assert all(len(o) == 254 for o in cell_orders(result))
    counts = result.report["counts"]
    assert counts["balance_least"] == 0 and counts["balance_transfers"] == 1
    mover = next(row for row in result.report["cells"] if "balance" in row["steps"])
    assert mover["released_chain"] == "chain_2"
    assert build.cells[mover["name"]].edge_class.clock == "clk_fft"
    # The balance sent it to chain_15, 300 microns away. The improvement may bring it
    # back and pass one cell on through the chains between instead.
    if "improvement" in mover["steps"]:
        assert mover["status"] == "in_place" and mover["reason"] == "moved back into place"
        assert counts["improvement_moves"] > 1
    else:
        assert mover["chain"] == "chain_15"


def test_a_carried_cell_that_becomes_a_first_stage_goes_back_to_its_place(released):
    build, orders, plan = released
    stage = orders[5][120]
    cell = build.cells[stage]

    def second_stage(new):
        new.segments = [s for s in new.segments if s.name != stage]
        first = new.cells[stage]
        second = new.scan_cell("u_sync/sync_reg", "clk_fft", RISE, cell.x, cell.y + 0.3,
                               segment=False)
        new.fixed("u_sync", [first, second], sync=True)

    new = fft_builder()
    fft_cells(new, extra=second_stage)
    result = run_drop(plan, new)
    order = cell_orders(result)[5]
    at = order.index(stage)
    assert order[at + 1] == "u_sync/sync_reg"
    rows = {row["name"]: row for row in result.report["cells"]}
    assert rows[stage]["status"] == "in_place"
    assert rows[stage]["reason"] == "moved back into place"
    assert rows[stage]["steps"][0] == "pick-up"
