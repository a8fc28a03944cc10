"""Stage keys of the full-size runs, their route slots and the make targets that start them."""

from __future__ import annotations

import fcntl
import importlib.util
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parents[1]
BLOCK = "fft"
# blocks whose full-size routes share the build folder's slots with the first
OTHER_BLOCKS = ["fec", "fft_r2"]
START = ["synth", "floorplan", "place_gp"]
VARIANT = ["stitch_resize", "detail_place", "cts", "grt", "route", "final"]

# The full-size plan excludes no flop, so the copies get an exclusion to edit
EXCLUDE = '\n[[exclude]]\ncells = ["u_sync/*_meta"]\nreason = "synchronizer first stage, kept functional"\n'

# Synthesis figures in the form of Yosys's stat report, two SRAMs and some flops
STAT = """
    44837 9.93E+03 cells
     2023  176.972   AND2x2_ASAP7_75t_R
        2    702.2   fakeram7_256x32
     5000   1458.0   DFFHQNx1_ASAP7_75t_R
      800    233.3   DFFLQNx1_ASAP7_75t_R
   Chip area for module '\\fft_engine': {area}
"""


@pytest.fixture
def copy(tmp_path, monkeypatch):
    cases = [f"tests/cases/{block}" for block in [BLOCK] + OTHER_BLOCKS]
    for name in ["flow", "tcl", "bin", "basilisk"] + cases:
        shutil.copytree(ROOT / name, tmp_path / name, ignore=shutil.ignore_patterns("__pycache__"))
    (tmp_path / f"tests/cases/{BLOCK}/plan_full.toml").write_text(
        (ROOT / f"tests/cases/{BLOCK}/plan_full.toml").read_text() + EXCLUDE)
    monkeypatch.delenv("BASILISK_ROUTE_SLOTS", raising=False)
    return tmp_path


class Runner:
    """run.py loaded from a copy, with make replaced by a stub that leaves each stage's product.

    Only make's process is replaced: Flow.make, the stage keys, plan_tcl.py and
    the route slots are the real ones.
    """

    def __init__(self, copy: Path, size: str = "full", fail: dict | None = None, block: str = BLOCK):
        spec = importlib.util.spec_from_file_location("run_of_copy", copy / "flow" / "run.py")
        self.run = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(self.run)
        assert self.run.ROOT == copy
        self.copy = copy
        self.size = size
        self.block = block
        self.work = copy / "build" / f"{block}_{size}"
        self.made: list[tuple[str, str]] = []
        self.makefiles: list[tuple[str, list[str]]] = []
        self.settings: list[dict[str, str]] = []
        self.held: dict[tuple[str, str], int] = {}
        self.sleeps: list[float] = []
        self.fail = fail or {}
        self.on_make = None
        self.on_sleep = None
        self.area = 9931.5
        stages = self.run.START_STAGES + self.run.VARIANT_STAGES
        assert [name for name, _, _ in stages] == START + VARIANT
        self.products = {tuple(targets): (name, product) for name, targets, product in stages}
        self.run.subprocess = SimpleNamespace(run=self.process, CompletedProcess=subprocess.CompletedProcess)
        self.run.time = SimpleNamespace(time=time.time, sleep=self.sleep)

    def process(self, command, *args, **kwargs):
        if command[0] != "make":
            return subprocess.run(command, *args, **kwargs)
        words = command[1:]
        makefiles = [words[k + 1] for k, word in enumerate(words) if word == "-f"]
        words = [word for k, word in enumerate(words) if word != "-f" and (k == 0 or words[k - 1] != "-f")]
        settings = dict(item.split("=", 1) for item in words if "=" in item)
        targets = tuple(item for item in words if "=" not in item)
        # print- targets only read the settings, so the real make answers them
        if all(target.startswith("print-") for target in targets):
            return subprocess.run(command, *args, **kwargs)
        self.makefiles.append((settings["FLOW_VARIANT"], makefiles))
        self.settings.append(settings)
        name, product = self.products[targets]
        variant = settings["FLOW_VARIANT"]
        assert settings["WORK_HOME"] == str(self.work)
        self.made.append((variant, name))
        self.held[(variant, name)] = len(held_slots(self.copy))
        if self.on_make:
            self.on_make(variant, name)
        failure = self.fail.get(name)
        if isinstance(failure, BaseException):
            raise failure
        if failure:
            return subprocess.CompletedProcess(command, failure)
        (self.results(variant) / product).write_text("")
        if name == "synth":
            stat = self.work / "reports" / "asap7" / self.block / "start" / "synth_stat.txt"
            stat.parent.mkdir(parents=True, exist_ok=True)
            stat.write_text(STAT.format(area=self.area))
        return subprocess.CompletedProcess(command, 0)

    def sleep(self, seconds):
        self.sleeps.append(seconds)
        if len(self.sleeps) > 20:
            raise TimeoutError("the route still waits after 20 polls")
        if self.on_sleep:
            self.on_sleep(len(self.sleeps))

    # as make's targets call it
    def main(self, target: str, through: str | None = None, monkeypatch=None) -> int:
        argv = ["run.py", self.block, self.size, target, "--cores", "1"]
        if through:
            argv += ["--through", through]
        monkeypatch.setattr(sys, "argv", argv)
        return self.run.main()

    def results(self, variant: str) -> Path:
        return self.work / "results" / "asap7" / self.block / variant

    def keys(self, variant: str) -> dict[str, str]:
        stamps = sorted(self.results(variant).glob(".stage_*"))
        return {stamp.name[len(".stage_"):]: stamp.read_text().strip() for stamp in stamps}

    def plan(self) -> Path:
        return self.copy / "tests" / "cases" / self.block / f"plan_{self.size}.toml"


def slot_folder(copy: Path) -> Path:
    return copy / "build" / "route_slots"


