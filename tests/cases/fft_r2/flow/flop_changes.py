#!/usr/bin/env python3
"""Synthesizes both revisions of fft_engine and lists the flops that revision 2 renames, adds and removes."""

from __future__ import annotations

import argparse
import importlib.util
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[4]

# The stage runner, by path, since other folders hold a run.py as well
_spec = importlib.util.spec_from_file_location("flow_run", ROOT / "flow" / "run.py")
flow_run = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(flow_run)

REVISIONS = {
    "r1": ("fft", ROOT / "tests/cases/fft/flow/config.mk", ["tests/cases/fft/rtl", "tests/cases/fft/constraints",
                                                            "tests/cases/fft/flow"]),
    "r2": ("fft_r2", ROOT / "tests/cases/fft_r2/flow/config.mk", ["tests/cases/fft/rtl", "tests/cases/fft/constraints",
                                                                  "tests/cases/fft/flow", "tests/cases/fft_r2/rtl",
                                                                  "tests/cases/fft_r2/constraints",
                                                                  "tests/cases/fft_r2/flow/config.mk"]),
}
SIZES = {"full": {"LOG2N": 9}, "reduced": {"LOG2N": 4}}
DOC = ROOT / "tests/cases/fft_r2/doc/fft_r2_change.rst"
BEGIN = ".. flop changes begin"
END = ".. flop changes end"


# The change as the note states it. A flop of revision 1 that a rename rule
# matches must reappear under the new name; any other flop that goes or comes
# must match a removed or an added pattern. A rule or pattern that matches
# nothing is an error too, except where a size has no such flop (LANES = 1
# has no gather register).
#
# Yosys names the flops of an unpacked array (the pipeline points' position
# and lane counters) by chunks of its flattened bits, and the chunks differ
# between the revisions, so those flops are paired by their flat bit index.
# Each keeps its reset value, apart from the reorder point, whose counters
# start one step later in revision 2.
def intent(size: str) -> dict:
    log2n = SIZES[size]["LOG2N"]
    points = log2n + (log2n - 1) // 2 + 3
    return {
        "arrays": {"u_core.position": log2n, "u_core.lane": 1},
        "retimed_elements": {points - 1},
        "renames": [
            (r"u_adc_reset\.", "u_adc_agent.", {"full", "reduced"}),
            (r"u_host_reset\.", "u_host_agent.", {"full", "reduced"}),
            (r"(u_core\.g_gather\[\d+\])\.held\[", r"\1.lane_result[", {"full"}),
        ],
        "removed": [rf"u_core\.g_stage\[{log2n - 1}\]\.u_stage\.data_out\[\d+\]"],
        "added": [r"u_host_status\.(frame_event|reject_event)",
                  r"u_host_status\.(frames_delivered|writes_rejected|status)\[\d+\]"],
        "gates_removed": [rf"u_core\.g_stage\[{log2n - 1}\]\.u_stage\.u_gate\.u_icg"],
        "gates_added": [r"u_host_status\.u_gate\.u_icg"],
    }


def work_folder(size: str, revision: str) -> Path:
    return ROOT / "build" / "fft_r2_synth" / f"{revision}_{size}"


def netlist(size: str, revision: str) -> Path:
    nickname = REVISIONS[revision][0]
    return work_folder(size, revision) / "results" / "asap7" / nickname / "synth" / "1_2_yosys.v"


def stat_file(size: str, revision: str) -> Path:
    nickname = REVISIONS[revision][0]
    return work_folder(size, revision) / "reports" / "asap7" / nickname / "synth" / "synth_stat.txt"


def synth_key(size: str, revision: str) -> str:
    inputs = [ROOT / path for path in REVISIONS[revision][2]]
    return flow_run.stage_key(flow_run.DONT_USE, {"size": size}, inputs)


def up_to_date(size: str, revision: str) -> bool:
    stamp = netlist(size, revision).parent / ".flop_changes_key"
    return (netlist(size, revision).exists() and stamp.exists()
            and stamp.read_text().strip() == synth_key(size, revision))


