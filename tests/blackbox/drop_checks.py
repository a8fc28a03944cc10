"""Checks of a drop's outputs against the specification's section Netlist drop."""

from __future__ import annotations

import fnmatch
import re
from dataclasses import dataclass, field
from pathlib import Path

from checks import cells_of, class_of, check_report, check_scandef, check_text_report
from drop_support import DropResult
from support import Netlist, ReplayResult, Run, begin_options, change_lines, file_digest, load_plan

STATUSES = {"in_place", "moved_on_chain", "moved_to_chain", "added", "removed"}
MOVED = {"moved_on_chain", "moved_to_chain"}
# steps as drop.json spells them, and as these checks name them
STEPS = {"pick-up": "pickup", "balance": "balance", "improvement": "improvement"}

# Wire figures are compared with pin-to-pin distances read here, which may
# differ from the engine's pin points by a fraction of a micron on each hop
WIRE_SLACK_UM_PER_HOP = 1.0
WIRE_SLACK_RATIO = 0.02


# Fields of drop.json, by the names of the specification's section Drop report

REPORT_KEYS = {"format", "version", "design", "released", "netlist_digest", "plan_digest", "rename_map",
               "move_cost", "counts", "wire", "chains", "cells", "lockups"}
RELEASED_KEYS = {"stage", "netlist_digest", "plan_digest"}
RENAME_KEYS = {"sha256", "renames", "on_chains"}
COUNT_KEYS = {"released_cells", "new_cells", "in_place", "moved_on_chain", "moved_to_chain", "added", "removed",
              "renamed", "lockups_kept", "lockups_added", "lockups_removed", "balance_transfers", "balance_moves",
              "balance_least", "improvement_moves"}
WIRE_KEYS = {"carried", "new", "stitch", "longest_hop"}
HOP_KEYS = {"length", "from", "to"}
CHAIN_KEYS = {"name", "released_length", "kept", "length", "lockups"}
CELL_KEYS = {"name", "released_name", "status", "chain", "released_chain", "reason", "renamed", "steps"}
LOCKUP_KEYS = {"name", "status", "chain", "change", "launching_cell", "master"}
CHANGE_KEYS = {"from", "to"}
LAUNCH_KEYS = {"released", "new"}


def fields(mapping, keys: set[str], label: str) -> dict:
    """A table of drop.json that holds exactly the fields the specification names."""
    assert isinstance(mapping, dict), f"{label}: expected a table, found {mapping!r}"
    missing = sorted(keys - set(mapping))
    extra = sorted(set(mapping) - keys)
    assert not missing, f"{label}: no field {', '.join(missing)} among {sorted(mapping)}"
    assert not extra, f"{label}: fields {', '.join(extra)} are not in the specification"
    return mapping


def part(report: dict, key: str):
    """One top-level field of drop.json; check_drop_report holds the whole set to the specification."""
    assert isinstance(report, dict) and key in report, f"drop.json: no field {key} among {sorted(report)}"
    return report[key]


def number(value, label: str) -> float:
    assert isinstance(value, (int, float)) and not isinstance(value, bool), \
        f"{label} is {value!r}, not a number"
    return value


def name_or_none(value, label: str) -> str | None:
    assert value is None or (isinstance(value, str) and value), f"{label} is {value!r}, not a name or null"
    return value


def words_of(value) -> str:
    """Text of a reason, lower case, with any separators as spaces."""
    if value is None:
        return ""
    return re.sub(r"[^a-z0-9]+", " ", str(value).lower()).strip()


def step_names(value) -> list[str]:
    assert isinstance(value, list), f"steps {value!r} are not a list"
    unknown = [step for step in value if step not in STEPS]
    assert not unknown, f"steps {value!r} hold other than pick-up, balance and improvement"
    return [STEPS[step] for step in value]


# Rename map

