import json
import subprocess

import pytest

from basilisk import outputs
from basilisk.lockup import lockup_between
from basilisk.model import (FALL, RISE, BasiliskError, Chain, ChainElement, ChainPlan,
                            ClockGateChange, Net)
from basilisk.report import read_chains

from test_stitch_support import AND2, BUF, DHL, DLL, ICG, TIEHI, TIELO, Builder


def golden_plan():
    """Two chains: a mixed one with a lockup and an inverted clock net, and one
    whose scan-out port is driven straight by a tie cell."""
    build = Builder(2, width=40, height=20)
    netlist = build.netlist

    # scan_out[1] driven by a tie cell directly, not through a buffer
    del netlist.instances["so_buf_1"]
    netlist.nets["n_tie_so_1"].pins.remove(("so_buf_1", "A"))
    netlist.nets["scan_out[1]"].pins.remove(("so_buf_1", "Y"))
    netlist.instances["tie_so_1"].pins["L"] = "scan_out[1]"
    netlist.nets["n_tie_so_1"].pins.remove(("tie_so_1", "L"))
    del netlist.nets["n_tie_so_1"]
    netlist.nets["scan_out[1]"].pins.append(("tie_so_1", "L"))

    # a clock gate with SE tied low, and a scan cell with SE tied high
    build.instance("tie_gate", TIELO, 5, 5, L="n_gate_se")
    build.instance("u_g/icg", ICG, 6, 5, CLK="clk_fft", ENA="en", SE="n_gate_se", GCLK="gclk")
    build.instance("tie_se", TIEHI, 5, 10, H="n_se_hi")

    a = build.scan_cell("u_a/x_reg", "clk_adc", FALL, 10, 5)
    b = build.scan_cell("u_a/y_reg", "clk_adc", FALL, 12, 5, se_net="n_se_hi")
    c = build.scan_cell("u_c/q_reg", "clk_fft", FALL, 20, 5, inverted_net=True)
    d = build.scan_cell("u_b/z_reg[3]", "clk_fft", RISE, 14, 15)
    e = build.scan_cell("u_b/w_reg", "clk_fft", RISE, 10, 15)
    netlist.instances["u_b/w_reg"].pins["QN"] = None
    netlist.nets["u_b/w_reg_q"].pins.remove(("u_b/w_reg", "QN"))

    latch = lockup_between(b, c, "bsk_lockup_0_0", netlist, DHL, DLL)
    chains = [
        Chain("chain_0", "scan_in[0]", "scan_out[0]",
              [ChainElement("cell", cell=a), ChainElement("cell", cell=b),
               ChainElement("lockup", lockup=latch), ChainElement("cell", cell=c)]),
        Chain("chain_1", "scan_in[1]", "scan_out[1]",
              [ChainElement("cell", cell=d), ChainElement("cell", cell=e)]),
    ]
    plan = ChainPlan(design="toy", stage="stitch", netlist_digest="3f2a" + "0" * 60,
                     plan_digest="91c0" + "0" * 60, scan_enable="scan_en",
                     test_mode="test_mode", max_length=4,
                     clocks={"clk_adc": "clk_adc", "clk_fft": "clk_fft"}, chains=chains,
                     clock_gates=[ClockGateChange("u_g/icg", "SE", "constant 0", "test_mode")],
                     unstitched=[("u_x/sync_meta_reg", "synchronizer first stage")])
    return plan, build


