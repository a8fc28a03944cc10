"""The FEC block's constraints as OpenSTA reads them, in every mode and size."""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

from test_fft_func_lockups import BAD, GOOD, run, word_in

ROOT = Path(__file__).resolve().parent.parent
CONSTRAINTS = ROOT / "tests" / "cases" / "fec" / "constraints"
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIB_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
           LIB_DIR / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
           LIB_DIR / "fakeram7_256x32.lib"]

# The reduced block's ports, with a plain and a scan register on each clock.
# scan_in[0] and scan_out[2] reach their flops through buffers, as port
# buffering and repair leave them; scan_in[3] and scan_out[3] reach none.
STANDIN = """\
module fec_decoder (clk_io, rst_io, in_valid, in_ready, in_data, in_last, out_valid, out_ready,
                    out_data, out_last, io_reset_active, clk_core, rst_core, scan_in, scan_out,
                    scan_en, test_mode);
  input clk_io, rst_io, in_valid, in_last, out_ready, clk_core, rst_core, scan_en, test_mode;
  input [5:0] in_data;
  input [3:0] scan_in;
  output in_ready, out_valid, out_last, io_reset_active;
  output [7:0] out_data;
  output [3:0] scan_out;
  wire q_io, q_core, si_0, so_2a, so_2b;
  DFFHQNx1_ASAP7_75t_R r_io (.CLK(clk_io), .D(in_valid), .QN(q_io));
  DFFHQNx1_ASAP7_75t_R r_core (.CLK(clk_core), .D(rst_core), .QN(q_core));
  SDFLx1_ASAP7_75t_R s_io_fall (.CLK(clk_io), .D(in_data[0]), .SE(scan_en), .SI(si_0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R s_core (.CLK(clk_core), .D(q_core), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R s_io (.CLK(clk_io), .D(out_ready), .SE(scan_en), .SI(scan_in[2]), .QN(so_2a));
  BUFx2_ASAP7_75t_R b_in_0 (.A(scan_in[0]), .Y(si_0));
  BUFx2_ASAP7_75t_R b_out_2a (.A(so_2a), .Y(so_2b));
  BUFx2_ASAP7_75t_R b_out_2b (.A(so_2b), .Y(scan_out[2]));
  assign in_ready = q_io;
  assign out_valid = q_io;
endmodule
"""

SCAN_PORT_CLOCKS = {"scan_in[0]": "clk_io", "scan_out[0]": "clk_io", "scan_in[1]": "clk_core",
                    "scan_out[1]": "clk_core", "scan_in[2]": "clk_io", "scan_out[2]": "clk_io",
                    "scan_in[3]": "clk_core", "scan_out[3]": "clk_core"}
PORT_CLOCKS = {"in_data[0]": "clk_io", "in_last": "clk_io", "rst_io": "clk_io", "out_ready": "clk_io",
               "out_data[7]": "clk_io", "io_reset_active": "clk_io", "rst_core": "clk_core"}

READ = """\
{reads}
read_verilog {{{standin}}}
link_design fec_decoder
read_sdc {{{sdc}}}
puts "FEC_MODE_LEFT [info exists ::fec_mode]"
write_sdc -no_timestamp {{{written}}}
"""


def periods(size):
    text = (CONSTRAINTS / f"periods_{size}.tcl").read_text()
    found = {name: float(value) for name, value in re.findall(r"^set (\w+)_period (\d+)$", text, re.M)}
    assert set(found) == {"io", "core", "shift"}, found
    return found


def read(folder: Path, sdc: Path, **env):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "standin.v").write_text(STANDIN)
    written = folder / "written.sdc"
    script = folder / "read.tcl"
    reads = "\n".join(f"read_liberty {{{path}}}" for path in LIBERTY)
    script.write_text(READ.format(reads=reads, standin=folder / "standin.v", sdc=sdc, written=written))
    environment = {k: v for k, v in os.environ.items() if k not in ("SIGNOFF_MODE", "BLOCK_SIZE")}
    environment.update(env)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300, env=environment, cwd=folder)
    text = written.read_text() if result.returncode == 0 and written.exists() else None
    return result, text


def joined(text):
    return re.sub(r"\\\n\s*", " ", text)


