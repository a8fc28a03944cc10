"""basilisk holdcheck end to end on a small placed chain, in OpenROAD."""

from __future__ import annotations

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "unit" / "holdcheck"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"

# the platform's RVT Liberty for one corner (SS or FF)
CORNER_FILES = ["asap7sc7p5t_AO_RVT_{}_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_{}_nldm_220122.lib.gz",
                "asap7sc7p5t_OA_RVT_{}_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_RVT_{}_nldm_220123.lib",
                "asap7sc7p5t_SIMPLE_RVT_{}_nldm_211120.lib.gz"]

GATED = ["g0/SI", "g1/SI", "g2/SI"]
UNGATED = ["f0/SI", "f1/SI", "lk/D", "r0/SI", "scan_out[0]"]


def corner_liberty(corner: str) -> list[Path]:
    files = [NLDM / name.format(corner) for name in CORNER_FILES]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise AssertionError(f"kit Liberty missing: {missing}")
    return files


def require_openroad() -> None:
    if shutil.which("openroad") is None:
        raise AssertionError("openroad is not on PATH, so this test cannot run")


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    """The chain of netlist.v placed by floorplan.tcl, and its SPEF from the placement."""
    require_openroad()
    folder = tmp_path_factory.mktemp("holdcheck")
    db = folder / "holdchain.odb"
    spef = folder / "holdchain.spef"
    typical = sorted(NLDM.glob("asap7sc7p5t_*_RVT_TT_nldm_2*.lib*"))
    script = folder / "build.tcl"
    script.write_text(f"set case_dir {CASE}\nset top holdchain\nset out_db {db}\nset out_spef {spef}\n"
                      f"set liberty_files {{{' '.join(map(str, typical))}}}\n"
                      f"source {CASE / 'make_db.tcl'}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=folder,
                            env=dict(os.environ, FLOW_HOME=str(FLOW_HOME)), capture_output=True, text=True,
                            timeout=300)
    if result.returncode != 0 or not db.exists() or not spef.exists():
        raise AssertionError(f"database build failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return folder, db, spef


# Two dummy loads on clk_a as the clock tree leaves them: clkload0 with no net
# on its output, clkload1 on a net of its own
DUMMY_LOADS = """
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y} {clkload0 5.994 8.1 clkload1 11.988 8.1} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect [$block findNet clk_a]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
[[$block findInst clkload1] findITerm Y] connect [odb::dbNet_create $block clkload1_y]
"""


# An input port on a net of its own, as test mode is left when the flow ties
# the clock gates' test enable
UNUSED_PORT = """
set block [ord::get_db_block]
[odb::dbBTerm_create [odb::dbNet_create $block spare_in] spare_in] setIoType INPUT
place_pin -pin_name spare_in -layer M4 -location {0 10}
"""


def edit_placed(placed, name: str, edit: str) -> tuple[Path, Path, str]:
    """Apply an odb edit to the placed chain, write a SPEF after it and report what the SPEF leaves out."""
    folder, db, _ = placed
    edited = folder / f"{name}.odb"
    spef = folder / f"{name}.spef"
    typical = sorted(NLDM.glob("asap7sc7p5t_*_RVT_TT_nldm_2*.lib*"))
    script = folder / f"{name}.tcl"
    script.write_text(f"read_db {db}\n"
                      + "".join(f"read_liberty {path}\n" for path in typical)
                      + edit
                      + f"write_db {edited}\n"
                      + "source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl\n"
                      + f"estimate_parasitics -placement -spef_file {spef}\n"
                      + f"read_spef {spef}\nreport_parasitic_annotation -report_unannotated\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=folder,
                            env=dict(os.environ, FLOW_HOME=str(FLOW_HOME)), capture_output=True, text=True,
                            timeout=300)
    if result.returncode != 0 or not edited.exists() or not spef.exists():
        raise AssertionError(f"{name} build failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return edited, spef, result.stdout


@pytest.fixture(scope="module")
def dummy_loads(placed):
    """The placed chain with the tree's dummy loads added, and a SPEF written after them."""
    loaded, spef, log = edit_placed(placed, "dummy_loads", DUMMY_LOADS)
    # the timer must list both outputs as drivers without parasitics, or the tests below prove nothing
    listed = log[log.index("Found 2 unannotated drivers."):].splitlines()
    assert [line.strip() for line in listed[1:3]] == ["clkload0/Y", "clkload1/Y"], log[-2000:]
    return placed[0], loaded, spef


@pytest.fixture(scope="module")
def unused_port(placed):
    """The placed chain with an input port that drives nothing, and a SPEF written after it."""
    extended, spef, log = edit_placed(placed, "unused_port", UNUSED_PORT)
    # the timer must list the port as a driver without parasitics, or the tests below prove nothing
    listed = log[log.index("Found 1 unannotated drivers."):].splitlines()
    assert [line.strip() for line in listed[:3]] == ["Found 1 unannotated drivers.", "spare_in",
                                                     "Found 0 partially unannotated drivers."], log[-2000:]
    text = spef.read_text()
    assert "*D_NET spare_in " not in text and "*D_NET scan_in[0] " in text
    return placed[0], extended, spef


def holdcheck(db: Path, *arguments, env: dict | None = None) -> subprocess.CompletedProcess:
    command = [str(ROOT / "bin" / "basilisk"), "holdcheck", "--db", str(db)]
    for corner, tag in (("slow", "SS"), ("fast", "FF")):
        for path in corner_liberty(tag):
            command += [f"--liberty-{corner}", str(path)]
    command += [str(argument) for argument in arguments]
    # the hold SDC's uncertainty comes only from the test that asks for it
    base = {name: value for name, value in os.environ.items() if name != "HOLDCHAIN_HOLD_PS"}
    return subprocess.run(command, capture_output=True, text=True, timeout=600,
                          env=dict(base, FLOW_HOME=str(FLOW_HOME), **(env or {})))


def summary(report: str) -> dict[str, dict[str, str]]:
    """The summary table's rows by corner."""
    lines = report.splitlines()
    start = next(k for k, line in enumerate(lines) if line.startswith("corner  endpoints"))
    header = re.split(r"\s{2,}", lines[start].strip())
    rows = {}
    for line in lines[start + 1:start + 3]:
        values = re.split(r"\s{2,}", line.strip())
        rows[values[0]] = dict(zip(header, values))
    return rows


def section(report: str, title: str) -> list[str]:
    lines = report.splitlines()
    start = lines.index(title)
    end = lines.index("", start)
    return lines[start + 1:end]


def failure(result: subprocess.CompletedProcess) -> str:
    lines = [line for line in result.stderr.splitlines() if line.startswith("basilisk:")]
    assert len(lines) == 1, result.stderr
    return lines[0]


# A stitched chain with every check in place

def test_stitched_chain_passes(placed):
    folder, db, _ = placed
    out = folder / "pass.txt"
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift.sdc", "--out", out)
    assert result.returncode == 0, result.stderr
    report = out.read_text()
    rows = summary(report)
    assert set(rows) == {"slow", "fast"}
    for row in rows.values():
        assert row["scan endpoints"] == "9"
        assert row["no hold check"] == "0"
        assert row["unclocked"] == "0"
        assert row["scan violations"] == "0"
        assert row["non-scan violations"] == "0"
        assert float(row["worst scan slack (ps)"]) > 0
    # SS is slower than FF, so the slow corner has the larger hold slack on every hop here
    assert float(rows["slow"]["worst scan slack (ps)"]) > float(rows["fast"]["worst scan slack (ps)"])
    assert "parasitics none, no wire parasitics (no SPEF given)" in report
    assert report.rstrip().splitlines()[-1].startswith("PASS")
    assert "no SPEF, so no wire parasitics" in result.stdout


def test_spef_is_read_at_both_corners(placed):
    folder, db, spef = placed
    plain = folder / "plain.txt"
    wired = folder / "wired.txt"
    assert holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift.sdc",
                     "--out", plain).returncode == 0
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift.sdc",
                       "--spef-slow", spef, "--spef-fast", spef, "--out", wired)
    assert result.returncode == 0, result.stderr
    report = wired.read_text()
    assert report.count(f"parasitics SPEF {spef}, every driver of a loaded net annotated") == 2
    # wire delay on the hops shows in the slack
    for corner in ("slow", "fast"):
        assert summary(report)[corner]["worst scan slack (ps)"] != \
            summary(plain.read_text())[corner]["worst scan slack (ps)"]


