"""SCANDEF reader: the subset of DEF 5.8 SCANCHAINS that basilisk writes."""

from __future__ import annotations

import pytest

from basilisk.model import BasiliskError
from basilisk.scandef import parse_scandef, read_scandef

GOOD = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fft_engine ;

SCANCHAINS 2 ;
- chain_0
  + PARTITION clk_adc_fall__clk_fft_rise MAXBITS 200
  + START PIN scan_in[0]
  + ORDERED
    u_a/x_reg ( IN SI ) ( OUT QN )
    u_a\\/y_reg\\[3\\] ( IN SI ) ( OUT QN )
    bsk_lockup_0_0 ( IN D ) ( OUT Q ) ( BITS 0 )
    u_b/z_reg ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[0] ;
- chain_1
  + PARTITION clk_fft_rise MAXBITS 200
  + START PIN scan_in[1]
  + ORDERED
    u_c/w_reg ( IN SI ) ( OUT QN ) ( BITS 1 )
  + STOP PIN scan_out[1] ;
END SCANCHAINS

END DESIGN
"""


def test_reads_every_field():
    scandef = parse_scandef(GOOD)
    assert (scandef.version, scandef.design, scandef.divider, scandef.busbits) == \
        ("5.8", "fft_engine", "/", "[]")
    assert [chain.name for chain in scandef.chains] == ["chain_0", "chain_1"]
    first = scandef.chain("chain_0")
    assert first.partition == "clk_adc_fall__clk_fft_rise"
    assert first.max_bits == 200
    assert (first.start_pin, first.stop_pin) == ("scan_in[0]", "scan_out[0]")
    assert [element.instance for element in first.elements] == \
        ["u_a/x_reg", "u_a\\/y_reg\\[3\\]", "bsk_lockup_0_0", "u_b/z_reg"]
    assert [(e.in_pin, e.out_pin, e.bits) for e in first.elements] == \
        [("SI", "QN", None), ("SI", "QN", None), ("D", "Q", 0), ("SI", "QN", None)]
    assert first.bits == 3
    assert scandef.chain("chain_1").elements[0].bits == 1
    assert scandef.chain("chain_1").bits == 1


def test_reads_a_file(tmp_path):
    path = tmp_path / "chains.scandef"
    path.write_text(GOOD)
    assert len(read_scandef(str(path)).chains) == 2
    with pytest.raises(BasiliskError, match="cannot read SCANDEF"):
        read_scandef(str(tmp_path / "missing.scandef"))


def test_comments_are_allowed():
    text = GOOD.replace("  + START PIN scan_in[1]\n", "  + START PIN scan_in[1] # port\n")
    assert parse_scandef(text).chain("chain_1").start_pin == "scan_in[1]"


@pytest.mark.parametrize("old, new, message", [
    ("    u_c/w_reg ( IN SI ) ( OUT QN ) ( BITS 1 )\n  + STOP",
     "    u_c/w_reg ( IN SI ) ( OUT QN ) ( BITS 1 )\n  + FLOATING u_d ( IN SI ) ( OUT QN )\n  + STOP",
     "unsupported statement"),
    ("+ START PIN scan_in[1]", "+ START u_x QN", "expected 'PIN'"),
    ("  + ORDERED\n    u_c", "  + COMMONSCANPINS ( IN SI ) ( OUT QN )\n  + ORDERED\n    u_c",
     "unsupported statement"),
    ("( IN D ) ( OUT Q ) ( BITS 0 )", "( IN D ) ( OUT Q ) ( BITS x )", "BITS"),
    ("u_a/x_reg ( IN SI ) ( OUT QN )", "u_a/x_reg ( IN SI )", "both"),
    ("u_a/x_reg ( IN SI ) ( OUT QN )", "u_a/x_reg ( IN SI ) ( OUT QN ) ( OUT Q )", "once each"),
    ("u_a/x_reg ( IN SI ) ( OUT QN )", "u_a/x_reg ( IN SI ( OUT QN )", "expected"),
    ("SCANCHAINS 2 ;", "SCANCHAINS 3 ;", "announces 3 chains"),
    ("VERSION 5.8 ;", "VERSION 5.7 ;", "not supported"),
    ("DESIGN fft_engine ;\n", "", "DESIGN"),
    ("END DESIGN\n", "END DESIGN\nCOMPONENTS 0 ;\n", "end of the file"),
    ("END DESIGN\n", "", "END"),
    ("- chain_1", "- chain_0", "defined twice"),
    ("+ STOP PIN scan_out[1] ;", "+ STOP PIN scan_out[1]", "expected ';'"),
    ("  + STOP PIN scan_out[0] ;\n", "  ;\n", "needs START PIN, ORDERED and STOP PIN"),
    ("BUSBITCHARS \"[]\" ;", "BUSBITCHARS [] ;", "double quotes"),
    ("+ PARTITION clk_fft_rise MAXBITS 200", "+ PARTITION clk_fft_rise MAXBITS 200 SPARE",
     "expected '\\+' or ';'"),
])
def test_rejects_what_it_does_not_understand(old, new, message):
    assert old in GOOD
    with pytest.raises(BasiliskError, match=message):
        parse_scandef(GOOD.replace(old, new, 1), "bad.scandef")


def test_error_names_the_line():
    text = GOOD.replace("( IN D ) ( OUT Q ) ( BITS 0 )", "( IN D ) ( OUT Q ) ( WIDTH 0 )")
    with pytest.raises(BasiliskError, match=r"^bad.scandef:13: "):
        parse_scandef(text, "bad.scandef")
