"""flow/compare.py on made-up sta.tsv files and electrical items: TNS, violating endpoints, pin counts and fanout."""

from __future__ import annotations

import json
import re
from pathlib import Path

import pytest

from test_flow_compare import BLOCK, SIZE, run_compare, run_compare_with, runs, unmet, write_runs

BASELINE_NAMES = ("baseline1", "baseline2", "baseline3")
CORNERS = ("SS", "FF")

# Failing endpoint slacks (ns) of each baseline. baseline2 has the fewest hold
# buffers, so it is the reference, and the tool run copies its failing setup
# endpoints unless a test changes them. The tool run has no failing hold
# endpoint unless a test gives it some, because one failing hold endpoint at a
# corner misses that corner's three hold bars whatever the noise. No baseline
# has a counted figure above 0 where the reference has 0, so all three give
# noise. The totals, with the reference, the noise and the worst figure that
# still passes:
#
#   figure                    baseline1  baseline2  baseline3  noise  worst passing
#   func_setup_tns_ss_ns        -0.090     -0.072     -0.100   0.028     -0.100
#   func_setup_violating_ss          3          2          4       2          4
#   func_setup_tns_ff_ns        -0.006     -0.006     -0.001   0.005     -0.011
#   func_setup_violating_ff          1          2          1       1          3
#   func_hold_tns_ss_ns         -0.002     -0.004      0       0.004      (0)
#   func_hold_violating_ss           1          2          0       2        (0)
#   func_hold_tns_ff_ns         -0.006     -0.003     -0.001   0.005      (0)
#   func_hold_violating_ff           2          1          1       1        (0)
#
# The WNS figures of report.json are the worst slack of the same rows, so the
# WNS bars pass as long as a test keeps the worst slack within its own band
# (slow setup down to -0.070, fast setup -0.009, and for hold no failing
# endpoint at all).
FAILING = {
    "baseline1": {"SS": {"setup": [-0.045, -0.030, -0.015], "hold": [-0.002]},
                  "FF": {"setup": [-0.006], "hold": [-0.004, -0.002]}},
    "baseline2": {"SS": {"setup": [-0.052, -0.020], "hold": [-0.003, -0.001]},
                  "FF": {"setup": [-0.004, -0.002], "hold": [-0.003]}},
    "baseline3": {"SS": {"setup": [-0.063, -0.025, -0.010, -0.002], "hold": []},
                  "FF": {"setup": [-0.001], "hold": [-0.001]}},
}

EXPECTED = {
    "func_setup_tns_ss_ns": (-0.090, -0.072, -0.100, 0.028),
    "func_setup_violating_ss": (3, 2, 4, 2),
    "func_setup_tns_ff_ns": (-0.006, -0.006, -0.001, 0.005),
    "func_setup_violating_ff": (1, 2, 1, 1),
    "func_hold_tns_ss_ns": (-0.002, -0.004, 0, 0.004),
    "func_hold_violating_ss": (1, 2, 0, 2),
    "func_hold_tns_ff_ns": (-0.006, -0.003, -0.001, 0.005),
    "func_hold_violating_ff": (2, 1, 1, 1),
    "slew_violations_ss": (2, 1, 1, 1),
    "slew_violations_ff": (0, 0, 0, 0),
    "capacitance_violations_ss": (2, 3, 5, 3),
    "capacitance_violations_ff": (0, 0, 0, 0),
}

# Pins over the limits, 0 where not given. Slow-corner slew has a reference of
# 1 and a noise of 1, slow-corner capacitance a reference of 3 and a noise of
# 3, and the fast corner none of either. A baseline with pins over a limit
# where the reference has none would give no noise.
ELECTRICAL = {
    "baseline1": {"slew/SS": 2, "capacitance/SS": 2},
    "baseline2": {"slew/SS": 1, "capacitance/SS": 3},
    "baseline3": {"slew/SS": 1, "capacitance/SS": 5},
}

NO_FANOUT_LIMIT = "neither Liberty nor the SDC limits fanout"


# Slack rows: side, role, port flag, slack, endpoint, startpoint

def setup(slack: float, endpoint: str, port: int = 0, startpoint: str = "u_core/launch_reg/QN") -> tuple:
    return ("max", "output setup" if port else "setup", port, slack, endpoint, startpoint)


def hold(slack: float, endpoint: str, port: int = 0, startpoint: str = "u_core/launch_reg/QN") -> tuple:
    return ("min", "output hold" if port else "hold", port, slack, endpoint, startpoint)


def corner_rows(setup_slacks: list[float], hold_slacks: list[float], hold_met: float = 0.020) -> list[tuple]:
    """Failing register endpoints, and a met register and port endpoint for each check."""
    rows = [setup(slack, f"u_core/s{k}_reg/D") for k, slack in enumerate(setup_slacks)]
    rows += [setup(0.150, "u_core/met_reg/D"), setup(0.210, "dout[0]", port=1)]
    rows += [hold(slack, f"u_core/h{k}_reg/D") for k, slack in enumerate(hold_slacks)]
    rows += [hold(hold_met, "u_core/met_reg/D"), hold(0.035, "dout[0]", port=1)]
    return rows


