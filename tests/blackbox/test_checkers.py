"""The test's own checkers on chains stitched by hand, without the engine."""

import pytest

from support import (CASES, parse_scandef, required_latch, shift_cycles, tcl_word,
                     trace_chain)

HAND_STITCH = r"""
proc stitch_by_hand {scan_in scan_out elements} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [$block findNet $scan_in]
  set index 0
  foreach element $elements {
    lassign $element kind name master clock_net
    if {$kind == "lockup"} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      [$inst findITerm CLK] connect [$block findNet $clock_net]
      [$inst findITerm D] connect $net
      set net [odb::dbNet_create $block "hand_net_$index"]
      [$inst findITerm Q] connect $net
    } else {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    incr index
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] hand_out_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [$block findNet $scan_out]
}
"""


def hand_stitched(work, case, elements, name):
    lines = [HAND_STITCH]
    words = []
    for element in elements:
        words.append("{" + " ".join(element) + "}")
    lines.append("stitch_by_hand {scan_in[0]} {scan_out[0]} [list " + " ".join(words) + "]")
    database = work.edit_database(work.database(case), "\n".join(lines), name=f"hand-{name}")
    return work.dump(database)


INVERTED_ORDER = [("cell", "fa0_reg"), ("cell", "fa1_reg"), ("cell", "fi0_reg"), ("cell", "fi1_reg")]


def test_walk_and_shift_model_pass_the_right_latch(work):
    # fall to rise, latch on the inverted net: the table asks for a DHL
    elements = INVERTED_ORDER + [("lockup", "hand_lockup", "DHLx1_ASAP7_75t_R", "clk_a_n"),
                                 ("cell", "rb0_reg"), ("cell", "rb1_reg")]
    netlist = hand_stitched(work, "inverted_clock", elements, "inverted-dhl")
    traced = trace_chain(netlist, "scan_in[0]", {"scan_out[0]"})
    assert [hop.instance for hop in traced.hops] == [element[1] for element in elements]
    assert [hop.inverted for hop in traced.hops if hop.kind == "cell"] == \
        [False, True, False, True, False, True]
    assert traced.scan_out_inverted is False
    assert traced.through == ["hand_out_buffer"]
    assert shift_cycles(netlist, traced) == 6
    assert netlist.net_phase("clk_a_n") == ("clk_a", 1)
    assert required_latch("fall", "rise", True) == "DHL"


def test_shift_model_catches_the_wrong_latch_on_an_inverted_net(work):
    # the same chain with a DLL: the bit reaches rb0_reg one cycle late
    elements = INVERTED_ORDER + [("lockup", "hand_lockup", "DLLx1_ASAP7_75t_R", "clk_a_n"),
                                 ("cell", "rb0_reg"), ("cell", "rb1_reg")]
    netlist = hand_stitched(work, "inverted_clock", elements, "inverted-dll")
    traced = trace_chain(netlist, "scan_in[0]", {"scan_out[0]"})
    assert shift_cycles(netlist, traced) == 7


def test_shift_model_catches_rise_to_fall(work):
    # a DHL passes the rising cell's new bit straight to the falling cell
    elements = [("cell", "ra0_reg"), ("lockup", "hand_lockup", "DHLx1_ASAP7_75t_R", "clk_a"),
                ("cell", "fa0_reg")]
    netlist = hand_stitched(work, "mixed_edges", elements, "rise-fall")
    traced = trace_chain(netlist, "scan_in[0]", {"scan_out[0]"})
    assert shift_cycles(netlist, traced) == 1
    with pytest.raises(AssertionError):
        required_latch("rise", "fall", False)


def test_latch_table():
    assert required_latch("fall", "fall", False) == "DHL"
    assert required_latch("fall", "fall", True) == "DLL"
    assert required_latch("rise", "rise", False) == "DLL"
    assert required_latch("rise", "rise", True) == "DHL"
    assert required_latch("fall", "rise", False) == "DLL"
    assert required_latch("fall", "rise", True) == "DHL"


def test_walk_catches_a_second_scan_load(work):
    # fa1_reg/SI and fi0_reg/SI both hang on fa0_reg/QN
    body = HAND_STITCH + (
        "stitch_by_hand {scan_in[0]} {scan_out[0]} [list {cell fa0_reg} {cell fa1_reg}]\n"
        "[[$block findInst fi0_reg] findITerm SI] connect [[[$block findInst fa0_reg] findITerm QN] getNet]\n")
    database = work.edit_database(work.database("inverted_clock"), body, name="hand-fanout")
    netlist = work.dump(database)
    with pytest.raises(AssertionError, match="2 scan loads"):
        trace_chain(netlist, "scan_in[0]", {"scan_out[0]"})


def test_scandef_reader():
    scandef = parse_scandef((CASES / "holdbuf" / "chains.scandef").read_text())
    assert scandef.header["DESIGN"] == "holdbuf"
    assert scandef.declared == 1
    chain = scandef.chains[0]
    assert (chain.name, chain.partition, chain.maxbits) == ("chain_0", "clk_a_rise__clk_b_rise", 4)
    assert (chain.start, chain.stop) == ("scan_in[0]", "scan_out[0]")
    assert chain.elements[2] == ("lockup_0", "D", "Q", 0)
    assert chain.elements[0] == ("f0_reg", "SI", "QN", None)
    broken = (CASES / "holdbuf" / "chains.scandef").read_text().replace("( OUT QN )", "( QN )", 1)
    with pytest.raises(AssertionError):
        parse_scandef(broken)


def test_tcl_word_refuses_braces():
    assert tcl_word("scan_in[0]") == "{scan_in[0]}"
    with pytest.raises(ValueError):
        tcl_word("a{b")