GOLDEN_CHANGES = """\
basilisk::begin -design toy -stage stitch -netlist_digest 3f2a000000000000000000000000000000000000000000000000000000000000 -plan_digest 91c0000000000000000000000000000000000000000000000000000000000000
basilisk::add_net -net bsk_test_mode
basilisk::add_inst -inst bsk_test_mode_buf -master BUFx2_ASAP7_75t_R -location {1.000 10.865}
basilisk::connect -inst bsk_test_mode_buf -pin A -net test_mode
basilisk::connect -inst bsk_test_mode_buf -pin Y -net bsk_test_mode
basilisk::disconnect -inst u_g/icg -pin SE -net n_gate_se
basilisk::connect -inst u_g/icg -pin SE -net bsk_test_mode
basilisk::add_net -net bsk_scan_in_0
basilisk::add_inst -inst bsk_scan_in_buf_0 -master BUFx2_ASAP7_75t_R -location {1.000 4.865}
basilisk::connect -inst bsk_scan_in_buf_0 -pin A -net {scan_in[0]}
basilisk::connect -inst bsk_scan_in_buf_0 -pin Y -net bsk_scan_in_0
basilisk::connect -inst u_a/x_reg -pin SI -net bsk_scan_in_0
basilisk::connect -inst u_a/x_reg -pin SE -net scan_en
basilisk::connect -inst u_a/y_reg -pin SI -net u_a/x_reg_q
basilisk::disconnect -inst u_a/y_reg -pin SE -net n_se_hi
basilisk::connect -inst u_a/y_reg -pin SE -net scan_en
basilisk::add_inst -inst bsk_lockup_0_0 -master DHLx1_ASAP7_75t_R -location {12.702 4.865}
basilisk::connect -inst bsk_lockup_0_0 -pin CLK -net clk_adc
basilisk::connect -inst bsk_lockup_0_0 -pin D -net u_a/y_reg_q
basilisk::add_net -net bsk_lockup_0_0_q
basilisk::connect -inst bsk_lockup_0_0 -pin Q -net bsk_lockup_0_0_q
basilisk::connect -inst u_c/q_reg -pin SI -net bsk_lockup_0_0_q
basilisk::connect -inst u_c/q_reg -pin SE -net scan_en
basilisk::disconnect -inst so_buf_0 -pin A -net n_tie_so_0
basilisk::connect -inst so_buf_0 -pin A -net u_c/q_reg_q
basilisk::add_net -net bsk_scan_in_1
basilisk::add_inst -inst bsk_scan_in_buf_1 -master BUFx2_ASAP7_75t_R -location {1.000 14.865}
basilisk::connect -inst bsk_scan_in_buf_1 -pin A -net {scan_in[1]}
basilisk::connect -inst bsk_scan_in_buf_1 -pin Y -net bsk_scan_in_1
basilisk::connect -inst {u_b/z_reg[3]} -pin SI -net bsk_scan_in_1
basilisk::connect -inst {u_b/z_reg[3]} -pin SE -net scan_en
basilisk::connect -inst u_b/w_reg -pin SI -net {u_b/z_reg[3]_q}
basilisk::connect -inst u_b/w_reg -pin SE -net scan_en
basilisk::add_net -net bsk_scan_1_1
basilisk::connect -inst u_b/w_reg -pin QN -net bsk_scan_1_1
basilisk::disconnect -inst tie_so_1 -pin L -net {scan_out[1]}
basilisk::remove_inst -inst tie_so_1
basilisk::add_inst -inst bsk_scan_out_1 -master BUFx2_ASAP7_75t_R -location {9.838 14.865}
basilisk::connect -inst bsk_scan_out_1 -pin A -net bsk_scan_1_1
basilisk::connect -inst bsk_scan_out_1 -pin Y -net {scan_out[1]}
basilisk::disconnect -inst tie_gate -pin L -net n_gate_se
basilisk::remove_inst -inst tie_gate
basilisk::remove_net -net n_gate_se
basilisk::disconnect -inst tie_se -pin H -net n_se_hi
basilisk::remove_inst -inst tie_se
basilisk::remove_net -net n_se_hi
basilisk::disconnect -inst tie_so_0 -pin L -net n_tie_so_0
basilisk::remove_inst -inst tie_so_0
basilisk::remove_net -net n_tie_so_0
basilisk::commit
"""

GOLDEN_SCANDEF = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toy ;

SCANCHAINS 2 ;
- chain_0
  + PARTITION clk_adc_fall__clk_fft_fall MAXBITS 4
  + START PIN scan_in[0]
  + ORDERED
    u_a/x_reg ( IN SI ) ( OUT QN )
    u_a/y_reg ( IN SI ) ( OUT QN )
    bsk_lockup_0_0 ( IN D ) ( OUT Q ) ( BITS 0 )
    u_c/q_reg ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[0] ;
