"""flow/judge.py: the repair logs' stops in the summary, and a key only for a run that the comparison can read."""

from __future__ import annotations

import json
import subprocess
from pathlib import Path

import pytest

# copy and judge are the key tests' fixtures
from test_flow_judge_key import BLOCK, LOGS, OUT, STEPS, WORK, copy, edit, judge, judged_once, signoff_report  # noqa: F401

RSZ_0064 = "[WARNING RSZ-0064] Unable to repair all hold checks within margin."
RSZ_0064_ERROR = "[ERROR RSZ-0064] Unable to repair all hold checks within margin."
GRT_ERROR = "[ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer."
CTS_ERROR = "[ERROR CTS-0083] No clock nets have been found."

# Log lines that stop no repair: a setup warning, another hold message and a
# line that holds "[ERROR" without beginning with it
CTS_LINES = ["[INFO CTS-0010] Clock net \"clk_fft\" has 6094 sinks.",
             "[INFO RSZ-0046] Found 226 endpoints with hold violations.",
             "[WARNING RSZ-0062] Unable to repair all setup violations.",
             "[INFO RSZ-0032] Inserted 120 hold buffers."]
GRT_LINES = ["[INFO GRT-0101] Running extra iterations to remove overflow.",
             "[INFO RSZ-0033] No hold violations found.",
             "[INFO GRT-0018] Total wirelength: 612345 um, no [ERROR lines",
             "[INFO RSZ-0032] Inserted 4 hold buffers."]


def outcome(judge, capsys, *options: str) -> tuple[int, str]:
    """The judge's exit status and everything it said, a message of sys.exit included."""
    try:
        status = judge(*options)
    except SystemExit as stop:
        status = stop.code
    captured = capsys.readouterr()
    text = captured.out + captured.err
    if isinstance(status, str):
        text += status
        status = 1
    return 0 if status is None else status, text


def write_logs(judge, cts: list[str], grt: list[str]) -> None:
    logs = judge.copy / WORK / "logs" / "asap7" / BLOCK / judge.run
    logs.mkdir(parents=True, exist_ok=True)
    (logs / "4_1_cts.log").write_text("\n".join(cts) + "\n")
    (logs / "5_1_grt.log").write_text("\n".join(grt) + "\n")


def summary(judge) -> dict:
    return json.loads(judge.summary().read_text())


def after_step(judge, monkeypatch, step: str, change) -> None:
    """Runs change(command, result) after each call of the stub's step, which may replace the result."""
    stub = judge.module.subprocess.run

    def process(command, *args, **kwargs):
        result = stub(command, *args, **kwargs)
        words = [str(word) for word in command]
        name = "signoff" if Path(words[0]).name == "signoff" and len(words) > 2 else words[1] if len(words) > 1 else ""
        return (change(words, result) or result) if name == step else result
    monkeypatch.setattr(judge.module.subprocess, "run", process)


# Repair stops in the summary

# An RSZ-0064 in the post-tree log alone is no stop, because the repair after
# global routing takes up the endpoints that it gave up
@pytest.mark.parametrize("cts, grt, stops", [
    (CTS_LINES, GRT_LINES, []),
    (CTS_LINES[:2] + [CTS_ERROR] + CTS_LINES[2:], GRT_LINES, [f"4_1_cts.log: {CTS_ERROR}"]),
    (CTS_LINES, GRT_LINES[:1] + [RSZ_0064] + GRT_LINES[1:], [f"5_1_grt.log: {RSZ_0064}"]),
    (CTS_LINES[:3] + [RSZ_0064] + CTS_LINES[3:], GRT_LINES, []),
    (CTS_LINES[:3] + [RSZ_0064] + CTS_LINES[3:], [GRT_ERROR] + GRT_LINES, [f"5_1_grt.log: {GRT_ERROR}"]),
    (CTS_LINES + [RSZ_0064], GRT_LINES + [RSZ_0064], [f"5_1_grt.log: {RSZ_0064}"]),
    (CTS_LINES + [CTS_ERROR], GRT_LINES[:2] + [GRT_ERROR] + GRT_LINES[2:],
     [f"4_1_cts.log: {CTS_ERROR}", f"5_1_grt.log: {GRT_ERROR}"]),
    (CTS_LINES + [RSZ_0064_ERROR], GRT_LINES, [f"4_1_cts.log: {RSZ_0064_ERROR}"]),
    (CTS_LINES, GRT_LINES + [RSZ_0064_ERROR], [f"5_1_grt.log: {RSZ_0064_ERROR}"]),
], ids=["none", "error in the tree log", "RSZ-0064 in the route log", "RSZ-0064 in the tree log alone",
        "tree RSZ-0064 and route error", "RSZ-0064 in both logs", "error in both logs",
        "RSZ-0064 error in the tree log", "error and RSZ-0064 once in the route log"])
