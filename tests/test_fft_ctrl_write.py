"""CTRL writes against the sample stream in both FFT revisions' testbenches, at the full size."""

from __future__ import annotations

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BENCHES = {
    "fft": ROOT / "tests/cases/fft/bench/run.sh",
    "fft_r2": ROOT / "tests/cases/fft_r2/bench/run.sh",
}
TESTS = ("ctrl_between", "ctrl_paused", "ctrl_streaming")
LOG_TAIL = 40


@pytest.fixture(scope="module")
def work_dirs(tmp_path_factory):
    # One build folder for each revision, so that its three tests build the bench once
    return {block: tmp_path_factory.mktemp(f"{block}_full") for block in BENCHES}


@pytest.mark.parametrize("block", sorted(BENCHES))
@pytest.mark.parametrize("test", TESTS)
def test_ctrl_write(block, test, work_dirs):
    # The full size, because only with two or more lanes can a write reach part of a sample
    result = subprocess.run(
        ["bash", str(BENCHES[block]), "full", test],
        cwd=ROOT, env=dict(os.environ, FFT_WORK_DIR=str(work_dirs[block])),
        stdin=subprocess.DEVNULL, capture_output=True, text=True, timeout=1200)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and "BENCH PASS" in lines and not any(
        line.startswith("BENCH FAIL") for line in lines)
    tail = "\n".join((result.stdout + result.stderr).splitlines()[-LOG_TAIL:])
    assert passed, f"{block} bench, test {test}: no BENCH PASS (status {result.returncode})\n{tail}"
