#!/usr/bin/env python3
"""Prints the parts of a test plan that the flow hooks need, as Tcl."""

import sys
import tomllib


def tcl_quote(text: str) -> str:
    depth = 0
    for char in text:
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth < 0:
            break
    if depth != 0 or "\\" in text:
        sys.exit(f"plan_tcl.py: {text!r} has unbalanced braces or a backslash")
    return "{" + text + "}"


def main() -> int:
    with open(sys.argv[1], "rb") as handle:
        plan = tomllib.load(handle)
    chains = plan["chains"]
    print(f"set plan_chain_count {int(chains['count'])}")
    print(f"set plan_max_length {int(chains['max_length'])}")
    for key in ("scan_in", "scan_out", "scan_enable", "test_mode"):
        print(f"set plan_{key} {tcl_quote(chains[key])}")
    pairs = [f"{entry['from']} {entry['to']}" for entry in plan["cells"]["scan"]]
    print(f"set plan_scan_map {tcl_quote(' '.join(pairs))}")
    excludes = []
    for entry in plan.get("exclude", []):
        if not entry.get("reason", "").strip():
            sys.exit(f"plan_tcl.py: an exclude entry of {sys.argv[1]} has no reason")
        for pattern in entry["cells"]:
            excludes.append(f"{tcl_quote(pattern)} {tcl_quote(entry['reason'])}")
    print(f"set plan_exclude [list {' '.join(excludes)}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
