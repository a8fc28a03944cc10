"""basilisk trace on small stitched netlists, good and deliberately wrong."""

from __future__ import annotations

import json
import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

from basilisk import trace  # noqa: E402
from basilisk.liberty import read_liberty  # noqa: E402
from basilisk.model import FALL, RISE, BasiliskError  # noqa: E402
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


def run_trace(masters, netlist=NETLIST, scandef=SCANDEF, report=REPORT, plan=PLAN):
    design = parse_verilog(netlist, masters)
    reference = chains_from_report(report) if report is not None else None
    clocks = reference.clocks if reference else {"clk_a": "clk_a", "clk_b": "clk_b"}
    return trace.trace_design(design, read_plan(str(plan)),
                              parse_scandef(scandef) if scandef is not None else None,
                              reference, clocks, True)


def edit(text: str, old: str, new: str) -> str:
    assert old in text, old
    return text.replace(old, new, 1)


def test_good_chains_match(masters):
    chains, differences = run_trace(masters)
    assert differences == []
    first, second = chains["scan_in[0]"], chains["scan_in[1]"]
    assert (first.length, first.cycles, first.scan_out) == (4, 4, "scan_out[0]")
    assert (second.length, second.cycles, second.scan_out) == (3, 3, "scan_out[1]")
    assert [e.instance for e in first.elements] == [
        "a0", "bsk_lockup_0_0", r"u_b\/b0_reg\[0\]", "bsk_lockup_0_1", "b1", "bsk_lockup_0_2", "a2"]
    assert first.classes == ["clk_a:fall", "clk_b:fall", "clk_b:rise", "clk_a:rise"]
    # the SDFH behind the clock inverter shifts on the falling edge, and the DHL
    # on the inverted net is transparent while the source clock is low
    c0, latch, c1, c2 = second.elements
    assert (c0.edge, c0.clock_net_inverted) == (FALL, True)
    assert (latch.master_open, latch.open_phase) == ("high", "low")
    assert c2.gates == ("gate",)
    assert [c0.inverted, c1.inverted, c2.inverted] == [False, True, True]
    assert not second.scan_out_inverted


def test_swapped_cells_in_scandef_fail(masters):
    swapped = edit(SCANDEF, "    c1 ( IN SI ) ( OUT QN )\n    c2 ( IN SI ) ( OUT QN )\n",
                   "    c2 ( IN SI ) ( OUT QN )\n    c1 ( IN SI ) ( OUT QN )\n")
    _, differences = run_trace(masters, scandef=swapped)
    assert differences == [
        "SCANDEF chain chain_1 element 2: cell c2; the netlist has cell c1",
        "SCANDEF chain chain_1 element 3: cell c1; the netlist has cell c2",
    ]


def test_swapped_cells_in_report_fail(masters):
    report = json.loads(json.dumps(REPORT))
    elements = report["chains"][0]["elements"]
    elements[2]["instance"], elements[4]["instance"] = elements[4]["instance"], elements[2]["instance"]
    _, differences = run_trace(masters, report=report)
    assert "chain report chain_0 element 2: cell b1; the netlist has cell u_b\\/b0_reg\\[0\\]" in differences
    assert any("b1 edge is fall in the report, rise in the netlist" in text for text in differences)


def test_wrong_lockup_type_is_one_cycle_off(masters):
    # a DHL where a DLL belongs, between a falling and a rising cell
    netlist = edit(NETLIST, "DLLx1_ASAP7_75t_R bsk_lockup_0_1", "DHLx1_ASAP7_75t_R bsk_lockup_0_1")
    chains, differences = run_trace(masters, netlist=netlist)
    assert chains["scan_in[0]"].cycles == 5
    assert chains["scan_in[0]"].length == 4
    assert "chain from scan_in[0]: shifts in 5 cycles but holds 4 scan cells" in differences
    assert "SCANDEF chain chain_0: 4 bits, the netlist chain shifts in 5 cycles" in differences
    assert "chain report chain_0: length 4, the netlist chain shifts in 5 cycles" in differences
    assert any("lockup bsk_lockup_0_1 (DHLx1_ASAP7_75t_R, clock net clk_b) is transparent while the "
               "clock is high; before the rise-edge cell b1" in text for text in differences)


def test_latch_type_follows_the_net_phase(masters):
    # on the inverted net a DLL opens with the source high, which is wrong before a rising cell
    netlist = edit(NETLIST, "DHLx1_ASAP7_75t_R bsk_lockup_1_0", "DLLx1_ASAP7_75t_R bsk_lockup_1_0")
    chains, differences = run_trace(masters, netlist=netlist)
    assert chains["scan_in[1]"].cycles == 4
    assert "chain from scan_in[1]: shifts in 4 cycles but holds 3 scan cells" in differences
    assert any("bsk_lockup_1_0 (DLLx1_ASAP7_75t_R, clock net clk_b_n, inverted)" in text
               for text in differences)


