#!/usr/bin/env python3
"""The reduced block through the tool flow, with the chain checks on its result."""

from __future__ import annotations

import argparse
import json
import os
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import run

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")

# Hard placement blockages that each block's reduced floorplan holds. A block
# with none gets no blockage check, and one missing here stops the run.
BLOCKAGES = {"fft": 1, "fft_r2": 1, "fec": 0}

# The database and netlist that the checks read after each stage that a run
# may stop at. The clock-built netlist is written by the checks themselves.
CHECKPOINTS = {
    "stitch_resize": ("3_4_place_resized.odb", "3_4_stitched.v"),
    "cts": ("4_cts.odb", "4_cts.v"),
    "final": ("6_final.odb", "6_final.v"),
}
RESULT_NAMES = {"stitch_resize": "stitched", "cts": "clock-built", "final": "routed"}


def step(name: str, command: list[str], env: dict | None = None) -> None:
    started = time.time()
    print(f"[ci_flow] {name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command, cwd=ROOT, env=env)
    took = time.time() - started
    if result.returncode != 0:
        print(f"[ci_flow] FAIL {name} (exit {result.returncode}, {took:.0f} s)", flush=True)
        sys.exit(1)
    print(f"[ci_flow] ok {name} ({took:.0f} s)", flush=True)


def liberty(corner: str) -> list[str]:
    files = sorted(str(p) for p in (PLATFORM / "lib" / "NLDM").glob(f"*_RVT_{corner}_*"))
    return files + [str(PLATFORM / "lib" / "NLDM" / "fakeram7_256x32.lib")]


def scan_folder(results: Path, through: str) -> Path:
    """Where the chains are: the reorder's outputs once it has run, or else the stitch's."""
    reordered = results / "scan_reorder"
    if through != "stitch_resize" and (reordered / "chains.json").exists():
        return reordered
    return results / "scan_stitch"


def check_drop(results: Path, dropped: bool) -> None:
    """The stitch hook dropped exactly when the block's settings name a released chain plan."""
    report = results / "scan_stitch" / "drop.json"
    stage = json.loads((results / "scan_stitch" / "plan.json").read_text())["stage"]
    if dropped and (stage != "drop" or not report.exists()):
        print(f"[ci_flow] FAIL drop: the settings name a released chain plan, but the stitch hook "
              f"wrote a chain plan of stage {stage}", flush=True)
        sys.exit(1)
    if not dropped and (stage != "stitch" or report.exists()):
        print(f"[ci_flow] FAIL drop: no released chain plan is named, but the stitch hook wrote a "
              f"chain plan of stage {stage}", flush=True)
        sys.exit(1)
    if dropped:
        counts = json.loads(report.read_text())["counts"]
        figures = ", ".join(f"{key} {counts[key]}" for key in
                            ("in_place", "moved_on_chain", "moved_to_chain", "added", "removed", "renamed"))
        print(f"[ci_flow] ok drop: {figures}", flush=True)


def blockage_count(block: str) -> int:
    if block not in BLOCKAGES:
        print(f"[ci_flow] FAIL {block}: the number of hard placement blockages in its reduced "
              f"floorplan is not given in ci_flow.py", flush=True)
        sys.exit(1)
    return BLOCKAGES[block]


def has_dont_touch(plan: Path) -> bool:
    """The trace's connection check needs dont-touch cells, and stops when there are none."""
    return bool(tomllib.loads(plan.read_text()).get("dont_touch"))


def write_netlist(database: Path, netlist: Path) -> None:
    script = netlist.with_name(f"{netlist.stem}_netlist.tcl")
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    step(f"netlist of {database.name}",
         ["openroad", "-no_init", "-no_splash", "-exit", str(script)],
         dict(os.environ, TMPDIR="/tmp"))


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", default="fft")
    parser.add_argument("--cores", type=int, default=8)
    parser.add_argument("--through", choices=sorted(CHECKPOINTS), default="final",
                        help="last stage of the tool flow; the checks run on its result")
    args = parser.parse_args()

    block = args.block
    blockages = blockage_count(block)
    work = ROOT / "build" / f"{block}_reduced"
    results = work / "results" / "asap7" / block / "tool"
    plan = ROOT / "tests" / "cases" / block / "plan_reduced.toml"
    database, netlist = (results / name for name in CHECKPOINTS[args.through])

    # A block of a netlist drop needs its released run in this build folder
    dropped = bool(run.Flow(block, "reduced", args.cores).released_inputs("tool", {"STITCH": "basilisk"}))

    for test in ("smoke", "stalls", "resets", "workload"):
        step(f"bench {test}", ["bash", f"tests/cases/{block}/bench/run.sh", "reduced", test])
    step("tool flow", [sys.executable, "flow/run.py", block, "reduced", "tool",
                       "--cores", str(args.cores), "--through", args.through])
    check_drop(results, dropped)
    scan = scan_folder(results, args.through)
    if args.through == "cts":
        write_netlist(database, netlist)

    # The trace also holds the plan's fixed segments to their order, the
    # dont-touch cells to their connections before the stitch, and every hop's
    # route estimate to the reduced floorplan's hard placement blockages
    trace = ["bin/basilisk", "trace", "--db", str(database),
             "--scandef", str(scan / "chains.scandef"), "--chains", str(scan / "chains.json"),
             "--plan", str(plan), "--out", str(results / "trace.txt")]
    if has_dont_touch(plan):
        trace += ["--before", str(results / "3_3_place_gp.odb")]
    else:
        print(f"[ci_flow] {block}: the test plan holds no dont-touch cells, so no connection is "
              f"compared with the placed database", flush=True)
    if blockages:
        trace += ["--blockages", str(blockages)]
    else:
        print(f"[ci_flow] {block}: the reduced floorplan holds no hard placement blockage, "
              f"so no hop is checked against one", flush=True)
    trace += [arg for lib in liberty("SS") for arg in ("--liberty", lib)]
    step(f"trace on the {RESULT_NAMES[args.through]} database", trace)

    step(f"shift simulation of the {RESULT_NAMES[args.through]} netlist",
         [sys.executable, "tests/shiftsim/run_shiftsim.py",
          "--netlist", str(netlist), "--chains", str(scan / "chains.json"),
          "--work", str(work / "shiftsim")])

    # Shift hold on the routed block, with the flow's one extraction for both
    # corners; sign-off extracts each corner on its own outside CI
    if args.through == "final":
        spef = results / "6_final.spef"
        shift_sdc = ROOT / "tests" / "cases" / block / "constraints" / f"{block}_shift.sdc"
        hold = ["bin/basilisk", "holdcheck", "--db", str(database), "--sdc", str(shift_sdc),
                "--sdc-var", "BLOCK_SIZE=reduced", "--sdc-var", "clock_tree_built=1",
                "--chains", str(scan / "chains.json"),
                "--spef-slow", str(spef), "--spef-fast", str(spef),
                "--out", str(results / "holdcheck.txt")]
        hold += [arg for lib in liberty("SS") for arg in ("--liberty-slow", lib)]
        hold += [arg for lib in liberty("FF") for arg in ("--liberty-fast", lib)]
        step("shift hold on the routed database", hold,
             dict(os.environ, BLOCK_SIZE="reduced", PROJECT_ROOT=str(ROOT)))
    last = "" if args.through == "final" else f" through {args.through}"
    print(f"[ci_flow] {block}: all steps passed{last}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
