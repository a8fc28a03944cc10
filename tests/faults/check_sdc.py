#!/usr/bin/python3
"""Holds the FFT block's constraints, as OpenSTA reads them, to the specification's limits."""

from __future__ import annotations

import argparse
import fnmatch
import itertools
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CONSTRAINTS = Path("tests/cases/fft/constraints")
LIMITS = Path("signoff/fft.limits.toml")
SIGNOFF_CONFIG = Path("signoff/fft.toml")
SIGNOFF_VARS = ["-D", "size=reduced", "-D", "run=tool", "-D", "stitch=basilisk"]
# Early sign-off judges scan ports, so it reads the stitched reduced block
PLACED_DB = Path("build/fft_reduced/results/asap7/fft/tool/3_4_place_resized.odb")
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

CLOCKS = ("clk_adc", "clk_fft", "clk_host")
SIZES = ("full", "reduced")

# Sign-off's derates: 5% on cells and nets, 10% on the SRAM, which has only a typical view
DERATE = {"early": 0.95, "late": 1.05}
SRAM_DERATE = {"early": 0.90, "late": 1.10}
SRAM_CELL = "fakeram7_256x32"

CASE = {
    "func": {"scan_en": "0", "test_mode": "0"},
    "shift": {"scan_en": "1"},
    "flow": {},
}

# Ports of the reduced block: name, direction, width (0 for a scalar)
PORTS = [
    ("clk_adc", "input", 0), ("rst_adc", "input", 0), ("in_valid", "input", 0),
    ("in_ready", "output", 0), ("in_data", "input", 12), ("in_reset_active", "output", 0),
    ("clk_fft", "input", 0), ("rst_fft", "input", 0),
    ("clk_host", "input", 0), ("rst_host", "input", 0), ("out_valid", "output", 0),
    ("out_ready", "input", 0), ("out_data", "output", 12), ("out_last", "output", 0),
    ("out_reset_active", "output", 0), ("cfg_valid", "input", 0), ("cfg_ready", "output", 0),
    ("cfg_addr", "input", 12), ("cfg_data", "input", 32),
    ("scan_in", "input", 4), ("scan_out", "output", 4), ("scan_en", "input", 0),
    ("test_mode", "input", 0),
]

# Scan flops of the stand-in: name, master, clock, D, SI and QN nets
SCAN_FLOPS = [
    ("s_adc", "SDFLx1_ASAP7_75t_R", "clk_adc", "in_data[0]", "scan_in[0]", "scan_out[0]"),
    ("s_fft", "SDFHx1_ASAP7_75t_R", "clk_fft", "q_fft", "scan_in[1]", "scan_out[1]"),
    ("s_host", "SDFHx1_ASAP7_75t_R", "clk_host", "cfg_valid", "scan_in[2]", "scan_out[2]"),
]

# The clock each port is timed against
PORT_CLOCKS = {
    "clk_adc": {"rst_adc", "in_valid", "in_data", "in_ready", "in_reset_active"},
    "clk_fft": {"rst_fft"},
    "clk_host": {"rst_host", "out_ready", "cfg_valid", "cfg_addr", "cfg_data", "out_valid",
                 "out_data", "out_last", "out_reset_active", "cfg_ready"},
}
# A scan port is timed on the clock of the register at its end of the chain,
# and on clk_fft when it reaches none
SCAN_PORT_CLOCKS = {port: clock for _, _, clock, _, si, qn in SCAN_FLOPS for port in (si, qn)}
# Scan and test ports are timed in these modes only
TEST_PORT_MODES = {"scan_in": {"shift", "flow", "func"}, "scan_out": {"shift", "flow", "func"},
                   "test_mode": {"shift"}, "scan_en": set()}

TOLERANCE = 0.01


class Unreadable(Exception):
    pass


@dataclass(frozen=True)
class Read:
    label: str
    file: str
    signoff_mode: str | None   # SIGNOFF_MODE, which sign-off sets when it reads fft.sdc itself
    block_size: str | None     # BLOCK_SIZE, which the flow sets; unset means full
    mode: str | None           # the mode the read must give; None: it must stop with an error
    size: str = "full"
    results_copy: bool = False  # read a copy in a results folder, as the flow does


