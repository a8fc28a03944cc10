#!/usr/bin/python3
"""Holds the FEC block's constraints, as OpenSTA reads them, to the specification's limits."""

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

from check_sdc import DERATE, SRAM_CELL, SRAM_DERATE, TOLERANCE, Unreadable, differences, facts, \
    signoff_early

ROOT = Path(__file__).resolve().parents[2]
CONSTRAINTS = Path("tests/cases/fec/constraints")
LIMITS = Path("signoff/fec.limits.toml")
SIGNOFF_CONFIG = Path("signoff/fec.toml")
SIGNOFF_VARS = ["-D", "size=reduced", "-D", "run=tool", "-D", "stitch=basilisk"]
# Early sign-off judges scan ports and lockup latches, so it reads the stitched reduced block
PLACED_DB = Path("build/fec_reduced/results/asap7/fec/tool/3_4_place_resized.odb")
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

CLOCKS = ("clk_io", "clk_core")
MODES = ("func", "shift", "flow")

CASE = {
    "func": {"scan_en": "0", "test_mode": "0"},
    "shift": {"scan_en": "1"},
    "flow": {},
}

# Ports of the reduced block: name, direction, width (0 for a scalar)
PORTS = [
    ("clk_io", "input", 0), ("rst_io", "input", 0), ("in_valid", "input", 0),
    ("in_ready", "output", 0), ("in_data", "input", 6), ("in_last", "input", 0),
    ("out_valid", "output", 0), ("out_ready", "input", 0), ("out_data", "output", 8),
    ("out_last", "output", 0), ("io_reset_active", "output", 0),
    ("clk_core", "input", 0), ("rst_core", "input", 0),
    ("scan_in", "input", 4), ("scan_out", "output", 4), ("scan_en", "input", 0),
    ("test_mode", "input", 0),
]

# The clock each stream and reset port is budgeted on
PORT_CLOCKS = {
    "clk_io": {"rst_io", "in_valid", "in_data", "in_last", "out_ready", "in_ready", "out_valid",
               "out_data", "out_last", "io_reset_active"},
    "clk_core": {"rst_core"},
}

# Registers of the stand-in: name, master, clock, D, SI and QN nets (SI None for a plain flop)
REGISTERS = [
    ("r_io", "DFFHQNx1_ASAP7_75t_R", "clk_io", "in_valid", None, "q_io"),
    ("r_core", "DFFHQNx1_ASAP7_75t_R", "clk_core", "rst_core", None, "q_core"),
    ("s_io_fall", "SDFLx1_ASAP7_75t_R", "clk_io", "in_data[0]", "scan_in_0_buffered", "hop_0"),
    ("s_io", "SDFHx1_ASAP7_75t_R", "clk_io", "out_ready", "held_buffered", "scan_out_0_buffered"),
    ("s_core", "SDFHx1_ASAP7_75t_R", "clk_core", "q_core", "scan_in[1]", "scan_out[1]"),
]
SCAN_FLOPS = [name for name, _, _, _, scan_in, _ in REGISTERS if scan_in is not None]
LOCKUP = "bsk_lockup_0"

# Chain 0 runs from the falling-edge flop through the lockup latch to the
# rising-edge one, with port and repair buffers at both ends; chain 1 has no
# buffer, and chains 2 and 3 reach no register, as before stitching
SCAN_PORT_CLOCKS = {
    "scan_in[0]": "clk_io", "scan_out[0]": "clk_io",
    "scan_in[1]": "clk_core", "scan_out[1]": "clk_core",
    "scan_in[2]": "clk_core", "scan_out[2]": "clk_core",
    "scan_in[3]": "clk_core", "scan_out[3]": "clk_core",
}

# The lockup latch's fanout in each read: a clean one, and fanouts that the
# functional scope must refuse (they make its D pin a functional path)
LOCKUP_FANOUTS = {
    "clean": [
        "  BUFx2_ASAP7_75t_R b_held (.A(held), .Y(held_buffered));",
    ],
    "reaches a flop's D pin": [
        "  BUFx2_ASAP7_75t_R b_held (.A(held), .Y(held_buffered));",
        "  DFFHQNx1_ASAP7_75t_R r_extra (.CLK(clk_io), .D(held), .QN(q_extra));",
    ],
    "reaches a port": [
        "  BUFx2_ASAP7_75t_R b_held (.A(held), .Y(held_buffered));",
        "  BUFx2_ASAP7_75t_R b_leak (.A(held_buffered), .Y(out_last));",
    ],
    "reaches no SI pin": [
        "  BUFx2_ASAP7_75t_R b_held (.A(held), .Y(loose));",
    ],
}


