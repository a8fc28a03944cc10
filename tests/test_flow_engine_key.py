"""The tool flow's engine key: the modules that stitch imports, and what their digest follows."""

from __future__ import annotations

import ast
import shutil
import signal
import sys
import textwrap
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
import run  # noqa: E402

CHECKS = ["basilisk/trace.py", "basilisk/holdcheck.py", "basilisk/holdbuf.py"]


def basilisk_imports(nodes) -> set[str]:
    paths = set()
    for node in nodes:
        absolute = isinstance(node, ast.ImportFrom) and node.level == 0
        if absolute and node.module == "basilisk":
            paths.update(f"basilisk/{alias.name}.py" for alias in node.names)
        elif absolute and node.module.startswith("basilisk."):
            paths.add(node.module.replace(".", "/") + ".py")
        elif isinstance(node, ast.Import):
            paths.update(alias.name.replace(".", "/") + ".py" for alias in node.names
                         if alias.name.startswith("basilisk."))
    return paths


def stitch_imports() -> tuple[set[str], set[str]]:
    tree = ast.parse((ROOT / "basilisk" / "stitch.py").read_text())
    top = basilisk_imports(tree.body)
    inner = set()
    for node in ast.walk(tree):
        if isinstance(node, (ast.FunctionDef, ast.AsyncFunctionDef)):
            inner |= basilisk_imports(ast.walk(node))
    return top, inner


# Real repository

def test_closure_holds_every_module_that_stitch_imports():
    top, inner = stitch_imports()
    closure = run.engine_modules(run.ENGINE_ENTRIES)

    # Both kinds must be present, or the test would not tell them apart
    assert top and inner - top, (top, inner)
    for path in top | inner:
        assert (ROOT / path).is_file(), f"stitch.py imports {path}, which the test cannot find"

    assert not top - set(closure), sorted(top - set(closure))
    assert not inner - set(closure), sorted(inner - set(closure))


def test_closure_holds_the_entries_and_outputs_and_order():
    closure = run.engine_modules(run.ENGINE_ENTRIES)

    assert closure == sorted(closure)
    assert len(closure) == len(set(closure))
    for path in run.ENGINE_ENTRIES + ["basilisk/outputs.py", "basilisk/order.py"]:
        assert path in closure
    for path in closure:
        assert path.startswith("basilisk/") and (ROOT / path).is_file(), path


def test_closure_leaves_out_the_checks():
    closure = run.engine_modules(run.ENGINE_ENTRIES)

    for path in CHECKS:
        assert (ROOT / path).is_file(), path
        assert path not in closure


# Made-up package

@pytest.fixture
def package(tmp_path, monkeypatch):
    monkeypatch.setattr(run, "ROOT", tmp_path)

    def write(modules: dict[str, str]) -> None:
        for name, text in modules.items():
            path = tmp_path / name
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(textwrap.dedent(text))

    return write


def test_imports_inside_functions_are_followed_to_the_end(package):
    package({
        "basilisk/a.py": """
            def first():
                from basilisk.b import second
                return second()
        """,
        "basilisk/b.py": """
            def second():
                import basilisk.c
                return basilisk.c.third
        """,
        "basilisk/c.py": "third = 3\n",
        "basilisk/unused.py": "",
    })

    assert run.engine_modules(["basilisk/a.py"]) == ["basilisk/a.py", "basilisk/b.py", "basilisk/c.py"]


def test_every_absolute_form_is_followed(package):
    package({
        "basilisk/a.py": """
            from basilisk import x, y as why
            import basilisk.z as zed
            import basilisk.sub.leaf
        """,
        "basilisk/x.py": "",
        "basilisk/y.py": "",
        "basilisk/z.py": "",
        "basilisk/sub/__init__.py": "",
        "basilisk/sub/leaf.py": "",
    })

    assert run.engine_modules(["basilisk/a.py"]) == [
        "basilisk/a.py", "basilisk/sub/leaf.py", "basilisk/x.py", "basilisk/y.py", "basilisk/z.py"]


def test_relative_imports_and_other_packages_are_not_followed(package):
    package({
        "basilisk/a.py": """
            from . import near
            from .close import thing
            from .basilisk import near
            from ..basilisk.close import thing
            import basilisk_tools.helper
            from basilisk_tools import helper
            from other import basilisk
            import other.basilisk
            import numpy
        """,
        "basilisk/near.py": "",
        "basilisk/close.py": "thing = 1\n",
        "basilisk_tools/__init__.py": "",
        "basilisk_tools/helper.py": "",
        "other/__init__.py": "",
        "other/basilisk.py": "",
    })

    assert run.engine_modules(["basilisk/a.py"]) == ["basilisk/a.py"]


def test_a_missing_module_ends_its_own_walk(package):
    package({
        "basilisk/a.py": """
            from basilisk import missing, BasiliskError
            from basilisk.gone import anything
            import basilisk.absent
            from basilisk import b
        """,
        "basilisk/b.py": "",
    })

    assert run.engine_modules(["basilisk/a.py"]) == ["basilisk/a.py", "basilisk/b.py"]


def test_a_cycle_terminates(package):
    package({
        "basilisk/a.py": "from basilisk import b\n",
        "basilisk/b.py": "import basilisk.a\n\n\ndef later():\n    from basilisk import c\n",
        "basilisk/c.py": "from basilisk import a, c\n",
    })

    # A walk that loops is stopped by the alarm and fails instead of hanging
    def expire(signum, frame):
        raise TimeoutError("engine_modules gave no answer within 10 s")

    previous = signal.signal(signal.SIGALRM, expire)
    signal.alarm(10)
    try:
        closure = run.engine_modules(["basilisk/a.py"])
    finally:
        signal.alarm(0)
        signal.signal(signal.SIGALRM, previous)

    assert closure == ["basilisk/a.py", "basilisk/b.py", "basilisk/c.py"]


# Digest of the tool variant's inputs

@pytest.fixture
def repository_copy(tmp_path, monkeypatch):
    closure = run.engine_modules(run.ENGINE_ENTRIES)
    shutil.copytree(ROOT / "basilisk", tmp_path / "basilisk",
                    ignore=shutil.ignore_patterns("__pycache__"))
    for name in run.VARIANT_INPUTS["basilisk"]:
        source = ROOT / name
        assert source.exists(), name
        if source.is_dir():
            shutil.copytree(source, tmp_path / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, tmp_path / name)
    monkeypatch.setattr(run, "ROOT", tmp_path)
    assert run.engine_modules(run.ENGINE_ENTRIES) == closure
    return tmp_path


# as Flow.variant builds them for the basilisk stitch
def tool_digest() -> str:
    inputs = [run.ROOT / p for p in run.VARIANT_INPUTS["basilisk"]]
    inputs += [run.ROOT / p for p in run.engine_modules(run.ENGINE_ENTRIES)]
    return run.digest_paths(inputs)


def edit(path: Path) -> None:
    before = path.read_bytes()
    path.write_text(path.read_text() + "\n# edited\n")
    assert path.read_bytes() != before


@pytest.mark.parametrize("name", CHECKS)
def test_mending_a_check_keeps_the_digest(repository_copy, name):
    before = tool_digest()
    edit(repository_copy / name)

    assert tool_digest() == before


# stitch imports outputs inside a function and order at its top
@pytest.mark.parametrize("name", ["basilisk/outputs.py", "basilisk/order.py", "basilisk/cli.py",
                                  "basilisk/stitch.py", "tcl/basilisk.tcl"])
def test_changing_the_engine_changes_the_digest(repository_copy, name):
    before = tool_digest()
    edit(repository_copy / name)

    assert tool_digest() != before
