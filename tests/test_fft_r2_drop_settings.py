"""Revision 2 of the FFT block names revision 1's released chains for the stitch hook's drop."""

from __future__ import annotations

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from basilisk.drop import read_rename_map  # noqa: E402
from basilisk.model import BasiliskError  # noqa: E402

CONFIG = ROOT / "tests" / "cases" / "fft_r2" / "flow" / "config.mk"


def make_value(name: str, size: str, config: Path = CONFIG) -> str:
    result = subprocess.run(["make", "--no-print-directory", "-f", str(config), f"PROJECT_ROOT={ROOT}",
                             f"BLOCK_SIZE={size}", "--eval", f"show: ; @echo '$({name})'", "show"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


@pytest.mark.parametrize("size", ["full", "reduced"])
def test_the_settings_name_revision_1s_tool_run_of_the_same_size(size):
    run = ROOT / "build" / f"fft_{size}" / "results" / "asap7" / "fft" / "tool"
    assert make_value("RELEASED_CHAIN_PLAN", size) == str(run / "scan_reorder" / "plan.json")
    assert make_value("RELEASED_DB", size) == str(run / "4_1_reorder_input.odb")
    assert make_value("RELEASED_TEST_PLAN", size) == str(ROOT / "tests" / "cases" / "fft" / f"plan_{size}.toml")
    assert make_value("RENAME_MAP", size) == str(ROOT / "tests" / "cases" / "fft_r2" / f"rename_{size}.map")


def test_the_first_revision_names_no_released_chains():
    config = ROOT / "tests" / "cases" / "fft" / "flow" / "config.mk"
    for name in ("RELEASED_CHAIN_PLAN", "RELEASED_DB", "RELEASED_TEST_PLAN", "RENAME_MAP"):
        assert make_value(name, "reduced", config) == ""


def map_names(path: Path) -> tuple[set[str], set[str]]:
    released, new = set(), set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            old, renamed = line.split()
            released.add(old)
            new.add(renamed)
    return released, new


def test_the_reduced_map_is_one_to_one_with_44_renames():
    path = ROOT / "tests" / "cases" / "fft_r2" / "rename_reduced.map"
    released, new = map_names(path)
    mapping = read_rename_map(str(path), released, new)
    assert mapping.renames == 44
    # the reset agents' ten flops and the position and lane counters, nothing else
    assert sum(name.startswith(("u_adc_reset.", "u_host_reset.")) for name in mapping.pairs) == 10
    assert all(name.startswith(("u_adc_reset.", "u_host_reset.", "u_core.position\\[", "u_core.lane\\["))
               for name in mapping.pairs)


def test_a_map_that_renames_two_flops_to_one_name_is_refused(tmp_path):
    path = tmp_path / "twice.map"
    path.write_text("u_adc_reset.request$_DFF_P_ u_adc_agent.request$_DFF_P_\n"
                    "u_host_reset.request$_DFF_P_ u_adc_agent.request$_DFF_P_\n")
    released, new = map_names(path)
    with pytest.raises(BasiliskError, match="u_adc_agent.request"):
        read_rename_map(str(path), released, new)
