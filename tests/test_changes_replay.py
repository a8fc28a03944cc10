"""Replay of change lists by tcl/basilisk.tcl in a plain openroad session."""

from __future__ import annotations

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

FIRST = r"{u_a\/r_reg\[0\]}"


@pytest.fixture(scope="module")
def design(tmp_path_factory):
    workdir = tmp_path_factory.mktemp("changes")
    db = support.build_db(support.CASES / "chain3.v", "chain3", workdir)
    before = workdir / "before.dump"
    result = support.run_openroad(support.DUMP_TCL + f"read_db {db}\ndump_block {before}\n",
                                  workdir)
    assert result.returncode == 0, result.stderr
    lines = support.read_dump(before)
    x, y = (int(value) / 1000 for value in instances(lines)["r1"][1].split())
    return {"dir": workdir, "db": db, "before": lines, "r1": f"{x:.3f} {y:.3f}",
            "digest": support.digest_from_dump(lines)}


def good_list(design: dict, digest: str | None = None) -> str:
    digest = digest or design["digest"]
    return f"""\
# stitch chain3 into one chain with a lockup before the falling-edge cell
basilisk::begin -design chain3 -stage stitch -netlist_digest {digest} -plan_digest 0123
basilisk::disconnect -inst {FIRST} -pin SI -net lo
basilisk::connect -inst {FIRST} -pin SI -net scan_in_0
basilisk::disconnect -inst r1 -pin SI -net lo
basilisk::connect -inst r1 -pin SI -net n1
basilisk::add_net -net bsk_lockup_q_0
basilisk::add_inst -inst bsk_lockup_0_0 -master DHLx1_ASAP7_75t_R -location {{8.100 1.350}}
basilisk::connect -inst bsk_lockup_0_0 -pin CLK -net clk
basilisk::connect -inst bsk_lockup_0_0 -pin D -net n2
basilisk::connect -inst bsk_lockup_0_0 -pin Q -net bsk_lockup_q_0
basilisk::disconnect -inst r2 -pin SI -net lo
basilisk::connect -inst r2 -pin SI -net bsk_lockup_q_0
basilisk::disconnect -inst out_buf -pin A -net so_lo
basilisk::connect -inst out_buf -pin A -net n3
basilisk::disconnect -inst tie_so -pin L -net so_lo
basilisk::remove_inst -inst tie_so
basilisk::remove_net -net so_lo
basilisk::add_net -net bsk_scratch
basilisk::remove_net -net bsk_scratch
basilisk::remove_inst -inst spare
basilisk::swap_master -inst q_buf -from BUFx2_ASAP7_75t_R -to BUFx4_ASAP7_75t_R
basilisk::place_inst -inst r1 -from {{{design['r1']}}} -to {{5.000 1.620}}
basilisk::commit
"""


def replay(design, name: str, text: str, mode: str = "replay", dry_run: bool = False):
    """Replay a list on a copy of the database; returns (result, dump before, dump after)."""
    workdir = design["dir"] / name
    workdir.mkdir()
    changes = workdir / "changes.tcl"
    changes.write_text(text)
    if mode == "replay":
        command = f"basilisk::replay {changes}" + (" -dry_run" if dry_run else "")
    else:
        command = f"source {changes}"
    script = support.DUMP_TCL + f"""
read_db {design['db']}
source {support.LIBRARY}
dump_block {workdir / 'before.dump'}
set status [catch {{{command}}} message]
puts "STATUS $status"
puts "MESSAGE $message"
dump_block {workdir / 'after.dump'}
write_db {workdir / 'after.odb'}
"""
    result = support.run_openroad(script, workdir)
    assert "STATUS" in result.stdout, result.stdout + result.stderr
    status = int(result.stdout.split("STATUS ")[1].split()[0])
    message = result.stdout.split("MESSAGE ", 1)[1].splitlines()[0]
    return (status, message, support.read_dump(workdir / "before.dump"),
            support.read_dump(workdir / "after.dump"), workdir)


def pins(dump: list[str]) -> dict[str, str]:
    table = {}
    for line in dump:
        words = support.tcl_list(line)
        if words[0] == "pin":
            table[f"{words[1]}/{words[2]}"] = words[3]
    return table


def instances(dump: list[str]) -> dict[str, list[str]]:
    return {words[1]: words[2:] for words in map(support.tcl_list, dump) if words[0] == "inst"}


