"""Liberty proofs behind the SDC's cuts at the scan flops' D and SI pins."""

import functools
import itertools
import os
from pathlib import Path

from basilisk.liberty import evaluate, parse_function, parse_liberty_file, variables

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CORNERS = ("SS", "FF")

# SDFH and SDFL at four drive strengths, at each corner
SCAN_CELLS_PER_CORNER = 8


@functools.cache
def library(corner):
    return parse_liberty_file(str(LIB_DIR / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"))


def scan_cells(library):
    for cell in library.groups:
        if cell.name == "cell" and cell.args and cell.args[0].startswith(("SDFH", "SDFL")):
            yield cell


def ff_group(cell):
    groups = cell.children("ff")
    assert len(groups) == 1, f"{cell.args[0]} has {len(groups)} ff groups"
    return groups[0]


def next_state_of(cell):
    return parse_function(ff_group(cell).attributes["next_state"])


def ignores(tree, pin, fixed):
    """True if the function never changes with pin, whatever the inputs not in fixed hold."""
    others = sorted(variables(tree) - {pin} - set(fixed))
    for values in itertools.product((0, 1), repeat=len(others)):
        point = dict(zip(others, values), **fixed)
        if evaluate(tree, dict(point, **{pin: 0})) != evaluate(tree, dict(point, **{pin: 1})):
            return False
    return True


def test_scan_enable_at_one_makes_d_irrelevant():
    checked = 0
    for corner in CORNERS:
        for cell in scan_cells(library(corner)):
            tree = next_state_of(cell)
            assert {"D", "SI", "SE"} <= variables(tree), cell.args[0]
            assert ignores(tree, "D", {"SE": 1}), f"{cell.args[0]} at {corner}"
            checked += 1
    assert checked == SCAN_CELLS_PER_CORNER * len(CORNERS)


def test_scan_enable_at_zero_keeps_d():
    for cell in scan_cells(library("SS")):
        tree = next_state_of(cell)
        for si in (0, 1):
            assert evaluate(tree, {"D": 0, "SE": 0, "SI": si}) != evaluate(tree, {"D": 1, "SE": 0, "SI": si})


def test_scan_enable_at_zero_makes_si_irrelevant():
    checked = 0
    for corner in CORNERS:
        for cell in scan_cells(library(corner)):
            tree = next_state_of(cell)
            assert {"D", "SI", "SE"} <= variables(tree), cell.args[0]
            assert ignores(tree, "SI", {"SE": 0}), f"{cell.args[0]} at {corner}"
            # and SI does matter in shift, or the check above proves nothing
            assert not ignores(tree, "SI", {"SE": 1}), f"{cell.args[0]} at {corner}"
            checked += 1
    assert checked == SCAN_CELLS_PER_CORNER * len(CORNERS)


def test_scan_cells_are_clocked_on_clk():
    checked = 0
    for corner in CORNERS:
        for cell in scan_cells(library(corner)):
            name = cell.args[0]
            clocks = [pin.args[0] for pin in cell.children("pin")
                      if pin.attributes.get("clock") == "true"]
            assert clocks == ["CLK"], f"{name} at {corner} has clock pins {clocks}"
            clocked_on = parse_function(ff_group(cell).attributes["clocked_on"])
            rising = ("var", "CLK")
            assert clocked_on == (rising if name.startswith("SDFH") else ("not", rising)), (
                f"{name} at {corner} is clocked on {ff_group(cell).attributes['clocked_on']!r}")
            checked += 1
    assert checked == SCAN_CELLS_PER_CORNER * len(CORNERS)
