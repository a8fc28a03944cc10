"""Shared inputs of the extraction unit tests: the kit's Liberty and small netlists."""

import functools
import os
from pathlib import Path

from basilisk import liberty, plan, verilog

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = Path(FLOW_HOME) / "platforms/asap7/lib/NLDM"
LEF_DIR = Path(FLOW_HOME) / "platforms/asap7/lef"
LIBERTY = [str(LIB_DIR / name) for name in (
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "fakeram7_256x32.lib")]
CASES = Path(__file__).parent


@functools.cache
def masters():
    return liberty.read_liberty(LIBERTY)


def case_text(name: str) -> str:
    return (CASES / name).read_text()


def netlist(name: str, replace: dict[str, str] | None = None):
    """A case netlist, with optional text replacements that must each apply."""
    text = case_text(name)
    for old, new in (replace or {}).items():
        assert old in text, f"{old!r} is not in {name}"
        text = text.replace(old, new)
    return verilog.parse_verilog(text, masters(), path=name)


def test_plan(tmp_path: Path, name: str, replace: dict[str, str] | None = None, extra: str = ""):
    text = case_text(name)
    for old, new in (replace or {}).items():
        assert old in text, f"{old!r} is not in {name}"
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text + extra)
    return plan.read_plan(str(path))