def test_a_spef_that_misses_a_net_is_refused(placed):
    folder, db, spef = placed
    text = spef.read_text()
    start = text.index("*D_NET r0_qn ")
    end = text.index("*END", start) + len("*END")
    partial = folder / "partial.spef"
    partial.write_text(text[:start] + text[end:])
    out = folder / "partial.txt"
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift.sdc",
                       "--spef-slow", partial, "--spef-fast", spef, "--out", out)
    assert result.returncode == 2
    message = failure(result)
    assert "slow corner" in message and "1 drivers" in message and "r0/QN" in message
    assert not out.exists()


def test_open_outputs_of_the_tree_dummy_loads_are_not_refused(dummy_loads):
    folder, db, spef = dummy_loads
    out = folder / "dummy_loads.txt"
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift.sdc",
                       "--spef-slow", spef, "--spef-fast", spef, "--out", out)
    assert result.returncode == 0, result.stderr
    report = out.read_text()
    for row in summary(report).values():
        assert row["scan endpoints"] == "9" and row["no hold check"] == "0"
        assert row["scan violations"] == "0" and row["non-scan violations"] == "0"
    assert report.rstrip().splitlines()[-1].startswith("PASS")


def test_a_real_driver_without_parasitics_is_refused_beside_dummy_loads(dummy_loads):
    folder, db, spef = dummy_loads
    text = spef.read_text()
    start = text.index("*D_NET r0_qn ")
    end = text.index("*END", start) + len("*END")
    partial = folder / "dummy_loads_partial.spef"
    partial.write_text(text[:start] + text[end:])
    out = folder / "dummy_loads_partial.txt"
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift.sdc",
                       "--spef-slow", spef, "--spef-fast", partial, "--out", out)
    assert result.returncode == 2
    message = failure(result)
    assert "fast corner" in message and "1 drivers" in message and "r0/QN" in message
    assert "clkload" not in message
    assert not out.exists()


