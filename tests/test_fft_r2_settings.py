"""Revision 2 of the FFT block starts from the frozen block's settings, periods and test plans, with a clk_fft period of its own."""

from __future__ import annotations

import dataclasses
import importlib.util
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from basilisk import plan as plans  # noqa: E402

FROZEN = "tests/cases/fft"
REVISION = "tests/cases/fft_r2"

# Files that revision 2 takes from the frozen block by path, as links
TAKEN = ["constraints/periods_reduced.tcl", "constraints/fft_shift_scope.tcl", "flow/size_full.mk",
         "flow/size_reduced.mk", "flow/variant.mk", "plan_full.toml", "plan_reduced.toml"]


def load_run(root: Path):
    spec = importlib.util.spec_from_file_location("run_of_r2", root / "flow" / "run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def differences(root: Path) -> list[str]:
    found = []
    for name in TAKEN:
        revision = root / REVISION / name
        if not revision.is_file():
            found.append(f"{name}: missing")
        elif revision.read_bytes() != (root / FROZEN / name).read_bytes():
            found.append(f"{name}: differs from the frozen block's")
    return found


def plan_figures(path: Path) -> dict:
    figures = dataclasses.asdict(plans.read_plan(str(path)))
    del figures["path"]
    return figures


def make_value(root: Path, config: Path, name: str) -> subprocess.CompletedProcess:
    return subprocess.run(["make", "--no-print-directory", "-f", str(config), f"PROJECT_ROOT={root}",
                           "BLOCK_SIZE=full", "--eval", f"show: ; @echo '$({name})'", "show"],
                          capture_output=True, text=True)


@pytest.fixture
def copy(tmp_path):
    for name in ["flow", FROZEN, REVISION]:
        shutil.copytree(ROOT / name, tmp_path / name, symlinks=True,
                        ignore=shutil.ignore_patterns("__pycache__"))
    return tmp_path


# Files taken by path

def test_revision_2_reads_the_frozen_files():
    assert differences(ROOT) == []


def test_a_plan_of_its_own_that_differs_is_found(copy):
    plan = copy / REVISION / "plan_full.toml"
    text = plan.read_text()
    plan.unlink()
    plan.write_text(text.replace("count = 24", "count = 23"))

    assert differences(copy) == ["plan_full.toml: differs from the frozen block's"]


def test_a_missing_link_is_found(copy):
    (copy / REVISION / "constraints/periods_reduced.tcl").unlink()

    assert differences(copy) == ["constraints/periods_reduced.tcl: missing"]


def periods(path: Path) -> dict[str, int]:
    found = dict(re.findall(r"^set (\w+_period) (\d+)$", path.read_text(), re.M))
    assert sorted(found) == ["adc_period", "fft_period", "host_period", "shift_period"]
    return {name: int(value) for name, value in found.items()}


def test_only_clk_fft_has_a_full_size_period_of_its_own():
    revision = periods(ROOT / REVISION / "constraints/periods_full.tcl")
    frozen = periods(ROOT / FROZEN / "constraints/periods_full.tcl")

    assert {name for name in revision if revision[name] != frozen[name]} == {"fft_period"}


@pytest.mark.parametrize("size", ["full", "reduced"])
def test_the_plans_give_the_frozen_chains_ports_scan_map_and_segments(size):
    revision = plan_figures(ROOT / REVISION / f"plan_{size}.toml")

    assert revision == plan_figures(ROOT / FROZEN / f"plan_{size}.toml")
    assert [segment["name"] for segment in revision["fixed_segments"]] == ["cfg_write_data"]
    assert (revision["count"], revision["max_length"]) == {"full": (24, 260), "reduced": (4, 160)}[size]


# Halo for the core's size

def test_the_halo_that_run_py_reads_is_the_one_make_uses():
    config = ROOT / REVISION / "flow/config.mk"
    written = re.search(r"^export MACRO_PLACE_HALO\s*=\s*(\S+)\s+(\S+)", config.read_text(), re.M)
    revision = make_value(ROOT, config, "MACRO_PLACE_HALO")
    frozen = make_value(ROOT, ROOT / FROZEN / "flow/config.mk", "MACRO_PLACE_HALO")

    assert revision.returncode == 0, revision.stderr
    assert revision.stdout.split() == list(written.groups()) == frozen.stdout.split() == ["6", "4"]


def test_make_stops_when_the_frozen_halo_differs(copy):
    frozen = copy / FROZEN / "flow/config.mk"
    frozen.write_text(frozen.read_text().replace("MACRO_PLACE_HALO = 6 4", "MACRO_PLACE_HALO = 8 4"))

    result = make_value(copy, copy / REVISION / "flow/config.mk", "MACRO_PLACE_HALO")

    assert result.returncode != 0
    assert "MACRO_PLACE_HALO is 6 4, the first revision's is 8 4" in result.stderr


def test_the_revision_keeps_its_own_rtl_and_constraints():
    config = ROOT / REVISION / "flow/config.mk"
    for name, expected in [("SDC_FILE", "fft_r2.sdc"), ("SHIFT_SDC", "fft_r2_shift.sdc"),
                           ("FUNC_SDC", "fft_r2_func.sdc")]:
        result = make_value(ROOT, config, name)
        assert result.stdout.strip() == str(ROOT / REVISION / "constraints" / expected)
    files = make_value(ROOT, config, "VERILOG_FILES").stdout.split()
    assert str(ROOT / REVISION / "rtl/fft_host_status.sv") in files
    assert str(ROOT / FROZEN / "rtl/fft_core.sv") not in files


# Keys of flow/run.py

@pytest.mark.parametrize("size", ["full", "reduced"])
def test_run_py_keys_every_input_of_the_revision(size):
    run = load_run(ROOT)
    run.Flow("fft_r2", size, 1)

    inputs = [ROOT / path.format(block="fft_r2", size=size)
              for stage in run.STAGE_INPUTS.values() for path in stage]
    inputs += [ROOT / path.format(block="fft_r2") for path in run.BLOCK_VARIANT_INPUTS]
    inputs += [ROOT / path.format(block="fft_r2", size=size) for path in run.STITCH_BLOCK_INPUTS["basilisk"]]
    assert all(path.exists() for path in inputs), [str(path) for path in inputs if not path.exists()]
    run.digest_paths(inputs)

    settings = ROOT / run.SIZE_SETTINGS.format(block="fft_r2", size=size)
    assert run.named_files(settings) == run.named_files(ROOT / run.SIZE_SETTINGS.format(block="fft", size=size))
