"""basilisk stitch end to end in OpenROAD on a small placed block."""

import json
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
NLDM = PLATFORM / "lib" / "NLDM"
LIBERTY = [NLDM / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
           NLDM / "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
           NLDM / "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]
LEF = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
       PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"]

# Seven scan cells in four edge classes: a gated clk_a group, one falling-edge
# clk_a cell, one SDFH behind an inverter on clk_b (a falling-edge cell), and two
# rising-edge clk_b cells. scan_out[0] is driven by a buffer from a tie cell and
# scan_out[1] by nothing.
NETLIST = """\
module toy (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [7:0] din;
  output [6:0] dout;
  wire clk_b_n;
  wire gclk;
  wire gate_se;
  wire so_tie;

  INVx1_ASAP7_75t_R u_clk_inv (.A(clk_b), .Y(clk_b_n));
  TIELOx1_ASAP7_75t_R u_gate_tie (.L(gate_se));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_a), .ENA(din[7]), .SE(gate_se), .GCLK(gclk));
  TIELOx1_ASAP7_75t_R u_so_tie (.L(so_tie));
  BUFx2_ASAP7_75t_R u_so_buf (.A(so_tie), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R ra0_reg (.CLK(gclk), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R ra1_reg (.CLK(gclk), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R ra2_reg (.CLK(gclk), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFLx1_ASAP7_75t_R fa_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));
  SDFHx1_ASAP7_75t_R fb_reg (.CLK(clk_b_n), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R rb0_reg (.CLK(clk_b), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R rb1_reg (.CLK(clk_b), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
endmodule
"""

PLACEMENT = {
    "u_clk_inv": (14, 2), "u_gate_tie": (2, 2), "u_icg": (4, 4), "u_so_tie": (26, 10),
    "u_so_buf": (27, 10), "ra0_reg": (4, 8), "ra1_reg": (6, 10), "ra2_reg": (4, 12),
    "fa_reg": (18, 20), "fb_reg": (20, 22), "rb0_reg": (22, 24), "rb1_reg": (24, 26),
}

PORTS = {"scan_in[0]": (0, 10), "scan_in[1]": (0, 22), "scan_out[0]": (30, 10),
         "scan_out[1]": (30, 22)}

SDC = """\
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1000 [get_ports clk_b]
set_case_analysis 1 [get_ports scan_en]
"""

PLAN = """\
[chains]
count = 2
max_length = {max_length}
scan_in = "scan_in[{{index}}]"
scan_out = "scan_out[{{index}}]"
scan_enable = "scan_en"
test_mode = "test_mode"

[cells]
lockup_open_high = "DHLx1_ASAP7_75t_R"
lockup_open_low = "DLLx1_ASAP7_75t_R"
buffer = "BUFx2_ASAP7_75t_R"

[[cells.scan]]
from = "DFFHQNx1_ASAP7_75t_R"
to = "SDFHx1_ASAP7_75t_R"

[[cells.scan]]
from = "DFFLQNx1_ASAP7_75t_R"
to = "SDFLx1_ASAP7_75t_R"
"""

# ra0_reg's SI is open, so a dont-touch entry keeps it off the chains
KEPT = """
[[dont_touch]]
cells = ["ra0_reg"]
reason = "hand-stitched test logic"
"""

BUILD = """\
foreach lef {{{lef}}} {{ read_lef $lef }}
foreach lib {{{liberty}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design toy
initialize_floorplan -die_area {{0 0 30 30}} -core_area {{0 0 30 30}} -site asap7sc7p5t
source {platform}/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {{name x y}} {{{cells}}} {{
  set inst [$block findInst $name]
  $inst setLocation [expr {{round($x / 0.054) * round(0.054 * $dbu)}}] \\
    [expr {{round($y / 0.27) * round(0.27 * $dbu)}}]
  $inst setPlacementStatus PLACED
}}
foreach {{name x y}} {{{ports}}} {{
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {{0.048 0.048}}
}}
set x 1
foreach bterm [$block getBTerms] {{
  if {{[llength [$bterm getBPins]] == 0}} {{
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 30] \\
      -pin_size {{0.048 0.048}}
    set x [expr {{$x + 1}}]
  }}
}}
write_db {db}
write_verilog {verilog}
"""


def tcl_items(mapping):
    return " ".join(f"{{{name}}} {x} {y}" for name, (x, y) in mapping.items())


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    folder = tmp_path_factory.mktemp("stitch")
    (folder / "toy.v").write_text(NETLIST)
    (folder / "shift.sdc").write_text(SDC)
    (folder / "plan.toml").write_text(PLAN.format(max_length=4))
    (folder / "tight.toml").write_text(PLAN.format(max_length=3))
    (folder / "kept.toml").write_text(PLAN.format(max_length=4) + KEPT)
    script = BUILD.format(lef=" ".join(map(str, LEF)), liberty=" ".join(map(str, LIBERTY)),
                          netlist=folder / "toy.v", platform=PLATFORM,
                          cells=tcl_items(PLACEMENT), ports=tcl_items(PORTS),
                          db=folder / "start.odb", verilog=folder / "start.v")
    (folder / "build.tcl").write_text(script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                             str(folder / "build.tcl")], capture_output=True, text=True,
                            timeout=300)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert (folder / "start.odb").exists()
    return folder