def read_rename_map(path: Path | None) -> list[tuple[int, str, str]]:
    if path is None:
        return []
    lines = []
    for number_, line in enumerate(Path(path).read_text(encoding="utf-8").splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        assert len(words) == 2, f"{path} line {number_} is not a rename: {line!r}"
        lines.append((number_, words[0], words[1]))
    return lines


# Chains read from chain reports

def chain_cells(report: dict) -> dict[str, list[str]]:
    return {chain["name"]: [cell["instance"] for cell in cells_of(chain)] for chain in report["chains"]}


def launching_cells(report: dict) -> dict[str, tuple[str, str, str, str]]:
    """Each lockup: (chain, launching cell, class before, class after)."""
    found = {}
    for chain in report["chains"]:
        elements = chain["elements"]
        for index, element in enumerate(elements):
            if element["kind"] == "lockup":
                before, after = elements[index - 1], elements[index + 1]
                found[element["instance"]] = (chain["name"], before["instance"], class_of(before),
                                              class_of(after))
    return found


# What the drop report must say, worked out from the chains

@dataclass
class Expected:
    released_chain: dict[str, str] = field(default_factory=dict)     # released cell -> chain
    new_chain: dict[str, str] = field(default_factory=dict)           # new cell -> chain
    carried: dict[str, str] = field(default_factory=dict)             # released cell -> new name
    removed: set[str] = field(default_factory=set)
    added: set[str] = field(default_factory=set)
    renamed: set[str] = field(default_factory=set)
    lockups_kept: set[str] = field(default_factory=set)
    lockups_added: set[str] = field(default_factory=set)
    lockups_removed: set[str] = field(default_factory=set)


def expected_from_chains(released: dict, dropped: dict, new_netlist: Netlist,
                         rename_lines: list[tuple[int, str, str]]) -> Expected:
    """Matching and outcome of every cell by the specification's rules."""
    expected = Expected()
    for chain in released["chains"]:
        for cell in cells_of(chain):
            expected.released_chain[cell["instance"]] = chain["name"]
    for chain in dropped["chains"]:
        for cell in cells_of(chain):
            expected.new_chain[cell["instance"]] = chain["name"]

    mapped = {old: new for _line, old, new in rename_lines}
    claimed = {new for _line, _old, new in rename_lines}
    for cell in expected.released_chain:
        if cell in mapped:
            match = mapped[cell]
        elif cell in new_netlist.instances and cell not in claimed:
            match = cell
        else:
            match = None
        if match is not None and match in expected.new_chain:
            expected.carried[cell] = match
            if match != cell:
                expected.renamed.add(cell)
        else:
            expected.removed.add(cell)
    expected.added = set(expected.new_chain) - set(expected.carried.values())

    old_latches = {element["instance"] for chain in released["chains"] for element in chain["elements"]
                   if element["kind"] == "lockup"}
    new_latches = {element["instance"] for chain in dropped["chains"] for element in chain["elements"]
                   if element["kind"] == "lockup"}
    expected.lockups_kept = old_latches & new_latches
    expected.lockups_added = new_latches - old_latches
    expected.lockups_removed = old_latches - new_latches
    return expected


def balance_need(lengths: list[int], total: int, count: int) -> int:
    """T of the specification's balance, for chain lengths and the new design's cell count."""
    share = total // count
    extra = total - share * count
    over = sum(max(0, length - share - 1) for length in lengths)
    long_chains = sum(1 for length in lengths if length >= share + 1)
    return over + max(0, long_chains - extra)


# Rows of the drop report

@dataclass
class CellRow:
    new_name: str | None
    released_name: str | None
    status: str
    chain: str | None
    released_chain: str | None
    reason: str
    renamed: bool
    steps: list[str]
    raw: dict


def cell_rows(report: dict) -> list[CellRow]:
    """The cells table."""
    rows = []
    table = part(report, "cells")
    assert isinstance(table, list), f"drop.json cells is {type(table).__name__}, not a list"
    for raw in table:
        label = f"cells row {raw}"
        fields(raw, CELL_KEYS, label)
        assert raw["status"] in STATUSES, f"{label}: status {raw['status']!r} is none of {sorted(STATUSES)}"
        assert isinstance(raw["renamed"], bool), f"{label}: renamed is not true or false"
        assert isinstance(raw["reason"], str) and raw["reason"], f"{label}: no reason"
        rows.append(CellRow(
            new_name=name_or_none(raw["name"], f"{label}: name"),
            released_name=name_or_none(raw["released_name"], f"{label}: released_name"),
            status=raw["status"],
            chain=name_or_none(raw["chain"], f"{label}: chain"),
            released_chain=name_or_none(raw["released_chain"], f"{label}: released_chain"),
            reason=words_of(raw["reason"]),
            renamed=raw["renamed"],
            steps=step_names(raw["steps"]),
            raw=raw))
    return rows


@dataclass
class LockupRow:
    name: str
    status: str
    chain: str | None
    master: str | None
    launch_released: str | None
    launch_new: str | None
    change: tuple[str, str]
    raw: dict


def lockup_rows(report: dict) -> list[LockupRow]:
    """The lockups table."""
    rows = []
    table = part(report, "lockups")
    assert isinstance(table, list), f"drop.json lockups is {type(table).__name__}, not a list"
    for raw in table:
        label = f"lockups row {raw}"
        fields(raw, LOCKUP_KEYS, label)
        assert raw["status"] in ("kept", "added", "removed"), f"{label}: status {raw['status']!r}"
        change = fields(raw["change"], CHANGE_KEYS, f"{label}: change")
        launching = fields(raw["launching_cell"], LAUNCH_KEYS, f"{label}: launching_cell")
        rows.append(LockupRow(
            name=raw["name"],
            status=raw["status"],
            chain=raw["chain"],
            master=raw["master"],
            launch_released=name_or_none(launching["released"], f"{label}: launching_cell.released"),
            launch_new=name_or_none(launching["new"], f"{label}: launching_cell.new"),
            change=(change["from"], change["to"]),
            raw=raw))
    return rows


@dataclass
class Counts:
    released: int
    new: int
    in_place: int
    moved_on_chain: int
    moved_to_chain: int
    added: int
    removed: int
    renamed: int
    lockups_kept: int
    lockups_added: int
    lockups_removed: int
    balance_cells: int
    balance_moves: int
    balance_least: int
    improvement_moves: int


def read_counts(report: dict) -> Counts:
    counts = fields(part(report, "counts"), COUNT_KEYS, "drop.json counts")
    value = {key: number(counts[key], f"counts.{key}") for key in COUNT_KEYS}
    return Counts(
        released=value["released_cells"], new=value["new_cells"], in_place=value["in_place"],
        moved_on_chain=value["moved_on_chain"], moved_to_chain=value["moved_to_chain"], added=value["added"],
        removed=value["removed"], renamed=value["renamed"], lockups_kept=value["lockups_kept"],
        lockups_added=value["lockups_added"], lockups_removed=value["lockups_removed"],
        balance_cells=value["balance_transfers"], balance_moves=value["balance_moves"],
        balance_least=value["balance_least"], improvement_moves=value["improvement_moves"])


# Form of the outputs

def check_drop_files(result: DropResult, netlist: Netlist):
    """Chain report, SCANDEF, text report, change list and chain plan of the drop."""
    result.require_success()
    view = result.as_stitch()
    check_report(view, netlist, split_runs=True)
    check_scandef(view, netlist)
    check_text_report(view)

    report = result.report
    assert report["stage"] == "drop"
    assert report["netlist_digest"] in netlist.digest_candidates(), \
        "chains.json does not carry the new database's netlist digest"
    assert report["plan_digest"] == file_digest(result.plan), \
        "chains.json does not carry the digest of the new test plan"

    changes = result.changes
    verbs = []
    for line in change_lines(changes):
        match = re.match(r"basilisk::(\w+)(\s|$)", line)
        assert match, f"not a change-list command: {line!r}"
        verbs.append(match.group(1))
    assert verbs[0] == "begin" and verbs[-1] == "commit" and verbs.count("begin") == 1 \
        and verbs.count("commit") == 1, "the change list is not one begin and one commit"
    options = begin_options(changes)
    assert options.get("-stage") == "drop", f"change list stage {options.get('-stage')!r}"
    assert options.get("-design") == netlist.design
    assert options.get("-netlist_digest") in netlist.digest_candidates(), \
        "the change list does not carry the new database's netlist digest"
    assert options.get("-plan_digest") == file_digest(result.plan), \
        "the change list does not carry the new test plan's digest"

    chain_plan = result.json("plan.json")
    assert chain_plan.get("format") == "basilisk-chain-plan" and chain_plan.get("version") == 1, \
        f"plan.json is {chain_plan.get('format')!r} version {chain_plan.get('version')!r}"

    text = (result.out / "drop.txt").read_text()
    drop = result.drop
    for row in cell_rows(drop):
        name = row.new_name or row.released_name
        assert name in text, f"drop.txt does not list {name}"
    for row in lockup_rows(drop):
        assert row.name in text, f"drop.txt does not list lockup {row.name}"


def check_dont_touch_kept(result: DropResult, replayed: ReplayResult):
    """Every dont-touch cell keeps the connections it has in the new database."""
    plan = load_plan(result.plan)
    patterns = [pattern for entry in plan.get("dont_touch", []) for pattern in entry["cells"]]
    before, after = replayed.before, replayed.after
    kept = [name for name in before.instances if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    for name in kept:
        for (inst, pin), net in before.connections().items():
            if inst == name:
                assert after.connections().get((inst, pin)) == net, \
                    f"dont-touch {inst}/{pin} moved from {net!r} to {after.connections().get((inst, pin))!r}"


# Drop report

def check_drop_report(result: DropResult, netlist: Netlist):
    """Every field of drop.json that the chains and the rename map decide."""
    drop = result.drop
    released = result.released.report
    dropped = result.report
    rename_lines = read_rename_map(result.rename)

    fields(drop, REPORT_KEYS, "drop.json")
    assert drop["format"] == "basilisk-drop" and drop["version"] == 1, \
        f"drop.json is {drop['format']!r} version {drop['version']!r}"
    assert drop["design"] == netlist.design
    origin = fields(drop["released"], RELEASED_KEYS, "drop.json released")
    assert origin["stage"] == released["stage"]
    assert origin["netlist_digest"] == released["netlist_digest"]
    assert origin["plan_digest"] == released["plan_digest"]
    assert drop["netlist_digest"] == dropped["netlist_digest"], "drop.json netlist_digest"
    assert drop["plan_digest"] == dropped["plan_digest"], "drop.json plan_digest"

    rename = drop["rename_map"]
    if result.rename is None:
        assert rename is None, f"rename_map is {rename!r} without a map"
    else:
        fields(rename, RENAME_KEYS, "drop.json rename_map")
        assert rename["sha256"] == file_digest(result.rename)
        on_chains = sum(1 for _line, old, new in rename_lines if old != new and old in
                        {cell["instance"] for chain in released["chains"] for cell in cells_of(chain)})
        assert number(rename["renames"], "rename_map.renames") == \
            sum(1 for _line, old, new in rename_lines if old != new)
        assert number(rename["on_chains"], "rename_map.on_chains") == on_chains

    move_cost = number(drop.get("move_cost"), "move_cost")
    given = result.run.command
    expected_cost = float(given[given.index("--move-cost") + 1]) if "--move-cost" in given else 25.0
    assert move_cost == expected_cost, f"move_cost is {move_cost}, the call gave {expected_cost}"

    check_counts(drop, released, dropped, netlist, rename_lines)


def check_counts(drop: dict, released: dict, dropped: dict, netlist: Netlist,
                 rename_lines: list[tuple[int, str, str]]):
    expected = expected_from_chains(released, dropped, netlist, rename_lines)
    counts = read_counts(drop)
    rows = cell_rows(drop)
    latches = lockup_rows(drop)

    # the tables against the chains
    by_released = {row.released_name: row for row in rows if row.released_name}
    by_new = {row.new_name: row for row in rows if row.new_name}
    assert len(by_released) == sum(1 for row in rows if row.released_name), "a released name is listed twice"
    assert len(by_new) == sum(1 for row in rows if row.new_name), "a new name is listed twice"
    for row in rows:
        if row.status == "added":
            assert row.released_name is None or row.released_name not in expected.released_chain, \
                f"{row.new_name} is listed as added although it is the match of {row.released_name}"
            assert row.new_name in expected.added, f"{row.new_name} is listed as added"
        elif row.status == "removed":
            assert row.released_name in expected.removed, f"{row.released_name} is listed as removed"
            assert not row.chain, f"removed {row.released_name} is listed on {row.chain}"
        else:
            assert row.released_name in expected.carried, f"{row.released_name} is listed as {row.status}"
            assert row.new_name == expected.carried[row.released_name], \
                f"{row.released_name} is listed under {row.new_name}, its match is " \
                f"{expected.carried[row.released_name]}"
            assert row.chain == expected.new_chain[row.new_name], f"{row.new_name}: chain {row.chain}"
        if row.released_name in expected.released_chain:
            assert row.released_chain == expected.released_chain[row.released_name], \
                f"{row.released_name}: released chain {row.released_chain}"
        else:
            assert not row.released_chain, f"{row.new_name} was on no released chain, listed {row.released_chain}"
        if row.status not in ("added", "removed"):
            assert row.renamed == (row.new_name != row.released_name), \
                f"{row.released_name}: renamed is {row.renamed} for the new name {row.new_name}"
    for cell in expected.removed:
        assert cell in by_released and by_released[cell].status == "removed", \
            f"{cell} has no match on the new chains and is not listed as removed"
    for cell in expected.added:
        assert cell in by_new and by_new[cell].status == "added", f"{cell} is new and not listed as added"
    for cell in expected.renamed:
        assert cell in by_released, f"{cell} was renamed {expected.carried[cell]} and is not listed"

    # cells in place: a largest common subsequence of each chain, chosen as specified
    moved_by_a_step = {row.released_name for row in rows if row.steps and row.released_name}
    in_place = set()
    new_chains = chain_cells(dropped)
    old_chains = chain_cells(released)
    for name, old in old_chains.items():
        new_order = {cell: index for index, cell in enumerate(new_chains.get(name, []))}
        candidates = [cell for cell in old
                      if cell in expected.carried and expected.carried[cell] in new_order]
        positions = [new_order[expected.carried[cell]] for cell in candidates]
        listed = {cell for cell in candidates
                  if by_released.get(cell) is None or by_released[cell].status == "in_place"}
        chosen = [index for index, cell in enumerate(candidates) if cell in listed]
        chosen_positions = [positions[index] for index in chosen]
        assert chosen_positions == sorted(chosen_positions), \
            f"{name}: the cells named in place, {[candidates[index] for index in chosen]}, do not keep their " \
            f"released order on the new chain"
        best = best_in_place(positions, [cell not in moved_by_a_step for cell in candidates])
        assert len(chosen) == len(best), (
            f"{name}: {len(chosen)} cells are named in place, but {len(best)} keep their order "
            f"({[candidates[index] for index in best]})")
        kept_still = sum(1 for index in chosen if candidates[index] not in moved_by_a_step)
        best_still = sum(1 for index in best if candidates[index] not in moved_by_a_step)
        assert kept_still == best_still, (
            f"{name}: the cells in place keep {kept_still} cells that no step moved, "
            f"{[candidates[index] for index in best]} keep {best_still}")
        assert chosen == best, (
            f"{name}: among the largest sets, the cells in place should be those earliest in the released "
            f"order, {[candidates[index] for index in best]}, not {[candidates[index] for index in chosen]}")
        in_place |= listed
    for cell, new in expected.carried.items():
        row = by_released.get(cell)
        if cell in in_place:
            if row is None:
                assert cell == new, f"{cell} is in place as {new} and not listed as renamed"
            else:
                assert row.status == "in_place"
                assert cell != new or row.steps, f"{cell} is in place, not renamed and not moved, yet listed"
                if cell != new:
                    assert "renamed" in row.reason, f"{cell}: in place as {new}, reason {row.reason!r}"
                if row.steps:
                    assert "moved back into place" in row.reason, \
                        f"{cell} was moved by {row.steps} and ends in place, reason {row.reason!r}"
            continue
        assert row is not None, f"{cell} is out of place and not listed"
        same_chain = expected.new_chain[new] == expected.released_chain[cell]
        assert row.status == ("moved_on_chain" if same_chain else "moved_to_chain"), \
            f"{cell}: status {row.status}, the cell is on {expected.new_chain[new]}, released on " \
            f"{expected.released_chain[cell]}"
        assert row.steps, f"{cell} is moved but lists no step"
        reasons = [reason for reason in ("class changed", "segment changed", "balance", "improvement")
                   if reason in row.reason]
        assert len(reasons) == 1, f"{cell}: reason {row.reason!r} is not one of the moved reasons"
        if reasons[0] in ("balance", "improvement"):
            assert reasons[0] in row.steps, f"{cell}: reason {reasons[0]} but steps {row.steps}"
        else:
            assert "pickup" in row.steps, f"{cell}: reason {reasons[0]} but steps {row.steps}"

    # counts from the chains and the tables
    moved_on = sum(1 for row in rows if row.status == "moved_on_chain")
    moved_to = sum(1 for row in rows if row.status == "moved_to_chain")
    released_total = len(expected.released_chain)
    new_total = len(expected.new_chain)
    figures = {
        "released": released_total, "new": new_total, "in_place": len(in_place),
        "moved_on_chain": moved_on, "moved_to_chain": moved_to, "added": len(expected.added),
        "removed": len(expected.removed), "renamed": len(expected.renamed),
        "lockups_kept": len(expected.lockups_kept), "lockups_added": len(expected.lockups_added),
        "lockups_removed": len(expected.lockups_removed),
        "balance_cells": sum(1 for row in rows if "balance" in row.steps),
        "balance_moves": sum(1 for row in rows if row.status in MOVED and "balance" in row.reason),
        "improvement_moves": sum(1 for row in rows if row.status in MOVED and "improvement" in row.reason),
    }
    chain_count = len(dropped["chains"])
    lengths = []
    for name, old in old_chains.items():
        removed = sum(1 for cell in old if cell in expected.removed)
        picked = sum(1 for row in rows if row.released_chain == name and "pickup" in row.steps)
        lengths.append(len(old) - removed - picked)
    figures["balance_least"] = balance_need(lengths, new_total, chain_count)
    check_chains_table(drop, released, dropped, dict(zip(old_chains, lengths)))
    assert released_total == figures["in_place"] + moved_on + moved_to + figures["removed"], \
        "released cells are not those in place, moved and removed"
    assert new_total == figures["in_place"] + moved_on + moved_to + figures["added"], \
        "new cells are not those in place, moved and added"
    wrong = {name: (getattr(counts, name), figure) for name, figure in figures.items()
             if getattr(counts, name) != figure}
    assert not wrong, f"drop.json counts differ from the chains and tables (reported, recomputed): {wrong}"

    # lockups table
    old_launch = launching_cells(released)
    new_launch = launching_cells(dropped)
    new_masters = {element["instance"]: element["master"] for chain in dropped["chains"]
                   for element in chain["elements"] if element["kind"] == "lockup"}
    old_masters = {element["instance"]: element["master"] for chain in released["chains"]
                   for element in chain["elements"] if element["kind"] == "lockup"}
    names = [row.name for row in latches]
    assert len(names) == len(set(names)), "a lockup is listed twice"
    assert set(names) == set(old_launch) | set(new_launch), \
        f"lockups listed {sorted(names)}, latches of either plan {sorted(set(old_launch) | set(new_launch))}"
    for row in latches:
        status = "kept" if row.name in old_launch and row.name in new_launch else \
            "added" if row.name in new_launch else "removed"
        assert row.status == status, f"{row.name}: status {row.status}, expected {status}"
        if row.name in new_launch:
            chain, launcher, _before, _after = new_launch[row.name]
            assert row.chain == chain, f"{row.name}: chain {row.chain}, it is on {chain}"
            assert row.launch_new == launcher, f"{row.name}: new launching cell {row.launch_new}, it is {launcher}"
            assert row.master == new_masters[row.name], f"{row.name}: master {row.master}"
        else:
            assert not row.launch_new, f"removed {row.name} has a new launching cell {row.launch_new}"
        if row.name in old_launch:
            assert row.launch_released == old_launch[row.name][1], \
                f"{row.name}: released launching cell {row.launch_released}, it was {old_launch[row.name][1]}"
        else:
            assert not row.launch_released, f"added {row.name} has a released launching cell"
        chain, _launcher, before, after = new_launch.get(row.name) or old_launch[row.name]
        assert row.change == (before, after), f"{row.name}: change {row.change}, the latch serves {before} to {after}"
        if row.status == "removed":
            assert row.chain == chain, f"removed {row.name}: chain {row.chain}, it was on {chain}"
            assert row.master == old_masters[row.name], f"removed {row.name}: master {row.master}"


def check_chains_table(drop: dict, released: dict, dropped: dict, kept: dict[str, int]):
    """The chains table: released length, carried cells kept after the pick-ups, length and latches."""
    table = part(drop, "chains")
    assert isinstance(table, list), f"drop.json chains is {type(table).__name__}, not a list"
    rows = {row["name"]: row for row in (fields(raw, CHAIN_KEYS, f"chains row {raw}") for raw in table)}
    old = {chain["name"]: chain for chain in released["chains"]}
    new = {chain["name"]: chain for chain in dropped["chains"]}
    assert len(rows) == len(table) and sorted(rows) == sorted(new), \
        f"the chains table lists {[raw['name'] for raw in table]}, the chains are {sorted(new)}"
    for name, row in rows.items():
        figures = {"released_length": old[name]["length"], "kept": kept[name], "length": new[name]["length"],
                   "lockups": sum(1 for element in new[name]["elements"] if element["kind"] == "lockup")}
        wrong = {key: (row[key], figure) for key, figure in figures.items() if row[key] != figure}
        assert not wrong, f"chains row {name} differs from the chains (reported, recomputed): {wrong}"


def best_in_place(positions: list[int], still: list[bool]) -> list[int]:
    """Indices of the increasing subsequence of positions that is longest, then holds most
    unmoved cells, then comes earliest in released order."""
    count = len(positions)
    score = [(0, 0)] * count
    for index in range(count - 1, -1, -1):
        tail = max([score[later] for later in range(index + 1, count) if positions[later] > positions[index]],
                   default=(0, 0))
        score[index] = (tail[0] + 1, tail[1] + int(still[index]))
    target = max(score, default=(0, 0))
    chosen = []
    previous = -1
    need = target
    for index in range(count):
        if need == (0, 0):
            break
        if (previous < 0 or positions[index] > positions[previous]) and score[index] == need:
            chosen.append(index)
            need = (need[0] - 1, need[1] - int(still[index]))
            previous = index
    return chosen


# Scan wire

def chain_hops(report: dict, points: dict) -> list[tuple[str, str, float]]:
    """Every gap of every chain, latches ignored: (driver, receiver, rectilinear length in microns)."""
    hops = []
    for chain in report["chains"]:
        names = [chain["scan_in"]] + [cell["instance"] for cell in cells_of(chain)] + [chain["scan_out"]]
        for index in range(len(names) - 1):
            driver, receiver = names[index], names[index + 1]
            start = points[(driver, None)] if index == 0 else points[(driver, "QN")]
            end = points[(receiver, None)] if index == len(names) - 2 else points[(receiver, "SI")]
            hops.append((driver, receiver, abs(start[0] - end[0]) + abs(start[1] - end[1])))
    return hops


def wire_matches(reported: float, hops: list, label: str):
    total = sum(length for _driver, _receiver, length in hops)
    slack = WIRE_SLACK_UM_PER_HOP * len(hops) + WIRE_SLACK_RATIO * total
    assert abs(reported - total) <= slack, \
        f"{label} is {reported:.2f} um; its {len(hops)} hops add up to {total:.2f} um (within {slack:.2f})"


def longest_hop(wire: dict) -> tuple[float, list[str]]:
    """Length and the two ends of the longest hop."""
    hop = fields(fields(wire, WIRE_KEYS, "drop.json wire")["longest_hop"], HOP_KEYS, "drop.json wire.longest_hop")
    return number(hop["length"], "longest_hop.length"), [hop["from"], hop["to"]]


def check_wire(result: DropResult, points: dict):
    """The wire of the new chains and its longest hop."""
    drop = result.drop
    wire = fields(part(drop, "wire"), WIRE_KEYS, "drop.json wire")
    hops = chain_hops(result.report, points)
    wire_matches(number(wire["new"], "new wire"), hops, "the wire of the new chains")

    length, ends = longest_hop(wire)
    pairs = {(driver, receiver): length for driver, receiver, length in hops}
    pair = tuple(ends)
    assert pair in pairs, f"the longest hop from {ends[0]} to {ends[1]} is not a hop of the new chains"
    longest_found = max(length for _driver, _receiver, length in hops)
    assert pairs[pair] >= longest_found - 2 * WIRE_SLACK_UM_PER_HOP, \
        f"the longest hop is named {pair} ({pairs[pair]:.2f} um), but a hop of {longest_found:.2f} um exists"
    assert abs(length - pairs[pair]) <= 2 * WIRE_SLACK_UM_PER_HOP, \
        f"the longest hop is given as {length} um, {pair} measures {pairs[pair]:.2f} um"



def check_stitch_wire(result: DropResult, points: dict, stitch: Run, stitch_report: dict | None):
    """The wire of the stitch from nothing, or null with the stitch's message where it stops."""
    wire = fields(part(result.drop, "wire"), WIRE_KEYS, "drop.json wire")
    if stitch.returncode == 0:
        wire_matches(number(wire["stitch"], "stitch wire"), chain_hops(stitch_report, points),
                     "the wire of the stitch from nothing")
        return
    messages = [line.split("error:", 1)[1].strip() for line in stitch.stderr.splitlines()
                if line.startswith("basilisk: error:")]
    assert stitch.returncode == 2 and len(messages) == 1, f"the stitch from nothing crashed\n{stitch.describe()}"
    assert wire["stitch"] is None, \
        f"the stitch from nothing stops ({messages[0]}), yet the drop gives its wire as {wire['stitch']}"
    text = (result.out / "drop.txt").read_text()
    assert messages[0] in text, f"drop.txt does not give the message of the stitch from nothing: {messages[0]}"


def check_carried_wire(result: DropResult, points: dict, netlist: Netlist):
    """The carried chains before placing, where no cell was picked up (both readings agree)."""
    drop = result.drop
    rows = cell_rows(drop)
    assert not any("pickup" in row.steps for row in rows), "this check needs a drop without pick-ups"
    expected = expected_from_chains(result.released.report, result.report, netlist,
                                    read_rename_map(result.rename))
    carried = {"chains": []}
    for chain in result.released.report["chains"]:
        cells = [{"kind": "cell", "instance": expected.carried[cell["instance"]]}
                 for cell in cells_of(chain) if cell["instance"] in expected.carried]
        carried["chains"].append(dict(chain, elements=cells))
    wire = fields(part(drop, "wire"), WIRE_KEYS, "drop.json wire")
    wire_matches(number(wire["carried"], "carried wire"),
                 chain_hops(carried, points), "the wire of the carried chains before placing")
