"""flow/compare.py on baselines that give no noise: repair stops, violations that the reference lacks, the band."""

from __future__ import annotations

import json

import pytest

from test_flow_compare import UNRECORDED, run, run_compare_with, unmet
from test_flow_compare_functional import add_fanout, corner_rows, hold_bars, output, run_entry, worst, write_scenario

CORNERS = ("SS", "FF")

# Hold buffers on scan paths and the worst slacks (ns) of slow setup, fast
# setup, slow hold and fast hold, with no failing endpoint. baseline2 has the
# fewest buffers, so it is the reference unless a test changes that, and the
# tool run has its slacks.
CLEAN = {
    "baseline1": (1250, 0.012, 0.031, 0.015, 0.011),
    "baseline2": (1000, 0.010, 0.024, 0.013, 0.006),
    "baseline3": (1100, 0.004, 0.019, 0.017, 0.009),
    "baseline4": (1150, 0.008, 0.027, 0.012, 0.016),
    "baseline5": (1200, 0.015, 0.022, 0.014, 0.008),
    "baseline6": (1300, 0.011, 0.029, 0.016, 0.010),
    "tool": (500, 0.010, 0.024, 0.013, 0.006),
}
SIX = tuple(f"baseline{n}" for n in range(1, 7))

RSZ_0064 = "5_1_grt.log: [WARNING RSZ-0064] Unable to repair all hold checks within margin."
STOPS = [
    RSZ_0064,
    "5_1_grt.log: [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.",
    "4_1_cts.log: [ERROR CTS-0083] No clock nets have been found.",
]


def scenario(names: tuple[str, ...], changes: dict | None = None) -> tuple[dict, dict]:
    """The named baselines and the tool run, with no counted figure above 0.

    changes gives, for a run, failing slacks by (corner, check) under
    "failing", worst met slacks by (corner, check) under "met", and any value
    of the fixture writer (drc, router, electrical, repair_stops, hold_buffers)."""
    all_runs, rows = {}, {}
    for name in (*names, "tool"):
        change = dict((changes or {}).get(name, {}))
        failing = change.pop("failing", {})
        buffers, *slacks = CLEAN[name]
        met = dict(zip([(corner, check) for check in ("setup", "hold") for corner in CORNERS], slacks))
        met.update(change.pop("met", {}))
        rows[name] = {corner: corner_rows(failing.get((corner, "setup"), []) + [met[(corner, "setup")]],
                                          failing.get((corner, "hold"), []), hold_met=met[(corner, "hold")])
                      for corner in CORNERS}
        values = {"hold_buffers": buffers, "drc": 0, "router": 0}
        if name != "tool":
            values.update(stock=True, trace_exit=None, shiftsim_exit=None, chains=[12, 8, 9],
                          area=5000.0 + 5 * int(name[-1]))
        values.update(change)
        all_runs[name] = run(**values)
        for corner in CORNERS:
            all_runs[name][f"setup_{corner}"] = worst(rows[name][corner], "max")
            all_runs[name][f"hold_{corner}"] = worst(rows[name][corner], "min")
    return all_runs, rows


def compare(tmp_path, names: tuple[str, ...], changes: dict | None = None, fanout: dict | None = None):
    """flow/compare.py with --baselines names; fanout gives every run fanout items of these counts."""
    build = write_scenario(tmp_path, *scenario(names, changes))
    if fanout is not None:
        for name in (*names, "tool"):
            add_fanout(build, name, fanout.get(name, {"SS": 0, "FF": 0}))
    return run_compare_with(tmp_path, build, "--baselines", *names)


def band(figures: dict) -> list[str]:
    return sorted(figures["band"])


def no_noise(figures: dict) -> dict[str, str]:
    """Each baseline that gives no noise, with its reasons as text."""
    found = {}
    for entry in figures["no_noise"]:
        assert {"run", "reasons"} <= set(entry), entry
        assert isinstance(entry["reasons"], list) and entry["reasons"], entry
        found[entry["run"]] = json.dumps(entry["reasons"])
    return found


def printed_near(result, name: str, *texts: str) -> bool:
    """A printed line names the run, and it or the three lines after it hold every text."""
    lines = output(result).splitlines()
    return any(name in line and all(text in "\n".join(lines[index:index + 4]) for text in texts)
               for index, line in enumerate(lines))


