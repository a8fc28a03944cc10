import hashlib
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent / "cases/unit/extract"))

import extract_kit  # noqa: E402
from basilisk import liberty  # noqa: E402
from basilisk.extract import extract, netlist_digest  # noqa: E402
from basilisk.model import BasiliskError, Instance, Netlist  # noqa: E402

CLOCKS = {"clk_a": "clk_a", "clk_b": "clk_b"}
B1 = "SDFHx1_ASAP7_75t_R b1 (.CLK(clk_b), .D(din), .SE(scan_en), .SI(), .QN(q_b1));"


def run(tmp_path, replace=None, extra_plan="", netlist=None):
    netlist = netlist or extract_kit.netlist("clocks.v", replace)
    plan = extract_kit.test_plan(tmp_path, "base.toml", extra=extra_plan)
    return extract(netlist, plan, CLOCKS)


def test_every_scan_flop_is_a_cell_and_a_segment_of_one(tmp_path):
    design = run(tmp_path)
    assert sorted(design.cells) == ["b1", "f1", "g1", "g2", "i1", "i2", "i3", "r1"]
    assert [segment.name for segment in design.segments] == ["b1", "f1", "g1", "g2", "i1", "i2", "i3", "r1"]
    assert all(segment.length == 1 and not segment.fixed for segment in design.segments)
    cell = design.cells["r1"]
    assert (cell.si_pin, cell.se_pin, cell.out_pin, cell.out_inverts, cell.clock_pin) == ("SI", "SE", "QN", True, "CLK")
    assert design.unstitched == []
    assert design.plan.digest and design.netlist_digest == netlist_digest(design.netlist)


def test_scan_inputs_as_they_are_now(tmp_path):
    design = run(tmp_path)
    assert design.si_nets["r1"] == "zero_"
    assert design.si_nets["b1"] is None
    assert set(design.si_nets) == set(design.cells)


def test_cell_location_is_the_centre(tmp_path):
    netlist = extract_kit.netlist("clocks.v")
    liberty.read_lef([str(extract_kit.LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef")], netlist.masters)
    netlist.instances["r1"].x, netlist.instances["r1"].y = 10.0, 20.0
    design = run(tmp_path, netlist=netlist)
    assert (design.cells["r1"].x, design.cells["r1"].y) == pytest.approx((10.675, 20.135))


def test_functional_flop_left_by_the_swap(tmp_path):
    with pytest.raises(BasiliskError, match="flop b1 \\(DFFHQNx1_ASAP7_75t_R\\) has no scan master; "
                                            "the scan swap should have made it SDFHx1_ASAP7_75t_R"):
        run(tmp_path, {B1: "DFFHQNx1_ASAP7_75t_R b1 (.CLK(clk_b), .D(din), .QN(q_b1));"})


def test_flop_with_no_scan_twin_must_be_excluded(tmp_path):
    async_flop = "DFFASRHQNx1_ASAP7_75t_R b1 (.CLK(clk_b), .D(din), .SETN(din), .RESETN(din), .QN(q_b1));"
    with pytest.raises(BasiliskError, match="flop b1 \\(DFFASRHQNx1_ASAP7_75t_R\\) has no scan master; "
                                            "exclude it in the test plan"):
        run(tmp_path, {B1: async_flop})
    design = run(tmp_path, {B1: async_flop},
                 extra_plan="\n[[exclude]]\ncells = ['b1']\nreason = 'asynchronous set and reset'\n")
    assert "b1" not in design.cells
    assert design.unstitched == [("b1", "asynchronous set and reset")]


def test_excluded_scan_cells_are_listed_not_stitched(tmp_path):
    design = run(tmp_path, extra_plan="\n[[exclude]]\ncells = ['i*']\nreason = 'inverted clock, kept out'\n")
    assert sorted(design.cells) == ["b1", "f1", "g1", "g2", "r1"]
    assert design.unstitched == [("i1", "inverted clock, kept out"), ("i2", "inverted clock, kept out"),
                                 ("i3", "inverted clock, kept out")]
    assert all(cell.instance not in ("i1", "i2", "i3") for s in design.segments for cell in s.cells)


def test_netlist_digest_follows_the_specification():
    netlist = Netlist(design="two")
    netlist.instances["b"] = Instance("b", "INVx1_ASAP7_75t_R", {"A": "n1", "Y": "n2"})
    netlist.instances["a"] = Instance("a", "BUFx2_ASAP7_75t_R", {"A": "in", "Y": "n1"})
    netlist.instances["c"] = Instance("c", "SDFHx1_ASAP7_75t_R", {"SI": None, "D": "n2"})
    text = ("a BUFx2_ASAP7_75t_R\nb INVx1_ASAP7_75t_R\nc SDFHx1_ASAP7_75t_R\n"
            "a/A in\na/Y n1\nb/A n1\nb/Y n2\nc/D n2\n")
    assert netlist_digest(netlist) == hashlib.sha256(text.encode()).hexdigest()
    netlist.instances["c"].pins["SI"] = "n1"
    assert netlist_digest(netlist) != hashlib.sha256(text.encode()).hexdigest()