def synthesize(size: str, revision: str, cores: int) -> None:
    """The synth stage of flow/run.py, with its settings, into a folder of its own."""
    nickname, config, _ = REVISIONS[revision]
    work = work_folder(size, revision)
    product = netlist(size, revision)
    stamp = product.parent / ".flop_changes_key"
    key = synth_key(size, revision)
    if up_to_date(size, revision):
        print(f"flop_changes: {revision} {size} is up to date ({key})", flush=True)
        return
    settings = {
        "DESIGN_CONFIG": str(config),
        "WORK_HOME": str(work),
        "FLOW_VARIANT": "synth",
        "DESIGN_NICKNAME": nickname,
        "BLOCK_SIZE": size,
        "PROJECT_ROOT": str(ROOT),
        "NUM_CORES": str(cores),
        "DONT_USE_CELLS": flow_run.DONT_USE,
    }
    command = ["make", "-f", str(flow_run.FLOW_HOME / "Makefile")]
    command += [f"{name}={value}" for name, value in settings.items()]
    command += [target for _, targets, _ in flow_run.START_STAGES[:1] for target in targets]
    env = dict(os.environ, TMPDIR="/tmp")
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        env.pop(name, None)
    print(f"flop_changes: synthesizing {revision} {size} in {work}", flush=True)
    result = subprocess.run(command, cwd=flow_run.FLOW_HOME, env=env)
    if result.returncode != 0 or not product.exists():
        sys.exit(f"flop_changes: synthesis of {revision} {size} failed (exit {result.returncode})")
    stamp.write_text(key + "\n")


CELL_LINE = re.compile(r"^\s*(\w+_ASAP7_75t_R)\s+(\\\S+|\S+)\s*\($")


def read_cells(path: Path, stat: Path) -> tuple[dict[str, str], set[str], int]:
    """Flop instances with their masters, clock-gate instances and the SRAM count."""
    if not path.exists():
        sys.exit(f"flop_changes: no netlist {path}; run the synth step first")
    flops, gates, srams = {}, set(), 0
    for line in path.read_text().splitlines():
        if re.match(r"^\s*fakeram7_256x32\s", line):
            srams += 1
            continue
        match = CELL_LINE.match(line)
        if not match:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master.startswith(("DFF", "SDF")):
            flops[name] = master
        elif master.startswith("ICG"):
            gates.add(name)
        elif master.startswith(("DHL", "DLL")):
            sys.exit(f"flop_changes: latch {name} ({master}) in {path}; the lists cover flops only")
    if not flops:
        sys.exit(f"flop_changes: no flops read from {path}")

    # Every sequential cell that synthesis counted must have been read
    counted = defaultdict(int)
    for line in stat.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and fields[2].startswith(("DFF", "SDF", "ICG", "fakeram")):
            counted[fields[2]] += int(fields[0])
    read = defaultdict(int)
    for master in flops.values():
        read[master] += 1
    read["ICGx1_ASAP7_75t_R"] += len(gates)
    read["fakeram7_256x32"] += srams
    if {k: v for k, v in read.items() if v} != dict(counted):
        sys.exit(f"flop_changes: {path} gives {dict(read)}, but {stat} counts {dict(counted)}")
    return flops, gates, srams


PLAIN_FLOP = "$_DFF_P_"


def split(name: str) -> tuple[str, str]:
    """Register bit and Yosys's cell-type suffix of an instance name."""
    base, _, suffix = name.partition("$")
    return base, "$" + suffix if suffix else ""


def array_bits(flops: dict[str, str], register: str, problems: list[str]) -> dict[str, int]:
    """Flat bit index of each flop of an array, from Yosys's reg[chunk][bit] or reg[bit]."""
    pattern = re.compile(re.escape(register) + r"\[(\d+)\](?:\[(\d+)\])?")
    found = {}
    for name in flops:
        match = pattern.fullmatch(split(name)[0])
        if match:
            found[name] = (int(match.group(1)), None if match.group(2) is None else int(match.group(2)))
    if not found:
        problems.append(f"no flop of {register}")
        return {}
    if len({bit is None for _, bit in found.values()}) != 1:
        problems.append(f"{register} is named with one index and with two")
        return {}
    if next(iter(found.values()))[1] is None:
        flat = {name: chunk for name, (chunk, _) in found.items()}
    else:
        width = max(bit for _, bit in found.values()) + 1
        flat = {name: chunk * width + bit for name, (chunk, bit) in found.items()}
    if len(set(flat.values())) != len(flat):
        problems.append(f"{register}: two flops have one flat index")
    return flat


