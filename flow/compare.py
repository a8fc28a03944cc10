#!/usr/bin/env python3
"""Picks the reference among the judged baseline runs and holds the tool run to the bars."""

from __future__ import annotations

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BASELINES = tuple(f"baseline{seed}" for seed in range(1, 9))
# The noise band needs this many complete baseline runs
NOISE_RUNS = 3
HOLD_BUFFER_CUT = 0.40
AREA_MARGIN = 0.02
CORNERS = ("SS", "FF")

# Functional figures judged against the rerun noise: name and sign (+1 where
# larger is better)
FUNCTIONAL = [
    ("func_setup_ss_ns", +1), ("func_setup_ff_ns", +1), ("func_hold_ss_ns", +1), ("func_hold_ff_ns", +1),
    ("func_setup_tns_ss_ns", +1), ("func_setup_tns_ff_ns", +1),
    ("func_hold_tns_ss_ns", +1), ("func_hold_tns_ff_ns", +1),
    ("func_setup_violating_ss", -1), ("func_setup_violating_ff", -1),
    ("func_hold_violating_ss", -1), ("func_hold_violating_ff", -1),
    ("drc_violations", -1), ("router_violations", -1),
    ("slew_violations_ss", -1), ("slew_violations_ff", -1),
    ("capacitance_violations_ss", -1), ("capacitance_violations_ff", -1),
]
FANOUT = [("fanout_violations_ss", -1), ("fanout_violations_ff", -1)]

# Counts that a baseline may not have above 0 where the reference has 0
COUNTED = ["func_setup_violating_ss", "func_setup_violating_ff", "func_hold_violating_ss", "func_hold_violating_ff",
           "drc_violations", "router_violations", "slew_violations_ss", "slew_violations_ff",
           "capacitance_violations_ss", "capacitance_violations_ff", "fanout_violations_ss", "fanout_violations_ff"]

# The tool run's hold bars of each corner, unmet whenever a hold endpoint fails there
HOLD_BARS = {corner: (f"func_hold_{corner}_ns", f"func_hold_tns_{corner}_ns", f"func_hold_violating_{corner}")
             for corner in ("ss", "ff")}

# Sign-off's figures behind the WNS and violation counts
SIGNOFF_FIGURES = {
    "func_setup_ss_ns": "setup_slack_func_SS_ns",
    "func_setup_ff_ns": "setup_slack_func_FF_ns",
    "func_hold_ss_ns": "hold_slack_func_SS_ns",
    "func_hold_ff_ns": "hold_slack_func_FF_ns",
    "drc_violations": "drc_violations",
    "router_violations": "router_violations",
}

# Check roles of sta.tsv slack rows, by side
SIDES = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}

# Sign-off leaves out the fanout item and notes this when no limit exists
NO_FANOUT_LIMIT = "neither Liberty nor the SDC limits fanout"
FANOUT_REASON = ("neither the Liberty nor the SDC sets a fanout limit, so sign-off's electrical check has no "
                 f"fanout item to count (its note reads \"{NO_FANOUT_LIMIT}\")")


class Unjudged(Exception):
    pass


def _figure(figures: dict, name: str, run: str) -> float:
    if name not in figures or figures[name] is None:
        raise Unjudged(f"{run}: sign-off gives no figure {name}")
    return float(figures[name])


