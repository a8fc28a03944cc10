#!/usr/bin/python3
"""Draws planted faults into tests/faults/table.tsv."""

from __future__ import annotations

import argparse
import ast
import random
import sys
from pathlib import Path

from mutate import OPERATORS, Row, builds, read_table, replace_line, sites, write_table

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).resolve().parent / "table.tsv"
SEED = 7411

PYTEST = "/usr/bin/python3 -m pytest -q"

# group: files, live rows wanted, and the check that must catch a fault in each file
GROUPS = {
    "engine": (2, {
        "basilisk/lockup.py": f"{PYTEST} tests/test_lockup_*.py",
        "basilisk/partition.py": f"{PYTEST} tests/test_partition_*.py",
        "basilisk/extract.py": f"{PYTEST} tests/test_extract_*.py",
        "basilisk/outputs.py": f"{PYTEST} tests/test_outputs_*.py",
    }),
    "library": (1, {
        "tcl/basilisk.tcl": f"{PYTEST} tests/test_changes_*.py",
    }),
    "constraints": (2, {
        "tests/cases/fft/constraints/fft.sdc": "/usr/bin/python3 tests/faults/check_sdc.py",
    }),
    "flow": (1, {
        "tcl/hooks/scan_swap.tcl": "/usr/bin/python3 tests/faults/check_swap.py",
    }),
    "trace": (2, {
        "basilisk/trace.py": f"{PYTEST} tests/test_trace_fixed_segments.py",
        "basilisk/connections.py": f"{PYTEST} tests/test_trace_dont_touch.py",
        "basilisk/blockages.py": f"{PYTEST} tests/test_trace_blockages.py",
    }),
    "compare": (2, {
        "flow/compare.py": f"{PYTEST} tests/test_flow_compare.py tests/test_flow_compare_functional.py",
    }),
    # test_drop_command.py is left out because it takes over a minute and a half
    "drop": (2, {
        "basilisk/drop.py": f"{PYTEST} tests/test_drop_balance.py tests/test_drop_match.py "
                            f"tests/test_drop_report.py tests/test_drop_support.py "
                            f"tests/test_drop_examples.py",
    }),
    "fec-constraints": (2, {
        f"tests/cases/fec/constraints/{name}": "/usr/bin/python3 tests/faults/check_fec_sdc.py"
        for name in ("fec.sdc", "fec_func.sdc", "fec_shift.sdc", "fec_func_scope.tcl",
                     "fec_shift_scope.tcl", "periods_full.tcl", "periods_reduced.tcl")
    }),
    "partition": (2, {
        "basilisk/partition.py": f"{PYTEST} tests/test_partition_*.py tests/test_stitch_build.py",
    }),
    # The black-box files run in one xdist worker (-n 1), where the session builds only the
    # cases that their own tests ask for
    "scan-wire": (2, {
        "basilisk/order.py": f"{PYTEST} tests/test_stitch_build.py && "
                             f"{PYTEST} -n 1 tests/blackbox/test_scan_wire.py",
        "basilisk/stitch.py": f"{PYTEST} tests/test_stitch_build.py && "
                              f"{PYTEST} -n 1 tests/blackbox/test_scan_wire.py",
    }),
    "blockage-table": (2, {
        "basilisk/blockages.py": f"{PYTEST} tests/test_trace_blockages.py && "
                                 f"{PYTEST} -n 1 tests/blackbox/test_trace_blockage_report.py",
        "basilisk/trace.py": f"{PYTEST} tests/test_trace_blockages.py && "
                             f"{PYTEST} -n 1 tests/blackbox/test_trace_blockage_report.py",
    }),
    "ci-flow": (2, {
        "flow/ci_flow.py": f"{PYTEST} tests/test_flow_ci_blocks.py tests/test_flow_ci_drop_check.py",
    }),
    "rounds": (1, {
        "basilisk/reorder.py": f"{PYTEST} tests/test_reorder_rounds.py tests/test_reorder_isolation.py",
    }),
    "search": (1, {
        "basilisk/order.py": f"{PYTEST} tests/test_order_*.py",
    }),
}