@dataclass(frozen=True)
class Read:
    label: str
    file: str
    signoff_mode: str | None   # SIGNOFF_MODE, which sign-off sets when it reads fec.sdc itself
    block_size: str | None     # BLOCK_SIZE, which the flow sets; unset means full
    mode: str | None           # the mode the read must give; None: it must stop with an error
    error: tuple[str, ...] = ()  # words the error must hold
    fanout: str = "clean"
    results_copy: bool = False  # read a copy in a results folder, as the flow does


def reads() -> list[Read]:
    found = []
    for size, block_size in (("full", None), ("reduced", "reduced")):
        # a wrapper's mode wins over SIGNOFF_MODE
        found += [
            Read(f"{size} func", "fec_func.sdc", "shift", block_size, "func"),
            Read(f"{size} shift", "fec_shift.sdc", "func", block_size, "shift"),
            Read(f"{size} flow", "fec.sdc", None, block_size, "flow"),
            Read(f"{size} signoff func", "fec.sdc", "func", block_size, "func"),
            Read(f"{size} signoff shift", "fec.sdc", "shift", block_size, "shift"),
        ]
    found += [
        Read("reduced flow, results copy", "fec.sdc", None, "reduced", "flow", results_copy=True),
        Read("unknown mode", "fec.sdc", "scan", None, None, ("scan",)),
        Read("unknown size", "fec.sdc", None, "medium", None, ("medium",)),
    ]
    found += [Read(f"func, lockup latch {fanout}", "fec_func.sdc", None, None, None,
                   ("fec_func_scope", LOCKUP), fanout)
              for fanout in LOCKUP_FANOUTS if fanout != "clean"]
    return found


# Figures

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


def expected(mode: str, limits: dict, wrapper: bool) -> dict:
    """What a read must give; wrapper: read through fec_func.sdc or fec_shift.sdc."""
    # The constraints are written at the limits, so every period equals its own
    periods = {clock: clock_limit(limits, clock, mode)["period_ns"] * 1000 for clock in CLOCKS}
    clocks = {clock: (period, (0.0, period / 2), (clock,)) for clock, period in periods.items()}

    uncertainty = {}
    for clock in CLOCKS:
        hold, setup = clock_limit(limits, clock, mode)["uncertainty_ns"]
        uncertainty[(clock, "hold")] = hold * 1000
        uncertainty[(clock, "setup")] = setup * 1000

    port = port_limit(limits)
    budgets = {"input": dict(zip(("min", "max"), port["input_pct"])),
               "output": dict(zip(("min", "max"), port["output_pct"]))}
    delays = {}
    for bit, name, direction in bits():
        clock = next((clock for clock, members in PORT_CLOCKS.items() if name in members), None)
        if name in ("scan_in", "scan_out"):
            clock = SCAN_PORT_CLOCKS[bit]
        if name == "test_mode" and mode == "shift":
            clock = "clk_core"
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

    # Crossings: clk_io to clk_core within the shorter period, clk_core to
    # clk_io within half a clk_io period for the falling-edge output bank, and
    # no hold relation either way
    exceptions = set()
    if mode != "shift":
        bounds = {("clk_io", "clk_core"): min(periods.values()),
                  ("clk_core", "clk_io"): periods["clk_io"] / 2}
        for (start, end), bound in bounds.items():
            exceptions.add(("set_max_delay", ("-ignore_clock_latency",), ("clock", start), (),
                            ("clock", end), bound))
            exceptions.add(("set_false_path", ("-hold",), ("clock", start), (), ("clock", end), None))
    if mode == "flow":
        for held in ("scan_en", "test_mode"):
            exceptions.add(("set_false_path", (), ("port", held), (), ("any", "*"), None))
    # With scan enable at 1 no hold path from a register, the lockup latch
    # included, into a scan flop's D pin is real
    if mode == "shift":
        for register in [name for name, *_ in REGISTERS] + [LOCKUP]:
            for flop in SCAN_FLOPS:
                exceptions.add(("set_false_path", ("-hold",), ("cell", register), (),
                                ("pin", f"{flop}/D"), None))
    # The functional scope disables the SI checks and cuts the paths into the
    # lockup latch; fec.sdc alone reads no scope
    disabled = set()
    if mode == "func" and wrapper:
        disabled = {("lib_cell", f"SDF{edge}x{drive}_ASAP7_75t_R", "CLK", "SI")
                    for edge in "HL" for drive in range(1, 5)}
        exceptions.add(("set_false_path", (), ("any", "*"), (), ("pin", f"{LOCKUP}/D"), None))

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


