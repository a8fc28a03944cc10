"""Stitch outputs on every good case: chain report, SCANDEF, text report,
change list and the inputs left as they were."""

import pytest

from catalog import GOOD_CASES, GOOD_IDS
from checks import check_change_list_form, check_report, check_scandef, check_text_report
from support import error_lines


@pytest.fixture(params=GOOD_CASES, ids=GOOD_IDS)
def stitched(request, work):
    case, plan = request.param
    return work.stitch(case, plan)


def test_stitch_succeeds(stitched):
    stitched.require_success()


def test_stitch_leaves_its_inputs_alone(stitched):
    stitched.require_success()
    changed = [path for path, digest in stitched.inputs_before.items()
               if stitched.inputs_after[path] != digest]
    assert not changed, f"stitch wrote to its inputs: {changed}"


def test_chain_report(work, stitched):
    check_report(stitched, work.dump(stitched.database))


def test_netlist_digest(work, stitched):
    netlist = work.dump(stitched.database)
    assert stitched.report["netlist_digest"] in netlist.digest_candidates(), (
        "netlist_digest is not the SHA-256 of the sorted 'instance master' lines "
        "followed by the sorted 'instance/pin net' lines of the input database")


def test_scandef(work, stitched):
    check_scandef(stitched, work.dump(stitched.database))


def test_text_report(stitched):
    check_text_report(stitched)


def test_change_list_form(work, stitched):
    check_change_list_form(stitched, work.dump(stitched.database))


@pytest.mark.parametrize("case", ["mixed_edges", "inverted_clock", "clock_gate", "balance"])
def test_dry_run_writes_nothing(work, case):
    plan = "plan.toml"
    result = work.stitch(case, plan, dry_run=True)
    assert result.run.returncode == 0, result.run.describe()
    assert not result.out.exists(), f"--dry-run created {result.out}"
    assert error_lines(result.run.stdout), "--dry-run printed no summary of its own"
    assert result.inputs_before == result.inputs_after


def test_dry_run_still_checks_the_plan(work):
    result = work.stitch("balance", "over_max.toml", dry_run=True)
    assert result.run.returncode == 2, result.run.describe()
    assert not result.out.exists()
