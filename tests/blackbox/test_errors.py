"""The specification's error cases: exit code 2, one message naming the
object at fault, and no output folder."""

import pytest

from catalog import BAD_IDS, BAD_INPUTS
from support import BASILISK, CASES, assert_bad_input, run

@pytest.mark.parametrize("case,plan,sdc,names", BAD_INPUTS, ids=BAD_IDS)
def test_bad_input(work, case, plan, sdc, names):
    assert_bad_input(work.stitch(case, plan, sdc), *names)


def test_missing_plan_file(work, tmp_path):
    database = work.database("balance")
    plan = tmp_path / "no_such_plan.toml"
    out = tmp_path / "out"
    result = run([BASILISK, "stitch", "--db", database, "--plan", plan, *work.liberty_args(),
                  "--sdc", CASES / "balance" / "shift.sdc", "--out", out])
    assert result.returncode == 2, result.describe()
    assert "no_such_plan.toml" in result.stderr
    assert not out.exists()