def test_an_input_port_that_drives_nothing_is_not_refused(unused_port):
    folder, db, spef = unused_port
    out = folder / "unused_port.txt"
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift.sdc",
                       "--spef-slow", spef, "--spef-fast", spef, "--out", out)
    assert result.returncode == 0, result.stderr
    report = out.read_text()
    assert report.count(f"parasitics SPEF {spef}, every driver of a loaded net annotated") == 2
    for row in summary(report).values():
        assert row["scan endpoints"] == "9" and row["no hold check"] == "0"
        assert row["scan violations"] == "0" and row["non-scan violations"] == "0"
    assert report.rstrip().splitlines()[-1].startswith("PASS")


def test_an_input_port_that_drives_a_load_without_parasitics_is_refused(unused_port):
    folder, db, spef = unused_port
    text = spef.read_text()
    start = text.index("*D_NET scan_in[0] ")
    end = text.index("*END", start) + len("*END")
    partial = folder / "unused_port_partial.spef"
    partial.write_text(text[:start] + text[end:])
    out = folder / "unused_port_partial.txt"
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift.sdc",
                       "--spef-slow", partial, "--spef-fast", spef, "--out", out)
    assert result.returncode == 2
    assert failure(result) == (f"basilisk: error: slow corner: the SPEF {partial} leaves 1 drivers of "
                               "holdchain without parasitics: scan_in[0]")
    assert not out.exists()


