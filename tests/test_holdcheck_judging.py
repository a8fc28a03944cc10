"""holdcheck's reasons, judging and report, without the timer."""

from __future__ import annotations

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

from basilisk import holdbuf, holdcheck  # noqa: E402
from basilisk.holdcheck import CornerResult, ScanTargets, Violation  # noqa: E402
from basilisk.liberty import read_liberty  # noqa: E402
from basilisk.model import BasiliskError  # noqa: E402
from basilisk.verilog import parse_verilog  # noqa: E402

CASE = Path(__file__).resolve().parent / "cases" / "unit" / "holdcheck"


def reason(endpoint="r1/SI", **extra):
    entry = {"endpoint": endpoint, "reason": "why", "figures": {"skew_ps": 40}}
    entry.update(extra)
    return entry


def violation(endpoint="r1/SI", corner="fast", slack=-10.0, chain="chain_0"):
    return Violation(corner, endpoint, slack, "clk_a", "clk_a", "g2", chain)


def corner(name="fast", slacks=None, unclocked=(), violations=()):
    return CornerResult(name, ["cells.lib"], None, ["clk_a"], 20, [],
                        dict(slacks if slacks is not None else {"r1/SI": 12.5}),
                        list(unclocked), list(violations))


# Reasons file

def test_the_case_reasons_read():
    reasons = holdcheck.read_reasons(str(CASE / "reasons.toml"))
    assert [(r.index, r.endpoint, r.corners) for r in reasons] == [
        (1, "r1/SI", ("slow", "fast")), (2, "n0/*", ("slow", "fast"))]
    assert reasons[0].figures == {"uncertainty_ps": 300, "clock_to_output_ps": 45}
    assert reasons[0].worst_slack_ps is None


@pytest.mark.parametrize("data, expected", [
    ({"path": []}, "unknown key 'path'"),
    ({"open_path": {"endpoint": "x"}}, "must be an array of tables"),
    ({"open_path": [reason(note="x")]}, "open_path 1: unknown key 'note'"),
    ({"open_path": [reason(), reason(reason=" ")]}, "open_path 2: 'reason' must be a non-empty string"),
    ({"open_path": [reason(endpoint="")]}, "'endpoint' must be a non-empty string"),
    ({"open_path": [reason(figures={})]}, "'figures' must be a table of at least one figure"),
    ({"open_path": [{"endpoint": "x", "reason": "y"}]}, "'figures' must be a table"),
    ({"open_path": [reason(figures={"skew_ps": True})]}, "figure 'skew_ps' must be a number"),
    ({"open_path": [reason(corners=["typical"])]}, "'corners' must be a list of slow and fast"),
    ({"open_path": [reason(corners=[])]}, "'corners' must be a list"),
    ({"open_path": [reason(worst_slack_ps="-5")]}, "'worst_slack_ps' must be a number"),
])
def test_bad_reasons_are_refused(data, expected):
    with pytest.raises(BasiliskError) as error:
        holdcheck.reasons_from_data(data, "reasons.toml")
    assert expected in str(error.value)
    assert "reasons.toml" in str(error.value)


def test_unreadable_reasons_files(tmp_path):
    broken = tmp_path / "broken.toml"
    broken.write_text("[[open_path]\n")
    with pytest.raises(BasiliskError, match="is not valid TOML"):
        holdcheck.read_reasons(str(broken))
    with pytest.raises(BasiliskError, match="cannot read reasons file"):
        holdcheck.read_reasons(str(tmp_path / "missing.toml"))


def test_what_a_reason_covers():
    [any_corner, slow_only, bounded, escaped] = holdcheck.reasons_from_data({"open_path": [
        reason("u_a/*/SI"), reason("r1/SI", corners=["slow"]), reason("n0/D", worst_slack_ps=-20),
        reason("u_b\\/b0_reg\\[0\\]/SI")]})
    assert any_corner.covers(violation("u_a/x_reg/SI"))
    assert any_corner.covers(violation("u_a/deep/y_reg/SI", corner="slow"))
    assert not any_corner.covers(violation("u_a/x_reg/D"))
    assert not any_corner.covers(violation("u_ab/x_reg/SI"))
    assert slow_only.covers(violation("r1/SI", corner="slow"))
    assert not slow_only.covers(violation("r1/SI", corner="fast"))
    # the bound is the worst slack still covered
    assert bounded.covers(violation("n0/D", slack=-20.0))
    assert not bounded.covers(violation("n0/D", slack=-20.01))
    # brackets and backslashes are literal, only * is a wildcard
    assert escaped.covers(violation("u_b\\/b0_reg\\[0\\]/SI"))
    assert not escaped.covers(violation("u_b\\/b0_reg0/SI"))


# Judging

def test_clean_corners_pass():
    outcome = holdcheck.judge([corner("slow"), corner("fast")], [])
    assert outcome.passed and outcome.failures == []


def test_missing_clocks_and_checks_name_ten_pins_and_a_count():
    slacks = {f"g{k}/SI": None for k in range(12)}
    slacks["r0/SI"] = 30.0
    unclocked = [f"g{k}/CLK (rise)" for k in range(3)]
    outcome = holdcheck.judge([corner("slow"), corner("fast", slacks, unclocked)], [])
    assert not outcome.passed
    assert outcome.failures == [
        "3 chained clock pins have no clock arrival at the fast corner: g0/CLK (rise), g1/CLK (rise), "
        "g2/CLK (rise)",
        "12 scan endpoints have no hold check at the fast corner: "
        + ", ".join(f"g{k}/SI" for k in range(10)) + " and 2 more",
    ]