def test_the_repair_stops_come_from_the_logs(judge, capsys, cts, grt, stops):
    write_logs(judge, cts, grt)
    status, text = outcome(judge, capsys)
    recorded = summary(judge)["repair_stops"]
    assert isinstance(recorded, list), recorded
    assert sorted(recorded) == sorted(stops) and len(recorded) == len(stops), recorded
    # a stop is a finding of the run, not something missing from it
    assert status == 0, text
    assert judge.key()


@pytest.mark.parametrize("log", ["4_1_cts.log", "5_1_grt.log"])
def test_a_missing_repair_log_records_null(judge, capsys, log):
    write_logs(judge, CTS_LINES + [CTS_ERROR], GRT_LINES + [RSZ_0064])
    (judge.copy / LOGS / log).unlink()
    outcome(judge, capsys)
    recorded = summary(judge)
    assert "repair_stops" in recorded and recorded["repair_stops"] is None, recorded


# A baseline's judge

BASELINE_FILES = {
    "6_final.odb": "routed database\n",
    "6_final.gds": "final layout\n",
    "6_final.v": "module fft_engine (); endmodule\n",
    "3_4_stitched.v": "module fft_engine (); endmodule // stock stitch\n",
    "stock_chains.txt": "chain_0 scan_in[0] scan_out[0] clk_fft,rise 2 a_reg b_reg\n",
}


def baseline(judge) -> None:
    judge.run = "baseline1"
    results = judge.copy / WORK / "results" / "asap7" / BLOCK / "baseline1"
    results.mkdir(parents=True)
    for name, text in BASELINE_FILES.items():
        (results / name).write_text(text)
    write_logs(judge, CTS_LINES, GRT_LINES)


def test_a_judged_baseline_records_no_stops_and_is_keyed(judge, capsys):
    baseline(judge)
    status, text = outcome(judge, capsys)
    assert status == 0, text
    assert judge.steps == ["signoff", "count-hold-buffers", "holdcheck"]
    assert summary(judge)["repair_stops"] == []
    assert judge.key()


def test_a_baseline_without_its_route_log_is_not_keyed(judge, capsys):
    # null repair stops leave the comparison without a baseline that it needs
    baseline(judge)
    (judge.copy / WORK / "logs" / "asap7" / BLOCK / "baseline1" / "5_1_grt.log").unlink()
    status, text = outcome(judge, capsys)
    assert status == 1, text
    assert judge.key() is None
    assert "5_1_grt.log" in text or "repair_stops" in text, text


# The key only for a run that the comparison can read

def test_a_complete_run_is_keyed(judge, capsys):
    status, text = outcome(judge, capsys)
    assert status == 0, text
    assert judge.steps == STEPS
    assert judge.key()
    assert summary(judge)["repair_stops"] == []


def test_no_signoff_report_is_not_keyed(judge, capsys):
    judge.report = None
    status, text = outcome(judge, capsys)
    assert judge.steps[0] == "signoff"
    assert status == 1, text
    assert judge.key() is None
    assert "report" in text.lower(), text


def give(report: dict, name: str, status: str) -> None:
    """Gives one of sign-off's checks a status, with the items and verdict that sign-off writes beside it."""
    check = report["checks"][name]
    check["status"] = status
    if status == "error":
        check["items"].append({"name": "run", "status": "error",
                               "text": "signoff itself failed (TimeoutError()); see its traceback"})
    elif status in ("fail", "open"):
        item = {"name": f"{name}/limit", "status": "fail", "text": "3 over the limit"}
        if status == "open":
            item["pending"] = "a known miss on the pending list"
        check["items"].append(item)
    elif status == "n/a":
        check["items"] = []
        check["notes"] = ["nothing to judge in this block"]
    states = {other["status"] for other in report["checks"].values()}
    report["verdict"] = "fail" if states & {"fail", "error"} else "open" if "open" in states else "pass"


def names(text: str, *words: str) -> bool:
    """Whether one line of the judge's output holds every word, such as a check and its status."""
    return any(all(word in line for word in words) for line in text.splitlines())


# slack and electrical keep the items that the comparison reads, so only
# their status keeps the run from its key
@pytest.mark.parametrize("check", ["drc", "equiv", "crossings", "slack", "electrical"])
def test_a_check_that_could_not_run_is_not_keyed(judge, capsys, check):
    give(judge.report, check, "error")
    status, text = outcome(judge, capsys)
    assert status == 1, text
    assert judge.key() is None
    assert names(text, check, "error"), text