def compare(size: str) -> dict:
    for revision in REVISIONS:
        if not up_to_date(size, revision):
            sys.exit(f"flop_changes: the {revision} {size} netlist is missing or older than its "
                     f"sources; run the synth step first")
    old_flops, old_gates, old_srams = read_cells(netlist(size, "r1"), stat_file(size, "r1"))
    new_flops, new_gates, new_srams = read_cells(netlist(size, "r2"), stat_file(size, "r2"))
    rules = intent(size)
    problems = []
    if old_srams != new_srams:
        problems.append(f"SRAM count changes from {old_srams} to {new_srams}")

    new_by_base = defaultdict(list)
    for name in new_flops:
        new_by_base[split(name)[0]].append(name)

    renamed, removed, matched, paired = [], [], set(), set()
    for register, width in rules["arrays"].items():
        old_bits = array_bits(old_flops, register, problems)
        new_bits = {index: name for name, index in array_bits(new_flops, register, problems).items()}
        if set(old_bits.values()) != set(new_bits):
            problems.append(f"{register} has other bits in revision 2: "
                            f"{sorted(set(old_bits.values()) ^ set(new_bits))}")
            continue
        for name, index in old_bits.items():
            new = new_bits[index]
            # Yosys may build a counter bit's reset and enable in logic ahead of a
            # plain flop in one revision and fold them into the flop in the other,
            # so a plain flop shows no reset value to compare
            types = {split(name)[1], split(new)[1]}
            if len(types) > 1 and PLAIN_FLOP not in types and index // width not in rules["retimed_elements"]:
                problems.append(f"{register} bit {index}: {name} pairs with {new}, "
                                f"whose reset or enable differs")
            paired.add(name)
            matched.add(new)
            if name != new:
                renamed.append((name, new))

    used = [0] * len(rules["renames"])
    for name in sorted(old_flops):
        if name in paired:
            continue
        if name in new_flops and name not in matched:
            matched.add(name)
            continue
        base, _ = split(name)
        target = base
        for index, (pattern, replacement, _sizes) in enumerate(rules["renames"]):
            if re.match(pattern, base):
                target = re.sub(pattern, replacement, base, count=1)
                used[index] += 1
                break
        candidates = [c for c in new_by_base.get(target, []) if c not in matched]
        if len(candidates) == 1:
            renamed.append((name, candidates[0]))
            matched.add(candidates[0])
        elif len(candidates) > 1:
            problems.append(f"{name} maps to several flops: {candidates}")
        elif target != base:
            problems.append(f"{name} should be renamed to {target}, which is not in revision 2")
        else:
            removed.append(name)
    added = sorted(name for name in new_flops if name not in matched)
    renamed.sort()

    for index, (pattern, replacement, sizes) in enumerate(rules["renames"]):
        if size in sizes and not used[index]:
            problems.append(f"the rename {pattern} -> {replacement} matches no flop")
    for label, names, patterns in (("removed", removed, rules["removed"]), ("added", added, rules["added"])):
        for name in names:
            if not any(re.fullmatch(pattern, split(name)[0]) for pattern in patterns):
                problems.append(f"{name} is {label} but the change does not say so")
        for pattern in patterns:
            if not any(re.fullmatch(pattern, split(name)[0]) for name in names):
                problems.append(f"no flop is {label} as {pattern}")
    for name, new in renamed:
        if old_flops[name] != new_flops[new]:
            problems.append(f"{name} changes master on renaming: {old_flops[name]} -> {new_flops[new]}")

    gates_removed = sorted(old_gates - new_gates)
    gates_added = sorted(new_gates - old_gates)
    for label, names, patterns in (("removed", gates_removed, rules["gates_removed"]),
                                   ("added", gates_added, rules["gates_added"])):
        unexplained = [n for n in names if not any(re.fullmatch(p, n) for p in patterns)]
        missing = [p for p in patterns if not any(re.fullmatch(p, n) for n in names)]
        if unexplained:
            problems.append(f"clock gates {label} that the change does not name: {unexplained}")
        if missing:
            problems.append(f"no clock gate is {label} as {missing}")

    if problems:
        for problem in problems:
            print(f"flop_changes: {size}: {problem}", file=sys.stderr)
        sys.exit(f"flop_changes: {size}: {len(problems)} differences that the change does not explain")

    def by_master(names, flops):
        counts = defaultdict(int)
        for name in names:
            counts[flops[name]] += 1
        return dict(sorted(counts.items()))

    return {
        "size": size,
        "flops": {"r1": len(old_flops), "r2": len(new_flops)},
        "array_renames": sum(1 for old, _ in renamed if old in paired),
        "reused_names": sorted(old for old, _ in renamed if old in new_flops),
        "kept": len(old_flops) - len(renamed) - len(removed),
        "renamed": renamed,
        "removed": removed,
        "added": added,
        "removed_masters": by_master(removed, old_flops),
        "added_masters": by_master(added, new_flops),
        "gates": {"r1": len(old_gates), "r2": len(new_gates), "removed": gates_removed, "added": gates_added},
        "srams": new_srams,
    }


