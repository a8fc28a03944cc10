"""A stitch of the inverted-clock case written by hand, for the checks, the replay and the trace."""

import json

import pytest

from checks import check_change_list_form, check_replayed, check_report, check_scandef
from reference import CASE, ORDER, PLAN, scandef, write_reference
from support import StitchResult, shift_cycles, trace_chain


def test_checks_accept_the_reference(reference):
    stitched, netlist = reference
    check_report(stitched, netlist)
    check_scandef(stitched, netlist)
    check_change_list_form(stitched, netlist)


def test_checks_refuse_a_report_with_a_wrong_edge(reference, tmp_path):
    stitched, netlist = reference
    report = json.loads((stitched.out / "chains.json").read_text())
    report["chains"][0]["elements"][2]["edge"] = "rise"
    (tmp_path / "chains.json").write_text(json.dumps(report))
    for name in ("chains.scandef", "chains.txt", "changes.tcl", "plan.json"):
        (tmp_path / name).write_text((stitched.out / name).read_text())
    broken = StitchResult(CASE, PLAN, stitched.sdc, stitched.database, tmp_path, stitched.run, {}, {})
    with pytest.raises(AssertionError):
        check_report(broken, netlist)


def test_checks_refuse_a_scandef_in_another_order(reference, tmp_path):
    stitched, netlist = reference
    swapped = list(ORDER)
    swapped[5], swapped[6] = swapped[6], swapped[5]
    for name in ("chains.json", "chains.txt", "changes.tcl", "plan.json"):
        (tmp_path / name).write_text((stitched.out / name).read_text())
    (tmp_path / "chains.scandef").write_text(scandef(swapped))
    broken = StitchResult(CASE, PLAN, stitched.sdc, stitched.database, tmp_path, stitched.run, {}, {})
    with pytest.raises(AssertionError, match="SCANDEF order"):
        check_scandef(broken, netlist)


def test_library_replays_the_reference(work, reference):
    stitched, _netlist = reference
    replayed = work.replay(stitched.database, stitched.out / "changes.tcl", name="replay-reference")
    assert replayed.status == 0, f"replay of the hand-written change list failed: {replayed.message}"
    check_replayed(stitched, replayed)
    traced = trace_chain(replayed.after, "scan_in[0]", {"scan_out[0]"})
    assert shift_cycles(replayed.after, traced) == 6


def test_library_refuses_the_reference_twice(work, reference):
    stitched, _netlist = reference
    replayed = work.replay(stitched.database, stitched.out / "changes.tcl", name="replay-reference")
    assert replayed.status == 0, replayed.message
    again = work.replay(replayed.database, stitched.out / "changes.tcl", write=False,
                        name="replay-reference-again")
    assert again.status != 0
    assert again.after.text == again.before.text


def test_trace_passes_the_reference(work, reference):
    stitched, _netlist = reference
    replayed = work.replay(stitched.database, stitched.out / "changes.tcl", name="replay-reference")
    assert replayed.status == 0, replayed.message
    result, _out = work.trace(replayed.database, stitched.out / "chains.scandef",
                              stitched.out / "chains.json", PLAN, name="trace-reference")
    assert result.returncode == 0, result.describe()


def test_trace_fails_the_reference_with_a_dll(work, reference, tmp_path):
    # the same chain with a DLL on clk_a_n, reported as such: one cycle too many
    stitched, netlist = reference
    folder = write_reference(tmp_path / "dll", netlist, latch="DLLx1_ASAP7_75t_R")
    replayed = work.replay(stitched.database, folder / "changes.tcl", name="replay-reference-dll")
    assert replayed.status == 0, replayed.message
    traced = trace_chain(replayed.after, "scan_in[0]", {"scan_out[0]"})
    assert shift_cycles(replayed.after, traced) == 7
    wrong = StitchResult(CASE, PLAN, stitched.sdc, stitched.database, folder, stitched.run, {}, {})
    with pytest.raises(AssertionError, match="shift cycles"):
        check_replayed(wrong, replayed)
    result, _out = work.trace(replayed.database, folder / "chains.scandef", folder / "chains.json",
                              PLAN, name="trace-reference-dll")
    assert result.returncode == 1, result.describe()


def test_trace_fails_the_reference_with_swapped_cells(work, reference, tmp_path):
    stitched, _netlist = reference
    replayed = work.replay(stitched.database, stitched.out / "changes.tcl", name="replay-reference")
    assert replayed.status == 0, replayed.message
    swapped = list(ORDER)
    swapped[0], swapped[1] = swapped[1], swapped[0]
    scandef_path = tmp_path / "chains.scandef"
    scandef_path.write_text(scandef(swapped))
    result, _out = work.trace(replayed.database, scandef_path, stitched.out / "chains.json", PLAN,
                              name="trace-reference-swapped")
    assert result.returncode == 1, result.describe()


def test_trace_fails_the_reference_before_replay(work, reference):
    stitched, _netlist = reference
    result, _out = work.trace(stitched.database, stitched.out / "chains.scandef",
                              stitched.out / "chains.json", PLAN, name="trace-reference-unstitched")
    assert result.returncode == 1, result.describe()
