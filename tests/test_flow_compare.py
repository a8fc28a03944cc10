"""flow/compare.py on made-up judged runs: the reference run, the rerun noise and the bars."""

from __future__ import annotations

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
COMPARE = ROOT / "flow" / "compare.py"
BLOCK = "blk"
SIZE = "full"

# Made-up figures, in the units of the sign-off report. baseline2 closes shift
# hold with the fewest hold buffers, so it is the reference. It is the best
# baseline on no functional figure, so that a bar measured from the best run
# instead of the reference gives a different answer. Its hold slacks stay
# above 0 even at the edge of the noise, because a tool run with a failing
# hold endpoint misses the hold bars whatever the noise.
BASELINES = {
    "baseline1": {"hold_buffers": 1250, "setup_SS": -0.045, "setup_FF": 0.031, "hold_SS": 0.012,
                  "hold_FF": 0.011, "drc": 3, "router": 0, "area": 5021.5},
    "baseline2": {"hold_buffers": 1000, "setup_SS": -0.052, "setup_FF": 0.024, "hold_SS": 0.010,
                  "hold_FF": 0.009, "drc": 4, "router": 2, "area": 5000.0},
    "baseline3": {"hold_buffers": 1100, "setup_SS": -0.063, "setup_FF": 0.019, "hold_SS": 0.009,
                  "hold_FF": 0.006, "drc": 5, "router": 5, "area": 4987.25},
}

# Spread over the three baselines, and the figure in the report each comes from
FUNCTIONAL = {
    "setup_SS": ("setup_slack_func_SS_ns", 0.018),
    "setup_FF": ("setup_slack_func_FF_ns", 0.012),
    "hold_SS": ("hold_slack_func_SS_ns", 0.003),
    "hold_FF": ("hold_slack_func_FF_ns", 0.005),
    "drc": ("drc_violations", 2),
    "router": ("router_violations", 5),
}

# Endpoint slacks of sign-off's sta.tsv at each corner, all met, and the
# electrical items' pin counts over the limit, none; no fanout limit is set
ENDPOINTS = [("max", "setup", 0, 0.120, "r1/D", "r0/QN"), ("max", "output setup", 1, 0.200, "out", "r1/QN"),
             ("min", "hold", 0, 0.030, "r1/D", "r0/QN"), ("min", "output hold", 1, 0.045, "out", "r1/QN")]

PLAN = '[chains]\ncount = 3\nmax_length = 10\nscan_in = "scan_in[{index}]"\nscan_out = "scan_out[{index}]"\n'


def run(**changes) -> dict:
    """One run's inputs to the judge's files, every check passing unless changed."""
    values = {"hold_buffers": 500, "setup_SS": -0.052, "setup_FF": 0.024, "hold_SS": 0.010, "hold_FF": 0.009,
              "drc": 4, "router": 2, "area": 5050.0, "shift_SS": 0.008, "shift_FF": 0.002,
              "shift_items": {"SS": "pass", "FF": "pass", "TT": "pass"},
              "output_hold_items": {"SS": "pass", "FF": "pass", "TT": "pass"}, "equiv": "pass",
              "chains": [10, 10, 9], "stock": False, "trace_exit": 0, "shiftsim_exit": 0,
              "endpoints": ENDPOINTS, "electrical": {}, "repair_stops": []}
    values.update(changes)
    return values


def runs(**tool_changes) -> dict:
    found = {name: run(**figures, stock=True, trace_exit=None, shiftsim_exit=None, chains=[12, 8, 9])
             for name, figures in BASELINES.items()}
    found["tool"] = run(**tool_changes)
    return found


# repair_stops left out of a summary, as judged before the judge recorded it
UNRECORDED = "unrecorded"
REPAIR_LOGS = ("4_1_cts.log", "5_1_grt.log")


def write_repair_logs(logs: Path, stops) -> None:
    """The post-tree and global-route logs behind a summary's repair_stops.

    null leaves out the global-route log, as the judge records it then."""
    logs.mkdir(parents=True)
    lines = {log: ["[INFO RSZ-0032] Inserted 12 hold buffers."] for log in REPAIR_LOGS}
    for stop in stops if isinstance(stops, list) else []:
        log, line = stop.split(": ", 1)
        lines[log].append(line)
    for log, text in lines.items():
        if stops is None and log == "5_1_grt.log":
            continue
        (logs / log).write_text("\n".join(text) + "\n")


