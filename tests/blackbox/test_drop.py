"""basilisk drop on small released and new netlist pairs, against the specification."""

from __future__ import annotations

import json
import re
from pathlib import Path

import pytest

from checks import cells_of, check_replayed
from drop_checks import (cell_rows, chain_hops, check_carried_wire, check_dont_touch_kept, check_drop_files,
                         check_drop_report, check_stitch_wire, check_wire, longest_hop, lockup_rows, read_counts)
from drop_support import DropBench, DropResult
from support import CASES, assert_bad_input, change_lines, error_lines, file_digest, load_plan

# Every drop that must succeed: case, new variant and settings
GOOD_DROPS = {
    "swap-map": dict(case="drop_swap", variant="new", rename="swap.rename"),
    "swap-one-line": dict(case="drop_swap", variant="new", rename="one_line.rename"),
    "swap-no-map": dict(case="drop_swap", variant="new"),
    "swap-no-map-free": dict(case="drop_swap", variant="new", move_cost=0),
    "lockup-launch": dict(case="drop_lockup", variant="new_launch"),
    "lockup-receive": dict(case="drop_lockup", variant="new_receive"),
    "columns-short": dict(case="drop_columns", variant="new_short"),
    "columns-class": dict(case="drop_columns", variant="new_class"),
    "added-flop": dict(case="drop_added", variant="new_flop"),
    "added-sync": dict(case="drop_added", variant="new_sync"),
    "added-stage": dict(case="drop_added", variant="new_stage"),
    "vanish": dict(case="drop_vanish", variant="new"),
    "move": dict(case="drop_move", variant="new", rename="move.rename"),
    "move-costly": dict(case="drop_move", variant="new", rename="move.rename", move_cost=1000),
    "keep-renamed": dict(case="drop_keep", variant="new_kept", plan="plan_kept.toml", rename="keep.rename"),
    "keep-free": dict(case="drop_keep", variant="new_kept", plan="plan_free.toml", rename="keep.rename"),
    "keep-tied": dict(case="drop_keep", variant="new_tied"),
    "keep-added": dict(case="drop_keep", variant="new_added"),
    "cross": dict(case="drop_vanish", variant="new_cross", plan="plan_cross.toml"),
    "pairs": dict(case="drop_columns", variant="new_pairs", plan="plan_pairs.toml"),
    "port-buffer": dict(case="drop_swap", variant="new_port_buffer", rename="swap.rename"),
}

# A pick-up leaves the carried wire before placing open to two readings
PICKED_UP = {"added-stage"}


def good(drops: DropBench, name: str) -> DropResult:
    settings = dict(GOOD_DROPS[name])
    return drops.drop(name, settings.pop("case"), settings.pop("variant"), **settings)


@pytest.fixture(scope="module")
def drops(work) -> DropBench:
    bench = DropBench(work)
    cases = sorted({settings["case"] for settings in GOOD_DROPS.values()})
    bench.prefetch([lambda case=case: bench.released(case) for case in cases] +
                   [lambda name=name: bench.database(GOOD_DROPS[name]["case"], GOOD_DROPS[name]["variant"])
                    for name in GOOD_DROPS])
    bench.prefetch([lambda name=name: good(bench, name) for name in GOOD_DROPS])
    bench.prefetch([lambda name=name: bench.traced(good(bench, name)) for name in GOOD_DROPS] +
                   [lambda name=name: bench.fresh_run(good(bench, name)) for name in GOOD_DROPS] +
                   [lambda name=name: bench.points(good(bench, name).database) for name in GOOD_DROPS])
    return bench


# Shared steps

def new_netlist(drops: DropBench, result: DropResult):
    return drops.work.dump(result.database)


def chain_of(report: dict, name: str) -> dict:
    found = [chain for chain in report["chains"] if chain["name"] == name]
    assert len(found) == 1, f"no chain {name}"
    return found[0]


def cell_names(report: dict, name: str) -> list[str]:
    return [cell["instance"] for cell in cells_of(chain_of(report, name))]


def element_names(report: dict, name: str) -> list[str]:
    return [element["instance"] for element in chain_of(report, name)["elements"]]


def lengths(report: dict) -> dict[str, int]:
    return {chain["name"]: chain["length"] for chain in report["chains"]}


def rows_by_released(drop: dict) -> dict:
    return {row.released_name: row for row in cell_rows(drop) if row.released_name}


def rows_by_new(drop: dict) -> dict:
    return {row.new_name: row for row in cell_rows(drop) if row.new_name}


def moved_rows(drop: dict) -> list:
    return [row for row in cell_rows(drop) if row.status in ("moved_on_chain", "moved_to_chain")]


def lockup_row(drop: dict, name: str):
    found = [row for row in lockup_rows(drop) if row.name == name]
    assert len(found) == 1, f"the lockups table lists {name} {len(found)} times"
    return found[0]


def check_released(result: DropResult, chains: dict[str, list[str]]):
    """The released stitch holds the chains that the case was laid out for."""
    for name, order in chains.items():
        found = element_names(result.released.report, name)
        assert found == order, f"the released stitch gave {name} as {found}, the case expects {order}; " \
                               f"the case's layout needs changing, not the drop"


# Outputs of every good drop

@pytest.mark.parametrize("name", sorted(GOOD_DROPS))
def test_drop_succeeds_and_leaves_its_inputs(drops, name):
    result = good(drops, name).require_success()
    changed = [path for path, digest in result.inputs_before.items() if result.inputs_after[path] != digest]
    assert not changed, f"drop wrote to its inputs: {changed}"


@pytest.mark.parametrize("name", sorted(GOOD_DROPS))
def test_outputs_agree(drops, name):
    result = good(drops, name)
    check_drop_files(result, new_netlist(drops, result))


