"""The FFT block's revision 2 checks on made-up inputs: the flop comparison and the error planting."""

from __future__ import annotations

import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


def load(name: str, path: Path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


changes = load("flop_changes", ROOT / "tests/cases/fft_r2/flow/flop_changes.py")
plant = load("plant", ROOT / "tests/cases/fft_r2/bench/plant.py")

DFFH = "DFFHQNx1_ASAP7_75t_R"
DFFL = "DFFLQNx1_ASAP7_75t_R"

# A reduced-size revision 1: position of 8 points of 4 bits named in one chunk
# of 32, the last stage's register, one reset agent flop and a clock gate
R1 = {
    "u_adc_reset.request$_DFF_P_": DFFH,
    "u_core.g_stage[3].u_stage.data_out[0]$_DFF_P_": DFFH,
    "u_core.g_stage[3].u_stage.data_out[1]$_DFF_P_": DFFH,
    "u_core.lane[0]$_SDFFCE_PN0P_": DFFH,
    "in_capture[0]$_DFF_N_": DFFL,
}
R1.update({f"u_core.position[0][{bit}]$_SDFFCE_PN{bit % 2}P_": DFFH for bit in range(32)})
R1_GATES = ["u_core.g_stage[3].u_stage.u_gate.u_icg"]

# Revision 2 as the note states it: position named in chunks of 4, the reorder
# point (7) with new reset values, the agent renamed, the register gone and
# the status bank added
R2 = {
    "u_adc_agent.request$_DFF_P_": DFFH,
    "u_core.lane[0]$_SDFFCE_PN0P_": DFFH,
    "in_capture[0]$_DFF_N_": DFFL,
    "u_host_status.frame_event$_DFF_P_": DFFH,
    "u_host_status.status[0]$_DFF_N_": DFFL,
}
R2.update({f"u_core.position[{bit // 4}][{bit % 4}]$_SDFFCE_PN{(bit + (bit >= 28)) % 2}P_": DFFH
           for bit in range(32)})
R2_GATES = ["u_host_status.u_gate.u_icg"]


def netlist_text(flops: dict[str, str], gates: list[str]) -> str:
    lines = ["module fft_engine ();"]
    for name, master in flops.items():
        lines += [f"  {master} \\{name}  (", "    .CLK(clk));"]
    for name in gates:
        lines += [f"  ICGx1_ASAP7_75t_R \\{name}  (", "    .CLK(clk));"]
    lines += ["  fakeram7_256x32 \\u_core.ram  (", "    .clk(clk));", "endmodule"]
    return "\n".join(lines) + "\n"


def stat_text(flops: dict[str, str], gates: list[str]) -> str:
    counts = {}
    for master in flops.values():
        counts[master] = counts.get(master, 0) + 1
    lines = [f"     {count}   1.0   {master}" for master, count in counts.items()]
    lines += [f"     {len(gates)}   1.0   ICGx1_ASAP7_75t_R", "     1   4127.8   fakeram7_256x32"]
    return "\n".join(lines) + "\n"


@pytest.fixture
def revisions(tmp_path, monkeypatch):
    """Writes both netlists and hands back a function that compares them."""

    def write(revision, flops, gates, stat_flops=None):
        folder = tmp_path / revision
        folder.mkdir(exist_ok=True)
        (folder / "1_2_yosys.v").write_text(netlist_text(flops, gates))
        (folder / "synth_stat.txt").write_text(stat_text(stat_flops or flops, gates))

    monkeypatch.setattr(changes, "netlist", lambda size, revision: tmp_path / revision / "1_2_yosys.v")
    monkeypatch.setattr(changes, "stat_file", lambda size, revision: tmp_path / revision / "synth_stat.txt")
    monkeypatch.setattr(changes, "up_to_date", lambda size, revision: True)
    rules = changes.intent("reduced")
    rules["renames"] = rules["renames"][:1]
    rules["added"] = [r"u_host_status\.frame_event", r"u_host_status\.status\[\d+\]"]
    monkeypatch.setattr(changes, "intent", lambda size: rules)
    write("r1", R1, R1_GATES)
    write("r2", R2, R2_GATES)
    return write


def test_stated_change_is_listed(revisions):
    result = changes.compare("reduced")
    assert result["removed"] == ["u_core.g_stage[3].u_stage.data_out[0]$_DFF_P_",
                                 "u_core.g_stage[3].u_stage.data_out[1]$_DFF_P_"]
    assert result["added"] == ["u_host_status.frame_event$_DFF_P_", "u_host_status.status[0]$_DFF_N_"]
    renamed = dict(result["renamed"])
    assert renamed["u_adc_reset.request$_DFF_P_"] == "u_adc_agent.request$_DFF_P_"
    # flat bit 13 is point 3 bit 1 in both, under another name; bit 29 is the
    # reorder point's, whose reset value changes
    assert renamed["u_core.position[0][13]$_SDFFCE_PN1P_"] == "u_core.position[3][1]$_SDFFCE_PN1P_"
    assert renamed["u_core.position[0][29]$_SDFFCE_PN1P_"] == "u_core.position[7][1]$_SDFFCE_PN0P_"
    assert "u_core.position[0][2]$_SDFFCE_PN0P_" not in renamed
    assert result["array_renames"] == 28
    assert result["kept"] == 2 + 4


def test_unstated_removal_fails(revisions, capsys):
    flops = dict(R2)
    del flops["in_capture[0]$_DFF_N_"]
    revisions("r2", flops, R2_GATES)
    with pytest.raises(SystemExit, match="differences that the change does not explain"):
        changes.compare("reduced")
    assert "in_capture[0]$_DFF_N_ is removed but the change does not say so" in capsys.readouterr().err


def test_array_pair_with_other_reset_fails(revisions, capsys):
    flops = dict(R2)
    flops["u_core.position[1][0]$_SDFFCE_PN1P_"] = flops.pop("u_core.position[1][0]$_SDFFCE_PN0P_")
    revisions("r2", flops, R2_GATES)
    with pytest.raises(SystemExit, match="differences that the change does not explain"):
        changes.compare("reduced")
    assert "u_core.position bit 4" in capsys.readouterr().err


def test_unused_rename_fails(revisions, capsys):
    flops = dict(R2)
    flops["u_adc_reset.request$_DFF_P_"] = flops.pop("u_adc_agent.request$_DFF_P_")
    revisions("r2", flops, R2_GATES)
    with pytest.raises(SystemExit, match="differences that the change does not explain"):
        changes.compare("reduced")
    assert "matches no flop" in capsys.readouterr().err


def test_unread_flop_fails(revisions):
    stat = dict(R1, **{"extra$_DFF_P_": DFFH})
    revisions("r1", R1, R1_GATES, stat_flops=stat)
    with pytest.raises(SystemExit, match="counts"):
        changes.compare("reduced")


def test_bit_ranges():
    assert changes.ranges([0, 1, 2, 3]) == "[3:0]"
    assert changes.ranges([7, 5, 4, 3]) == "[7,5:3]"
    assert changes.grouped_pairs([("a[4]$x", "b[0]$x"), ("a[5]$x", "b[1]$x")]) == [("a[5:4]$x", "b[1:0]$x", 2)]


def run_result(stdout: str, code: int):
    return subprocess.CompletedProcess([], code, stdout=stdout, stderr="")


def test_plant_reports_a_passing_bench(monkeypatch, capsys):
    monkeypatch.setattr(plant, "ERRORS", plant.ERRORS[:1])
    monkeypatch.setattr(plant.subprocess, "run", lambda *a, **k: run_result("BENCH PASS\n", 0))
    monkeypatch.setattr(sys, "argv", ["plant.py"])
    assert plant.main() == 1
    assert "MISSED" in capsys.readouterr().out


def test_plant_counts_a_failing_bench(monkeypatch, capsys):
    monkeypatch.setattr(plant, "ERRORS", plant.ERRORS[:1])
    monkeypatch.setattr(plant.subprocess, "run",
                        lambda *a, **k: run_result("BENCH FAIL: output data mismatch at 1 ps\n", 1))
    monkeypatch.setattr(sys, "argv", ["plant.py"])
    assert plant.main() == 0


def test_plant_refuses_an_error_that_does_not_build(monkeypatch):
    monkeypatch.setattr(plant, "ERRORS", plant.ERRORS[:1])
    monkeypatch.setattr(plant.subprocess, "run", lambda *a, **k: run_result("BENCH FAIL: build\n", 1))
    monkeypatch.setattr(sys, "argv", ["plant.py"])
    with pytest.raises(SystemExit, match="does not build"):
        plant.main()