def write_run(build: Path, name: str, values: dict) -> None:
    judge = build / f"{BLOCK}_{SIZE}" / "judge" / name
    results = build / f"{BLOCK}_{SIZE}" / "results" / "asap7" / BLOCK / name
    (judge / "signoff").mkdir(parents=True)
    results.mkdir(parents=True)
    write_repair_logs(build / f"{BLOCK}_{SIZE}" / "logs" / "asap7" / BLOCK / name, values["repair_stops"])

    figures = {
        "hold_slack_shift_SS_ns": values["shift_SS"], "hold_slack_shift_FF_ns": values["shift_FF"],
        "drc_violations": values["drc"], "router_violations": values["router"],
        "cell_area_um2": values["area"], "placed_cells": 48000, "utilisation_pct": 64.8,
    }
    for key, (figure, _) in FUNCTIONAL.items():
        figures[figure] = values[key]
    for figure in values.get("drop_figures", []):
        del figures[figure]
    items = [{"name": f"hold/shift/{corner}", "status": status, "text": f"{corner} shift hold"}
             for corner, status in values["shift_items"].items()]
    items += [{"name": f"output_hold/shift/{corner}", "status": status, "text": f"{corner} scan-out hold"}
              for corner, status in values["output_hold_items"].items()]
    items += [{"name": "setup/func/SS", "status": "pass", "text": "functional setup"}]
    checks = {"slack": {"status": "pass", "items": items}}
    electrical = []
    for kind in ("slew", "capacitance"):
        for corner in ("SS", "FF", "TT"):
            over = values["electrical"].get(f"{kind}/{corner}", 0)
            electrical.append({"name": f"{kind}/func/{corner}", "status": "pass" if over == 0 else "fail",
                               "text": f"{over} pins over; worst r1/Q"})
    checks["electrical"] = {"status": "pass", "items": electrical,
                            "notes": ["neither Liberty nor the SDC limits fanout"]}
    for corner in ("SS", "FF"):
        timing = judge / "signoff" / "timing" / "func" / corner
        timing.mkdir(parents=True)
        rows = ["sdc\tcreate_clock\t-name\tclk_a"]
        rows += ["\t".join(["slack", side, role, str(port), f"{slack:.6f}", end, start])
                 for side, role, port, slack, end, start in values["endpoints"]]
        (timing / "sta.tsv").write_text("\n".join(rows + ["end"]) + "\n")
    if values["equiv"] is not None:
        checks["equiv"] = {"status": values["equiv"], "items": []}
    report = judge / "signoff" / "report.json"
    report.write_text(json.dumps({"verdict": "pass", "figures": figures, "checks": checks}))

    summary = {"signoff_report": str(report), "hold_buffers_exit": values.get("hold_buffers_exit", 0),
               "holdcheck_exit": 0}
    for key in ("trace_exit", "shiftsim_exit"):
        if values[key] is not None:
            summary[key] = values[key]
    if values["repair_stops"] != UNRECORDED:
        summary["repair_stops"] = values["repair_stops"]
    (judge / "summary.json").write_text(json.dumps(summary))
    (judge / "hold_buffers.json").write_text(json.dumps({"total": values["hold_buffers"],
                                                          "repair_total": values["hold_buffers"] + 40}))

    if values["stock"]:
        lines = [f"chain_{k} scan_in[{k}] scan_out[{k}] clk_a,rise {length} "
                 + " ".join(f"c{k}_{m}" for m in range(length)) for k, length in enumerate(values["chains"])]
        (results / "stock_chains.txt").write_text("\n".join(lines) + "\n")
    else:
        (results / "scan_stitch").mkdir()
        chains = [{"name": f"chain_{k}", "length": length} for k, length in enumerate(values["chains"])]
        (results / "scan_stitch" / "chains.json").write_text(json.dumps({"chains": chains}))


def write_runs(tmp_path: Path, all_runs: dict) -> Path:
    build = tmp_path / "build"
    for name, values in all_runs.items():
        write_run(build, name, values)
    return build