# The design review's case: test mode held at 1 stops the gated bank's clock

def test_test_mode_case_analysis_loses_the_hold_checks(placed):
    folder, db, _ = placed
    out = folder / "test_mode.txt"
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift_test_mode.sdc",
                       "--out", out)
    assert result.returncode == 1
    message = failure(result)
    for corner in ("slow", "fast"):
        assert (f"3 chained clock pins have no clock arrival at the {corner} corner: "
                "g0/CLK (rise), g1/CLK (rise), g2/CLK (rise)") in message
        # r1 is clocked, but its SI is launched by g2, which now has no clock
        assert (f"4 scan endpoints have no hold check at the {corner} corner: "
                "g0/SI, g1/SI, g2/SI, r1/SI") in message
    report = out.read_text()
    unchecked = section(report, "Scan endpoints without a hold check")
    assert sorted(unchecked) == sorted(f"  {corner}  {pin}  chain_0" for corner in ("slow", "fast")
                                       for pin in GATED + ["r1/SI"])
    for pin in UNGATED:
        assert pin not in "\n".join(unchecked)
    assert report.rstrip().splitlines()[-5].startswith("FAIL: 4 problems")


def test_test_mode_case_from_the_structure(placed):
    folder, db, _ = placed
    out = folder / "structure.txt"
    result = holdcheck(db, "--scan-out", "scan_out*", "--sdc", CASE / "shift_test_mode.sdc",
                       "--out", out, "--dry-run")
    assert result.returncode == 1
    message = failure(result)
    for pin in GATED + ["r1/SI", "g0/CLK (rise)"]:
        assert pin in message
    for pin in UNGATED:
        assert f"{pin}," not in message and not message.endswith(pin)
    assert "dry run: nothing written" in result.stdout
    assert not out.exists()


# A real hold violation and its written reason

def test_a_hold_violation_without_a_reason_fails(placed):
    folder, db, _ = placed
    out = folder / "violation.txt"
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift_hold.sdc",
                       "--sdc-var", "HOLDCHAIN_HOLD_PS=300", "--out", out)
    assert result.returncode == 1
    message = failure(result)
    assert re.search(r"2 shift-mode hold violations on scan endpoints have no written reason: "
                     r"r1/SI \(slow, -\d+\.\d\d ps\), r1/SI \(fast, -\d+\.\d\d ps\)", message)
    assert re.search(r"2 shift-mode hold violations on non-scan endpoints have no written reason: "
                     r"n0/D \(slow, -\d+\.\d\d ps\), n0/D \(fast, -\d+\.\d\d ps\)", message)
    report = out.read_text()
    scan = section(report, "Open hold paths on scan endpoints")
    assert len(scan) == 3
    for row in scan[1:]:
        fields = row.split()
        assert fields[:3] == ["r1/SI", "chain_0", fields[2]] and fields[2] in ("slow", "fast")
        assert float(fields[3]) < -100
        assert fields[4:] == ["clk_a", "clk_a", "g2", "NONE"]
    functional = section(report, "Open hold paths on other endpoints (functional paths in shift mode)")
    assert [row.split()[:2] for row in functional[1:]] == [["n0/D", "-"], ["n0/D", "-"]]
    assert all(row.split()[-2:] == ["r0", "NONE"] for row in functional[1:])
    rows = summary(report)
    assert rows["slow"]["scan violations"] == "1" and rows["fast"]["non-scan violations"] == "1"
    assert float(rows["fast"]["worst scan slack (ps)"]) < -100


