import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent / "cases/unit/extract"))

import extract_kit  # noqa: E402
from basilisk import plan as plans  # noqa: E402
from basilisk.extract import extract, netlist_digest  # noqa: E402
from basilisk.model import Instance, Master, MasterPin, Net, Netlist, Port, Rect  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASE = extract_kit.CASES


def openroad(args, env, cwd):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", *args], env=env, cwd=cwd,
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return result


@pytest.fixture(scope="module")
def dump(tmp_path_factory):
    work = tmp_path_factory.mktemp("odbread")
    # a path with a space and a bracket must reach OpenSTA intact
    shift_sdc = work / "shift mode [v1].sdc"
    shift_sdc.write_text((CASE / "placed.sdc").read_text())
    broken_sdc = work / "broken.sdc"
    broken_sdc.write_text("create_clock -name clk_shift -period 2000 [get_ports clk\n")
    env = dict(os.environ, FLOW_HOME=extract_kit.FLOW_HOME, CASE_DIR=str(CASE), BASILISK_ROOT=str(ROOT),
               OUT_DB=str(work / "placed.odb"), DB=str(work / "placed.odb"), OUT_JSON=str(work / "dump.json"),
               SDC=str(shift_sdc), BROKEN_SDC=str(broken_sdc))
    openroad([str(CASE / "placed.tcl")], env, work)
    openroad(["-python", str(CASE / "placed_dump.py")], env, work)
    return json.loads((work / "dump.json").read_text())


def rebuild(data: dict) -> Netlist:
    masters = {}
    for name, master in data["masters"].items():
        pins = {pin: MasterPin(**fields) for pin, fields in master.pop("pins").items()}
        masters[name] = Master(pins=pins, **master)
    return Netlist(
        design=data["design"], masters=masters,
        instances={name: Instance(**fields) for name, fields in data["instances"].items()},
        nets={name: Net(fields["name"], [tuple(pin) for pin in fields["pins"]], fields["ports"], fields["constant"])
              for name, fields in data["nets"].items()},
        ports={name: Port(**fields) for name, fields in data["ports"].items()},
        obstacles=[Rect(**fields) for fields in data["obstacles"]],
        die=Rect(**data["die"]), core=Rect(**data["core"]), dbu_per_micron=data["dbu_per_micron"])


def test_instances_with_placement_and_pins(dump):
    netlist = dump["netlist"]
    assert netlist["design"] == "placed" and netlist["dbu_per_micron"] == 1000
    a_reg = netlist["instances"]["u_core\\/a_reg\\[0\\]"]
    assert (a_reg["master"], a_reg["x"], a_reg["y"], a_reg["placed"], a_reg["dont_touch"]) == (
        "SDFHx1_ASAP7_75t_R", 10.0, 10.0, True, False)
    # supply pins are left out, and a pin on the tie net keeps its connection
    assert a_reg["pins"] == {"CLK": "gclk", "D": "din", "SE": "scan_en", "SI": "zero_", "QN": "q_a"}
    assert netlist["instances"]["u_core\\/b_reg\\[1\\]"]["pins"]["SI"] is None
    assert netlist["instances"]["u_keep_reg"]["dont_touch"] is True
    assert netlist["instances"]["u_ram"]["pins"]["addr_in[7]"] == "q_a"
    assert (netlist["instances"]["u_core\\/b_reg\\[1\\]"]["x"], netlist["instances"]["u_ram"]["y"]) == (12.5, 10.0)