def run_compare(tmp_path: Path, build: Path) -> tuple[subprocess.CompletedProcess, dict | None]:
    plan = tmp_path / "plan.toml"
    plan.write_text(PLAN)
    out = tmp_path / "compare.json"
    result = subprocess.run([sys.executable, str(COMPARE), BLOCK, SIZE, "--build", str(build),
                             "--plan", str(plan), "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    return result, json.loads(out.read_text()) if out.exists() else None


def compare(tmp_path: Path, all_runs: dict) -> tuple[subprocess.CompletedProcess, dict | None]:
    return run_compare(tmp_path, write_runs(tmp_path, all_runs))


def unmet(figures: dict) -> list[str]:
    return [bar["bar"] for bar in figures["bars"] if not bar["met"]]


def only_unmet(tmp_path: Path, all_runs: dict, word: str) -> None:
    """Exit 1 with exactly one bar unmet, the one whose name holds word."""
    result, figures = compare(tmp_path, all_runs)
    assert result.returncode == 1, result.stdout + result.stderr
    failed = unmet(figures)
    assert len(failed) == 1 and word in failed[0].lower(), failed


# Every bar met

def test_a_tool_run_that_meets_every_bar(tmp_path):
    result, figures = compare(tmp_path, runs())
    assert result.returncode == 0, result.stdout + result.stderr
    assert figures["reference"] == "baseline2"
    assert [entry["run"] for entry in figures["runs"]] == ["baseline1", "baseline2", "baseline3", "tool"]
    assert figures["bars"] and not unmet(figures)
    tool = figures["runs"][3]
    assert tool["hold_buffers"] == 500 and tool["chains"] == [10, 10, 9]
    assert figures["runs"][0]["chains"] == [12, 8, 9]


def test_the_output_holds_the_noise_and_the_bars(tmp_path):
    result, figures = compare(tmp_path, runs())
    assert result.returncode == 0, result.stderr
    noise = figures["noise"]
    expected = {"func_setup_ss_ns": 0.018, "func_setup_ff_ns": 0.012, "func_hold_ss_ns": 0.003,
                "func_hold_ff_ns": 0.005, "drc_violations": 2, "router_violations": 5,
                "hold_buffers": 250, "cell_area_um2": 34.25}
    for name, spread in expected.items():
        assert noise[name] == pytest.approx(spread, abs=1e-9), name
    for bar in figures["bars"]:
        assert bar["met"] is True and bar["figures"], bar
    assert "baseline2" in result.stdout
    for bar in figures["bars"]:
        assert bar["bar"] in result.stdout


# The reference run

def test_fewer_buffers_without_shift_hold_closed_is_never_the_reference(tmp_path):
    # baseline3 has the fewest buffers, but its fast-corner shift hold is negative
    all_runs = runs(hold_buffers=480)
    all_runs["baseline3"].update(hold_buffers=800, shift_FF=-0.001)
    result, figures = compare(tmp_path, all_runs)
    assert figures["reference"] == "baseline2"
    # 480 passes against baseline2's 1000 but would fail against 800
    assert result.returncode == 0, result.stdout + result.stderr


def test_a_failing_shift_hold_item_keeps_a_run_from_the_reference(tmp_path):
    all_runs = runs()
    all_runs["baseline1"].update(hold_buffers=700, shift_items={"SS": "pass", "FF": "pass", "TT": "fail"})
    result, figures = compare(tmp_path, all_runs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert figures["reference"] == "baseline2"


def test_a_failing_output_hold_item_keeps_a_run_from_the_reference(tmp_path):
    # baseline1 has the fewest buffers and only fails hold at the scan-out ports;
    # the tool's 500 would fail against its 700
    all_runs = runs()
    all_runs["baseline1"].update(hold_buffers=700,
                                 output_hold_items={"SS": "pass", "FF": "fail", "TT": "pass"})
    result, figures = compare(tmp_path, all_runs)
    assert figures["reference"] == "baseline2"
    baseline1 = figures["runs"][0]
    assert baseline1["shift_hold_items"]["output_hold/shift/FF"] == "fail"
    assert baseline1["shift_hold_closed"] is False
    assert result.returncode == 0, result.stdout + result.stderr


def test_a_shift_hold_slack_of_exactly_zero_closes(tmp_path):
    # baseline1 gets router violations, or baseline2 and baseline3 would have
    # them where the new reference has none and give no noise
    all_runs = runs(hold_buffers=420)
    all_runs["baseline1"].update(hold_buffers=700, shift_SS=0.0, shift_FF=0.0, router=2)
    result, figures = compare(tmp_path, all_runs)
    assert figures["reference"] == "baseline1"
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("better", ["baseline2", "baseline3"])
def test_a_tie_goes_to_the_better_slow_setup_wns(tmp_path, better):
    all_runs = runs()
    all_runs["baseline3"]["hold_buffers"] = 1000
    other = "baseline3" if better == "baseline2" else "baseline2"
    all_runs[better]["setup_SS"] = -0.050
    all_runs[other]["setup_SS"] = -0.058
    _, figures = compare(tmp_path, all_runs)
    assert figures["reference"] == better


def test_no_baseline_closing_shift_hold_leaves_no_reference(tmp_path):
    all_runs = runs()
    all_runs["baseline1"]["shift_SS"] = -0.002
    all_runs["baseline2"]["shift_items"] = {"SS": "pass", "FF": "fail", "TT": "pass"}
    all_runs["baseline3"]["shift_FF"] = -0.0005
    result, figures = compare(tmp_path, all_runs)
    assert result.returncode == 1, result.stdout + result.stderr
    assert figures["reference"] is None
    assert not any(bar["met"] for bar in figures["bars"])


def test_an_unjudged_tool_run_is_not_a_pass(tmp_path):
    all_runs = runs()
    del all_runs["tool"]
    result, figures = compare(tmp_path, all_runs)
    assert result.returncode == 1, result.stdout + result.stderr
    assert figures["reference"] == "baseline2"
    assert "tool" not in [entry["run"] for entry in figures["runs"]]


# Hold buffers: at least 40% fewer than the reference's 1000

def test_sixty_percent_of_the_reference_buffers_passes(tmp_path):
    result, _ = compare(tmp_path, runs(hold_buffers=600))
    assert result.returncode == 0, result.stdout + result.stderr


def test_one_buffer_more_than_sixty_percent_fails(tmp_path):
    only_unmet(tmp_path, runs(hold_buffers=601), "hold buffer")


# Functional figures within the rerun noise of the reference

@pytest.mark.parametrize("key", list(FUNCTIONAL))
def test_a_functional_figure_at_the_edge_of_the_noise_passes(tmp_path, key):
    reference = BASELINES["baseline2"][key]
    spread = FUNCTIONAL[key][1]
    worse = reference + spread if key in ("drc", "router") else round(reference - spread, 6)
    result, _ = compare(tmp_path, runs(**{key: worse}))
    assert result.returncode == 0, (key, worse, result.stdout + result.stderr)


@pytest.mark.parametrize("key", list(FUNCTIONAL))
def test_a_functional_figure_one_step_past_the_noise_fails(tmp_path, key):
    # one violation for a count, one picosecond for a slack
    reference = BASELINES["baseline2"][key]
    spread = FUNCTIONAL[key][1]
    worse = reference + spread + 1 if key in ("drc", "router") else round(reference - spread - 0.001, 6)
    result, figures = compare(tmp_path, runs(**{key: worse}))
    assert result.returncode == 1, (key, worse, result.stdout + result.stderr)
    assert len(unmet(figures)) == 1, unmet(figures)


def test_the_noise_is_not_counted_from_the_best_baseline(tmp_path):
    # worse than every baseline, and by more than the spread from the best one,
    # but within the spread of the reference
    result, _ = compare(tmp_path, runs(setup_SS=-0.070, drc=6))
    assert result.returncode == 0, result.stdout + result.stderr


def test_better_functional_figures_pass(tmp_path):
    result, _ = compare(tmp_path, runs(setup_SS=0.010, hold_FF=0.030, drc=0, router=0))
    assert result.returncode == 0, result.stdout + result.stderr


# Cell area within 2% of the reference's 5000 um2

def test_two_percent_more_area_passes(tmp_path):
    result, _ = compare(tmp_path, runs(area=5100.0))
    assert result.returncode == 0, result.stdout + result.stderr


def test_more_than_two_percent_more_area_fails(tmp_path):
    only_unmet(tmp_path, runs(area=5105.0), "area")


# Equivalence

def test_failed_equivalence_fails(tmp_path):
    only_unmet(tmp_path, runs(equiv="fail"), "equivalence")


def test_equivalence_that_was_not_run_is_not_a_pass(tmp_path):
    result, _ = compare(tmp_path, runs(equiv=None))
    assert result.returncode != 0, result.stdout


# Shift hold of the tool run

@pytest.mark.parametrize("changes", [
    {"shift_SS": -0.001},
    {"shift_FF": -0.0004},
    {"shift_items": {"SS": "pass", "FF": "fail", "TT": "pass"}},
])
def test_open_shift_hold_on_the_tool_run_fails(tmp_path, changes):
    only_unmet(tmp_path, runs(**changes), "shift")


def test_a_failing_output_hold_item_on_the_tool_run_fails(tmp_path):
    only_unmet(tmp_path, runs(output_hold_items={"SS": "fail", "FF": "pass", "TT": "pass"}), "shift")


# Chain integrity against the plan (3 chains, at most 10)

@pytest.mark.parametrize("changes", [
    {"chains": [10, 10]},
    {"chains": [10, 10, 10, 10]},
    {"chains": [10, 10, 8]},
    {"chains": [11, 11, 11]},
    {"trace_exit": 1},
    {"shiftsim_exit": 1},
])
def test_chain_integrity(tmp_path, changes):
    only_unmet(tmp_path, runs(**changes), "chain")


@pytest.mark.parametrize("step", ["trace_exit", "shiftsim_exit"])
def test_a_trace_or_shift_simulation_that_did_not_run_is_not_a_pass(tmp_path, step):
    result, _ = compare(tmp_path, runs(**{step: None}))
    assert result.returncode != 0, result.stdout


# A judged run that lacks a file or a figure

@pytest.mark.parametrize("run_name, case, changes", [
    ("baseline2", "no summary", {}),
    ("tool", "no hold-buffer count", {}),
    ("baseline1", "no report", {}),
    ("baseline3", "no chains", {}),
    ("tool", "no chains", {}),
    ("baseline2", "figure", {"drop_figures": ["hold_slack_shift_FF_ns"]}),
    ("tool", "figure", {"drop_figures": ["setup_slack_func_SS_ns"]}),
    ("baseline1", "figure", {"drop_figures": ["cell_area_um2"]}),
    ("tool", "figure", {"drop_figures": ["drc_violations"]}),
    ("baseline3", "no shift item", {"shift_items": {}, "output_hold_items": {}}),
    ("baseline1", "count failed", {"hold_buffers_exit": 1}),
])
def test_a_missing_file_or_figure_exits_2(tmp_path, run_name, case, changes):
    all_runs = runs()
    all_runs[run_name].update(changes)
    build = write_runs(tmp_path, all_runs)
    judge = build / f"{BLOCK}_{SIZE}" / "judge" / run_name
    results = build / f"{BLOCK}_{SIZE}" / "results" / "asap7" / BLOCK / run_name
    if case == "no summary":
        (judge / "summary.json").unlink()
    elif case == "no hold-buffer count":
        (judge / "hold_buffers.json").unlink()
    elif case == "no report":
        (judge / "signoff" / "report.json").unlink()
    elif case == "no chains":
        for path in results.rglob("*"):
            if path.is_file():
                path.unlink()
    result, _ = run_compare(tmp_path, build)
    assert result.returncode == 2, (case, result.stdout + result.stderr)
    assert run_name in result.stderr


@pytest.mark.parametrize("line", [
    "chain_1 scan_in[1] scan_out[1] clk_a,rise",
    "chain_1 scan_in[1] scan_out[1] clk_a,rise ten c0 c1",
    "stock stitch: 3 chains",
])
def test_a_stock_chains_line_that_is_not_a_chain_exits_2(tmp_path, line):
    build = write_runs(tmp_path, runs())
    stock = build / f"{BLOCK}_{SIZE}" / "results" / "asap7" / BLOCK / "baseline2" / "stock_chains.txt"
    lines = stock.read_text().splitlines()
    lines[1] = line
    stock.write_text("\n".join(lines) + "\n")
    result, _ = run_compare(tmp_path, build)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "baseline2" in result.stderr


# Judging against some of the baselines only

def run_compare_with(tmp_path: Path, build: Path, *options: str) -> tuple[subprocess.CompletedProcess, dict | None]:
    plan = tmp_path / "plan.toml"
    plan.write_text(PLAN)
    out = tmp_path / "compare.json"
    result = subprocess.run([sys.executable, str(COMPARE), BLOCK, SIZE, "--build", str(build),
                             "--plan", str(plan), "--out", str(out), *options],
                            capture_output=True, text=True, timeout=60)
    return result, json.loads(out.read_text()) if out.exists() else None


def compare_with(tmp_path: Path, all_runs: dict, *options: str) -> tuple[subprocess.CompletedProcess, dict | None]:
    return run_compare_with(tmp_path, write_runs(tmp_path, all_runs), *options)


NOISE_FIGURES = ["func_setup_ss_ns", "func_setup_ff_ns", "func_hold_ss_ns", "func_hold_ff_ns",
                 "func_setup_tns_ss_ns", "func_setup_tns_ff_ns", "func_hold_tns_ss_ns", "func_hold_tns_ff_ns",
                 "func_setup_violating_ss", "func_setup_violating_ff", "func_hold_violating_ss",
                 "func_hold_violating_ff", "drc_violations", "router_violations", "slew_violations_ss",
                 "slew_violations_ff", "capacitance_violations_ss", "capacitance_violations_ff",
                 "cell_area_um2", "hold_buffers"]


def test_one_named_baseline_needs_no_other_judge_folder(tmp_path):
    all_runs = runs()
    del all_runs["baseline1"], all_runs["baseline3"]
    result, figures = compare_with(tmp_path, all_runs, "--baselines", "baseline2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert [entry["run"] for entry in figures["runs"]] == ["baseline2", "tool"]
    assert figures["reference"] == "baseline2"
    assert figures["noise_runs"] == 1


def test_one_named_baseline_gives_no_noise(tmp_path):
    result, figures = compare_with(tmp_path, runs(), "--baselines", "baseline2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert sorted(figures["noise"]) == sorted(NOISE_FIGURES)
    for name in NOISE_FIGURES:
        assert figures["noise"][name] == 0, name


def test_fewer_baselines_are_provisional_with_every_bar_met(tmp_path):
    result, figures = compare_with(tmp_path, runs(), "--baselines", "baseline2")
    assert figures["bars"] and not unmet(figures), unmet(figures)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "provisional" in result.stderr
    assert "noise band comes from 1 of the 3 baseline runs" in result.stdout
    assert "functional bars are provisional" in result.stdout


def test_two_named_baselines_say_two_of_three(tmp_path):
    result, figures = compare_with(tmp_path, runs(), "--baselines", "baseline2", "baseline3")
    assert result.returncode == 1, result.stdout + result.stderr
    assert figures["noise_runs"] == 2
    assert "noise band comes from 2 of the 3 baseline runs" in result.stdout
    assert "provisional" in result.stderr


def test_an_unnamed_baseline_changes_neither_reference_nor_noise(tmp_path):
    # baseline1 on disk closes shift hold with the fewest buffers and the best
    # slow setup, so reading it would make it the reference and widen the band
    all_runs = runs()
    all_runs["baseline1"].update(hold_buffers=700, setup_SS=0.020, drc=0)
    result, figures = compare_with(tmp_path, all_runs, "--baselines", "baseline2", "baseline3")
    assert result.returncode == 1, result.stdout + result.stderr
    assert figures["reference"] == "baseline2"
    assert [entry["run"] for entry in figures["runs"]] == ["baseline2", "baseline3", "tool"]
    expected = {"func_setup_ss_ns": 0.011, "func_setup_ff_ns": 0.005, "func_hold_ss_ns": 0.001,
                "func_hold_ff_ns": 0.003, "drc_violations": 1, "router_violations": 3,
                "hold_buffers": 100, "cell_area_um2": 12.75}
    for name, spread in expected.items():
        assert figures["noise"][name] == pytest.approx(spread, abs=1e-9), name
    assert "baseline1" not in result.stdout


def test_the_reference_is_picked_among_the_named_baselines(tmp_path):
    result, figures = compare_with(tmp_path, runs(), "--baselines", "baseline1", "baseline3")
    assert figures["reference"] == "baseline3"
    assert result.returncode == 1, result.stdout + result.stderr


def test_no_named_baseline_closing_shift_hold_leaves_no_reference(tmp_path):
    all_runs = runs()
    all_runs["baseline3"]["shift_FF"] = -0.0005
    result, figures = compare_with(tmp_path, all_runs, "--baselines", "baseline3")
    assert result.returncode == 1, result.stdout + result.stderr
    assert figures["reference"] is None


def test_the_narrower_band_of_two_baselines_fails_a_figure(tmp_path):
    # 15 ps below the reference's slow setup is inside the 18 ps spread of all
    # three baselines but outside the 11 ps of baseline2 and baseline3
    tool_runs = runs(setup_SS=-0.067)
    result, figures = compare_with(tmp_path, tool_runs, "--baselines", "baseline2", "baseline3")
    assert result.returncode == 1, result.stdout + result.stderr
    assert unmet(figures) == ["func_setup_ss_ns"]

    everything = tmp_path / "all"
    everything.mkdir()
    result, figures = compare_with(everything, runs(setup_SS=-0.067))
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("key, worse, bar", [
    ("setup_FF", 0.023, "func_setup_ff_ns"),
    ("hold_SS", 0.009, "func_hold_ss_ns"),
    ("drc", 5, "drc_violations"),
])
def test_with_one_baseline_any_worse_figure_fails(tmp_path, key, worse, bar):
    # one picosecond or one violation worse than baseline2
    result, figures = compare_with(tmp_path, runs(**{key: worse}), "--baselines", "baseline2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert unmet(figures) == [bar]


def test_a_missing_judge_folder_of_a_named_baseline_exits_2(tmp_path):
    all_runs = runs()
    del all_runs["baseline3"]
    result, _ = compare_with(tmp_path, all_runs, "--baselines", "baseline2", "baseline3")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "baseline3" in result.stderr


def test_the_eighth_seed_can_be_named(tmp_path):
    all_runs = runs()
    all_runs["baseline8"] = all_runs.pop("baseline3")
    result, figures = compare_with(tmp_path, all_runs, "--baselines", "baseline1", "baseline2", "baseline8")
    assert result.returncode == 0, result.stdout + result.stderr
    assert [entry["run"] for entry in figures["runs"]] == ["baseline1", "baseline2", "baseline8", "tool"]
    assert figures["noise_runs"] == 3
    assert figures["noise"]["func_setup_ss_ns"] == pytest.approx(0.018, abs=1e-9)


@pytest.mark.parametrize("names", [["baseline9"], ["baseline0"], ["baseline2", "baseline9"],
                                   ["baseline2", "tool"], []])
def test_an_unknown_or_missing_baseline_name_is_refused(tmp_path, names):
    result, figures = compare_with(tmp_path, runs(), "--baselines", *names)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "--baselines" in result.stderr
    assert figures is None


@pytest.mark.parametrize("options", [[], ["--baselines", "baseline1", "baseline2", "baseline3"]])
def test_all_three_baselines_are_not_provisional(tmp_path, options):
    result, figures = compare_with(tmp_path, runs(), *options)
    assert result.returncode == 0, result.stdout + result.stderr
    assert figures["noise_runs"] == 3
    assert figures["reference"] == "baseline2"
    assert figures["noise"]["func_setup_ss_ns"] == pytest.approx(0.018, abs=1e-9)
    assert "provisional" not in result.stdout + result.stderr


def test_all_three_named_baselines_still_fail_an_unmet_bar(tmp_path):
    result, figures = compare_with(tmp_path, runs(area=5105.0),
                                   "--baselines", "baseline1", "baseline2", "baseline3")
    assert result.returncode == 1, result.stdout + result.stderr
    assert figures["noise_runs"] == 3
    assert len(unmet(figures)) == 1 and "area" in unmet(figures)[0]


# Chain lengths from the reorder's report

def results_of(build: Path, name: str) -> Path:
    return build / f"{BLOCK}_{SIZE}" / "results" / "asap7" / BLOCK / name


def write_chains(build: Path, name: str, step: str, lengths: list[int]) -> None:
    folder = results_of(build, name) / step
    folder.mkdir(exist_ok=True)
    chains = [{"name": f"chain_{k}", "length": length} for k, length in enumerate(lengths)]
    (folder / "chains.json").write_text(json.dumps({"chains": chains}))


def tool_of(figures: dict) -> dict:
    return next(entry for entry in figures["runs"] if entry["run"] == "tool")


@pytest.mark.parametrize("lengths", [[11, 10, 10], [10, 10], [10, 10, 8]])
def test_a_bad_reorder_report_beside_a_good_stitch_report_fails(tmp_path, lengths):
    build = write_runs(tmp_path, runs())
    write_chains(build, "tool", "scan_reorder", lengths)
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 1, result.stdout + result.stderr
    assert tool_of(figures)["chains"] == lengths
    failed = unmet(figures)
    assert len(failed) == 1 and "chain" in failed[0], failed


def test_a_good_reorder_report_beside_a_bad_stitch_report_passes(tmp_path):
    build = write_runs(tmp_path, runs(chains=[12, 10, 8]))
    write_chains(build, "tool", "scan_reorder", [10, 9, 10])
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 0, result.stdout + result.stderr
    assert tool_of(figures)["chains"] == [10, 9, 10]
    assert "3, 9 to 10" in result.stdout


def test_an_empty_reorder_folder_falls_back_to_the_stitch_report(tmp_path):
    build = write_runs(tmp_path, runs(chains=[11, 10, 10]))
    (results_of(build, "tool") / "scan_reorder").mkdir()
    result, figures = run_compare(tmp_path, build)
    assert tool_of(figures)["chains"] == [11, 10, 10]
    only = unmet(figures)
    assert result.returncode == 1 and len(only) == 1 and "chain" in only[0], only


def test_the_reorder_report_comes_before_the_stock_chains(tmp_path):
    # a baseline with a reorder report and the stock list, and no stitch report
    build = write_runs(tmp_path, runs())
    write_chains(build, "baseline1", "scan_reorder", [7, 7, 6])
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 0, result.stdout + result.stderr
    assert figures["runs"][0]["chains"] == [7, 7, 6]
    assert figures["runs"][1]["chains"] == [12, 8, 9]


def test_the_stitch_report_comes_before_the_stock_chains(tmp_path):
    build = write_runs(tmp_path, runs())
    write_chains(build, "baseline3", "scan_stitch", [5, 5, 5])
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 0, result.stdout + result.stderr
    assert figures["runs"][2]["chains"] == [5, 5, 5]


@pytest.mark.parametrize("text", ["{not json", '{"chains": [{"name": "chain_0"}]}', '{"lengths": [10]}'])
def test_an_unreadable_reorder_report_is_not_replaced_by_the_stitch_report(tmp_path, text):
    build = write_runs(tmp_path, runs())
    (results_of(build, "tool") / "scan_reorder").mkdir()
    (results_of(build, "tool") / "scan_reorder" / "chains.json").write_text(text)
    result, figures = run_compare(tmp_path, build)
    assert result.returncode == 2, result.stdout + result.stderr
    assert figures is None


@pytest.mark.parametrize("names", [["baseline2", "baseline2", "baseline2"], ["baseline1", "baseline3", "baseline3"]])
def test_a_repeated_baseline_name_is_not_another_run(tmp_path, names):
    # a repeated name adds no rerun, so the band still comes from fewer than three
    result, figures = compare_with(tmp_path, runs(), "--baselines", *names)
    assert result.returncode in (1, 2), result.stdout + result.stderr
    if result.returncode == 1:
        assert "provisional" in result.stderr
        assert figures["noise_runs"] == len(set(names))
        assert [entry["run"] for entry in figures["runs"]] == sorted(set(names)) + ["tool"]