RISE_FALL = """
module risefall (clk, scan_en, test_mode, scan_in, scan_out);
  input clk, scan_en, test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire r_q, l_q;
  SDFHx1_ASAP7_75t_R r (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[0]), .QN(r_q));
  DHLx1_ASAP7_75t_R lockup (.CLK(clk), .D(r_q), .Q(l_q));
  SDFLx1_ASAP7_75t_R f (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(l_q), .QN(scan_out[0]));
endmodule
"""


def test_rise_to_fall_loses_a_cycle(masters, tmp_path):
    plan = tmp_path / "plan.toml"
    plan.write_text(edit(PLAN.read_text(), "count = 2", "count = 1"))
    scandef = """VERSION 5.8 ;\nDESIGN risefall ;\nSCANCHAINS 1 ;\n- chain_0\n  + START PIN scan_in[0]
  + ORDERED\n    r ( IN SI ) ( OUT QN )\n    lockup ( IN D ) ( OUT Q ) ( BITS 0 )
    f ( IN SI ) ( OUT QN )\n  + STOP PIN scan_out[0] ;\nEND SCANCHAINS\nEND DESIGN\n"""
    design = parse_verilog(RISE_FALL, masters)
    chains, differences = trace.trace_design(design, read_plan(str(plan)), parse_scandef(scandef), None,
                                             {"clk": "clk"}, True)
    assert chains["scan_in[0]"].cycles == 1
    assert "chain from scan_in[0]: rise-to-fall change from r (clk:rise) to f (clk:fall)" in differences
    assert "chain from scan_in[0]: shifts in 1 cycles but holds 2 scan cells" in differences


def test_scan_enable_and_gates_are_checked(masters):
    netlist = edit(NETLIST, ".D(c0_q), .SE(scan_en)", ".D(c0_q), .SE(lo)")
    netlist = edit(netlist, ".ENA(lo), .SE(test_mode)", ".ENA(lo), .SE(lo)")
    _, differences = run_trace(masters, netlist=netlist)
    assert "c1/SE is not at 1 in shift mode: it is at 0 (net lo)" in differences
    assert any(text.startswith("clock gate gate of c2 is not open in shift mode: SE is at 0")
               for text in differences)
    assert "clock gate gate/SE should be on test_mode; it is at 0 (net lo)" in differences


def test_second_scan_load_and_stray_cell(masters):
    netlist = edit(NETLIST, "  AND2x2", "  SDFHx1_ASAP7_75t_R extra (.CLK(clk_a), .D(d_in), .SE(scan_en), "
                   ".SI(c0_q), .QN());\n  AND2x2")
    _, differences = run_trace(masters, netlist=netlist)
    assert "chain from scan_in[1]: c0/QN feeds 2 scan loads (bsk_lockup_1_0/D, extra/SI)" in differences \
        or "chain from scan_in[1]: c0/QN feeds 2 scan loads (extra/SI, bsk_lockup_1_0/D)" in differences
    assert "scan cell extra is on no chain and not listed as unstitched" in differences


def test_inversion_and_plan_limits(masters, tmp_path):
    report = json.loads(json.dumps(REPORT))
    report["chains"][1]["scan_out_inverted"] = True
    report["max_length"] = 3
    plan = tmp_path / "plan.toml"
    plan.write_text(edit(PLAN.read_text(), "max_length = 4", "max_length = 3"))
    _, differences = run_trace(masters, report=report, plan=plan)
    assert "chain report chain_1: scan_out_inverted is true, the netlist gives false" in differences
    assert "chain from scan_in[0] holds 4 cells, above max_length 3" in differences
    assert "SCANDEF chain chain_0: MAXBITS 4 but the plan's max_length is 3" in differences


def test_missing_port_is_bad_input(masters, tmp_path):
    plan = tmp_path / "plan.toml"
    plan.write_text(edit(PLAN.read_text(), 'test_mode = "test_mode"', 'test_mode = "tm"'))
    with pytest.raises(BasiliskError, match=r"port tm \(plan key chains.test_mode\) does not exist"):
        run_trace(masters, plan=plan)


# Shift cycles: the fast count against a brute-force simulation

def simulate(kinds: list[tuple[str, str]]) -> int:
    """Latency of a chain of ("flop", edge) and ("latch", phase) by stepping tokens through it."""
    outputs = [None] * len(kinds)
    latency = None
    cycles = 3 * len(kinds) + 6
    for cycle in range(cycles):
        seen = outputs[-1]
        if seen is not None:
            latency = cycle - seen
        scan_in = cycle

        def settle(level):
            for index, (kind, value) in enumerate(kinds):
                if kind == "latch" and value == level:
                    outputs[index] = scan_in if index == 0 else outputs[index - 1]

        settle("low")
        for edge, level in ((RISE, "high"), (FALL, "low")):
            before = [scan_in] + outputs[:-1]
            for index, (kind, value) in enumerate(kinds):
                if kind == "flop" and value == edge:
                    outputs[index] = before[index]
            settle(level)
    return latency