def held_slots(copy: Path) -> list[Path]:
    """Lock files in the build folder's route slots that someone holds."""
    held = []
    for path in sorted(slot_folder(copy).glob("*")):
        with open(path, "a") as handle:
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                held.append(path)
            else:
                fcntl.flock(handle, fcntl.LOCK_UN)
    return held


def hold(folder: Path, count: int) -> list:
    folder.mkdir(parents=True, exist_ok=True)
    handles = []
    for slot in range(count):
        handle = open(folder / f"route_slot_{slot}.lock", "w")
        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
        handles.append(handle)
    return handles


def edit_plan(plan: Path, old: str, new: str) -> None:
    text = plan.read_text()
    assert text.count(old) == 1, old
    plan.write_text(text.replace(old, new))


# The start keys the plan as plan_tcl.py prints it

ADDED_OUTSIDE_THE_VIEW = {
    "fixed segment": '\n[[fixed_segment]]\nname = "twiddle"\ncells = ["u_twiddle/addr_reg_0_", "u_twiddle/addr_reg_1_"]\n',
    "dont touch": '\n[[dont_touch]]\ncells = ["u_bist/state_reg_*"]\nreason = "hand-stitched test logic"\n',
    "comment": "\n# chains balanced over the three clocks\n",
}


@pytest.mark.parametrize("entry", sorted(ADDED_OUTSIDE_THE_VIEW))
def test_entries_that_the_hooks_do_not_read_keep_the_start(copy, monkeypatch, entry):
    runner = Runner(copy)
    runner.main("start", monkeypatch=monkeypatch)
    keys = runner.keys("start")
    assert sorted(keys) == sorted(START) and runner.made == [("start", name) for name in START]

    plan = runner.plan()
    plan.write_text(plan.read_text() + ADDED_OUTSIDE_THE_VIEW[entry])
    runner.main("start", monkeypatch=monkeypatch)

    assert runner.keys("start") == keys
    assert len(runner.made) == len(START)


PLAN_VIEW_EDITS = {
    "chain count": ("count = 24", "count = 23"),
    "maximum length": ("max_length = 260", "max_length = 280"),
    "scan-in port": ('scan_in = "scan_in[{index}]"', 'scan_in = "si[{index}]"'),
    "scan-out port": ('scan_out = "scan_out[{index}]"', 'scan_out = "so[{index}]"'),
    "scan-enable port": ('scan_enable = "scan_en"', 'scan_enable = "se"'),
    "test-mode port": ('test_mode = "test_mode"', 'test_mode = "tm"'),
    "scan map": ('to = "SDFLx1_ASAP7_75t_R"', 'to = "SDFLx2_ASAP7_75t_R"'),
    "exclusion pattern": ('cells = ["u_sync/*_meta"]', 'cells = ["u_sync/*_meta", "u_sync/*_hold"]'),
    "exclusion reason": ('reason = "synchronizer first stage, kept functional"',
                         'reason = "synchronizer first stage"'),
    "second exclusion": ('[[exclude]]', '[[exclude]]\ncells = ["u_dbg/*"]\nreason = "debug port"\n\n[[exclude]]'),
}


@pytest.mark.parametrize("edit", sorted(PLAN_VIEW_EDITS))
def test_what_the_hooks_read_redoes_the_start_from_the_floorplan(copy, monkeypatch, edit):
    runner = Runner(copy)
    runner.main("start", monkeypatch=monkeypatch)
    keys = runner.keys("start")

    edit_plan(runner.plan(), *PLAN_VIEW_EDITS[edit])
    runner.main("start", monkeypatch=monkeypatch)
    changed = runner.keys("start")

    assert changed["synth"] == keys["synth"]
    assert changed["floorplan"] != keys["floorplan"]
    assert changed["place_gp"] != keys["place_gp"]
    assert runner.made[len(START):] == [("start", "floorplan"), ("start", "place_gp")]


BAD_PLANS = {
    "exclusion without a reason": ('reason = "synchronizer first stage, kept functional"\n', ""),
    "exclusion with a blank reason": ('reason = "synchronizer first stage, kept functional"',
                                      'reason = "  "'),
    "port name with a stray brace": ('scan_enable = "scan_en"', 'scan_enable = "scan_en}"'),
    "chain count missing": ("count = 24\n", ""),
    "broken TOML": ("max_length = 260", "max_length = "),
}


@pytest.mark.parametrize("fault", sorted(BAD_PLANS))
def test_a_plan_that_plan_tcl_cannot_read_stops_the_start(copy, monkeypatch, fault):
    runner = Runner(copy)
    runner.main("start", monkeypatch=monkeypatch)
    keys = runner.keys("start")

    edit_plan(runner.plan(), *BAD_PLANS[fault])
    with pytest.raises(SystemExit) as stop:
        runner.main("start", monkeypatch=monkeypatch)

    message = str(stop.value.code)
    assert str(runner.plan()) in message and "plan_tcl.py" in message, message
    if "reason" in fault:
        assert "reason" in message, message
    assert runner.made == [("start", name) for name in START]
    assert runner.keys("start") == keys


def test_a_bad_plan_stops_a_fresh_start_before_the_floorplan(copy, monkeypatch):
    runner = Runner(copy)
    edit_plan(runner.plan(), *BAD_PLANS["exclusion without a reason"])

    with pytest.raises(SystemExit) as stop:
        runner.main("tool", monkeypatch=monkeypatch)

    assert "reason" in str(stop.value.code)
    assert runner.made == [("start", "synth")]
    assert sorted(runner.keys("start")) == ["synth"]
    assert not runner.results("tool").exists()


# The tool flow keys its own size's whole plan, the stock flow only the start