def row_text(row: tuple) -> str:
    side, role, port, slack, endpoint, startpoint = row
    slack_text = slack if isinstance(slack, str) else f"{slack:.6f}"
    return "\t".join(["slack", side, role, str(port), slack_text, endpoint, startpoint])


def sta_text(rows: list[tuple], end: bool = True) -> str:
    lines = ["sdc\tcreate_clock\t-name\tclk_fft\t-period\t2.500000\tports:clk_fft",
             "clock\tclk_fft\t2.500000",
             "register\tu_core/s0_reg\tclk_fft\trise"]
    lines += [row_text(row) for row in rows]
    lines += ["width\tu_core/s0_reg/CLK\t0.412000"]
    if end:
        lines.append("end")
    return "\n".join(lines) + "\n"


def worst(rows: list[tuple], side: str) -> float:
    return min((float(row[3]) for row in rows if row[0] == side), default=0.0)


# Judged runs on disk

def scenario(failing: dict | None = None, extra: dict | None = None, electrical: dict | None = None,
             timing: dict | None = None) -> tuple[dict, dict]:
    """The runs' values for the fixture writer and their slack rows by corner.

    failing replaces the tool run's failing slacks by (corner, check), extra
    adds rows to its corners, electrical replaces pin counts and timing
    replaces whole runs' rows. The tool run has the reference's failing setup
    endpoints and no failing hold endpoint."""
    rows = {}
    for name in BASELINE_NAMES:
        rows[name] = {corner: corner_rows(FAILING[name][corner]["setup"], FAILING[name][corner]["hold"])
                      for corner in CORNERS}
    tool_failing = {corner: {"setup": FAILING["baseline2"][corner]["setup"], "hold": []} for corner in CORNERS}
    for (corner, check), slacks in (failing or {}).items():
        tool_failing[corner][check] = slacks
    rows["tool"] = {corner: corner_rows(tool_failing[corner]["setup"], tool_failing[corner]["hold"])
                    for corner in CORNERS}
    for corner, added in (extra or {}).items():
        rows["tool"][corner] += added
    for name, corners in (timing or {}).items():
        rows[name].update(corners)

    all_runs = runs()
    for name, values in all_runs.items():
        counts = dict(ELECTRICAL.get(name, ELECTRICAL["baseline2"]))
        if name == "tool":
            counts.update(electrical or {})
        values["electrical"] = counts
        for corner in CORNERS:
            values[f"setup_{corner}"] = worst(rows[name][corner], "max")
            values[f"hold_{corner}"] = worst(rows[name][corner], "min")
    return all_runs, rows


def sta_file(build: Path, name: str, corner: str) -> Path:
    return build / f"{BLOCK}_{SIZE}" / "judge" / name / "signoff" / "timing" / "func" / corner / "sta.tsv"


def report_file(build: Path, name: str) -> Path:
    return build / f"{BLOCK}_{SIZE}" / "judge" / name / "signoff" / "report.json"


def write_scenario(tmp_path: Path, all_runs: dict, rows: dict) -> Path:
    build = write_runs(tmp_path, all_runs)
    for name, corners in rows.items():
        for corner, corner_rows_of_run in corners.items():
            sta_file(build, name, corner).write_text(sta_text(corner_rows_of_run))
    return build


def build_of(tmp_path: Path, **options) -> Path:
    return write_scenario(tmp_path, *scenario(**options))


def judge(tmp_path: Path, **options) -> tuple:
    return run_compare(tmp_path, build_of(tmp_path, **options))


def edit_report(build: Path, name: str, change) -> None:
    path = report_file(build, name)
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report))


def add_fanout(build: Path, name: str, counts: dict, keep_note: bool = False) -> None:
    """Fanout items of the given corners, as sign-off writes them where a limit is set."""
    def change(report):
        electrical = report["checks"]["electrical"]
        for corner, count in counts.items():
            electrical["items"].append({"name": f"fanout/func/{corner}", "status": "pass" if count == 0 else "fail",
                                        "text": f"{count} pins over; worst u_core/fan_reg/QN 24 (at most 16)"})
        if not keep_note:
            electrical["notes"] = []
    edit_report(build, name, change)


def figure(entry: dict, name: str):
    return entry[name] if name in entry else entry.get("figures", {}).get(name)


def run_entry(figures: dict, name: str) -> dict:
    return next(entry for entry in figures["runs"] if entry["run"] == name)


def bar_named(figures: dict, name: str) -> dict:
    found = [bar for bar in figures["bars"] if bar["bar"] == name]
    assert len(found) == 1, (name, [bar["bar"] for bar in figures["bars"]])
    return found[0]


def output(result) -> str:
    return result.stdout + result.stderr


def hold_bars(corner: str) -> list[str]:
    """The bars that a failing hold endpoint at the corner misses, sorted."""
    corner = corner.lower()
    return sorted([f"func_hold_{corner}_ns", f"func_hold_tns_{corner}_ns", f"func_hold_violating_{corner}"])


# The scenario itself: every bar met, the figures and noise as in the table