def basilisk(*arguments):
    return subprocess.run([str(ROOT / "bin" / "basilisk"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=600)


def stitch(block, out, plan="plan.toml", *extra):
    liberty = [word for path in LIBERTY for word in ("--liberty", path)]
    return basilisk("stitch", "--db", block / "start.odb", "--plan", block / plan,
                    "--sdc", block / "shift.sdc", *liberty, "--out", out, *extra)


def test_stitch_writes_the_five_outputs(block):
    out = block / "out"
    result = stitch(block, out)
    assert result.returncode == 0, result.stderr[-3000:]
    assert sorted(os.listdir(out)) == ["chains.json", "chains.scandef", "chains.txt",
                                       "changes.tcl", "plan.json"]
    assert "chains            2, lengths 3 to 4" in result.stdout
    assert "lockup latches    2" in result.stdout
    assert "clock gates tied  1" in result.stdout
    assert "not stitched      0\n" in result.stdout
    assert "warning" not in result.stderr

    report = json.loads((out / "chains.json").read_text())
    assert sorted(c["length"] for c in report["chains"]) == [3, 4]
    assert report["clock_gates"] == [{"instance": "u_icg", "pin": "SE", "was": "constant 0",
                                      "now": "test_mode"}]
    mixed = next(c for c in report["chains"] if c["length"] == 4)
    assert mixed["classes"] == ["clk_a:fall", "clk_b:fall", "clk_b:rise"]
    latches = [e for e in mixed["elements"] if e["kind"] == "lockup"]
    # fall to fall on clk_a's own net: open high; fall to rise launched from the
    # inverted clk_b net: open low in the source's phase, so a DHL
    assert [(e["master"], e["clock_net"]) for e in latches] == [
        ("DHLx1_ASAP7_75t_R", "clk_a"), ("DHLx1_ASAP7_75t_R", "clk_b_n")]

    changes = (out / "changes.tcl").read_text()
    # test_mode drives nothing yet, so the gate hangs on a new port buffer
    assert "basilisk::add_inst -inst bsk_test_mode_buf -master BUFx2_ASAP7_75t_R" in changes
    assert "basilisk::connect -inst bsk_test_mode_buf -pin A -net test_mode" in changes
    assert "basilisk::connect -inst u_icg -pin SE -net bsk_test_mode" in changes
    assert "-master BUFx2_ASAP7_75t_R" in changes


def test_change_list_replays_and_traces(block):
    out = block / "out"
    if not (out / "changes.tcl").exists():
        assert stitch(block, out).returncode == 0
    script = block / "replay.tcl"
    script.write_text(f"read_db {block / 'start.odb'}\n"
                      f"source {ROOT / 'tcl' / 'basilisk.tcl'}\n"
                      f"basilisk::replay {out / 'changes.tcl'}\n"
                      f"write_db {block / 'stitched.odb'}\n"
                      f"write_verilog {block / 'stitched.v'}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and "applied" in result.stdout, result.stdout + result.stderr
    liberty = [word for path in LIBERTY for word in ("--liberty", path)]
    traced = basilisk("trace", "--db", block / "stitched.odb", *liberty,
                      "--plan", block / "plan.toml", "--scandef", out / "chains.scandef",
                      "--chains", out / "chains.json", "--out", block / "trace.txt")
    assert traced.returncode == 0, traced.stdout + traced.stderr
    assert "PASS" in traced.stdout

    # both latches, the gated group and the inverted clock net shift bit for bit
    simulated = subprocess.run(
        ["/usr/bin/python3", str(ROOT / "tests" / "shiftsim" / "run_shiftsim.py"),
         "--netlist", str(block / "stitched.v"), "--chains", str(out / "chains.json"),
         "--work", str(block / "shiftsim"), "--jobs", "2"],
        capture_output=True, text=True, timeout=900, env={**os.environ, "TMPDIR": "/tmp"})
    assert simulated.returncode == 0, simulated.stdout[-3000:] + simulated.stderr[-3000:]
    assert "SHIFT PASS 2 chains" in simulated.stdout


def test_the_netlist_cross_check(block):
    result = stitch(block, block / "checked", "plan.toml", "--netlist", block / "start.v",
                    "--dry-run")
    assert result.returncode == 0, result.stderr[-3000:]
    other = block / "other.v"
    other.write_text((block / "start.v").read_text().replace("rb1_reg", "rb9_reg"))
    result = stitch(block, block / "checked", "plan.toml", "--netlist", other, "--dry-run")
    assert result.returncode == 2
    assert "rb9_reg" in result.stderr


def test_dry_run_writes_nothing(block):
    out = block / "dry"
    result = stitch(block, out, "plan.toml", "--dry-run")
    assert result.returncode == 0, result.stderr[-3000:]
    assert "dry run, nothing written" in result.stdout
    assert not out.exists()


def test_an_unbalanced_plan_stops_with_no_output(block):
    out = block / "tight"
    result = stitch(block, out, "tight.toml")
    assert result.returncode == 2
    assert "max_length 3" in result.stderr
    assert not out.exists()
    assert not any(p.name.startswith(".basilisk-") for p in block.iterdir())


def test_a_dont_touch_cell_left_off_the_chains_is_warned_about(block):
    result = stitch(block, block / "kept", "kept.toml", "--dry-run")
    assert result.returncode == 0, result.stderr[-3000:]
    warnings = [line for line in result.stderr.splitlines() if line.startswith("basilisk: warning:")]
    assert warnings == ["basilisk: warning: 1 dont-touch scan cell is not stitched, because its "
                        "hand-stitched run starts at a tied or unconnected SI pin: ra0_reg"]
    assert "not stitched      1 (1 dont-touch, see the warning)" in result.stdout
    assert "chains            2, lengths 3 to 3" in result.stdout