# edit of the full-size plan, or of the reduced one, and which runs it redoes
VARIANT_PLAN_EDITS = {
    "fixed segment": ("full", ADDED_OUTSIDE_THE_VIEW["fixed segment"], {"tool"}),
    "dont touch": ("full", ADDED_OUTSIDE_THE_VIEW["dont touch"], {"tool"}),
    "comment": ("full", ADDED_OUTSIDE_THE_VIEW["comment"], {"tool"}),
    "reduced plan": ("reduced", ADDED_OUTSIDE_THE_VIEW["fixed segment"], set()),
}


@pytest.mark.parametrize("edit", sorted(VARIANT_PLAN_EDITS))
def test_the_tool_flow_alone_keys_the_whole_plan(copy, monkeypatch, edit):
    runner = Runner(copy)
    for target in ("tool", "baseline2"):
        runner.main(target, monkeypatch=monkeypatch)
    before = {variant: runner.keys(variant) for variant in ("start", "tool", "baseline2")}
    assert sorted(before["tool"]) == sorted(VARIANT) and sorted(before["baseline2"]) == sorted(VARIANT)
    made = len(runner.made)

    size, text, redone = VARIANT_PLAN_EDITS[edit]
    plan = copy / "tests" / "cases" / BLOCK / f"plan_{size}.toml"
    plan.write_text(plan.read_text() + text)
    for target in ("tool", "baseline2"):
        runner.main(target, monkeypatch=monkeypatch)

    assert runner.keys("start") == before["start"]
    assert runner.made[made:] == [(variant, name) for variant in sorted(redone) for name in VARIANT]
    for variant in ("tool", "baseline2"):
        after = runner.keys(variant)
        if variant in redone:
            assert all(after[name] != before[variant][name] for name in VARIANT), variant
        else:
            assert after == before[variant], variant


def test_a_change_that_the_hooks_read_redoes_every_run(copy, monkeypatch):
    runner = Runner(copy)
    for target in ("tool", "baseline2"):
        runner.main(target, monkeypatch=monkeypatch)
    before = {variant: runner.keys(variant) for variant in ("tool", "baseline2")}
    made = len(runner.made)

    edit_plan(runner.plan(), *PLAN_VIEW_EDITS["chain count"])
    for target in ("tool", "baseline2"):
        runner.main(target, monkeypatch=monkeypatch)

    redone = [("start", "floorplan"), ("start", "place_gp")]
    redone += [(variant, name) for variant in ("tool", "baseline2") for name in VARIANT]
    assert runner.made[made:] == redone

    # Both variants' keys are built on the start's
    for variant in ("tool", "baseline2"):
        after = runner.keys(variant)
        assert all(after[name] != before[variant][name] for name in VARIANT), variant


# A netlist drop's released inputs

RELEASED = {"RELEASED_CHAIN_PLAN": "released/plan.json", "RELEASED_DB": "released/4_1_reorder_input.odb",
            "RELEASED_TEST_PLAN": "released/plan_full.toml", "RENAME_MAP": "released/rename.map"}


def drop_settings(copy: Path) -> Path:
    return copy / "tests" / "cases" / BLOCK / "flow" / "drop.mk"


def name_released_inputs(copy: Path, settings: dict[str, str] = RELEASED) -> dict[str, Path]:
    """Files for every released input, named in the block's drop settings as
    paths under PROJECT_ROOT, as a block of a netlist drop names them."""
    files = {}
    lines = []
    for name, path in settings.items():
        files[name] = copy / path
        files[name].parent.mkdir(parents=True, exist_ok=True)
        files[name].write_text(f"{name} of the released block\n")
        lines.append(f"export {name} = $(PROJECT_ROOT)/{path}")
    drop_settings(copy).write_text("\n".join(lines) + "\n")
    return files


def test_drop_settings_reach_every_stage_after_the_start_and_leave_the_start_alone(copy, monkeypatch):
    runner = Runner(copy)
    for target in ("tool", "baseline2"):
        runner.main(target, monkeypatch=monkeypatch)
    before = {variant: runner.keys(variant) for variant in ("start", "tool", "baseline2")}
    assert all(makefiles == [str(runner.run.FLOW_HOME / "Makefile")] for _, makefiles in runner.makefiles)
    made = len(runner.made)

    name_released_inputs(copy)
    runner.makefiles.clear()
    for target in ("start", "tool", "baseline2"):
        runner.main(target, monkeypatch=monkeypatch)

    assert runner.keys("start") == before["start"] and runner.keys("baseline2") == before["baseline2"]
    assert runner.made[made:] == [("tool", stage) for stage in VARIANT]
    assert runner.makefiles == [("tool", [str(runner.run.FLOW_HOME / "Makefile"), str(drop_settings(copy))])
                                for _ in VARIANT]

    # a fresh start reads the frozen settings alone
    runner.makefiles.clear()
    runner.area = 12000.0
    stat = runner.work / "reports" / "asap7" / BLOCK / "start" / "synth_stat.txt"
    stat.write_text(STAT.format(area=runner.area))
    runner.main("start", monkeypatch=monkeypatch)
    assert [variant for variant, _ in runner.makefiles] == ["start", "start"]
    assert all(len(makefiles) == 1 for _, makefiles in runner.makefiles)


def test_a_drop_keys_the_tool_flow_on_each_released_file(copy, monkeypatch):
    files = name_released_inputs(copy)
    runner = Runner(copy)
    for target in ("tool", "baseline2"):
        runner.main(target, monkeypatch=monkeypatch)
    for name, path in files.items():
        before = {variant: runner.keys(variant) for variant in ("start", "tool", "baseline2")}
        made = len(runner.made)
        path.write_text(path.read_text() + "changed\n")
        for target in ("tool", "baseline2"):
            runner.main(target, monkeypatch=monkeypatch)

        assert runner.made[made:] == [("tool", stage) for stage in VARIANT], name
        after = runner.keys("tool")
        assert all(after[stage] != before["tool"][stage] for stage in VARIANT), name
        assert runner.keys("start") == before["start"] and runner.keys("baseline2") == before["baseline2"]


