"""Change lists replayed in a plain OpenROAD session."""

import re

import pytest

from catalog import GOOD_CASES, GOOD_IDS
from checks import check_replayed
from reference import reference_stitch


@pytest.mark.parametrize("case,plan", GOOD_CASES, ids=GOOD_IDS)
def test_replay_builds_the_reported_chains(work, case, plan):
    stitched, replayed = work.stitched_database(case, plan)
    check_replayed(stitched, replayed)


@pytest.mark.parametrize("case,plan", GOOD_CASES, ids=GOOD_IDS)
def test_second_replay_is_refused(work, case, plan):
    stitched, replayed = work.stitched_database(case, plan)
    second = work.replay(replayed.database, stitched.out / "changes.tcl", write=False,
                         name=f"replay-again-{case}")
    assert second.status != 0, "a second replay of the same change list was accepted"
    assert second.after.text == second.before.text, "the refused replay changed the database"
    assert "begin" in second.message, \
        f"the message does not give the failing change (begin, whose digest no longer holds): " \
        f"{second.message!r}"


def with_bad_line(changes: str, folder):
    """The change list with a disconnect that cannot hold put in ahead of commit, and its line number."""
    lines = changes.splitlines()
    commit = max(index for index, line in enumerate(lines) if line.strip().startswith("basilisk::commit"))
    lines.insert(commit, "basilisk::disconnect -inst fa0_reg -pin D -net no_such_net_xyz")
    path = folder / "changes_bad.tcl"
    path.write_text("\n".join(lines) + "\n")
    return path, commit + 1


# fa0_reg/D is on din[0] in both the mixed-edge and the inverted-clock case
SOURCES = ["tool", "hand"]


def change_source(work, source):
    if source == "tool":
        stitched = work.stitch("mixed_edges").require_success()
    else:
        stitched = reference_stitch(work)[0]
    return stitched.database, stitched.changes


@pytest.mark.parametrize("source", SOURCES)
def test_failing_change_edits_nothing(work, tmp_path, source):
    database, changes = change_source(work, source)
    path, line = with_bad_line(changes, tmp_path)
    replayed = work.replay(database, path, write=False, name=f"replay-bad-line-{source}")
    assert replayed.status != 0, "a change list with a false expectation was accepted"
    assert replayed.after.text == replayed.before.text, \
        "changes ahead of the failing line were applied"
    assert "no_such_net_xyz" in replayed.message, f"message does not give the change: {replayed.message!r}"
    assert "din[0]" in replayed.message, f"message does not say what was found: {replayed.message!r}"
    assert re.search(rf"(?<!\d){line}(?!\d)", replayed.message), \
        f"message does not give line {line}: {replayed.message!r}"


@pytest.mark.parametrize("source", SOURCES)
def test_replay_dry_run_edits_nothing(work, tmp_path, source):
    database, changes = change_source(work, source)
    path = tmp_path / "changes.tcl"
    path.write_text(changes)
    replayed = work.replay(database, path, dry_run=True, write=False, name=f"replay-dry-run-{source}")
    assert replayed.status == 0, f"dry run of a good change list failed: {replayed.message}"
    assert replayed.after.text == replayed.before.text, "replay -dry_run changed the database"


@pytest.mark.parametrize("source", SOURCES)
def test_replay_dry_run_refuses_a_false_expectation(work, tmp_path, source):
    database, changes = change_source(work, source)
    path, _line = with_bad_line(changes, tmp_path)
    replayed = work.replay(database, path, dry_run=True, write=False, name=f"replay-dry-run-bad-{source}")
    assert replayed.status != 0, "replay -dry_run accepted a disconnect from a net the pin is not on"
    assert replayed.after.text == replayed.before.text
