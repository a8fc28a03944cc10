#!/usr/bin/env python3
"""Judges a finished flow run of a test block on the bars, in fresh processes."""

from __future__ import annotations

import argparse
import hashlib
import importlib.util
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")


def liberty(corner: str) -> list[str]:
    files = sorted(str(p) for p in (PLATFORM / "lib" / "NLDM").glob(f"*_RVT_{corner}_*"))
    return files + [str(PLATFORM / "lib" / "NLDM" / "fakeram7_256x32.lib")]


def scan_folder(results: Path) -> Path:
    """Where the chains are: the reorder's outputs when it ran, or else the stitch's."""
    reordered = results / "scan_reorder"
    return reordered if (reordered / "chains.json").exists() else results / "scan_stitch"


# A judge run is redone only when what it reads changes: the run's layout,
# netlists, chains and repair logs, the checks' own files and the tools
JUDGE_FILES = ["flow/judge.py", "signoff", "basilisk", "bin", "tests/shiftsim"]
TOOL_VERSIONS = [["signoff", "--version"], ["openroad", "-version"]]


def judge_key(block: str, size: str, run: str, inputs: list[Path]) -> str:
    hasher = hashlib.sha256(f"{block} {size} {run}".encode())
    files = []
    for path in inputs + [ROOT / name for name in JUDGE_FILES] + [ROOT / "tests" / "cases" / block]:
        if path.is_dir():
            files += sorted(p for p in path.rglob("*") if p.is_file() and "__pycache__" not in p.parts)
        elif path.exists():
            files.append(path)
        else:
            hasher.update(f"missing {path}".encode())
    for file in files:
        hasher.update(str(file.relative_to(ROOT) if file.is_relative_to(ROOT) else file).encode())
        with file.open("rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(chunk)
    for command in TOOL_VERSIONS:
        result = subprocess.run(command, capture_output=True, text=True)
        hasher.update(f"{command} {result.returncode} {result.stdout} {result.stderr}".encode())
    return hasher.hexdigest()[:16]


def repair_stops(logs: list[Path]) -> list[str]:
    """Lines with which the resizer's repair stopped: errors, and hold endpoints that the last repair
    gave up (RSZ-0064 after global routing)."""
    found = []
    for log in logs:
        last = log.name == "5_1_grt.log"
        with log.open(errors="replace") as handle:
            found += [f"{log.name}: {line.strip()}" for line in handle
                      if line.startswith("[ERROR") or (last and "RSZ-0064" in line)]
    return found


def unkeyed(report: Path, work: Path, block: str, run: str) -> list[str]:
    """What keeps a judged run from its key: no sign-off report, a check that did not run to a verdict,
    or a file, section or figure that the comparison cannot read."""
    if not report.exists():
        return [f"sign-off wrote no report {report}"]
    missing = []
    checks = json.loads(report.read_text()).get("checks") or {}
    for name, check in checks.items():
        status = check.get("status") if isinstance(check, dict) else None
        if status not in ("pass", "fail", "open", "n/a"):
            missing.append(f"sign-off's {name} check has the status {status}")

    # The comparison's own reading, from the compare.py beside this file
    spec = importlib.util.spec_from_file_location("compare", Path(__file__).with_name("compare.py"))
    compare = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(compare)
    try:
        compare.read_run(work / "judge", work / "results" / "asap7" / block, run)
    except (compare.Unjudged, OSError, KeyError, TypeError, ValueError, AttributeError) as error:
        detail = str(error) if isinstance(error, compare.Unjudged) else repr(error)
        missing.append(f"compare.py cannot read the run: {detail}")
    return missing


def step(name: str, command: list[str], log: Path, env: dict | None = None) -> int:
    started = time.time()
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=env)
    print(f"[judge] {name}: exit {result.returncode} in {time.time() - started:.0f} s, log {log}",
          flush=True)
    return result.returncode


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block")
    parser.add_argument("size", choices=["full", "reduced"])
    parser.add_argument("run", help="baseline1 to baseline8 or tool")
    parser.add_argument("--cores", type=int, default=8)
    parser.add_argument("--skip-signoff", action="store_true",
                        help="reuse the sign-off folder of an earlier judge run")
    parser.add_argument("--force", action="store_true",
                        help="judge again even when nothing that the judge reads has changed")
    args = parser.parse_args()

    import os
    tool = args.run == "tool"
    stitch = "basilisk" if tool else "stock"
    work = ROOT / "build" / f"{args.block}_{args.size}"
    results = work / "results" / "asap7" / args.block / args.run
    logs = work / "logs" / "asap7" / args.block / args.run
    out = work / "judge" / args.run
    out.mkdir(parents=True, exist_ok=True)
    plan = ROOT / "tests" / "cases" / args.block / f"plan_{args.size}.toml"
    shift_sdc = ROOT / "tests" / "cases" / args.block / "constraints" / f"{args.block}_shift.sdc"
    env = dict(os.environ, BLOCK_SIZE=args.size, PROJECT_ROOT=str(ROOT))
    summary: dict = {"block": args.block, "size": args.size, "run": args.run}
    scan = scan_folder(results)
    if tool:
        summary["chains"] = str(scan)
    if not (results / "6_final.odb").exists():
        sys.exit(f"judge.py: {results / '6_final.odb'} does not exist")

    # Nothing changed since the last complete judge run
    repair_logs = [p for p in (logs / "4_1_cts.log", logs / "5_1_grt.log") if p.exists()]
    inputs = [results / name for name in ("6_final.odb", "6_final.gds", "6_final.v", "3_4_stitched.v")]
    inputs += [work / "results" / "asap7" / args.block / "start" / "1_2_yosys.v", scan] + repair_logs
    inputs += [Path(name) for corner in ("TT", "SS", "FF") for name in liberty(corner)]
    key = judge_key(args.block, args.size, args.run, inputs)
    stamp = out / "judge_key"
    if not args.force and not args.skip_signoff and stamp.exists() and stamp.read_text().strip() == key \
            and (out / "summary.json").exists():
        print(f"[judge] {args.block} {args.size} {args.run} is up to date ({key}), "
              f"summary {out / 'summary.json'}", flush=True)
        return 0
    stamp.unlink(missing_ok=True)

    # Sign-off in a fresh process, its own folder
    signoff_out = out / "signoff"
    if not args.skip_signoff:
        step("signoff", ["signoff", "run", f"signoff/{args.block}.toml", "-D", f"size={args.size}",
                         "-D", f"run={args.run}", "-D", f"stitch={stitch}", "-j", str(args.cores),
                         "--out", str(signoff_out),
                         "--only", "timing,placement,routing,drc,equiv,crossings"],
             out / "signoff.log")
    report = signoff_out / "report.json"
    summary["signoff_report"] = str(report)
    if report.exists():
        data = json.loads(report.read_text())
        summary["signoff_verdict"] = data.get("verdict")
        summary["signoff_figures"] = data.get("figures")

    # Hold buffers on scan paths
    count = ["bin/basilisk", "count-hold-buffers", "--netlist", str(results / "6_final.v"),
             "--since", str(results / "3_4_stitched.v"), "--out", str(out / "hold_buffers.json")]
    count += [arg for lib in liberty("TT") for arg in ("--liberty", lib)]
    count += [arg for log in repair_logs for arg in ("--repair-log", str(log))]
    if tool:
        count += ["--chains", str(scan / "chains.json")]
    else:
        count += ["--scan-out", "scan_out*"]
    summary["hold_buffers_exit"] = step("count-hold-buffers", count, out / "hold_buffers.log", env)
    if (out / "hold_buffers.json").exists():
        summary["hold_buffers"] = json.loads((out / "hold_buffers.json").read_text()).get("total")

    # Chains
    if tool:
        trace = ["bin/basilisk", "trace", "--db", str(results / "6_final.odb"),
                 "--scandef", str(scan / "chains.scandef"), "--chains", str(scan / "chains.json"),
                 "--plan", str(plan), "--out", str(out / "trace.txt")]
        trace += [arg for lib in liberty("TT") for arg in ("--liberty", lib)]
        summary["trace_exit"] = step("trace", trace, out / "trace.log", env)
        summary["shiftsim_exit"] = step(
            "shift simulation",
            [sys.executable, "tests/shiftsim/run_shiftsim.py", "--netlist", str(results / "6_final.v"),
             "--chains", str(scan / "chains.json"), "--work", str(out / "shiftsim")],
            out / "shiftsim.log", env)

    # Open shift hold paths, on sign-off's own parasitics
    spef = {corner: next(iter(sorted(signoff_out.glob(f"parasitics/*{corner}*.spef"))), None)
            for corner in ("SS", "FF")}
    hold = ["bin/basilisk", "holdcheck", "--db", str(results / "6_final.odb"), "--sdc", str(shift_sdc),
            "--sdc-var", f"BLOCK_SIZE={args.size}", "--sdc-var", "clock_tree_built=1",
            "--out", str(out / "holdcheck.txt")]
    hold += [arg for lib in liberty("SS") for arg in ("--liberty-slow", lib)]
    hold += [arg for lib in liberty("FF") for arg in ("--liberty-fast", lib)]
    if spef["SS"] and spef["FF"]:
        hold += ["--spef-slow", str(spef["SS"]), "--spef-fast", str(spef["FF"])]
    hold += ["--chains", str(scan / "chains.json")] if tool else ["--scan-out", "scan_out*"]
    summary["holdcheck_exit"] = step("holdcheck", hold, out / "holdcheck.log", env)
    summary["holdcheck_parasitics"] = {k: str(v) if v else None for k, v in spef.items()}

    # Repair log lines that keep a baseline out of the noise band
    summary["repair_stops"] = repair_stops(repair_logs) if len(repair_logs) == 2 else None

    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(json.dumps({k: v for k, v in summary.items() if k != "signoff_figures"}, indent=1))

    # A run keyed with a check that could not run would never be judged again
    missing = unkeyed(report, work, args.block, args.run)
    if missing:
        print(f"judge.py: {args.run} is not keyed, because", file=sys.stderr)
        for reason in missing:
            print(f"  {reason}", file=sys.stderr)
        return 1
    if not args.skip_signoff:
        stamp.write_text(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