def band_printed(result, names: list[str]) -> bool:
    lines = output(result).splitlines()
    return any("band" in line.lower() and all(name in "\n".join(lines[index:index + 4]) for name in names)
               for index, line in enumerate(lines))


# Every baseline gives noise

def test_clean_baselines_make_the_band(tmp_path):
    result, figures = compare(tmp_path, SIX[:3])
    assert result.returncode == 0, output(result)
    assert figures["reference"] == "baseline2"
    assert band(figures) == ["baseline1", "baseline2", "baseline3"]
    assert figures["no_noise"] == []
    assert figures["noise_runs"] == 3
    assert figures["noise"]["func_setup_ss_ns"] == pytest.approx(0.008, abs=1e-9)
    assert band_printed(result, ["baseline1", "baseline2", "baseline3"]), result.stdout


def test_the_band_takes_the_reference_and_the_first_two_others_named(tmp_path):
    # baseline4 to baseline6 are named but not read for the band: baseline5
    # would widen the fast setup spread from 12 ps to 24 ps, and baseline4 the
    # fast hold spread from 5 ps to 10 ps
    changes = {"baseline5": {"met": {("FF", "setup"): 0.043}}}
    result, figures = compare(tmp_path, SIX, changes)
    assert result.returncode == 0, output(result)
    assert figures["reference"] == "baseline2"
    assert band(figures) == ["baseline1", "baseline2", "baseline3"]
    assert figures["no_noise"] == []
    assert figures["noise_runs"] == 3
    assert figures["noise"]["func_setup_ff_ns"] == pytest.approx(0.012, abs=1e-9)
    assert figures["noise"]["func_hold_ff_ns"] == pytest.approx(0.005, abs=1e-9)


# The case behind the rule: a baseline left functional hold violations that the
# reference closed. In the band of baseline1 to baseline3 it would have given a
# noise of 20 endpoints, 0.2185 ns of TNS and 39.5 ps of WNS (11.0 ps to
# -28.5 ps), and the tool run below (20 endpoints, -0.2184 ns, -28.4 ps against
# the reference's 6.0 ps) would have met all three fast hold bars.

LEFT_HOLD = [-0.0285] + [-0.010] * 19
TOOL_HOLD = [-0.0284] + [-0.010] * 19


def test_a_baseline_that_left_hold_violations_gives_no_noise_and_the_tool_misses_the_hold_bars(tmp_path):
    changes = {"baseline1": {"failing": {("FF", "hold"): LEFT_HOLD}},
               "tool": {"failing": {("FF", "hold"): TOOL_HOLD}}}
    result, figures = compare(tmp_path, SIX[:4], changes)
    assert result.returncode == 1, output(result)
    assert figures["reference"] == "baseline2"

    baseline1 = run_entry(figures, "baseline1")
    assert baseline1["func_hold_violating_ff"] == 20
    assert baseline1["func_hold_tns_ff_ns"] == pytest.approx(-0.2185, abs=1e-9)
    tool = run_entry(figures, "tool")
    assert tool["func_hold_violating_ff"] == 20
    assert tool["func_hold_ff_ns"] == pytest.approx(-0.0284, abs=1e-9)

    assert figures["noise"]["func_hold_violating_ff"] == 0
    assert figures["noise"]["func_hold_tns_ff_ns"] == 0
    assert figures["noise"]["func_hold_ff_ns"] == pytest.approx(0.010, abs=1e-9)
    assert band(figures) == ["baseline2", "baseline3", "baseline4"]
    reasons = no_noise(figures)
    assert list(reasons) == ["baseline1"]
    assert "func_hold_violating_ff" in reasons["baseline1"] and "20" in reasons["baseline1"]
    assert sorted(unmet(figures)) == hold_bars("FF")


# A counted figure above 0 where the reference's is 0

