"""CI's check that the stitch hook dropped exactly when the block's settings name a released chain plan."""

from __future__ import annotations

import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
import ci_flow  # noqa: E402

COUNTS = {"in_place": 10, "moved_on_chain": 1, "moved_to_chain": 2, "added": 3, "removed": 4,
          "renamed": 5}


def results(tmp_path: Path, stage: str, report: bool) -> Path:
    scan = tmp_path / "scan_stitch"
    scan.mkdir()
    (scan / "plan.json").write_text(json.dumps({"format": "basilisk-chain-plan", "stage": stage}))
    if report:
        (scan / "drop.json").write_text(json.dumps({"format": "basilisk-drop", "counts": COUNTS}))
    return tmp_path


def test_a_drop_prints_the_reports_counts(tmp_path, capsys):
    ci_flow.check_drop(results(tmp_path, "drop", True), dropped=True)
    assert ("[ci_flow] ok drop: in_place 10, moved_on_chain 1, moved_to_chain 2, added 3, "
            "removed 4, renamed 5") in capsys.readouterr().out


def test_a_stitch_passes_silently(tmp_path, capsys):
    ci_flow.check_drop(results(tmp_path, "stitch", False), dropped=False)
    assert capsys.readouterr().out == ""


# stage of the chain plan, drop report present, settings name a released plan
MISMATCHES = {
    "stitched although named": ("stitch", False, True),
    "report left without a drop plan": ("stitch", True, True),
    "drop plan without a report": ("drop", False, True),
    "dropped although not named": ("drop", True, False),
    "stray report": ("stitch", True, False),
}


@pytest.mark.parametrize("case", sorted(MISMATCHES))
def test_a_mismatch_fails(tmp_path, capsys, case):
    stage, report, dropped = MISMATCHES[case]
    with pytest.raises(SystemExit) as stop:
        ci_flow.check_drop(results(tmp_path, stage, report), dropped=dropped)
    assert stop.value.code == 1
    assert "[ci_flow] FAIL drop:" in capsys.readouterr().out


def test_a_missing_chain_plan_fails(tmp_path):
    (tmp_path / "scan_stitch").mkdir()
    with pytest.raises(FileNotFoundError):
        ci_flow.check_drop(tmp_path, dropped=True)