def test_good_list_applies(design):
    status, message, before, after, _ = replay(design, "good", good_list(design))
    assert status == 0, message
    assert before == design["before"]
    connections = pins(after)
    assert connections[r"u_a\/r_reg\[0\]/SI"] == "scan_in_0"
    assert connections["r1/SI"] == "n1"
    assert connections["bsk_lockup_0_0/D"] == "n2"
    assert connections["bsk_lockup_0_0/CLK"] == "clk"
    assert connections["r2/SI"] == "bsk_lockup_q_0"
    assert connections["out_buf/A"] == "n3"
    cells = instances(after)
    assert "tie_so" not in cells and "spare" not in cells
    assert cells["bsk_lockup_0_0"][0] == "DHLx1_ASAP7_75t_R"
    assert cells["bsk_lockup_0_0"][1:3] == ["8100 1350", "PLACED"]
    # the row at y = 1.35 um is flipped
    assert cells["bsk_lockup_0_0"][3] == "MX"
    assert cells["q_buf"][0] == "BUFx4_ASAP7_75t_R"
    assert cells["r1"][1] == "5000 1620"
    nets = {words[1] for words in map(support.tcl_list, after) if words[0] == "net"}
    assert "so_lo" not in nets and "bsk_scratch" not in nets


def test_sourced_list_applies_the_same(design):
    status, message, _, after_source, _ = replay(design, "sourced", good_list(design),
                                                 mode="source")
    assert status == 0, message
    _, _, _, after_replay, _ = replay(design, "again", good_list(design))
    assert after_source == after_replay


def test_second_replay_is_stale(design):
    # the database after one replay no longer has the digest or the state the list expects
    status, message, _, _, workdir = replay(design, "first", good_list(design))
    assert status == 0, message
    second = dict(design, db=workdir / "after.odb")
    status, message, before, after, _ = replay(second, "second", good_list(design))
    assert status == 1
    assert "line 2" in message and "netlist digest" in message
    assert before == after


@pytest.mark.parametrize("case, edit, expected", [
    ("pin_taken",
     ("basilisk::disconnect -inst r1 -pin SI -net lo\n", "# kept\n"),
     ["line 6", "connect -inst r1 -pin SI -net n1", "pin r1/SI is connected to net lo"]),
    ("missing_inst",
     ("-inst r2 -pin SI -net lo", "-inst r7 -pin SI -net lo"),
     ["line 12", "instance r7 does not exist"]),
    ("wrong_digest",
     ("-netlist_digest ", "-netlist_digest 00"),
     ["line 2", "begin -design chain3", "the netlist digest of the database is"]),
    ("wrong_design",
     ("-design chain3", "-design fft_engine"),
     ["line 2", "the block is named chain3"]),
    ("net_clash",
     ("-net bsk_scratch\nbasilisk::remove_net", "-net n2\nbasilisk::remove_net"),
     ["line 19", "net n2 already exists"]),
    ("net_in_use",
     [("basilisk::disconnect -inst tie_so -pin L -net so_lo\n", "# kept\n"),
      ("basilisk::remove_inst -inst tie_so\n", "# kept\n")],
     ["line 18", "net so_lo still has 1 pins (first tie_so/L)"]),
    ("inst_in_use",
     ("basilisk::disconnect -inst tie_so -pin L -net so_lo\n", "# kept\n"),
     ["line 17", "pin tie_so/L is still connected to net so_lo"]),
    ("inst_connected",
     ("basilisk::remove_inst -inst spare", "basilisk::remove_inst -inst q_buf"),
     ["line 21", "pin q_buf/A is still connected to net n3"]),
    ("wrong_location",
     ("-inst r1 -from {", "-inst r1 -from {1.5 2.5} -to {0 0}\n# {"),
     ["line 23", "instance r1 is at "]),
    ("wrong_master",
     ("-from BUFx2_ASAP7_75t_R", "-from BUFx3_ASAP7_75t_R"),
     ["line 22", "instance q_buf has master BUFx2_ASAP7_75t_R"]),
    ("unlike_pins",
     ("-to BUFx4_ASAP7_75t_R", "-to AND2x2_ASAP7_75t_R"),
     ["line 22", "master AND2x2_ASAP7_75t_R has signal pins {A B Y}"]),
    ("unknown_master",
     ("-master DHLx1_ASAP7_75t_R", "-master DHLx9_ASAP7_75t_R"),
     ["line 8", "master DHLx9_ASAP7_75t_R does not exist"]),
    ("stray_command",
     ("basilisk::commit\n", "basilisk::commit\nputs hello\n"),
     ["line 25", "change after commit"]),
    ("not_a_change",
     ("basilisk::add_net -net bsk_scratch\n", "set x 1\n"),
     ["line 19", "not a change-list command: set x 1"]),
    ("substitution",
     ("-net bsk_scratch\nbasilisk::remove_net", "-net [exec touch pwned]\nbasilisk::remove_net"),
     ["line 19", "invalid command name"]),
    ("unknown_option",
     ("-pin D -net n2", "-pin D -net n2 -force 1"),
     ["line 10", "unknown option -force"]),
    ("no_commit",
     ("basilisk::commit\n", ""),
     ["ends without commit"]),
])
def test_bad_list_edits_nothing(design, case, edit, expected):
    text = good_list(design)
    for old, new in edit if isinstance(edit, list) else [edit]:
        assert old in text
        text = text.replace(old, new, 1)
    status, message, before, after, workdir = replay(design, case, text)
    assert status == 1, f"{case} was accepted"
    for fragment in expected:
        assert fragment in message, f"{fragment!r} not in {message!r}"
    assert before == after
    assert before == design["before"]
    assert not (workdir / "pwned").exists()


