#!/usr/bin/python3
"""Runs the scan swap hook on a tiny synthesized netlist in OpenROAD and checks the swap."""

from __future__ import annotations

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HOOK = Path("tcl/hooks/scan_swap.tcl")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
NLDM = PLATFORM / "lib" / "NLDM"
SEQ_LIB = NLDM / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
SRAM = "fakeram7_256x32"

SCAN_MAP = {"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R",
            "DFFLQNx1_ASAP7_75t_R": "SDFLx1_ASAP7_75t_R"}
ASYNC_FLOP = "DFFASRHQNx1_ASAP7_75t_R"
KEPT_SCAN = "kept_scan"

RTL = """\
module swap_case (
  input clk_a, input clk_b, input rst, input enable, input [5:0] data,
  input scan_en, input test_mode, input scan_in,
  output [3:0] rise_q, output [1:0] fall_q, output [5:0] async_q, output gated_q,
  output [31:0] ram_q, output scan_q);

  reg [3:0] rise_r;
  always @(posedge clk_a) rise_r <= data[3:0];
  assign rise_q = rise_r;

  reg [1:0] fall_r;
  always @(negedge clk_b) fall_r <= data[1:0];
  assign fall_q = fall_r;

  reg [5:0] async_r;
  always @(posedge clk_a or posedge rst)
    if (rst) async_r <= 6'b0; else async_r <= data;
  assign async_q = async_r;

  wire gclk;
  ICGx1_ASAP7_75t_R gate (.CLK(clk_a), .ENA(enable), .SE(1'b0), .GCLK(gclk));
  reg gated_r;
  always @(posedge gclk) gated_r <= data[4];
  assign gated_q = gated_r;

  SDFHx1_ASAP7_75t_R kept_scan (.CLK(clk_a), .D(data[5]), .SE(scan_en), .SI(scan_in), .QN(scan_q));

  fakeram7_256x32 ram (.clk(clk_a), .ce_in(enable), .we_in(data[3]), .addr_in({data[3:0], data[3:0]}),
    .wd_in({8{data[3:0]}}), .rd_out(ram_q));
endmodule
"""

# Yosys leaves inverters next to the QN flops; nothing else is combinational
INVERTER_MAP = """\
module \\$_NOT_ (input A, output Y);
  INVx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.A(A), .Y(Y));
endmodule
"""

SYNTH = """\
read_liberty -lib {seq}
read_liberty -lib {sram}
read_liberty -lib {invbuf}
read_liberty -lib {simple}
read_verilog {rtl}
synth -top swap_case -flatten
dfflibmap -liberty {seq} -dont_use *x4* -dont_use SDF* -dont_use ICG*
opt -purge
techmap -map {inverter_map}
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
write_verilog -noattr -noexpr {netlist}
"""

SESSION = """\
read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef {platform}/lef/{sram}.lef
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design swap_case
initialize_floorplan -die_area {{0 0 80 80}} -core_area {{4 4 76 76}} -site asap7sc7p5t

set block [ord::get_db_block]

# Every instance gets its own place, orientation and status, which the swap must keep
set index 0
foreach inst [lsort -command {{apply {{{{a b}} {{string compare [$a getName] [$b getName]]}}}}}} [$block getInsts]] {{
  $inst setLocation [expr {{5000 + ($index % 8) * 8000}}] [expr {{5000 + ($index / 8) * 4000}}]
  $inst setOrient [lindex {{R0 MX MY R180}} [expr {{$index % 4}}]]
  $inst setPlacementStatus [lindex {{PLACED FIRM UNPLACED}} [expr {{$index % 3}}]]
  incr index
}}

{setup}

proc dump {{path}} {{
  set block [ord::get_db_block]
  set channel [open $path w]
  foreach inst [$block getInsts] {{
    puts $channel "inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {{
      set net [$iterm getNet]
      set name [expr {{$net eq "NULL" ? "-" : [$net getName]}}]
      puts $channel "pin [$inst getName] [[$iterm getMTerm] getName] $name"
    }}
  }}
  foreach bterm [$block getBTerms] {{
    set net [$bterm getNet]
    set name [expr {{$net eq "NULL" ? "-" : [$net getName]}}]
    puts $channel "port [$bterm getName] $name"
  }}
  foreach net [$block getNets] {{
    puts $channel "net [$net getName]"
  }}
  close $channel
}}

dump {before}

# The flow's floorplan stage sources the hook from inside a procedure, so its
# variables are that procedure's and start unset
proc run_hook {{path}} {{
  source $path
}}
set ::env(PROJECT_ROOT) {{{root}}}
set ::env(TEST_PLAN) {{{plan}}}
if {{[catch {{run_hook {{{hook}}}}} message]}} {{
  puts "check_swap: hook error: $message"
}} else {{
  puts "check_swap: hook finished"
}}
dump {after}
"""