@pytest.mark.parametrize("name", sorted(GOOD_DROPS))
def test_replay_and_trace(drops, name):
    result = good(drops, name)
    replay = drops.replayed(result)
    check_replayed(result.as_stitch(), replay)
    check_dont_touch_kept(result, replay)
    traced, out = drops.traced(result)
    assert traced.returncode == 0, traced.describe()
    assert out.is_file() and out.read_text().strip(), "trace wrote no report"


@pytest.mark.parametrize("name", sorted(GOOD_DROPS))
def test_report_counts(drops, name):
    result = good(drops, name)
    check_drop_report(result, new_netlist(drops, result))


@pytest.mark.parametrize("name", sorted(GOOD_DROPS))
def test_report_wire(drops, name):
    result = good(drops, name).require_success()
    check_wire(result, drops.points(result.database))


@pytest.mark.parametrize("name", sorted(GOOD_DROPS))
def test_report_stitch_wire(drops, name):
    result = good(drops, name).require_success()
    check_stitch_wire(result, drops.points(result.database), *drops.fresh_run(result))


def test_stitch_takes_the_cross_segment_behind_every_other_falling_class(drops):
    # the stitch from nothing on the new database of the cross drop: fa0_reg
    # and xf_reg (clk_a:fall) can follow fb0_reg and fb1_reg (clk_b:fall), so
    # xr_reg (clk_a:rise) feeds only rising cells and the plan is legal
    report = drops.fresh(good(drops, "cross").require_success())
    for chain in report["chains"]:
        names = [cell["instance"] for cell in cells_of(chain)]
        if "xf_reg" in names:
            assert names[names.index("xf_reg") + 1] == "xr_reg", names


@pytest.mark.parametrize("name", sorted(set(GOOD_DROPS) - PICKED_UP))
def test_report_carried_wire(drops, name):
    result = good(drops, name).require_success()
    check_carried_wire(result, drops.points(result.database), new_netlist(drops, result))


# Two renames that swap names

SWAP_RELEASED = {"chain_0": ["s0_reg", "s1_reg", "s2_reg", "s3_reg"],
                 "chain_1": ["t0_reg", "t1_reg", "t2_reg", "t3_reg"]}


def test_swap_with_both_lines_keeps_both_in_place(drops):
    result = good(drops, "swap-map").require_success()
    check_released(result, SWAP_RELEASED)
    # released s1_reg is the new s2_reg, the flop that stands second
    assert cell_names(result.report, "chain_0") == ["s0_reg", "s2_reg", "s1_reg", "s3_reg"]
    assert cell_names(result.report, "chain_1") == SWAP_RELEASED["chain_1"]
    drop = result.drop
    rows = rows_by_released(drop)
    assert sorted(rows) == ["s1_reg", "s2_reg"], f"cells listed: {sorted(rows)}"
    for old, new in (("s1_reg", "s2_reg"), ("s2_reg", "s1_reg")):
        assert (rows[old].new_name, rows[old].status) == (new, "in_place")
        assert "renamed" in rows[old].reason, f"{old}: reason {rows[old].reason!r}"
        assert rows[old].steps == [], f"{old} was moved by {rows[old].steps}"
    counts = read_counts(drop)
    assert (counts.in_place, counts.renamed, counts.added, counts.removed) == (8, 2, 0, 0)
    assert counts.moved_on_chain + counts.moved_to_chain == 0


def test_swap_with_one_line_removes_one_and_adds_one(drops):
    result = good(drops, "swap-one-line").require_success()
    check_released(result, SWAP_RELEASED)
    # the new s1_reg is added where the flop stands, between s2_reg and s3_reg,
    # which costs no wire; every other gap costs 16 um or more
    assert cell_names(result.report, "chain_0") == ["s0_reg", "s2_reg", "s1_reg", "s3_reg"]
    drop = result.drop
    by_released, by_new = rows_by_released(drop), rows_by_new(drop)
    assert by_released["s2_reg"].status == "removed"
    assert "name taken by a rename" in by_released["s2_reg"].reason, by_released["s2_reg"].reason
    assert by_new["s1_reg"].status == "added" and by_new["s1_reg"].released_name is None
    assert "new" in by_new["s1_reg"].reason.split(), by_new["s1_reg"].reason
    assert (by_released["s1_reg"].new_name, by_released["s1_reg"].status) == ("s2_reg", "in_place")
    counts = read_counts(drop)
    assert (counts.in_place, counts.renamed, counts.added, counts.removed) == (7, 1, 1, 1)


def test_swap_without_a_map_goes_by_name(drops):
    result = good(drops, "swap-no-map").require_success()
    check_released(result, SWAP_RELEASED)
    # the names are carried in released order, so the chain doubles back;
    # each detour is 16 um, below the 25 um price of a move
    assert cell_names(result.report, "chain_0") == SWAP_RELEASED["chain_0"]
    drop = result.drop
    assert cell_rows(drop) == [], f"nothing was renamed or moved, yet cells are listed: {cell_rows(drop)}"
    assert drop.get("rename_map", "missing") is None, "rename_map is not null without a map"
    counts = read_counts(drop)
    assert (counts.in_place, counts.renamed, counts.improvement_moves) == (8, 0, 0)


def test_free_moves_straighten_the_swap(drops):
    result = good(drops, "swap-no-map-free").require_success()
    # at no price the improvement takes the 16 um detour out, by moving one of the two
    assert cell_names(result.report, "chain_0") == ["s0_reg", "s2_reg", "s1_reg", "s3_reg"]
    drop = result.drop
    moved = moved_rows(drop)
    assert len(moved) == 1 and moved[0].released_name in ("s1_reg", "s2_reg"), \
        f"moved: {[(row.released_name, row.status) for row in moved]}"
    assert (moved[0].status, moved[0].steps) == ("moved_on_chain", ["improvement"])
    assert "improvement" in moved[0].reason
    counts = read_counts(drop)
    assert (counts.in_place, counts.moved_on_chain, counts.improvement_moves) == (7, 1, 1)