- chain_1
  + PARTITION clk_fft_rise MAXBITS 4
  + START PIN scan_in[1]
  + ORDERED
    u_b/z_reg[3] ( IN SI ) ( OUT QN )
    u_b/w_reg ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[1] ;
END SCANCHAINS

END DESIGN
"""


def test_golden_change_list():
    plan, build = golden_plan()
    assert outputs.render_changes(plan, build.netlist, build.plan.buffer) == GOLDEN_CHANGES


@pytest.mark.parametrize("loads, gate_net", [
    ({"tm_buf": (BUF, {"A": "test_mode", "Y": "n_tm_buf"})}, "n_tm_buf"),
    ({"u_h/icg": (ICG, {"CLK": "clk_fft", "ENA": "en", "SE": "test_mode", "GCLK": "hclk"})},
     "test_mode"),
    ({"tm_buf": (BUF, {"A": "test_mode", "Y": "n_tm_buf"}),
      "u_and": (AND2, {"A": "test_mode", "B": "en", "Y": "n_and"})}, "test_mode"),
], ids=["one_buffer", "gate", "buffer_and_logic"])
def test_gates_reuse_what_the_test_mode_port_drives(loads, gate_net):
    plan, build = golden_plan()
    for name, (master, pins) in loads.items():
        build.instance(name, master, 2, 11, **pins)
    text = outputs.render_changes(plan, build.netlist, build.plan.buffer)
    assert f"basilisk::connect -inst u_g/icg -pin SE -net {gate_net}\n" in text
    assert "bsk_test_mode" not in text, "a new test-mode buffer"
    port_loads = [line for line in text.splitlines() if line.endswith(" -net test_mode")]
    joined = ["basilisk::connect -inst u_g/icg -pin SE -net test_mode"]
    assert port_loads == (joined if gate_net == "test_mode" else []), "a new load on the port net"


def test_golden_scandef():
    plan, _ = golden_plan()
    assert outputs.render_scandef(plan) == GOLDEN_SCANDEF


def test_report_has_the_fields_of_the_chain_report():
    plan, _ = golden_plan()
    data = json.loads(outputs.render_report_json(plan))
    assert list(data) == ["format", "version", "design", "stage", "netlist_digest",
                          "plan_digest", "scan_enable", "test_mode", "clocks", "max_length",
                          "chains", "clock_gates", "unstitched"]
    assert data["format"] == "basilisk-chains" and data["version"] == 1
    assert data["scan_enable"] == {"port": "scan_en", "active": 1}
    assert data["test_mode"] == {"port": "test_mode", "active": 1}
    assert data["clocks"] == [{"name": "clk_adc", "port": "clk_adc"},
                              {"name": "clk_fft", "port": "clk_fft"}]
    chain = data["chains"][0]
    assert list(chain) == ["name", "scan_in", "scan_out", "length", "scan_out_inverted",
                           "classes", "elements"]
    assert chain["classes"] == ["clk_adc:fall", "clk_fft:fall"]
    assert chain["length"] == 3
    cell, _, latch, _ = chain["elements"]
    assert cell == {"kind": "cell", "instance": "u_a/x_reg", "master": "SDFLx1_ASAP7_75t_R",
                    "in": "SI", "out": "QN", "clock": "clk_adc", "edge": "fall",
                    "position": 0, "inverted": False}
    assert latch == {"kind": "lockup", "instance": "bsk_lockup_0_0", "master": DHL,
                     "in": "D", "out": "Q", "clock": "clk_adc", "clock_net": "clk_adc",
                     "open": "high"}
    assert data["clock_gates"] == [{"instance": "u_g/icg", "pin": "SE", "was": "constant 0",
                                    "now": "test_mode"}]
    assert data["unstitched"] == [{"instance": "u_x/sync_meta_reg",
                                   "reason": "synchronizer first stage"}]


@pytest.mark.parametrize("length", [1, 2, 5, 8])
def test_inversions_alternate_and_scan_out_is_the_parity(length):
    build = Builder(1)
    cells = [build.scan_cell(f"r{k}", "clk", RISE, 10 + k, 10) for k in range(length)]
    elements = [ChainElement("cell", cell=c) for c in cells]
    # a lockup in the middle inverts nothing
    other = build.scan_cell("o", "clk_b", RISE, 50, 10)
    latch = lockup_between(cells[-1], other, "bsk_lockup_0_0", build.netlist, DHL, DLL)
    elements.insert(length // 2 + 1, ChainElement("lockup", lockup=latch))
    plan = ChainPlan("toy", "stitch", "", "", "scan_en", "test_mode", 10,
                     chains=[Chain("chain_0", "scan_in[0]", "scan_out[0]", elements)])
    data = json.loads(outputs.render_report_json(plan))["chains"][0]
    cells_out = [e for e in data["elements"] if e["kind"] == "cell"]
    assert [e["position"] for e in cells_out] == list(range(length))
    assert [e["inverted"] for e in cells_out] == [k % 2 == 1 for k in range(length)]
    assert data["scan_out_inverted"] == (length % 2 == 1)


def test_a_non_inverting_output_keeps_the_polarity():
    build = Builder(1)
    cells = [build.scan_cell(f"r{k}", "clk", RISE, 10 + k, 10) for k in range(3)]
    cells[0].out_inverts = False
    plan = ChainPlan("toy", "stitch", "", "", "scan_en", "test_mode", 10,
                     chains=[Chain("chain_0", "scan_in[0]", "scan_out[0]",
                                   [ChainElement("cell", cell=c) for c in cells])])
    states, scan_out = outputs.inversions(plan.chains[0])
    assert states == [False, False, True] and scan_out is False


def test_text_report_names_every_chain_and_cell():
    plan, _ = golden_plan()
    text = outputs.render_report_text(plan)
    for chain in plan.chains:
        assert chain.name in text
        for cell in chain.cells:
            assert cell.instance in text
    assert "bsk_lockup_0_0" in text and "u_g/icg" in text and "u_x/sync_meta_reg" in text


def test_chain_report_reads_back(tmp_path):
    plan, _ = golden_plan()
    path = tmp_path / "chains.json"
    path.write_text(outputs.render_report_json(plan))
    again = read_chains(str(path))
    assert outputs.render_report_json(again) == path.read_text()
    assert [c.out_inverts for c in again.chains[0].cells] == [True, True, True]
    assert outputs.render_scandef(again) == outputs.render_scandef(plan)


def test_chain_plan_reads_back_whole(tmp_path):
    plan, _ = golden_plan()
    path = tmp_path / "plan.json"
    path.write_text(outputs.render_plan_json(plan))
    assert read_chains(str(path)) == plan


@pytest.mark.parametrize("change, message", [
    (lambda d: d.update(format="other"), "format 'other'"),
    (lambda d: d.update(version=2), "version 2 is not supported"),
    (lambda d: d.update(extra=1), "unknown keys extra"),
    (lambda d: d["chains"][0].update(length=7), "length 7 but 3 cells"),
    (lambda d: d["chains"][0]["elements"][0].update(position=4), "position 4"),
    (lambda d: d["chains"][0]["elements"][2].update(open="sometimes"), "open 'sometimes'"),
    (lambda d: d["chains"][0].update(classes=["clk_fft:fall"]), "classes"),
])
def test_bad_chain_reports_are_refused(tmp_path, change, message):
    plan, _ = golden_plan()
    data = json.loads(outputs.render_report_json(plan))
    change(data)
    path = tmp_path / "chains.json"
    path.write_text(json.dumps(data))
    with pytest.raises(BasiliskError, match=message):
        read_chains(str(path))


def test_unreadable_chain_files_are_refused(tmp_path):
    with pytest.raises(BasiliskError, match="does not exist"):
        read_chains(str(tmp_path / "missing.json"))
    path = tmp_path / "broken.json"
    path.write_text("{")
    with pytest.raises(BasiliskError, match="not readable JSON"):
        read_chains(str(path))


TCL_READER = r"""
namespace eval basilisk {}
foreach verb {begin add_net remove_net add_inst remove_inst connect disconnect swap_master
              place_inst commit} {
    proc basilisk::$verb {args} "puts \[list $verb {*}\$args\]"
}
source [lindex $argv 0]
"""


def test_names_reach_tcl_unchanged(tmp_path):
    odd = ["u_b/z_reg[3]", "u_a/x_reg\\[2\\]", "net$a", "a b", "semi;colon", "brace{x}",
           "quote\"d", "back\\"]
    lines = ["basilisk::begin -design toy -stage stitch -netlist_digest {} -plan_digest x"]
    for name in odd:
        lines.append("basilisk::add_net -net " + outputs.tcl_word(name))
    path = tmp_path / "names.tcl"
    path.write_text("\n".join(lines) + "\n")
    reader = tmp_path / "reader.tcl"
    reader.write_text(TCL_READER)
    result = subprocess.run(["tclsh", str(reader), str(path)], capture_output=True, text=True,
                            check=True)
    read = result.stdout.splitlines()
    assert len(read) == len(odd) + 1
    for name, line in zip(odd, read[1:]):
        words = tcl_list(line)
        assert words == ["add_net", "-net", name]


def tcl_list(line):
    # tclsh prints each command as a proper list; split it with tclsh as well
    result = subprocess.run(["tclsh"], input=f"set l {{{line}}}\nforeach w $l {{puts $w}}\n",
                            capture_output=True, text=True, check=True)
    return result.stdout.split("\n")[:-1]


def test_scan_enable_on_logic_is_refused():
    plan, build = golden_plan()
    build.instance("u_and", "AND2x2_ASAP7_75t_R", 4, 4, A="x", B="y", Y="se_logic")
    build.netlist.instances["u_a/x_reg"].pins["SE"] = "se_logic"
    build.netlist.nets["se_logic"].pins.append(("u_a/x_reg", "SE"))
    with pytest.raises(BasiliskError, match="u_a/x_reg/SE is driven by net se_logic"):
        outputs.render_changes(plan, build.netlist, build.plan.buffer)


def test_scan_out_driven_by_logic_is_refused():
    plan, build = golden_plan()
    netlist = build.netlist
    netlist.instances["tie_so_1"].master = "AND2x2_ASAP7_75t_R"
    netlist.instances["tie_so_1"].pins = {"A": None, "B": None, "Y": "scan_out[1]"}
    netlist.nets["scan_out[1]"].pins = [("tie_so_1", "Y")]
    with pytest.raises(BasiliskError, match="scan_out\\[1\\] is driven by tie_so_1/Y"):
        outputs.render_changes(plan, netlist, build.plan.buffer)


def test_a_dont_touch_cell_is_never_rewired():
    plan, build = golden_plan()
    plan.chains[1].cells[1].dont_touch = True
    with pytest.raises(BasiliskError, match="dont-touch cell u_b/w_reg"):
        outputs.render_changes(plan, build.netlist, build.plan.buffer)


def test_new_nets_never_clash():
    plan, build = golden_plan()
    build.netlist.nets["bsk_lockup_0_0_q"] = Net("bsk_lockup_0_0_q")
    text = outputs.render_changes(plan, build.netlist, build.plan.buffer)
    assert "basilisk::add_net -net bsk_lockup_0_0_q_1" in text
    assert "basilisk::add_net -net bsk_lockup_0_0_q\n" not in text


def test_a_stitched_database_is_refused():
    plan, build = golden_plan()
    build.instance("bsk_lockup_0_0", DHL, 1, 1)
    with pytest.raises(BasiliskError, match="bsk_lockup_0_0 already exists"):
        outputs.render_changes(plan, build.netlist, build.plan.buffer)


def test_scan_out_buffer_fed_by_logic_is_refused():
    plan, build = golden_plan()
    build.instance("u_and", "AND2x2_ASAP7_75t_R", 30, 4, A="x", B="y", Y="logic")
    netlist = build.netlist
    netlist.instances["so_buf_0"].pins["A"] = "logic"
    netlist.nets["n_tie_so_0"].pins.remove(("so_buf_0", "A"))
    netlist.nets["logic"].pins.append(("so_buf_0", "A"))
    with pytest.raises(BasiliskError, match="driven by buffer so_buf_0 from net logic"):
        outputs.render_changes(plan, netlist, build.plan.buffer)
