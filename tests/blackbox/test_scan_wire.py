"""The stitch summary's scan wire length against the sum of every hop, taken by hand."""

import re

import pytest

# Cases without macros or blockages, where the route of a hop is its Manhattan
# distance: plain chains, fixed segments, a hand-stitched run, lockup latches
# and clock gates
SUMMED = [
    ("balance", "plan.toml"),
    ("balance", "fixed_segment.toml"),
    ("inverted_clock", "plan.toml"),
    ("dont_touch", "plan.toml"),
    ("mixed_edges", "plan.toml"),
    ("clock_gate", "plan.toml"),
    ("blockage_hops", "plan.toml"),
]

# The summary gives tenths of a micron, and a port may be taken anywhere on its
# 0.048 um pin, which moves each of a chain's two port hops by up to 0.048 um
ROUNDING_UM = 0.06
PORT_UM = 0.1


def summary_wire(stdout: str) -> float:
    match = re.search(r"^\s*scan wire length\s+([\d,]+(?:\.\d+)?) um", stdout, re.MULTILINE)
    assert match, f"the summary has no scan wire length line:\n{stdout}"
    return float(match.group(1).replace(",", ""))


def point(netlist, name: str, port: bool = False) -> tuple[float, float]:
    if port:
        _direction, _net, x, y = netlist.ports[name]
        assert x is not None and y is not None, f"port {name} is not placed"
        return x, y
    assert name in netlist.instances, f"{name} is not in the replayed database"
    return netlist.instances[name].centre


def hops(report: dict, netlist) -> list[tuple[str, str, float]]:
    """Every hop of every chain, from scan-in through each element to scan-out, in microns."""
    found = []
    for chain in report["chains"]:
        names = [chain["scan_in"]] + [element["instance"] for element in chain["elements"]] + [chain["scan_out"]]
        points = ([point(netlist, chain["scan_in"], port=True)]
                  + [point(netlist, element["instance"]) for element in chain["elements"]]
                  + [point(netlist, chain["scan_out"], port=True)])
        for index in range(len(points) - 1):
            (x0, y0), (x1, y1) = points[index], points[index + 1]
            found.append((names[index], names[index + 1], (abs(x1 - x0) + abs(y1 - y0)) / netlist.dbu))
    return found


@pytest.mark.parametrize("case,plan", SUMMED)
def test_scan_wire_sums_every_hop_of_every_chain(work, case, plan):
    stitched, replayed = work.stitched_database(case, plan)
    report = stitched.report
    every = hops(report, work.dump(replayed.database))
    expected = sum(length for _source, _target, length in every)
    printed = summary_wire(stitched.run.stdout)

    tolerance = ROUNDING_UM + PORT_UM * len(report["chains"])
    assert abs(printed - expected) <= tolerance, (
        f"scan wire length {printed} um, every hop sums to {expected:.3f} um\n"
        + "\n".join(f"  {source} -> {target}: {length:.3f}" for source, target, length in every))