def test_flow_scan_out_buffer_stays_where_it_is(drops):
    result = good(drops, "port-buffer").require_success()
    # the flow drives scan_out[1] through port_buffer_1 from a tie cell; the
    # drop moves the buffer's input to t3_reg and makes no buffer of its own
    assert cell_names(result.report, "chain_1") == SWAP_RELEASED["chain_1"]
    lines = change_lines(result.changes)
    made = [line for line in lines if re.search(r"add_inst .*-inst bsk_scan_out_1\b", line)]
    moved = [line for line in lines if re.search(r"place_inst .*-inst port_buffer_1\b", line)]
    assert not made and not moved, f"the change list replaces or moves the flow's buffer: {made + moved}"
    replay = drops.replayed(result)
    assert replay.after.instances["port_buffer_1"].box == replay.before.instances["port_buffer_1"].box
    assert replay.after.net_of("port_buffer_1", "A") == replay.after.net_of("t3_reg", "QN")
    assert "scan_out_tie_cell" not in replay.after.instances, "the tie cell left without a load stays"


# A removed cell next to a lockup latch

LOCKUP_RELEASED = {"chain_0": ["fa0_reg", "fa1_reg", "bsk_lockup_0_0", "rm0_reg", "rm1_reg"],
                   "chain_1": ["p0_reg", "p1_reg", "p2_reg", "p3_reg", "p4_reg"],
                   "chain_2": ["q0_reg", "q1_reg", "q2_reg", "q3_reg", "q4_reg"]}


def check_balance_move(drop: dict, cell: str, chain: str, released_chain: str):
    row = rows_by_released(drop)[cell]
    assert (row.status, row.chain, row.released_chain) == ("moved_to_chain", chain, released_chain), \
        f"{cell}: {row.status} on {row.chain} from {row.released_chain}"
    assert "balance" in row.reason and row.steps == ["balance"], f"{cell}: {row.reason!r}, {row.steps}"


def test_latch_keeps_its_name_when_its_launching_cell_goes(drops):
    expect_launching_cell_removed(good(drops, "lockup-launch"))


def expect_launching_cell_removed(result: DropResult):
    result.require_success()
    check_released(result, LOCKUP_RELEASED)
    # F = 13 on 3 chains: q = 4, r = 1, and chain_0 holds 3, so T = 1. p2_reg
    # now stands 2 um from rm1_reg and 110 um of detour from its own column,
    # and ends chain_0's rising run for 4 um; any other transfer costs 50 um
    assert element_names(result.report, "chain_0") == ["fa0_reg", "bsk_lockup_0_0", "rm0_reg", "rm1_reg",
                                                       "p2_reg"]
    assert cell_names(result.report, "chain_1") == ["p0_reg", "p1_reg", "p3_reg", "p4_reg"]
    assert cell_names(result.report, "chain_2") == LOCKUP_RELEASED["chain_2"]
    latch = [element for element in chain_of(result.report, "chain_0")["elements"]
             if element["kind"] == "lockup"][0]
    assert latch["master"] == load_plan(result.plan)["cells"]["lockup_open_low"], \
        f"a falling-to-rising latch on clk_a's own net is a DLL, found {latch['master']}"
    drop = result.drop
    row = lockup_row(drop, "bsk_lockup_0_0")
    assert (row.status, row.launch_released, row.launch_new) == ("kept", "fa1_reg", "fa0_reg")
    assert rows_by_released(drop)["fa1_reg"].status == "removed"
    assert "no match" in rows_by_released(drop)["fa1_reg"].reason
    check_balance_move(drop, "p2_reg", "chain_0", "chain_1")
    counts = read_counts(drop)
    assert (counts.lockups_kept, counts.lockups_added, counts.lockups_removed) == (1, 0, 0)
    assert (counts.balance_cells, counts.balance_moves, counts.balance_least) == (1, 1, 1)


def test_latch_feeds_the_next_cell_when_its_receiver_goes(drops):
    result = good(drops, "lockup-receive").require_success()
    check_released(result, LOCKUP_RELEASED)
    assert element_names(result.report, "chain_0") == ["fa0_reg", "fa1_reg", "bsk_lockup_0_0", "rm1_reg",
                                                       "p2_reg"]
    drop = result.drop
    row = lockup_row(drop, "bsk_lockup_0_0")
    assert (row.status, row.launch_released, row.launch_new) == ("kept", "fa1_reg", "fa1_reg")
    check_balance_move(drop, "p2_reg", "chain_0", "chain_1")
    counts = read_counts(drop)
    assert (counts.removed, counts.balance_cells, counts.balance_least) == (1, 1, 1)


# A removed cell whose chain falls below the balance

COLUMNS = {f"chain_{index}": [f"{column}{row}_reg" for row in range(4)] for index, column in enumerate("abcde")}


def test_short_chain_is_filled_from_its_neighbours(drops):
    result = good(drops, "columns-short").require_success()
    check_released(result, COLUMNS)
    # F = 17 on 5 chains: q = 3, r = 2, and chain_2 holds 1, so T = 2. Each
    # transfer is priced on the chains as the one before left them. A cell of
    # chain_3, whose column now stands 10 um from chain_2's, costs about 20 um
    # there and one of chain_1 about 40 um. With d0_reg on chain_2, a cell of
    # chain_1 still costs about 40 um, one of chain_4 60 um and one of chain_0
    # 80 um, so the neighbours give one each; a choice by index would take
    # chain_0 and chain_1
    assert lengths(result.report) == {"chain_0": 4, "chain_1": 3, "chain_2": 3, "chain_3": 3, "chain_4": 4}
    drop = result.drop
    moved = moved_rows(drop)
    assert sorted(row.released_chain for row in moved) == ["chain_1", "chain_3"], \
        f"moved: {[(row.released_name, row.released_chain, row.chain) for row in moved]}"
    for row in moved:
        check_balance_move(drop, row.released_name, "chain_2", row.released_chain)
    for cell in ("c0_reg", "c1_reg", "c3_reg"):
        assert rows_by_released(drop)[cell].status == "removed"
    counts = read_counts(drop)
    assert (counts.removed, counts.balance_cells, counts.balance_moves, counts.balance_least) == (3, 2, 2, 2)