def test_a_tool_run_equal_to_the_reference_without_its_hold_violations_meets_every_bar(tmp_path):
    result, figures = judge(tmp_path)
    assert result.returncode == 0, output(result)
    assert figures["reference"] == "baseline2"
    assert not unmet(figures)
    for name, (*values, noise) in EXPECTED.items():
        for run_name, value in zip(BASELINE_NAMES, values):
            assert figure(run_entry(figures, run_name), name) == pytest.approx(value, abs=1e-9), (run_name, name)
        tool_value = 0 if name.startswith("func_hold_") else values[1]
        assert figure(run_entry(figures, "tool"), name) == pytest.approx(tool_value, abs=1e-9), name
        assert figures["noise"][name] == pytest.approx(noise, abs=1e-9), name
        assert bar_named(figures, name)["met"] is True
        assert name in result.stdout


def test_a_tool_run_with_the_reference_hold_violations_misses_the_hold_bars(tmp_path):
    # the reference fails hold at both corners, and a tool run equal to it,
    # which the noise would pass, misses both corners' hold bars
    result, figures = judge(tmp_path, failing={("SS", "hold"): FAILING["baseline2"]["SS"]["hold"],
                                               ("FF", "hold"): FAILING["baseline2"]["FF"]["hold"]})
    assert result.returncode == 1, output(result)
    tool = run_entry(figures, "tool")
    for name in ("func_hold_tns_ss_ns", "func_hold_violating_ss", "func_hold_tns_ff_ns", "func_hold_violating_ff"):
        assert figure(tool, name) == pytest.approx(figure(run_entry(figures, "baseline2"), name), abs=1e-9), name
    assert sorted(unmet(figures)) == sorted(hold_bars("SS") + hold_bars("FF"))


# One figure worse than the reference beyond the noise, every other equal

def test_worse_slow_setup_tns_alone_fails_only_its_bar(tmp_path):
    # two endpoints, as in the reference, both at the reference's WNS
    result, figures = judge(tmp_path, failing={("SS", "setup"): [-0.052, -0.052]})
    assert result.returncode == 1, output(result)
    assert unmet(figures) == ["func_setup_tns_ss_ns"]
    tool = run_entry(figures, "tool")
    assert figure(tool, "func_setup_tns_ss_ns") == pytest.approx(-0.104, abs=1e-9)
    assert figure(tool, "func_setup_violating_ss") == 2
    assert figure(tool, "func_setup_ss_ns") == pytest.approx(-0.052, abs=1e-9)
    deciding = json.dumps(bar_named(figures, "func_setup_tns_ss_ns"))
    assert "-0.104" in deciding and "-0.072" in deciding, deciding
    assert "func_setup_tns_ss_ns" in result.stdout


@pytest.mark.parametrize("corner, check, slacks, bars", [
    ("FF", "setup", [-0.006, -0.006], ["func_setup_tns_ff_ns"]),
    ("SS", "hold", [-0.005, -0.004], hold_bars("SS")),
    ("FF", "hold", [-0.005, -0.004], hold_bars("FF")),
])
def test_worse_tns_alone_fails_only_its_bar(tmp_path, corner, check, slacks, bars):
    # a failing hold endpoint misses the corner's hold WNS and count as well
    result, figures = judge(tmp_path, failing={(corner, check): slacks})
    assert result.returncode == 1, output(result)
    assert sorted(unmet(figures)) == bars


@pytest.mark.parametrize("corner, check, slacks, bars", [
    ("SS", "setup", [-0.040, -0.010, -0.010, -0.010, -0.010], ["func_setup_violating_ss"]),
    ("FF", "setup", [-0.002, -0.002, -0.002, -0.002], ["func_setup_violating_ff"]),
    ("SS", "hold", [-0.001, -0.001, -0.001, -0.001, -0.001], hold_bars("SS")),
    ("FF", "hold", [-0.002, -0.002, -0.002], hold_bars("FF")),
])
def test_more_violating_endpoints_alone_fail_only_their_bar(tmp_path, corner, check, slacks, bars):
    result, figures = judge(tmp_path, failing={(corner, check): slacks})
    assert result.returncode == 1, output(result)
    assert sorted(unmet(figures)) == bars


@pytest.mark.parametrize("item, count, bar", [
    ("slew/SS", 3, "slew_violations_ss"),
    ("slew/FF", 1, "slew_violations_ff"),
    ("capacitance/SS", 7, "capacitance_violations_ss"),
    ("capacitance/FF", 1, "capacitance_violations_ff"),
])
def test_more_pins_over_a_limit_alone_fail_only_their_bar(tmp_path, item, count, bar):
    result, figures = judge(tmp_path, electrical={item: count})
    assert result.returncode == 1, output(result)
    assert unmet(figures) == [bar]
    assert figure(run_entry(figures, "tool"), bar) == count


def test_one_failing_endpoint_where_no_baseline_fails_has_no_noise(tmp_path):
    # no baseline fails fast hold, so one failing endpoint fails the TNS and
    # the count on the noise alone; the WNS band (0.006 less its 0.010 spread)
    # would hold it, but a failing hold endpoint misses the WNS bar too
    met = {"baseline1": 0.016, "baseline2": 0.006, "baseline3": 0.011}
    timing = {name: {"FF": corner_rows(FAILING[name]["FF"]["setup"], [], hold_met=slack)}
              for name, slack in met.items()}
    timing["tool"] = {"FF": corner_rows(FAILING["baseline2"]["FF"]["setup"], [-0.001], hold_met=0.006)}
    result, figures = judge(tmp_path, timing=timing)
    assert result.returncode == 1, output(result)
    assert figures["noise"]["func_hold_tns_ff_ns"] == 0
    assert figures["noise"]["func_hold_violating_ff"] == 0
    assert figures["noise"]["func_hold_ff_ns"] == pytest.approx(0.010, abs=1e-9)
    assert sorted(unmet(figures)) == hold_bars("FF")