def _endpoint_slacks(path: Path, run: str) -> dict[str, dict[str, float]]:
    """Worst slack of each endpoint, max side (setup) and min side (hold)."""
    if not path.exists():
        raise Unjudged(f"{run}: {path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unjudged(f"{run}: {path} does not close with its end line, so the timer did not finish it")

    worst: dict[str, dict[str, float]] = {side: {} for side in SIDES}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        try:
            _, side, role, at_port, value, endpoint, _ = fields
            slack = float(value)
        except ValueError:
            raise Unjudged(f"{run}: {path}:{number} is not a slack row: {line[:120]!r}") from None
        if side not in SIDES or role not in SIDES[side] or at_port not in ("0", "1") or not endpoint \
                or not math.isfinite(slack):
            raise Unjudged(f"{run}: {path}:{number} is not a slack row: {line[:120]!r}")
        # an endpoint reached in two path groups has a row in each
        worst[side][endpoint] = min(slack, worst[side].get(endpoint, slack))

    for side, slacks in worst.items():
        if not slacks:
            raise Unjudged(f"{run}: {path} has no {SIDES[side][0]} endpoint")
    return worst


def _timing_totals(signoff: Path, run: str) -> dict:
    found = {}
    for corner in CORNERS:
        worst = _endpoint_slacks(signoff / "timing" / "func" / corner / "sta.tsv", run)
        for side, check in (("max", "setup"), ("min", "hold")):
            missing = [slack for slack in worst[side].values() if slack < 0]
            found[f"func_{check}_tns_{corner.lower()}_ns"] = round(sum(missing, 0.0), 6)
            found[f"func_{check}_violating_{corner.lower()}"] = len(missing)
    return found


def _electrical(checks: dict, run: str) -> dict:
    section = checks.get("electrical")
    if not isinstance(section, dict) or not isinstance(section.get("items"), list):
        raise Unjudged(f"{run}: sign-off's report has no electrical check with items")
    items = {item.get("name"): str(item.get("text") or "") for item in section["items"] if isinstance(item, dict)}
    found = {}
    for kind in ("slew", "capacitance", "fanout"):
        for corner in CORNERS:
            name = f"{kind}/func/{corner}"
            if name not in items:
                if kind == "fanout" and NO_FANOUT_LIMIT in section.get("notes", []):
                    continue
                raise Unjudged(f"{run}: sign-off's electrical check has no item {name}")
            count = re.match(r"(\d+) pins over\b", items[name])
            if not count:
                raise Unjudged(f"{run}: sign-off's electrical item {name} gives no pin count: {items[name][:80]!r}")
            found[f"{kind}_violations_{corner.lower()}"] = int(count[1])
    return found


def _chain_lengths(results: Path, run: str) -> list[int]:
    # the reorder's report, where there is one, is the chains as routed
    chains = results / "scan_reorder" / "chains.json"
    if not chains.exists():
        chains = results / "scan_stitch" / "chains.json"
    stock = results / "stock_chains.txt"
    if chains.exists():
        return [int(chain["length"]) for chain in json.loads(chains.read_text())["chains"]]
    if stock.exists():
        lengths = []
        for line in stock.read_text().splitlines():
            fields = line.split(maxsplit=5)
            if len(fields) < 5 or not fields[4].isdigit():
                raise Unjudged(f"{run}: {stock} has a line that is not a chain: {line[:80]!r}")
            lengths.append(int(fields[4]))
        return lengths
    raise Unjudged(f"{run}: neither {chains} nor {stock} exists")


def read_run(judge: Path, results: Path, run: str) -> dict:
    """The figures of one judged run, from its summary, sign-off report and chains."""
    summary_file = judge / run / "summary.json"
    if not summary_file.exists():
        raise Unjudged(f"{run}: {summary_file} does not exist; run flow/judge.py first")
    summary = json.loads(summary_file.read_text())
    # A baseline whose repair stopped on an error gives no noise, so its
    # summary must say whether it did
    stops = summary.get("repair_stops")
    if run != "tool":
        if stops is None:
            raise Unjudged(f"{run}: {summary_file} gives no repair_stops, because the run was judged before "
                           f"flow/judge.py recorded them or a repair log is missing; judge {run} again")
        if not isinstance(stops, list) or not all(isinstance(line, str) for line in stops):
            raise Unjudged(f"{run}: repair_stops of {summary_file} is not a list of log lines")
    # The judge folder comes first, because the summary holds the path it was
    # judged under, which a build folder read elsewhere does not share
    report_file = judge / run / "signoff" / "report.json"
    if not report_file.exists() and summary.get("signoff_report"):
        report_file = Path(summary["signoff_report"])
    if not report_file.exists():
        raise Unjudged(f"{run}: the sign-off report {report_file} does not exist")
    report = json.loads(report_file.read_text())
    figures = report.get("figures") or {}
    checks = report.get("checks") or {}

    hold_file = judge / run / "hold_buffers.json"
    if summary.get("hold_buffers_exit") != 0 or not hold_file.exists():
        raise Unjudged(f"{run}: the hold-buffer count failed or is missing")
    hold = json.loads(hold_file.read_text())

    shift_items = {item["name"]: item["status"] for item in checks.get("slack", {}).get("items", [])
                   if item["name"].startswith(("hold/shift/", "output_hold/shift/"))}
    if not shift_items:
        raise Unjudged(f"{run}: sign-off's slack check has no shift-mode hold item")

    found = {
        "run": run,
        "verdict": report.get("verdict"),
        "shift_hold_ss_ns": _figure(figures, "hold_slack_shift_SS_ns", run),
        "shift_hold_ff_ns": _figure(figures, "hold_slack_shift_FF_ns", run),
        "shift_hold_items": shift_items,
        "hold_buffers": int(hold["total"]),
        # The hold repair's own total: the larger of its logs' sum and the
        # hold repair cells that the netlist gained after stitching (reports
        # of the current counter); an older report has the logs' sum alone
        "repair_hold_buffers": int(hold.get("repair_bound", hold["repair_total"])),
        "cell_area_um2": _figure(figures, "cell_area_um2", run),
        "placed_cells": int(_figure(figures, "placed_cells", run)),
        "utilisation_pct": _figure(figures, "utilisation_pct", run),
        "equiv": checks.get("equiv", {}).get("status", "not run"),
        "chains": _chain_lengths(results / run, run),
        "trace_exit": summary.get("trace_exit"),
        "shiftsim_exit": summary.get("shiftsim_exit"),
        "holdcheck_exit": summary.get("holdcheck_exit"),
        "checks": {name: check.get("status") for name, check in checks.items()},
        "repair_stops": stops,
    }
    for name, source in SIGNOFF_FIGURES.items():
        found[name] = _figure(figures, source, run)
    found.update(_timing_totals(report_file.parent, run))
    found.update(_electrical(checks, run))
    found["shift_hold_closed"] = (found["shift_hold_ss_ns"] >= 0 and found["shift_hold_ff_ns"] >= 0
                                  and all(status == "pass" for status in shift_items.values()))
    return found


def pick_reference(baselines: list[dict]) -> dict | None:
    """Fewest scan hold buffers among the runs that close shift hold with no repair stop; ties to the better
    setup WNS."""
    closed = [run for run in baselines if run["shift_hold_closed"] and not run["repair_stops"]]
    if not closed:
        return None
    return min(closed, key=lambda run: (run["hold_buffers"], -run["func_setup_ss_ns"]))


def fanout_judged(runs: list[dict]) -> tuple[list[tuple[str, int]], list[str]]:
    """The fanout figures that every run has a limit for, and those that no run has."""
    judged, unlimited = [], []
    for name, sign in FANOUT:
        limited = [run["run"] for run in runs if name in run]
        if len(limited) == len(runs):
            judged.append((name, sign))
        elif not limited:
            unlimited.append(name)
        else:
            others = [run["run"] for run in runs if name not in run]
            item = f"fanout/func/{name[-2:].upper()}"
            raise Unjudged(f"{', '.join(limited)} {'has' if len(limited) == 1 else 'have'} the electrical item "
                           f"{item} and {', '.join(others)} {'has' if len(others) == 1 else 'have'} none")
    return judged, unlimited


def no_noise(baselines: list[dict], reference: dict | None, judged: list[tuple[str, int]]) -> list[dict]:
    """Each baseline that gives no noise, with its repair stops and the counts that the reference closed."""
    counted = [name for name, _ in judged if name in COUNTED]
    found = []
    for run in baselines:
        reasons = list(run["repair_stops"])
        if reference is not None and run is not reference:
            reasons += [f"{name} is {run[name]:g} where the reference {reference['run']} has 0"
                        for name in counted if run[name] > 0 and reference[name] == 0]
        if reasons:
            found.append({"run": run["run"], "reasons": reasons})
    return found


def pick_band(baselines: list[dict], reference: dict | None, silent: list[dict]) -> list[dict]:
    """The reference and the first other baselines that give noise, three runs in all, in the order named."""
    silent_names = {entry["run"] for entry in silent}
    others = [run for run in baselines if run is not reference and run["run"] not in silent_names]
    taken = ([reference] if reference else []) + others
    names = {run["run"] for run in taken[:NOISE_RUNS]}
    return [run for run in baselines if run["run"] in names]


def noise_band(band: list[dict], judged: list[tuple[str, int]]) -> dict:
    return {name: max(run[name] for run in band) - min(run[name] for run in band)
            for name, _ in judged + [("cell_area_um2", -1), ("hold_buffers", -1)]}


def judge_tool(tool: dict, reference: dict, noise: dict, plan: dict,
               judged: list[tuple[str, int]]) -> list[tuple[str, bool, str]]:
    """Each bar of the specification, met or not, with the figures that decide it."""
    bars = []
    # holdcheck also fails a chained SI pin that has no hold check at all
    bars.append(("shift-mode hold, both corners",
                 tool["shift_hold_closed"] and tool["holdcheck_exit"] == 0,
                 f"{tool['shift_hold_ss_ns'] * 1000:.1f} ps slow, {tool['shift_hold_ff_ns'] * 1000:.1f} ps fast, "
                 f"holdcheck exit {tool['holdcheck_exit']}"))

    lengths = tool["chains"]
    count_ok = len(lengths) == plan["count"]
    balance_ok = bool(lengths) and max(lengths) - min(lengths) <= 1 and max(lengths) <= plan["max_length"]
    structure_ok = tool["trace_exit"] == 0 and tool["shiftsim_exit"] == 0
    bars.append(("chain integrity", count_ok and balance_ok and structure_ok,
                 f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} "
                 f"(plan {plan['count']}, at most {plan['max_length']}), trace exit {tool['trace_exit']}, "
                 f"shift simulation exit {tool['shiftsim_exit']}"))

    limit = (1 - HOLD_BUFFER_CUT) * reference["hold_buffers"]
    cut = 1 - tool["hold_buffers"] / reference["hold_buffers"] if reference["hold_buffers"] else 0.0
    bars.append(("hold buffers on scan paths", tool["hold_buffers"] <= limit,
                 f"{tool['hold_buffers']} against {reference['hold_buffers']} ({cut:.0%} fewer, "
                 f"at least {HOLD_BUFFER_CUT:.0%} needed)"))

    for name, sign in judged:
        worse = (reference[name] - tool[name]) * sign
        met = worse <= noise[name] + 1e-12
        detail = f"{tool[name]:g} against {reference[name]:g}, noise {noise[name]:g}"
        for corner, names in HOLD_BARS.items():
            failing = tool[f"func_hold_violating_{corner}"]
            if name in names and failing > 0:
                met = False
                detail += (f"; the tool run fails functional hold at {corner.upper()} ({failing} endpoints), "
                           f"so this bar is unmet whatever the noise")
        bars.append((name, met, detail))

    area_ratio = tool["cell_area_um2"] / reference["cell_area_um2"] - 1
    area_met = tool["cell_area_um2"] <= reference["cell_area_um2"] * (1 + AREA_MARGIN) + 1e-9
    bars.append(("cell area", area_met,
                 f"{tool['cell_area_um2']:.1f} um2 against {reference['cell_area_um2']:.1f} um2 "
                 f"({area_ratio:+.1%}, at most +{AREA_MARGIN:.0%})"))
    bars.append(("equivalence, scan enable and test mode at 0", tool["equiv"] == "pass", tool["equiv"]))
    return bars