# An edge class that appears

def test_new_class_opens_one_run_behind_one_latch(drops):
    result = good(drops, "columns-class").require_success()
    check_released(result, COLUMNS)
    report = result.report
    # x0_reg opens clk_c:rise at the end of chain_4 for 4 um, the others follow
    # it for no wire; F = 23 gives q = 4, r = 3 and T = 2, and a clk_c cell
    # leaving would open its class on a second chain, so two clk_a cells of
    # chain_4 go, to chain_3 (about 40 um) and then chain_2 (about 80 um)
    chain = chain_of(report, "chain_4")
    assert chain["classes"] == ["clk_a:rise", "clk_c:rise"]
    names = element_names(report, "chain_4")
    assert names[-3:] == ["x0_reg", "x1_reg", "x2_reg"], names
    assert names[-4] == "bsk_lockup_4_0", f"the new latch is named {names[-4]}, not bsk_lockup_4_0"
    assert lengths(report) == {"chain_0": 4, "chain_1": 4, "chain_2": 5, "chain_3": 5, "chain_4": 5}
    for other in ("chain_0", "chain_1", "chain_2", "chain_3"):
        assert chain_of(report, other)["classes"] == ["clk_a:rise"], f"{other} took a clk_c cell"
    drop = result.drop
    moved = moved_rows(drop)
    assert sorted(row.chain for row in moved) == ["chain_2", "chain_3"]
    for row in moved:
        assert row.released_name.startswith("e")
        check_balance_move(drop, row.released_name, row.chain, "chain_4")
    row = lockup_row(drop, "bsk_lockup_4_0")
    assert (row.status, row.launch_released, row.launch_new) == ("added", None, names[-5])
    assert row.master == load_plan(result.plan)["cells"]["lockup_open_low"]
    counts = read_counts(drop)
    assert (counts.added, counts.lockups_added) == (3, 1)
    assert (counts.balance_cells, counts.balance_moves, counts.balance_least) == (2, 2, 0)


# An edge class that vanishes

def test_vanished_class_leaves_one_new_latch(drops):
    result = good(drops, "vanish").require_success()
    check_released(result, {"chain_0": ["fa0_reg", "bsk_lockup_0_0", "fb0_reg", "fb1_reg", "bsk_lockup_0_1",
                                        "ra0_reg"]})
    # F = 10: q = 3, r = 1, and chain_0 holds 2, so T = 1; p1_reg now stands
    # above ra0_reg and joins the clk_a:rise run there for 4 um
    assert element_names(result.report, "chain_0") == ["fa0_reg", "bsk_lockup_0_2", "ra0_reg", "p1_reg"]
    latch = chain_of(result.report, "chain_0")["elements"][1]
    assert latch["master"] == load_plan(result.plan)["cells"]["lockup_open_low"]
    assert latch["clock"] == "clk_a"
    drop = result.drop
    for name in ("bsk_lockup_0_0", "bsk_lockup_0_1"):
        assert lockup_row(drop, name).status == "removed"
    row = lockup_row(drop, "bsk_lockup_0_2")
    assert (row.status, row.launch_new) == ("added", "fa0_reg")
    check_balance_move(drop, "p1_reg", "chain_0", "chain_1")
    counts = read_counts(drop)
    assert (counts.removed, counts.lockups_kept, counts.lockups_added, counts.lockups_removed) == (2, 0, 1, 2)
    assert (counts.balance_cells, counts.balance_least) == (1, 1)


def test_class_changing_segment_keeps_falling_runs_first(drops):
    result = good(drops, "cross").require_success()
    # the new segment xf_reg (clk_a falling) to xr_reg (clk_a rising) stands
    # between fa0_reg and fb0_reg, where 2 um of wire would put its rising cell
    # ahead of the clk_b falling run. The legal gaps are between fb1_reg and
    # ra0_reg (22 um) and the start of chain_2 (58 um), each one class change.
    # Chain_0 then holds 6 with F = 14 (q = 4, r = 2, T = 1). Two cells leave
    # it without adding a class change: ra0_reg, and fa0_reg, which empties
    # its run and is credited with the change it removes. Ra0_reg costs about
    # 29 um at the end of chain_2 and fa0_reg about 52 um at its start
    report = result.report
    names = element_names(report, "chain_0")
    cells = cell_names(report, "chain_0")
    assert cells == ["fa0_reg", "fb0_reg", "fb1_reg", "xf_reg", "xr_reg"], names
    # clk_a:fall stands in two runs and is listed once
    assert chain_of(report, "chain_0")["classes"] == ["clk_a:fall", "clk_b:fall", "clk_a:rise"]
    latches = [name for name in names if name.startswith("bsk_lockup_")]
    assert latches[0] == "bsk_lockup_0_0" and sorted(latches[1:]) == ["bsk_lockup_0_2", "bsk_lockup_0_3"], \
        f"latches of chain_0: {latches}"
    assert cell_names(report, "chain_2")[-1] == "ra0_reg"
    drop = result.drop
    check_balance_move(drop, "ra0_reg", "chain_2", "chain_0")
    assert lockup_row(drop, "bsk_lockup_0_1").status == "removed"
    counts = read_counts(drop)
    assert (counts.added, counts.lockups_kept, counts.lockups_added, counts.lockups_removed) == (2, 1, 2, 1)
    assert (counts.balance_cells, counts.balance_moves, counts.balance_least) == (1, 1, 0)


