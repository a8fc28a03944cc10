import sys
import time
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent / "cases/unit/extract"))

import extract_kit  # noqa: E402
from basilisk import liberty  # noqa: E402
from basilisk.model import BasiliskError  # noqa: E402

SNIPPET = r"""
/* a hand-written library in the style of the kit */
library (tiny) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  type (bus4) { base_type : array; data_type : bit; bit_width : 4; bit_from : 3; bit_to : 0; downto : true; }
  lu_table_template (delay_7x7) {
    variable_1 : input_net_transition;
    index_1 ("5, 10, 20");
  }
  cell (NEGQ) {
    area : 1.0;
    pin (Q) { direction : output; function : "IQ"; }
    pin (CK) { direction : input; clock : true;
      timing () { related_pin : "CK"; cell_rise (delay_7x7) { values ( "1, 2, 3", \
        "4, 5, 6" ); } }
    }
    pin (D) { direction : input; }
    ff (IQ,IQN) { clocked_on : "(CK)'"; next_state : "D"; }
  }
  cell (TESTFF) {
    pin (Q) { direction : output; function : "IQ"; }
    pin (QB) { direction : output; function : "IQN"; }
    pin (CK) { direction : input; clock : true; }
    pin (DIN) { direction : input; }
    pin (TI) { direction : input; }
    pin (TE) { direction : input; }
    ff (IQ,IQN) { clocked_on : "CK"; next_state : "(TE & TI) | (TE' & DIN)"; }
    test_cell () {
      pin (TI) { direction : input; signal_type : test_scan_in; }
      pin (TE) { direction : input; signal_type : test_scan_enable; }
    }
  }
  cell (LATLO) {
    pin (Q) { direction : output; function : "IQN"; }
    pin (G) { direction : input; clock : true; }
    pin (D) { direction : input; }
    latch (IQ,IQN) { enable : "!G"; data_in : "D"; }
  }
  cell (BUF1) { pin (Y) { direction : output; function : "A"; } pin (A) { direction : input; } }
  cell (INV1) { pin (Y) { direction : output; function : "A'"; } pin (A) { direction : input; } }
  cell (HB1) { pin (Y) { direction : output; function : "A"; } pin (A) { direction : input; } }
  cell (NAND) { pin (Y) { direction : output; function : "!(A B)"; } pin (A) { direction : input; }
                pin (B) { direction : input; } }
  cell (LO) { pin (L) { direction : output; function : "0"; } }
  cell (ODDFF) {
    pin (Q) { direction : output; function : "IQ"; }
    pin (CK) { direction : input; clock : true; }
    pin (A) { direction : input; } pin (B) { direction : input; }
    ff (IQ,IQN) { clocked_on : "CK"; next_state : "A ^ B"; }
  }
  cell (BANK2) {
    pin (CK) { direction : input; clock : true; }
    bundle (D) { members (D0, D1); direction : input; }
    bundle (Q) { members (Q0, Q1); direction : output; function : "IQ"; }
    ff_bank (IQ,IQN,2) { clocked_on : "CK"; next_state : "D"; }
  }
  cell (MEM) {
    memory () { type : ram; address_width : 4; word_width : 4; }
    pin (clk) { direction : input; clock : true; }
    bus (dout) { bus_type : bus4; direction : output; }
  }
}
"""


def snippet_masters():
    return liberty.masters_from_library(liberty.parse_liberty_text(SNIPPET, "tiny.lib"))


def test_falling_flop_with_true_output():
    flop = snippet_masters()["NEGQ"]
    assert (flop.kind, flop.clock_pin, flop.edge, flop.data_pin) == ("flop", "CK", "fall", "D")
    assert (flop.output_pin, flop.output_inverts) == ("Q", False)
    assert flop.scan_in_pin is None and flop.scan_enable_pin is None
    assert flop.pins["CK"].is_clock and not flop.pins["D"].is_clock


def test_scan_pins_from_next_state_and_test_cell():
    flop = snippet_masters()["TESTFF"]
    assert (flop.data_pin, flop.scan_in_pin, flop.scan_enable_pin) == ("DIN", "TI", "TE")
    # a cell with a true and a complement output scans through the true one
    assert (flop.output_pin, flop.output_inverts) == ("Q", False)


def test_latch_open_phase_and_inverting_output():
    latch = snippet_masters()["LATLO"]
    assert (latch.kind, latch.clock_pin, latch.open_phase, latch.data_pin) == ("latch", "G", "low", "D")
    assert (latch.output_pin, latch.output_inverts) == ("Q", True)


def test_simple_cells():
    masters = snippet_masters()
    assert (masters["BUF1"].kind, masters["BUF1"].input_pin, masters["BUF1"].is_delay_cell) == ("buffer", "A", False)
    assert (masters["INV1"].kind, masters["INV1"].input_pin) == ("inverter", "A")
    assert masters["HB1"].kind == "buffer" and masters["HB1"].is_delay_cell
    assert masters["NAND"].kind == "logic"
    assert (masters["LO"].kind, masters["LO"].output_pin) == ("tie_low", "L")


def test_macro_bus_pins_follow_the_bus_type():
    memory = snippet_masters()["MEM"]
    assert memory.kind == "macro"
    assert list(memory.pins) == ["clk", "dout[3]", "dout[2]", "dout[1]", "dout[0]"]
    assert memory.pins["dout[0]"].direction == "output"


def test_flops_that_cannot_be_read_stay_flops_without_scan_pins():
    masters = snippet_masters()
    for name in ("ODDFF", "BANK2"):
        assert masters[name].kind == "flop"
        assert masters[name].scan_in_pin is None and masters[name].scan_enable_pin is None
    assert sorted(masters["BANK2"].pins) == ["CK", "D0", "D1", "Q0", "Q1"]