def test_nets_ports_and_constants(dump):
    nets = dump["netlist"]["nets"]
    assert "VDD" not in nets and "VSS" not in nets
    assert nets["tie_lo"]["constant"] == 0          # driven only by TIELOx1
    assert nets["zero_"]["constant"] == 0 and nets["zero_"]["ports"] == ["scan_out[0]"]
    assert nets["q_a"]["constant"] is None
    assert sorted(map(tuple, nets["clk_n"]["pins"])) == [("u_clk_inv", "Y"), ("u_core\\/b_reg\\[1\\]", "CLK")]
    ports = dump["netlist"]["ports"]
    assert (ports["clk"]["direction"], ports["clk"]["x"], ports["clk"]["y"]) == ("input", 0.5, 30.0)
    assert (ports["dout"]["direction"], ports["dout"]["x"]) == ("output", 59.5)
    assert ports["scan_out[0]"]["net"] == "zero_" and ports["scan_in[0]"]["direction"] == "input"


def test_obstacles_die_and_core(dump):
    netlist = dump["netlist"]
    # the SRAM at (30, 10), 8.36 by 42, with the default 2 um halo, then the hard
    # blockage; the soft blockage is not an obstacle
    assert netlist["obstacles"] == [pytest.approx({"x0": 28.0, "y0": 8.0, "x1": 40.36, "y1": 54.0}),
                                    {"x0": 5.0, "y0": 40.0, "x1": 15.0, "y1": 50.0}]
    assert dump["obstacles_halo_5"][0] == pytest.approx({"x0": 25.0, "y0": 5.0, "x1": 43.36, "y1": 57.0})
    assert netlist["die"] == {"x0": 0.0, "y0": 0.0, "x1": 60.0, "y1": 60.0}
    assert netlist["core"]["x0"] > 2.0 and netlist["core"]["x1"] < 58.0


def test_masters_from_liberty_and_lef(dump):
    masters = dump["netlist"]["masters"]
    assert (masters["SDFHx1_ASAP7_75t_R"]["kind"], masters["SDFHx1_ASAP7_75t_R"]["width"]) == ("flop", 1.35)
    assert masters["SDFHx1_ASAP7_75t_R"]["scan_in_pin"] == "SI"
    assert (masters["DHLx1_ASAP7_75t_R"]["kind"], masters["DHLx1_ASAP7_75t_R"]["height"]) == ("latch", 0.27)
    assert masters["TAPCELL_ASAP7_75t_R"]["kind"] == "physical"
    assert masters["fakeram7_256x32"]["kind"] == "macro" and masters["fakeram7_256x32"]["width"] == 8.36


def test_clocks_through_opensta(dump):
    # placed.sdc names its port through Tcl variables; the virtual clock is left out
    assert dump["clocks"] == {"clk_shift": "clk"}
    assert "cannot read SDC file" in dump["sdc_problems"]["missing"]
    assert dump["sdc_problems"]["broken"].startswith("reading ")
    assert "broken.sdc failed" in dump["sdc_problems"]["broken"]


def test_digest_agrees_with_the_change_list_library_and_the_verilog_reader(dump):
    assert dump["digest"] == dump["tcl_digest"]
    assert netlist_digest(extract_kit.netlist("placed.v")) == dump["digest"]


def test_extraction_on_the_database(dump, tmp_path):
    netlist = rebuild(dump["netlist"])
    plan = extract_kit.test_plan(tmp_path, "base.toml")
    plans.check_plan(plan, netlist)
    design = extract(netlist, plan, dump["clocks"])
    assert design.netlist_digest == dump["digest"]
    b_reg = design.cells["u_core\\/b_reg\\[1\\]"]
    assert (b_reg.clock, b_reg.edge, b_reg.clock_net_inverted) == ("clk_shift", "rise", True)
    assert (b_reg.x, b_reg.y) == pytest.approx((12.5 + 0.675, 10.135))
    assert design.cells["u_core\\/a_reg\\[0\\]"].gate == "u_icg"
    assert [(fix.instance, fix.net, fix.was) for fix in design.gate_fixes] == [("u_icg", "tie_lo", "constant 0")]
    # the dont-touch cell keeps its scan input from a_reg, so the two move as one
    assert [[cell.instance for cell in segment.cells] for segment in design.segments if segment.fixed] == [
        ["u_core\\/a_reg\\[0\\]", "u_keep_reg"]]