# Worse within the noise, and better

@pytest.mark.parametrize("corner, check, slacks", [
    ("SS", "setup", [-0.052, -0.048]),
    ("SS", "setup", [-0.030, -0.010, -0.010, -0.010]),
    ("FF", "setup", [-0.006, -0.005]),
    ("FF", "setup", [-0.002, -0.002, -0.002]),
], ids=["setup_tns_ss", "setup_violating_ss", "setup_tns_ff", "setup_violating_ff"])
def test_worse_by_exactly_the_noise_passes(tmp_path, corner, check, slacks):
    result, figures = judge(tmp_path, failing={(corner, check): slacks})
    assert result.returncode == 0, output(result)
    assert not unmet(figures)


@pytest.mark.parametrize("corner, check, slacks", [
    ("SS", "setup", [-0.052, -0.038]),
    ("SS", "setup", [-0.030, -0.020, -0.010]),
])
def test_worse_inside_the_noise_passes(tmp_path, corner, check, slacks):
    result, figures = judge(tmp_path, failing={(corner, check): slacks})
    assert result.returncode == 0, output(result)
    assert not unmet(figures)


@pytest.mark.parametrize("corner, slacks", [
    ("SS", [-0.004, -0.004]),
    ("SS", [-0.001, -0.001, -0.001, -0.001]),
    ("SS", [-0.001]),
    ("FF", [-0.005, -0.003]),
    ("FF", [-0.002, -0.002]),
    ("FF", [-0.003, -0.002]),
    ("FF", [-0.001]),
], ids=["tns_ss_at_noise", "violating_ss_at_noise", "better_than_reference_ss", "tns_ff_at_noise",
        "violating_ff_at_noise", "inside_noise_ff", "better_than_reference_ff"])
def test_a_failing_hold_endpoint_misses_the_hold_bars_that_the_noise_would_pass(tmp_path, corner, slacks):
    # within the noise of the reference's own hold violations, or better than
    # them, on WNS, TNS and count alike; the other corner's hold bars are met
    result, figures = judge(tmp_path, failing={(corner, "hold"): slacks})
    assert result.returncode == 1, output(result)
    tool, reference = run_entry(figures, "tool"), run_entry(figures, "baseline2")
    name = corner.lower()
    assert figure(tool, f"func_hold_violating_{name}") == len(slacks)
    assert len(slacks) <= figure(reference, f"func_hold_violating_{name}") + figures["noise"][f"func_hold_violating_{name}"]
    assert sorted(unmet(figures)) == hold_bars(corner)


@pytest.mark.parametrize("item, count", [("slew/SS", 2), ("capacitance/SS", 6)])
def test_more_pins_over_a_limit_within_the_noise_pass(tmp_path, item, count):
    result, _ = judge(tmp_path, electrical={item: count})
    assert result.returncode == 0, output(result)


def test_better_totals_and_counts_pass(tmp_path):
    result, figures = judge(tmp_path, failing={("SS", "setup"): [-0.030], ("FF", "setup"): [],
                                               ("SS", "hold"): [], ("FF", "hold"): []},
                            electrical={"capacitance/SS": 0})
    assert result.returncode == 0, output(result)
    tool = run_entry(figures, "tool")
    assert figure(tool, "func_setup_tns_ss_ns") == pytest.approx(-0.030, abs=1e-9)
    assert figure(tool, "func_setup_violating_ss") == 1
    for name in ("func_setup_tns_ff_ns", "func_hold_tns_ss_ns", "func_hold_tns_ff_ns",
                 "func_setup_violating_ff", "func_hold_violating_ss", "func_hold_violating_ff",
                 "capacitance_violations_ss"):
        assert figure(tool, name) == 0, name


def test_the_typical_corner_is_not_read(tmp_path):
    all_runs, rows = scenario(electrical={"slew/TT": 40, "capacitance/TT": 12})
    build = write_scenario(tmp_path, all_runs, rows)
    typical = sta_file(build, "tool", "TT")
    typical.parent.mkdir(parents=True)
    typical.write_text(sta_text(corner_rows([-0.500] * 30, [-0.100] * 30)))
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 0, output(result)
    assert not [name for name in figures["noise"] if name.endswith("_tt") or "_tt_" in name]


def test_the_shift_mode_timing_is_not_read(tmp_path):
    build = build_of(tmp_path)
    shift = build / f"{BLOCK}_{SIZE}" / "judge" / "tool" / "signoff" / "timing" / "shift" / "SS" / "sta.tsv"
    shift.parent.mkdir(parents=True)
    shift.write_text(sta_text(corner_rows([-0.400] * 20, [-0.050] * 20)))
    result, _ = run_compare(tmp_path, build)
    assert result.returncode == 0, output(result)


# How the rows add up