COUNTED = {
    "func_setup_violating_ss": {"failing": {("SS", "setup"): [-0.004] * 7}},
    "func_setup_violating_ff": {"failing": {("FF", "setup"): [-0.002] * 7}},
    "func_hold_violating_ss": {"failing": {("SS", "hold"): [-0.001] * 7}},
    "func_hold_violating_ff": {"failing": {("FF", "hold"): [-0.003] * 7}},
    "drc_violations": {"drc": 7},
    "router_violations": {"router": 7},
    "slew_violations_ss": {"electrical": {"slew/SS": 7}},
    "slew_violations_ff": {"electrical": {"slew/FF": 7}},
    "capacitance_violations_ss": {"electrical": {"capacitance/SS": 7}},
    "capacitance_violations_ff": {"electrical": {"capacitance/FF": 7}},
    "fanout_violations_ss": {},
    "fanout_violations_ff": {},
}


@pytest.mark.parametrize("name", list(COUNTED))
def test_a_violation_that_the_reference_lacks_gives_no_noise(tmp_path, name):
    # baseline1 has 7 where every other run has 0; baseline4 takes its place
    fanout = None
    if name.startswith("fanout"):
        fanout = {"baseline1": {"SS": 0, "FF": 0, name[-2:].upper(): 7}}
    result, figures = compare(tmp_path, SIX[:4], {"baseline1": COUNTED[name]}, fanout)
    assert run_entry(figures, "baseline1")[name] == 7
    assert figures["noise"][name] == 0
    assert band(figures) == ["baseline2", "baseline3", "baseline4"]
    assert figures["noise_runs"] == 3
    reasons = no_noise(figures)
    assert list(reasons) == ["baseline1"]
    assert name in reasons["baseline1"] and "7" in reasons["baseline1"], reasons
    assert printed_near(result, "baseline1", name), output(result)
    assert result.returncode == 0, output(result)


@pytest.mark.parametrize("changes, bars", [
    ({"baseline1": {"failing": {("FF", "setup"): [-0.004, -0.002, -0.001]}},
      "tool": {"failing": {("FF", "setup"): [-0.003, -0.001]}}},
     ["func_setup_ff_ns", "func_setup_tns_ff_ns", "func_setup_violating_ff"]),
    ({"baseline1": {"drc": 6}, "tool": {"drc": 2}}, ["drc_violations"]),
    ({"baseline1": {"electrical": {"slew/FF": 5}}, "tool": {"electrical": {"slew/FF": 1}}}, ["slew_violations_ff"]),
], ids=["fast setup", "drc", "fast slew"])
def test_a_tool_run_within_the_spread_of_a_failed_baseline_misses_the_bar(tmp_path, changes, bars):
    # the spread over baseline1 to baseline4 would hold the tool run's figures
    result, figures = compare(tmp_path, SIX[:4], changes)
    assert band(figures) == ["baseline2", "baseline3", "baseline4"]
    assert result.returncode == 1, output(result)
    assert sorted(unmet(figures)) == bars


def test_a_violation_that_the_reference_has_too_keeps_the_baseline_in_the_band(tmp_path):
    # the reference fails one fast setup endpoint, baseline1 three and
    # baseline3 none; baseline4 is not read, or the WNS spread would be 31 ps
    changes = {"baseline1": {"failing": {("FF", "setup"): [-0.004, -0.002, -0.001]}},
               "baseline2": {"failing": {("FF", "setup"): [-0.001]}}}
    result, figures = compare(tmp_path, SIX[:4], changes)
    assert result.returncode == 0, output(result)
    assert figures["reference"] == "baseline2"
    assert band(figures) == ["baseline1", "baseline2", "baseline3"]
    assert figures["no_noise"] == []
    assert figures["noise"]["func_setup_violating_ff"] == 3
    assert figures["noise"]["func_setup_ff_ns"] == pytest.approx(0.023, abs=1e-9)


def test_a_violation_keeps_no_baseline_from_the_reference(tmp_path):
    # baseline1 has the fewest buffers and fast setup violations, so it is the
    # reference and the others, with none, give noise
    changes = {"baseline1": {"hold_buffers": 700, "failing": {("FF", "setup"): [-0.004] * 7}},
               "tool": {"hold_buffers": 400, "met": {("FF", "hold"): 0.008}}}
    result, figures = compare(tmp_path, SIX[:3], changes)
    assert figures["reference"] == "baseline1"
    assert band(figures) == ["baseline1", "baseline2", "baseline3"]
    assert figures["no_noise"] == []
    assert result.returncode == 0, output(result)


# A repair that stopped on an error

