"""The judge key: a finished run is judged again only when something that the judge reads has changed."""

from __future__ import annotations

import importlib.util
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parents[1]
BLOCK = "fft"
SIZE = "full"
RUN = "tool"
WORK = Path("build") / f"{BLOCK}_{SIZE}"
RESULTS = WORK / "results" / "asap7" / BLOCK / RUN
LOGS = WORK / "logs" / "asap7" / BLOCK / RUN
OUT = WORK / "judge" / RUN
NLDM = Path("platform") / "lib" / "NLDM"

COPIED = ["flow", "signoff", "basilisk", "bin", "tests/shiftsim", f"tests/cases/{BLOCK}"]
STEPS = ["signoff", "count-hold-buffers", "trace", "shiftsim", "holdcheck"]
CHECKS = STEPS[1:]

# a finished tool run, the start it came from and the platform's Liberty
RUN_FILES = {
    RESULTS / "6_final.odb": "routed database\n",
    RESULTS / "6_final.gds": "final layout\n",
    RESULTS / "6_final.v": "module fft_engine (); endmodule\n",
    RESULTS / "3_4_stitched.v": "module fft_engine (); endmodule // stitched\n",
    RESULTS / "scan_stitch" / "chains.json": '{"chains": [{"name": "chain_0", "length": 1, "cells": ["a_reg"]}]}\n',
    RESULTS / "scan_stitch" / "chains.scandef": "VERSION 5.8 ;\n",
    RESULTS / "scan_reorder" / "chains.json": '{"chains": [{"name": "chain_0", "length": 1, "cells": ["b_reg"]}]}\n',
    RESULTS / "scan_reorder" / "chains.scandef": "VERSION 5.8 ;\nSCANCHAINS 1 ;\n",
    LOGS / "4_1_cts.log": "[INFO RSZ-0032] Inserted 120 hold buffers.\n",
    LOGS / "5_1_grt.log": "[INFO RSZ-0032] Inserted 4 hold buffers.\n",
    WORK / "results" / "asap7" / BLOCK / "start" / "1_2_yosys.v": "module fft_engine (); endmodule // yosys\n",
    NLDM / "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib": "library (typical) {}\n",
    NLDM / "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib": "library (slow) {}\n",
    NLDM / "asap7sc7p5t_AO_RVT_FF_nldm_211120.lib": "library (fast) {}\n",
    NLDM / "fakeram7_256x32.lib": "library (fakeram7_256x32) {}\n",
}

# every input of the key, by one file in it
INPUTS = {
    "routed database": RESULTS / "6_final.odb",
    "final layout": RESULTS / "6_final.gds",
    "final netlist": RESULTS / "6_final.v",
    "stitched netlist": RESULTS / "3_4_stitched.v",
    "start netlist": WORK / "results" / "asap7" / BLOCK / "start" / "1_2_yosys.v",
    "reordered chains": RESULTS / "scan_reorder" / "chains.json",
    "reordered SCANDEF": RESULTS / "scan_reorder" / "chains.scandef",
    "clock tree log": LOGS / "4_1_cts.log",
    "global route log": LOGS / "5_1_grt.log",
    "typical Liberty": NLDM / "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib",
    "slow Liberty": NLDM / "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib",
    "fast Liberty": NLDM / "asap7sc7p5t_AO_RVT_FF_nldm_211120.lib",
    "SRAM Liberty": NLDM / "fakeram7_256x32.lib",
    "judge script": Path("flow/judge.py"),
    "sign-off configuration": Path(f"signoff/{BLOCK}.toml"),
    "engine": Path("basilisk/holdcheck.py"),
    "engine wrapper": Path("bin/basilisk"),
    "shift simulation": Path("tests/shiftsim/run_shiftsim.py"),
    "test plan": Path(f"tests/cases/{BLOCK}/plan_{SIZE}.toml"),
    "shift constraints": Path(f"tests/cases/{BLOCK}/constraints/{BLOCK}_shift.sdc"),
}

VERSIONS = {"signoff": "signoff 1.4.2\n", "openroad": "OpenROAD v2.0-17598-g1c4f2a7\n"}

NO_FANOUT_LIMIT = "neither Liberty nor the SDC limits fanout"


def signoff_report() -> dict:
    """A sign-off report with every figure and item that the comparison reads, every check passing."""
    figures = {"hold_slack_shift_SS_ns": 0.004, "hold_slack_shift_FF_ns": 0.002,
               "setup_slack_func_SS_ns": -0.052, "setup_slack_func_FF_ns": 0.024,
               "hold_slack_func_SS_ns": 0.010, "hold_slack_func_FF_ns": 0.009,
               "drc_violations": 0, "router_violations": 0, "cell_area_um2": 5050.0,
               "placed_cells": 48000, "utilisation_pct": 64.8}
    slack = [{"name": f"{kind}/shift/{corner}", "status": "pass", "text": f"{corner} shift hold met"}
             for kind in ("hold", "output_hold") for corner in ("SS", "FF", "TT")]
    electrical = [{"name": f"{kind}/func/{corner}", "status": "pass", "text": "0 pins over; worst u_core/a_reg/QN"}
                  for kind in ("slew", "capacitance") for corner in ("SS", "FF", "TT")]
    checks = {"slack": {"status": "pass", "items": slack},
              "electrical": {"status": "pass", "items": electrical, "notes": [NO_FANOUT_LIMIT]}}
    for name in ("placement", "routing", "drc", "equiv", "crossings"):
        checks[name] = {"status": "pass", "items": []}
    return {"verdict": "pass", "figures": figures, "checks": checks}