def test_segments_longer_than_the_steps_still_balance(drops):
    result = good(drops, "pairs").require_success()
    check_released(result, COLUMNS)
    # chain_0 holds two pairs and the new pair, 6 cells, chain_1 and chain_2
    # hold 3: F = 18 on 5 chains, q = 4, r = 0, T = 2. No pair lowers T by
    # two, so the added pair goes to chain_1 (32 um against 72 um) for one,
    # and chain_1 then passes a single cell to chain_2
    report = result.report
    assert lengths(report) == {name: 4 for name in COLUMNS}
    assert cell_names(report, "chain_0") == COLUMNS["chain_0"]
    names = cell_names(report, "chain_1")
    assert "x0_reg" in names and names[names.index("x0_reg") + 1] == "x1_reg", f"chain_1 is {names}"
    drop = result.drop
    moved = moved_rows(drop)
    assert len(moved) == 1 and moved[0].released_chain == "chain_1", \
        f"moves: {[(row.released_name, row.released_chain, row.chain) for row in moved]}"
    check_balance_move(drop, moved[0].released_name, "chain_2", "chain_1")
    for cell in ("x0_reg", "x1_reg"):
        row = rows_by_new(drop)[cell]
        assert (row.status, row.chain, row.steps) == ("added", "chain_1", ["balance"]), \
            (cell, row.status, row.chain, row.steps)
    counts = read_counts(drop)
    assert (counts.added, counts.removed) == (2, 2)
    assert (counts.balance_cells, counts.balance_moves, counts.balance_least) == (3, 1, 0)


# Added flops and synchronizers

ADDED_RELEASED = {"chain_0": ["a0_reg", "a1_reg", "a2_reg"], "chain_1": ["m0_reg", "m1_reg", "m2_reg"],
                  "chain_2": ["n0_reg", "n1_reg", "n2_reg"]}


def test_added_flop_joins_the_nearest_run_of_its_class(drops):
    result = good(drops, "added-flop").require_success()
    check_released(result, ADDED_RELEASED)
    # nb_reg stands 2 um from the clk_a column, but a gap there adds a class
    # change; of the clk_b gaps, m0-m1 costs 36 um, m1-m2 44 um and chain_2's 76 um
    assert cell_names(result.report, "chain_1") == ["m0_reg", "nb_reg", "m1_reg", "m2_reg"]
    assert cell_names(result.report, "chain_0") == ADDED_RELEASED["chain_0"]
    row = rows_by_new(result.drop)["nb_reg"]
    assert row.status == "added" and "new" in row.reason.split(), (row.status, row.reason)
    counts = read_counts(result.drop)
    assert (counts.in_place, counts.added, counts.balance_cells) == (9, 1, 0)


def test_added_synchronizer_ends_its_chain_on_the_last_stage(drops):
    result = good(drops, "added-sync").require_success()
    check_released(result, ADDED_RELEASED)
    report = result.report
    # the pair costs 0 um before scan_out[2] and 18 um anywhere else; chain_2
    # then holds 5 with F = 11 (q = 3, r = 2, T = 1), the pair cannot leave,
    # and one clk_b cell of chain_2 goes to chain_1
    names = element_names(report, "chain_2")
    assert names[-2:] == ["sm_reg", "ss_reg"], f"chain_2 is {names}"
    assert lengths(report) == {"chain_0": 3, "chain_1": 4, "chain_2": 4}
    drop = result.drop
    moved = moved_rows(drop)
    assert len(moved) == 1 and moved[0].released_name in ADDED_RELEASED["chain_2"]
    check_balance_move(drop, moved[0].released_name, "chain_1", "chain_2")
    for stage in ("sm_reg", "ss_reg"):
        assert rows_by_new(drop)[stage].status == "added"
    counts = read_counts(drop)
    assert (counts.added, counts.balance_cells, counts.balance_moves, counts.balance_least) == (2, 1, 1, 0)


def test_carried_first_stage_moves_back_into_place(drops):
    result = good(drops, "added-stage").require_success()
    check_released(result, ADDED_RELEASED)
    # n1_reg and ns_reg go back into n1_reg's gap for 2 um, against 18 um elsewhere
    assert cell_names(result.report, "chain_2") == ["n0_reg", "n1_reg", "ns_reg", "n2_reg"]
    drop = result.drop
    row = rows_by_released(drop)["n1_reg"]
    assert (row.status, row.steps) == ("in_place", ["pickup"]), (row.status, row.steps)
    assert "moved back into place" in row.reason, row.reason
    assert rows_by_new(drop)["ns_reg"].status == "added"
    counts = read_counts(drop)
    # chain_2 keeps 2 carried cells after the pick-up, 3 + 3 + 2 needs no balance
    assert (counts.in_place, counts.added, counts.balance_cells, counts.balance_least) == (9, 1, 0, 0)


# A renamed cell that also moves across the die

MOVE_RELEASED = {"chain_0": ["a0_reg", "a1_reg", "a2_reg", "a3_reg"],
                 "chain_1": ["m0_reg", "m1_reg", "m2_reg", "m3_reg"],
                 "chain_2": ["b0_reg", "b1_reg", "b2_reg", "b3_reg"]}