def table(rows: list[list[str]]) -> str:
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    lines = ["| " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " |" for row in rows]
    lines.insert(1, "|" + "|".join("-" * (width + 2) for width in widths) + "|")
    return "\n".join(lines)


def render(runs: list[dict], reference: dict | None, noise: dict, bars: list | None, band: list[dict],
           silent: list[dict], shortfall: str, unlimited: list[str]) -> str:
    names = [run["run"] for run in runs]
    rows = [["Figure", *names, "Noise"]]

    def row(label, key, fmt, with_noise=True):
        rows.append([label, *(fmt(run[key]) for run in runs),
                     fmt(noise[key]) if with_noise and key in noise else ""])

    row("Shift hold, slow (ps)", "shift_hold_ss_ns", lambda v: f"{v * 1000:.1f}", False)
    row("Shift hold, fast (ps)", "shift_hold_ff_ns", lambda v: f"{v * 1000:.1f}", False)
    row("Hold buffers on scan paths", "hold_buffers", str)
    row("Hold buffers inserted by the repair", "repair_hold_buffers", str, False)
    row("Functional setup WNS, slow (ps)", "func_setup_ss_ns", lambda v: f"{v * 1000:.1f}")
    row("Functional setup WNS, fast (ps)", "func_setup_ff_ns", lambda v: f"{v * 1000:.1f}")
    row("Functional hold WNS, slow (ps)", "func_hold_ss_ns", lambda v: f"{v * 1000:.1f}")
    row("Functional hold WNS, fast (ps)", "func_hold_ff_ns", lambda v: f"{v * 1000:.1f}")
    for check in ("setup", "hold"):
        for corner, word in (("ss", "slow"), ("ff", "fast")):
            row(f"Functional {check} TNS, {word} (ns)", f"func_{check}_tns_{corner}_ns", lambda v: f"{v:.4f}")
    for check in ("setup", "hold"):
        for corner, word in (("ss", "slow"), ("ff", "fast")):
            row(f"Functional {check} violating endpoints, {word}", f"func_{check}_violating_{corner}", str)
    row("DRC violations", "drc_violations", lambda v: f"{v:g}")
    row("Router violations", "router_violations", lambda v: f"{v:g}")
    for kind in ("slew", "capacitance", "fanout"):
        for corner, word in (("ss", "slow"), ("ff", "fast")):
            name = f"{kind}_violations_{corner}"
            if name in unlimited:
                rows.append([f"Pins over the {kind} limit, {word}", *("no limit" for _ in runs), ""])
            else:
                row(f"Pins over the {kind} limit, {word}", name, str)
    row("Cell area (um2)", "cell_area_um2", lambda v: f"{v:.1f}")
    row("Placed cells", "placed_cells", str, False)
    rows.append(["Chains, lengths", *(f"{len(r['chains'])}, {min(r['chains'])} to {max(r['chains'])}"
                                      for r in runs), ""])
    row("Equivalence", "equiv", str, False)
    row("Sign-off verdict", "verdict", str, False)
    text = [table(rows), ""]
    if reference is None:
        text.append("No baseline run closes shift hold without a repair that stopped on an error, "
                    "so there is no reference run.")
    else:
        text.append(f"Reference run: {reference['run']} (fewest hold buffers on scan paths among the "
                    f"runs that close shift hold and whose repair did not stop on an error).")
    for entry in silent:
        text.append(f"{entry['run']} gives no noise:")
        text += [f"  {reason}" for reason in entry["reasons"]]
    text.append(f"Noise band: {', '.join(run['run'] for run in band) or 'no run'}.")
    if len(band) < NOISE_RUNS:
        text.append(f"The noise band comes from {len(band)} of the {NOISE_RUNS} baseline runs, "
                    f"so the functional bars are provisional: {shortfall}.")
    if unlimited:
        corners = " and ".join(name[-2:].upper() for name in unlimited)
        text.append(f"Fanout is not judged at the {corners} {'corners' if len(unlimited) > 1 else 'corner'}, "
                    f"because {FANOUT_REASON}.")
    if bars:
        text += ["", table([["Bar", "Met", "Figures"]]
                           + [[name, "yes" if met else "no", detail] for name, met, detail in bars]
                           + [[name, "not judged", "no fanout limit is set"] for name in unlimited])]
    return "\n".join(text) + "\n"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block")
    parser.add_argument("size", choices=["full", "reduced"])
    parser.add_argument("--build", type=Path, default=ROOT / "build",
                        help="folder that holds BLOCK_SIZE/judge and BLOCK_SIZE/results")
    parser.add_argument("--plan", type=Path, help="test plan (default: the block's plan of that size)")
    parser.add_argument("--out", type=Path, help="write the figures and bars as JSON here")
    parser.add_argument("--baselines", nargs="+", choices=BASELINES, default=list(BASELINES[:NOISE_RUNS]),
                        help="the baseline runs to judge against, in the order that fills the noise band "
                             "(default: the first three); with fewer than three that give noise the "
                             "result is provisional and the exit status is 1")
    args = parser.parse_args()

    if len(set(args.baselines)) != len(args.baselines):
        print("compare.py: a baseline is named twice in --baselines", file=sys.stderr)
        return 2

    work = args.build / f"{args.block}_{args.size}"
    judge = work / "judge"
    results = work / "results" / "asap7" / args.block
    plan_file = args.plan or ROOT / "tests" / "cases" / args.block / f"plan_{args.size}.toml"
    try:
        with plan_file.open("rb") as handle:
            plan = tomllib.load(handle)["chains"]
        baselines = [read_run(judge, results, run) for run in args.baselines]
        tool = read_run(judge, results, "tool") if (judge / "tool").exists() else None
        fanout, unlimited = fanout_judged(baselines + ([tool] if tool else []))
    except (Unjudged, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"compare.py: {error}", file=sys.stderr)
        return 2

    reference = pick_reference(baselines)
    judged = FUNCTIONAL + fanout
    silent = no_noise(baselines, reference, judged)
    band = pick_band(baselines, reference, silent)
    noise = noise_band(band, judged) if band else {}
    bars = judge_tool(tool, reference, noise, plan, judged) if tool and reference else None

    # Why the band is short
    shortfall = f"{len(baselines)} baseline{'s are' if len(baselines) > 1 else ' is'} named"
    if silent:
        shortfall += (f" and {', '.join(entry['run'] for entry in silent)} "
                      f"{'give' if len(silent) > 1 else 'gives'} no noise")

    runs = baselines + ([tool] if tool else [])
    print(render(runs, reference, noise, bars, band, silent, shortfall, unlimited), end="")
    if args.out:
        args.out.write_text(json.dumps({
            "runs": runs, "reference": reference["run"] if reference else None,
            "band": [run["run"] for run in band], "no_noise": silent, "noise": noise,
            "noise_runs": len(band),
            "bars": [{"bar": name, "met": met, "figures": detail} for name, met, detail in bars or []],
            "not_judged": [{"figure": name, "reason": FANOUT_REASON} for name in unlimited],
        }, indent=1) + "\n")
    if tool is None:
        print("compare.py: the tool run is not judged yet", file=sys.stderr)
        return 1
    if reference is None:
        return 1
    if len(band) < NOISE_RUNS:
        print(f"compare.py: provisional, {len(band)} of {NOISE_RUNS} baselines give noise ({shortfall})",
              file=sys.stderr)
        return 1
    return 0 if all(met for _, met, _ in bars) else 1


if __name__ == "__main__":
    sys.exit(main())
