"""The drop checks on drops written by hand, without the engine: a correct one
passes every check, and each fault put into it fails the check that covers it."""

from __future__ import annotations

import json

import pytest

from checks import check_replayed
from drop_checks import (chain_hops, check_carried_wire, check_counts, check_dont_touch_kept, check_drop_files,
                         check_drop_report, check_stitch_wire, check_wire)
from drop_reference import write_hand_drop
from drop_support import DropBench, DropResult
from support import CASES, ReplayResult, Run, file_digest
from test_drop import expect_launching_cell_removed

CASE = "drop_lockup"
VARIANT = "new_launch"
PLAN = CASES / CASE / "plan.toml"
SDC = CASES / CASE / "shift.sdc"

# The drop of the specification's example: fa1_reg, which launched the latch,
# is gone, and p2_reg, placed next to the end of chain_0, fills it
ORDERS = {"chain_0": ["fa0_reg", "bsk_lockup_0_0", "rm0_reg", "rm1_reg", "p2_reg"],
          "chain_1": ["p0_reg", "p1_reg", "p3_reg", "p4_reg"],
          "chain_2": ["q0_reg", "q1_reg", "q2_reg", "q3_reg", "q4_reg"]}
CARRIED = {"chains": [{"name": "chain_0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                       "elements": [{"kind": "cell", "instance": name} for name in ("fa0_reg", "rm0_reg", "rm1_reg")]},
                      {"name": "chain_1", "scan_in": "scan_in[1]", "scan_out": "scan_out[1]",
                       "elements": [{"kind": "cell", "instance": f"p{index}_reg"} for index in range(5)]},
                      {"name": "chain_2", "scan_in": "scan_in[2]", "scan_out": "scan_out[2]",
                       "elements": [{"kind": "cell", "instance": f"q{index}_reg"} for index in range(5)]}]}
LOCKUPS = {"bsk_lockup_0_0": "DLLx1_ASAP7_75t_R"}
# chain lengths of the released stitch, and the carried cells each keeps once fa1_reg is removed
RELEASED_LENGTHS = {"chain_0": 4, "chain_1": 5, "chain_2": 5}
KEPT = {"chain_0": 3, "chain_1": 5, "chain_2": 5}


def row(new, old, status, chain, released_chain, reason, steps):
    return {"name": new, "released_name": old, "status": status, "chain": chain,
            "released_chain": released_chain, "reason": reason, "renamed": False, "steps": steps}


class HandDrops:
    def __init__(self, work):
        self.bench = DropBench(work)
        self.work = work
        self.released = self.bench.released(CASE)
        self.database = self.bench.database(CASE, VARIANT)
        self.netlist = work.dump(self.database)
        self.points = self.bench.points(self.database)
        probe = DropResult(CASE, VARIANT, PLAN, SDC, self.database, self.released, None, work.folder("hand-probe"),
                           Run(["by hand"], 0, "", ""), {}, {})
        self.fresh_run = self.bench.fresh_run(probe)
        self.fresh = self.bench.fresh(probe)

    def drop_table(self, carried, new, fresh, longest, orders) -> dict:
        released = self.released.report
        return {
            "format": "basilisk-drop", "version": 1, "design": self.netlist.design,
            "released": {"stage": released["stage"], "netlist_digest": released["netlist_digest"],
                         "plan_digest": released["plan_digest"]},
            "netlist_digest": self.netlist.digest(), "plan_digest": file_digest(PLAN),
            "rename_map": None, "move_cost": 25,
            "counts": {"released_cells": 14, "new_cells": 13, "in_place": 12, "moved_on_chain": 0,
                       "moved_to_chain": 1, "added": 0, "removed": 1, "renamed": 0, "lockups_kept": 1,
                       "lockups_added": 0, "lockups_removed": 0, "balance_transfers": 1, "balance_moves": 1,
                       "balance_least": 1, "improvement_moves": 0},
            "wire": {"carried": carried, "new": new, "stitch": fresh,
                     "longest_hop": {"length": longest[0], "from": longest[1][0], "to": longest[1][1]}},
            "chains": [{"name": name, "released_length": RELEASED_LENGTHS[name], "kept": KEPT[name],
                        "length": sum(1 for cell in cells if cell not in LOCKUPS),
                        "lockups": sum(1 for cell in cells if cell in LOCKUPS)} for name, cells in orders.items()],
            "cells": [row(None, "fa1_reg", "removed", None, "chain_0", "no match", []),
                      row("p2_reg", "p2_reg", "moved_to_chain", "chain_0", "chain_1", "balance", ["balance"])],
            "lockups": [{"name": "bsk_lockup_0_0", "status": "kept", "chain": "chain_0",
                         "change": {"from": "clk_a:fall", "to": "clk_b:rise"},
                         "launching_cell": {"released": "fa1_reg", "new": "fa0_reg"},
                         "master": "DLLx1_ASAP7_75t_R"}],
        }

    def good_table(self, orders=ORDERS) -> dict:
        report = {"chains": [{"name": name, "scan_in": f"scan_in[{name[-1]}]", "scan_out": f"scan_out[{name[-1]}]",
                              "elements": [{"kind": "cell", "instance": cell} for cell in cells
                                           if cell not in LOCKUPS]}
                             for name, cells in orders.items()]}
        hops = chain_hops(report, self.points)
        longest = max(hops, key=lambda hop: hop[2])
        carried = sum(hop[2] for hop in chain_hops(CARRIED, self.points))
        fresh = sum(hop[2] for hop in chain_hops(self.fresh, self.points))
        return self.drop_table(carried, sum(hop[2] for hop in hops), fresh, (longest[2], [longest[0], longest[1]]),
                               orders)

    def result(self, name: str, orders: dict, drop: dict, wired_orders=None) -> DropResult:
        folder = self.work.folder(f"hand-drop-{name}") / "out"
        write_hand_drop(folder, self.netlist, PLAN, orders or ORDERS, LOCKUPS, drop, wired_orders)
        return DropResult(CASE, VARIANT, PLAN, SDC, self.database, self.released, None, folder,
                          Run(["by hand"], 0, "in place 12, moved 1, added 0, removed 1", ""), {}, {})

    def good(self, name: str = "good", orders=None, change=None, wired_orders=None) -> DropResult:
        drop = self.good_table(orders or ORDERS)
        if change:
            change(drop)
        return self.result(name, orders or ORDERS, drop, wired_orders)


@pytest.fixture(scope="module")
def hand(work) -> HandDrops:
    return HandDrops(work)


def test_checks_pass_a_hand_drop(hand):
    result = hand.good()
    check_drop_files(result, hand.netlist)
    replayed = hand.work.replay(result.database, result.out / "changes.tcl", name="replay-hand-drop")
    assert replayed.status == 0, replayed.message
    check_replayed(result.as_stitch(), replayed)
    check_dont_touch_kept(result, replayed)
    traced, _out = hand.work.trace(replayed.database, result.out / "chains.scandef", result.out / "chains.json",
                                   PLAN, name="trace-hand-drop")
    assert traced.returncode == 0, traced.describe()
    check_drop_report(result, hand.netlist)
    check_wire(result, hand.points)
    check_stitch_wire(result, hand.points, *hand.fresh_run)
    check_carried_wire(result, hand.points, hand.netlist)
    expect_launching_cell_removed(result)


def change_counts(**values):
    def change(drop):
        drop["counts"].update(values)
    return change


def rename_field(table: str, old: str, new: str):
    def change(drop):
        rows = drop[table] if isinstance(drop[table], list) else [drop[table]]
        for found in rows:
            found[new] = found.pop(old)
    return change


REPORT_FAULTS = {
    "in-place-count": (change_counts(in_place=11), "counts differ"),
    "least-balance": (change_counts(balance_least=0), "counts differ"),
    "lockup-kept-count": (change_counts(lockups_kept=0, lockups_added=1), "counts differ"),
    "moved-cell-unlisted": (lambda drop: drop["cells"].pop(1), "not listed"),
    "removed-cell-unlisted": (lambda drop: drop["cells"].pop(0), "not listed as removed"),
    "moved-on-own-chain": (lambda drop: drop["cells"][1].update(status="moved_on_chain"), "status"),
    "lockup-status": (lambda drop: drop["lockups"][0].update(status="added"), "status"),
    "lockup-launching-cell": (lambda drop: drop["lockups"][0]["launching_cell"].update(new="fa1_reg"),
                              "launching cell"),
    "lockup-change": (lambda drop: drop["lockups"][0]["change"].update(to="clk_a:rise"), "change"),
    "released-digest": (lambda drop: drop["released"].update(netlist_digest="0" * 64), ""),
    "move-cost": (lambda drop: drop.update(move_cost=20), "move_cost"),
    "unnamed-count": (lambda drop: drop["counts"].pop("renamed"), "no field renamed"),
    "count-named-otherwise": (rename_field("counts", "balance_transfers", "balance_cells"),
                              "no field balance_transfers"),
    "cell-field-named-otherwise": (rename_field("cells", "name", "new_name"), "no field name"),
    "step-spelled-otherwise": (lambda drop: drop["cells"][1].update(steps=["transfer"]), "steps"),
    "chain-kept": (lambda drop: drop["chains"][0].update(kept=4), "chains row chain_0"),
    "cell-renamed-flag": (lambda drop: drop["cells"][1].update(renamed=True), "renamed is True"),
}


@pytest.mark.parametrize("fault", sorted(REPORT_FAULTS))
def test_report_check_fails_on_a_hand_fault(hand, fault):
    change, message = REPORT_FAULTS[fault]
    result = hand.good(f"report-{fault}", change=change)
    with pytest.raises(AssertionError, match=message):
        check_drop_report(result, hand.netlist)


def moved_row(cell: str, steps=("improvement",)) -> dict:
    return row(cell, cell, "moved_on_chain", "chain_1", "chain_1", "improvement", list(steps))


def back_row(cell: str) -> dict:
    return row(cell, cell, "in_place", "chain_1", "chain_1", "moved back into place", ["improvement"])


def listing(rows: list[dict], in_place: int, moved: int):
    def change(drop):
        drop["cells"] += rows
        drop["counts"].update(in_place=in_place, moved_on_chain=moved, improvement_moves=moved)
    return change


def counts_of(hand, result):
    check_counts(result.drop, hand.released.report, result.report, hand.netlist, [])


def test_in_place_choice_names_the_relocated_cell(hand):
    # p1_reg relocated just past p3_reg, which nothing moved
    orders = dict(ORDERS, chain_1=["p0_reg", "p3_reg", "p1_reg", "p4_reg"])
    counts_of(hand, hand.good("past-p3", orders, listing([moved_row("p1_reg")], 11, 1)))
    result = hand.good("past-p3-named", orders, listing([moved_row("p3_reg", steps=())], 11, 1))
    with pytest.raises(AssertionError, match="p3_reg is moved but lists no step"):
        counts_of(hand, result)


def test_in_place_choice_takes_the_earliest_cells(hand):
    # p1_reg and p3_reg both moved by the improvement and swapped: either could
    # be in place, and the one earlier in the released order, p1_reg, is
    orders = dict(ORDERS, chain_1=["p0_reg", "p3_reg", "p1_reg", "p4_reg"])
    counts_of(hand, hand.good("swapped", orders, listing([back_row("p1_reg"), moved_row("p3_reg")], 11, 1)))
    result = hand.good("swapped-late", orders, listing([moved_row("p1_reg"), back_row("p3_reg")], 11, 1))
    with pytest.raises(AssertionError, match="earliest"):
        counts_of(hand, result)


def test_in_place_choice_takes_the_largest_set(hand):
    # p1_reg after p4_reg: p0, p3 and p4 keep their order, p0 and p1 only two
    orders = dict(ORDERS, chain_1=["p0_reg", "p3_reg", "p4_reg", "p1_reg"])
    counts_of(hand, hand.good("late-p1", orders, listing([moved_row("p1_reg")], 11, 1)))
    result = hand.good("late-p3-p4", orders, listing([moved_row("p3_reg"), moved_row("p4_reg")], 10, 2))
    with pytest.raises(AssertionError, match="cells are named in place"):
        counts_of(hand, result)


def test_wire_check_fails_on_a_hand_fault(hand):
    result = hand.good("wire-new", change=lambda drop: drop["wire"].update(new=drop["wire"]["new"] + 20))
    with pytest.raises(AssertionError, match="the wire of the new chains"):
        check_wire(result, hand.points)

    result = hand.good("wire-stitch", change=lambda drop: drop["wire"].update(stitch=drop["wire"]["new"] * 3))
    with pytest.raises(AssertionError, match="stitch from nothing"):
        check_stitch_wire(result, hand.points, *hand.fresh_run)

    result = hand.good("wire-stitch-null", change=lambda drop: drop["wire"].update(stitch=None))
    with pytest.raises(AssertionError, match="not a number"):
        check_stitch_wire(result, hand.points, *hand.fresh_run)
    stopped = Run(["by hand"], 2, "", "basilisk: error: segment cfg fits no chain\n")
    with pytest.raises(AssertionError, match="drop.txt does not give the message"):
        check_stitch_wire(result, hand.points, stopped, None)
    result = hand.good("wire-stitch-kept", change=lambda drop: drop["wire"].update(stitch=100.0))
    with pytest.raises(AssertionError, match="yet the drop gives its wire"):
        check_stitch_wire(result, hand.points, stopped, None)

    def not_a_hop(drop):
        drop["wire"]["longest_hop"].update({"from": "p0_reg", "to": "q4_reg"})
    result = hand.good("wire-longest", change=not_a_hop)
    with pytest.raises(AssertionError, match="not a hop"):
        check_wire(result, hand.points)

    def reversed_hop(drop):
        hop = drop["wire"]["longest_hop"]
        hop.update({"from": hop["to"], "to": hop["from"]})
    result = hand.good("wire-longest-reversed", change=reversed_hop)
    with pytest.raises(AssertionError, match="not a hop"):
        check_wire(result, hand.points)

    result = hand.good("wire-carried", change=lambda drop: drop["wire"].update(carried=drop["wire"]["new"]))
    with pytest.raises(AssertionError, match="carried chains"):
        check_carried_wire(result, hand.points, hand.netlist)


def test_file_check_fails_on_a_stitch_stage(hand):
    result = hand.good("stage")
    changes = result.out / "changes.tcl"
    changes.write_text(changes.read_text().replace("-stage drop", "-stage stitch", 1))
    with pytest.raises(AssertionError, match="stage"):
        check_drop_files(result, hand.netlist)


def test_replay_check_fails_when_wiring_and_report_differ(hand):
    wired = dict(ORDERS, chain_2=["q0_reg", "q2_reg", "q1_reg", "q3_reg", "q4_reg"])
    result = hand.good("wired-apart", wired_orders=wired)
    replayed = hand.work.replay(result.database, result.out / "changes.tcl", name="replay-hand-wired-apart")
    assert replayed.status == 0, replayed.message
    with pytest.raises(AssertionError, match="another order"):
        check_replayed(result.as_stitch(), replayed)
    traced, _out = hand.work.trace(replayed.database, result.out / "chains.scandef", result.out / "chains.json",
                                   PLAN, name="trace-hand-wired-apart")
    assert traced.returncode == 1, f"trace passed chains wired apart from their report\n{traced.describe()}"


def test_case_check_fails_on_another_donor(hand):
    orders = dict(ORDERS, chain_0=ORDERS["chain_0"][:-1] + ["q4_reg"], chain_1=["p0_reg", "p1_reg", "p2_reg",
                                                                                 "p3_reg", "p4_reg"],
                  chain_2=["q0_reg", "q1_reg", "q2_reg", "q3_reg"])

    def change(drop):
        drop["cells"][1] = row("q4_reg", "q4_reg", "moved_to_chain", "chain_0", "chain_2", "balance", ["balance"])
    result = hand.good("other-donor", orders=orders, change=change)
    counts_of(hand, result)
    with pytest.raises(AssertionError, match="p2_reg"):
        expect_launching_cell_removed(result)


def test_dont_touch_check_fails_on_a_moved_pin(work):
    bench = DropBench(work)
    database = bench.database("drop_keep", "new_kept")
    edited = work.edit_database(database, "[[$block findInst bist_d0_reg] findITerm SI] disconnect\n",
                                name="dont-touch-moved")
    result = DropResult("drop_keep", "new_kept", CASES / "drop_keep" / "plan_kept.toml", SDC, database, None, None,
                        work.folder("dont-touch-check"), Run(["by hand"], 0, "", ""), {}, {})
    same = ReplayResult(0, "", work.dump(database), work.dump(database), None, Run(["by hand"], 0, "", ""))
    check_dont_touch_kept(result, same)
    moved = ReplayResult(0, "", work.dump(database), work.dump(edited), None, Run(["by hand"], 0, "", ""))
    with pytest.raises(AssertionError, match="bist_d0_reg/SI"):
        check_dont_touch_kept(result, moved)


# A segment from clk_a falling to clk_a rising placed into drop_vanish's mixed chain

CROSS_LOCKUPS = {"bsk_lockup_0_0": "DHLx1_ASAP7_75t_R", "bsk_lockup_0_2": "DHLx1_ASAP7_75t_R",
                 "bsk_lockup_0_3": "DLLx1_ASAP7_75t_R"}
CROSS_OTHERS = {"chain_1": ["p0_reg", "p1_reg", "p2_reg", "p3_reg"],
                "chain_2": ["q0_reg", "q1_reg", "q2_reg", "q3_reg", "ra0_reg"]}


def cross_drop(work, name: str, chain_0: list[str]) -> DropResult:
    bench = DropBench(work)
    database = bench.database("drop_vanish", "new_cross")
    plan = CASES / "drop_vanish" / "plan_cross.toml"
    folder = work.folder(f"hand-cross-{name}") / "out"
    write_hand_drop(folder, work.dump(database), plan, dict(CROSS_OTHERS, chain_0=chain_0), CROSS_LOCKUPS,
                    {"design": "drop_vanish", "counts": {}, "cells": [], "lockups": []})
    return DropResult("drop_vanish", "new_cross", plan, CASES / "drop_vanish" / "shift.sdc", database, None, None,
                      folder, Run(["by hand"], 0, "", ""), {}, {})


CROSS_LEGAL = ["fa0_reg", "bsk_lockup_0_0", "fb0_reg", "fb1_reg", "bsk_lockup_0_2", "xf_reg", "bsk_lockup_0_3",
               "xr_reg"]


def test_split_class_runs_pass_and_rise_to_fall_fails(work):
    legal = cross_drop(work, "legal", CROSS_LEGAL)
    check_drop_files(legal, work.dump(legal.database))
    replayed = work.replay(legal.database, legal.out / "changes.tcl", name="replay-hand-cross")
    assert replayed.status == 0, replayed.message
    check_replayed(legal.as_stitch(), replayed)

    # the segment between fa0_reg and fb0_reg: xr_reg, rising, feeds the clk_b falling run
    illegal = cross_drop(work, "illegal", ["fa0_reg", "xf_reg", "bsk_lockup_0_3", "xr_reg", "bsk_lockup_0_2",
                                           "fb0_reg", "fb1_reg"])
    with pytest.raises(AssertionError, match="rising class comes ahead"):
        check_drop_files(illegal, work.dump(illegal.database))


def test_a_split_class_listed_once_for_each_run_fails(work):
    result = cross_drop(work, "runs-listed", CROSS_LEGAL)
    path = result.out / "chains.json"
    report = json.loads(path.read_text())
    assert report["chains"][0]["classes"] == ["clk_a:fall", "clk_b:fall", "clk_a:rise"]
    report["chains"][0]["classes"] = ["clk_a:fall", "clk_b:fall", "clk_a:fall", "clk_a:rise"]
    path.write_text(json.dumps(report, indent=2) + "\n")
    with pytest.raises(AssertionError, match="each class once"):
        check_drop_files(result, work.dump(result.database))
