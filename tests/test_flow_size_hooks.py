"""Keys of the start's synthesis stage and the project files that a size's settings name."""

import importlib.util
import re
import shutil
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BLOCK = "fft"
SETTINGS = f"tests/cases/{BLOCK}/flow"
HOOK = "tcl/hooks/pre_detail_route.tcl"


@pytest.fixture
def copy(tmp_path):
    for name in ["flow", "tcl", f"tests/cases/{BLOCK}"]:
        shutil.copytree(ROOT / name, tmp_path / name, ignore=shutil.ignore_patterns("__pycache__"))
    return tmp_path


def load_run(copy: Path):
    spec = importlib.util.spec_from_file_location("run_of_copy", copy / "flow" / "run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    assert module.ROOT == copy
    return module


class Start:
    """The start's first stage of one size, with make replaced by a stub that leaves the product."""

    def __init__(self, copy: Path, size: str):
        self.run = load_run(copy)
        self.flow = self.run.Flow(BLOCK, size, 1)
        self.made = []
        products = {tuple(targets): product for _, targets, product in self.run.START_STAGES}

        def make(variant, targets, settings):
            self.made.append(targets)
            (self.flow.results(variant) / products[tuple(targets)]).write_text("")

        self.flow.make = make

    # as Flow.start runs it
    def key(self) -> str:
        return self.flow.run_stages("start", self.run.START_STAGES[:1], "start", [], {})

    def stamp(self) -> Path:
        return self.flow.results("start") / ".stage_synth"


def edit(path: Path) -> None:
    before = path.read_bytes()
    path.write_text(path.read_text() + "\n# edited\n")
    assert path.read_bytes() != before


def project_paths(settings: Path) -> list[str]:
    return re.findall(r"\$\(PROJECT_ROOT\)/(\S+)", settings.read_text())


# What the settings name

def test_the_reduced_size_names_the_hook_and_the_full_size_none(copy):
    run = load_run(copy)

    assert run.SIZE_SETTINGS.format(block=BLOCK, size="reduced") in [
        path.format(block=BLOCK, size="reduced") for path in run.STAGE_INPUTS["synth"]]
    assert HOOK in project_paths(copy / SETTINGS / "size_reduced.mk")
    assert copy / HOOK in run.named_files(copy / SETTINGS / "size_reduced.mk")
    assert project_paths(copy / SETTINGS / "size_full.mk") == []
    assert run.named_files(copy / SETTINGS / "size_full.mk") == []


# Keys

def test_editing_the_hook_redoes_the_reduced_start(copy):
    start = Start(copy, "reduced")
    first = start.key()
    assert start.key() == first
    assert len(start.made) == 1

    edit(copy / HOOK)
    second = start.key()

    assert second != first
    assert len(start.made) == 2
    assert start.stamp().read_text().strip() == second


def test_editing_the_hook_keeps_the_full_start(copy):
    start = Start(copy, "full")
    first = start.key()

    edit(copy / HOOK)
    assert start.key() == first
    assert len(start.made) == 1

    # The full size's own settings are still keyed
    edit(copy / SETTINGS / "size_full.mk")
    assert start.key() != first
    assert len(start.made) == 2


# config.mk names the whole block folder as BLOCK_DIR, and the floorplan's hook
@pytest.mark.parametrize("size", ["reduced", "full"])
@pytest.mark.parametrize("name", [f"{SETTINGS}/variant.mk", f"tests/cases/{BLOCK}/doc/fft_block.rst",
                                  f"tests/cases/{BLOCK}/bench/fft_tb.sv", "tcl/hooks/scan_swap.tcl"])
def test_files_named_by_the_block_settings_are_not_pulled_in(copy, size, name):
    named = project_paths(copy / SETTINGS / "config.mk")
    assert f"tests/cases/{BLOCK}" in named and "tcl/hooks/scan_swap.tcl" in named
    start = Start(copy, size)
    first = start.key()

    edit(copy / name)
    assert start.key() == first

    # config.mk itself is keyed
    edit(copy / SETTINGS / "config.mk")
    assert start.key() != first


# A named hook that is not there

@pytest.mark.parametrize("fault", ["deleted", "misspelt"])
def test_a_missing_named_hook_stops_the_stage(copy, fault):
    settings = copy / SETTINGS / "size_reduced.mk"
    missing = copy / HOOK
    if fault == "deleted":
        missing.unlink()
    else:
        missing = copy / "tcl" / "hooks" / "pre_detail_routes.tcl"
        settings.write_text(settings.read_text()
                            + "export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tcl/hooks/pre_detail_routes.tcl\n")
    start = Start(copy, "reduced")

    with pytest.raises(SystemExit) as stop:
        start.key()

    message = str(stop.value.code)
    assert str(missing) in message and "size_reduced.mk" in message, message
    assert start.made == []
    assert not start.stamp().exists()


# The reduced size's blockage and hand-stitched segment, made in the start

@pytest.mark.parametrize("hook", ["tests/cases/fft/flow/scan_blockage.tcl",
                                  "tests/cases/fft/flow/hand_stitch.tcl"])
def test_the_reduced_start_is_keyed_on_its_test_hooks(copy, hook):
    run = load_run(copy)
    assert copy / hook in run.named_files(copy / SETTINGS / "size_reduced.mk")
    reduced = Start(copy, "reduced")
    full = Start(copy, "full")
    reduced_key, full_key = reduced.key(), full.key()

    edit(copy / hook)
    assert reduced.key() != reduced_key
    assert full.key() == full_key