# Files of which a group draws only from some top-level functions and tables
SCOPES = {
    "trace": {"basilisk/trace.py": ("check_fixed_segments",)},
    "compare": {"flow/compare.py": ("FUNCTIONAL", "FANOUT", "SIGNOFF_FIGURES", "_endpoint_slacks",
                                    "_timing_totals", "_electrical", "read_run", "fanout_judged",
                                    "noise_band", "judge_tool")},
    "partition": {"basilisk/partition.py": ("_class_key", "_join_blocks", "class_order")},
    "scan-wire": {"basilisk/order.py": ("element_centre", "scan_wire"),
                  "basilisk/stitch.py": ("StitchSummary",)},
    "blockage-table": {"basilisk/blockages.py": ("SpanningHop", "check_hops", "spanning_table"),
                       "basilisk/trace.py": ("check_blockages",)},
    "ci-flow": {"flow/ci_flow.py": ("BLOCKAGES", "CHECKPOINTS", "RESULT_NAMES", "scan_folder",
                                    "check_drop", "blockage_count", "has_dont_touch")},
    "rounds": {"basilisk/reorder.py": ("changeable", "first_counts", "timer_buffers", "isolated_pairs",
                                       "isolation_count", "short_rate", "tail_bound", "Round")},
    "search": {"basilisk/order.py": ("OR_OPT_SEGMENTS", "ChainPath")},
}


def scope_lines(group: str, path: str, text: str) -> set[int] | None:
    names = SCOPES.get(group, {}).get(path)
    if names is None:
        return None
    lines = set()
    found = set()
    for node in ast.parse(text).body:
        if isinstance(node, (ast.FunctionDef, ast.ClassDef)):
            defined = {node.name}
        elif isinstance(node, (ast.Assign, ast.AnnAssign)):
            targets = node.targets if isinstance(node, ast.Assign) else [node.target]
            defined = {target.id for target in targets if isinstance(target, ast.Name)}
        else:
            continue
        if defined & set(names):
            found |= defined & set(names)
            lines.update(range(node.lineno, node.end_lineno + 1))

    # a renamed function must not silently shrink the targets
    missing = sorted(set(names) - found)
    if missing:
        raise SystemExit(f"draw.py: {path} defines no {', '.join(missing)} (group {group})")
    return lines


def draw_row(group: str, rows: list[Row], root: Path, seed: int) -> Row:
    _, files = GROUPS[group]
    taken = {(row.file, row.line) for row in rows}
    texts = {path: (root / path).read_text() for path in files}
    by_line: dict[tuple[str, int], list] = {}
    for path, text in texts.items():
        scope = scope_lines(group, path, text)
        for site in sites(path, text):
            key = (path, site.line)
            if key not in taken and (scope is None or site.line in scope):
                by_line.setdefault(key, []).append(site)
    if not by_line:
        raise SystemExit(f"draw.py: no candidate line left in group {group}")

    # the row's own generator, so that adding rows never changes earlier ones
    rng = random.Random(f"{seed}/{group}/{len(rows)}")
    lines = sorted(by_line)
    while lines:
        path, number = lines.pop(rng.randrange(len(lines)))
        candidates = by_line[(path, number)]
        operators = sorted({site.operator for site in candidates}, key=OPERATORS.index)
        while operators:
            operator = operators.pop(rng.randrange(len(operators)))
            choices = [site for site in candidates if site.operator == operator]
            rng.shuffle(choices)
            for site in choices:
                text = texts[path]
                if builds(path, replace_line(text, number, site.mutated)):
                    original = text.split("\n")[number - 1]
                    return Row(id=f"F{len(rows) + 1:02d}", group=group, file=path, line=number,
                               operator=operator, original=original, mutated=site.mutated,
                               check=files[path], status="drawn")
    raise SystemExit(f"draw.py: every candidate of group {group} fails to build")


def top_up(rows: list[Row], root: Path, seed: int) -> list[Row]:
    added = []
    for group, (quota, _) in GROUPS.items():
        while sum(1 for row in rows if row.group == group and row.live) < quota:
            row = draw_row(group, rows, root, seed)
            rows.append(row)
            added.append(row)
    return added


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--add", action="store_true",
                        help="keep the table and draw successors for rows that are no longer live")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    if args.add:
        rows = read_table(args.table)
    elif args.table.exists():
        print(f"draw.py: {args.table} exists; rows are only ever added (--add)", file=sys.stderr)
        return 2
    else:
        rows = []

    added = top_up(rows, args.root, args.seed)
    write_table(args.table, rows)
    for row in added:
        print(f"{row.id} {row.group:12} {row.file}:{row.line} {row.operator}")
    if not added:
        print("draw.py: every group has its live rows, nothing drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