def reads() -> list[Read]:
    found = []
    for size, block_size in (("full", None), ("reduced", "reduced")):
        # a wrapper's mode wins over SIGNOFF_MODE
        found += [
            Read(f"{size} func", "fft_func.sdc", "shift", block_size, "func", size),
            Read(f"{size} shift", "fft_shift.sdc", "func", block_size, "shift", size),
            Read(f"{size} flow", "fft.sdc", None, block_size, "flow", size),
            Read(f"{size} signoff func", "fft.sdc", "func", block_size, "func", size),
            Read(f"{size} signoff shift", "fft.sdc", "shift", block_size, "shift", size),
        ]
    found += [
        Read("reduced flow, results copy", "fft.sdc", None, "reduced", "flow", "reduced", True),
        Read("unknown mode", "fft.sdc", "scan", None, None),
        Read("unknown size", "fft.sdc", None, "medium", None),
    ]
    return found


# Figures

@dataclass
class Figures:
    periods: dict            # size -> clock or "shift" -> ps
    limits: dict             # the sign-off limits file


def read_periods(path: Path) -> dict:
    found = dict(re.findall(r"^\s*set\s+(\w+)_period\s+([\d.]+)\s*$", path.read_text(), re.M))
    wanted = [clock[4:] for clock in CLOCKS] + ["shift"]
    missing = [name for name in wanted if name not in found]
    if missing:
        raise Unreadable(f"{path} sets no period for {', '.join(missing)}")
    return {("shift" if name == "shift" else f"clk_{name}"): float(found[name]) for name in wanted}


def clock_limit(limits: dict, clock: str, mode: str) -> dict:
    """The first [[timing.clock]] entry that matches; the flow's own mode counts as func."""
    for entry in limits.get("timing", {}).get("clock", []):
        modes = entry.get("modes")
        if modes is not None and ("func" if mode == "flow" else mode) not in modes:
            continue
        if fnmatch.fnmatchcase(clock, entry["name"]):
            return entry
    raise Unreadable(f"{LIMITS} has no clock entry for {clock} in the {mode} mode")


def port_limit(limits: dict) -> dict:
    for entry in limits.get("timing", {}).get("port", []):
        if entry.get("name") == "*":
            return entry
    raise Unreadable(f"{LIMITS} has no [[timing.port]] entry for every port")


def bits() -> list[tuple[str, str, str]]:
    """(bit, port, direction) for every bit of the stand-in's ports."""
    out = []
    for name, direction, width in PORTS:
        if width:
            out.extend((f"{name}[{k}]", name, direction) for k in range(width))
        else:
            out.append((name, name, direction))
    return out


def standin_netlist() -> str:
    declarations = []
    for name, direction, width in PORTS:
        vector = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} {vector}{name};")
    # a plain register and a scan register on each clock, one of them on the
    # falling edge; scan_in[0] and scan_out[2] reach theirs through buffers,
    # as port buffering and repair leave them
    buffered = {"scan_in[0]": "scan_in_0_buffered", "scan_out[2]": "scan_out_2_buffered"}
    body = [
        "  wire q_adc, q_fft, q_host, scan_in_0_buffered, scan_out_2_buffered, scan_out_2_middle;",
        "  DFFHQNx1_ASAP7_75t_R r_adc (.CLK(clk_adc), .D(in_valid), .QN(q_adc));",
        "  DFFHQNx1_ASAP7_75t_R r_fft (.CLK(clk_fft), .D(rst_fft), .QN(q_fft));",
        "  DFFHQNx1_ASAP7_75t_R r_host (.CLK(clk_host), .D(out_ready), .QN(q_host));",
        *(f"  {master} {name} (.CLK({clock}), .D({data}), .SE(scan_en), "
          f".SI({buffered.get(scan_in, scan_in)}), .QN({buffered.get(scan_out, scan_out)}));"
          for name, master, clock, data, scan_in, scan_out in SCAN_FLOPS),
        "  BUFx2_ASAP7_75t_R b_scan_in_0 (.A(scan_in[0]), .Y(scan_in_0_buffered));",
        "  BUFx2_ASAP7_75t_R b_scan_out_2a (.A(scan_out_2_buffered), .Y(scan_out_2_middle));",
        "  BUFx2_ASAP7_75t_R b_scan_out_2b (.A(scan_out_2_middle), .Y(scan_out[2]));",
        "  assign in_ready = q_adc;",
        "  assign out_valid = q_host;",
    ]
    names = ", ".join(name for name, _, _ in PORTS)
    return "\n".join([f"module fft_engine ({names});", *declarations, *body, "endmodule", ""])


