"""The tool flow's stitch hook on the small drop case: stitch or drop, and its errors."""

from __future__ import annotations

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

ROOT = support.ROOT
HOOK = ROOT / "tcl" / "hooks" / "stitch_basilisk.tcl"
CASE = ROOT / "tests" / "cases" / "small" / "drop"
NLDM = support.PLATFORM / "lib" / "NLDM"
LIBERTY = [NLDM / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
           NLDM / "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
           NLDM / "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]
STITCH_FILES = ["chains.json", "chains.scandef", "chains.txt", "changes.tcl", "plan.json"]
DROP_FILES = sorted(STITCH_FILES + ["drop.json", "drop.txt"])


def basilisk(*arguments) -> subprocess.CompletedProcess:
    return subprocess.run([str(ROOT / "bin" / "basilisk"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=600)


def build_database(folder: Path, side: str) -> Path:
    database = folder / f"{side}.odb"
    script = (f"set case_dir {CASE / side}\nset top drop_block\nset out_db {database}\n"
              f"set liberty_files [list {' '.join(map(str, LIBERTY))}]\n"
              f"source {ROOT / 'tests' / 'cases' / 'small' / 'build_db.tcl'}\n")
    result = support.run_openroad(script, folder)
    assert result.returncode == 0 and database.exists(), result.stdout[-3000:] + result.stderr[-3000:]
    return database


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("stitch_hook")
    released = build_database(folder, "released")
    new = build_database(folder, "new")
    out = folder / "released_scan"
    result = basilisk("stitch", "--db", released, "--plan", CASE / "plan.toml",
                      "--sdc", CASE / "shift.sdc",
                      *[word for path in LIBERTY for word in ("--liberty", path)], "--out", out)
    assert result.returncode == 0, result.stdout + result.stderr
    return {"folder": folder, "released": released, "new": new, "chains": out / "plan.json"}


def drop_settings(case) -> dict[str, str]:
    return {"RELEASED_CHAIN_PLAN": str(case["chains"]), "RELEASED_DB": str(case["released"]),
            "RELEASED_TEST_PLAN": str(CASE / "plan.toml"), "RENAME_MAP": str(CASE / "rename.map")}


class HookRun:
    def __init__(self, result, results: Path):
        self.result = result
        self.results = results
        self.stdout = result.stdout
        self.before = support.read_dump(results / "before.dump")
        self.after = support.read_dump(results / "after.dump")

    @property
    def error(self) -> str | None:
        for line in self.stdout.splitlines():
            if line.startswith("HOOK ERROR: "):
                return line[len("HOOK ERROR: "):]
        return None

    def scan(self) -> list[str]:
        folder = self.results / "scan_stitch"
        return sorted(path.name for path in folder.iterdir()) if folder.exists() else []


def run_hook(case, tmp_path: Path, settings: dict[str, str], earlier: bool = True) -> HookRun:
    """Source the hook in a session holding the new placed database, as the flow's
    resize stage does, with the flow's variables and the given block settings. An
    earlier run's scan_stitch folder is left in the results folder first."""
    results = tmp_path / "results"
    if earlier:
        (results / "scan_stitch").mkdir(parents=True)
        (results / "scan_stitch" / "changes.tcl").write_text("# an earlier run's change list\n")
    results.mkdir(exist_ok=True)
    env = {"PROJECT_ROOT": str(ROOT), "RESULTS_DIR": str(results),
           "TEST_PLAN": str(CASE / "plan.toml"), "SHIFT_SDC": str(CASE / "shift.sdc"),
           "SLOW_LIB_FILES": " ".join(map(str, LIBERTY))}
    env.update(settings)
    script = f"""
{support.DUMP_TCL}
read_db {case["new"]}
dump_block {results / "before.dump"}
if {{[catch {{source {HOOK}}} message]}} {{
  puts "HOOK ERROR: [lindex [split $message \\n] 0]"
}}
dump_block {results / "after.dump"}
write_db {results / "after.odb"}
"""
    result = support.run_openroad(script, tmp_path, env, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return HookRun(result, results)


def trace(run: HookRun, plan: Path = CASE / "plan.toml") -> None:
    scan = run.results / "scan_stitch"
    result = basilisk("trace", "--db", run.results / "after.odb", "--plan", plan,
                      *[word for path in LIBERTY for word in ("--liberty", path)],
                      "--scandef", scan / "chains.scandef", "--chains", scan / "chains.json",
                      "--out", run.results / "trace.txt")
    assert result.returncode == 0 and "PASS" in result.stdout, result.stdout + result.stderr


def assert_untouched(run: HookRun) -> None:
    assert run.after == run.before
    assert run.scan() == []
    assert not (run.results / "3_3_place_gp_stitch_input.odb").exists()
    assert not (run.results / "3_4_stitched.v").exists()


# The choice between stitch and drop

def test_without_a_released_chain_plan_the_hook_stitches(case, tmp_path):
    run = run_hook(case, tmp_path, {})
    assert run.error is None, run.stdout[-3000:]
    assert "basilisk stitch took" in run.stdout and "basilisk drop" not in run.stdout
    assert run.scan() == STITCH_FILES
    assert json.loads((run.results / "scan_stitch" / "plan.json").read_text())["stage"] == "stitch"
    assert run.after != run.before
    assert (run.results / "3_4_stitched.v").exists()
    assert not (run.results / "3_3_place_gp_stitch_input.odb").exists()
    trace(run)


def test_blank_settings_count_as_unset(case, tmp_path):
    blank = {name: "  " for name in drop_settings(case)}
    run = run_hook(case, tmp_path, blank)
    assert run.error is None, run.stdout[-3000:]
    assert "basilisk stitch took" in run.stdout
    assert run.scan() == STITCH_FILES


def test_a_released_chain_plan_makes_the_hook_drop(case, tmp_path):
    run = run_hook(case, tmp_path, drop_settings(case))
    assert run.error is None, run.stdout[-3000:]
    assert "basilisk drop took" in run.stdout and "basilisk stitch took" not in run.stdout
    assert run.scan() == DROP_FILES
    scan = run.results / "scan_stitch"
    plan = json.loads((scan / "plan.json").read_text())
    assert plan["stage"] == "drop"
    report = json.loads((scan / "drop.json").read_text())
    released = json.loads(case["chains"].read_text())
    assert report["released"]["netlist_digest"] == released["netlist_digest"]
    assert report["released"]["stage"] == "stitch"
    counts = report["counts"]
    assert (counts["renamed"], counts["added"], counts["removed"]) == (3, 4, 4)
    assert report["rename_map"]["renames"] == 3

    # the replay in the hook's session gives the database that the outputs describe
    assert plan["netlist_digest"] == support.digest_from_dump(run.before)
    assert run.after != run.before
    assert (run.results / "3_4_stitched.v").exists()
    assert not (run.results / "3_3_place_gp_stitch_input.odb").exists()
    trace(run)


def test_the_rename_map_is_optional(case, tmp_path):
    settings = drop_settings(case)
    del settings["RENAME_MAP"]
    run = run_hook(case, tmp_path, settings)
    assert run.error is None, run.stdout[-3000:]
    report = json.loads((run.results / "scan_stitch" / "drop.json").read_text())
    assert report["rename_map"] is None
    # without the map a1_reg's rename reads as a removal and an addition, and the
    # swapped pair matches by name
    counts = report["counts"]
    assert (counts["renamed"], counts["added"], counts["removed"]) == (0, 5, 5)
    trace(run)


def test_the_drops_outputs_replace_an_earlier_runs(case, tmp_path):
    run = run_hook(case, tmp_path, drop_settings(case))
    assert run.error is None, run.stdout[-3000:]
    changes = (run.results / "scan_stitch" / "changes.tcl").read_text()
    assert changes.startswith("basilisk::begin -design drop_block -stage drop ")


# Errors of the settings, each before the first edit and with no output left

def missing(case, tmp_path):
    return {name: str(tmp_path / "released" / f"gone_{name.lower()}") for name in drop_settings(case)}


SETTING_ERRORS = {
    "chain plan missing": (lambda case, gone: {"RELEASED_CHAIN_PLAN": gone["RELEASED_CHAIN_PLAN"]},
                           "stitch hook: RELEASED_CHAIN_PLAN names {RELEASED_CHAIN_PLAN}, which does not exist"),
    "database missing": (lambda case, gone: {"RELEASED_DB": gone["RELEASED_DB"]},
                         "stitch hook: RELEASED_DB names {RELEASED_DB}, which does not exist"),
    "test plan missing": (lambda case, gone: {"RELEASED_TEST_PLAN": gone["RELEASED_TEST_PLAN"]},
                          "stitch hook: RELEASED_TEST_PLAN names {RELEASED_TEST_PLAN}, which does not exist"),
    "rename map missing": (lambda case, gone: {"RENAME_MAP": gone["RENAME_MAP"]},
                           "stitch hook: RENAME_MAP names {RENAME_MAP}, which does not exist"),
    "test plan a folder": (lambda case, gone: {"RELEASED_TEST_PLAN": str(CASE)},
                           f"stitch hook: RELEASED_TEST_PLAN names {CASE}, which is not a file"),
    "no database": (lambda case, gone: {"RELEASED_DB": ""},
                    "stitch hook: RELEASED_CHAIN_PLAN is set, but RELEASED_DB is not"),
    "no test plan": (lambda case, gone: {"RELEASED_TEST_PLAN": ""},
                     "stitch hook: RELEASED_CHAIN_PLAN is set, but RELEASED_TEST_PLAN is not"),
    "no chain plan": (lambda case, gone: {"RELEASED_CHAIN_PLAN": ""},
                      "stitch hook: RELEASED_DB, RELEASED_TEST_PLAN, RENAME_MAP set without "
                      "RELEASED_CHAIN_PLAN"),
}


@pytest.mark.parametrize("fault", sorted(SETTING_ERRORS))
def test_a_bad_setting_stops_the_hook_with_the_design_untouched(case, tmp_path, fault):
    change, message = SETTING_ERRORS[fault]
    gone = missing(case, tmp_path)
    settings = drop_settings(case)
    settings.update(change(case, gone))
    run = run_hook(case, tmp_path, settings)
    assert run.error == message.format(**gone), run.stdout[-3000:]
    assert "basilisk drop took" not in run.stdout and "basilisk stitch took" not in run.stdout
    assert_untouched(run)


def test_a_database_named_alone_stops_the_hook(case, tmp_path):
    run = run_hook(case, tmp_path, {"RELEASED_DB": str(case["released"])})
    assert run.error == "stitch hook: RELEASED_DB set without RELEASED_CHAIN_PLAN"
    assert_untouched(run)


def test_the_drops_own_error_stops_the_hook_with_the_design_untouched(case, tmp_path):
    # a released test plan that the released chains were not built for
    other = tmp_path / "other_plan.toml"
    other.write_text((CASE / "plan.toml").read_text().replace("max_length = 12", "max_length = 13"))
    settings = drop_settings(case)
    settings["RELEASED_TEST_PLAN"] = str(other)
    run = run_hook(case, tmp_path, settings)
    assert run.error is not None and "child process exited abnormally" in run.error, run.stdout[-3000:]
    assert "basilisk: error:" in run.result.stderr and "built for another test plan" in run.result.stderr, \
        run.result.stderr[-3000:]
    assert run.after == run.before
    assert run.scan() == []
    assert not (run.results / "3_4_stitched.v").exists()
