"""The functional mode's walk from each lockup latch to the scan inputs it feeds."""

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCOPE = ROOT / "tests" / "cases" / "fft" / "constraints" / "fft_func_scope.tcl"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
       PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"]
LIBERTY = [PLATFORM / "lib" / "NLDM" / name for name in (
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")]

INPUTS = ("clk", "scan_in", "scan_en", "data_in")


# Cells

def scan_flop(name, si, d="hop", qn=""):
    return f"SDFHx1_ASAP7_75t_R {name} (.CLK(clk), .D({d}), .SE(scan_en), .SI({si}), .QN({qn}));"


def latch(name, q, d="hop"):
    return f"DLLx1_ASAP7_75t_R {name} (.CLK(clk), .D({d}), .Q({q}));"


def buffer(name, a, y, master="BUFx2_ASAP7_75t_R"):
    return f"{master} {name} (.A({a}), .Y({y}));"


def inverter(name, a, y):
    return buffer(name, a, y, master="INVx1_ASAP7_75t_R")


def hold_buffer(name, a, y):
    return buffer(name, a, y, master="HB1xp67_ASAP7_75t_R")


def nand(name, a, b="data_in", y=""):
    return f"NAND2xp33_ASAP7_75t_R {name} (.A({a}), .B({b}), .Y({y}));"


def netlist(cells, outputs=()):
    """A flat module whose scan flop launch drives net hop, ahead of the given cells."""
    cells = [scan_flop("launch", si="scan_in", d="data_in", qn="hop"), *cells]
    nets = {net for cell in cells for net in re.findall(r"\.\w+\((\w+)\)", cell)}
    wires = sorted(nets - set(INPUTS) - set(outputs))
    lines = [f"module lockup_case ({', '.join([*INPUTS, *outputs])});",
             f"  input {', '.join(INPUTS)};"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if wires:
        lines.append(f"  wire {', '.join(wires)};")
    lines += [f"  {cell}" for cell in cells]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Cases

GOOD = {
    "direct": ([latch("bsk_lockup_0", q="held"),
                scan_flop("next", si="held")], ()),
    "buffered": ([latch("bsk_lockup_0", q="held"),
                  buffer("b1", "held", "n1"),
                  buffer("b2", "n1", "n2"),
                  inverter("i1", "n2", "n3"),
                  hold_buffer("h1", "n3", "n4"),
                  scan_flop("next", si="n4")], ()),
    "branched": ([latch("bsk_lockup_0", q="held"),
                  inverter("i1", "held", "n1"),
                  scan_flop("next", si="n1"),
                  buffer("b1", "n1", "n2"),
                  scan_flop("other", si="n2")], ()),
}

BAD = {
    "si_and_nand": ([latch("bsk_lockup_0", q="held"),
                     scan_flop("next", si="held"),
                     nand("g1", "held")], ()),
    "nand_behind_buffer": ([latch("bsk_lockup_0", q="held"),
                            buffer("b1", "held", "n1"),
                            scan_flop("next", si="n1"),
                            nand("g1", "data_in", b="n1")], ()),
    "d_pin": ([latch("bsk_lockup_0", q="held"),
               scan_flop("next", si="scan_in", d="held")], ()),
    "se_pin": ([latch("bsk_lockup_0", q="held"),
                scan_flop("next", si="held"),
                "SDFHx1_ASAP7_75t_R other (.CLK(clk), .D(hop), .SE(held), .SI(scan_in), .QN());"], ()),
    "port_alone": ([latch("bsk_lockup_0", q="scan_out")], ("scan_out",)),
    "port_beside_si": ([latch("bsk_lockup_0", q="scan_out"),
                        scan_flop("next", si="scan_out")], ("scan_out",)),
    "buffer_to_port": ([latch("bsk_lockup_0", q="held"),
                        buffer("b1", "held", "scan_out")], ("scan_out",)),
    "port_behind_inverter": ([latch("bsk_lockup_0", q="held"),
                              inverter("i1", "held", "n1"),
                              scan_flop("next", si="n1"),
                              buffer("b1", "n1", "scan_out")], ("scan_out",)),
    "no_net": ([latch("bsk_lockup_0", q=""),
                scan_flop("next", si="scan_in")], ()),
    "buffer_without_net_beside_si": ([latch("bsk_lockup_0", q="held"),
                                      scan_flop("next", si="held"),
                                      buffer("b1", "held", "")], ()),
    "no_si": ([latch("bsk_lockup_0", q="held"),
               buffer("b1", "held", "n1")], ()),
}


# OpenROAD session

DRIVE = """
{reads}
read_verilog {{{netlist}}}
link_design lockup_case
create_clock -name clk -period 500 [get_ports clk]

proc report_paths {{tag}} {{
  foreach pin [get_pins */D] {{
    set count [llength [find_timing_paths -to $pin -path_delay min_max]]
    puts "$tag PATHS [get_full_name $pin] $count"
  }}
}}

report_paths BEFORE
puts "SCOPE BEGIN"
source {{{scope}}}
puts "SCOPE END"
report_paths AFTER
write_sdc -no_timestamp {{{sdc}}}
"""


class Session:
    def __init__(self, result, sdc: Path):
        self.result = result
        self.output = result.stdout + result.stderr
        self.lines = self.output.splitlines()
        self.sdc = sdc.read_text() if sdc.exists() else None

    @property
    def passed(self):
        return self.result.returncode == 0 and "SCOPE END" in self.lines

    def paths(self, tag):
        found = {}
        for line in self.lines:
            fields = line.split()
            if fields[:2] == [tag, "PATHS"]:
                found[fields[2]] = int(fields[3])
        return found

    def error(self):
        """The error that stopped the read, after the scope script began."""
        assert "SCOPE BEGIN" in self.lines, self.output
        tail = self.lines[self.lines.index("SCOPE BEGIN") + 1:]
        errors = [line for line in tail if line.startswith("Error")]
        assert errors, self.output
        return errors[0]


def run(folder: Path, cells, outputs=(), scope: Path = SCOPE) -> Session:
    assert scope.is_file(), scope
    folder.mkdir(parents=True, exist_ok=True)
    verilog = folder / "case.v"
    verilog.write_text(netlist(cells, outputs))
    sdc = folder / "after.sdc"
    reads = "\n".join([*(f"read_lef {{{path}}}" for path in LEF),
                       *(f"read_liberty {{{path}}}" for path in LIBERTY)])
    script = folder / "drive.tcl"
    script.write_text(DRIVE.format(reads=reads, netlist=verilog, scope=scope, sdc=sdc))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300)
    return Session(result, sdc)


def word_in(name, text):
    return re.search(rf"(?<![\w/]){re.escape(name)}(?![\w/])", text) is not None


# Fanouts that reach scan inputs only

@pytest.mark.parametrize("case", sorted(GOOD))
def test_a_clean_fanout_cuts_the_latch_input(tmp_path, case):
    session = run(tmp_path, *GOOD[case])
    assert session.passed, session.output

    before = session.paths("BEFORE")
    after = session.paths("AFTER")
    assert before["bsk_lockup_0/D"] > 0, before
    assert after["bsk_lockup_0/D"] == 0, after

    # the functional path from launch into next stays timed
    assert before["next/D"] > 0 and after["next/D"] > 0, after
    assert len(re.findall(r"\bset_false_path\b", session.sdc)) == 1, session.sdc
    assert "bsk_lockup_0/D" in session.sdc


def test_every_lockup_input_is_cut(tmp_path):
    cells = [latch("bsk_lockup_0_0", q="held_0"),
             scan_flop("next_0", si="held_0"),
             latch("bsk_lockup_1_0", q="held_1"),
             buffer("b1", "held_1", "n1"),
             scan_flop("next_1", si="n1")]
    session = run(tmp_path, cells)
    assert session.passed, session.output

    before = session.paths("BEFORE")
    after = session.paths("AFTER")
    for name in ("bsk_lockup_0_0", "bsk_lockup_1_0"):
        assert before[f"{name}/D"] > 0, before
        assert after[f"{name}/D"] == 0, (name, after)
    assert after["next_0/D"] > 0 and after["next_1/D"] > 0, after


# Fanouts that reach anything else

@pytest.mark.parametrize("case", sorted(BAD))
def test_a_bad_fanout_stops_the_read(tmp_path, case):
    session = run(tmp_path, *BAD[case])
    assert session.result.returncode != 0, session.output
    assert "SCOPE END" not in session.lines
    assert word_in("bsk_lockup_0", session.error()), session.error()


@pytest.mark.parametrize("bad", [0, 1])
def test_the_bad_one_of_two_lockups_is_named(tmp_path, bad):
    names = ["bsk_lockup_0_0", "bsk_lockup_1_0"]
    cells = []
    for index, name in enumerate(names):
        cells += [latch(name, q=f"held_{index}"), scan_flop(f"next_{index}", si=f"held_{index}")]
        if index == bad:
            cells.append(nand(f"g{index}", f"held_{index}"))
    session = run(tmp_path, cells)
    assert session.result.returncode != 0, session.output

    error = session.error()
    assert word_in(names[bad], error), error
    assert not word_in(names[1 - bad], error), error


# Designs without lockups

def test_no_lockup_leaves_only_the_si_arcs_disabled(tmp_path):
    # A latch by another name may feed logic, and keeps its timing
    cells = [latch("hold_latch", q="held"),
             nand("g1", "held"),
             scan_flop("next", si="scan_in")]
    session = run(tmp_path, cells)
    assert session.passed, session.output

    after = session.paths("AFTER")
    assert after["hold_latch/D"] > 0, after
    assert after["next/D"] > 0, after
    assert "set_false_path" not in session.sdc, session.sdc
    disabled = re.findall(r"set_disable_timing -from \{CLK\} -to \{SI\} \[get_lib_cells \{\S+/(\w+)\}\]",
                          session.sdc)
    assert "SDFHx1_ASAP7_75t_R" in disabled and "SDFLx1_ASAP7_75t_R" in disabled, session.sdc
