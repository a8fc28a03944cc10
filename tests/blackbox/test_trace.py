"""basilisk trace on replayed databases, and on inputs that must fail it."""

import re
import shutil

import pytest

from catalog import GOOD_CASES, GOOD_IDS
from checks import cells_of


@pytest.mark.parametrize("case,plan", GOOD_CASES, ids=GOOD_IDS)
def test_trace_passes_on_the_replayed_database(work, case, plan):
    stitched, replayed = work.stitched_database(case, plan)
    result, out = work.trace(replayed.database, stitched.out / "chains.scandef",
                             stitched.out / "chains.json", stitched.plan, name=f"trace-{case}")
    assert result.returncode == 0, result.describe()
    assert out.is_file() and out.read_text().strip(), "trace wrote no report"


def swap_in_scandef(text: str, first: str, second: str) -> str:
    pattern = re.compile(rf"^(\s*)({re.escape(first)}|{re.escape(second)})(\s*\()", re.MULTILINE)
    swapped, count = pattern.subn(lambda match: match.group(1) + (second if match.group(2) == first
                                                                 else first) + match.group(3), text)
    assert count == 2, f"expected one line each for {first} and {second}, changed {count}"
    return swapped


@pytest.mark.parametrize("case", ["mixed_edges", "balance"])
def test_trace_fails_on_swapped_cells(work, tmp_path, case):
    stitched, replayed = work.stitched_database(case)
    chain = max(stitched.report["chains"], key=lambda chain: chain["length"])
    first, second = [cell["instance"] for cell in cells_of(chain)[:2]]
    scandef = tmp_path / "chains.scandef"
    scandef.write_text(swap_in_scandef((stitched.out / "chains.scandef").read_text(), first, second))
    chains = tmp_path / "chains.json"
    shutil.copyfile(stitched.out / "chains.json", chains)

    result, _out = work.trace(replayed.database, scandef, chains, stitched.plan,
                              name=f"trace-swapped-{case}")
    assert result.returncode == 1, f"trace did not fail on a SCANDEF with {first} and {second} swapped\n" \
                                   f"{result.describe()}"


def test_trace_fails_before_replay(work):
    stitched = work.stitch("balance").require_success()
    result, _out = work.trace(stitched.database, stitched.out / "chains.scandef",
                              stitched.out / "chains.json", stitched.plan, name="trace-unstitched")
    assert result.returncode == 1, f"trace passed a database with no chains in it\n{result.describe()}"
