import hashlib
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent / "cases/unit/extract"))

import extract_kit  # noqa: E402
from basilisk import liberty, plan  # noqa: E402
from basilisk.model import BasiliskError  # noqa: E402

FULL = """
[[exclude]]
cells = ["b*"]
reason = "second clock kept out"

[[fixed_segment]]
name = "cfg"
cells = ["i2", "r1"]

[[dont_touch]]
cells = ["g1"]
reason = "hand-stitched test logic"

[[synchronizer]]
stages = ["i1", "i3"]
"""


def write(tmp_path, text, name="plan.toml"):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def base_text():
    return extract_kit.case_text("base.toml")


def placed_netlist():
    """The clocks case with LEF sizes, as a database would give it."""
    netlist = extract_kit.netlist("clocks.v")
    liberty.read_lef([str(extract_kit.LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef")], netlist.masters)
    return netlist


def test_reads_every_table(tmp_path):
    path = write(tmp_path, base_text() + FULL)
    test_plan = plan.read_plan(path)
    assert (test_plan.count, test_plan.max_length) == (1, 40)
    assert test_plan.scan_in_port(0) == "scan_in[0]" and test_plan.scan_out_port(0) == "scan_out[0]"
    assert (test_plan.scan_enable, test_plan.test_mode) == ("scan_en", "test_mode")
    assert test_plan.lockup_open_high == "DHLx1_ASAP7_75t_R"
    assert test_plan.scan_map == {"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R",
                                  "DFFLQNx1_ASAP7_75t_R": "SDFLx1_ASAP7_75t_R"}
    assert test_plan.exclude == [(["b*"], "second clock kept out")]
    assert [(s.name, s.cells) for s in test_plan.fixed_segments] == [("cfg", ["i2", "r1"])]
    assert test_plan.dont_touch == [(["g1"], "hand-stitched test logic")]
    assert test_plan.synchronizers == [["i1", "i3"]]
    plan.check_plan(test_plan, placed_netlist())


def test_digest_is_sha256_of_the_file_bytes(tmp_path):
    path = write(tmp_path, base_text())
    assert plan.read_plan(path).digest == hashlib.sha256(Path(path).read_bytes()).hexdigest()
    # a comment changes the bytes and so the digest
    other = write(tmp_path, base_text() + "# note\n", "other.toml")
    assert plan.read_plan(other).digest != plan.read_plan(path).digest


@pytest.mark.parametrize("extra, message", [
    ("\n[extra]\nvalue = 1\n", "unknown key 'extra'"),
    ("\n[[exclude]]\ncells = ['r1']\nreason = 'x'\nwhy = 'y'\n", "unknown key 'why' in \\[\\[exclude\\]\\] entry 1"),
    ("\n[[synchronizer]]\nstages = ['i1']\n", "at least 2"),
    ("\n[[fixed_segment]]\nname = 'a'\ncells = ['r1']\n[[fixed_segment]]\nname = 'a'\ncells = ['i1']\n",
     "fixed segment a is defined twice"),
    ("\n[[dont_touch]]\ncells = ['r1']\n", "has no 'reason'"),
])
def test_structure_errors(tmp_path, extra, message):
    with pytest.raises(BasiliskError, match=message):
        plan.read_plan(write(tmp_path, base_text() + extra))


@pytest.mark.parametrize("old, new, message", [
    ("count = 1", "count = 0", "chains.count must be a positive integer"),
    ("count = 1", "count = true", "chains.count must be a positive integer"),
    ("max_length = 40", "max_length = 4.5", "chains.max_length must be a positive integer"),
    ("count = 1", "count = 2\nspare = 3", "unknown key 'spare' in \\[chains\\]"),
    ("buffer = \"BUFx2_ASAP7_75t_R\"", "buffers = \"BUFx2_ASAP7_75t_R\"", "unknown key 'buffers' in \\[cells\\]"),
    ("count = 1\nmax_length = 40\nscan_in = \"scan_in[{index}]\"", "count = 2\nmax_length = 40\nscan_in = \"si\"",
     "chains.scan_in = 'si' must contain \\{index\\} when count is 2"),
    ("scan_in = \"scan_in[{index}]\"", "scan_in = \"scan_in[{chain}]\"", "the only field allowed is \\{index\\}"),
    ("test_mode = \"test_mode\"", "", "\\[chains\\] has no 'test_mode'"),
    ("[chains]", "[chains", "not valid TOML"),
])
def test_value_errors(tmp_path, old, new, message):
    text = base_text()
    assert old in text
    with pytest.raises(BasiliskError, match=message):
        plan.read_plan(write(tmp_path, text.replace(old, new)))


@pytest.mark.parametrize("old, new, message", [
    ("scan_in = \"scan_in[{index}]\"", "scan_in = \"si[{index}]\"",
     "port si\\[0\\] \\(plan key chains.scan_in\\) does not exist"),
    ("scan_out = \"scan_out[{index}]\"", "scan_out = \"scan_in[{index}]\"",
     "port scan_in\\[0\\] \\(plan key chains.scan_out\\) is an input port; it must be an output"),
    ("scan_enable = \"scan_en\"", "scan_enable = \"dout\"",
     "port dout \\(plan key chains.scan_enable\\) is an output port"),
    ("test_mode = \"test_mode\"", "test_mode = \"tm\"", "port tm \\(plan key chains.test_mode\\) does not exist"),
    ("lockup_open_high = \"DHLx1_ASAP7_75t_R\"", "lockup_open_high = \"DLLx1_ASAP7_75t_R\"",
     "master DLLx1_ASAP7_75t_R \\(plan key cells.lockup_open_high\\) is transparent while its clock is low"),
    ("lockup_open_low = \"DLLx1_ASAP7_75t_R\"", "lockup_open_low = \"SDFHx1_ASAP7_75t_R\"",
     "master SDFHx1_ASAP7_75t_R \\(plan key cells.lockup_open_low\\) is not a latch"),
    ("lockup_open_low = \"DLLx1_ASAP7_75t_R\"", "lockup_open_low = \"DLLx9_ASAP7_75t_R\"",
     "master DLLx9_ASAP7_75t_R \\(plan key cells.lockup_open_low\\) is not in the Liberty"),
    ("buffer = \"BUFx2_ASAP7_75t_R\"", "buffer = \"INVx1_ASAP7_75t_R\"", "is not a buffer"),
    ("to = \"SDFLx1_ASAP7_75t_R\"", "to = \"SDFHx1_ASAP7_75t_R\"", "falling? edge|fall edge"),
])
def test_netlist_checks(tmp_path, old, new, message):
    text = base_text()
    assert old in text
    test_plan = plan.read_plan(write(tmp_path, text.replace(old, new)))
    with pytest.raises(BasiliskError, match=message):
        plan.check_plan(test_plan, placed_netlist())


def test_masters_need_a_physical_view(tmp_path):
    test_plan = plan.read_plan(write(tmp_path, base_text()))
    netlist = extract_kit.netlist("clocks.v")            # Liberty only, no sizes
    with pytest.raises(BasiliskError, match="DHLx1_ASAP7_75t_R \\(plan key cells.lockup_open_high\\) is not in the LEF"):
        plan.check_plan(test_plan, netlist)
    plan.check_plan(test_plan, netlist, require_lef=False)


@pytest.mark.parametrize("extra, message", [
    ("\n[[exclude]]\ncells = ['nothing_*']\nreason = 'x'\n", "pattern 'nothing_\\*' in \\[\\[exclude\\]\\] matches no instance"),
    ("\n[[dont_touch]]\ncells = ['zz']\nreason = 'x'\n", "pattern 'zz' in \\[\\[dont_touch\\]\\] matches no instance"),
    ("\n[[synchronizer]]\nstages = ['i1', 'qq']\n", "pattern 'qq' in \\[\\[synchronizer\\]\\] matches no instance"),
    ("\n[[fixed_segment]]\nname = 'seg'\ncells = ['r1', 'r2']\n",
     "pattern 'r2' in \\[\\[fixed_segment\\]\\] seg matches no instance"),
    ("\n[[fixed_segment]]\nname = 'seg'\ncells = ['r1', 'u_inv1']\n", "fixed segment seg: u_inv1 .* is not a scan cell"),
    ("\n[[exclude]]\ncells = ['r1']\nreason = 'kept out'\n[[fixed_segment]]\nname = 'seg'\ncells = ['i1', 'r1']\n",
     "fixed segment seg: r1 is excluded by the plan \\(kept out\\)"),
    ("\n[[fixed_segment]]\nname = 'one'\ncells = ['r1']\n[[fixed_segment]]\nname = 'two'\ncells = ['r1']\n",
     "r1 is in fixed segments one and two"),
    ("\n[[synchronizer]]\nstages = ['i*', 'g1']\n", "match different numbers of instances"),
])
def test_pattern_checks(tmp_path, extra, message):
    test_plan = plan.read_plan(write(tmp_path, base_text() + extra))
    with pytest.raises(BasiliskError, match=message):
        plan.check_plan(test_plan, placed_netlist())


def test_patterns_match_whole_names_with_star_only():
    names = {"u_a/reg_10_": 1, "u_a/reg_2_": 1, "u_b/reg_1_": 1, "u_a/reg[3]": 1}
    assert plan.match_pattern("u_a/reg_*_", names) == ["u_a/reg_2_", "u_a/reg_10_"]   # natural order
    assert plan.match_pattern("u_a/reg[3]", names) == ["u_a/reg[3]"]               # brackets are literal
    assert plan.match_pattern("u_a/reg", names) == []
    assert plan.match_pattern("*reg_1*", names) == ["u_a/reg_10_", "u_b/reg_1_"]
