#!/usr/bin/env python3
"""Summarises a probe of the FEC block's repair after global routing.

Reads the probe's endpoints_before.txt (report_checks -format end of every
violating setup endpoint, in slack order, just before the stock
repair_timing) and the stage log with the resizer's repair_setup debug
messages, and prints where each group of endpoints ranks and how far the
repair's phases got through the ranked list. Usage: repair_order.py PROBE_DIR
"""

import re
import sys
from pathlib import Path


def group(pin: str) -> str:
    if "u_macro/" in pin:
        return "SRAM wd_in" if pin.split("/")[-1].startswith("wd_in") else "SRAM addr_in, ce_in, we_in"
    if "u_acs" in pin:
        return "ACS path metrics"
    return "others"


def main() -> int:
    probe = Path(sys.argv[1])
    for name in ("endpoints_before.txt", "make.log"):
        if not (probe / name).is_file():
            sys.exit(f"repair_order.py: {probe / name} does not exist")
    rows = [line.split() for line in (probe / "endpoints_before.txt").read_text().splitlines()
            if line.endswith("(VIOLATED)")]
    if not rows:
        sys.exit(f"repair_order.py: no violating endpoint in {probe / 'endpoints_before.txt'}")
    rank = {row[0]: index for index, row in enumerate(rows, 1)}
    groups: dict[str, list[tuple[int, float]]] = {}
    for index, row in enumerate(rows, 1):
        groups.setdefault(group(row[0]), []).append((index, float(row[-2])))
    print(f"violating setup endpoints before the repair: {len(rows)}")
    for name, members in sorted(groups.items()):
        ranks = sorted(index for index, _ in members)
        slacks = [slack for _, slack in members]
        print(f"  {name:28s} {len(members):5d}  first rank {ranks[0]:5d}  median rank "
              f"{ranks[len(ranks) // 2]:5d}  slack {min(slacks):.1f} to {max(slacks):.1f} ps")

    log = (probe / "make.log").read_text(errors="replace").splitlines()
    doing = re.compile(r"(\S+) Phase: Doing endpoint (\S+) \((\d+)/(\d+)\)")
    table = re.compile(r"^\s*(\d+)([*+]?)\s*\|")
    visits: list[tuple[str, int, str, int]] = []   # phase, index, endpoint, iteration
    iteration = 0
    for line in log:
        found = table.match(line)
        if found:
            iteration = int(found.group(1))
        found = doing.search(line)
        if found:
            visits.append((found.group(1), int(found.group(3)), found.group(2), iteration))
    if not visits:
        sys.exit("repair_order.py: the log has no 'Doing endpoint' message of the repair")
    for phase in dict.fromkeys(v[0] for v in visits):
        mine = [v for v in visits if v[0] == phase]
        print(f"phase {phase}: {len(mine)} endpoint visits, last index {mine[-1][1]}, "
              f"from iteration {mine[0][3]} to at least {mine[-1][3]}")
        for name in groups:
            seen = [v for v in mine if group(v[2]) == name]
            if seen:
                print(f"  {name}: {len(seen)} visited, first at index {seen[0][1]} "
                      f"(rank before the repair {rank.get(seen[0][2], '-')})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
