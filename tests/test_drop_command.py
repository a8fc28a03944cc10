"""basilisk drop end to end in OpenROAD, on the released and new netlists of the small drop case."""

import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "small" / "drop"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
NLDM = PLATFORM / "lib" / "NLDM"
LIBERTY = [NLDM / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
           NLDM / "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
           NLDM / "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]
CORNER_LIBERTY = ["asap7sc7p5t_AO_RVT_{}_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_{}_nldm_220122.lib.gz",
                  "asap7sc7p5t_OA_RVT_{}_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_RVT_{}_nldm_211120.lib.gz",
                  "asap7sc7p5t_SEQ_RVT_{}_nldm_220123.lib"]
OUTPUTS = ["chains.json", "chains.scandef", "chains.txt", "changes.tcl", "drop.json", "drop.txt",
           "plan.json"]


def openroad(script: Path, timeout=600):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=timeout,
                            env=dict(os.environ, TMPDIR="/tmp"))
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return result


def basilisk(*arguments, timeout=600):
    return subprocess.run([str(ROOT / "bin" / "basilisk"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=timeout,
                          env=dict(os.environ, TMPDIR="/tmp"))


def liberty_args(files=LIBERTY, option="--liberty"):
    return [word for path in files for word in (option, path)]


def build_database(folder: Path, side: str) -> Path:
    database = folder / f"{side}.odb"
    script = folder / f"build_{side}.tcl"
    script.write_text(f"set case_dir {CASE / side}\nset top drop_block\nset out_db {database}\n"
                      f"set liberty_files [list {' '.join(map(str, LIBERTY))}]\n"
                      f"source {ROOT / 'tests' / 'cases' / 'small' / 'build_db.tcl'}\n")
    openroad(script)
    return database


def replay(database: Path, changes: Path, out: Path) -> Path:
    script = out.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nsource {ROOT / 'tcl' / 'basilisk.tcl'}\n"
                      f"basilisk::replay {changes}\nwrite_db {out}\n"
                      f"write_verilog {out.with_suffix('.v')}\n")
    result = openroad(script)
    assert "applied" in result.stdout, result.stdout[-3000:]
    return out


def trace(database: Path, out: Path, plan: Path):
    result = basilisk("trace", "--db", database, *liberty_args(), "--plan", plan,
                      "--scandef", out / "chains.scandef", "--chains", out / "chains.json",
                      "--out", out / "trace.txt")
    assert result.returncode == 0 and "PASS" in result.stdout, result.stdout + result.stderr
    return result


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("drop")
    released = build_database(folder, "released")
    new = build_database(folder, "new")
    stitched = folder / "released_out"
    result = basilisk("stitch", "--db", released, "--plan", CASE / "plan.toml", "--sdc",
                      CASE / "shift.sdc", *liberty_args(), "--out", stitched)
    assert result.returncode == 0, result.stdout + result.stderr
    return {"folder": folder, "released": released, "new": new, "chains": stitched / "plan.json",
            "report": stitched / "chains.json"}


def drop_args(case, out, plan="plan.toml", **changes):
    options = {"--chains": case["chains"], "--released-db": case["released"], "--db": case["new"],
               "--plan": CASE / plan, "--sdc": CASE / "shift.sdc", "--rename": CASE / "rename.map",
               "--out": out}
    if plan != "plan.toml":
        options["--released-plan"] = CASE / "plan.toml"
    options.update(changes)
    words = []
    for option, value in options.items():
        if value is not None:
            words += [option, value]
    return words + liberty_args()


@pytest.fixture(scope="module")
def dropped(case):
    out = case["folder"] / "drop_out"
    result = basilisk("drop", *drop_args(case, out))
    assert result.returncode == 0, result.stdout + result.stderr
    return out, result


def test_the_drop_writes_its_seven_files(dropped):
    out, result = dropped
    assert sorted(os.listdir(out)) == OUTPUTS
    assert "basilisk drop: drop_block, 20 scan cells on 2 chains of 10 to 10" in result.stdout
    # the tied head of the hand-stitched run keeps both cells off the chains
    warnings = [line for line in result.stderr.splitlines() if line.startswith("basilisk: warning:")]
    assert warnings == ["basilisk: warning: 2 dont-touch scan cells are not stitched, because their "
                        "hand-stitched run starts at a tied or unconnected SI pin: bist0_reg, bist1_reg"]
    assert re.search(r"^  dont-touch, not stitched +2$", result.stdout, re.M), result.stdout
    plan = json.loads((out / "plan.json").read_text())
    assert plan["format"] == "basilisk-chain-plan" and plan["stage"] == "drop"
    report = json.loads((out / "chains.json").read_text())
    assert report["stage"] == "drop"
    changes = (out / "changes.tcl").read_text()
    assert changes.startswith("basilisk::begin -design drop_block -stage drop ")


def test_the_drop_report_names_every_change(case, dropped):
    out, _ = dropped
    report = json.loads((out / "drop.json").read_text())
    counts = report["counts"]
    assert counts["released_cells"] == 20 and counts["new_cells"] == 20
    assert counts["renamed"] == 3 and counts["added"] == 4 and counts["removed"] == 4
    rows = {(row["status"], row["name"] or row["released_name"]): row for row in report["cells"]}
    assert rows[("removed", "a5_reg")]["reason"] == "no match"
    assert rows[("removed", "h1_reg")]["reason"] == "no match"
    # a tied head takes the whole hand-stitched run out
    assert rows[("removed", "bist0_reg")]["reason"] == "dont-touch, not stitched"
    assert rows[("removed", "bist1_reg")]["reason"] == "dont-touch, not stitched"
    assert {name for status, name in rows if status == "added"} == {"e0_reg", "e1_reg", "s0_reg",
                                                                   "s1_reg"}
    b2 = next(row for row in report["cells"] if row["name"] == "b2_reg")
    assert b2["reason"] == "class changed" and b2["steps"][0] == "pick-up"
    assert report["rename_map"]["renames"] == 3 and report["rename_map"]["on_chains"] == 3
    assert len(report["rename_map"]["sha256"]) == 64
    assert report["released"]["netlist_digest"] == json.loads(case["chains"].read_text())["netlist_digest"]
    assert report["wire"]["stitch"] is not None and report["wire"]["new"] > 0
    text = (out / "drop.txt").read_text()
    assert "Netlist drop of drop_block" in text and "dont-touch, not stitched" in text

    chains = json.loads((out / "chains.json").read_text())
    orders = [[e["instance"] for e in chain["elements"] if e["kind"] == "cell"] for chain in chains["chains"]]
    order = next(o for o in orders if "s0_reg" in o)
    assert order[order.index("s0_reg") + 1] == "s1_reg"
    order = next(o for o in orders if "shadow0_reg" in o)
    assert order[order.index("shadow0_reg") + 1] == "shadow1_reg"
    unstitched = {entry["instance"]: entry["reason"] for entry in chains["unstitched"]}
    assert unstitched == {"bist0_reg": "dont-touch, not stitched", "bist1_reg": "dont-touch, not stitched"}


def test_the_flow_buffer_on_a_scan_out_port_stays_and_takes_the_chain(dropped):
    out, _ = dropped
    changes = (out / "changes.tcl").read_text()
    assert "basilisk::disconnect -inst u_so_buf -pin A -net so_tie" in changes
    assert "basilisk::connect -inst u_so_buf -pin A -net" in changes
    assert "bsk_scan_out_1" not in changes
    assert "-inst u_so_buf -from" not in changes


def test_the_drop_replays_traces_and_shifts(case, dropped):
    out, _ = dropped
    stitched = replay(case["new"], out / "changes.tcl", case["folder"] / "dropped.odb")
    trace(stitched, out, CASE / "plan.toml")
    simulated = subprocess.run(
        ["/usr/bin/python3", str(ROOT / "tests" / "shiftsim" / "run_shiftsim.py"),
         "--netlist", str(stitched.with_suffix(".v")), "--chains", str(out / "chains.json"),
         "--work", str(case["folder"] / "shiftsim"), "--jobs", "2"],
        capture_output=True, text=True, timeout=900, env=dict(os.environ, TMPDIR="/tmp"))
    assert simulated.returncode == 0, simulated.stdout[-3000:] + simulated.stderr[-3000:]
    assert "SHIFT PASS 2 chains" in simulated.stdout


def test_the_reorder_takes_the_drops_chain_plan(case, dropped):
    out, _ = dropped
    folder = case["folder"]
    stitched = folder / "dropped.odb"
    if not stitched.exists():
        replay(case["new"], out / "changes.tcl", stitched)
    fast = [NLDM / name.format("FF") for name in CORNER_LIBERTY]
    slow = [NLDM / name.format("SS") for name in CORNER_LIBERTY]
    clocked = folder / "clocked.odb"
    script = folder / "tree.tcl"
    script.write_text(f"set in_db {stitched}\nset out_db {clocked}\nset sdc {CASE / 'shift.sdc'}\n"
                      f"set liberty_files [list {' '.join(map(str, fast))}]\n"
                      f"source {ROOT / 'tests' / 'cases' / 'small' / 'build_tree.tcl'}\n")
    openroad(script)
    reordered = folder / "reorder_out"
    result = basilisk("reorder", "--db", clocked, "--plan", CASE / "plan.toml", "--chains",
                      out / "plan.json", *liberty_args(slow, "--liberty-slow"),
                      *liberty_args(fast, "--liberty-fast"), "--sdc", CASE / "shift.sdc",
                      "--sdc-func", CASE / "func.sdc", "--rc-script", CASE / "rc.tcl",
                      "--out", reordered, timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    before = json.loads((out / "chains.json").read_text())
    after = json.loads((reordered / "chains.json").read_text())
    assert after["stage"] == "reorder"
    for old, new in zip(before["chains"], after["chains"]):
        assert old["name"] == new["name"] and old["length"] == new["length"]
        assert sorted(e["instance"] for e in old["elements"]) == sorted(e["instance"] for e in new["elements"])

    # the usual released plan is the reorder's, with the clock-built database
    again = folder / "drop_after_reorder"
    result = basilisk("drop", *drop_args(case, again, **{
        "--chains": reordered / "plan.json", "--released-db": clocked, "--rename": None}))
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    report = json.loads((again / "drop.json").read_text())
    assert report["released"]["stage"] == "reorder"
    assert report["counts"]["removed"] == report["counts"]["added"] == 0
    assert report["counts"]["new_cells"] == 20


def test_a_segment_from_falling_to_rising_is_placed_where_the_chain_stays_legal(case):
    out = case["folder"] / "bridge_out"
    result = basilisk("drop", *drop_args(case, out, plan="bridge.toml"))
    assert result.returncode == 0, result.stdout + result.stderr
    chains = json.loads((out / "chains.json").read_text())
    for chain in chains["chains"]:
        cells = [e for e in chain["elements"] if e["kind"] == "cell"]
        edges = [cell["edge"] for cell in cells]
        assert edges == sorted(edges, key=lambda edge: edge != "fall"), chain["name"]
        names = [cell["instance"] for cell in cells]
        if "f0_reg" in names:
            assert names[names.index("f0_reg") + 1] == "e0_reg"
    stitched = replay(case["new"], out / "changes.tcl", case["folder"] / "bridge.odb")
    trace(stitched, out, CASE / "bridge.toml")


def test_dry_run_writes_nothing(case):
    out = case["folder"] / "dry"
    result = basilisk("drop", *drop_args(case, out), "--dry-run")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "dry run, nothing written" in result.stdout
    assert not out.exists()


# The drop rows of the error table

def edit_json(source: Path, target: Path, change) -> Path:
    data = json.loads(source.read_text())
    change(data)
    target.write_text(json.dumps(data))
    return target


def set_master(data):
    cell = data["chains"][0]["elements"][0]["cell"]
    cell["master"] = "SDFHx2_ASAP7_75t_R" if cell["master"].startswith("SDFH") else "SDFLx2_ASAP7_75t_R"


def with_spare_cell(case) -> Path:
    """The released database with one more buffer: every chain cell is there, the digest differs."""
    edited = case["folder"] / "released_spare.odb"
    if not edited.exists():
        script = case["folder"] / "spare_cell.tcl"
        script.write_text(f"read_db {case['released']}\n"
                          f"odb::dbInst_create [ord::get_db_block] "
                          f"[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spare_buf\n"
                          f"write_db {edited}\n")
        openroad(script)
    return edited


def error_cases(case):
    folder = case["folder"]
    maps = {}
    for name, text in (("two_words", "a1_reg\n"), ("missing", "a1_reg a9_reg\n"),
                       ("twice", "a1_reg a1_new_reg\na4_reg a1_new_reg\n")):
        maps[name] = folder / f"{name}.map"
        maps[name].write_text(text)
    return {
        "chain report": ({"--chains": case["report"]}, ["chains.json", "basilisk-chains"]),
        # the new netlist lacks released chain cells, which are named before the digests
        "another netlist": ({"--released-db": case["new"]}, ["not in the released database"]),
        "another digest": ({"--released-db": with_spare_cell(case)}, ["released database", "netlist digest",
                                                                        "another netlist"]),
        "edited master": ({"--chains": edit_json(case["chains"], folder / "master.json", set_master)},
                          ["x2_ASAP7_75t_R", "x1_ASAP7_75t_R"]),
        "another test plan": ({"--released-plan": CASE / "bridge.toml"}, ["bridge.toml", "digest"]),
        "design names": ({"--chains": edit_json(case["chains"], folder / "design.json",
                                                lambda data: data.update(design="other_block"))},
                         ["other_block", "drop_block"]),
        "chain count": ({"--plan": CASE / "count.toml", "--released-plan": CASE / "plan.toml"},
                        ["chains.count", "1", "2"]),
        "port roles": ({"--plan": CASE / "swapped_ports.toml", "--released-plan": CASE / "plan.toml"},
                       ["chains.scan_enable", "test_mode", "scan_en"]),
        "map line": ({"--rename": maps["two_words"]}, ["two_words.map", "line 1"]),
        "map name": ({"--rename": maps["missing"]}, ["line 1", "a9_reg"]),
        "map twice": ({"--rename": maps["twice"]}, ["lines 1 and 2", "a1_new_reg"]),
        "segment removed": ({"--plan": CASE / "shadow_excluded.toml", "--released-plan": CASE / "plan.toml"},
                            ["cfg_shadow", "shadow1_reg", "excluded"]),
        "segment not listed": ({"--plan": CASE / "shadow_dropped.toml", "--released-plan": CASE / "plan.toml"},
                               ["cfg_shadow", "shadow1_reg"]),
        "segment out of order": ({"--plan": CASE / "shadow_swapped.toml",
                                  "--released-plan": CASE / "plan.toml"},
                                 ["cfg_shadow", "shadow1_reg", "shadow0_reg"]),
        "no stitchable match": ({"--plan": CASE / "exclude_released.toml", "--released-plan": CASE / "plan.toml"},
                                ["20 scan cells of the released chains", "4 scan cells"]),
        "dont-touch behind an excluded flop": ({"--db": case["released"], "--rename": None,
                                                "--plan": CASE / "exclude_bist_driver.toml",
                                                "--released-plan": CASE / "plan.toml"},
                                               ["bist0_reg", "b3_reg"]),
    }


ERRORS = ["chain report", "another netlist", "another digest", "edited master", "another test plan", "design names",
          "chain count", "port roles", "map line", "map name", "map twice", "segment removed",
          "segment not listed", "segment out of order", "no stitchable match",
          "dont-touch behind an excluded flop"]


@pytest.mark.parametrize("name", ERRORS)
def test_every_drop_error_stops_with_its_message_and_no_output(case, name):
    changes, needles = error_cases(case)[name]
    out = case["folder"] / f"error_{name.replace(' ', '_')}"
    result = basilisk("drop", *drop_args(case, out, **changes))
    assert result.returncode == 2, result.stdout + result.stderr
    lines = [line for line in result.stderr.splitlines() if line.startswith("basilisk: error:")]
    assert len(lines) == 1, result.stderr
    for needle in needles:
        assert needle in lines[0], lines[0]
    assert not out.exists()
    assert not any(path.name.startswith(".basilisk-") for path in case["folder"].iterdir())


def test_the_same_options_without_a_fault_succeed(case):
    # so that each error above comes from its own fault, not from the harness
    out = case["folder"] / "good_again"
    result = basilisk("drop", *drop_args(case, out))
    assert result.returncode == 0, result.stdout + result.stderr
    shutil.rmtree(out)


def test_the_netlist_cross_check(case):
    good = basilisk("drop", *drop_args(case, None), "--netlist", CASE / "new" / "netlist.v", "--dry-run")
    assert good.returncode == 0, good.stdout + good.stderr
    bad = basilisk("drop", *drop_args(case, None), "--netlist", CASE / "released" / "netlist.v",
                   "--dry-run")
    assert bad.returncode == 2 and "is not in the database" in bad.stderr, bad.stderr