# settings of the block: none, a blank chain plan (a stitch), or every released input
DROP_SETTINGS = {"none": None, "blank": {"RELEASED_CHAIN_PLAN": ""}, "named": RELEASED}


@pytest.mark.parametrize("settings", sorted(DROP_SETTINGS))
def test_the_drops_modules_key_only_a_drop(copy, monkeypatch, settings):
    if settings == "blank":
        drop_settings(copy).write_text("export RELEASED_CHAIN_PLAN =\n")
    elif settings == "named":
        name_released_inputs(copy)
    runner = Runner(copy)
    runner.main("tool", monkeypatch=monkeypatch)
    before = runner.keys("tool")
    made = len(runner.made)

    module = copy / "basilisk" / "drop.py"
    module.write_text(module.read_text() + "\n# changed\n")
    runner.main("tool", monkeypatch=monkeypatch)

    if settings == "named":
        assert runner.made[made:] == [("tool", stage) for stage in VARIANT]
        assert all(runner.keys("tool")[stage] != before[stage] for stage in VARIANT)
    else:
        assert runner.keys("tool") == before and len(runner.made) == made


@pytest.mark.parametrize("name", sorted(RELEASED))
def test_a_missing_released_file_stops_the_tool_flow_before_make(copy, monkeypatch, name):
    files = name_released_inputs(copy)
    files[name].unlink()
    runner = Runner(copy)
    with pytest.raises(SystemExit) as stop:
        runner.main("tool", monkeypatch=monkeypatch)
    assert str(stop.value.code) == f"run.py: tool: {name} names {files[name]}, which is not a file"
    assert runner.made == []

    # the stock flow reads none of them
    runner.main("baseline2", through="stitch_resize", monkeypatch=monkeypatch)
    assert runner.made[-1] == ("baseline2", "stitch_resize")


# Seeds of the stock flow

@pytest.mark.parametrize("seed", [1, 7, 8])
def test_a_baseline_has_its_own_seed_and_port_turn(copy, monkeypatch, seed):
    runner = Runner(copy)
    runner.main(f"baseline{seed}", through="stitch_resize", monkeypatch=monkeypatch)

    assert runner.made[-1] == (f"baseline{seed}", "stitch_resize")
    settings = {name: runner.settings[-1][name] for name in ("STITCH", "OR_SEED", "STOCK_PORT_SHIFT")}
    assert settings == {"STITCH": "stock", "OR_SEED": str(seed), "STOCK_PORT_SHIFT": str(seed - 1)}


@pytest.mark.parametrize("target", ["baseline0", "baseline9"])
def test_a_seed_outside_one_to_eight_is_refused(copy, monkeypatch, target):
    runner = Runner(copy)
    with pytest.raises(SystemExit) as stop:
        runner.main(target, monkeypatch=monkeypatch)

    assert stop.value.code == 2
    assert runner.made == []


# Route slots

def test_a_full_route_holds_one_slot_while_its_make_runs(copy, monkeypatch):
    runner = Runner(copy)
    runner.main("baseline2", monkeypatch=monkeypatch)

    assert [name for _, name in runner.made] == START + VARIANT
    assert {stage: count for stage, count in runner.held.items() if count} == {("baseline2", "route"): 1}
    assert len(list(slot_folder(copy).iterdir())) == 1
    assert not list((copy / "build").glob("*/route_slots"))
    assert held_slots(copy) == []
    assert runner.sleeps == []


def test_a_reduced_route_takes_no_slot(copy, monkeypatch):
    runner = Runner(copy, "reduced")
    runner.main("baseline2", monkeypatch=monkeypatch)

    assert ("baseline2", "route") in runner.made
    assert all(count == 0 for count in runner.held.values()), runner.held
    assert not list((copy / "build").glob("**/route_slots"))


def test_a_reduced_route_does_not_wait_when_every_slot_is_taken(copy, monkeypatch):
    handles = hold(slot_folder(copy), 2)
    runner = Runner(copy, "reduced")
    full = Runner(copy)

    def release(polls):
        for handle in handles:
            handle.close()

    full.on_sleep = release
    try:
        runner.main("baseline2", monkeypatch=monkeypatch)
        full.main("baseline2", through="route", monkeypatch=monkeypatch)
    finally:
        release(0)

    assert ("baseline2", "route") in runner.made
    assert runner.sleeps == []

    # The same slots stop a full-size route
    assert full.sleeps == [60]
    assert full.held[("baseline2", "route")] == 1


HOLDER = """
import fcntl, sys
handles = [open(path, "w") for path in sys.argv[1:]]
for handle in handles:
    fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
print("held", flush=True)
sys.stdin.read()
"""


