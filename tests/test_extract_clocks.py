import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent / "cases/unit/extract"))

import extract_kit  # noqa: E402
from basilisk.extract import ClockTracer, extract  # noqa: E402
from basilisk.model import BasiliskError, ClockGateFix  # noqa: E402

CLOCKS = {"clk_a": "clk_a", "clk_b": "clk_b"}
TIE_LINE = "  TIELOx1_ASAP7_75t_R u_tie (.L(tie_lo));"
OUTER_SE = ".SE(tie_lo), .GCLK(gclk_outer)"


def run(tmp_path, replace=None, extra_plan="", clocks=CLOCKS, touch=()):
    netlist = extract_kit.netlist("clocks.v", replace)
    for name in touch:
        netlist.instances[name].dont_touch = True
    plan = extract_kit.test_plan(tmp_path, "base.toml", extra=extra_plan)
    return extract(netlist, plan, clocks)


def test_edge_classes_after_inverters_buffers_and_gates(tmp_path):
    design = run(tmp_path)
    found = {name: (cell.clock, cell.edge, cell.clock_net_inverted, cell.gate)
             for name, cell in design.cells.items()}
    assert found == {
        "r1": ("clk_a", "rise", False, None),
        "f1": ("clk_a", "fall", False, None),
        # an SDFH behind one inverter captures on the falling edge of the source
        "i1": ("clk_a", "fall", True, None),
        # two inverters and a buffer keep the phase
        "i2": ("clk_a", "fall", False, None),
        # an SDFL on the inverted leaf net is a rising-edge cell
        "i3": ("clk_a", "rise", True, None),
        "g1": ("clk_a", "rise", False, "u_icg_outer"),
        # the nearest of two gates in series
        "g2": ("clk_a", "rise", False, "u_icg_inner"),
        "b1": ("clk_b", "rise", False, None),
    }
    assert design.cells["i1"].clock_net == "clk_a_n"
    assert str(design.cells["i1"].edge_class) == "clk_a:fall"
    assert design.clocks == CLOCKS


def test_tracer_gives_latch_phase_on_an_inverted_net():
    netlist = extract_kit.netlist("clocks.v", {TIE_LINE: TIE_LINE + "\n  wire q_lat, q_lat2;\n"
                                               "  DLLx1_ASAP7_75t_R lat (.CLK(clk_a_n), .D(din), .Q(q_lat));\n"
                                               "  DHLx1_ASAP7_75t_R lat2 (.CLK(clk_a_b), .D(din), .Q(q_lat2));"})
    tracer = ClockTracer(netlist, CLOCKS)
    # a DLL on the inverted net is open while the source clock is high
    assert tracer.effective_open_phase(netlist.instances["lat"]) == ("clk_a", "high")
    assert tracer.effective_open_phase(netlist.instances["lat2"]) == ("clk_a", "high")
    assert tracer.effective_edge(netlist.instances["i3"]) == ("clk_a", "rise")
    path = tracer.trace("gclk_inner")
    assert (path.clock, path.inverted, path.gates) == ("clk_a", False, ("u_icg_inner", "u_icg_outer"))


@pytest.mark.parametrize("replace, clocks, message", [
    ({"b1 (.CLK(clk_b)": "b1 (.CLK()"}, CLOCKS,
     "scan cell b1: clock pin CLK has no clock source in the shift SDC \\(the clock pin is not connected\\)"),
    ({TIE_LINE: TIE_LINE + "\n  wire clk_g;\n  AND2x2_ASAP7_75t_R u_and (.A(clk_b), .B(din), .Y(clk_g));",
      "b1 (.CLK(clk_b)": "b1 (.CLK(clk_g)"}, CLOCKS,
     "scan cell b1: clock pin CLK has no clock source .*u_and/Y \\(AND2x2_ASAP7_75t_R\\), which is not a buffer"),
    ({}, {"clk_a": "clk_a"},
     "scan cell b1: clock pin CLK has no clock source .*port clk_b is not a clock of the shift SDC"),
    ({"u_inv1 (.A(clk_a)": "u_inv1 (.A()"}, CLOCKS,
     "scan cell i1: clock pin CLK .*the clock input of u_inv1 is not connected"),
])
def test_scan_cell_without_a_clock(tmp_path, replace, clocks, message):
    with pytest.raises(BasiliskError, match=message):
        run(tmp_path, replace, clocks=clocks)