def compare(mode: str, found: dict, limits: dict, wrapper: bool) -> list[str]:
    problems = differences(found, expected(mode, limits, wrapper))
    longest = limits.get("timing", {}).get("max_delay_ns")
    for item in found["exceptions"]:
        if item[0] == "set_max_delay" and longest is not None and item[5] > longest * 1000 + TOLERANCE:
            problems.append(f"set_max_delay {item[5]} ps is above the limit of {longest * 1000} ps")
    return problems


# The stand-in and its reads

def standin_netlist(fanout: str) -> str:
    declarations = []
    for name, direction, width in PORTS:
        vector = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} {vector}{name};")
    body = ["  wire q_io, q_core, q_extra, hop_0, held, held_buffered, loose, scan_in_0_buffered,"
            " scan_out_0_buffered, scan_out_0_middle;"]
    for name, master, clock, data, scan_in, scan_out in REGISTERS:
        scan = f".SE(scan_en), .SI({scan_in}), " if scan_in is not None else ""
        body.append(f"  {master} {name} (.CLK({clock}), .D({data}), {scan}.QN({scan_out}));")
    body += [
        f"  DLLx1_ASAP7_75t_R {LOCKUP} (.CLK(clk_io), .D(hop_0), .Q(held));",
        *LOCKUP_FANOUTS[fanout],
        "  BUFx2_ASAP7_75t_R b_scan_in_0 (.A(scan_in[0]), .Y(scan_in_0_buffered));",
        "  BUFx2_ASAP7_75t_R b_scan_out_0a (.A(scan_out_0_buffered), .Y(scan_out_0_middle));",
        "  BUFx2_ASAP7_75t_R b_scan_out_0b (.A(scan_out_0_middle), .Y(scan_out[0]));",
        "  assign in_ready = q_io;",
        "  assign out_valid = q_io;",
    ]
    names = ", ".join(name for name, _, _ in PORTS)
    return "\n".join([f"module fec_decoder ({names});", *declarations, *body, "endmodule", ""])


def read_script(sdc: Path, standin: Path, written: Path) -> str:
    lib = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
    liberty = sorted(lib.glob("asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib")) \
        + sorted(lib.glob("asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*")) + [lib / f"{SRAM_CELL}.lib"]
    reads = "\n".join(f"read_liberty {{{path}}}" for path in liberty)
    return f"""{reads}
read_verilog {{{standin}}}
link_design fec_decoder
if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{
  puts "check_fec_sdc: read failed: $message"
  exit 1
}}
puts "check_fec_sdc: fec_mode left set: [info exists ::fec_mode]"
write_sdc -no_timestamp {{{written}}}
puts "check_fec_sdc: written"
"""


def slug(read: Read) -> str:
    return re.sub(r"\W+", "_", read.label)


def run_sta(read: Read, root: Path, work: Path) -> str:
    name = slug(read)
    sdc = root / CONSTRAINTS / read.file
    env = dict(os.environ)
    for variable in ("SIGNOFF_MODE", "BLOCK_SIZE", "PROJECT_ROOT"):
        env.pop(variable, None)
    if read.signoff_mode is not None:
        env["SIGNOFF_MODE"] = read.signoff_mode
    if read.block_size is not None:
        env["BLOCK_SIZE"] = read.block_size
    if read.results_copy:
        results = work / f"{name}_results"
        results.mkdir(exist_ok=True)
        shutil.copy(sdc, results / "1_synth.sdc")
        sdc = results / "1_synth.sdc"
        env["PROJECT_ROOT"] = str(root)
    standin = work / f"{name}.v"
    standin.write_text(standin_netlist(read.fanout))
    script = work / f"{name}.tcl"
    script.write_text(read_script(sdc, standin, work / f"{name}.sdc"))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(script)], capture_output=True, text=True, timeout=120, env=env)
    except FileNotFoundError:
        return "OpenSTA (sta) is not on PATH"
    except subprocess.TimeoutExpired:
        return "OpenSTA timed out reading the constraints"
    log = result.stdout + result.stderr
    (work / f"{name}.log").write_text(log)
    return log