def test_a_failing_output_port_adds_into_the_register_total(tmp_path):
    # the reference's two register endpoints and one failing output port:
    # -0.102 ns over 3 endpoints, past the TNS band but inside the count band
    result, figures = judge(tmp_path, extra={"SS": [setup(-0.030, "dout[3]", port=1)]})
    assert result.returncode == 1, output(result)
    tool = run_entry(figures, "tool")
    assert figure(tool, "func_setup_tns_ss_ns") == pytest.approx(-0.102, abs=1e-9)
    assert figure(tool, "func_setup_violating_ss") == 3
    assert unmet(figures) == ["func_setup_tns_ss_ns"]


def test_a_failing_output_hold_adds_into_the_hold_total(tmp_path):
    result, figures = judge(tmp_path, failing={("FF", "hold"): [-0.003]},
                            extra={"FF": [hold(-0.006, "dout[1]", port=1)]})
    tool = run_entry(figures, "tool")
    assert figure(tool, "func_hold_tns_ff_ns") == pytest.approx(-0.009, abs=1e-9)
    assert figure(tool, "func_hold_violating_ff") == 2
    assert result.returncode == 1, output(result)
    assert sorted(unmet(figures)) == hold_bars("FF")


def test_a_failing_output_hold_alone_is_a_hold_violation(tmp_path):
    result, figures = judge(tmp_path, extra={"SS": [hold(-0.001, "dout[1]", port=1)]})
    assert figure(run_entry(figures, "tool"), "func_hold_violating_ss") == 1
    assert result.returncode == 1, output(result)
    assert sorted(unmet(figures)) == hold_bars("SS")


def test_an_endpoint_in_two_path_groups_counts_once(tmp_path):
    # s0 is also reached from the reset port, less badly than from its register
    result, figures = judge(tmp_path, extra={"SS": [setup(-0.040, "u_core/s0_reg/D", startpoint="rst_fft")]})
    assert result.returncode == 0, output(result)
    tool = run_entry(figures, "tool")
    assert figure(tool, "func_setup_violating_ss") == 2
    assert figure(tool, "func_setup_tns_ss_ns") == pytest.approx(-0.072, abs=1e-9)


def test_an_endpoint_in_two_path_groups_counts_at_its_worse_slack(tmp_path):
    # the later row of s1 is the worse one: -0.052 - 0.060 = -0.112 over 2
    result, figures = judge(tmp_path, extra={"SS": [setup(-0.060, "u_core/s1_reg/D", startpoint="rst_fft")]})
    tool = run_entry(figures, "tool")
    assert figure(tool, "func_setup_violating_ss") == 2
    assert figure(tool, "func_setup_tns_ss_ns") == pytest.approx(-0.112, abs=1e-9)
    assert result.returncode == 1, output(result)
    assert unmet(figures) == ["func_setup_tns_ss_ns"]


def test_a_met_endpoint_with_a_failing_second_row_fails_once(tmp_path):
    # met_reg also has a 0.150 ns row
    result, figures = judge(tmp_path, extra={"SS": [setup(-0.010, "u_core/met_reg/D", startpoint="rst_fft")]})
    tool = run_entry(figures, "tool")
    assert figure(tool, "func_setup_violating_ss") == 3
    assert figure(tool, "func_setup_tns_ss_ns") == pytest.approx(-0.082, abs=1e-9)
    assert result.returncode == 0, output(result)


def test_one_endpoint_counts_in_setup_and_in_hold(tmp_path):
    # s0 fails setup, and a hold row at the same pin fails too
    result, figures = judge(tmp_path, failing={("FF", "hold"): [-0.003]},
                            extra={"FF": [hold(-0.002, "u_core/s0_reg/D")]})
    tool = run_entry(figures, "tool")
    assert figure(tool, "func_setup_violating_ff") == 2
    assert figure(tool, "func_hold_violating_ff") == 2
    assert figure(tool, "func_hold_tns_ff_ns") == pytest.approx(-0.005, abs=1e-9)
    assert result.returncode == 1, output(result)
    assert sorted(unmet(figures)) == hold_bars("FF")


@pytest.mark.parametrize("zero", ["0.000000", "-0.000000"])
def test_a_slack_of_exactly_zero_is_met(tmp_path, zero):
    # a hold slack of 0 is no hold violation, so the hold bars are still met
    result, figures = judge(tmp_path, extra={"SS": [setup(zero, "u_core/edge_reg/D"), hold(zero, "dout[2]", port=1)]})
    assert result.returncode == 0, output(result)
    tool = run_entry(figures, "tool")
    assert figure(tool, "func_setup_violating_ss") == 2
    assert figure(tool, "func_hold_violating_ss") == 0
    assert figure(tool, "func_setup_tns_ss_ns") == pytest.approx(-0.072, abs=1e-9)


def test_the_tns_is_rounded_to_the_resolution_of_the_file(tmp_path):
    _, figures = judge(tmp_path, failing={("FF", "setup"): [-0.1, -0.2], ("FF", "hold"): [-0.000001] * 3})
    tool = run_entry(figures, "tool")
    assert figure(tool, "func_setup_tns_ff_ns") == -0.3
    assert figure(tool, "func_hold_tns_ff_ns") == -0.000003