def test_far_renamed_cell_goes_round_a_cycle(drops):
    result = good(drops, "move").require_success()
    check_released(result, MOVE_RELEASED)
    # carried in place, a1_q_reg has a detour of about 156 um; on chain_0 its
    # best gap saves about 26 um for a price of 25; the cycle puts it into
    # chain_2 for about 6 um, chain_2 passes b0_reg to chain_1 and chain_1
    # passes m0_reg to chain_0 for about 20 um each: a saving near 110 um for 75
    report = result.report
    assert "a1_q_reg" in cell_names(report, "chain_2")
    assert lengths(report) == {"chain_0": 4, "chain_1": 4, "chain_2": 4}
    drop = result.drop
    row = rows_by_released(drop)["a1_reg"]
    assert (row.new_name, row.status, row.chain, row.released_chain) == \
        ("a1_q_reg", "moved_to_chain", "chain_2", "chain_0")
    assert "improvement" in row.reason and row.steps == ["improvement"], (row.reason, row.steps)
    moved = moved_rows(drop)
    assert sorted((row.released_chain, row.chain) for row in moved) == \
        [("chain_0", "chain_2"), ("chain_1", "chain_0"), ("chain_2", "chain_1")], \
        f"moves: {[(row.released_name, row.released_chain, row.chain) for row in moved]}"
    assert all("improvement" in row.reason for row in moved)
    counts = read_counts(drop)
    assert (counts.improvement_moves, counts.moved_to_chain, counts.renamed) == (3, 3, 1)

    # the cycle must pay for its three moves
    points = drops.points(result.database)
    carried = {"chains": [dict(chain, elements=[{"kind": "cell", "instance": "a1_q_reg" if cell == "a1_reg" else cell}
                                                 for cell in MOVE_RELEASED[chain["name"]]])
                          for chain in report["chains"]]}
    before = sum(length for _driver, _receiver, length in chain_hops(carried, points))
    after = sum(length for _driver, _receiver, length in chain_hops(report, points))
    assert before - after > 3 * 25, f"the improvement saved {before - after:.1f} um for 75 um of moves"


def test_high_move_cost_keeps_the_far_cell_in_place(drops):
    result = good(drops, "move-costly").require_success()
    assert cell_names(result.report, "chain_0") == ["a0_reg", "a1_q_reg", "a2_reg", "a3_reg"]
    drop = result.drop
    row = rows_by_released(drop)["a1_reg"]
    assert (row.status, row.steps) == ("in_place", []) and "renamed" in row.reason
    assert moved_rows(drop) == []
    # its hop from a0_reg, about 98 um, is the longest; the next is about 78 um
    _length, ends = longest_hop(drop["wire"])
    assert ends == ["a0_reg", "a1_q_reg"], f"the longest hop is given from {ends[0]} to {ends[1]}"


# Fixed segments and dont-touch cells

KEEP_RELEASED = {"chain_0": ["f0_reg", "cfg0_dffe_reg", "cfg1_dffe_reg", "cfg2_dffe_reg", "f1_reg"],
                 "chain_1": ["f2_reg", "bist_head_reg", "bist_d0_reg", "bist_d1_reg", "f3_reg"]}


def untouched_pins(result: DropResult, cells: list[str]):
    touched = [line for line in change_lines(result.changes)
               if any(re.search(rf"-inst {cell} -pin SI\b", line) for cell in cells)]
    assert not touched, f"the change list edits the SI pin of a dont-touch cell: {touched}"


def test_renamed_segment_comes_through_whole(drops):
    result = good(drops, "keep-renamed").require_success()
    check_released(result, KEEP_RELEASED)
    report = result.report
    assert cell_names(report, "chain_0") == ["f0_reg", "cfg0_dff_reg", "cfg1_dff_reg", "cfg2_dff_reg"]
    assert cell_names(report, "chain_1") == KEEP_RELEASED["chain_1"]
    drop = result.drop
    rows = rows_by_released(drop)
    for index in range(3):
        row = rows[f"cfg{index}_dffe_reg"]
        assert (row.new_name, row.status) == (f"cfg{index}_dff_reg", "in_place") and "renamed" in row.reason
    assert rows["f1_reg"].status == "removed"
    assert sorted(rows) == ["cfg0_dffe_reg", "cfg1_dffe_reg", "cfg2_dffe_reg", "f1_reg"]
    untouched_pins(result, ["bist_d0_reg", "bist_d1_reg"])
    counts = read_counts(drop)
    assert (counts.in_place, counts.renamed, counts.removed) == (9, 3, 1)


def test_unlisted_segment_stays_as_free_cells(drops):
    result = good(drops, "keep-free").require_success()
    assert cell_names(result.report, "chain_0") == ["f0_reg", "cfg0_dff_reg", "cfg1_dff_reg", "cfg2_dff_reg"]
    assert moved_rows(result.drop) == []


def test_tied_head_takes_the_hand_stitched_run_out(drops):
    result = good(drops, "keep-tied").require_success()
    check_released(result, KEEP_RELEASED)
    report = result.report
    for cell in ("bist_d0_reg", "bist_d1_reg"):
        assert {"instance": cell, "reason": "dont-touch, not stitched"} in report["unstitched"], \
            f"{cell} is not listed as unstitched: {report['unstitched']}"
        assert all(cell not in cell_names(report, chain["name"]) for chain in report["chains"])
    # F = 8 gives 4 and 4; one free cell of the lower row goes up. F0_reg and
    # f1_reg, one at each end of the segment, cost the same 64 um there, so
    # either may go, and the segment stays whole on chain_0
    names = cell_names(report, "chain_0")
    start = names.index("cfg0_dffe_reg")
    assert names[start:start + 3] == ["cfg0_dffe_reg", "cfg1_dffe_reg", "cfg2_dffe_reg"], names
    drop = result.drop
    rows = rows_by_released(drop)
    for cell in ("bist_d0_reg", "bist_d1_reg"):
        assert rows[cell].status == "removed"
        assert "dont touch" in rows[cell].reason and "not stitched" in rows[cell].reason, rows[cell].reason
    moved = moved_rows(drop)
    assert len(moved) == 1 and moved[0].released_name in ("f0_reg", "f1_reg")
    check_balance_move(drop, moved[0].released_name, "chain_1", "chain_0")
    untouched_pins(result, ["bist_d0_reg", "bist_d1_reg"])
    replay = drops.replayed(result)
    assert replay.after.net_of("bist_d0_reg", "SI") == "bist_tie"
    assert replay.after.net_of("bist_d1_reg", "SI") == "bist_d0_q"


