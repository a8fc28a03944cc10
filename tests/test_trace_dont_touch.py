"""The dont-touch connection check: before stitching against a later netlist."""

from __future__ import annotations

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

from basilisk import connections  # noqa: E402
from basilisk.liberty import read_liberty  # noqa: E402
from basilisk.model import BasiliskError  # noqa: E402
from basilisk.plan import read_plan  # noqa: E402
from basilisk.verilog import parse_verilog  # noqa: E402

CASES = support.CASES

# h is free; k1 and k2 are hand-stitched behind it and dont-touch; k3 is
# dont-touch with its SI open
BEFORE = """
module keep (clk, clk2, scan_en, test_mode, scan_in, scan_out, d_in, q_out, r_out);
  input clk, clk2, scan_en, test_mode, d_in;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output q_out, r_out;
  wire se_buf, h_q, k1_q, k2_q, k3_q, d1, lo;
  TIELOx1_ASAP7_75t_R tie (.L(lo));
  BUFx2_ASAP7_75t_R se_in (.A(scan_en), .Y(se_buf));
  NAND2x1_ASAP7_75t_R g1 (.A(d_in), .B(h_q), .Y(d1));
  SDFHx1_ASAP7_75t_R h (.CLK(clk), .D(d_in), .SE(se_buf), .SI(), .QN(h_q));
  SDFHx1_ASAP7_75t_R k1 (.CLK(clk), .D(d1), .SE(se_buf), .SI(h_q), .QN(k1_q));
  SDFHx1_ASAP7_75t_R k2 (.CLK(clk), .D(k1_q), .SE(se_buf), .SI(k1_q), .QN(k2_q));
  SDFHx1_ASAP7_75t_R k3 (.CLK(clk), .D(lo), .SE(se_buf), .SI(), .QN(k3_q));
  INVx1_ASAP7_75t_R out_inv (.A(k2_q), .Y(q_out));
  BUFx2_ASAP7_75t_R r_buf (.A(k3_q), .Y(r_out));
  BUFx2_ASAP7_75t_R so (.A(lo), .Y(scan_out[0]));
endmodule
"""

# After stitching, the tree and repair: h is on the chain, the clock and scan
# enable are buffered, k1's D behind a hold buffer, k1 resized, k2's output
# drives the scan-out buffer too, k3's output buffer removed and the tie
# cloned
AFTER = """
module keep (clk, clk2, scan_en, test_mode, scan_in, scan_out, d_in, q_out, r_out);
  input clk, clk2, scan_en, test_mode, d_in;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output q_out, r_out;
  wire se_buf, se_rep, h_q, k1_q, k2_q, d1, d1_hold, clk_leaf, si_buf, lo2;
  TIELOx1_ASAP7_75t_R tie_clone (.L(lo2));
  BUFx2_ASAP7_75t_R se_in (.A(scan_en), .Y(se_buf));
  BUFx2_ASAP7_75t_R se_repair (.A(se_buf), .Y(se_rep));
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R si_in (.A(scan_in[0]), .Y(si_buf));
  NAND2x1_ASAP7_75t_R g1 (.A(d_in), .B(h_q), .Y(d1));
  BUFx2_ASAP7_75t_R hold_0 (.A(d1), .Y(d1_hold));
  SDFHx1_ASAP7_75t_R h (.CLK(clk_leaf), .D(d_in), .SE(se_buf), .SI(si_buf), .QN(h_q));
  SDFHx2_ASAP7_75t_R k1 (.CLK(clk_leaf), .D(d1_hold), .SE(se_rep), .SI(h_q), .QN(k1_q));
  SDFHx1_ASAP7_75t_R k2 (.CLK(clk_leaf), .D(k1_q), .SE(se_rep), .SI(k1_q), .QN(k2_q));
  SDFHx1_ASAP7_75t_R k3 (.CLK(clk_leaf), .D(lo2), .SE(se_rep), .SI(), .QN(r_out));
  INVx1_ASAP7_75t_R out_inv (.A(k2_q), .Y(q_out));
  BUFx2_ASAP7_75t_R so (.A(k2_q), .Y(scan_out[0]));
endmodule
"""

PLAN_TEXT = (CASES / "shiftmix.toml").read_text().replace("count = 2", "count = 1") + """
[[dont_touch]]
cells = ["k*"]
reason = "hand-stitched test logic"
"""


@pytest.fixture(scope="module")
def masters():
    return read_liberty([str(path) for path in support.kit_liberty()])


@pytest.fixture
def plan(tmp_path):
    path = tmp_path / "plan.toml"
    path.write_text(PLAN_TEXT)
    return read_plan(str(path))


def edit(text: str, old: str, new: str) -> str:
    assert old in text, old
    return text.replace(old, new, 1)


def compare(masters, plan, after=AFTER, before=BEFORE):
    old = parse_verilog(before, masters)
    new = parse_verilog(after, masters)
    return connections.compare(old, new, connections.dont_touch_cells(plan, old))


def test_tree_and_repair_buffers_keep_every_connection(masters, plan):
    results, found = compare(masters, plan)
    assert found == []
    assert [result.line() for result in results] == [
        "dont-touch k1: 5 pins unchanged, SI kept on net h_q, resized from SDFHx1_ASAP7_75t_R to "
        "SDFHx2_ASAP7_75t_R",
        "dont-touch k2: 5 pins unchanged, SI kept on net k1_q",
        "dont-touch k3: 5 pins unchanged",
    ]


