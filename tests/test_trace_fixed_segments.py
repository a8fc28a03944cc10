"""The trace's check of the plan's fixed segments on the traced chains."""

from __future__ import annotations

import json
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

from basilisk import trace  # noqa: E402
from basilisk.liberty import read_liberty  # noqa: E402
from basilisk.plan import read_plan  # noqa: E402
from basilisk.report import chains_from_report  # noqa: E402
from basilisk.scandef import parse_scandef  # noqa: E402
from basilisk.verilog import parse_verilog  # noqa: E402

CASES = support.CASES
NETLIST = (CASES / "shiftmix.v").read_text()
SCANDEF = (CASES / "shiftmix.scandef").read_text()
REPORT = json.loads((CASES / "shiftmix.json").read_text())
PLAN = CASES / "shiftmix.toml"


@pytest.fixture(scope="module")
def masters():
    return read_liberty([str(path) for path in support.kit_liberty()])


def plan_with(tmp_path: Path, *segments: tuple[str, list[str]]) -> Path:
    text = PLAN.read_text()
    for name, cells in segments:
        listed = ", ".join(f"'{cell}'" for cell in cells)
        text += f'\n[[fixed_segment]]\nname = "{name}"\ncells = [{listed}]\n'
    path = tmp_path / "plan.toml"
    path.write_text(text)
    return path


def check(masters, plan: Path, netlist=NETLIST, scandef=SCANDEF, report=REPORT):
    design = parse_verilog(netlist, masters)
    scandef = parse_scandef(scandef) if scandef is not None else None
    report = chains_from_report(report) if report is not None else None
    test_plan = read_plan(str(plan))
    chains, _ = trace.trace_design(design, test_plan, scandef, report, report.clocks, True)
    return trace.check_fixed_segments(design, test_plan, chains, scandef, report)


def test_segments_in_plan_order_pass(masters, tmp_path):
    # c0 and c1 have a lockup latch between them, which a segment may hold
    plan = plan_with(tmp_path, ("pair", ["c0", "c1"]), ("middle", ["u_b/b0_reg[0]", "b1"]))
    lines, found = check(masters, plan)
    assert found == []
    assert lines == [
        "fixed segment pair: chain_1, positions 0 to 1 (2 cells), as in SCANDEF and chain report",
        "fixed segment middle: chain_0, positions 1 to 2 (2 cells), as in SCANDEF and chain report",
    ]


def test_patterns_match_the_plain_names(masters, tmp_path):
    # the netlist spells the cell u_b\/b0_reg\[0\]
    plan = plan_with(tmp_path, ("escaped", ["a0", "u_b/b0_reg[*]"]))
    lines, found = check(masters, plan)
    assert found == []
    assert lines == ["fixed segment escaped: chain_0, positions 0 to 1 (2 cells), as in SCANDEF and chain report"]


def test_segment_out_of_order_fails(masters, tmp_path):
    plan = plan_with(tmp_path, ("reversed", ["c2", "c1"]))
    lines, found = check(masters, plan)
    assert found == ["fixed segment reversed: on chain_1 its cells are not contiguous in plan order: "
                     "c1 is at position 1, not 3 after c2"]
    assert lines == ["fixed segment reversed: chain_1, positions 2, 1, NOT contiguous in plan order "
                     "(2 cells), as in SCANDEF and chain report"]


def test_segment_with_a_gap_fails(masters, tmp_path):
    plan = plan_with(tmp_path, ("gap", ["a0", "b1"]))
    _, found = check(masters, plan)
    assert found == ["fixed segment gap: on chain_0 its cells are not contiguous in plan order: "
                     "b1 is at position 2, not 1 after a0"]


def test_segment_across_chains_fails(masters, tmp_path):
    plan = plan_with(tmp_path, ("split", ["a2", "c0"]))
    lines, found = check(masters, plan)
    assert found == ["fixed segment split: its cells are on 2 chains (chain_0, chain_1)"]
    assert lines == ["fixed segment split: not on one chain"]


def test_segment_cell_missing_from_the_netlist_fails(masters, tmp_path):
    plan = plan_with(tmp_path, ("gone", ["c1", "c9"]))
    _, found = check(masters, plan)
    assert found == ["fixed segment gone: pattern c9 matches no instance of the netlist"]


def test_chain_report_that_disagrees_fails(masters, tmp_path):
    # the netlist holds the segment in order, but the report has c1 and c2 swapped
    report = json.loads(json.dumps(REPORT))
    elements = report["chains"][1]["elements"]
    cells = [element for element in elements if element["kind"] == "cell"]
    cells[1]["instance"], cells[2]["instance"] = cells[2]["instance"], cells[1]["instance"]
    plan = plan_with(tmp_path, ("tail", ["c1", "c2"]))
    lines, found = check(masters, plan, report=report)
    assert found == ["fixed segment tail: chain report puts c1 at position 2, the netlist at 1"]
    # the segment's line names only the files that agree with the netlist
    assert lines == ["fixed segment tail: chain_1, positions 1 to 2 (2 cells), as in SCANDEF"]


def test_scandef_that_disagrees_fails(masters, tmp_path):
    scandef = SCANDEF.replace("    c1 ( IN SI ) ( OUT QN )\n    c2 ( IN SI ) ( OUT QN )\n",
                              "    c2 ( IN SI ) ( OUT QN )\n    c1 ( IN SI ) ( OUT QN )\n")
    assert scandef != SCANDEF
    plan = plan_with(tmp_path, ("tail", ["c1", "c2"]))
    _, found = check(masters, plan, scandef=scandef)
    assert found == ["fixed segment tail: SCANDEF puts c1 at position 2, the netlist at 1"]


def test_netlist_out_of_order_fails_the_command(tmp_path):
    # SI of c1 and c2 swapped in the netlist: the chain runs c0, c2, c1
    netlist = NETLIST.replace(".SI(l10), .QN(c1_q)", ".SI(c2_q), .QN(c1_q)")
    netlist = netlist.replace("INVx1_ASAP7_75t_R si_inv (.A(c1_q), .Y(c1_n));",
                              "INVx1_ASAP7_75t_R si_inv (.A(l10), .Y(c1_n));")
    netlist = netlist.replace("BUFx2_ASAP7_75t_R so1 (.A(c2_q)", "BUFx2_ASAP7_75t_R so1 (.A(c1_q)")
    path = tmp_path / "swapped.v"
    path.write_text(netlist)
    plan = plan_with(tmp_path, ("tail", ["c1", "c2"]))
    command = [str(support.ROOT / "bin" / "basilisk"), "trace", "--netlist", str(path), "--plan", str(plan),
               "--scandef", str(CASES / "shiftmix.scandef"), "--chains", str(CASES / "shiftmix.json"),
               "--out", str(tmp_path / "trace.txt")]
    for library in support.kit_liberty():
        command += ["--liberty", str(library)]
    support.require("openroad")
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "fixed segment tail: chain_1, positions 2, 1, NOT contiguous in plan order (2 cells)" in result.stdout
    text = (tmp_path / "trace.txt").read_text()
    assert ("fixed segment tail: on chain_1 its cells are not contiguous in plan order: c2 is at "
            "position 1, not 3 after c1") in text
    assert "fixed segment tail: SCANDEF puts c1 at position 1, the netlist at 2" in text

    good = plan_with(tmp_path, ("tail", ["c1", "c2"]))
    command[command.index(str(path))] = str(CASES / "shiftmix.v")
    command[command.index(str(plan))] = str(good)
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "fixed segment tail: chain_1, positions 1 to 2 (2 cells), as in SCANDEF and chain report" \
        in result.stdout
