"""Isolation buffers of basilisk reorder on the clock-built small case."""

from __future__ import annotations

import re
import shutil
from concurrent.futures import ThreadPoolExecutor

import pytest

from support import Netlist, assert_bad_input, change_lines, load_plan, port_names, shift_cycles, trace_chain
from test_reorder import (BUFFERED_CELL, CASE_DIR, PLAN, SCAN_BUFFERS, Bench, ReorderResult, check_trace,
                          replay_reorder, workspace)

# Every scan cell is setup-critical under this SDC, and every hop of the case
# is at least 2 um long, so each hop between two scan cells is over the length
CRITICAL_SDC = CASE_DIR / "func_critical.sdc"
ISOLATE_UM = 1.0
BUFFER = "BUFx2_ASAP7_75t_R"

# Each clock's flops form a ring of their own, so at 20 ps the clk_b and clk_c
# cells are setup-critical and the clk_a run, which the skew reorders, is not
CRITICAL_CLOCKS = ("clk_b", "clk_c")
MIXED_SDC = """\
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 20 [get_ports clk_b]
create_clock -name clk_c -period 20 [get_ports clk_c]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
"""

ADD_INST = re.compile(r"basilisk::add_inst\s+-inst\s+(\S+)\s+-master\s+(\S+)")
CONNECT = re.compile(r"basilisk::connect\s+-inst\s+\{?([^\s}]+)\}?\s+-pin\s+(\S+)\s+-net\s+\{?([^\s}]+)\}?")


class IsolationBench:
    def __init__(self):
        self.bench = Bench(workspace())

        mixed_sdc = self.bench.work.folder("sdc") / "func_mixed.sdc"
        mixed_sdc.write_text(MIXED_SDC)

        def reorder(name: str, database, length: str, sdc=CRITICAL_SDC) -> ReorderResult:
            options = self.bench.arguments(database, sdc_func=sdc) | {"--isolate-length": [length]}
            return self.bench.reorder(f"isolation-{name}", options)

        with ThreadPoolExecutor(3) as pool:
            skewed = pool.submit(reorder, "skewed", self.bench.skewed, f"{ISOLATE_UM:g}")
            mixed = pool.submit(reorder, "mixed", self.bench.skewed, f"{ISOLATE_UM:g}", mixed_sdc)
            buffered = pool.submit(reorder, "buffered", self.bench.buffered, f"{ISOLATE_UM:g}")
            refused = pool.submit(reorder, "negative", self.bench.skewed, "-1")
            self.skewed = skewed.result()
            self.mixed = mixed.result()
            self.buffered = buffered.result()
            self.refused = refused.result()


@pytest.fixture(scope="module")
def isolation() -> IsolationBench:
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    return IsolationBench()


def cell_pairs(report: dict) -> list[tuple[str, str]]:
    """Hops from one scan cell straight to the next, in chain order."""
    pairs = []
    for chain in report["chains"]:
        for before, after in zip(chain["elements"], chain["elements"][1:]):
            if before["kind"] == "cell" and after["kind"] == "cell":
                pairs.append((before["instance"], after["instance"]))
    return pairs


def chain_order(chain: dict) -> list[str]:
    return [element["instance"] for element in chain["elements"]]


def isolation_cells(changes: str) -> dict[str, dict[str, str]]:
    """Each bsk_iso cell that the change list adds, with its master and its pins' nets."""
    cells = {}
    for line in change_lines(changes):
        added = ADD_INST.match(line)
        if added and added.group(1).startswith("bsk_iso"):
            cells[added.group(1)] = {"master": added.group(2)}
        connected = CONNECT.match(line)
        if connected and connected.group(1) in cells:
            cells[connected.group(1)][connected.group(2)] = connected.group(3)
    return cells


def receiver_of(changes: str, net: str) -> list[str]:
    found = []
    for line in change_lines(changes):
        connected = CONNECT.match(line)
        if connected and connected.group(3) == net and connected.group(2) == "SI":
            found.append(connected.group(1))
    return found