def write_signoff(folder: Path, report: dict) -> None:
    """report.json and the functional timer files, as sign-off leaves them."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(report))
    slacks = {"SS": (-0.052, 0.010), "FF": (0.024, 0.009)}
    for corner, (setup, hold) in slacks.items():
        timing = folder / "timing" / "func" / corner
        timing.mkdir(parents=True, exist_ok=True)
        rows = [f"slack\tmax\tsetup\t0\t{setup:.6f}\tu_core/b_reg/D\tu_core/a_reg/QN",
                f"slack\tmin\thold\t0\t{hold:.6f}\tu_core/b_reg/D\tu_core/a_reg/QN", "end"]
        (timing / "sta.tsv").write_text("\n".join(rows) + "\n")


@pytest.fixture
def copy(tmp_path):
    for name in COPIED:
        shutil.copytree(ROOT / name, tmp_path / name, ignore=shutil.ignore_patterns("__pycache__"))
    for path, text in RUN_FILES.items():
        (tmp_path / path).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / path).write_text(text)
    return tmp_path


class Judge:
    """judge.py loaded from a copy, with every process it starts replaced by a stub.

    The stub answers the version queries with fixed text and leaves each
    step's report where the judge looks for it. Sign-off writes report, or
    nothing when it is None.
    """

    def __init__(self, copy: Path, monkeypatch):
        spec = importlib.util.spec_from_file_location("judge_of_copy", copy / "flow" / "judge.py")
        self.module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(self.module)
        assert self.module.ROOT == copy
        monkeypatch.setattr(self.module, "PLATFORM", copy / "platform")
        monkeypatch.setattr(self.module, "subprocess", SimpleNamespace(
            run=self.process, CompletedProcess=subprocess.CompletedProcess, STDOUT=subprocess.STDOUT,
            PIPE=subprocess.PIPE, DEVNULL=subprocess.DEVNULL))
        self.monkeypatch = monkeypatch
        self.copy = copy
        self.versions = dict(VERSIONS)
        self.steps: list[str] = []
        self.run = RUN
        self.report: dict | None = signoff_report()

    def process(self, command, *args, **kwargs):
        command = [str(word) for word in command]
        program = Path(command[0]).name
        if len(command) == 2 and command[1] in ("--version", "-version") and program in self.versions:
            text = self.versions[program]
            if not (kwargs.get("text") or kwargs.get("universal_newlines") or kwargs.get("encoding")):
                text = text.encode()
            return subprocess.CompletedProcess(command, 0, stdout=text, stderr=text[:0])

        if program == "signoff":
            name = "signoff"
        elif command[0] == "bin/basilisk":
            name = command[1]
        elif command[1:2] == ["tests/shiftsim/run_shiftsim.py"]:
            name = "shiftsim"
        else:
            raise AssertionError(f"unexpected process {command}")
        self.steps.append(name)

        # reports that the judge reads back
        out = Path(command[command.index("--out") + 1]) if "--out" in command else None
        if name == "signoff":
            # sign-off empties its folder first
            shutil.rmtree(out, ignore_errors=True)
            out.mkdir(parents=True)
            if self.report is not None:
                write_signoff(out, self.report)
        elif name == "count-hold-buffers":
            out.write_text(json.dumps({"total": 925, "repair_total": 940}))
        elif out is not None:
            out.write_text(f"{name} passed\n")
        if hasattr(kwargs.get("stdout"), "write"):
            kwargs["stdout"].write(f"{name} done\n")
        return subprocess.CompletedProcess(command, 0, stdout="", stderr="")

    def __call__(self, *options: str) -> int:
        self.steps = []
        self.monkeypatch.setattr(sys, "argv", ["judge.py", BLOCK, SIZE, self.run, "--cores", "1", *options])
        return self.module.main()

    def key(self) -> str | None:
        stamp = self.copy / WORK / "judge" / self.run / "judge_key"
        return stamp.read_text() if stamp.exists() else None

    def summary(self) -> Path:
        return self.copy / WORK / "judge" / self.run / "summary.json"


@pytest.fixture
def judge(copy, monkeypatch):
    return Judge(copy, monkeypatch)


def edit(path: Path) -> None:
    """Changes one byte and keeps the file's size and dates.

    A chain report keeps parsing, since the judge reads the run as the
    comparison does and must find its chains."""
    data = path.read_bytes()
    dates = path.stat()
    if path.suffix == ".json":
        assert b'_reg"' in data
        path.write_bytes(data.replace(b'_reg"', b'_rog"', 1))
    else:
        path.write_bytes(data[:-1] + bytes([data[-1] ^ 1]))
    os.utime(path, ns=(dates.st_atime_ns, dates.st_mtime_ns))


def judged_once(judge: Judge, capsys) -> str:
    assert judge() == 0
    assert judge.steps == STEPS
    key = judge.key()
    assert key and key.strip()
    capsys.readouterr()
    return key


def test_a_first_judge_runs_every_step_and_stores_its_key(judge):
    assert judge.key() is None
    assert judge() == 0

    assert judge.steps == STEPS
    assert judge.key().strip()
    summary = json.loads(judge.summary().read_text())
    assert summary["hold_buffers"] == 925 and summary["signoff_verdict"] == "pass"


def test_an_unchanged_run_is_up_to_date(judge, capsys):
    key = judged_once(judge, capsys)
    written = judge.summary().read_bytes()
    dates = judge.summary().stat()

    assert judge() == 0

    assert judge.steps == []
    assert "is up to date" in capsys.readouterr().out
    assert judge.key() == key
    assert judge.summary().read_bytes() == written
    assert judge.summary().stat().st_mtime_ns == dates.st_mtime_ns


@pytest.mark.parametrize("name", sorted(INPUTS))
def test_a_change_of_content_judges_again(judge, capsys, name):
    key = judged_once(judge, capsys)

    edit(judge.copy / INPUTS[name])
    assert judge() == 0

    assert judge.steps == STEPS
    assert "is up to date" not in capsys.readouterr().out
    assert judge.key() != key

    # the new key is stored
    assert judge() == 0
    assert judge.steps == []


@pytest.mark.parametrize("name", sorted(INPUTS))
def test_a_new_date_alone_keeps_the_run_up_to_date(judge, capsys, name):
    key = judged_once(judge, capsys)

    path = judge.copy / INPUTS[name]
    later = path.stat().st_mtime_ns + 3_600 * 10**9
    os.utime(path, ns=(later, later))
    assert judge() == 0

    assert judge.steps == []
    assert "is up to date" in capsys.readouterr().out
    assert judge.key() == key


def test_a_new_file_in_the_chains_folder_judges_again(judge, capsys):
    judged_once(judge, capsys)

    (judge.copy / RESULTS / "scan_reorder" / "chains.rpt").write_text("chain_0 1\n")
    assert judge() == 0

    assert judge.steps == STEPS


def test_without_a_reorder_the_stitched_chains_are_keyed(judge, capsys):
    shutil.rmtree(judge.copy / RESULTS / "scan_reorder")
    judged_once(judge, capsys)

    edit(judge.copy / RESULTS / "scan_stitch" / "chains.json")
    assert judge() == 0

    assert judge.steps == STEPS


@pytest.mark.parametrize("program", sorted(VERSIONS))
def test_a_new_tool_version_judges_again(judge, capsys, program):
    key = judged_once(judge, capsys)

    judge.versions[program] = judge.versions[program].replace("2", "3")
    assert judge() == 0

    assert judge.steps == STEPS
    assert judge.key() != key


def test_force_judges_an_unchanged_run_again(judge, capsys):
    key = judged_once(judge, capsys)

    assert judge("--force") == 0

    assert judge.steps == STEPS
    assert "is up to date" not in capsys.readouterr().out
    assert judge.key() == key


def test_a_missing_summary_judges_again(judge, capsys):
    key = judged_once(judge, capsys)

    judge.summary().unlink()
    assert judge() == 0

    assert judge.steps == STEPS
    assert judge.summary().exists()
    assert judge.key() == key


def test_a_missing_routed_database_stops_with_an_error(judge, capsys):
    judged_once(judge, capsys)

    (judge.copy / RESULTS / "6_final.odb").unlink()
    with pytest.raises(SystemExit) as stop:
        judge()

    assert stop.value.code not in (0, None)
    assert "6_final.odb" in str(stop.value.code)
    assert judge.steps == []


def test_skip_signoff_neither_skips_nor_stores_a_key(judge, capsys):
    # the sign-off folder of an earlier judge run, without its key
    write_signoff(judge.copy / OUT / "signoff", signoff_report())
    for _ in range(2):
        assert judge("--skip-signoff") == 0

        assert judge.steps == CHECKS
        assert "is up to date" not in capsys.readouterr().out
        assert judge.summary().exists()
        assert judge.key() is None


def test_skip_signoff_runs_the_checks_on_a_judged_run(judge, capsys):
    judged_once(judge, capsys)

    assert judge("--skip-signoff") == 0

    assert judge.steps == CHECKS
    assert "is up to date" not in capsys.readouterr().out
