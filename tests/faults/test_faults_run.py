import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import draw  # noqa: E402
import mutate  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CATCHES = "python3 -c 'import lib; assert lib.add(2, 3) == 5'"


def row(id, line, original, mutated, check, status="drawn", operator="delete-line"):
    return mutate.Row(id=id, group="engine", file="lib.py", line=line, operator=operator,
                      original=original, mutated=mutated, check=check, status=status)


def small_repository(tmp_path, rows, padded=False):
    if padded:
        rows = rows + [
            mutate.Row(id=f"F{k:02d}", group=group, file="lib.py", line=2, operator="delete-line",
                       original="    total = a + b", mutated="    pass", check=CATCHES, status="drawn")
            for k, group in enumerate(("engine", "engine", "flow"), start=len(rows) + 1)]
    repository = tmp_path / "repository"
    repository.mkdir()
    subprocess.run(["git", "init", "-q"], cwd=repository, check=True)
    (repository / "lib.py").write_text("def add(a, b):\n    total = a + b\n    return total\n")
    table = tmp_path / "table.tsv"
    mutate.write_table(table, rows)
    return repository, table


def run(repository, table, tmp_path, *extra):
    result = subprocess.run(
        [sys.executable, str(HERE / "run.py"), "--root", str(repository), "--table", str(table),
         "--work", str(tmp_path / "work"), "--jobs", "4", *extra],
        capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def test_a_caught_fault_passes(tmp_path):
    repository, table = small_repository(tmp_path, [
        row("F01", 2, "    total = a + b", "    pass", CATCHES),
    ], padded=True)
    code, out = run(repository, table, tmp_path)
    assert code == 0, out
    assert "F01  caught" in out
    assert out.strip().splitlines()[-1] == "4 passed, 0 failed"


def test_a_table_below_the_minimum_fails(tmp_path):
    repository, table = small_repository(tmp_path, [
        row("F01", 2, "    total = a + b", "    pass", CATCHES),
    ])
    code, out = run(repository, table, tmp_path)
    assert code == 1
    assert "table  FAILED, 1 live rows" in out


@pytest.mark.parametrize("group, passes", [("fec-constraints", True), ("flow", True),
                                           ("constraints", True), ("engine", False)])
def test_the_minimum_needs_a_row_in_constraints_or_flow_settings(tmp_path, group, passes):
    rows = [mutate.Row(id=f"F{k:02d}", group=name, file="lib.py", line=2, operator="delete-line",
                       original="    total = a + b", mutated="    pass", check=CATCHES, status="drawn")
            for k, name in enumerate(("engine", "engine", group), start=1)]
    repository, table = small_repository(tmp_path, rows)
    code, out = run(repository, table, tmp_path)
    assert (code == 0) == passes, out
    assert ("table  FAILED, 3 live rows, 0 of them in constraints or flow settings" in out) != passes


def test_a_check_that_always_passes_fails_the_run(tmp_path):
    repository, table = small_repository(tmp_path, [
        row("F01", 2, "    total = a + b", "    pass", "true"),
    ])
    code, out = run(repository, table, tmp_path)
    assert code == 1
    assert "F01  FAILED, not caught" in out
    assert out.strip().splitlines()[-1] == "0 passed, 2 failed"


def test_a_check_that_always_fails_proves_nothing(tmp_path):
    repository, table = small_repository(tmp_path, [
        row("F01", 2, "    total = a + b", "    pass", "false"),
    ])
    code, out = run(repository, table, tmp_path)
    assert code == 1
    assert "FAILS unfaulted" in out
    assert "fails on the unfaulted copy too" in out


def test_equivalent_fault_and_line_gone(tmp_path):
    repository, table = small_repository(tmp_path, [
        row("F01", 2, "    total = a + b", "    total = b + a", "true",
            status="equivalent: addition commutes", operator="swap-name"),
        row("F02", 3, "    return sum", "    pass", CATCHES),
    ], padded=True)
    code, out = run(repository, table, tmp_path, "--record")
    assert code == 1
    assert "F01  not caught, marked equivalent" in out
    assert "F02  FAILED, line gone" in out
    statuses = {r.id: r.status for r in mutate.read_table(table)}
    assert statuses == {"F01": "equivalent: addition commutes", "F02": "line gone",
                        "F03": "caught", "F04": "caught", "F05": "caught"}

    # a retired row is listed but no longer run
    code, out = run(repository, table, tmp_path)
    assert code == 0, out
    assert "F02  retired (line gone)" in out


def test_a_moved_line_is_found_by_its_text(tmp_path):
    repository, table = small_repository(tmp_path, [
        row("F01", 1, "    total = a + b", "    pass", CATCHES),
    ], padded=True)
    code, out = run(repository, table, tmp_path, "--record")
    assert code == 0, out
    assert "moved to line 2" in out
    assert mutate.read_table(table)[0].status == "caught"


def test_a_fault_that_does_not_build_fails(tmp_path):
    repository, table = small_repository(tmp_path, [
        row("F01", 1, "def add(a, b):", "def add(a, b)", CATCHES),
    ])
    code, out = run(repository, table, tmp_path)
    assert code == 1
    assert "FAILED, not built" in out


def test_the_draw_is_seeded_and_only_adds():
    first = draw.top_up([], ROOT, 11)
    second = draw.top_up([], ROOT, 11)
    assert [(r.file, r.line, r.operator, r.mutated) for r in first] == \
           [(r.file, r.line, r.operator, r.mutated) for r in second]
    quotas = {group: quota for group, (quota, _) in draw.GROUPS.items()}
    count = len(first)
    assert count == sum(quotas.values()) == 24
    assert {r.group for r in first} == set(quotas)
    for r in first:
        text = (ROOT / r.file).read_text()
        assert text.split("\n")[r.line - 1] == r.original
        assert mutate.builds(r.file, mutate.replace_line(text, r.line, r.mutated))
        scope = draw.scope_lines(r.group, r.file, text)
        assert scope is None or r.line in scope

    first[0].status = "equivalent: shown by hand"
    before = [(r.id, r.line) for r in first]
    added = draw.top_up(first, ROOT, 11)
    assert len(added) == 1 and added[0].group == first[0].group and added[0].id == f"F{count + 1:02d}"
    assert [(r.id, r.line) for r in first[:count]] == before
    assert (added[0].file, added[0].line) not in {(r.file, r.line) for r in first[:count]}


def test_a_scope_keeps_to_its_functions_and_fails_on_a_missing_one(monkeypatch):
    text = "LIMIT = 3\n\n\ndef kept(a):\n    return a < LIMIT\n\n\ndef other(a):\n    return a > 1\n"
    monkeypatch.setitem(draw.SCOPES, "narrow", {"lib.py": ("LIMIT", "kept")})
    monkeypatch.setitem(draw.SCOPES, "wide", {"other.py": ("other",)})
    assert draw.scope_lines("narrow", "lib.py", text) == {1, 4, 5}
    assert draw.scope_lines("narrow", "other.py", text) is None
    # a scope holds for its own group only
    assert draw.scope_lines("wide", "lib.py", text) is None
    assert draw.scope_lines("wide", "other.py", text) == {8, 9}

    monkeypatch.setitem(draw.SCOPES, "narrow", {"lib.py": ("kept", "renamed")})
    with pytest.raises(SystemExit, match="defines no renamed"):
        draw.scope_lines("narrow", "lib.py", text)
