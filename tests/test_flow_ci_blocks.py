"""CI's reduced blocks: where each one stops, what its checks read, and how make orders them."""

from __future__ import annotations

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
import ci_flow  # noqa: E402


def test_every_ci_block_has_its_blockage_count():
    for block in ("fft", "fft_r2", "fec"):
        assert ci_flow.blockage_count(block) >= 0


def test_a_block_without_a_blockage_count_stops(capsys):
    with pytest.raises(SystemExit) as stop:
        ci_flow.blockage_count("other")
    assert stop.value.code == 1
    assert "[ci_flow] FAIL other:" in capsys.readouterr().out


def chain_folders(results: Path, *names: str) -> Path:
    for name in names:
        (results / name).mkdir(parents=True)
        (results / name / "chains.json").write_text("{}")
    return results


def test_the_stitch_checkpoint_reads_the_stitch_outputs_even_after_a_reorder(tmp_path):
    results = chain_folders(tmp_path, "scan_stitch", "scan_reorder")
    assert ci_flow.scan_folder(results, "stitch_resize") == results / "scan_stitch"
    assert ci_flow.scan_folder(results, "cts") == results / "scan_reorder"
    assert ci_flow.scan_folder(results, "final") == results / "scan_reorder"


def test_without_a_reorder_the_stitch_outputs_are_read(tmp_path):
    results = chain_folders(tmp_path, "scan_stitch")
    assert ci_flow.scan_folder(results, "final") == results / "scan_stitch"


def test_every_checkpoint_is_a_stage_of_the_runner():
    import run
    stages = {name: product for name, _, product in run.VARIANT_STAGES}
    for stage, (database, netlist) in ci_flow.CHECKPOINTS.items():
        assert stage in stages
        assert database.endswith(".odb") and netlist.endswith(".v")
    assert sorted(ci_flow.RESULT_NAMES) == sorted(ci_flow.CHECKPOINTS)


def test_a_failing_step_stops_the_run(capsys):
    ci_flow.step("true", ["true"])
    with pytest.raises(SystemExit) as stop:
        ci_flow.step("false", ["false"])
    assert stop.value.code == 1
    assert "[ci_flow] FAIL false (exit 1" in capsys.readouterr().out


def make_lines(*arguments: str) -> list[str]:
    done = subprocess.run(["make", "-n", "-j1", "-C", str(ROOT), *arguments],
                          capture_output=True, text=True, check=True)
    return done.stdout.splitlines()


def has_words(line: str, words: tuple[str, ...]) -> bool:
    """Every word is a word of the line, or the end of a path in it."""
    fields = line.split()
    return all(any(field == word or field.endswith("/" + word) for field in fields) for word in words)


def position(lines: list[str], *words: str) -> int:
    found = [index for index, line in enumerate(lines) if has_words(line, words)]
    assert len(found) == 1, f"{words} on lines {found} of {lines}"
    return found[0]


# Each target alone, so that an order that only the list of ci-flow gives is not taken for a prerequisite
@pytest.mark.parametrize("target, words", [
    ("ci-fft-r2", ("ci_flow.py", "fft_r2", "--through", "cts")),
    ("faults", ("tests/faults/run.py",)),
    ("ci-fft", ("ci_flow.py", "fft")),
])
def test_a_target_that_reads_the_fft_tree_waits_for_it(target, words):
    lines = make_lines(target, "CORES=5")
    assert position(lines, *words) > position(lines, "run.py", "fft", "reduced", "tool", "--through", "cts")


def test_the_faults_wait_for_the_fec_block_too():
    lines = make_lines("faults", "CORES=5")
    assert position(lines, "tests/faults/run.py") > position(lines, "ci_flow.py", "fec", "--through", "cts")


def test_revision_2_starts_beside_the_released_run():
    lines = make_lines("ci-fft-r2", "CORES=5")
    assert position(lines, "ci_flow.py", "fft_r2") > position(lines, "run.py", "fft_r2", "reduced", "start")


def test_the_fec_block_and_the_tests_wait_for_nothing():
    for target in ("ci-fec", "unit", "blackbox"):
        assert not any("run.py" in line for line in make_lines(target))


@pytest.mark.parametrize("cores, tree, route", [(5, "3", "4"), (12, "10", "11"), (2, "1", "1"),
                                                (1, "1", "1")])
def test_the_fft_block_gets_the_cores_that_the_others_leave(cores, tree, route):
    lines = make_lines("ci-flow", f"CORES={cores}")
    assert lines[position(lines, "run.py", "fft", "reduced", "tool")].split()[-1] == tree
    assert lines[position(lines, "ci_flow.py", "fft")].split()[-1] == route
    for block in ("fft_r2", "fec"):
        assert lines[position(lines, "ci_flow.py", block)].split()[-1] == "1"


def test_only_a_plan_with_dont_touch_cells_gets_the_connection_check(tmp_path):
    assert ci_flow.has_dont_touch(ROOT / "tests" / "cases" / "fft" / "plan_reduced.toml")
    assert ci_flow.has_dont_touch(ROOT / "tests" / "cases" / "fft_r2" / "plan_reduced.toml")
    assert not ci_flow.has_dont_touch(ROOT / "tests" / "cases" / "fec" / "plan_reduced.toml")
    broken = tmp_path / "plan.toml"
    broken.write_text("[[dont_touch]\n")
    with pytest.raises(Exception):
        ci_flow.has_dont_touch(broken)
