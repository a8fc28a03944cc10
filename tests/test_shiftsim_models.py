"""Cell models of the shift bench: Yosys models from the kit Liberty, with our latch and gate fixes."""

from __future__ import annotations

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "cases" / "unit" / "checks"))
sys.path.insert(0, str(HERE / "shiftsim"))
import checks_support as support  # noqa: E402
import run_shiftsim  # noqa: E402


def test_models_pass_their_bench(tmp_path):
    support.require("verilator")
    support.require("yosys")
    passed, output = run_shiftsim.check_models(tmp_path)
    assert passed, output
    models = (tmp_path / "cells.v").read_text()
    # every latch output is delayed, nothing else is
    assert models.count("assign #1 ") == models.count("always @*") // 2 > 0
    assert "module ICGx1_ASAP7_75t_R" in (tmp_path / "clock_gates.v").read_text()


def test_bench_catches_undelayed_latches(tmp_path):
    # Yosys' own latch models let a flop see the new value of a latch that opens on its edge
    support.require("verilator")
    passed, _ = run_shiftsim.check_models(tmp_path / "fixed")
    assert passed
    raw = tmp_path / "fixed" / "cells_yosys.v"
    sources = [run_shiftsim.HERE / "model_bench.sv", raw, tmp_path / "fixed" / "clock_gates.v",
               *run_shiftsim.OWN_MODELS]
    output = run_shiftsim.verilate("model_bench", sources, tmp_path, 4, 600, 1)
    assert "MODELS FAIL SDFH takes the old value of a DHL that opens on its edge" in output, output