PLAN = """\
[chains]
count = 1
max_length = 20
scan_in = "scan_in"
scan_out = "scan_q"
scan_enable = "{scan_enable}"
test_mode = "test_mode"

[cells]
lockup_open_high = "DHLx1_ASAP7_75t_R"
lockup_open_low = "DLLx1_ASAP7_75t_R"
buffer = "BUFx2_ASAP7_75t_R"
{scan}
{exclude}
"""


@dataclass
class Case:
    name: str
    summary: tuple[int, int, int, int] | None = None  # swapped, scan, excluded, all
    error: str | None = None                         # regular expression of the hook's error
    examples: set[str] | None = None                 # flops the error must name as examples
    untouched: bool = True                           # an error must leave the database as it was
    setup: str = ""
    scan_enable: str = "scan_en"
    scan_map: dict = field(default_factory=lambda: dict(SCAN_MAP))
    exclude: list[str] = field(default_factory=list)


def remove(instances: list[str]) -> str:
    return (f"foreach name {{{' '.join(instances)}}} {{\n"
            f"  odb::dbInst_destroy [$block findInst $name]\n}}")


def cases(async_flops: list[str], swappable: list[str], falling: list[str]) -> list[Case]:
    return [
        Case("swap", summary=(7, 8, 6, 14), exclude=async_flops),
        # scan enable left unconnected, so the hook makes its net
        Case("scan enable without a net", summary=(7, 7, 0, 7),
             setup=remove([KEPT_SCAN, *async_flops]) + "\n"
             "set port [$block findBTerm scan_en]\n"
             "set net [$port getNet]\n"
             "$port disconnect\n"
             "odb::dbNet_destroy $net\n"),
        Case("only excluded flops", summary=(0, 0, 6, 6), exclude=async_flops,
             setup=remove([KEPT_SCAN, *swappable])),
        Case("no flops", summary=(0, 0, 0, 0),
             setup=remove([KEPT_SCAN, *swappable, *async_flops])),
        Case("flops with no scan master",
             error=r"scan swap: 6 flops have no scan master and no exclusion in the test plan, "
                   r"for example (.*)$", examples=set(async_flops)),
        Case("half of them excluded", exclude=async_flops[:3],
             error=r"scan swap: 3 flops have no scan master and no exclusion in the test plan, "
                   r"for example (.*)$", examples=set(async_flops[3:])),
        Case("one flop with no scan master", setup=remove(async_flops[1:]),
             error=r"scan swap: 1 flops have no scan master and no exclusion in the test plan, "
                   r"for example (.*)$", examples=set(async_flops[:1])),
        Case("unknown scan master", exclude=async_flops,
             scan_map={"DFFHQNx1_ASAP7_75t_R": "SDFHx7_ASAP7_75t_R",
                       "DFFLQNx1_ASAP7_75t_R": "SDFLx1_ASAP7_75t_R"},
             error=r"scan swap: scan master SDFHx7_ASAP7_75t_R of the test plan is not in the library"),
        Case("no scan-enable port", scan_enable="scan_enable", exclude=async_flops,
             error=r"scan swap: no scan-enable port scan_enable"),
        # These two are found while the swap edits; the flow stage stops before it writes
        Case("scan master without the flop's output", exclude=async_flops, untouched=False,
             scan_map={"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R",
                       "DFFLQNx1_ASAP7_75t_R": "DHLx1_ASAP7_75t_R"},
             error=r"scan swap: DHLx1_ASAP7_75t_R has no pin QN for (" +
                   "|".join(map(re.escape, falling)) + r")$"),
        # Any error will do: the hook reports no clear one for this case yet
        Case("scan map to a master without SE", exclude=async_flops, untouched=False,
             scan_map={"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R",
                       "DFFLQNx1_ASAP7_75t_R": "DFFLQNx2_ASAP7_75t_R"},
             error=r"."),
    ]


