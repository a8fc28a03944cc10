"""Kept undo logs and basilisk::take_back in a plain openroad session."""

from __future__ import annotations

import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

from test_changes_replay import good_list, instances, pins  # noqa: E402

# Removed by the good list, and given an orientation and status that the
# placer would not have left, so that a take-back that ignores them shows
UNUSUAL = {"spare": ("MX", "LOCKED"), "tie_so": ("MY", "FIRM")}


@pytest.fixture(scope="module")
def design(tmp_path_factory):
    workdir = tmp_path_factory.mktemp("take_back")
    db = support.build_db(support.CASES / "chain3.v", "chain3", workdir)
    setup = "".join(f"set inst [[ord::get_db_block] findInst {name}]\n"
                    f"$inst setOrient {orient}\n$inst setPlacementStatus {status}\n"
                    for name, (orient, status) in UNUSUAL.items())
    marked = workdir / "marked.odb"
    before = workdir / "before.dump"
    result = support.run_openroad(support.DUMP_TCL + f"read_db {db}\n{setup}write_db {marked}\n"
                                  f"dump_block {before}\n", workdir)
    assert result.returncode == 0 and marked.exists(), result.stdout + result.stderr
    lines = support.read_dump(before)
    x, y = (int(value) / 1000 for value in instances(lines)["r1"][1].split())
    return {"dir": workdir, "db": marked, "before": lines, "r1": f"{x:.3f} {y:.3f}",
            "digest": support.digest_from_dump(lines)}


def small_list(digest: str) -> str:
    """A list that applies to any chain3 database with the given digest."""
    return (f"basilisk::begin -design chain3 -stage stitch -netlist_digest {digest} -plan_digest 0123\n"
            "basilisk::add_net -net bsk_extra\n"
            "basilisk::commit\n")


class Session:
    """One openroad session that runs Tcl steps in order, each caught and logged."""

    def __init__(self, design: dict, name: str):
        self.workdir = design["dir"] / name
        self.workdir.mkdir()
        self.lines = [support.DUMP_TCL, f"read_db {design['db']}", f"source {support.LIBRARY}"]
        self.steps: list[str] = []
        self.dumps: list[str] = []
        self.files = 0

    def write_list(self, text: str) -> Path:
        self.files += 1
        path = self.workdir / f"changes_{self.files}.tcl"
        path.write_text(text)
        return path

    def step(self, name: str, command: str):
        self.steps.append(name)
        self.lines.append(f"set status [catch {{{command}}} message]\n"
                          f"puts \"STEP {name} $status [join [split $message \\n] {{ }}]\"")

    def digest(self, name: str):
        self.step(name, "basilisk::netlist_digest [ord::get_db_block]")

    def list_for_now(self) -> Path:
        """A small list written by the session for the netlist as it stands at this step."""
        self.files += 1
        path = self.workdir / f"changes_{self.files}.tcl"
        self.lines.append(f"set channel [open {path} w]\n"
                          f"puts -nonewline $channel [string map [list DIGEST "
                          f"[basilisk::netlist_digest [ord::get_db_block]]] {{{small_list('DIGEST')}}}]\n"
                          "close $channel")
        return path

    def dump(self, name: str):
        self.dumps.append(name)
        self.lines.append(f"dump_block {self.workdir / (name + '.dump')}")

    def run(self) -> "Outcome":
        result = support.run_openroad("\n".join(self.lines) + "\n", self.workdir)
        answers = {}
        for line in result.stdout.splitlines():
            match = re.match(r"STEP (\S+) (\d+) ?(.*)$", line)
            if match:
                answers[match.group(1)] = (int(match.group(2)), match.group(3))
        missing = [name for name in self.steps if name not in answers]
        assert not missing, f"steps {missing} did not run\n{result.stdout}\n{result.stderr}"
        dumps = {name: support.read_dump(self.workdir / f"{name}.dump") for name in self.dumps}
        return Outcome(answers, dumps)


class Outcome:
    def __init__(self, answers: dict, dumps: dict):
        self.answers = answers
        self.dumps = dumps

    def ok(self, name: str) -> str:
        status, message = self.answers[name]
        assert status == 0, f"{name} failed: {message}"
        return message

    def refused(self, name: str) -> str:
        status, message = self.answers[name]
        assert status == 1, f"{name} was accepted: {message}"
        return message


def nets(dump: list[str]) -> set[str]:
    return {support.tcl_list(line)[1] for line in dump if line.startswith("net ")}


def check_restored(design: dict, dump: list[str]):
    before = design["before"]
    cells = instances(dump)
    for name, (orient, status) in UNUSUAL.items():
        assert name in cells, f"{name} was not brought back"
        master, location, placed, orientation = cells[name]
        assert [master, location] == instances(before)[name][:2], f"{name}: {cells[name]}"
        assert (orientation, placed) == (orient, status), \
            f"{name} came back {orientation} {placed}, was {orient} {status}"
    assert "bsk_lockup_0_0" not in cells, "the added lockup is still there"
    assert cells["q_buf"][0] == "BUFx2_ASAP7_75t_R", "q_buf keeps the swapped master"
    assert cells["r1"] == instances(before)["r1"], "r1 did not go back to its place"
    assert pins(dump) == pins(before), "some pin is not back on its net"
    assert dump == before
    assert support.digest_from_dump(dump) == design["digest"]


