"""Revision 2 of the FFT block names revision 1's released chains for the stitch hook's drop."""

from __future__ import annotations

import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "flow"))

import run  # noqa: E402
from basilisk.drop import read_rename_map  # noqa: E402
from basilisk.model import BasiliskError  # noqa: E402

CONFIG = ROOT / "tests" / "cases" / "fft_r2" / "flow" / "config.mk"
NOTE = ROOT / "tests" / "cases" / "fft_r2" / "doc" / "fft_r2_change.rst"


def settings(block: str, size: str, variant: str = "tool") -> dict[str, str]:
    """The drop's settings as flow/run.py has make give them to the stitch hook."""
    return run.Flow(block, size, 1).released_settings(variant, {"STITCH": "basilisk"})


@pytest.mark.parametrize("size", ["full", "reduced"])
def test_the_settings_name_revision_1s_tool_run_of_the_same_size(size):
    released = ROOT / "build" / f"fft_{size}" / "results" / "asap7" / "fft" / "tool"
    assert settings("fft_r2", size) == {
        "RELEASED_CHAIN_PLAN": str(released / "scan_reorder" / "plan.json"),
        "RELEASED_DB": str(released / "4_1_reorder_input.odb"),
        "RELEASED_TEST_PLAN": str(ROOT / "tests" / "cases" / "fft" / f"plan_{size}.toml"),
        "RENAME_MAP": str(ROOT / "tests" / "cases" / "fft_r2" / f"rename_{size}.map")}


def test_the_start_and_the_first_revision_see_none():
    empty = dict.fromkeys(run.RELEASED_SETTINGS, "")
    assert settings("fft_r2", "reduced", variant="start") == empty
    assert settings("fft", "reduced") == empty


def test_the_frozen_configuration_names_no_released_file():
    # the start of revision 2 was frozen with its config.mk, which the drop leaves alone
    assert "RELEASED" not in CONFIG.read_text() and "drop.mk" not in CONFIG.read_text()


def map_names(path: Path) -> tuple[set[str], set[str]]:
    released, new = set(), set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            old, renamed = line.split()
            released.add(old)
            new.add(renamed)
    return released, new


def note_counts() -> dict[str, dict[str, str]]:
    """The change note's generated count table, as figures by row and column heading."""
    lines = NOTE.read_text().splitlines()
    section = lines[lines.index(".. flop changes begin"):lines.index(".. flop changes end")]
    borders = [index for index, line in enumerate(section) if re.fullmatch(r"=+( +=+)+", line)]
    for top, middle, bottom in zip(borders[::3], borders[1::3], borders[2::3]):
        spans = [match.span() for match in re.finditer(r"=+", section[top])]
        spans[-1] = (spans[-1][0], None)
        heading = [section[top + 1][start:end].strip() for start, end in spans]
        if heading[0] == "Count":
            rows = [[line[start:end].strip() for start, end in spans] for line in section[middle + 1:bottom]]
            return {row[0]: dict(zip(heading[1:], row[1:])) for row in rows}
    raise AssertionError(f"no count table between the flop change markers of {NOTE}")


# The gather register has 32 flops at full size and none at the reduced size,
# which has one lane
GATHERED = {"reduced": 0, "full": 32}


@pytest.mark.parametrize("size", sorted(GATHERED))
def test_each_map_is_one_to_one_with_the_change_notes_renames(size):
    path = ROOT / "tests" / "cases" / "fft_r2" / f"rename_{size}.map"
    released, new = map_names(path)
    mapping = read_rename_map(str(path), released, new)
    counts = note_counts()
    column = f"{size.capitalize()} r2"
    assert mapping.renames == int(counts["Renamed"][column].replace(",", ""))
    # the reset agents' ten flops, the gather register and the position and lane counters
    assert sum(name.startswith(("u_adc_reset.", "u_host_reset.")) for name in mapping.pairs) == 10
    assert sum(".held\\[" in name for name in mapping.pairs) == GATHERED[size]
    assert sum(name.startswith(("u_core.position\\[", "u_core.lane\\[")) for name in mapping.pairs) == \
        int(counts["Renamed in the position and lane arrays"][column].replace(",", ""))
    assert all(name.startswith(("u_adc_reset.", "u_host_reset.", "u_core.position\\[", "u_core.lane\\[",
                                "u_core.g_gather\\["))
               for name in mapping.pairs)


def test_a_map_that_renames_two_flops_to_one_name_is_refused(tmp_path):
    path = tmp_path / "twice.map"
    path.write_text("u_adc_reset.request$_DFF_P_ u_adc_agent.request$_DFF_P_\n"
                    "u_host_reset.request$_DFF_P_ u_adc_agent.request$_DFF_P_\n")
    released, new = map_names(path)
    with pytest.raises(BasiliskError, match="u_adc_agent.request"):
        read_rename_map(str(path), released, new)