@pytest.mark.parametrize("kinds, cycles", [
    ([("flop", FALL), ("latch", "high"), ("flop", FALL)], 2),     # fall to fall, DHL
    ([("flop", RISE), ("latch", "low"), ("flop", RISE)], 2),      # rise to rise, DLL
    ([("flop", FALL), ("latch", "low"), ("flop", RISE)], 2),      # fall to rise, DLL
    ([("flop", FALL), ("latch", "high"), ("flop", RISE)], 3),     # fall to rise, wrong latch
    ([("flop", RISE), ("latch", "high"), ("flop", FALL)], 1),     # rise to fall, DHL
    ([("flop", RISE), ("flop", FALL)], 1),                        # rise to fall, no latch
    ([("flop", FALL)] * 3 + [("flop", RISE)] * 2, 5),
])
def test_shift_cycles_follow_the_latch_table(kinds, cycles):
    chain = trace.TracedChain("scan_in", "scan_out")
    for kind, value in kinds:
        if kind == "flop":
            chain.elements.append(trace.Element("cell", "x", "m", "SI", "QN", "clk", edge=value))
        else:
            chain.elements.append(trace.Element("lockup", "l", "m", "D", "Q", "clk", open_phase=value))
    assert trace.shift_cycles(chain) == cycles
    assert simulate(kinds) == cycles


def test_shift_cycles_agree_with_simulation_on_random_chains():
    generator = random.Random(5)
    for _ in range(300):
        kinds = []
        for _ in range(generator.randint(1, 8)):
            if generator.random() < 0.6:
                kinds.append(("flop", generator.choice([RISE, FALL])))
            else:
                kinds.append(("latch", generator.choice(["high", "low"])))
        if all(kind == "latch" for kind, _ in kinds):
            continue
        chain = trace.TracedChain("scan_in", "scan_out")
        for kind, value in kinds:
            if kind == "flop":
                chain.elements.append(trace.Element("cell", "x", "m", "SI", "QN", "clk", edge=value))
            else:
                chain.elements.append(trace.Element("lockup", "l", "m", "D", "Q", "clk", open_phase=value))
        assert trace.shift_cycles(chain) == simulate(kinds), kinds


# Command line

def basilisk(*arguments):
    support.require("openroad")
    command = [str(support.ROOT / "bin" / "basilisk"), *arguments]
    for path in support.kit_liberty():
        command += ["--liberty", str(path)]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def test_command_line_on_a_netlist(tmp_path):
    out = tmp_path / "trace.txt"
    common = ["trace", "--netlist", str(CASES / "shiftmix.v"), "--plan", str(PLAN)]
    result = basilisk(*common, "--scandef", str(CASES / "shiftmix.scandef"),
                      "--chains", str(CASES / "shiftmix.json"), "--out", str(out))
    assert result.returncode == 0, result.stderr
    assert "PASS" in result.stdout
    assert "PASS: every chain matches" in out.read_text()

    swapped = tmp_path / "swapped.scandef"
    swapped.write_text(edit(SCANDEF, "    a0 ( IN SI ) ( OUT QN )", "    a2 ( IN SI ) ( OUT QN )")
                       .replace("    a2 ( IN SI ) ( OUT QN )\n  + STOP PIN scan_out[0]",
                                "    a0 ( IN SI ) ( OUT QN )\n  + STOP PIN scan_out[0]"))
    out.unlink()
    result = basilisk(*common, "--scandef", str(swapped), "--out", str(out), "--sdc", str(CASES / "shiftmix.sdc"))
    assert result.returncode == 1, result.stderr
    text = out.read_text()
    assert "FAIL: 2 differences" in text
    assert "SCANDEF chain chain_0 element 0: cell a2; the netlist has cell a0" in text
    assert "check failed" in result.stderr

    dry = tmp_path / "dry.txt"
    result = basilisk(*common, "--scandef", str(swapped), "--out", str(dry), "--dry-run")
    assert result.returncode == 1 and not dry.exists()

    result = basilisk(*common, "--out", str(dry))
    assert result.returncode == 2 and "give --scandef or --chains" in result.stderr


def test_command_line_on_a_database(tmp_path):
    db = support.build_db(CASES / "shiftmix.v", "shiftmix", tmp_path)
    out = tmp_path / "trace.txt"
    result = basilisk("trace", "--db", str(db), "--plan", str(PLAN), "--scandef", str(CASES / "shiftmix.scandef"),
                      "--chains", str(CASES / "shiftmix.json"), "--out", str(out))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS: every chain matches" in out.read_text()