def test_a_buffer_on_the_kept_scan_connection_fails(masters, plan):
    after = edit(AFTER, ".SE(se_rep), .SI(k1_q)", ".SE(se_rep), .SI(k1_hold)")
    after = edit(after, "  INVx1", "  BUFx2_ASAP7_75t_R hold_1 (.A(k1_q), .Y(k1_hold));\n  INVx1")
    _, found = compare(masters, plan, after)
    assert found == ["dont-touch k2/SI was on net k1_q driven by k1/QN; it is on net k1_hold driven by hold_1/Y"]


def test_a_new_data_source_fails(masters, plan):
    after = edit(AFTER, ".D(d1_hold)", ".D(d_in)")
    _, found = compare(masters, plan, after)
    assert found == ["dont-touch k1/D was driven from g1/Y and is driven from port d_in"]


def test_an_inverter_on_a_data_input_fails(masters, plan):
    after = edit(AFTER, "BUFx2_ASAP7_75t_R hold_0", "INVx1_ASAP7_75t_R hold_0")
    _, found = compare(masters, plan, after)
    assert found == ["dont-touch k1/D was driven from g1/Y and is driven from g1/Y inverted"]


def test_a_lost_load_fails(masters, plan):
    after = edit(AFTER, "out_inv (.A(k2_q)", "out_inv (.A(k1_q)")
    _, found = compare(masters, plan, after)
    assert found == ["dont-touch k2/QN no longer reaches 1 of its loads: port q_out inverted"]


def test_another_clock_fails(masters, plan):
    after = edit(AFTER, "k2 (.CLK(clk_leaf)", "k2 (.CLK(clk2)")
    _, found = compare(masters, plan, after)
    assert found == ["dont-touch k2/CLK was driven from port clk and is driven from port clk2"]


def test_an_open_pin_that_is_connected_fails(masters, plan):
    after = edit(AFTER, ".SE(se_rep), .SI(), .QN(r_out)", ".SE(se_rep), .SI(k2_q), .QN(r_out)")
    _, found = compare(masters, plan, after)
    assert found == ["dont-touch k3/SI was open and is on net k2_q"]


def test_a_constant_that_changes_fails(masters, plan):
    after = edit(AFTER, "TIELOx1_ASAP7_75t_R tie_clone (.L(lo2))", "TIEHIx1_ASAP7_75t_R tie_clone (.H(lo2))")
    _, found = compare(masters, plan, after)
    assert found == ["dont-touch k3/D was driven from constant 0 and is driven from constant 1"]


def test_a_removed_or_replaced_cell_fails(masters, plan):
    after = edit(AFTER, "SDFHx1_ASAP7_75t_R k3 (.CLK(clk_leaf), .D(lo2), .SE(se_rep), .SI(), .QN(r_out));\n", "")
    _, found = compare(masters, plan, after)
    assert found == ["dont-touch k3 is not in the netlist after stitching"]

    after = edit(AFTER, "SDFHx1_ASAP7_75t_R k3 (.CLK(clk_leaf), .D(lo2), .SE(se_rep), .SI(), .QN(r_out))",
                 "DFFHQNx1_ASAP7_75t_R k3 (.CLK(clk_leaf), .D(lo2), .QN(r_out))")
    _, found = compare(masters, plan, after)
    assert found == ["dont-touch k3 became a DFFHQNx1_ASAP7_75t_R, whose pins differ from its SDFHx1_ASAP7_75t_R"]


def test_the_database_flag_counts_too(masters, plan, tmp_path):
    old = parse_verilog(BEFORE, masters)
    old.instances["h"].dont_touch = True
    cells = connections.dont_touch_cells(plan, old)
    assert cells["h"] == "dont-touch in the database"
    _, found = connections.compare(old, parse_verilog(AFTER, masters), cells)
    assert found == ["dont-touch h/SI was open and is on net si_buf"]


def test_nothing_to_compare_is_bad_input(masters, tmp_path):
    path = tmp_path / "plan.toml"
    path.write_text((CASES / "shiftmix.toml").read_text())
    cells = connections.dont_touch_cells(read_plan(str(path)), parse_verilog(BEFORE, masters))
    with pytest.raises(BasiliskError, match="no dont-touch cell in the test plan or in before.v"):
        connections.require_cells(cells, "before.v")


# Command line, on the chains of the trace's own test case

def trace(tmp_path: Path, before: Path, plan_text: str):
    plan = tmp_path / "plan.toml"
    plan.write_text(plan_text)
    command = [str(support.ROOT / "bin" / "basilisk"), "trace", "--netlist", str(CASES / "shiftmix.v"),
               "--plan", str(plan), "--scandef", str(CASES / "shiftmix.scandef"),
               "--chains", str(CASES / "shiftmix.json"), "--before", str(before),
               "--out", str(tmp_path / "trace.txt")]
    for library in support.kit_liberty():
        command += ["--liberty", str(library)]
    support.require("openroad")
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def test_command_line(tmp_path):
    plan = (CASES / "shiftmix.toml").read_text() + '\n[[dont_touch]]\ncells = ["b1"]\nreason = "kept"\n'
    result = trace(tmp_path, CASES / "shiftmix.v", plan)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "dont-touch b1: 5 pins unchanged, chain_0 position 2" in result.stdout

    # b1's D came from d_in before, and the netlist drives it from b0
    before = tmp_path / "before.v"
    before.write_text(edit((CASES / "shiftmix.v").read_text(), "b1 (.CLK(clk_b), .D(b0_q)", "b1 (.CLK(clk_b), .D(d_in)"))
    result = trace(tmp_path, before, plan)
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("dont-touch b1/D was driven from port d_in and is driven from u_b/b0_reg[0]/QN"
            in (tmp_path / "trace.txt").read_text())

    result = trace(tmp_path, CASES / "shiftmix.v", (CASES / "shiftmix.toml").read_text())
    assert result.returncode == 2
    assert "no dont-touch cell in the test plan or in" in result.stderr
