import pytest

from basilisk import sdc
from basilisk.model import BasiliskError

SHIFT = r"""
# shift mode, every clock in phase
set shift_period 2000
set half [expr {$shift_period / 2}]
set fast_ports {clk_fft}
create_clock -name clk_fft -period $shift_period \
    -waveform [list 0 $half] [get_ports $fast_ports]
create_clock -period ${shift_period} [get_ports {clk_adc}] ; set_input_delay 0 -clock clk_fft [get_ports din]
create_clock -name clk_io -period 2000 -add [get_ports "clk_io"]
create_clock -name virtual_io -period 2000
set_case_analysis 1 [get_ports scan_en]
"""


def test_create_clock_lines():
    assert sdc.parse_clocks_text(SHIFT, "shift.sdc") == {"clk_fft": "clk_fft", "clk_adc": "clk_adc",
                                                          "clk_io": "clk_io"}


def test_wildcards_need_the_ports():
    text = "create_clock -name clk_a -period 10 [get_ports clk_a*]\n"
    with pytest.raises(BasiliskError, match="needs the netlist's ports"):
        sdc.parse_clocks_text(text, "a.sdc")
    assert sdc.parse_clocks_text(text, "a.sdc", ports=["clk_a0", "din"]) == {"clk_a": "clk_a0"}
    with pytest.raises(BasiliskError, match="a.sdc:1: get_ports clk_a\\* finds no port"):
        sdc.parse_clocks_text(text, "a.sdc", ports=["din"])


@pytest.mark.parametrize("text, message", [
    ("create_clock -name c -period 10 [get_ports {a b}]\n", "clock c has 2 sources \\(a, b\\)"),
    ("create_clock -name c -period 10 [get_pins u/Y]\n", "create_clock source \\[get_pins u/Y\\] is not understood"),
    ("create_clock -name c -period $p [get_ports a]\n", "variable p is not set"),
    ("create_clock -name c -period 10 [get_ports a]\ncreate_clock -name d -period 10 [get_ports a]\n",
     "clocks c and d are both on a"),
    ("create_clock -name v -period 10\n", "no clock with a source"),
    ("create_clock -name c -period 10 [get_ports {a]\n", "unbalanced"),
])
def test_errors(text, message):
    with pytest.raises(BasiliskError, match=message):
        sdc.parse_clocks_text(text, "bad.sdc")


def test_missing_file(tmp_path):
    with pytest.raises(BasiliskError, match="cannot read SDC file"):
        sdc.read_clocks_text(str(tmp_path / "none.sdc"))


def test_timer_answers():
    answer = "done\nclock\tclk_a\tport\tclk_a\nvirtual\tvio\nclock\tgen\tpin\tu_div/QN"
    assert sdc.clocks_from_answer(answer, "s.sdc") == {"clk_a": "clk_a", "gen": "u_div/QN"}
    with pytest.raises(BasiliskError, match="reading s.sdc failed: STA-0340"):
        sdc.clocks_from_answer("error\treading s.sdc failed: STA-0340", "s.sdc")
    # anything else from the timer is an error, never an empty clock list
    with pytest.raises(BasiliskError, match="reading the clocks of s.sdc failed"):
        sdc.clocks_from_answer("invalid command name \"all_clocks\"", "s.sdc")
    with pytest.raises(BasiliskError, match="unexpected answer"):
        sdc.clocks_from_answer("done\nclock\tonly_two", "s.sdc")