def test_the_tns_is_zero_when_nothing_fails(tmp_path):
    _, figures = judge(tmp_path)
    assert figure(run_entry(figures, "baseline3"), "func_hold_tns_ss_ns") == 0
    assert figure(run_entry(figures, "baseline3"), "func_hold_violating_ss") == 0


def test_rows_of_other_kinds_are_not_read(tmp_path):
    all_runs, rows = scenario()
    build = write_scenario(tmp_path, all_runs, rows)
    path = sta_file(build, "tool", "SS")
    lines = path.read_text().splitlines()
    lines[1:1] = ["path\tu_core/s0_reg/D\t-9.000000", "cell_arc\tfakeram7_256x32\tsetup\tclk",
                  "macro_pin\tu_core/u_macro/clk", "worst\tmax\t-1.000000"]
    path.write_text("\n".join(lines) + "\n")
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 0, output(result)
    assert figure(run_entry(figures, "tool"), "func_setup_tns_ss_ns") == pytest.approx(-0.072, abs=1e-9)


# Where the report is read from

def test_the_signoff_folder_comes_before_the_summary_report(tmp_path):
    build = build_of(tmp_path)
    elsewhere = tmp_path / "elsewhere"
    (elsewhere / "timing" / "func" / "SS").mkdir(parents=True)
    (elsewhere / "timing" / "func" / "FF").mkdir(parents=True)
    report = json.loads(report_file(build, "tool").read_text())
    for item in report["checks"]["electrical"]["items"]:
        item["text"] = "9 pins over; worst u_core/far/Y"
    (elsewhere / "report.json").write_text(json.dumps(report))
    for corner in CORNERS:
        (elsewhere / "timing" / "func" / corner / "sta.tsv").write_text(sta_text(corner_rows([-0.300] * 9, [-0.050] * 9)))
    summary = build / f"{BLOCK}_{SIZE}" / "judge" / "tool" / "summary.json"
    values = json.loads(summary.read_text())
    values["signoff_report"] = str(elsewhere / "report.json")
    summary.write_text(json.dumps(values))
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 0, output(result)
    assert figure(run_entry(figures, "tool"), "slew_violations_ss") == 1


def test_the_summary_report_is_read_when_the_folder_has_none(tmp_path):
    # the timing files are the same in both places, so only the report decides
    build = build_of(tmp_path)
    elsewhere = tmp_path / "elsewhere"
    report = json.loads(report_file(build, "tool").read_text())
    for item in report["checks"]["electrical"]["items"]:
        if item["name"] == "slew/func/SS":
            item["text"] = "9 pins over; worst u_core/far/Y"
    elsewhere.mkdir()
    (elsewhere / "report.json").write_text(json.dumps(report))
    for corner in CORNERS:
        target = elsewhere / "timing" / "func" / corner / "sta.tsv"
        target.parent.mkdir(parents=True)
        target.write_text(sta_file(build, "tool", corner).read_text())
    report_file(build, "tool").unlink()
    summary = build / f"{BLOCK}_{SIZE}" / "judge" / "tool" / "summary.json"
    values = json.loads(summary.read_text())
    values["signoff_report"] = str(elsewhere / "report.json")
    summary.write_text(json.dumps(values))
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 1, output(result)
    assert unmet(figures) == ["slew_violations_ss"]


# Fanout

def test_fanout_without_a_limit_is_not_judged_and_not_zero(tmp_path):
    result, figures = judge(tmp_path)
    assert result.returncode == 0, output(result)
    names = ("fanout_violations_ss", "fanout_violations_ff")

    listed = {json.dumps(entry) for entry in figures["not_judged"]}
    for name in names:
        entries = [text for text in listed if name in text]
        assert len(entries) == 1, (name, figures["not_judged"])
        assert "limit" in entries[0].replace(name, ""), entries[0]

    for entry in figures["runs"]:
        for name in names:
            assert figure(entry, name) != 0, (entry["run"], name)
    for name in names:
        assert name not in figures["noise"]
        assert not [bar for bar in figures["bars"] if bar["bar"] == name and bar["met"]]

    lines = [line for line in result.stdout.splitlines() if "fanout" in line.lower() and "not judged" in line]
    assert lines, result.stdout
    assert any("limit" in line for line in result.stdout.splitlines() if "fanout" in line.lower()), result.stdout
    for corner in ("ss", "ff"):
        assert any(corner in line.lower() for line in lines), (corner, lines)


@pytest.mark.parametrize("tool_count, bar", [(4, None), (5, "fanout_violations_ss")])
def test_fanout_with_a_limit_on_every_run_is_judged_in_the_noise(tmp_path, tool_count, bar):
    build = build_of(tmp_path)
    for name, count in {"baseline1": 4, "baseline2": 2, "baseline3": 3, "tool": tool_count}.items():
        add_fanout(build, name, {"SS": count, "FF": 0})
    result, figures = run_compare(tmp_path, build)
    assert figures["noise"]["fanout_violations_ss"] == 2
    assert figures["noise"]["fanout_violations_ff"] == 0
    assert figure(run_entry(figures, "tool"), "fanout_violations_ss") == tool_count
    assert not [entry for entry in figures["not_judged"] if "fanout" in json.dumps(entry)]
    if bar is None:
        assert result.returncode == 0, output(result)
        assert bar_named(figures, "fanout_violations_ss")["met"] is True
    else:
        assert result.returncode == 1, output(result)
        assert unmet(figures) == [bar]