@pytest.mark.parametrize("check, state", [("equiv", "timeout"), ("slack", "not run"), ("drc", ""),
                                          ("routing", None)],
                         ids=["unknown", "not run", "empty", "no status"])
def test_a_status_that_is_not_a_verdict_of_signoff_is_not_keyed(judge, capsys, check, state):
    if state is None:
        del judge.report["checks"][check]["status"]
    else:
        judge.report["checks"][check]["status"] = state
    status, text = outcome(judge, capsys)
    assert status == 1, text
    assert judge.key() is None
    assert names(text, check, state or ""), text


@pytest.mark.parametrize("check, state", [("drc", "fail"), ("crossings", "fail"), ("equiv", "fail"),
                                          ("drc", "open"), ("slack", "open"), ("electrical", "open"),
                                          ("crossings", "n/a"), ("equiv", "n/a"), ("placement", "n/a")])
def test_a_check_with_a_verdict_of_signoff_is_keyed(judge, capsys, check, state):
    give(judge.report, check, state)
    status, text = outcome(judge, capsys)
    assert status == 0, text
    assert judge.steps == STEPS
    assert judge.key()


def test_only_the_check_that_could_not_run_is_named(judge, capsys):
    verdicts = {"drc": "open", "crossings": "n/a", "placement": "fail"}
    for check, state in verdicts.items():
        give(judge.report, check, state)
    give(judge.report, "equiv", "error")
    status, text = outcome(judge, capsys)
    assert status == 1, text
    assert judge.key() is None
    assert names(text, "equiv", "error"), text
    for check, state in verdicts.items():
        assert not names(text, check, state), text


@pytest.mark.parametrize("figure", ["setup_slack_func_SS_ns", "hold_slack_shift_FF_ns", "cell_area_um2",
                                    "router_violations"])
def test_a_missing_figure_is_not_keyed(judge, capsys, figure):
    del judge.report["figures"][figure]
    status, text = outcome(judge, capsys)
    assert status == 1, text
    assert judge.key() is None
    assert figure in text, text


def test_a_missing_electrical_item_is_not_keyed(judge, capsys):
    items = judge.report["checks"]["electrical"]["items"]
    judge.report["checks"]["electrical"]["items"] = [item for item in items if item["name"] != "slew/func/FF"]
    status, text = outcome(judge, capsys)
    assert status == 1, text
    assert judge.key() is None
    assert "slew/func/FF" in text, text


def test_a_missing_timer_file_is_not_keyed(judge, capsys, monkeypatch):
    def remove(command, result):
        out = Path(command[command.index("--out") + 1])
        (out / "timing" / "func" / "FF" / "sta.tsv").unlink()
    after_step(judge, monkeypatch, "signoff", remove)
    status, text = outcome(judge, capsys)
    assert status == 1, text
    assert judge.key() is None
    assert "sta.tsv" in text, text


def test_an_unfinished_timer_file_is_not_keyed(judge, capsys, monkeypatch):
    def cut(command, result):
        path = Path(command[command.index("--out") + 1]) / "timing" / "func" / "SS" / "sta.tsv"
        path.write_text(path.read_text().replace("end\n", ""))
    after_step(judge, monkeypatch, "signoff", cut)
    status, text = outcome(judge, capsys)
    assert status == 1, text
    assert judge.key() is None
    assert "sta.tsv" in text, text


def test_a_failed_hold_buffer_count_is_not_keyed(judge, capsys, monkeypatch):
    def fail(command, result):
        Path(command[command.index("--out") + 1]).unlink()
        return subprocess.CompletedProcess(command, 1, stdout="", stderr="")
    after_step(judge, monkeypatch, "count-hold-buffers", fail)
    status, text = outcome(judge, capsys)
    assert status == 1, text
    assert judge.key() is None
    assert "hold" in text.lower(), text


def test_a_keyed_run_that_fails_to_judge_again_loses_its_key(judge, capsys):
    judged_once(judge, capsys)

    edit(judge.copy / LOGS / "4_1_cts.log")
    judge.report = None
    status, text = outcome(judge, capsys)
    assert status == 1, text
    assert judge.key() is None

    # judged in full once sign-off writes its report again
    judge.report = signoff_report()
    status, text = outcome(judge, capsys)
    assert status == 0, text
    assert judge.steps == STEPS
    assert judge.key()


def test_skip_signoff_without_a_report_exits_1(judge, capsys):
    status, text = outcome(judge, capsys, "--skip-signoff")
    assert status == 1, text
    assert judge.key() is None
    assert "report" in text.lower(), text
    assert not (judge.copy / OUT / "judge_key").exists()
