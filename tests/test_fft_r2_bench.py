"""Revision 2's testbench connects every port of its design and keeps every check of the first revision's."""

from __future__ import annotations

import difflib
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
ENGINE = ROOT / "tests/cases/fft_r2/rtl/fft_engine.sv"
BENCH = ROOT / "tests/cases/fft_r2/bench/fft_r2_tb.sv"
FIRST_BENCH = ROOT / "tests/cases/fft/bench/fft_tb.sv"


def design_ports(text: str) -> set[str]:
    header = text[text.index("module fft_engine"):text.index(");")]
    return set(re.findall(r"^\s*(?:input|output)\s+logic\s+(?:\[[^\]]*\]\s+)?(\w+)", header, re.M))


def connected_ports(text: str) -> set[str]:
    start = text.index("`FFT_DUT dut (")
    return set(re.findall(r"^\s*\.(\w+)\s*\(", text[start:text.index(");", start)], re.M))


def unconnected(engine: str, bench: str) -> list[str]:
    return sorted(design_ports(engine) - connected_ports(bench))


def lost_lines(first: str, revision: str) -> list[str]:
    """Lines of the first revision's bench that revision 2's drops or changes, apart from its title and names."""

    def body(text: str) -> list[str]:
        text = text[text.index("`timescale"):]
        return text.replace("module fft_r2_tb;", "module fft_tb;").replace('"fft_r2_tb: ', '"fft_tb: ').splitlines()

    old, new = body(first), body(revision)
    lost = []
    for tag, old_start, old_end, _, _ in difflib.SequenceMatcher(None, old, new, autojunk=False).get_opcodes():
        if tag in ("delete", "replace"):
            lost += old[old_start:old_end]
    return lost


def test_every_port_is_connected():
    engine = ENGINE.read_text()
    assert "status" in design_ports(engine)
    assert unconnected(engine, BENCH.read_text()) == []


def test_first_bench_leaves_status_open():
    assert unconnected(ENGINE.read_text(), FIRST_BENCH.read_text()) == ["status"]


def test_first_checks_are_kept():
    assert lost_lines(FIRST_BENCH.read_text(), BENCH.read_text()) == []


def test_dropped_check_is_found():
    check = '    if (scan_out !== \'0) fail("scan_out is not tied low");'
    revision = BENCH.read_text()
    assert revision.count(check + "\n") == 1
    assert lost_lines(FIRST_BENCH.read_text(), revision.replace(check + "\n", "")) == [check]