def test_a_third_route_waits_for_a_slot_held_by_another_process(copy, monkeypatch):
    folder = slot_folder(copy)
    folder.mkdir(parents=True)
    holder = subprocess.Popen([sys.executable, "-c", HOLDER] + [str(folder / f"route_slot_{slot}.lock")
                                                                for slot in range(2)],
                              stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
    try:
        assert holder.stdout.readline().strip() == "held"
        runner = Runner(copy)
        waited = {}

        def release(polls):
            if polls == 3:
                holder.stdin.close()
                holder.wait(timeout=10)

        def record(variant, name):
            waited[name] = len(runner.sleeps)

        runner.on_sleep = release
        runner.on_make = record
        runner.main("baseline2", through="route", monkeypatch=monkeypatch)
    finally:
        holder.kill()
        holder.wait()

    assert waited == {name: 0 for name in START + VARIANT[:4]} | {"route": 3}
    assert runner.sleeps == [60, 60, 60]
    assert runner.held[("baseline2", "route")] == 1
    assert held_slots(copy) == []


# setting of BASILISK_ROUTE_SLOTS, slots held by others, and whether the route waits
SLOT_SETTINGS = [(None, 1, False), (None, 2, True), ("3", 2, False), ("1", 1, True), ("1", 0, False)]


@pytest.mark.parametrize("setting, taken, waits", SLOT_SETTINGS)
def test_the_number_of_slots_follows_the_setting(copy, monkeypatch, setting, taken, waits):
    if setting is not None:
        monkeypatch.setenv("BASILISK_ROUTE_SLOTS", setting)
    handles = hold(slot_folder(copy), taken)
    runner = Runner(copy)
    waited = []

    def release(polls):
        for handle in handles:
            handle.close()

    def record(variant, name):
        if name == "route":
            waited.append(len(runner.sleeps))

    runner.on_sleep = release
    runner.on_make = record
    try:
        runner.main("baseline3", through="route", monkeypatch=monkeypatch)
    finally:
        release(0)

    assert waited == [1 if waits else 0]
    assert runner.sleeps == ([60] if waits else [])
    assert runner.held[("baseline3", "route")] == (1 if waits else taken + 1)
    assert held_slots(copy) == []


FAILURES = {
    "make exits 2": 2,
    "make cannot start": FileNotFoundError("make"),
    "make interrupted": KeyboardInterrupt(),
}


@pytest.mark.parametrize("failure", sorted(FAILURES))
def test_a_failing_route_releases_its_slot(copy, monkeypatch, failure):
    runner = Runner(copy, fail={"route": FAILURES[failure]})

    # The exception is kept, with its frames, while the slots are checked
    expected = SystemExit if isinstance(FAILURES[failure], int) else type(FAILURES[failure])
    with pytest.raises(expected) as stop:
        runner.main("baseline2", monkeypatch=monkeypatch)

    if expected is SystemExit:
        assert "do-5_2_route" in str(stop.value.code) and "exit 2" in str(stop.value.code)
    assert runner.made[-1] == ("baseline2", "route")
    assert runner.held[("baseline2", "route")] == 1
    assert held_slots(copy) == []
    assert "route" not in runner.keys("baseline2")

    # Both slots are free again for two routes of other runs
    handles = hold(slot_folder(copy), 2)
    for handle in handles:
        handle.close()


# Full-size routes of the first block, in another process, each stopped in its
# make until its stdin closes
FIRST_BLOCK_ROUTES = """
import importlib.util, sys
from pathlib import Path
import pytest

spec = importlib.util.spec_from_file_location("flow_run_keys", sys.argv[1])
keys = importlib.util.module_from_spec(spec)
spec.loader.exec_module(keys)
runner = keys.Runner(Path(sys.argv[2]), block=sys.argv[3])

def route(variant, name):
    if name == "route":
        print("routing", flush=True)
        sys.stdin.read()

runner.on_make = route
runner.main(sys.argv[4], through="route", monkeypatch=pytest.MonkeyPatch())
"""


@pytest.mark.parametrize("block", OTHER_BLOCKS)
def test_a_route_of_another_block_waits_while_the_first_blocks_routes_hold_every_slot(copy, monkeypatch,
                                                                                      block):
    Runner(copy).main("start", monkeypatch=monkeypatch)
    holders = [subprocess.Popen([sys.executable, "-c", FIRST_BLOCK_ROUTES, __file__, str(copy), BLOCK, target],
                                stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
               for target in ("baseline2", "baseline3")]
    try:
        for holder in holders:
            lines = []
            for line in holder.stdout:
                lines.append(line.strip())
                if lines[-1] == "routing":
                    break
            assert lines[-1:] == ["routing"], lines + [holder.stderr.read()]
        runner = Runner(copy, block=block)
        waited = {}

        def release(polls):
            if polls == 2:
                for holder in holders:
                    holder.stdin.close()
                for holder in holders:
                    holder.wait(timeout=30)

        def record(variant, name):
            waited[name] = len(runner.sleeps)

        runner.on_sleep = release
        runner.on_make = record
        runner.main("baseline2", through="route", monkeypatch=monkeypatch)
    finally:
        for holder in holders:
            holder.kill()
            holder.wait()

    assert waited == {name: 0 for name in START + VARIANT[:4]} | {"route": 2}
    assert runner.sleeps == [60, 60]
    assert runner.held[("baseline2", "route")] == 1

    assert [holder.returncode for holder in holders] == [0, 0], [holder.stderr.read() for holder in holders]
    first = Runner(copy)
    assert all("route" in first.keys(variant) for variant in ("baseline2", "baseline3"))
    assert sorted(path.name for path in slot_folder(copy).iterdir()) == ["route_slot_0.lock", "route_slot_1.lock"]
    assert not list((copy / "build").glob("*/route_slots"))
    assert held_slots(copy) == []


# Floorplan size file

def test_the_floorplan_size_is_written_only_when_its_content_changes(copy, monkeypatch):
    runner = Runner(copy)
    runner.main("start", monkeypatch=monkeypatch)
    size_file = runner.results("start") / "floorplan_size.json"
    first = size_file.read_text()
    assert set(json.loads(first)) >= {"CORE_AREA", "DIE_AREA"}
    old = 1_000_000_000 * 10**9
    os.utime(size_file, ns=(old, old))

    # Runs started side by side all pass through the start
    for target in ("start", "baseline2", "tool"):
        runner.main(target, through="stitch_resize", monkeypatch=monkeypatch)
    assert size_file.stat().st_mtime_ns == old
    assert size_file.read_text() == first

    # A stale file is put right even though the synthesis is unchanged
    size_file.write_text("{}\n")
    os.utime(size_file, ns=(old, old))
    runner.main("start", monkeypatch=monkeypatch)
    assert size_file.read_text() == first
    assert size_file.stat().st_mtime_ns != old

    # New synthesis areas give a new size, and so a new floorplan
    keys = runner.keys("start")
    os.utime(size_file, ns=(old, old))
    stat = runner.work / "reports" / "asap7" / BLOCK / "start" / "synth_stat.txt"
    stat.write_text(STAT.format(area=12000.0))
    runner.main("start", monkeypatch=monkeypatch)
    assert size_file.read_text() != first
    assert size_file.stat().st_mtime_ns != old
    assert runner.keys("start")["floorplan"] != keys["floorplan"]


# Full-size make targets

# Each block's noise baselines in the order that the comparison names them.
# The FFT block's baseline1 and revision 2's baseline3 stop in global routing
# and are kept as recorded failures.
NOISE_BASELINES = {
    "fft": ["baseline2", "baseline3", "baseline4", "baseline5", "baseline6"],
    "fft_r2": ["baseline2", "baseline4", "baseline5"],
    "fec": ["baseline2", "baseline3", "baseline4", "baseline5", "baseline6", "baseline7", "baseline8",
            "baseline1"],
}
RECORDED_FAILURES = {"fft": ["baseline1"], "fft_r2": ["baseline3"]}
BLOCKS = sorted(NOISE_BASELINES)
DROP_BLOCK = "fft_r2"
RELEASED_FLOW = "fft full tool --through cts"


def block_baselines(block: str) -> list[str]:
    return RECORDED_FAILURES.get(block, []) + NOISE_BASELINES[block]


def judged(block: str) -> list[str]:
    return NOISE_BASELINES[block] + ["tool"]


def full_runs(block: str) -> list[str]:
    """The block's own runs in make full, in the order of its prerequisites."""
    return [f"{block} full {target}" for target in ["start", "tool"] + block_baselines(block)]


def released_runs(block: str) -> list[str]:
    return [RELEASED_FLOW] if block == DROP_BLOCK else []


def make_env() -> dict:
    env = dict(os.environ)
    # a kept release named in the caller's shell would change what a drop block runs
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "RELEASED_RUN"):
        env.pop(name, None)
    return env


def dry_run(target: str, *settings: str, env: dict | None = None) -> list[str]:
    result = subprocess.run(["make", "-n", "--no-print-directory", "-C", str(ROOT), target, "CORES=1",
                             *settings], capture_output=True, text=True, env=make_env() | (env or {}))
    assert result.returncode == 0, result.stderr
    return result.stdout.splitlines()


def calls(lines: list[str], script: str) -> list[str]:
    """The arguments of each call of a flow script in make's dry run, without --cores."""
    found = []
    for line in lines:
        words = line.rstrip("\\").split()
        if len(words) < 2 or words[1] != f"flow/{script}":
            continue
        if "--cores" in words:
            at = words.index("--cores")
            del words[at:at + 2]
        found.append(" ".join(words[2:]))
    return found


@pytest.mark.parametrize("block", BLOCKS)
def test_full_runs_the_tool_flow_and_the_baselines_in_order_before_judging(block):
    lines = dry_run("full", f"BLOCK={block}")
    runs = [index for index, line in enumerate(lines) if "flow/run.py" in line]
    judging = [index for index, line in enumerate(lines) if "flow/judge.py" in line or "flow/compare.py" in line]

    expected = full_runs(block)
    expected[1:1] = released_runs(block)
    assert calls(lines, "run.py") == expected
    assert len(judging) == len(judged(block)) + 1 and min(judging) > max(runs)


@pytest.mark.parametrize("block", BLOCKS)
@pytest.mark.parametrize("baseline", [f"baseline{seed}" for seed in range(1, 9)])
def test_each_baseline_is_a_target_after_the_start(block, baseline):
    runs = calls(dry_run(baseline, f"BLOCK={block}"), "run.py")
    assert runs == [f"{block} full start", f"{block} full {baseline}"]


@pytest.mark.parametrize("block", BLOCKS)
def test_baselines_runs_the_blocks_own_baselines(block):
    runs = calls(dry_run("baselines", f"BLOCK={block}"), "run.py")
    assert runs == [f"{block} full {target}" for target in ["start"] + block_baselines(block)]


FAKE_PYTHON = """#!/bin/sh
echo "begin $4" >> "$FAKE_LOG"
sleep 0.5
echo "end $4" >> "$FAKE_LOG"
[ "$4" != "$FAKE_FAIL" ]
"""


def fake_make(tmp_path: Path, target: str, failing: str, block: str = "fft") -> tuple[int, list[str]]:
    shutil.copy2(ROOT / "Makefile", tmp_path / "Makefile")
    python = tmp_path / "fake_python"
    python.write_text(FAKE_PYTHON)
    python.chmod(0o755)
    log = tmp_path / "make.log"
    env = make_env() | {"FAKE_LOG": str(log), "FAKE_FAIL": failing}
    result = subprocess.run(["make", "-j3", "--no-print-directory", "-C", str(tmp_path), target,
                             f"BLOCK={block}", f"PYTHON={python}", "CORES=1"], capture_output=True,
                            text=True, env=env, timeout=120)
    return result.returncode, log.read_text().splitlines()


@pytest.mark.parametrize("block", BLOCKS)
def test_make_j3_runs_the_baselines_side_by_side_after_the_start(tmp_path, block):
    status, log = fake_make(tmp_path, "baselines", "none", block)

    assert status == 0
    assert log[:2] == ["begin start", "end start"]
    first_end = next(index for index, line in enumerate(log) if index > 1 and line.startswith("end"))
    assert sorted(log[2:first_end]) == sorted(f"begin {baseline}" for baseline in block_baselines(block)[:3])
    assert sorted(log) == sorted(f"{step} {target}" for step in ("begin", "end")
                                 for target in ["start"] + block_baselines(block))


def test_make_j3_full_starts_the_tool_flow_beside_baseline2_and_baseline1(tmp_path):
    status, log = fake_make(tmp_path, "full", "none")

    assert status == 0
    assert log[:2] == ["begin start", "end start"]
    assert sorted(log[2:5]) == ["begin baseline1", "begin baseline2", "begin tool"]


@pytest.mark.parametrize("block", sorted(RECORDED_FAILURES))
def test_a_recorded_failures_error_is_ignored(tmp_path, block):
    failing = RECORDED_FAILURES[block][0]
    status, log = fake_make(tmp_path, "baselines", failing, block)

    assert status == 0
    assert {f"end {target}" for target in block_baselines(block)} <= set(log)


# a seed that is a recorded failure of one block stops make on the others
STOPPING = [("fft", target) for target in ("baseline2", "baseline3", "baseline4", "start")] + \
    [("fec", f"baseline{seed}") for seed in (1, 3, 5, 6, 7, 8)] + \
    [("fft_r2", target) for target in ("baseline2", "baseline4", "baseline5")]


@pytest.mark.parametrize(("block", "baseline"), STOPPING)
def test_other_errors_stop_make(tmp_path, block, baseline):
    status, log = fake_make(tmp_path, "baselines", baseline, block)

    assert status != 0
    assert f"end {baseline}" in log


# Full-size targets of any block

@pytest.mark.parametrize("block", BLOCKS)
def test_full_runs_judges_and_compares_the_blocks_own_runs(block):
    lines = dry_run("full", f"BLOCK={block}")

    runs = calls(lines, "run.py")
    assert sorted(runs) == sorted(full_runs(block) + released_runs(block))
    assert runs[0] == f"{block} full start"
    assert sorted(calls(lines, "judge.py")) == sorted(f"{block} full {variant}" for variant in judged(block))
    assert calls(lines, "compare.py") == [f"{block} full --baselines {' '.join(NOISE_BASELINES[block])}"]
    assert f"--out build/{block}_full/judge/compare.json" in "\n".join(lines)

    def where(script):
        return [index for index, line in enumerate(lines) if f"flow/{script}" in line]

    assert max(where("run.py")) < min(where("judge.py"))
    assert max(where("judge.py")) < min(where("compare.py"))


@pytest.mark.parametrize("block", BLOCKS)
def test_judge_full_judges_the_noise_baselines_and_the_tool_run(block):
    lines = dry_run("judge-full", f"BLOCK={block}")

    assert sorted(calls(lines, "judge.py")) == sorted(f"{block} full {variant}" for variant in judged(block))
    assert calls(lines, "run.py") == [] and calls(lines, "compare.py") == []


# A netlist drop's released run

@pytest.mark.parametrize("block", BLOCKS)
def test_only_a_drop_blocks_tool_flow_makes_the_released_run(block):
    runs = calls(dry_run("tool", f"BLOCK={block}"), "run.py")

    expected = [f"{block} full start", f"{block} full tool"]
    if block == "fft_r2":
        expected.append(RELEASED_FLOW)
    assert sorted(runs) == sorted(expected)
    assert runs[-1] == f"{block} full tool"


@pytest.mark.parametrize("baseline", NOISE_BASELINES["fft_r2"])
def test_a_drop_blocks_baselines_do_not_make_the_released_run(baseline):
    runs = calls(dry_run(baseline, "BLOCK=fft_r2"), "run.py")
    assert runs == ["fft_r2 full start", f"fft_r2 full {baseline}"]


def test_full_of_a_drop_block_makes_the_released_run_once_before_its_tool_flow():
    lines = dry_run("full", "BLOCK=fft_r2")
    runs = calls(lines, "run.py")

    assert [run for run in runs if not run.startswith("fft_r2 ")] == [RELEASED_FLOW]
    assert {f"fft_r2 full {target}" for target in ["start", "tool"] + NOISE_BASELINES["fft_r2"]} <= set(runs)
    assert runs.index(RELEASED_FLOW) < runs.index("fft_r2 full tool")
    assert sorted(calls(lines, "judge.py")) == sorted(f"fft_r2 full {variant}" for variant in judged("fft_r2"))
    assert calls(lines, "compare.py") == [f"fft_r2 full --baselines {' '.join(NOISE_BASELINES['fft_r2'])}"]


def test_a_released_run_named_in_the_environment_is_not_made(tmp_path):
    kept = {"RELEASED_RUN": str(tmp_path / "kept")}
    assert calls(dry_run("released", "BLOCK=fft_r2"), "run.py") == [RELEASED_FLOW]
    assert calls(dry_run("released", "BLOCK=fft_r2", env=kept), "run.py") == []

    runs = calls(dry_run("full", "BLOCK=fft_r2", env=kept), "run.py")
    assert all(run.startswith("fft_r2 full ") for run in runs)
    assert {f"fft_r2 full {target}" for target in ["start", "tool"] + NOISE_BASELINES["fft_r2"]} <= set(runs)


def tree_flow(block: str):
    spec = importlib.util.spec_from_file_location("run_of_tree", ROOT / "flow" / "run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.Flow(block, "full", 1)


# RELEASED_RUN in the environment: unset, set but empty, or naming a kept folder
KEPT_RELEASES = {"unset": None, "empty": "", "kept folder": "kept"}


@pytest.mark.parametrize("setting", sorted(KEPT_RELEASES))
def test_the_drop_settings_and_make_full_agree_on_the_released_run(tmp_path, monkeypatch, setting):
    value = KEPT_RELEASES[setting]
    monkeypatch.delenv("RELEASED_RUN", raising=False)
    env = {}
    if value is not None:
        value = str(tmp_path / value) if value else ""
        env = {"RELEASED_RUN": value}
        monkeypatch.setenv("RELEASED_RUN", value)

    # An empty setting names no folder, so the tree's own released run is meant
    folder = Path(value) if value else ROOT / "build" / "fft_full" / "results" / "asap7" / "fft" / "tool"
    settings = tree_flow("fft_r2").released_settings("tool", {"STITCH": "basilisk"})
    assert settings == {
        "RELEASED_CHAIN_PLAN": str(folder / "scan_reorder" / "plan.json"),
        "RELEASED_DB": str(folder / "4_1_reorder_input.odb"),
        "RELEASED_TEST_PLAN": str(ROOT / "tests" / "cases" / "fft" / "plan_full.toml"),
        "RENAME_MAP": str(ROOT / "tests" / "cases" / "fft_r2" / "rename_full.map")}

    made = RELEASED_FLOW in calls(dry_run("full", "BLOCK=fft_r2", env=env), "run.py")
    assert made == (not value)


# make -j3 on the full-size targets, with every flow script replaced

FAKE_FLOW = """#!/bin/sh
step="$(basename "$1" .py) $2 $4"
if [ "$5" = "--through" ]; then step="$step $6"; fi
echo "begin $step" >> "$FAKE_LOG"
if [ "$step" = "$FAKE_SLOW" ]; then sleep 2; else sleep 0.5; fi
echo "end $step" >> "$FAKE_LOG"
[ "$step" != "$FAKE_FAIL" ]
"""

RELEASED_STEP = "run fft tool cts"


def fake_flow(folder: Path, target: str, block: str, fail: str = "none", slow: str = "none",
              env: dict | None = None) -> tuple[int, list[str]]:
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy2(ROOT / "Makefile", folder / "Makefile")
    for settings in ROOT.glob("tests/cases/*/flow/drop.mk"):
        copied = folder / settings.relative_to(ROOT)
        copied.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(settings, copied)
    python = folder / "fake_python"
    python.write_text(FAKE_FLOW)
    python.chmod(0o755)
    log = folder / "make.log"
    env = make_env() | {"FAKE_LOG": str(log), "FAKE_FAIL": fail, "FAKE_SLOW": slow} | (env or {})
    result = subprocess.run(["make", "-j3", "--no-print-directory", "-C", str(folder), target,
                             f"BLOCK={block}", f"PYTHON={python}", "CORES=1"], capture_output=True,
                            text=True, env=env, timeout=120)
    return result.returncode, log.read_text().splitlines()


def position(log: list[str], line: str) -> int:
    assert line in log, line
    return log.index(line)


@pytest.mark.parametrize("block", BLOCKS)
def test_make_j3_full_judges_every_run_side_by_side_and_then_compares(tmp_path, block):
    status, log = fake_flow(tmp_path, "full", block)

    assert status == 0
    runs = [f"run {block} {run.split()[-1]}" for run in full_runs(block)]
    runs += [RELEASED_STEP] if released_runs(block) else []
    assert sorted(line for line in log if line.startswith("end run ")) == sorted(f"end {run}" for run in runs)

    judges = [f"judge {block} {variant}" for variant in judged(block)]
    first_judge = min(position(log, f"begin {judge}") for judge in judges)
    assert all(position(log, f"end {run}") < first_judge for run in runs)
    first_end = min(position(log, f"end {judge}") for judge in judges)
    assert sum(position(log, f"begin {judge}") < first_end for judge in judges) == 3

    compare = position(log, f"begin compare {block} --baselines")
    assert all(position(log, f"end {judge}") < compare for judge in judges)
    assert log[-1] == f"end compare {block} --baselines"


@pytest.mark.parametrize("variant", judged("fft"))
def test_a_failing_judge_stops_make_before_the_comparison(tmp_path, variant):
    for target in ("full", "judge-full"):
        status, log = fake_flow(tmp_path / target, target, "fft", fail=f"judge fft {variant}")

        assert status != 0, target
        assert f"end judge fft {variant}" in log, target
        assert not any(line.startswith("begin compare") for line in log), target


def test_baseline1_error_does_not_stop_full(tmp_path):
    status, log = fake_flow(tmp_path, "full", "fft", fail="run fft baseline1")

    assert status == 0
    assert "end run fft baseline1" in log
    assert log[-1] == "end compare fft --baselines"


def test_make_j3_full_of_a_drop_block_holds_only_its_tool_flow_for_the_released_run(tmp_path):
    status, log = fake_flow(tmp_path, "full", "fft_r2", slow=RELEASED_STEP)

    assert status == 0
    assert log.count(f"begin {RELEASED_STEP}") == 1
    released = position(log, f"end {RELEASED_STEP}")
    assert position(log, "begin run fft_r2 tool") > released
    assert any(position(log, f"begin run fft_r2 {baseline}") < released for baseline in NOISE_BASELINES["fft_r2"])
    assert all(position(log, f"begin run fft_r2 {baseline}") > position(log, "end run fft_r2 start")
               for baseline in NOISE_BASELINES["fft_r2"])
    assert log[-1] == "end compare fft_r2 --baselines"


def test_a_failing_released_run_stops_the_drop_blocks_tool_flow(tmp_path):
    status, log = fake_flow(tmp_path, "full", "fft_r2", fail=RELEASED_STEP)

    assert status != 0
    assert f"end {RELEASED_STEP}" in log
    assert "begin run fft_r2 tool" not in log
    assert not any(line.startswith(("begin judge", "begin compare")) for line in log)


def test_a_kept_release_lets_the_drop_blocks_tool_flow_go_first(tmp_path):
    status, log = fake_flow(tmp_path, "full", "fft_r2", env={"RELEASED_RUN": str(tmp_path / "kept")})

    assert status == 0
    assert all(line.split()[2] == "fft_r2" for line in log), log
    assert log[:2] == ["begin run fft_r2 start", "end run fft_r2 start"]
    assert "begin run fft_r2 tool" in log[2:5]
    assert log[-1] == "end compare fft_r2 --baselines"