@pytest.mark.parametrize("stop", STOPS)
def test_a_repair_stop_keeps_the_fewest_buffers_from_reference_and_band(tmp_path, stop):
    # 550 buffers pass against baseline2's 1000 and would fail against 700
    changes = {"baseline1": {"hold_buffers": 700, "repair_stops": [stop]}, "tool": {"hold_buffers": 550}}
    result, figures = compare(tmp_path, SIX[:4], changes)
    assert figures["reference"] == "baseline2"
    assert band(figures) == ["baseline2", "baseline3", "baseline4"]
    reasons = no_noise(figures)
    assert list(reasons) == ["baseline1"]
    line = stop.split(": ", 1)[1]
    assert line in reasons["baseline1"], reasons
    assert printed_near(result, "baseline1", line), output(result)
    assert result.returncode == 0, output(result)


def test_an_empty_repair_stop_list_is_no_stop(tmp_path):
    changes = {"baseline1": {"hold_buffers": 700, "repair_stops": []}, "tool": {"hold_buffers": 400}}
    result, figures = compare(tmp_path, SIX[:3], changes)
    assert figures["reference"] == "baseline1"
    assert figures["no_noise"] == []
    assert result.returncode == 0, output(result)


# Replacements, in the order named

def replaced_changes(tool_setup: float) -> dict:
    """baseline1 fails slow setup and baseline3's repair stopped; baseline6's slow setup is far better."""
    return {"baseline1": {"failing": {("SS", "setup"): [-0.004] * 7}},
            "baseline3": {"repair_stops": [RSZ_0064]},
            "baseline6": {"met": {("SS", "setup"): 0.090}},
            "tool": {"met": {("SS", "setup"): tool_setup}}}


def test_the_fourth_and_fifth_baselines_replace_the_excluded_ones(tmp_path):
    # 6 ps below the reference's slow setup is within the band's 7 ps
    result, figures = compare(tmp_path, SIX, replaced_changes(0.004))
    assert result.returncode == 0, output(result)
    assert figures["reference"] == "baseline2"
    assert band(figures) == ["baseline2", "baseline4", "baseline5"]
    assert figures["noise_runs"] == 3
    assert sorted(no_noise(figures)) == ["baseline1", "baseline3"]
    assert figures["noise"]["func_setup_ss_ns"] == pytest.approx(0.007, abs=1e-9)
    assert printed_near(result, "baseline1", "func_setup_violating_ss"), output(result)
    assert printed_near(result, "baseline3", "RSZ-0064"), output(result)
    assert band_printed(result, ["baseline2", "baseline4", "baseline5"]), output(result)


def test_a_later_spare_does_not_widen_the_band(tmp_path):
    # 9 ps below the reference's slow setup: outside the band's 7 ps, inside
    # the 82 ps that baseline6 would give and the 19 ps of baseline1
    result, figures = compare(tmp_path, SIX, replaced_changes(0.001))
    assert figures["noise"]["func_setup_ss_ns"] == pytest.approx(0.007, abs=1e-9)
    assert "baseline6" not in figures["band"] and "baseline6" not in no_noise(figures)
    assert result.returncode == 1, output(result)
    assert unmet(figures) == ["func_setup_ss_ns"]


def test_a_reference_named_late_leads_the_band(tmp_path):
    # baseline4 has the fewest buffers; the band is it, baseline1 and
    # baseline2, and baseline3's far better slow setup is not read
    changes = {"baseline4": {"hold_buffers": 900}, "baseline3": {"met": {("SS", "setup"): 0.090}},
               "tool": {"met": {("FF", "hold"): 0.010}}}
    result, figures = compare(tmp_path, SIX[:4], changes)
    assert figures["reference"] == "baseline4"
    assert band(figures) == ["baseline1", "baseline2", "baseline4"]
    assert figures["noise"]["func_setup_ss_ns"] == pytest.approx(0.004, abs=1e-9)
    assert result.returncode == 0, output(result)


# Fewer than three in the band

