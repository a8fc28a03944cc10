import shutil
import textwrap
from pathlib import Path

import pytest

from basilisk.model import BasiliskError
from basilisk.timing import TimerProcesses, run_requests

ROOT = Path(__file__).resolve().parent.parent

pytestmark = pytest.mark.skipif(shutil.which("openroad") is None, reason="needs openroad on PATH")

# Stands in for a corner: the first answer doubles a value, each follow-up adds one,
# and both give the process id, so that a test can tell which process answered
SCRIPT = textwrap.dedent(f"""\
    import os
    import sys
    sys.path.insert(0, {str(ROOT)!r})
    from basilisk.model import BasiliskError
    from basilisk.timing import corner_main

    def work(request, steps):
        steps.mark("doubling")
        if request.get("refuse"):
            raise BasiliskError("refused")
        return {{"status": "ok", "value": 2 * request["value"], "pid": os.getpid()}}

    def follow(request, steps):
        if request.get("crash"):
            os._exit(7)
        steps.mark("adding")
        return {{"status": "ok", "value": request["value"] + 1, "pid": os.getpid()}}

    sys.exit(corner_main(sys.argv[1:], work, follow))
""")


@pytest.fixture
def script(tmp_path):
    path = tmp_path / "corner.py"
    path.write_text(SCRIPT)
    return path


def step_names(answer):
    return [name for name, _ in answer["steps"]]


def test_kept_process_answers_a_follow_up_itself(tmp_path, script):
    with TimerProcesses(str(tmp_path), str(script)) as timers:
        first = timers.start({"a": {"value": 3}, "b": {"value": 5}}, keep=("a",))
        process = timers.processes["a"][0]
        assert process.poll() is None, "the kept process ended after its first answer"
        assert timers.processes["b"][0].wait(timeout=60) == 0
        later = timers.follow({"a again": ("a", {"value": 10})})
        timers.close()
        assert process.returncode == 0
    assert first["a"]["value"] == 6 and first["b"]["value"] == 10
    assert later["a again"]["value"] == 11
    assert later["a again"]["pid"] == first["a"]["pid"]
    assert step_names(first["a"]) == ["start-up", "doubling", "answer"]
    assert step_names(first["b"]) == ["start-up", "doubling", "answer and exit"]
    assert step_names(later["a again"]) == ["adding", "answer"]
    assert all(seconds >= 0 for _, seconds in first["a"]["steps"] + later["a again"]["steps"])


def test_follow_up_to_a_process_that_was_not_kept_fails(tmp_path, script):
    with TimerProcesses(str(tmp_path), str(script)) as timers:
        timers.start({"a": {"value": 1}})
        with pytest.raises(RuntimeError, match="the a timer process was not kept open"):
            timers.follow({"a again": ("a", {"value": 1})})


def test_kept_process_that_dies_on_a_follow_up_is_named(tmp_path, script):
    with TimerProcesses(str(tmp_path), str(script)) as timers:
        timers.start({"slow": {"value": 1}}, keep=("slow",))
        with pytest.raises(RuntimeError, match="the slow timer process ended with status 7 and no answer"):
            timers.follow({"slow again": ("slow", {"value": 1, "crash": True})})


def test_refused_request_is_bad_input(tmp_path, script):
    with pytest.raises(BasiliskError, match="fast timing: refused"):
        run_requests({"fast": {"value": 1, "refuse": True}}, str(tmp_path), str(script))


def test_no_process_outlives_an_error(tmp_path, script):
    with pytest.raises(ValueError):
        with TimerProcesses(str(tmp_path), str(script)) as timers:
            timers.start({"a": {"value": 1}}, keep=("a",))
            process = timers.processes["a"][0]
            raise ValueError("stop")
    assert process.poll() is not None


def test_stale_answer_is_never_read(tmp_path, script):
    (tmp_path / "a.result.json").write_text('{"status": "ok", "value": 99}')
    answers = run_requests({"a": {"value": 4}}, str(tmp_path), str(script))
    assert answers["a"]["value"] == 8