def test_tied_head_warns_and_counts_the_run_in_the_summary(drops):
    result = good(drops, "keep-tied").require_success()
    warnings = [line.strip() for line in result.run.stderr.splitlines()
                if line.startswith("basilisk: warning:") and "not stitched, because" in line]
    assert warnings == ["basilisk: warning: 2 dont-touch scan cells are not stitched, because their hand-stitched "
                        "run starts at a tied or unconnected SI pin: bist_d0_reg, bist_d1_reg"], result.run.describe()
    assert re.search(r"^\s*dont-touch, not stitched:?\s+2\s*$", result.run.stdout, re.MULTILINE), \
        f"the drop's summary does not count the two cells\n{result.run.stdout}"

    # with the head of the run open, the run is stitched and nothing is said
    result = good(drops, "keep-added").require_success()
    assert not [line for line in result.run.stderr.splitlines() if "not stitched, because" in line], \
        result.run.describe()


def test_added_free_flop_leaves_the_segment_whole(drops):
    result = good(drops, "keep-added").require_success()
    names = [element["instance"] for chain in result.report["chains"] for element in chain["elements"]]
    start = names.index("cfg0_dffe_reg")
    assert names[start:start + 3] == ["cfg0_dffe_reg", "cfg1_dffe_reg", "cfg2_dffe_reg"]
    start = names.index("bist_head_reg")
    assert names[start:start + 3] == ["bist_head_reg", "bist_d0_reg", "bist_d1_reg"]
    assert rows_by_new(result.drop)["f4_reg"].status == "added"


# A drop of a drop

def test_drop_of_a_drop_keeps_everything(drops):
    first = good(drops, "lockup-launch").require_success()
    options = drops.options("drop_lockup", "new_launch")
    options["--chains"] = [first.out / "plan.json"]
    options["--released-db"] = [first.database]
    second = drops.drop("drop-of-drop", "drop_lockup", "new_launch", options=options).require_success()
    assert [element_names(second.report, chain["name"]) for chain in first.report["chains"]] == \
        [element_names(first.report, chain["name"]) for chain in first.report["chains"]]
    drop = second.drop
    assert cell_rows(drop) == [], f"a drop onto its own database lists {cell_rows(drop)}"
    assert drop["released"]["stage"] == "drop"
    counts = read_counts(drop)
    assert (counts.in_place, counts.lockups_kept, counts.balance_cells) == (13, 1, 0)


# Dry run and options

def test_dry_run_writes_nothing(drops):
    good(drops, "lockup-launch").require_success()
    result = drops.drop("dry-run", "drop_lockup", "new_launch", dry_run=True)
    assert result.run.returncode == 0, result.run.describe()
    assert not result.out.exists(), f"--dry-run wrote {result.out}"
    assert error_lines(result.run.stdout), "--dry-run printed no summary"
    assert result.inputs_before == result.inputs_after, "--dry-run wrote to one of its inputs"


def test_no_out_without_dry_run_is_refused(drops):
    good(drops, "lockup-launch").require_success()
    result = drops.drop("no-out", "drop_lockup", "new_launch", out=False)
    assert result.run.returncode == 2, f"expected exit code 2 without --out\n{result.run.describe()}"
    assert "--out" in result.run.stderr, f"the message does not name --out\n{result.run.describe()}"


# The error table's rows for the drop

def in_tmp(folder: Path, source: Path, name: str, change=None) -> Path:
    target = folder / name
    text = source.read_text()
    target.write_text(change(text) if change else text)
    return target


def plan_version_2(drops, options, folder):
    plan = json.loads(Path(options["--chains"][0]).read_text())
    plan["version"] = 2
    target = folder / "plan_v2.json"
    target.write_text(json.dumps(plan, indent=1))
    options["--chains"] = [target]
    return [target.name]


def chain_report_as_plan(drops, options, folder):
    report = Path(options["--chains"][0]).with_name("chains.json")
    options["--chains"] = [report]
    return [report.name, "basilisk-chains"]


def other_released_db(drops, options, folder):
    released = drops.released("drop_swap").report["netlist_digest"]
    other = drops.database("drop_swap", "new")
    options["--released-db"] = [other]
    return [released, drops.work.dump(other).digest_candidates()]


def released_db_variant(variant, *cell_names):
    """A released database that does not hold the released chains. Its digest differs too, and the
    cell, which points at the cause, is named rather than the digests."""
    def change(drops, options, folder):
        options["--released-db"] = [drops.database("drop_swap", variant)]
        return list(cell_names)
    return change


def other_released_plan(drops, options, folder):
    source = Path(options["--released-plan"][0])
    copy = in_tmp(folder, source, "released_plan.toml", lambda text: text + "# kept for the record\n")
    options["--released-plan"] = [copy]
    return [file_digest(source), file_digest(copy)]


def other_design(drops, options, folder):
    options["--db"] = [drops.database("drop_swap", "new_other_design")]
    return ["drop_swap", "drop_swap_other"]


def new_plan(name, *names):
    def change(drops, options, folder):
        options["--plan"] = [CASES / "drop_swap" / name]
        return list(names)
    return change


def rename_map(name, *names):
    def change(drops, options, folder):
        options["--rename"] = [CASES / "drop_swap" / name]
        return [f"line:{value}" if isinstance(value, int) else value for value in names]
    return change


def renamed_all(drops, options, folder):
    options.pop("--rename")
    options["--db"] = [drops.database("drop_swap", "new_renamed_all")]
    return ["figure:8", "figure:7"]