def test_two_in_the_band_are_provisional_and_say_why(tmp_path):
    result, figures = compare(tmp_path, SIX[:3], {"baseline1": {"failing": {("FF", "hold"): LEFT_HOLD}}})
    assert figures["bars"] and not unmet(figures), unmet(figures)
    assert result.returncode == 1, output(result)
    assert "provisional" in output(result)
    assert band(figures) == ["baseline2", "baseline3"]
    assert figures["noise_runs"] == 2
    reasons = no_noise(figures)
    assert list(reasons) == ["baseline1"]
    assert "func_hold_violating_ff" in reasons["baseline1"] and "20" in reasons["baseline1"]
    assert printed_near(result, "baseline1", "func_hold_violating_ff", "20"), output(result)
    assert band_printed(result, ["baseline2", "baseline3"]), output(result)


def test_one_in_the_band_is_provisional(tmp_path):
    changes = {"baseline1": {"electrical": {"capacitance/SS": 4}}, "baseline3": {"repair_stops": [RSZ_0064]}}
    result, figures = compare(tmp_path, SIX[:3], changes)
    assert result.returncode == 1, output(result)
    assert "provisional" in output(result)
    assert band(figures) == ["baseline2"]
    assert figures["noise_runs"] == 1
    reasons = no_noise(figures)
    assert sorted(reasons) == ["baseline1", "baseline3"]
    assert "capacitance_violations_ss" in reasons["baseline1"]
    assert "RSZ-0064" in reasons["baseline3"]
    assert printed_near(result, "baseline1", "capacitance_violations_ss", "4"), output(result)
    assert printed_near(result, "baseline3", "RSZ-0064"), output(result)


# A baseline judged before the repair stops were recorded

@pytest.mark.parametrize("stops", [UNRECORDED, None], ids=["unrecorded", "null"])
@pytest.mark.parametrize("name", ["baseline1", "baseline2", "baseline3"])
def test_a_baseline_without_its_repair_stops_exits_2(tmp_path, name, stops):
    result, figures = compare(tmp_path, SIX[:3], {name: {"repair_stops": stops}})
    assert result.returncode == 2, output(result)
    assert name in result.stderr


# The tool run's hold violations

def test_a_tool_hold_violation_misses_the_hold_bars_where_the_noise_allows_it(tmp_path):
    # every baseline fails slow hold, and the tool run's one endpoint is
    # better than the reference on WNS, TNS and count
    changes = {"baseline1": {"failing": {("SS", "hold"): [-0.004, -0.002, -0.001]}},
               "baseline2": {"failing": {("SS", "hold"): [-0.003, -0.001]}},
               "baseline3": {"failing": {("SS", "hold"): [-0.001]}},
               "tool": {"failing": {("SS", "hold"): [-0.001]}}}
    result, figures = compare(tmp_path, SIX[:3], changes)
    assert band(figures) == ["baseline1", "baseline2", "baseline3"]
    assert figures["noise"]["func_hold_violating_ss"] == 2
    assert result.returncode == 1, output(result)
    assert sorted(unmet(figures)) == hold_bars("SS")


# The printed table

def noise_cells(result) -> list[tuple[str, str]]:
    """The label and noise cell of each row of the first printed table."""
    lines = output(result).splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("|"))
    table = []
    for line in lines[start:]:
        if not line.startswith("|"):
            break
        table.append([cell.strip() for cell in line.strip().strip("|").split("|")])
    header = [cell.lower() for cell in table[0]]
    column = next(index for index, cell in enumerate(header) if "noise" in cell)
    return [(row[0], row[column]) for row in table[2:]]


JUDGED_WORDS = ("wns", "tns", "violating", "drc", "router", "pins over")


def number(text: str) -> bool:
    try:
        float(text)
    except ValueError:
        return False
    return True


@pytest.mark.parametrize("names, changes", [(SIX[:3], {}), (SIX, replaced_changes(0.004))],
                         ids=["three", "six with replacements"])
def test_every_judged_figure_row_has_a_noise_cell(tmp_path, names, changes):
    result, figures = compare(tmp_path, names, changes)
    assert result.returncode == 0, output(result)
    # 18 functional figures are judged, fanout not; the rows are found by
    # their numeric noise cells and, where the labels say so, by name
    cells = noise_cells(result)
    assert sum(number(noise) for _, noise in cells) >= 18, cells
    judged = [(label, noise) for label, noise in cells
              if any(word in label.lower() for word in JUDGED_WORDS) and "fanout" not in label.lower()]
    for label, noise in judged:
        assert number(noise), (label, noise)