def test_connect_after_disconnect_in_shadow(design):
    # a pin freed earlier in the list may be used again, and a second connect may not
    text = good_list(design).replace(
        "basilisk::commit\n",
        "basilisk::disconnect -inst r1 -pin SI -net n1\n"
        "basilisk::connect -inst r1 -pin SI -net scan_in_0\n"
        "basilisk::connect -inst r1 -pin SI -net n2\n"
        "basilisk::commit\n")
    status, message, before, after, _ = replay(design, "shadow", text)
    assert status == 1
    assert "line 26" in message and "pin r1/SI is connected to net scan_in_0" in message
    assert before == after


def test_dry_run_edits_nothing(design):
    status, message, before, after, _ = replay(design, "dry", good_list(design),
                                               dry_run=True)
    assert status == 0, message
    assert before == after == design["before"]
    status, message, before, after, _ = replay(
        design, "dry_bad", good_list(design, "00" * 32), dry_run=True)
    assert status == 1 and "netlist digest" in message
    assert before == after


def test_digest_matches_definition(design):
    script = f"read_db {design['db']}\nsource {support.LIBRARY}\n" \
             "puts \"DIGEST [basilisk::netlist_digest [ord::get_db_block]]\"\n"
    result = support.run_openroad(script, design["dir"])
    assert f"DIGEST {design['digest']}" in result.stdout, result.stdout + result.stderr


def test_digest_matches_the_engine(design):
    # the change list carries the digest that extraction computes in Python
    script = design["dir"] / "engine_digest.py"
    script.write_text(
        "import sys\n"
        f"sys.path.insert(0, {str(support.ROOT)!r})\n"
        "from basilisk import extract, odbread\n"
        f"block = odbread.open_database({str(design['db'])!r})\n"
        "print('ENGINE', extract.netlist_digest(odbread.read_block(block)))\n")
    result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300)
    assert f"ENGINE {design['digest']}" in result.stdout, result.stdout + result.stderr


def test_replay_inside_a_flow_hook_keeps_the_timer_in_step(design):
    # ORFS sources a stage hook from inside a proc, with the timer already running
    workdir = design["dir"] / "hook"
    workdir.mkdir()
    changes = workdir / "changes.tcl"
    changes.write_text(good_list(design))
    hook = workdir / "hook.tcl"
    hook.write_text(f"source {support.LIBRARY}\nbasilisk::replay {changes}\n")
    liberty = "\n".join(f"read_liberty {path}" for path in support.kit_liberty())
    script = f"""
{liberty}
read_db {design['db']}
create_clock -name clk -period 1000 [get_ports clk]
report_checks -path_delay min > {workdir / 'before.rpt'}
proc source_env_var_if_exists {{path}} {{ source $path }}
source_env_var_if_exists {hook}
puts "CELL [get_full_name [get_cells bsk_lockup_0_0]]"
puts "PINS [llength [get_pins bsk_lockup_0_0/*]]"
report_checks -through [get_pins r2/SI] -path_delay min -format end > {workdir / 'after.rpt'}
puts "DRIVER [get_full_name [get_pins -of_objects [get_nets bsk_lockup_q_0] -filter direction==output]]"
"""
    result = support.run_openroad(script, workdir)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CELL bsk_lockup_0_0" in result.stdout
    assert "PINS 3" in result.stdout
    assert "DRIVER bsk_lockup_0_0/Q" in result.stdout
    assert "r2/SI" in (workdir / "after.rpt").read_text()


def test_failed_edit_is_undone(design):
    # an edit that fails after a clean check pass takes every earlier edit back
    workdir = design["dir"] / "undo"
    workdir.mkdir()
    changes = workdir / "changes.tcl"
    changes.write_text(good_list(design))
    script = support.DUMP_TCL + f"""
read_db {design['db']}
source {support.LIBRARY}
proc ::basilisk::apply_place_inst {{given}} {{ error "placement refused" }}
set status [catch {{basilisk::replay {changes}}} message]
puts "STATUS $status"
puts "MESSAGE $message"
dump_block {workdir / 'after.dump'}
"""
    result = support.run_openroad(script, workdir)
    assert "STATUS 1" in result.stdout, result.stdout + result.stderr
    assert "line 23: place_inst" in result.stdout
    assert "the edit failed (placement refused) after the check pass; every earlier edit was undone" \
        in result.stdout
    assert support.read_dump(workdir / "after.dump") == design["before"]