def clocks(text):
    return {name: float(period) for name, period in
            re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", text, re.M)}


def delays(text, kind, side):
    found = {}
    for value, clock, port in re.findall(
            rf"^set_{kind}_delay ([\d.]+) -clock \[get_clocks {{(\w+)}}\] -{side} -add_delay "
            rf"\[get_ports {{([^}}]+)}}\]", text, re.M):
        found[port] = (clock, float(value))
    return found


def max_delays(text):
    return {(start, end): float(value) for start, end, value in re.findall(
        r"^set_max_delay -ignore_clock_latency -from \[get_clocks {(\w+)}\] -to \[get_clocks {(\w+)}\] ([\d.]+)",
        joined(text), re.M)}


def hold_cuts(text):
    return set(re.findall(r"^set_false_path -hold -from \[get_clocks {(\w+)}\] -to \[get_clocks {(\w+)}\]",
                          joined(text), re.M))


READS = [(wrapper, signoff, size, mode)
         for size in ("full", "reduced")
         for wrapper, signoff, mode in (("fec_func.sdc", "shift", "func"), ("fec_shift.sdc", "func", "shift"),
                                        ("fec.sdc", None, "flow"), ("fec.sdc", "func", "func"),
                                        ("fec.sdc", "shift", "shift"))]


@pytest.mark.parametrize("wrapper,signoff,size,mode", READS)
def test_each_mode_reads_as_specified(tmp_path, wrapper, signoff, size, mode):
    env = {"BLOCK_SIZE": size} if size == "reduced" else {}
    if signoff:
        env["SIGNOFF_MODE"] = signoff
    result, text = read(tmp_path, CONSTRAINTS / wrapper, **env)
    assert text is not None, result.stdout + result.stderr
    assert "FEC_MODE_LEFT 0" in result.stdout
    period = periods(size)

    # Clocks
    if mode == "shift":
        assert clocks(text) == {"clk_io": period["shift"], "clk_core": period["shift"]}
    else:
        assert clocks(text) == {"clk_io": period["io"], "clk_core": period["core"]}
    budget = {clock: value for clock, value in clocks(text).items()}

    # Case analysis
    case = dict((port, value) for value, port in
                re.findall(r"^set_case_analysis (\d) \[get_ports {(\w+)}\]", text, re.M))
    assert case == {"func": {"scan_en": "0", "test_mode": "0"}, "shift": {"scan_en": "1"}, "flow": {}}[mode]

    # Port budgets, scan ports on the clock at their end of the chain
    inputs, outputs = delays(text, "input", "max"), delays(text, "output", "max")
    for port, clock in {**PORT_CLOCKS, **SCAN_PORT_CLOCKS}.items():
        found = inputs.get(port) or outputs.get(port)
        assert found is not None, port
        assert found[0] == clock, (port, found)
        assert found[1] == pytest.approx(0.30 * budget[clock]), (port, found)
    assert delays(text, "input", "min")["in_valid"][1] == pytest.approx(0.02 * budget["clk_io"])
    if mode == "shift":
        assert inputs["test_mode"] == ("clk_core", pytest.approx(0.30 * budget["clk_core"]))
    else:
        assert "test_mode" not in inputs

    # Crossings
    if mode == "shift":
        assert max_delays(text) == {} and hold_cuts(text) == set()
    else:
        assert max_delays(text) == {("clk_io", "clk_core"): min(period["io"], period["core"]),
                                    ("clk_core", "clk_io"): period["io"] / 2}
        assert hold_cuts(text) == {("clk_io", "clk_core"), ("clk_core", "clk_io")}

    # Exceptions of each mode
    flat = joined(text)
    scan_port_cut = re.search(r"^set_false_path -from \[list \[get_ports {scan_en}\] \[get_ports {test_mode}\]\]",
                              flat, re.M)
    assert bool(scan_port_cut) == (mode == "flow")
    disabled = set(re.findall(r"^set_disable_timing -from {CLK} -to {SI} \[get_lib_cells {\S+/(\w+)}\]", text, re.M))
    # the functional scope is read only through its wrapper, as sign-off reads it
    assert ({"SDFHx1_ASAP7_75t_R", "SDFLx1_ASAP7_75t_R"} <= disabled) == (wrapper == "fec_func.sdc")
    d_cut = re.search(r"^set_false_path -hold -from .* -to .*s_core/D", flat, re.M)
    assert bool(d_cut) == (mode == "shift")
    assert "r_core/D" not in flat and "r_io/D" not in flat


def test_a_copy_in_a_results_folder_finds_its_periods(tmp_path):
    results = tmp_path / "results"
    results.mkdir()
    shutil.copy(CONSTRAINTS / "fec.sdc", results / "1_synth.sdc")
    result, text = read(tmp_path / "read", results / "1_synth.sdc", BLOCK_SIZE="reduced",
                        PROJECT_ROOT=str(ROOT))
    assert text is not None, result.stdout + result.stderr
    period = periods("reduced")
    assert clocks(text) == {"clk_io": period["io"], "clk_core": period["core"]}


@pytest.mark.parametrize("env,message", [({"SIGNOFF_MODE": "scan"}, "unknown mode scan"),
                                         ({"BLOCK_SIZE": "medium"}, "periods_medium.tcl")])
def test_an_unknown_mode_or_size_stops_the_read(tmp_path, env, message):
    result, text = read(tmp_path, CONSTRAINTS / "fec.sdc", **env)
    assert text is None
    assert message in result.stdout + result.stderr


# The functional mode's walk from each lockup latch, with the cases of the FFT block's test

FEC_SCOPE = CONSTRAINTS / "fec_func_scope.tcl"


@pytest.mark.parametrize("case", sorted(GOOD))
def test_a_clean_lockup_fanout_is_cut(tmp_path, case):
    session = run(tmp_path, *GOOD[case], scope=FEC_SCOPE)
    assert session.passed, session.output
    assert session.paths("BEFORE")["bsk_lockup_0/D"] > 0
    assert session.paths("AFTER")["bsk_lockup_0/D"] == 0
    assert session.paths("AFTER")["next/D"] > 0


@pytest.mark.parametrize("case", sorted(BAD))
def test_a_bad_lockup_fanout_stops_the_read(tmp_path, case):
    session = run(tmp_path, *BAD[case], scope=FEC_SCOPE)
    assert session.result.returncode != 0, session.output
    assert "SCOPE END" not in session.lines
    error = session.error()
    assert error.startswith("Error") and "fec_func_scope" in session.output
    assert word_in("bsk_lockup_0", error), error