def chain_impact(result: dict, chains: Path) -> tuple[str, list[dict]]:
    """Removed and renamed flops in each chain of a stitched revision 1, from its chain report."""
    report = json.loads(chains.read_text())
    old_flops, _, _ = read_cells(netlist(result["size"], "r1"), stat_file(result["size"], "r1"))
    removed = set(result["removed"])
    renamed = {old for old, _ in result["renamed"]}
    rows, seen = [], set()
    for chain in report["chains"]:
        cells = [element["instance"].replace("\\", "") for element in chain["elements"]
                 if element["kind"] == "cell"]
        seen.update(cells)
        rows.append({"chain": chain["name"], "classes": chain["classes"], "length": chain["length"],
                     "cells": len(cells), "removed": sum(c in removed for c in cells),
                     "renamed": sum(c in renamed for c in cells)})
    if seen != set(old_flops):
        sys.exit(f"flop_changes: {chains} does not chain the flops of revision 1: "
                 f"{len(seen - set(old_flops))} unknown, {len(set(old_flops) - seen)} missing")
    return report["netlist_digest"], rows


def ranges(indices: list[int]) -> str:
    """[31:0] or [7,5:3] for a set of bit indices, highest first."""
    parts, values = [], sorted(set(indices), reverse=True)
    start = previous = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous - 1:
            previous = value
            continue
        parts.append(f"{start}:{previous}" if start != previous else f"{start}")
        if value is not None:
            start = previous = value
    return "[" + ",".join(parts) + "]"


BIT = re.compile(r"^(.*)\[(\d+)\]$")


def grouped(names: list[str]) -> list[tuple[str, int]]:
    """Instance names folded by register and type suffix, with the bits as ranges."""
    groups = defaultdict(list)
    singles = []
    for name in names:
        base, suffix = split(name)
        match = BIT.match(base)
        if match:
            groups[(match.group(1), suffix)].append(int(match.group(2)))
        else:
            singles.append((name, 1))
    folded = [(f"{register}{ranges(bits)}{suffix}", len(bits)) for (register, suffix), bits in groups.items()]
    return sorted(folded + singles, key=lambda row: natural(row[0]))


def grouped_pairs(pairs: list[tuple[str, str]]) -> list[tuple[str, str, int]]:
    """Renames folded by register, type suffixes and the shift of the last index."""
    groups = defaultdict(list)
    singles = []
    for old, new in pairs:
        old_base, old_suffix = split(old)
        new_base, new_suffix = split(new)
        old_match, new_match = BIT.match(old_base), BIT.match(new_base)
        if old_match and new_match:
            shift = int(new_match.group(2)) - int(old_match.group(2))
            key = (old_match.group(1), old_suffix, new_match.group(1), new_suffix, shift)
            groups[key].append(int(old_match.group(2)))
        else:
            singles.append((old, new, 1))
    folded = [(f"{a}{ranges(bits)}{b}", f"{c}{ranges([bit + shift for bit in bits])}{d}", len(bits))
              for (a, b, c, d, shift), bits in groups.items()]
    return sorted(folded + singles, key=lambda row: natural(row[0]))


