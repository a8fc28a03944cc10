#!/usr/bin/env python3
"""The reduced block through the tool flow, with the chain checks on the routed result."""

from __future__ import annotations

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

import run

ROOT = Path(__file__).resolve().parent.parent
# hard placement blockages that each block's reduced floorplan holds
BLOCKAGES = {"fft": 1, "fft_r2": 1}


def step(name: str, command: list[str]) -> None:
    started = time.time()
    print(f"[ci_flow] {name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command, cwd=ROOT)
    took = time.time() - started
    if result.returncode != 0:
        print(f"[ci_flow] FAIL {name} (exit {result.returncode}, {took:.0f} s)", flush=True)
        sys.exit(1)
    print(f"[ci_flow] ok {name} ({took:.0f} s)", flush=True)


def scan_folder(results: Path) -> Path:
    """Where the chains are: the reorder's outputs when it ran, or else the stitch's."""
    reordered = results / "scan_reorder"
    return reordered if (reordered / "chains.json").exists() else results / "scan_stitch"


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


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", default="fft")
    parser.add_argument("--cores", type=int, default=8)
    args = parser.parse_args()

    block = args.block
    work = ROOT / "build" / f"{block}_reduced"
    results = work / "results" / "asap7" / block / "tool"
    plan = ROOT / "tests" / "cases" / block / "plan_reduced.toml"
    platform = Path("/opt/orfs/flow/platforms/asap7")
    liberty = [str(p) for p in sorted((platform / "lib" / "NLDM").glob("*_RVT_SS_*"))]
    liberty.append(str(platform / "lib" / "NLDM" / "fakeram7_256x32.lib"))

    # A block of a netlist drop needs its released run in this build folder
    dropped = bool(run.Flow(block, "reduced", args.cores).released_inputs("tool", {"STITCH": "basilisk"}))

    for test in ("smoke", "stalls", "resets", "workload"):
        step(f"bench {test}", ["bash", f"tests/cases/{block}/bench/run.sh", "reduced", test])
    step("tool flow", [sys.executable, "flow/run.py", block, "reduced", "tool",
                       "--cores", str(args.cores)])
    check_drop(results, dropped)
    scan = scan_folder(results)

    # The trace also holds the plan's fixed segments to their order, the
    # dont-touch cells to their connections before the stitch, and every hop's
    # route estimate to the reduced floorplan's one hard placement blockage
    liberty_args = [arg for lib in liberty for arg in ("--liberty", lib)]
    step("trace on the routed database",
         ["bin/basilisk", "trace", "--db", str(results / "6_final.odb"),
          "--scandef", str(scan / "chains.scandef"), "--chains", str(scan / "chains.json"),
          "--plan", str(plan), "--before", str(results / "3_3_place_gp.odb"),
          "--blockages", str(BLOCKAGES[block]),
          "--out", str(results / "trace.txt")] + liberty_args)
    step("shift simulation of the routed netlist",
         [sys.executable, "tests/shiftsim/run_shiftsim.py",
          "--netlist", str(results / "6_final.v"), "--chains", str(scan / "chains.json"),
          "--work", str(work / "shiftsim")])
    print("[ci_flow] all steps passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