def read_script(sdc: Path, standin: Path, written: Path) -> str:
    lib = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
    # the stand-in's flops, the driver and the SRAM
    liberty = sorted(lib.glob("asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib")) \
        + sorted(lib.glob("asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*")) + [lib / f"{SRAM_CELL}.lib"]
    reads = "\n".join(f"read_liberty {{{path}}}" for path in liberty)
    return f"""{reads}
read_verilog {{{standin}}}
link_design fft_engine
if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{
  puts "check_sdc: read failed: $message"
  exit 1
}}
puts "check_sdc: fft_mode left set: [info exists ::fft_mode]"
write_sdc -no_timestamp {{{written}}}
puts "check_sdc: written"
"""


# Reading write_sdc's output

def commands(text: str) -> list[str]:
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.split("\n")
            if line.strip() and not line.strip().startswith("#")]


def words(text: str) -> list:
    """Tcl words of one command; a [get_*] or [list] word becomes a list of (kind, name)."""
    out = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            end = _close(text, index, "{", "}")
            out.append(text[index + 1:end])
            index = end + 1
        elif text[index] == "[":
            end = _close(text, index, "[", "]")
            out.append(objects(text[index + 1:end]))
            index = end + 1
        else:
            match = re.match(r"\S+", text[index:])
            out.append(match.group(0))
            index += match.end()
    return out


def _close(text: str, start: int, opening: str, closing: str) -> int:
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    raise Unreadable(f"unbalanced {opening} in: {text}")


def objects(command: str) -> list[tuple[str, str]]:
    parts = words(command)
    kinds = {"get_ports": "port", "get_clocks": "clock", "get_lib_cells": "lib_cell",
             "get_pins": "pin", "get_cells": "cell", "get_nets": "net"}
    if parts and parts[0] == "list":
        found = []
        for part in parts[1:]:
            if not isinstance(part, list):
                raise Unreadable(f"unexpected list member {part!r} in [{command}]")
            found.extend(part)
        return found
    if parts and parts[0] in kinds:
        names = [part for part in parts[1:] if isinstance(part, str) and not part.startswith("-")]
        return [(kinds[parts[0]], name) for text in names for name in text.split()]
    raise Unreadable(f"unexpected command substitution [{command}]")


def options(parts: list, flags: set[str], valued: set[str]) -> tuple[dict, list]:
    found = {}
    rest = []
    index = 0
    while index < len(parts):
        part = parts[index]
        if isinstance(part, str) and part in flags:
            found[part] = True
        elif isinstance(part, str) and part in valued:
            found[part] = parts[index + 1]
            index += 1
        elif isinstance(part, str) and part.startswith("-") and not re.fullmatch(r"-[\d.]+", part):
            raise Unreadable(f"unknown option {part}")
        else:
            rest.append(part)
        index += 1
    return found, rest


