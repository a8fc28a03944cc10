"""Mean clock arrival of each register group, from clock_arrivals.tcl's files.

python3 clock_groups.py tool=tool.tsv baseline2=baseline2.tsv ...
"""
import re
import statistics
import sys
from collections import defaultdict


def load(path):
    arrivals = {}
    for line in open(path):
        pin, value = line.rstrip("\n").split("\t")
        arrivals[pin] = float(value)
    return arrivals


def group(pin):
    state = re.match(r"u_core\.u_acs\.g_state\[(\d+)\]", pin)
    if state:
        first = int(state.group(1)) // 16 * 16
        return f"ACS states {first}-{first + 15}"
    if "u_macro" in pin:
        return "SRAMs"
    if re.match(r"u_core\.soft[01]\[", pin):
        return "soft decisions"
    if pin.startswith("u_core.g_half"):
        return "survivor words"
    if pin.startswith("u_out_fifo.g_entry"):
        return "output FIFO entries"
    return None


runs = dict(argument.split("=", 1) for argument in sys.argv[1:])
arrivals = {run: load(path) for run, path in runs.items()}
pins = set.intersection(*(set(table) for table in arrivals.values()))
groups = defaultdict(list)
for pin in pins:
    if group(pin):
        groups[group(pin)].append(pin)

print("| Group | sinks | " + " | ".join(runs) + " |")
print("|---|---|" + "---|" * len(runs))
for name in sorted(groups):
    means = [statistics.mean(arrivals[run][pin] for pin in groups[name]) for run in runs]
    print(f"| {name} | {len(groups[name])} | " + " | ".join(f"{mean:.0f}" for mean in means) + " |")
