"""Proof of the shift mode's false paths into the scan flops' D pins.

With scan enable at 1, the next state of every scan flop of the kit must not
depend on D. Checked on the Liberty function of every SDFH and SDFL cell, at
every corner the flow loads, for every value of the other inputs.
"""

import itertools
import os
from pathlib import Path

from basilisk.liberty import evaluate, parse_function, parse_liberty_file, variables

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


def scan_cells(library):
    for cell in library.groups:
        if cell.name == "cell" and cell.args and cell.args[0].startswith(("SDFH", "SDFL")):
            yield cell


def next_state_of(cell):
    for group in cell.groups:
        if group.name == "ff":
            return parse_function(group.attributes["next_state"])
    raise AssertionError(f"{cell.args[0]} has no ff group")


def test_scan_enable_at_one_makes_d_irrelevant():
    checked = 0
    for corner in ("SS", "FF"):
        library = parse_liberty_file(str(LIB_DIR / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"))
        for cell in scan_cells(library):
            tree = next_state_of(cell)
            others = sorted(variables(tree) - {"D", "SE"})
            assert "SI" in others, cell.args[0]
            for values in itertools.product((0, 1), repeat=len(others)):
                point = dict(zip(others, values), SE=1)
                assert evaluate(tree, dict(point, D=0)) == evaluate(tree, dict(point, D=1)), cell.args[0]
            checked += 1
    assert checked == 16


def test_scan_enable_at_zero_keeps_d():
    library = parse_liberty_file(str(LIB_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"))
    for cell in scan_cells(library):
        tree = next_state_of(cell)
        for si in (0, 1):
            assert evaluate(tree, {"D": 0, "SE": 0, "SI": si}) != evaluate(tree, {"D": 1, "SE": 0, "SI": si})