def test_written_reasons_close_the_violations(placed):
    folder, db, _ = placed
    out = folder / "reasons.txt"
    # the uncertainty reaches the SDC through the environment this time
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift_hold.sdc",
                       "--reasons", CASE / "reasons.toml", "--out", out, env={"HOLDCHAIN_HOLD_PS": "300"})
    assert result.returncode == 0, result.stderr
    report = out.read_text()
    scan = section(report, "Open hold paths on scan endpoints")
    assert [row.split()[-1] for row in scan[1:]] == ["[1]", "[1]"]
    functional = section(report, "Open hold paths on other endpoints (functional paths in shift mode)")
    assert [row.split()[-1] for row in functional[1:]] == ["[2]", "[2]"]
    assert "  [1] r1/SI (slow, fast): covers 2 paths" in report
    assert "      figures: uncertainty_ps 300, clock_to_output_ps 45" in report
    assert report.rstrip().splitlines()[-1].startswith("PASS")


def test_reasons_bound_by_corner_and_slack(placed):
    folder, db, _ = placed
    reasons = folder / "partial.toml"
    reasons.write_text('[[open_path]]\nendpoint = "r1/*"\ncorners = ["slow"]\n'
                       'reason = "slow corner only"\nfigures = { uncertainty_ps = 300 }\n\n'
                       '[[open_path]]\nendpoint = "n0/D"\nreason = "bounded"\n'
                       'figures = { uncertainty_ps = 300 }\nworst_slack_ps = -250\n')
    out = folder / "partial.txt"
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift_hold.sdc",
                       "--sdc-var", "HOLDCHAIN_HOLD_PS=300", "--reasons", reasons, "--out", out)
    assert result.returncode == 1
    message = failure(result)
    # n0/D is about -240 ps at the slow corner and -274 ps at the fast one
    assert re.search(r"1 shift-mode hold violations on scan endpoints have no written reason: "
                     r"r1/SI \(fast, -\d+\.\d\d ps\)", message)
    assert re.search(r"1 shift-mode hold violations on non-scan endpoints have no written reason: "
                     r"n0/D \(fast, -2[5-9]\d\.\d\d ps\)", message)
    assert "slow," not in message
    report = out.read_text()
    assert "  [1] r1/* (slow): covers 1 paths" in report
    assert "  [2] n0/D (slow, fast, down to -250.00 ps): covers 1 paths" in report


# Inputs that stop the command

def test_an_sdc_that_fails_to_read_stops_with_no_output(placed):
    folder, db, _ = placed
    out = folder / "bad.txt"
    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "bad_command.sdc", "--out", out)
    assert result.returncode == 2
    message = failure(result)
    assert "reading the SDC" in message and "bad_command.sdc" in message and "set_scan_mode" in message
    assert not out.exists()

    result = holdcheck(db, "--chains", CASE / "chains.json", "--sdc", CASE / "shift_hold.sdc", "--out", out)
    assert result.returncode == 2
    assert "HOLDCHAIN_HOLD_PS" in failure(result)
    assert not out.exists()


def test_argument_errors(placed):
    folder, db, spef = placed
    out = folder / "arguments.txt"
    cases = [
        (["--chains", CASE / "chains.json", "--scan-out", "scan_out*", "--sdc", CASE / "shift.sdc"],
         "exactly one of --chains and --scan-out"),
        (["--chains", CASE / "chains.json", "--sdc", CASE / "missing.sdc"], "cannot read --sdc"),
        (["--chains", CASE / "chains.json", "--sdc", CASE / "shift.sdc", "--spef-slow", spef],
         "both --spef-slow and --spef-fast"),
        (["--chains", CASE / "chains.json", "--sdc", CASE / "shift.sdc", "--sdc-var", "1x=2"],
         "--sdc-var '1x=2'"),
    ]
    for arguments, expected in cases:
        result = holdcheck(db, *arguments, "--out", out)
        assert result.returncode == 2, arguments
        assert expected in failure(result), (arguments, result.stderr)
        assert not out.exists()