def facts(text: str) -> dict:
    found = {"clocks": {}, "uncertainty": {}, "delays": {}, "case": {}, "derates": {},
             "exceptions": set(), "disabled": set(), "loads": {}, "drivers": {}}
    for command in commands(text):
        parts = words(command)
        verb, arguments = parts[0], parts[1:]
        if verb == "current_design":
            continue
        if verb == "create_clock":
            given, rest = options(arguments, {"-add"}, {"-name", "-period", "-waveform", "-comment"})
            period = float(given["-period"])
            waveform = tuple(float(x) for x in given.get("-waveform", f"0 {period / 2}").split())
            sources = tuple(sorted(name for kind, name in (rest[0] if rest else [])))
            found["clocks"][given["-name"]] = (period, waveform, sources)
        elif verb == "set_clock_uncertainty":
            given, rest = options(arguments, {"-setup", "-hold", "-rise", "-fall"},
                                  {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"})
            if any(key in given for key in ("-from", "-to", "-rise_from", "-fall_from",
                                            "-rise_to", "-fall_to", "-rise", "-fall")):
                raise Unreadable(f"inter-clock or edge uncertainty is not expected: {command}")
            value, clocks = float(rest[0]), rest[1:]
            sides = [side for side in ("setup", "hold") if f"-{side}" in given] or ["setup", "hold"]
            for clock in clocks:
                names = [name for _, name in clock] if isinstance(clock, list) else clock.split()
                for name in names:
                    for side in sides:
                        found["uncertainty"][(name, side)] = value
        elif verb in ("set_input_delay", "set_output_delay"):
            given, rest = options(arguments, {"-min", "-max", "-rise", "-fall", "-add_delay",
                                              "-clock_fall", "-network_latency_included",
                                              "-source_latency_included"},
                                  {"-clock", "-reference_pin"})
            value = float(rest[0])
            clock = given["-clock"][0][1] if "-clock" in given else None
            sides = [side for side in ("min", "max") if f"-{side}" in given] or ["min", "max"]
            edges = [edge for edge in ("rise", "fall") if f"-{edge}" in given] or ["rise", "fall"]
            kind = "input" if verb == "set_input_delay" else "output"
            extra = tuple(sorted(key for key in given if key in (
                "-clock_fall", "-reference_pin", "-network_latency_included",
                "-source_latency_included")))
            for _, port in rest[1]:
                for side, edge in itertools.product(sides, edges):
                    key = (port, kind, side, edge)
                    found["delays"].setdefault(key, []).append((clock, value, extra))
        elif verb == "set_case_analysis":
            for _, port in arguments[1]:
                found["case"][port] = arguments[0]
        elif verb == "set_timing_derate":
            given, rest = options(arguments, {"-early", "-late", "-rise", "-fall", "-clock",
                                              "-data", "-cell_delay", "-cell_check",
                                              "-net_delay"}, set())
            value = float(rest[0])
            scope = tuple(sorted(name for _, name in rest[1])) if len(rest) > 1 else ("design",)
            types = [t for t in ("-cell_delay", "-cell_check", "-net_delay") if t in given] \
                or ["-cell_delay", "-net_delay"]
            sides = [side for side in ("-early", "-late") if side in given] or ["-early", "-late"]
            for derate_type, side in itertools.product(types, sides):
                for edge in [e for e in ("-rise", "-fall") if e in given] or ["-rise", "-fall"]:
                    for path in [p for p in ("-clock", "-data") if p in given] or ["-clock", "-data"]:
                        found["derates"][(scope, derate_type, side, edge, path)] = value
        elif verb in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            given, rest = options(arguments, {"-setup", "-hold", "-ignore_clock_latency",
                                              "-rise", "-fall", "-start", "-end"},
                                  {"-from", "-to", "-through", "-comment"})
            flags = tuple(sorted(key for key in given if isinstance(given[key], bool)))
            value = float(rest[0]) if rest else None
            starts = given.get("-from") or [("any", "*")]
            ends = given.get("-to") or [("any", "*")]
            through = tuple(sorted(given.get("-through") or []))
            for start, end in itertools.product(starts, ends):
                found["exceptions"].add((verb, flags, start, through, end, value))
        elif verb == "set_disable_timing":
            given, rest = options(arguments, set(), {"-from", "-to"})
            if "-from" not in given or "-to" not in given:
                raise Unreadable(f"a disabled arc without -from and -to: {command}")
            for kind, name in rest[0]:
                found["disabled"].add((kind, name.split("/")[-1], given["-from"], given["-to"]))
        elif verb == "set_load":
            given, rest = options(arguments, {"-pin_load", "-wire_load", "-subtract_pin_load",
                                              "-min", "-max", "-rise", "-fall"}, set())
            for _, port in rest[1]:
                found["loads"][port] = float(rest[0])
        elif verb == "set_driving_cell":
            given, rest = options(arguments, {"-dont_scale", "-no_design_rule"},
                                  {"-lib_cell", "-pin", "-input_transition_rise",
                                   "-input_transition_fall", "-from_pin", "-library"})
            if float(given.get("-input_transition_rise", 0)) or float(given.get("-input_transition_fall", 0)):
                raise Unreadable(f"driver with an input transition: {command}")
            for _, port in rest[0]:
                found["drivers"][port] = (given["-lib_cell"], given.get("-pin"))
        else:
            raise Unreadable(f"a constraint this check does not expect: {command}")
    return found


# What each mode must show

def expected(mode: str, size: str, figures: Figures, wrapper: bool = False) -> dict:
    """What a read must give; wrapper: read through fft_func.sdc or fft_shift.sdc."""
    periods = {clock: figures.periods[size]["shift" if mode == "shift" else clock]
               for clock in CLOCKS}
    clocks = {clock: (period, (0.0, period / 2), (clock,)) for clock, period in periods.items()}

    uncertainty = {}
    for clock in CLOCKS:
        hold, setup = clock_limit(figures.limits, clock, mode)["uncertainty_ns"]
        uncertainty[(clock, "hold")] = hold * 1000
        uncertainty[(clock, "setup")] = setup * 1000

    port = port_limit(figures.limits)
    budgets = {"input": dict(zip(("min", "max"), port["input_pct"])),
               "output": dict(zip(("min", "max"), port["output_pct"]))}
    delays = {}
    for bit, name, direction in bits():
        clock = next((clock for clock, members in PORT_CLOCKS.items() if name in members), None)
        if name in TEST_PORT_MODES and mode in TEST_PORT_MODES[name]:
            clock = SCAN_PORT_CLOCKS.get(bit, "clk_fft")
        if clock is None:
            continue
        for side, edge in itertools.product(("min", "max"), ("rise", "fall")):
            value = round(budgets[direction][side] / 100 * periods[clock], 4)
            delays[(bit, direction, side, edge)] = [(clock, value, ())]

    derates = {}
    for side, value in DERATE.items():
        for derate_type, edge, path in itertools.product(("-cell_delay", "-net_delay"),
                                                         ("-rise", "-fall"), ("-clock", "-data")):
            derates[(("design",), derate_type, f"-{side}", edge, path)] = value
    for side, value in SRAM_DERATE.items():
        for edge, path in itertools.product(("-rise", "-fall"), ("-clock", "-data")):
            derates[((f"{SRAM_CELL}/{SRAM_CELL}",), "-cell_delay", f"-{side}", edge, path)] = value

    # Crossings are bounded by the shorter period, clk_fft to clk_host by half
    # of clk_host's for the falling-edge output bank, and have no hold relation
    exceptions = set()
    if mode != "shift":
        for start, end in itertools.permutations(CLOCKS, 2):
            bound = min(periods[start], periods[end])
            if (start, end) == ("clk_fft", "clk_host"):
                bound = periods["clk_host"] / 2
            exceptions.add(("set_max_delay", ("-ignore_clock_latency",), ("clock", start), (),
                            ("clock", end), bound))
            exceptions.add(("set_false_path", ("-hold",), ("clock", start), (), ("clock", end), None))
    # The flow leaves scan enable and test mode free but times no path from them
    if mode == "flow":
        for held in ("scan_en", "test_mode"):
            exceptions.add(("set_false_path", (), ("port", held), (), ("any", "*"), None))
    # With scan enable at 1 no hold path from a register into a scan flop's D
    # pin is real; ports keep their hold checks
    if mode == "shift":
        registers = [f"r_{clock[4:]}" for clock in CLOCKS] + [name for name, *_ in SCAN_FLOPS]
        for register in registers:
            for name, *_ in SCAN_FLOPS:
                exceptions.add(("set_false_path", ("-hold",), ("cell", register), (),
                                ("pin", f"{name}/D"), None))
    # With scan enable at 0 no check at a scan flop's SI pin is real; the
    # functional wrapper disables them, fft.sdc alone does not
    disabled = set()
    if mode == "func" and wrapper:
        disabled = {("lib_cell", f"SDF{edge}x{drive}_ASAP7_75t_R", "CLK", "SI")
                    for edge in "HL" for drive in range(1, 5)}

    return {
        "clocks": clocks,
        "uncertainty": uncertainty,
        "delays": delays,
        "case": CASE[mode],
        "derates": derates,
        "exceptions": exceptions,
        "disabled": disabled,
        "loads": {bit: float(port["load_ff"]) for bit, _, direction in bits()
                  if direction == "output"},
        "drivers": {bit: (port["driver"], "Y") for bit, _, direction in bits()
                    if direction == "input"},
    }


def close(a, b) -> bool:
    if isinstance(a, float) and isinstance(b, float):
        return abs(a - b) <= TOLERANCE
    if isinstance(a, (tuple, list)) and isinstance(b, (tuple, list)):
        return len(a) == len(b) and all(close(x, y) for x, y in zip(a, b))
    return a == b


def differences(found: dict, want: dict) -> list[str]:
    """Every figure of a read that is missing, unexpected or other than wanted."""
    problems = []
    for group in ("clocks", "uncertainty", "delays", "case", "derates", "loads", "drivers"):
        have, need = found[group], want[group]
        if group == "delays":
            # a port's delays against several clocks come in no fixed order
            have = {key: sorted(value, key=str) for key, value in have.items()}
            need = {key: sorted(value, key=str) for key, value in need.items()}
        for key in sorted(set(have) | set(need), key=str):
            if key not in have:
                problems.append(f"{group}: {key} missing, expected {need[key]}")
            elif key not in need:
                problems.append(f"{group}: {key} = {have[key]} is not expected")
            elif not close(have[key], need[key]):
                problems.append(f"{group}: {key} = {have[key]}, expected {need[key]}")
    have, need = found["exceptions"], want["exceptions"]
    for item in sorted(need - have, key=str):
        if not any(close(item, other) for other in have):
            problems.append(f"exceptions: {item} missing")
    for item in sorted(have - need, key=str):
        if not any(close(item, other) for other in need):
            problems.append(f"exceptions: {item} is not expected")
    for item in sorted(want["disabled"] - found["disabled"]):
        problems.append(f"disabled arcs: {item} missing")
    for item in sorted(found["disabled"] - want["disabled"]):
        problems.append(f"disabled arcs: {item} is not expected")
    return problems


def compare(mode: str, size: str, found: dict, figures: Figures, wrapper: bool = False) -> list[str]:
    problems = differences(found, expected(mode, size, figures, wrapper))

    # The periods files must keep to the limits, which bound the longest period and delay
    for clock, (period, _, _) in found["clocks"].items():
        if clock in CLOCKS:
            limit = clock_limit(figures.limits, clock, mode)["period_ns"] * 1000
            if period > limit + TOLERANCE:
                problems.append(f"{clock} period {period} ps is above the limit of {limit} ps")
    longest = figures.limits.get("timing", {}).get("max_delay_ns")
    for item in found["exceptions"]:
        if item[0] == "set_max_delay" and longest is not None and item[5] > longest * 1000 + TOLERANCE:
            problems.append(f"set_max_delay {item[5]} ps is above the limit of {longest * 1000} ps")
    return problems


def run_sta(read: Read, root: Path, work: Path) -> tuple[str, Path]:
    slug = re.sub(r"\W+", "_", read.label)
    sdc = root / CONSTRAINTS / read.file
    env = dict(os.environ)
    for name in ("SIGNOFF_MODE", "BLOCK_SIZE", "PROJECT_ROOT"):
        env.pop(name, None)
    if read.signoff_mode is not None:
        env["SIGNOFF_MODE"] = read.signoff_mode
    if read.block_size is not None:
        env["BLOCK_SIZE"] = read.block_size
    if read.results_copy:
        results = work / f"{slug}_results"
        results.mkdir(exist_ok=True)
        shutil.copy(sdc, results / "1_synth.sdc")
        sdc = results / "1_synth.sdc"
        env["PROJECT_ROOT"] = str(root)
    written = work / f"{slug}.sdc"
    script = work / f"{slug}.tcl"
    script.write_text(read_script(sdc, work / "standin.v", written))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(script)], capture_output=True, text=True, timeout=120, env=env)
    except FileNotFoundError:
        return "OpenSTA (sta) is not on PATH", written
    except subprocess.TimeoutExpired:
        return "OpenSTA timed out reading the constraints", written
    log = result.stdout + result.stderr
    (work / f"{slug}.log").write_text(log)
    return log, written