def test_every_violation_needs_a_reason():
    reasons = holdcheck.reasons_from_data({"open_path": [reason("r1/*"), reason("r1/SI", corners=["fast"])]})
    violations = [violation("r1/SI"), violation("n0/D", chain=None, slack=-3.25)]
    slow = corner("slow", violations=[violation("r1/SI", corner="slow")])
    outcome = holdcheck.judge([slow, corner("fast", violations=violations)], reasons)
    # the first entry that covers a path binds
    assert [v.reason.index for v in slow.violations] == [1]
    assert violations[0].reason.index == 1 and violations[1].reason is None
    assert (reasons[0].used, reasons[1].used) == (2, 0)
    assert outcome.failures == ["1 shift-mode hold violations on non-scan endpoints have no written reason: "
                                "n0/D (fast, -3.25 ps)"]


def test_open_scan_paths_are_listed_apart():
    outcome = holdcheck.judge([corner("fast", violations=[violation("r1/SI", slack=-7.0)])], [])
    assert outcome.failures == ["1 shift-mode hold violations on scan endpoints have no written reason: "
                                "r1/SI (fast, -7.00 ps)"]


# Report

def test_report_tables():
    reasons = holdcheck.reasons_from_data({"open_path": [reason("r1/SI"), reason("x/SI")]})
    fast = corner("fast", {"r1/SI": -12.0, "g0/SI": None, "scan_out[0]": 20.0}, ["g0/CLK (rise)"],
                  [violation("r1/SI", slack=-12.0), violation("n0/D", slack=-1.5, chain=None)])
    outcome = holdcheck.judge([corner("slow"), fast], reasons)
    targets = ScanTargets("chains", {("r1", "SI"): "chain_0", ("g0", "SI"): "chain_0"}, {"scan_out[0]": "chain_0"})
    targets.index()
    text = holdcheck.render(outcome, "holdchain", {"database": "x.odb"}, targets, 3.0)
    lines = text.splitlines()
    assert lines[0] == "basilisk holdcheck of holdchain"
    header = lines.index("corner  endpoints  scan endpoints  no hold check  unclocked  scan violations  "
                         "worst scan slack (ps)  non-scan violations")
    assert lines[header + 1].split() == ["slow", "20", "1", "0", "0", "0", "12.50", "0"]
    assert lines[header + 2].split() == ["fast", "20", "3", "1", "1", "1", "-12.00", "1"]
    assert "  fast  g0/CLK (rise)" in lines
    assert "  fast  g0/SI  chain_0" in lines
    assert any(line.split() == ["r1/SI", "chain_0", "fast", "-12.00", "clk_a", "clk_a", "g2", "[1]"]
               for line in lines)
    assert any(line.split() == ["n0/D", "-", "fast", "-1.50", "clk_a", "clk_a", "g2", "NONE"] for line in lines)
    assert "  [2] x/SI (slow, fast): matches no open path" in lines
    assert "parasitics none, no wire parasitics (no SPEF given)" in text
    assert lines[-4] == "FAIL: 3 problems"


# Pieces read from the timer and the command line

def test_parasitic_annotation_report():
    text = ("Found 2 unannotated drivers.\n clk_a\n n0/QN\nFound 1 partially unannotated drivers.\n"
            " r0/QN\n")
    assert holdcheck.unannotated_drivers(text) == ["clk_a", "n0/QN", "r0/QN"]
    assert holdcheck.unannotated_drivers("Found 0 unannotated drivers.\n"
                                         "Found 0 partially unannotated drivers.\n") == []
    with pytest.raises(RuntimeError, match="counts 2 drivers but lists 1"):
        holdcheck.unannotated_drivers("Found 2 unannotated drivers.\n clk_a\n")
    with pytest.raises(RuntimeError, match="unexpected line"):
        holdcheck.unannotated_drivers("Warning: something else\n")
    with pytest.raises(RuntimeError, match="no count"):
        holdcheck.unannotated_drivers("")


def test_sdc_variables():
    assert holdcheck.sdc_variables(["fft_mode=shift", "PERIOD=8", "EMPTY="]) == {
        "fft_mode": "shift", "PERIOD": "8", "EMPTY": ""}
    for bad in ["PERIOD", "1x=2", "a b=3", "::x=1"]:
        with pytest.raises(BasiliskError, match="is not NAME=VALUE"):
            holdcheck.sdc_variables([bad])


def test_scan_targets_from_the_structure():
    masters = read_liberty([str(path) for path in support.kit_liberty()])
    netlist = parse_verilog((CASE / "netlist.v").read_text(), masters)
    inputs = holdbuf.scan_inputs_from_structure(netlist, "scan_out*")
    targets = holdcheck.scan_targets(netlist, inputs)
    assert targets.pins[("lk", "D")] == "scan_out[0]"
    assert targets.pins[("g0", "SI")] == "scan_out[0]"
    assert targets.ports == {"scan_out[0]": "scan_out[0]"}
    assert targets.count == 9
    # each flop needs its own edge, a latch both
    assert targets.clock_pins[("f0", "CLK")] == ("fall",)
    assert targets.clock_pins[("r1", "CLK")] == ("rise",)
    assert targets.clock_pins[("lk", "CLK")] == ("rise", "fall")
    assert ("n0", "CLK") not in targets.clock_pins
    assert targets.endpoint_chain("g1/SI") == "scan_out[0]"
    assert targets.endpoint_chain("n0/D") is None


def test_a_chained_pin_on_logic_is_refused():
    masters = read_liberty([str(path) for path in support.kit_liberty()])
    netlist = parse_verilog((CASE / "netlist.v").read_text(), masters)
    inputs = holdbuf.ScanInputs("chains", {("out_buf", "A"): "chain_0"})
    with pytest.raises(BasiliskError, match="out_buf/A is on a buffer"):
        holdcheck.scan_targets(netlist, inputs)
