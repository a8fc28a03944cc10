"""The reduced FFT size's own hooks: the hard placement blockage and the hand-stitched segment."""

from __future__ import annotations

import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

FLOW = support.ROOT / "tests" / "cases" / "fft" / "flow"
BLOCKAGE_HOOK = FLOW / "scan_blockage.tcl"
STITCH_HOOK = FLOW / "hand_stitch.tcl"
SAMPLE = "u_core.sample_q[{bit}]$_SDFF_PN0_"


def sample_netlist(clock_of_bit_5: str = "gclk", bits: int = 12) -> str:
    cells = []
    for bit in range(bits):
        clock = clock_of_bit_5 if bit == 5 else "gclk"
        cells.append(f"  SDFHx1_ASAP7_75t_R \\{SAMPLE.format(bit=bit)} (.CLK({clock}), .D(d_in), "
                     f".SE(scan_en), .QN(q[{bit}]));")
    return ("module sample (clk, other_clk, scan_en, d_in, q);\n"
            "  input clk, other_clk, scan_en, d_in;\n  output [11:0] q;\n  wire gclk, lo;\n"
            "  TIELOx1_ASAP7_75t_R tie (.L(lo));\n"
            "  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(d_in), .SE(lo), .GCLK(gclk));\n"
            + "\n".join(cells) + "\nendmodule\n")


def run_hook(tmp_path: Path, netlist: str, hook: Path, before: str = "") -> tuple[object, str]:
    source = tmp_path / "sample.v"
    source.write_text(netlist)
    db = support.build_db(source, "sample", tmp_path)
    report = tmp_path / "report.txt"
    script = f"""
read_db {db}
set block [ord::get_db_block]
{before}
if {{[catch {{source {hook}}} message]}} {{
  puts "HOOK ERROR: $message"
}}
set channel [open {report} w]
foreach inst [$block getInsts] {{
  set si [$inst findITerm SI]
  if {{$si == "NULL"}} continue
  set net [$si getNet]
  puts $channel [list si [$inst getName] [expr {{$net == "NULL" ? "-" : [$net getName]}}] \\
    [expr {{$net == "NULL" ? 0 : [$net isDoNotTouch]}}] [$inst isDoNotTouch]]
}}
foreach blockage [$block getBlockages] {{
  set box [$blockage getBBox]
  puts $channel [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
}}
close $channel
"""
    result = support.run_openroad(script, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    return result, report.read_text()


def si_rows(report: str) -> dict[str, tuple[str, int, int]]:
    rows = {}
    for line in report.splitlines():
        words = support.tcl_list(line)
        if words[0] == "si":
            rows[words[1]] = (words[2], int(words[3]), int(words[4]))
    return rows


def bit(number: int) -> str:
    """The database's spelling, as the flow's own netlist has it."""
    return "u_core.sample_q\\[{}\\]$_SDFF_PN0_".format(number)


# Hand-stitched segment

def test_the_segment_shifts_in_bit_order_on_dont_touch_nets(tmp_path):
    result, report = run_hook(tmp_path, sample_netlist(), STITCH_HOOK)
    assert "HOOK ERROR" not in result.stdout, result.stdout
    assert "hand stitch: 12 cells" in result.stdout
    rows = si_rows(report)
    assert rows[bit(0)] == ("-", 0, 0)
    for number in range(1, 12):
        net, net_flag, cell_flag = rows[bit(number)]
        # the SI pin sits on the previous bit's output net, which is dont-touch, and the cell is not
        assert re.fullmatch(rf"q\\?\[{number - 1}\\?\]", net), (number, net)
        assert (net_flag, cell_flag) == (1, 0)


def test_a_bit_on_another_clock_stops_the_hook_untouched(tmp_path):
    result, report = run_hook(tmp_path, sample_netlist(clock_of_bit_5="other_clk"), STITCH_HOOK)
    assert "HOOK ERROR: hand stitch:" in result.stdout
    assert "is not on clock net gclk" in result.stdout
    assert all(row == ("-", 0, 0) for row in si_rows(report).values())


def test_a_missing_bit_stops_the_hook(tmp_path):
    result, report = run_hook(tmp_path, sample_netlist(bits=11), STITCH_HOOK)
    assert "HOOK ERROR: hand stitch: no instance u_core.sample_q\\[11\\]$_SDFF_PN0_" in result.stdout
    assert all(row == ("-", 0, 0) for row in si_rows(report).values())


def test_a_bit_already_stitched_stops_the_hook(tmp_path):
    netlist = sample_netlist().replace(".SE(scan_en), .QN(q[3]));", ".SE(scan_en), .SI(d_in), .QN(q[3]));")
    result, _ = run_hook(tmp_path, netlist, STITCH_HOOK)
    assert "HOOK ERROR: hand stitch:" in result.stdout and "/SI is already connected" in result.stdout


# Hard placement blockage

def blockages(report: str) -> list[tuple[int, ...]]:
    return [tuple(int(word) for word in support.tcl_list(line)[1:])
            for line in report.splitlines() if line.startswith("blockage")]


def test_the_bar_stands_on_the_core_edge(tmp_path):
    result, report = run_hook(tmp_path, sample_netlist(), BLOCKAGE_HOOK)
    assert "HOOK ERROR" not in result.stdout, result.stdout
    # make_db.tcl asks for a core from 1 um, and its first row starts at 1.08 um
    assert blockages(report) == [(17000, 1080, 19000, 14000, 0)]
    assert "scan blockage: hard placement blockage at 17.0 1.08 19.0 14.0 um" in result.stdout


@pytest.mark.parametrize("status", ["FIRM", "PLACED"])
def test_a_fixed_cell_under_the_bar_stops_the_hook(tmp_path, status):
    before = f"""
set tie [$block findInst tie]
$tie setLocation 18000 5000
$tie setPlacementStatus {status}
"""
    result, report = run_hook(tmp_path, sample_netlist(), BLOCKAGE_HOOK, before)
    if status == "FIRM":
        assert "HOOK ERROR: scan blockage: the bar overlaps tie" in result.stdout
        assert blockages(report) == []
    else:
        # a movable cell is placement's to move
        assert blockages(report) == [(17000, 1080, 19000, 14000, 0)]


def test_a_halo_under_the_bar_stops_the_hook(tmp_path):
    before = "odb::dbBlockage_create $block 15000 10000 25000 20000\n[lindex [$block getBlockages] 0] setSoft"
    result, report = run_hook(tmp_path, sample_netlist(), BLOCKAGE_HOOK, before)
    assert "HOOK ERROR: scan blockage: the bar overlaps a blockage at 15000 10000" in result.stdout
    assert len(blockages(report)) == 1