def test_one_fanout_pin_at_ff_where_no_baseline_has_one_fails(tmp_path):
    build = build_of(tmp_path)
    for name in BASELINE_NAMES:
        add_fanout(build, name, {"SS": 0, "FF": 0})
    add_fanout(build, "tool", {"SS": 0, "FF": 1})
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 1, output(result)
    assert unmet(figures) == ["fanout_violations_ff"]


def test_fanout_is_judged_at_the_corner_that_has_a_limit(tmp_path):
    build = build_of(tmp_path)
    for name, count in {"baseline1": 1, "baseline2": 1, "baseline3": 1, "tool": 2}.items():
        add_fanout(build, name, {"SS": count}, keep_note=True)
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 1, output(result)
    assert unmet(figures) == ["fanout_violations_ss"]
    listed = json.dumps(figures["not_judged"])
    assert "fanout_violations_ff" in listed and "fanout_violations_ss" not in listed


# The comparison stops with exit 2 and writes no JSON

def assert_stopped(result, figures, *named: str) -> None:
    assert result.returncode == 2, output(result)
    assert figures is None
    for text in named:
        assert text in result.stderr, (text, result.stderr)


@pytest.mark.parametrize("name", ["tool", "baseline2", "baseline3"])
@pytest.mark.parametrize("corner", CORNERS)
def test_a_missing_sta_file_stops(tmp_path, name, corner):
    build = build_of(tmp_path)
    sta_file(build, name, corner).unlink()
    result, figures = run_compare(tmp_path, build)
    assert_stopped(result, figures, name, "sta.tsv", corner)


@pytest.mark.parametrize("name", ["tool", "baseline1"])
@pytest.mark.parametrize("case", ["no end", "empty", "rows after end"])
def test_an_unfinished_sta_file_stops(tmp_path, name, case):
    all_runs, rows = scenario()
    build = write_scenario(tmp_path, all_runs, rows)
    path = sta_file(build, name, "FF")
    if case == "no end":
        path.write_text(sta_text(rows[name]["FF"], end=False))
    elif case == "empty":
        path.write_text("")
    else:
        path.write_text(sta_text(rows[name]["FF"]) + row_text(setup(0.100, "u_core/late_reg/D")) + "\n")
    result, figures = run_compare(tmp_path, build)
    assert_stopped(result, figures, name, "sta.tsv", "FF")


BAD_ROWS = {
    "six fields": "slack\tmax\tsetup\t0\t-0.010000\tu_core/bad_reg/D",
    "eight fields": "slack\tmax\tsetup\t0\t-0.010000\tu_core/bad_reg/D\tu_core/a_reg/QN\tclk_fft",
    "recovery": "slack\tmax\trecovery\t0\t-0.010000\tu_core/bad_reg/RN\trst_fft",
    "removal": "slack\tmin\tremoval\t0\t0.010000\tu_core/bad_reg/RN\trst_fft",
    "setup on min": "slack\tmin\tsetup\t0\t0.010000\tu_core/bad_reg/D\tu_core/a_reg/QN",
    "hold on max": "slack\tmax\thold\t0\t0.010000\tu_core/bad_reg/D\tu_core/a_reg/QN",
    "output setup on min": "slack\tmin\toutput setup\t1\t0.010000\tdout[5]\tu_core/a_reg/QN",
    "output hold on max": "slack\tmax\toutput hold\t1\t0.010000\tdout[5]\tu_core/a_reg/QN",
    "side typ": "slack\ttyp\tsetup\t0\t0.010000\tu_core/bad_reg/D\tu_core/a_reg/QN",
    "port 2": "slack\tmax\tsetup\t2\t0.010000\tu_core/bad_reg/D\tu_core/a_reg/QN",
    "port empty": "slack\tmax\tsetup\t\t0.010000\tu_core/bad_reg/D\tu_core/a_reg/QN",
    "port word": "slack\tmax\toutput setup\tyes\t0.010000\tdout[5]\tu_core/a_reg/QN",
    "empty endpoint": "slack\tmax\tsetup\t0\t-0.010000\t\tu_core/a_reg/QN",
    "nan": "slack\tmax\tsetup\t0\tnan\tu_core/bad_reg/D\tu_core/a_reg/QN",
    "inf": "slack\tmax\tsetup\t0\tinf\tu_core/bad_reg/D\tu_core/a_reg/QN",
    "minus inf": "slack\tmin\thold\t0\t-inf\tu_core/bad_reg/D\tu_core/a_reg/QN",
    "empty slack": "slack\tmax\tsetup\t0\t\tu_core/bad_reg/D\tu_core/a_reg/QN",
    "word slack": "slack\tmax\tsetup\t0\tINF_SLACK\tu_core/bad_reg/D\tu_core/a_reg/QN",
}