def test_function_parser_precedence():
    tree = liberty.parse_function("A + B * !C ^ D'")
    # ' and ! bind tightest, then ^, then *, then +
    for a, b, c, d in [(0, 1, 0, 1), (0, 1, 1, 0), (0, 1, 0, 0), (1, 0, 0, 0), (0, 0, 1, 1)]:
        expected = a | (b & ((1 - c) ^ (1 - d)))
        assert liberty.evaluate(tree, {"A": a, "B": b, "C": c, "D": d}) == expected
    assert liberty.evaluate(liberty.parse_function("(A B)'"), {"A": 1, "B": 1}) == 0
    with pytest.raises(BasiliskError):
        liberty.parse_function("A + (B")


def test_unclosed_group_is_an_error():
    with pytest.raises(BasiliskError, match="not closed"):
        liberty.parse_liberty_text("library (x) { cell (A) { pin (Y) { direction : output; }", "bad.lib")


def test_missing_file_is_an_error(tmp_path):
    with pytest.raises(BasiliskError, match="cannot read Liberty"):
        liberty.read_liberty([str(tmp_path / "none.lib")])


def test_kit_scan_flops():
    masters = extract_kit.masters()
    for name, edge in (("SDFHx1_ASAP7_75t_R", "rise"), ("SDFLx1_ASAP7_75t_R", "fall")):
        flop = masters[name]
        assert (flop.kind, flop.clock_pin, flop.edge) == ("flop", "CLK", edge)
        assert (flop.data_pin, flop.scan_in_pin, flop.scan_enable_pin) == ("D", "SI", "SE")
        assert (flop.output_pin, flop.output_inverts) == ("QN", True)


def test_kit_functional_flops():
    masters = extract_kit.masters()
    for name, edge, output, inverts in (("DFFHQNx1_ASAP7_75t_R", "rise", "QN", True),
                                        ("DFFLQNx1_ASAP7_75t_R", "fall", "QN", True),
                                        ("DFFHQx4_ASAP7_75t_R", "rise", "Q", False),
                                        ("DFFLQx4_ASAP7_75t_R", "fall", "Q", False),
                                        ("DFFASRHQNx1_ASAP7_75t_R", "rise", "QN", True)):
        flop = masters[name]
        assert (flop.kind, flop.edge, flop.output_pin, flop.output_inverts) == ("flop", edge, output, inverts)
        assert flop.scan_in_pin is None and flop.scan_enable_pin is None


def test_kit_latches_gates_and_simple_cells():
    masters = extract_kit.masters()
    high, low = masters["DHLx1_ASAP7_75t_R"], masters["DLLx1_ASAP7_75t_R"]
    assert (high.kind, high.open_phase, high.data_pin, high.output_pin, high.output_inverts) == (
        "latch", "high", "D", "Q", False)
    assert (low.kind, low.open_phase, low.clock_pin) == ("latch", "low", "CLK")
    gate = masters["ICGx1_ASAP7_75t_R"]
    assert (gate.kind, gate.clock_pin, gate.enable_pin, gate.test_enable_pin, gate.gated_clock_pin) == (
        "clock_gate", "CLK", "ENA", "SE", "GCLK")
    assert "IQ" not in gate.pins               # the statetable's internal node is not a pin
    assert (masters["BUFx2_ASAP7_75t_R"].kind, masters["BUFx2_ASAP7_75t_R"].is_delay_cell) == ("buffer", False)
    assert (masters["HB1xp67_ASAP7_75t_R"].kind, masters["HB1xp67_ASAP7_75t_R"].is_delay_cell) == ("buffer", True)
    assert (masters["INVx1_ASAP7_75t_R"].kind, masters["INVx1_ASAP7_75t_R"].input_pin) == ("inverter", "A")
    assert masters["CKINVDCx10_ASAP7_75t_R"].kind == "inverter"
    assert (masters["TIELOx1_ASAP7_75t_R"].kind, masters["TIELOx1_ASAP7_75t_R"].output_pin) == ("tie_low", "L")
    assert (masters["TIEHIx1_ASAP7_75t_R"].kind, masters["TIEHIx1_ASAP7_75t_R"].output_pin) == ("tie_high", "H")
    assert masters["AND2x2_ASAP7_75t_R"].kind == "logic"
    ram = masters["fakeram7_256x32"]
    assert ram.kind == "macro" and "addr_in[7]" in ram.pins and "rd_out[31]" in ram.pins


def test_kit_lef_sizes_and_physical_cells():
    masters = dict(extract_kit.masters())
    liberty.read_lef([str(extract_kit.LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef"),
                      str(extract_kit.LEF_DIR / "fakeram7_256x32.lef")], masters)
    assert masters["DHLx1_ASAP7_75t_R"].width == pytest.approx(0.81)
    assert masters["DHLx1_ASAP7_75t_R"].height == pytest.approx(0.27)
    assert masters["TAPCELL_ASAP7_75t_R"].kind == "physical"
    assert masters["fakeram7_256x32"].kind == "macro"
    assert (masters["fakeram7_256x32"].width, masters["fakeram7_256x32"].height) == pytest.approx((8.36, 42.0))
    assert extract_kit.masters()["DHLx1_ASAP7_75t_R"].width == 0.0     # the shared masters are not touched


def test_whole_rvt_set_reads_in_a_few_seconds():
    names = ["asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
             "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
    start = time.monotonic()
    masters = liberty.read_liberty([str(extract_kit.LIB_DIR / name) for name in names])
    elapsed = time.monotonic() - start
    assert len(masters) == 202              # the 212 LEF cells less 10 taps, fillers and decaps
    assert elapsed < 5.0, f"reading the RVT Liberty took {elapsed:.1f} s"
