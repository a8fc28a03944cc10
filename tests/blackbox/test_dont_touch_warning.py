"""The stitch's warning on dont-touch scan cells left off the chains, and its not stitched line."""

import re

from support import BASILISK, CASES, run

RUN_CASE = "dont_touch_run"

# The hand-stitched run as the database spells it, in the natural order of the names
RUN = [f"run_q\\[{bit}\\]_reg" for bit in range(1, 13)]

WARNING_TEXT = "not stitched, because"


def expected_warning(cells: list[str]) -> str:
    if len(cells) == 1:
        return ("basilisk: warning: 1 dont-touch scan cell is not stitched, because its hand-stitched run "
                f"starts at a tied or unconnected SI pin: {cells[0]}")
    more = f" and {len(cells) - 5} more" if len(cells) > 5 else ""
    return (f"basilisk: warning: {len(cells)} dont-touch scan cells are not stitched, because their "
            f"hand-stitched run starts at a tied or unconnected SI pin: {', '.join(cells[:5])}{more}")


def warnings_of(stderr: str) -> list[str]:
    return [line.strip() for line in stderr.splitlines()
            if line.startswith("basilisk: warning:") and WARNING_TEXT in line]


def not_stitched_line(stdout: str) -> str:
    lines = [line.strip() for line in stdout.splitlines() if re.match(r"\s*not stitched\s", line)]
    assert len(lines) == 1, f"the summary has {len(lines)} not stitched lines:\n{stdout}"
    return re.sub(r"\s+", " ", lines[0])


def check_warned(result, cells: list[str], unstitched: int):
    assert result.returncode == 0, f"the warning changed the exit code\n{result.describe()}"
    assert warnings_of(result.stderr) == [expected_warning(cells)], result.describe()
    assert not_stitched_line(result.stdout) == \
        f"not stitched {unstitched} ({len(cells)} dont-touch, see the warning)", result.stdout


def check_quiet(result, unstitched: int):
    assert result.returncode == 0, result.describe()
    assert warnings_of(result.stderr) == [], result.describe()
    assert not_stitched_line(result.stdout) == f"not stitched {unstitched}", result.stdout


def dont_touch_entries(report: dict) -> list[str]:
    return [entry["instance"] for entry in report["unstitched"] if entry["reason"] == "dont-touch, not stitched"]


def test_a_run_of_twelve_names_the_first_five_in_natural_order(work):
    stitched = work.stitch(RUN_CASE).require_success()
    check_warned(stitched.run, RUN, 13)
    assert sorted(dont_touch_entries(stitched.report)) == sorted(RUN)


def test_a_run_of_five_names_them_all(work):
    stitched = work.stitch(RUN_CASE, "five.toml").require_success()
    check_warned(stitched.run, RUN[:5], 6)


def test_a_single_cell_reads_in_the_singular(work):
    stitched = work.stitch("dont_touch").require_success()
    check_warned(stitched.run, ["keep_alone_reg"], 1)

    stitched = work.stitch("balance", "dont_touch_unstitched.toml").require_success()
    check_warned(stitched.run, ["b6_reg"], 1)


def test_no_such_cell_no_warning(work):
    check_quiet(work.stitch(RUN_CASE, "free.toml").require_success().run, 1)
    check_quiet(work.stitch("balance").require_success().run, 0)
    check_quiet(work.stitch("async_flop", "exclude.toml").require_success().run, 1)


def test_the_databases_own_flag_warns_as_well(work, tmp_path):
    database = work.edit_database(work.database(RUN_CASE), """
foreach inst [$block getInsts] {
  if {[string match "run_q*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
""", name="flag-run")
    out = tmp_path / "out"
    result = run([BASILISK, "stitch", "--db", database, "--plan", CASES / RUN_CASE / "free.toml",
                  *work.liberty_args(), "--sdc", CASES / RUN_CASE / "shift.sdc", "--out", out])
    check_warned(result, RUN, 13)