def test_take_back_restores_the_database(design):
    session = Session(design, "restore")
    session.step("replay", f"basilisk::replay {session.write_list(good_list(design))} -keep_undo")
    session.dump("applied")
    session.step("take_back", "basilisk::take_back")
    session.dump("taken_back")
    session.digest("digest")
    outcome = session.run()
    outcome.ok("replay")
    outcome.ok("take_back")

    applied = outcome.dumps["applied"]
    assert "spare" not in instances(applied) and "bsk_lockup_0_0" in instances(applied), \
        "the kept replay did not apply the list"
    check_restored(design, outcome.dumps["taken_back"])
    assert outcome.ok("digest") == design["digest"]


def test_list_applies_again_after_take_back(design):
    # the begin line checks the digest, so a second pass needs a clean take-back
    session = Session(design, "again")
    changes = session.write_list(good_list(design))
    for attempt in range(3):
        session.step(f"replay_{attempt}", f"basilisk::replay {changes} -keep_undo")
        session.step(f"take_back_{attempt}", "basilisk::take_back")
    session.dump("end")
    outcome = session.run()
    for attempt in range(3):
        outcome.ok(f"replay_{attempt}")
        outcome.ok(f"take_back_{attempt}")
    check_restored(design, outcome.dumps["end"])


def test_replay_is_refused_while_a_kept_list_stands(design):
    # The second list matches the edited database, so only the kept log can stop it
    session = Session(design, "refused")
    session.step("replay", f"basilisk::replay {session.write_list(good_list(design))} -keep_undo")
    second = session.list_for_now()
    session.dump("applied")
    session.step("second", f"basilisk::replay {second}")
    session.step("second_kept", f"basilisk::replay {second} -keep_undo")
    session.dump("after_refusal")
    session.step("take_back", "basilisk::take_back")
    session.dump("taken_back")
    session.step("third", f"basilisk::replay {session.write_list(small_list(design['digest']))}")
    session.dump("third")
    outcome = session.run()
    outcome.ok("replay")
    for name in ("second", "second_kept"):
        message = outcome.refused(name)
        assert "taken back" in message or "take_back" in message, \
            f"the refusal does not say that a kept list stands: {message!r}"
    assert outcome.dumps["after_refusal"] == outcome.dumps["applied"], "a refused replay changed the database"
    outcome.ok("take_back")
    check_restored(design, outcome.dumps["taken_back"])
    outcome.ok("third")
    assert "bsk_extra" in nets(outcome.dumps["third"]), "a replay after the take-back did not apply"


def test_dry_run_is_refused_while_a_kept_list_stands(design):
    session = Session(design, "refused_dry")
    session.step("replay", f"basilisk::replay {session.write_list(good_list(design))} -keep_undo")
    session.step("dry", f"basilisk::replay {session.list_for_now()} -dry_run")
    outcome = session.run()
    outcome.ok("replay")
    outcome.refused("dry")


def test_take_back_with_nothing_kept_is_an_error(design):
    session = Session(design, "nothing")
    session.step("take_back", "basilisk::take_back")
    session.dump("after")
    outcome = session.run()
    message = outcome.refused("take_back")
    assert "take_back" in message, f"the message does not name take_back: {message!r}"
    assert outcome.dumps["after"] == design["before"]


def test_second_take_back_is_an_error(design):
    session = Session(design, "twice")
    session.step("replay", f"basilisk::replay {session.write_list(good_list(design))} -keep_undo")
    session.step("first", "basilisk::take_back")
    session.step("second", "basilisk::take_back")
    session.dump("after")
    outcome = session.run()
    outcome.ok("replay")
    outcome.ok("first")
    outcome.refused("second")
    check_restored(design, outcome.dumps["after"])


def test_plain_replay_keeps_nothing(design):
    session = Session(design, "plain")
    session.step("replay", f"basilisk::replay {session.write_list(good_list(design))}")
    following = session.list_for_now()
    session.dump("applied")
    session.step("take_back", "basilisk::take_back")
    session.dump("after_take_back")
    session.step("next", f"basilisk::replay {following}")
    session.dump("next")
    outcome = session.run()
    outcome.ok("replay")
    outcome.refused("take_back")
    assert outcome.dumps["after_take_back"] == outcome.dumps["applied"], \
        "take_back undid a list that was replayed without -keep_undo"
    outcome.ok("next")
    assert "bsk_extra" in nets(outcome.dumps["next"])


def test_failed_replay_keeps_nothing(design):
    session = Session(design, "failed")
    stale = good_list(design, "00" * 32)
    session.step("replay", f"basilisk::replay {session.write_list(stale)} -keep_undo")
    session.step("take_back", "basilisk::take_back")
    session.step("next", f"basilisk::replay {session.write_list(good_list(design))} -keep_undo")
    session.step("take_back_next", "basilisk::take_back")
    session.dump("after")
    outcome = session.run()
    assert "netlist digest" in outcome.refused("replay")
    outcome.refused("take_back")
    outcome.ok("next")
    outcome.ok("take_back_next")
    check_restored(design, outcome.dumps["after"])


def test_sourcing_the_library_again_keeps_the_log(design):
    session = Session(design, "sourced_again")
    session.step("replay", f"basilisk::replay {session.write_list(good_list(design))} -keep_undo")
    session.step("source", f"source {support.LIBRARY}")
    session.step("take_back", "basilisk::take_back")
    session.dump("after")
    outcome = session.run()
    outcome.ok("replay")
    outcome.ok("source")
    outcome.ok("take_back")
    check_restored(design, outcome.dumps["after"])