# case-level faults of drop_swap: function giving the names the message must hold
SWAP_FAULTS = {
    "plan-version-2": plan_version_2,
    "chain-report-as-plan": chain_report_as_plan,
    "released-db-other": other_released_db,
    "released-db-resized": released_db_variant("released_resized", "s1_reg", "SDFHx1_ASAP7_75t_R",
                                               "SDFHx2_ASAP7_75t_R"),
    "released-db-lost": released_db_variant("released_lost", "s1_reg"),
    "released-plan-other": other_released_plan,
    "other-design": other_design,
    "count": new_plan("plan_count.toml", "count", "figure:2", "figure:1"),
    "scan-in": new_plan("plan_scan_in.toml", "scan_in", "scan_in[{index}]", "spare_si[{index}]"),
    "scan-out": new_plan("plan_scan_out.toml", "scan_out", "scan_out[{index}]", "spare_so[{index}]"),
    "scan-enable": new_plan("plan_scan_enable.toml", "scan_enable", "scan_en", "spare_en"),
    "test-mode": new_plan("plan_test_mode.toml", "test_mode", "spare_tm"),
    "over-max": new_plan("plan_over_max.toml", "figure:8", "figure:2", "figure:3"),
    "rename-one-name": rename_map("one_name.rename", "one_name.rename", 6),
    "rename-three-names": rename_map("three_names.rename", "three_names.rename", 6),
    "rename-missing-released": rename_map("missing_released.rename", 5, "ghost_reg"),
    "rename-missing-new": rename_map("missing_new.rename", 5, "phantom_reg"),
    "rename-two-to-one": rename_map("two_to_one.rename", 3, 6, "s2_reg"),
    "rename-released-twice": rename_map("released_twice.rename", 3, 6, "s1_reg"),
    "no-stitchable-match": renamed_all,
}


def check_message(message: str, names: list, options: dict):
    """Every name in the message; figures and line numbers as whole numbers outside any path."""
    text = message
    for values in options.values():
        for value in values:
            if isinstance(value, Path):
                text = text.replace(str(value), " ")
    for name in names:
        if isinstance(name, tuple):
            # either group of names, as the error table allows
            failures = []
            for group in name:
                try:
                    check_message(message, group, options)
                    break
                except AssertionError as failure:
                    failures.append(str(failure))
            else:
                raise AssertionError(" and ".join(failures))
        elif isinstance(name, set):
            assert any(value in message for value in name), f"the message names none of {sorted(name)}: {message!r}"
        elif isinstance(name, str) and name.startswith(("figure:", "line:")):
            figure = name.split(":", 1)[1]
            assert re.search(rf"(?<![\w.\[]){figure}(?![\w.\]])", text), \
                f"the message does not give {figure}: {message!r}"
        else:
            assert str(name) in message, f"the message does not name {name}: {message!r}"


def check_refused(result: DropResult, names: list, options: dict):
    message = assert_bad_input(result)
    assert "not built" not in message, message
    changed = [path for path, digest in result.inputs_before.items() if result.inputs_after[path] != digest]
    assert not changed, f"the refused drop wrote to its inputs: {changed}"
    check_message(message, names, options)


@pytest.mark.parametrize("fault", sorted(SWAP_FAULTS))
def test_bad_input_to_a_drop(drops, tmp_path, fault):
    good(drops, "swap-map").require_success()
    options = drops.options("drop_swap", "new", rename="swap.rename")
    names = SWAP_FAULTS[fault](drops, options, tmp_path)
    result = drops.drop(f"bad-{fault}", "drop_swap", "new", options=options)
    check_refused(result, names, options)


# faults of drop_keep: new variant, new plan, and what the message must hold
KEEP_FAULTS = {
    "segment-cell-lost": ("new_lost", "plan_unlisted.toml", ["cfg", "cfg1_dffe_reg", "no match"]),
    "segment-cell-excluded": ("new_added", "plan_excluded.toml", ["cfg", "cfg1_dffe_reg", "excluded"]),
    "segment-cell-not-scan": ("new_logic", "plan_unlisted.toml", ["cfg", "cfg1_dffe_reg", "not a scan cell"]),
    "segment-cell-unlisted": ("new_added", "plan_unlisted.toml", ["cfg", "cfg1_dffe_reg"]),
    "segment-out-of-order": ("new_added", "plan_reordered.toml", ["cfg1_dffe_reg", "cfg2_dffe_reg"]),
    "dont-touch-behind-excluded": ("new_added", "plan_head_excluded.toml", ["bist_d0_reg", "bist_head_reg"]),
}


@pytest.mark.parametrize("fault", sorted(KEEP_FAULTS))
def test_bad_segment_in_a_drop(drops, fault):
    good(drops, "keep-added").require_success()
    variant, plan, names = KEEP_FAULTS[fault]
    options = drops.options("drop_keep", variant, plan=plan)
    result = drops.drop(f"bad-{fault}", "drop_keep", variant, options=options)
    check_refused(result, names, options)


def test_new_clock_missing_from_the_sdc(drops):
    good(drops, "columns-class").require_success()
    options = drops.options("drop_columns", "new_class")
    options["--sdc"] = [CASES / "drop_columns" / "shift.sdc"]
    result = drops.drop("bad-no-clock", "drop_columns", "new_class", options=options)
    check_refused(result, ["CLK", {"x0_reg", "x1_reg", "x2_reg"}], options)


def test_missing_rename_map_file(drops, tmp_path):
    good(drops, "swap-map").require_success()
    options = drops.options("drop_swap", "new")
    options["--rename"] = [tmp_path / "no_such_map.rename"]
    result = drops.drop("bad-no-map-file", "drop_swap", "new", options=options)
    check_refused(result, ["no_such_map.rename"], options)