def natural(text: str) -> list:
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def table(header: list[str], rows: list[list[str]]) -> list[str]:
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def section(results: dict[str, dict], impact: tuple[str, list[dict]]) -> str:
    full, reduced = results["full"], results["reduced"]
    lines = [BEGIN,
             ".. Generated by tests/cases/fft_r2/flow/flop_changes.py. Run it again rather than",
             "   editing this section by hand.",
             "",
             "This section is generated by ``flow/flop_changes.py`` from the synthesized netlists",
             "of both revisions and from a chain report of revision 1.",
             ""]

    def figure(result, key):
        return f"{len(result[key]):,}"

    rows = [
        ["Flops", f"{full['flops']['r1']:,}", f"{full['flops']['r2']:,}",
         f"{reduced['flops']['r1']:,}", f"{reduced['flops']['r2']:,}"],
        ["Kept under the same name", f"{full['kept']:,}", "", f"{reduced['kept']:,}", ""],
        ["Renamed", "", figure(full, "renamed"), "", figure(reduced, "renamed")],
        ["Removed", figure(full, "removed"), "", figure(reduced, "removed"), ""],
        ["Added", "", figure(full, "added"), "", figure(reduced, "added")],
        ["Renamed in the position and lane arrays", "", f"{full['array_renames']:,}", "",
         f"{reduced['array_renames']:,}"],
        ["Names that revision 2 gives to another bit", "", figure(full, "reused_names"), "",
         figure(reduced, "reused_names")],
        ["Clock gates", str(full["gates"]["r1"]), str(full["gates"]["r2"]),
         str(reduced["gates"]["r1"]), str(reduced["gates"]["r2"])],
        ["SRAM macros", str(full["srams"]), str(full["srams"]), str(reduced["srams"]), str(reduced["srams"])],
    ]
    lines += table(["Count", "Full r1", "Full r2", "Reduced r1", "Reduced r2"], rows)
    lines += [""]

    masters = []
    for label, key in (("Removed", "removed_masters"), ("Added", "added_masters")):
        for size, result in (("full", full), ("reduced", reduced)):
            for master, count in result[key].items():
                masters.append([label, size, master, str(count)])
    lines += table(["Change", "Size", "Master", "Flops"], masters)
    lines += ["",
              "The lists below are exact for the full size. Each line stands for one instance per",
              "bit in its range, so ``data_out[31:0]$_DFF_P_`` names the 32 instances",
              "``data_out[0]$_DFF_P_`` to ``data_out[31]$_DFF_P_``.",
              "",
              "Renamed flops (full size)",
              "~~~~~~~~~~~~~~~~~~~~~~~~~",
              ""]
    lines += table(["Revision 1", "Revision 2", "Flops"],
                   [[f"``{a}``", f"``{b}``", str(n)] for a, b, n in grouped_pairs(full["renamed"])])
    for title, key in (("Removed flops (full size)", "removed"), ("Added flops (full size)", "added")):
        lines += ["", title, "~" * len(title), ""]
        lines += table(["Instance", "Flops"], [[f"``{name}``", str(n)] for name, n in grouped(full[key])])
    lines += ["", "Clock gates (full size)", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
    gate_rows = [["removed", f"``{name}``"] for name in full["gates"]["removed"]]
    gate_rows += [["added", f"``{name}``"] for name in full["gates"]["added"]]
    lines += table(["Change", "Instance"], gate_rows)

    lines += ["", "Chains of the first revision (full size)", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", "",
              "Cells of each chain of the first revision's full-size tool run (chain report of",
              f"netlist digest ``{impact[0][:16]}``) that revision 2 removes or renames. Chains",
              "not listed keep every cell under its name.", ""]
    touched = [row for row in impact[1] if row["removed"] or row["renamed"]]
    lines += table(["Chain", "Classes", "Length", "Removed", "Renamed", "Left"],
                   [[row["chain"], " ".join(row["classes"]), str(row["length"]), str(row["removed"]),
                     str(row["renamed"]), str(row["length"] - row["removed"])] for row in touched])
    lines += ["", END]
    return "\n".join(lines)


def write_doc(text: str) -> None:
    page = DOC.read_text()
    if page.count(BEGIN) != 1 or page.count(END) != 1:
        sys.exit(f"flop_changes: {DOC} needs exactly one '{BEGIN}' and one '{END}' line")
    head, rest = page.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    DOC.write_text(head + text + tail)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["synth", "compare", "all"])
    parser.add_argument("--sizes", nargs="+", choices=["full", "reduced"], default=["full", "reduced"])
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--no-doc", action="store_true", help="check and print, leave the page alone")
    parser.add_argument("--chains", type=Path,
                        help="chain report (chains.json) of a full-size revision 1 run, for the page")
    args = parser.parse_args()

    if args.step in ("synth", "all"):
        for size in args.sizes:
            for revision in REVISIONS:
                synthesize(size, revision, args.cores)
    if args.step in ("compare", "all"):
        results = {size: compare(size) for size in args.sizes}
        for size, result in results.items():
            print(f"flop_changes: {size}: {result['flops']['r1']} -> {result['flops']['r2']} flops, "
                  f"{len(result['renamed'])} renamed, {len(result['removed'])} removed, "
                  f"{len(result['added'])} added")
            listing = ROOT / "build" / "fft_r2_synth" / f"flop_changes_{size}.json"
            listing.write_text(json.dumps(result, indent=1) + "\n")
        if not args.no_doc:
            if set(results) != {"full", "reduced"} or args.chains is None:
                sys.exit("flop_changes: the page needs both sizes and --chains")
            write_doc(section(results, chain_impact(results["full"], args.chains)))
            print(f"flop_changes: wrote the lists into {DOC.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