def test_clock_source_missing_from_the_netlist(tmp_path):
    with pytest.raises(BasiliskError, match="clock clk_c: its source clk_c is not in clocks"):
        run(tmp_path, clocks={"clk_a": "clk_a", "clk_b": "clk_b", "clk_c": "clk_c"})


def test_clock_defined_on_a_pin(tmp_path):
    design = run(tmp_path, clocks={"clk_a": "clk_a", "clk_b": "clk_b", "clk_inv": "u_inv1/Y"})
    assert (design.cells["i1"].clock, design.cells["i1"].edge, design.cells["i1"].clock_net_inverted) == (
        "clk_inv", "rise", False)


# clock gates

def test_tied_test_enable_is_fixed_and_test_mode_is_left(tmp_path):
    design = run(tmp_path)
    assert design.gate_fixes == [ClockGateFix("u_icg_outer", "SE", "tie_lo", "constant 0")]


@pytest.mark.parametrize("se, expected", [
    (".SE(1'b0)", [ClockGateFix("u_icg_outer", "SE", "zero_", "constant 0")]),
    (".SE()", [ClockGateFix("u_icg_outer", "SE", None, "unconnected")]),
    (".SE(test_mode)", []),
    (".SE(scan_en)", []),
    # a gate held open already passes the clock, and test mode would start gating it
    (".SE(1'b1)", []),
])
def test_test_enable_states(tmp_path, se, expected):
    design = run(tmp_path, {OUTER_SE: se + ", .GCLK(gclk_outer)"})
    assert design.gate_fixes == expected


def test_test_enable_through_a_buffer_from_test_mode(tmp_path):
    design = run(tmp_path, {TIE_LINE: TIE_LINE + "\n  wire tm_b;\n  BUFx2_ASAP7_75t_R u_tm (.A(test_mode), .Y(tm_b));",
                            OUTER_SE: ".SE(tm_b), .GCLK(gclk_outer)"})
    assert design.gate_fixes == []


def test_test_enable_driven_by_logic(tmp_path):
    with pytest.raises(BasiliskError, match="clock gate u_icg_outer: its SE pin is driven by "
                                            "u_se_and/Y \\(AND2x2_ASAP7_75t_R\\), not by the test-mode port"):
        run(tmp_path, {TIE_LINE: TIE_LINE + "\n  wire se_logic;\n"
                                            "  AND2x2_ASAP7_75t_R u_se_and (.A(test_mode), .B(din), .Y(se_logic));",
                       OUTER_SE: ".SE(se_logic), .GCLK(gclk_outer)"})


def test_dont_touch_gate_with_a_tied_test_enable(tmp_path):
    message = ("clock gate u_icg_outer is dont-touch and its SE pin is constant 0, "
               "not on the test-mode port test_mode")
    with pytest.raises(BasiliskError, match=message):
        run(tmp_path, touch=["u_icg_outer"])
    with pytest.raises(BasiliskError, match=message):
        run(tmp_path, extra_plan="\n[[dont_touch]]\ncells = ['u_icg_o*']\nreason = 'hand placed'\n")


def test_dont_touch_gate_on_test_mode_is_accepted(tmp_path):
    design = run(tmp_path, touch=["u_icg_inner"])
    assert [fix.instance for fix in design.gate_fixes] == ["u_icg_outer"]


def test_gates_of_unstitched_flops_are_not_checked(tmp_path):
    design = run(tmp_path, extra_plan="\n[[exclude]]\ncells = ['g*']\nreason = 'gated, kept out'\n",
                 replace={TIE_LINE: TIE_LINE + "\n  wire se_logic;\n"
                                               "  AND2x2_ASAP7_75t_R u_se_and (.A(test_mode), .B(din), .Y(se_logic));",
                          OUTER_SE: ".SE(se_logic), .GCLK(gclk_outer)"})
    assert design.gate_fixes == []
    assert ("g1", "gated, kept out") in design.unstitched
