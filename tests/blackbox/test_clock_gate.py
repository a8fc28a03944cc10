"""Clock gates: a tied SE goes to test mode, anything else stops the tool."""

import re

from checks import cells_of
from support import assert_bad_input


def test_tied_se_moves_to_test_mode(work):
    stitched, replayed = work.stitched_database("clock_gate")
    [gate] = stitched.report["clock_gates"]
    assert gate["instance"] == "gate_icg"
    assert gate["pin"] == "SE"
    assert gate["now"] == "test_mode"
    assert "0" in str(gate["was"]), f"'was' does not record the constant: {gate['was']!r}"

    assert replayed.before.net_of("gate_icg", "SE") == "gate_se"
    assert replayed.after.net_of("gate_icg", "SE") == replayed.after.ports["test_mode"][1]
    assert re.search(r"^\s*basilisk::connect\s+-inst\s+\{?gate_icg\}?\s+-pin\s+SE\b",
                     stitched.changes, re.MULTILINE), "no recorded change connects gate_icg/SE"


def test_gated_cells_keep_their_class(work):
    stitched = work.stitch("clock_gate").require_success()
    [chain] = stitched.report["chains"]
    assert chain["classes"] == ["clk_a:rise"]
    assert len(cells_of(chain)) == 5
    assert all(element["kind"] == "cell" for element in chain["elements"]), "a lockup on a one-class chain"


def test_gate_driven_by_logic_is_refused(work):
    assert_bad_input(work.stitch("clock_gate_logic"), "gate_icg", "gate_se_and")


def test_dont_touch_gate_is_refused(work):
    assert_bad_input(work.stitch("clock_gate", "dont_touch_gate.toml"), "gate_icg")
