"""Slow-corner functional setup misses by endpoint group, from sign-off's timing/func/SS/sta.tsv.

python3 endpoint_groups.py tool=.../sta.tsv baseline4=.../sta.tsv ...
"""
import sys

GROUPS = ["ACS (u_core.u_acs)", "SRAM addr_in, ce_in, we_in", "SRAM wd_in", "others"]


def group(endpoint):
    if "u_acs" in endpoint:
        return GROUPS[0]
    if any(pin in endpoint for pin in ("addr_in", "ce_in", "we_in")):
        return GROUPS[1]
    if "wd_in" in endpoint:
        return GROUPS[2]
    return GROUPS[3]


runs = dict(argument.split("=", 1) for argument in sys.argv[1:])
misses = {}
for run, path in runs.items():
    table = {name: [0, 0.0] for name in GROUPS}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] == ["slack", "max", "setup"] and float(fields[4]) < 0:
            entry = table[group(fields[5])]
            entry[0] += 1
            entry[1] += float(fields[4])
    misses[run] = table

print("| Violating endpoints, slow (TNS, ns) | " + " | ".join(runs) + " |")
print("|---|" + "---|" * len(runs))
for name in GROUPS:
    print(f"| {name} | " + " | ".join("%d (%.2f)" % tuple(misses[run][name]) for run in runs) + " |")
totals = {run: [sum(entry[0] for entry in table.values()), sum(entry[1] for entry in table.values())]
          for run, table in misses.items()}
print("| total | " + " | ".join("%d (%.2f)" % tuple(totals[run]) for run in runs) + " |")