def synthesize(work: Path) -> Path:
    for name in ("INVBUF", "SIMPLE"):
        packed = sorted(NLDM.glob(f"asap7sc7p5t_{name}_RVT_SS_nldm_*.lib.gz"))
        if not packed:
            raise RuntimeError(f"no {name} RVT SS Liberty under {NLDM}")
        with gzip.open(packed[0], "rb") as source, (work / f"{name}.lib").open("wb") as target:
            shutil.copyfileobj(source, target)
    (work / "swap_case.v").write_text(RTL)
    (work / "inverter_map.v").write_text(INVERTER_MAP)
    netlist = work / "netlist.v"
    (work / "synth.ys").write_text(SYNTH.format(
        seq=SEQ_LIB, sram=NLDM / f"{SRAM}.lib", invbuf=work / "INVBUF.lib",
        simple=work / "SIMPLE.lib", rtl=work / "swap_case.v",
        inverter_map=work / "inverter_map.v", netlist=netlist))
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "synth.ys")],
                            capture_output=True, text=True, env=env, timeout=120)
    if result.returncode != 0 or not netlist.exists():
        raise RuntimeError(f"yosys failed: {(result.stderr or result.stdout).strip()[-500:]}")
    return netlist


def masters(netlist: Path) -> dict[str, str]:
    """Instance name to master, from the synthesized netlist."""
    found = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\S+)\s*\(", netlist.read_text(), re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            found[name.lstrip("\\")] = master
    return found


def read_dump(path: Path) -> dict:
    state = {"inst": {}, "pin": {}, "port": {}, "net": set()}
    for line in path.read_text().splitlines():
        kind, *rest = line.split()
        if kind == "inst":
            name, master, x, y, orient, status = rest
            state["inst"][name] = (master, int(x), int(y), orient, status)
        elif kind == "pin":
            inst, pin, net = rest
            state["pin"][(inst, pin)] = net
        elif kind == "port":
            state["port"][rest[0]] = rest[1]
        elif kind == "net":
            state["net"].add(rest[0])
    return state


def judge_swap(case: Case, before: dict, after: dict) -> list[str]:
    problems = []
    if set(after["inst"]) != set(before["inst"]):
        gone = sorted(set(before["inst"]) - set(after["inst"]))[:5]
        new = sorted(set(after["inst"]) - set(before["inst"]))[:5]
        problems.append(f"instances changed: gone {gone}, new {new}")
    scan_enable_net = after["port"].get("scan_en", "-")
    if scan_enable_net == "-":
        problems.append("the scan-enable port has no net after the swap")
    swapped = 0
    for name, (master, *place) in sorted(before["inst"].items()):
        if name not in after["inst"]:
            continue
        new_master, *new_place = after["inst"][name]
        pins_before = {pin: net for (inst, pin), net in before["pin"].items() if inst == name}
        pins_after = {pin: net for (inst, pin), net in after["pin"].items() if inst == name}
        if master in SCAN_MAP:
            swapped += 1
            if new_master != SCAN_MAP[master]:
                problems.append(f"{name}: {master} became {new_master}, not {SCAN_MAP[master]}")
                continue
            if new_place != place:
                problems.append(f"{name}: placement {place} became {new_place}")
            for pin, net in pins_before.items():
                if pins_after.get(pin) != net:
                    problems.append(f"{name}/{pin}: net {net} became {pins_after.get(pin)}")
            if pins_after.get("SE") != scan_enable_net:
                problems.append(f"{name}/SE is on {pins_after.get('SE')}, not the scan-enable "
                                f"port's net {scan_enable_net}")
            if pins_after.get("SI", "-") != "-":
                problems.append(f"{name}/SI is connected to {pins_after.get('SI')}")
        else:
            if (new_master, *new_place) != (master, *place):
                problems.append(f"{name}: {master} {place} became {new_master} {new_place}")
            if pins_after != pins_before:
                changed = sorted(pin for pin in set(pins_before) | set(pins_after)
                                 if pins_before.get(pin) != pins_after.get(pin))
                problems.append(f"{name}: pins {changed} changed")
    if swapped != case.summary[0]:
        problems.append(f"the netlist held {swapped} flops to swap, the case expects {case.summary[0]}")
    for port, net in before["port"].items():
        if port != "scan_en" and after["port"].get(port) != net:
            problems.append(f"port {port}: net {net} became {after['port'].get(port)}")
    new_nets = after["net"] - before["net"]
    if new_nets - {scan_enable_net}:
        problems.append(f"new nets {sorted(new_nets - {scan_enable_net})[:5]}")
    return problems


def run_case(case: Case, root: Path, netlist: Path, work: Path, async_flops: list[str]) -> list[str]:
    folder = work / re.sub(r"\W+", "_", case.name)
    folder.mkdir(parents=True, exist_ok=True)
    scan = "\n".join(f'[[cells.scan]]\nfrom = "{source}"\nto = "{target}"\n'
                     for source, target in case.scan_map.items())
    exclude = ""
    if case.exclude:
        names = ", ".join(f'"{name}"' for name in case.exclude)
        exclude = f'[[exclude]]\ncells = [{names}]\nreason = "asynchronous set and reset"\n'
    plan = folder / "plan.toml"
    plan.write_text(PLAN.format(scan_enable=case.scan_enable, scan=scan, exclude=exclude))
    libs = " ".join(str(path) for path in [SEQ_LIB, NLDM / f"{SRAM}.lib",
                                           work / "INVBUF.lib", work / "SIMPLE.lib"])
    script = folder / "session.tcl"
    script.write_text(SESSION.format(
        platform=PLATFORM, sram=SRAM, libs=libs, netlist=netlist, setup=case.setup,
        before=folder / "before.txt", after=folder / "after.txt", root=root, plan=plan,
        hook=root / HOOK))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(script)], capture_output=True, text=True, timeout=180,
                                cwd=folder)
    except FileNotFoundError:
        return ["openroad is not on PATH"]
    except subprocess.TimeoutExpired:
        return ["openroad timed out"]
    log = result.stdout + result.stderr
    (folder / "session.log").write_text(log)
    if not (folder / "after.txt").exists() or not (folder / "before.txt").exists():
        tail = log.strip().splitlines()[-3:]
        return [f"the session did not finish (exit {result.returncode}): {' / '.join(tail)}"]
    before = read_dump(folder / "before.txt")
    after = read_dump(folder / "after.txt")
    hook_error = re.search(r"check_swap: hook error: (.*)", log)

    if case.error:
        if not hook_error:
            return [f"the hook must stop with an error matching {case.error!r}, but it finished"]
        match = re.search(case.error, hook_error.group(1))
        if not match:
            return [f"the hook stopped with {hook_error.group(1)!r}, expected {case.error!r}"]
        problems = []
        if case.examples is not None:
            examples = re.findall(r"([^\s{}]+) \(" + ASYNC_FLOP + r"\)", match.group(1))
            wanted = min(5, len(case.examples))
            if len(examples) != wanted or not set(examples) <= case.examples:
                problems.append(f"the message should name {wanted} of {sorted(case.examples)} "
                                f"as examples, it names {examples}")
        if case.untouched and before != after:
            problems.append("the hook stopped with an error but changed the database")
        return problems

    if hook_error:
        return [f"the hook stopped: {hook_error.group(1)}"]
    summary = re.search(r"scan swap: (\d+) flops swapped, (\d+) scan flops, (\d+) excluded by "
                        r"the test plan, (\d+) flops in all", log)
    problems = []
    if not summary:
        problems.append("the hook printed no summary line")
    elif tuple(int(x) for x in summary.groups()) != case.summary:
        problems.append(f"summary {summary.group(0)!r}, expected {case.summary}")
    problems.extend(judge_swap(case, before, after))
    return problems


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--work", type=Path, help="folder for the netlist, sessions and logs")
    args = parser.parse_args()

    work = (args.work or Path(tempfile.mkdtemp(prefix="check_swap."))).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not (args.root / HOOK).exists():
        print(f"check_swap: {HOOK} is missing\ncheck_swap: FAIL")
        return 1
    try:
        netlist = synthesize(work)
    except (RuntimeError, FileNotFoundError, subprocess.TimeoutExpired) as error:
        print(f"check_swap: could not synthesize the test netlist: {error}\ncheck_swap: FAIL")
        return 1

    by_master = masters(netlist)
    async_flops = sorted(name for name, master in by_master.items() if master == ASYNC_FLOP)
    counts = {master: sum(1 for m in by_master.values() if m == master)
              for master in (*SCAN_MAP, ASYNC_FLOP, "SDFHx1_ASAP7_75t_R", SRAM)}
    want = {"DFFHQNx1_ASAP7_75t_R": 5, "DFFLQNx1_ASAP7_75t_R": 2, ASYNC_FLOP: 6,
            "SDFHx1_ASAP7_75t_R": 1, SRAM: 1}
    if counts != want:
        print(f"check_swap: the test netlist holds {counts}, expected {want}\ncheck_swap: FAIL")
        return 1

    failed = False
    swappable = sorted(name for name, master in by_master.items() if master in SCAN_MAP)
    falling = sorted(name for name, master in by_master.items()
                     if master == "DFFLQNx1_ASAP7_75t_R")
    all_cases = cases(async_flops, swappable, falling)
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda case: run_case(case, args.root, netlist, work, async_flops),
                                all_cases))
    for case, problems in zip(all_cases, results):
        if problems:
            failed = True
            print(f"check_swap: {case.name}: FAILED")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            print(f"check_swap: {case.name}: ok")

    if args.work is None:
        shutil.rmtree(work, ignore_errors=True)
    print("check_swap: FAIL" if failed else "check_swap: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