def check_isolated(result: ReorderResult, netlist: Netlist, skipped: set[tuple[str, str]],
                   clocks: tuple[str, ...] | None = None):
    report, changes = result.report, result.changes
    critical = {element["instance"] for chain in report["chains"] for element in chain["elements"]
                if element["kind"] == "cell" and (clocks is None or element["clock"] in clocks)}
    pairs = [pair for pair in cell_pairs(report) if pair not in skipped and pair[0] in critical]
    cells = isolation_cells(changes)
    assert len(cells) == len(pairs), \
        f"{len(cells)} isolation buffers for {len(pairs)} hops from setup-critical cells\n{changes}"

    numbers = []
    for (driver, receiver) in pairs:
        found = [name for name, pins in cells.items() if receiver_of(changes, pins.get("Y", "")) == [receiver]]
        assert len(found) == 1, f"hop {driver} to {receiver} has isolation buffers {found}"
        name = found[0]
        pins = cells[name]
        match = re.fullmatch(r"bsk_iso_(\d+)", name)
        assert match, f"isolation buffer named {name}"
        numbers.append(int(match.group(1)))
        assert pins["master"] == BUFFER
        assert pins["Y"] == f"{name}_y"
        assert pins["A"] == netlist.net_of(driver, "QN"), f"{name} input on {pins['A']}, not on {driver}'s output"
    assert numbers == sorted(numbers) and len(set(numbers)) == len(numbers), f"numbers out of chain order: {numbers}"

    summary = next((line for line in result.run.stdout.splitlines() if line.strip().startswith("change list")), None)
    assert summary, f"the summary has no change list line\n{result.run.stdout}"
    assert re.search(rf"\b{len(cells)} buffers\b", summary), f"summary does not give {len(cells)} buffers: {summary!r}"


@pytest.fixture(scope="module")
def dumps(isolation) -> dict[str, Netlist]:
    return {name: isolation.bench.work.dump(result.require_success().database)
            for name, result in (("skewed", isolation.skewed), ("buffered", isolation.buffered))}


def test_long_hops_from_critical_cells_get_buffers(isolation, dumps):
    check_isolated(isolation.skewed, dumps["skewed"], set())


def test_only_hops_from_critical_cells_get_buffers(isolation, dumps):
    result = isolation.mixed
    stitched = {chain["name"]: chain_order(chain) for chain in isolation.bench.stitched.report["chains"]}
    moved = [chain["name"] for chain in result.report["chains"] if chain_order(chain) != stitched[chain["name"]]]
    assert moved, f"the reorder moved no cell, so no round was rendered\n{result.run.stdout}"
    check_isolated(result, dumps["skewed"], set(), CRITICAL_CLOCKS)


def test_a_hop_behind_repair_buffers_is_left(isolation, dumps):
    result = isolation.buffered
    into = [pair for pair in cell_pairs(result.report) if pair[1] == BUFFERED_CELL]
    assert len(into) == 1
    check_isolated(result, dumps["buffered"], set(into))
    for line in change_lines(result.changes):
        assert not re.search(rf"-inst\s+({BUFFERED_CELL}|{'|'.join(SCAN_BUFFERS)})\b", line), \
            f"the hop behind {SCAN_BUFFERS} was changed: {line}"


def test_replay_keeps_every_chain(isolation):
    result = isolation.mixed
    replayed = replay_reorder(isolation.bench, result, "replay-isolation-mixed")
    before, after = replayed.before, replayed.after
    settings = load_plan(PLAN)["chains"]
    scan_outs = set(port_names(settings["scan_out"], settings["count"]))
    for chain in result.report["chains"]:
        traced = trace_chain(after, chain["scan_in"], scan_outs)
        assert traced.scan_out == chain["scan_out"], f"{chain['name']} ends at {traced.scan_out}"
        assert [(hop.kind, hop.instance) for hop in traced.hops] == \
            [(element["kind"], element["instance"]) for element in chain["elements"]], \
            f"{chain['name']}: the SI connections give another order than the chain report"
        assert shift_cycles(after, traced) == chain["length"]

    # only the isolation buffers are new, and only SI pins and removed buffers changed
    added = set(after.instances) - set(before.instances)
    assert added == set(isolation_cells(result.changes)), f"added {sorted(added)}"
    assert added, "the replayed change list added no isolation buffer"
    chained = {element["instance"] for chain in result.report["chains"] for element in chain["elements"]}
    after_connections = after.connections()
    for (inst, pin), net in before.connections().items():
        if inst not in after.instances or (inst in chained and pin == "SI"):
            continue
        assert after_connections.get((inst, pin)) == net, \
            f"{inst}/{pin} moved from {net!r} to {after_connections.get((inst, pin))!r}"

    check_trace(isolation.bench, result, replayed.database, "trace-isolation-mixed")


def test_a_negative_isolate_length_is_refused(isolation):
    assert_bad_input(isolation.refused, "--isolate-length", "-1")