def check_read(read: Read, root: Path, work: Path, figures: Figures) -> list[str]:
    if not (root / CONSTRAINTS / read.file).exists():
        return [f"{CONSTRAINTS / read.file} is missing"]
    log, written = run_sta(read, root, work)
    failure = re.search(r"check_sdc: read failed: (.*)", log)
    if read.mode is None:
        named = read.signoff_mode or read.block_size
        if failure and named in failure.group(1):
            return []
        return [f"the read must stop with an error naming {named}"]
    errors = [line for line in log.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if failure or errors or "check_sdc: written" not in log:
        detail = failure.group(1) if failure else \
            (errors or log.strip().splitlines() or ["no output"])[0]
        return [f"OpenSTA could not read {read.file}: {detail}"]
    problems = []
    if "check_sdc: fft_mode left set: 0" not in log:
        problems.append("fft_mode is still set after the read, so a later read in the same "
                        "session would take this mode")
    try:
        problems.extend(compare(read.mode, read.size, facts(written.read_text()), figures,
                                read.file != "fft.sdc"))
    except (Unreadable, IndexError, KeyError, ValueError, TypeError) as error:
        problems.append(f"write_sdc output not understood: {error}")
    return problems


def signoff_early(root: Path, origin: Path, config_path: Path = SIGNOFF_CONFIG,
                  placed: Path = PLACED_DB, variables: list[str] = SIGNOFF_VARS) -> tuple[bool | None, str]:
    config = root / config_path
    database = origin / placed
    if not config.exists():
        return None, f"not run: {config_path} is missing"
    if not database.exists():
        return None, f"not run: the placed database {database} is missing"
    command = ["signoff", "run", str(config_path), *variables,
               "--out", str(Path(tempfile.mkdtemp(prefix="check_sdc_signoff."))), "--early", str(database)]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        return False, "signoff is not on PATH"
    except subprocess.TimeoutExpired:
        return False, "signoff --early timed out"
    lines = (result.stdout + result.stderr).strip().splitlines()
    verdict = lines[-1] if lines else "no output"
    passed = result.returncode == 0 and verdict.startswith("SIGNOFF PARTIAL")
    failures = [line.strip() for line in lines if re.match(r"\s*(FAIL|fail)\s", line)][:10]
    return passed, "\n  ".join([f"{' '.join(command)}: {verdict}", *failures])


def load_figures(root: Path) -> Figures:
    periods = {size: read_periods(root / CONSTRAINTS / f"periods_{size}.tcl") for size in SIZES}
    with (root / LIMITS).open("rb") as handle:
        limits = tomllib.load(handle)
    return Figures(periods, limits)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--origin", type=Path,
                        default=Path(os.environ.get("FAULTS_ORIGIN", ROOT)),
                        help="checkout whose build folder holds the reduced placed database")
    parser.add_argument("--work", type=Path, help="folder for the stand-in and OpenSTA logs")
    parser.add_argument("--no-signoff", action="store_true",
                        help="judge with OpenSTA only, even where signoff could run")
    parser.add_argument("--require-signoff", action="store_true",
                        default=bool(os.environ.get("FAULTS_ORIGIN")),
                        help="fail when signoff --early cannot run (the default under the fault runner)")
    args = parser.parse_args()

    try:
        figures = load_figures(args.root)
        for size in SIZES:
            for mode in CASE:
                expected(mode, size, figures)
    except (OSError, Unreadable, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"check_sdc: the figures cannot be read: {error}\ncheck_sdc: FAIL")
        return 1

    work = (args.work or Path(tempfile.mkdtemp(prefix="check_sdc."))).resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "standin.v").write_text(standin_netlist())

    failed = False
    every = reads()
    with ThreadPoolExecutor(max_workers=6) as pool:
        results = list(pool.map(lambda read: check_read(read, args.root, work, figures), every))
    for read, problems in zip(every, results):
        setting = ", ".join(f"{name}={value}" for name, value in (
            ("SIGNOFF_MODE", read.signoff_mode), ("BLOCK_SIZE", read.block_size)) if value) \
            or "no mode or size set"
        where = f"{read.label}: {read.file} ({setting})"
        if problems:
            failed = True
            print(f"check_sdc: {where} FAILED, {len(problems)} problems")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  ... and {len(problems) - 20} more")
        elif read.mode is None:
            print(f"check_sdc: {where} stops with an error, as it must")
        else:
            print(f"check_sdc: {where} gives the {read.size} {read.mode} mode's figures")

    if args.no_signoff:
        print("check_sdc: signoff --early not run (--no-signoff)")
    else:
        passed, message = signoff_early(args.root, args.origin)
        print(f"check_sdc: signoff --early {message}")
        if passed is False or (passed is None and args.require_signoff):
            failed = True

    if args.work is None:
        shutil.rmtree(work, ignore_errors=True)
    print("check_sdc: FAIL" if failed else "check_sdc: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