@pytest.mark.parametrize("case", list(BAD_ROWS))
@pytest.mark.parametrize("name, corner", [("tool", "SS"), ("baseline3", "FF")])
def test_a_slack_row_that_does_not_parse_stops(tmp_path, case, name, corner):
    build = build_of(tmp_path)
    path = sta_file(build, name, corner)
    lines = path.read_text().splitlines()
    lines.insert(4, BAD_ROWS[case])
    path.write_text("\n".join(lines) + "\n")
    result, figures = run_compare(tmp_path, build)
    assert_stopped(result, figures, name, "sta.tsv", corner)
    # the line is named by its number or its text
    line = BAD_ROWS[case]
    named = (re.search(r"\bline 5\b|:5\b", result.stderr) or line in result.stderr
             or line.replace("\t", " ") in result.stderr)
    assert named, result.stderr


@pytest.mark.parametrize("side", ["max", "min"])
def test_a_file_without_setup_or_hold_rows_stops(tmp_path, side):
    rows = [row for row in corner_rows([-0.004, -0.002], [-0.003]) if row[0] != side]
    result, figures = judge(tmp_path, timing={"tool": {"FF": rows}})
    assert_stopped(result, figures, "tool", "sta.tsv", "FF")


@pytest.mark.parametrize("case", ["no check", "no items"])
def test_a_report_without_electrical_items_stops(tmp_path, case):
    build = build_of(tmp_path)

    def change(report):
        if case == "no check":
            del report["checks"]["electrical"]
        else:
            report["checks"]["electrical"]["items"] = []
    edit_report(build, "baseline2", change)
    result, figures = run_compare(tmp_path, build)
    assert_stopped(result, figures, "baseline2", "electrical")


@pytest.mark.parametrize("item", ["slew/func/SS", "slew/func/FF", "capacitance/func/SS", "capacitance/func/FF"])
@pytest.mark.parametrize("name", ["tool", "baseline1"])
def test_a_missing_electrical_item_stops(tmp_path, item, name):
    build = build_of(tmp_path)

    def change(report):
        electrical = report["checks"]["electrical"]
        electrical["items"] = [entry for entry in electrical["items"] if entry["name"] != item]
    edit_report(build, name, change)
    result, figures = run_compare(tmp_path, build)
    assert_stopped(result, figures, name, item)


@pytest.mark.parametrize("text", ["pins over: 3", "", "none over the limit", "three pins over", "-1 pins over"])
@pytest.mark.parametrize("item", ["slew/func/FF", "capacitance/func/SS"])
def test_an_electrical_item_without_a_pin_count_stops(tmp_path, text, item):
    build = build_of(tmp_path)

    def change(report):
        for entry in report["checks"]["electrical"]["items"]:
            if entry["name"] == item:
                entry["text"] = text
    edit_report(build, "tool", change)
    result, figures = run_compare(tmp_path, build)
    assert_stopped(result, figures, "tool", item)


def test_a_fanout_item_without_a_pin_count_stops(tmp_path):
    build = build_of(tmp_path)
    for name in ("baseline1", "baseline2", "baseline3", "tool"):
        add_fanout(build, name, {"SS": 0, "FF": 0})

    def change(report):
        for entry in report["checks"]["electrical"]["items"]:
            if entry["name"] == "fanout/func/FF":
                entry["text"] = "fanout within limits"
    edit_report(build, "baseline3", change)
    result, figures = run_compare(tmp_path, build)
    assert_stopped(result, figures, "baseline3", "fanout/func/FF")


def test_no_fanout_item_and_no_note_stops(tmp_path):
    build = build_of(tmp_path)

    def change(report):
        report["checks"]["electrical"]["notes"] = []
    edit_report(build, "tool", change)
    result, figures = run_compare(tmp_path, build)
    assert_stopped(result, figures, "tool", "fanout/func/")


def test_a_missing_fanout_item_at_one_corner_without_the_note_stops(tmp_path):
    build = build_of(tmp_path)
    for name in ("baseline1", "baseline2", "baseline3"):
        add_fanout(build, name, {"SS": 0, "FF": 0})
    add_fanout(build, "tool", {"SS": 0})
    result, figures = run_compare(tmp_path, build)
    assert_stopped(result, figures, "tool", "fanout/func/FF")


@pytest.mark.parametrize("with_item", [["tool"], ["baseline1", "baseline2", "baseline3"], ["baseline2"]])
def test_a_fanout_item_on_some_runs_only_stops(tmp_path, with_item):
    # the runs without the item carry the note, so only the mix is wrong
    build = build_of(tmp_path)
    for name in with_item:
        add_fanout(build, name, {"SS": 1, "FF": 0}, keep_note=True)
    result, figures = run_compare(tmp_path, build)
    assert_stopped(result, figures, "fanout/func/SS")
    assert any(name in result.stderr for name in ("tool", *BASELINE_NAMES)), result.stderr


# Only the compared runs are read

def test_a_run_left_out_of_the_comparison_is_not_read(tmp_path):
    build = build_of(tmp_path)
    path = sta_file(build, "baseline1", "SS")
    path.write_text(path.read_text().replace("end\n", ""))
    add_fanout(build, "baseline1", {"SS": 3, "FF": 0})
    result, figures = run_compare_with(tmp_path, build, "--baselines", "baseline2", "baseline3")
    assert result.returncode == 1, output(result)
    assert figures is not None and not unmet(figures)
    assert "provisional" in result.stderr
    assert "fanout_violations_ss" in json.dumps(figures["not_judged"])