def check_read(read: Read, root: Path, work: Path, limits: dict) -> list[str]:
    if not (root / CONSTRAINTS / read.file).exists():
        return [f"{CONSTRAINTS / read.file} is missing"]
    log = run_sta(read, root, work)
    failure = re.search(r"check_fec_sdc: read failed: (.*)", log)
    if read.mode is None:
        if failure and all(word in failure.group(1) for word in read.error):
            return []
        return [f"the read must stop with an error naming {' and '.join(read.error)}"
                + (f", but stopped with: {failure.group(1)}" if failure else "")]
    errors = [line for line in log.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    written = work / f"{slug(read)}.sdc"
    if failure or errors or "check_fec_sdc: written" not in log:
        detail = failure.group(1) if failure else \
            (errors or log.strip().splitlines() or ["no output"])[0]
        return [f"OpenSTA could not read {read.file}: {detail}"]
    problems = []
    if "check_fec_sdc: fec_mode left set: 0" not in log:
        problems.append("fec_mode is still set after the read, so a later read in the same "
                        "session would take this mode")
    try:
        problems.extend(compare(read.mode, facts(written.read_text()), limits,
                                read.file != "fec.sdc"))
    except (OSError, Unreadable, IndexError, KeyError, ValueError, TypeError) as error:
        problems.append(f"write_sdc output not understood: {error}")
    return problems


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--origin", type=Path,
                        default=Path(os.environ.get("FAULTS_ORIGIN", ROOT)),
                        help="checkout whose build folder holds the reduced placed database")
    parser.add_argument("--work", type=Path, help="folder for the stand-ins and OpenSTA logs")
    parser.add_argument("--no-signoff", action="store_true",
                        help="judge with OpenSTA only, even where signoff could run")
    parser.add_argument("--require-signoff", action="store_true",
                        default=bool(os.environ.get("FAULTS_ORIGIN")),
                        help="fail when signoff --early cannot run (the default under the fault runner)")
    args = parser.parse_args()

    try:
        with (args.root / LIMITS).open("rb") as handle:
            limits = tomllib.load(handle)
        for mode in MODES:
            expected(mode, limits, True)
    except (OSError, Unreadable, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"check_fec_sdc: the figures cannot be read: {error}\ncheck_fec_sdc: FAIL")
        return 1

    work = (args.work or Path(tempfile.mkdtemp(prefix="check_fec_sdc."))).resolve()
    work.mkdir(parents=True, exist_ok=True)

    failed = False
    every = reads()
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda read: check_read(read, args.root, work, limits), every))
    for read, problems in zip(every, results):
        setting = ", ".join(f"{name}={value}" for name, value in (
            ("SIGNOFF_MODE", read.signoff_mode), ("BLOCK_SIZE", read.block_size)) if value) \
            or "no mode or size set"
        where = f"{read.label}: {read.file} ({setting})"
        if problems:
            failed = True
            print(f"check_fec_sdc: {where} FAILED, {len(problems)} problems")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  ... and {len(problems) - 20} more")
        elif read.mode is None:
            print(f"check_fec_sdc: {where} stops with an error, as it must")
        else:
            print(f"check_fec_sdc: {where} gives the {read.mode} mode's figures")

    if args.no_signoff:
        print("check_fec_sdc: signoff --early not run (--no-signoff)")
    else:
        passed, message = signoff_early(args.root, args.origin, SIGNOFF_CONFIG, PLACED_DB, SIGNOFF_VARS)
        print(f"check_fec_sdc: signoff --early {message}")
        if passed is False or (passed is None and args.require_signoff):
            failed = True

    if args.work is None:
        shutil.rmtree(work, ignore_errors=True)
    print("check_fec_sdc: FAIL" if failed else "check_fec_sdc: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
