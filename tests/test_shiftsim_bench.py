"""Shift simulation bench: generator checks and Verilator runs on a small stitched netlist."""

from __future__ import annotations

import json
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "cases" / "unit" / "checks"))
sys.path.insert(0, str(HERE / "shiftsim"))
import checks_support as support  # noqa: E402
import gen_bench  # noqa: E402
import run_shiftsim  # noqa: E402

NETLIST = support.CASES / "shiftmix.v"
REPORT = support.CASES / "shiftmix.json"


def simulate(tmp_path: Path, netlist: Path = NETLIST, report: dict | None = None):
    support.require("verilator")
    support.require("yosys")
    chains = REPORT
    if report is not None:
        chains = tmp_path / "chains.json"
        chains.write_text(json.dumps(report))
    return run_shiftsim.run_shift(netlist, chains, tmp_path / "work")


def test_stitched_netlist_shifts(tmp_path):
    passed, output = simulate(tmp_path)
    assert passed, output
    assert "SHIFT PASS 2 chains, 8 cycles" in output


def test_swapped_cells_in_the_report_fail(tmp_path):
    report = json.loads(REPORT.read_text())
    elements = report["chains"][1]["elements"]
    first, second = elements[2], elements[3]
    assert (first["instance"], second["instance"]) == ("c1", "c2")
    first["instance"], second["instance"] = "c2", "c1"
    passed, output = simulate(tmp_path, report=report)
    assert not passed
    assert "SHIFT FAIL chain chain_1 position 1 (c2/QN)" in output \
        or "SHIFT FAIL chain chain_1 position 2 (c1/QN)" in output, output
    assert "SHIFT PASS" not in output


def test_wrong_lockup_type_fails(tmp_path):
    # a DHL between a falling and a rising cell adds a shift cycle
    text = NETLIST.read_text()
    old = "DLLx1_ASAP7_75t_R bsk_lockup_0_1"
    assert old in text
    netlist = tmp_path / "wrong_lockup.v"
    netlist.write_text(text.replace(old, "DHLx1_ASAP7_75t_R bsk_lockup_0_1"))
    passed, output = simulate(tmp_path, netlist)
    assert not passed
    assert "SHIFT FAIL chain chain_0" in output, output


def test_wrong_inversion_fails(tmp_path):
    report = json.loads(REPORT.read_text())
    report["chains"][1]["scan_out_inverted"] = True
    passed, output = simulate(tmp_path, report=report)
    assert not passed
    assert "SHIFT FAIL chain chain_1" in output and "scan-out scan_out[1]" in output, output


def test_reads_ports_of_both_header_styles(tmp_path):
    ansi = tmp_path / "ansi.v"
    ansi.write_text("module cell_a (input A, output Y); endmodule\n"
                    "module top (input clk, input [3:0] scan_in, output wire [0:3] scan_out,\n"
                    "            output \\odd[7] );\n"
                    "  cell_a u (.A(clk), .Y(\\odd[7] ));\nendmodule\n")
    top, ports = gen_bench.read_ports(ansi)
    assert top == "top"
    assert [(p.name, p.direction, p.msb, p.lsb) for p in ports] == [
        ("clk", "input", None, None), ("scan_in", "input", 3, 0),
        ("scan_out", "output", 0, 3), ("odd[7]", "output", None, None)]
    table = gen_bench.Ports(ports)
    assert table.resolve("scan_in[2]", "input") == ("scan_in", "p1[2]")
    assert table.resolve("odd[7]", "output") == ("odd[7]", "p3")
    with pytest.raises(gen_bench.BenchError, match="not a port"):
        table.resolve("scan_in[4]", "input")
    with pytest.raises(gen_bench.BenchError, match="is an input, not an output"):
        table.resolve("clk", "output")


def test_bench_refuses_a_bad_report(tmp_path):
    top, ports = gen_bench.read_ports(NETLIST)
    report = json.loads(REPORT.read_text())
    report["chains"][0]["scan_in"] = "scan_en"
    with pytest.raises(gen_bench.BenchError, match="already driven as scan_enable"):
        gen_bench.make_bench(report, ports, top, 1000, 1)
    report = json.loads(REPORT.read_text())
    report["clocks"] = []
    with pytest.raises(gen_bench.BenchError, match="no clock"):
        gen_bench.make_bench(report, ports, top, 1000, 1)
    path = tmp_path / "old.json"
    path.write_text(json.dumps(dict(json.loads(REPORT.read_text()), version=2)))
    with pytest.raises(gen_bench.BenchError, match="version 1"):
        gen_bench.read_report(path)


def test_bench_holds_other_inputs_at_zero():
    top, ports = gen_bench.read_ports(NETLIST)
    text = gen_bench.make_bench(json.loads(REPORT.read_text()), ports, top, 1000, 7)
    assert "logic p6 = '0;  // d_in" in text
    assert "p2 = 1'b1;" in text and "p3 = 1'b1;" in text
    assert "p0 = level;" in text and "p1 = level;" in text
    # a bench without masters checks only scan-out
    assert "dut.a0.QN" not in text
    text = gen_bench.make_bench(json.loads(REPORT.read_text()), ports, top, 1000, 7,
                                {"SDFHx1_ASAP7_75t_R": True, "SDFLx1_ASAP7_75t_R": True})
    assert "assign cell_out[1] = dut.\\u_b/b0_reg[0] .QN;" in text
