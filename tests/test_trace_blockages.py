"""Scan hops against hard placement blockages: the reference route and the check."""

from __future__ import annotations

import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

from basilisk import blockages  # noqa: E402
from basilisk.model import Rect  # noqa: E402
from basilisk.order import Router  # noqa: E402

CASES = support.CASES
BAR = Rect(10.0, 0.0, 12.0, 20.0)


# Reference route

def test_route_around_a_bar():
    # under the bar along its lower edge
    assert blockages.route_around([BAR], (5.0, 5.0), (15.0, 5.0)) == pytest.approx(10.0 + 2 * 5.0)
    assert blockages.route_around([BAR], (5.0, 25.0), (15.0, 25.0)) == pytest.approx(10.0)
    # along the edge is free
    assert blockages.route_around([BAR], (10.0, 5.0), (10.0, 15.0)) == pytest.approx(10.0)
    # a box that reaches into the bar but leaves a staircase round it
    assert blockages.route_around([BAR], (5.0, 25.0), (15.0, 15.0)) == pytest.approx(20.0)


def test_route_around_agrees_with_the_engine_router():
    generator = random.Random(11)
    for _ in range(60):
        rects: list[Rect] = []
        while len(rects) < generator.randint(1, 5):
            x0, y0 = generator.randint(0, 40), generator.randint(0, 40)
            rect = Rect(x0, y0, x0 + generator.randint(1, 12), y0 + generator.randint(1, 12))
            # the engine counts a seam between two obstacles as blocked, so none touch
            if all(rect.x0 > r.x1 or rect.x1 < r.x0 or rect.y0 > r.y1 or rect.y1 < r.y0 for r in rects):
                rects.append(rect)
        router = Router(rects)
        for _ in range(20):
            a = (generator.uniform(-2, 54), generator.uniform(-2, 54))
            b = (generator.uniform(-2, 54), generator.uniform(-2, 54))
            if any(blockages.inside(r, *a) or blockages.inside(r, *b) for r in rects):
                continue
            assert blockages.route_around(rects, a, b) == pytest.approx(router.distance(*a, *b)), (rects, a, b)


# The check

def hop(a, b, source="x", target="y"):
    return blockages.Hop("chain_0", source, target, a, b)


def test_hops_round_the_bar_pass():
    hops = [hop((5.0, 5.0), (15.0, 5.0)), hop((5.0, 25.0), (15.0, 25.0)), hop((1.0, 1.0), (2.0, 2.0))]
    figures, spanning, found = blockages.check_hops(hops, [BAR], 1, Router([BAR]), [BAR])
    assert found == []
    assert len(figures) == 1
    assert (figures[0].hops, figures[0].detoured, figures[0].detour) == (1, 1, pytest.approx(10.0))
    assert blockages.describe(figures[0]) == ("blockage (10.000, 0.000) to (12.000, 20.000): 1 hops span it, "
                                              "1 of them go round it, 10.0 um longer in all")
    # only the first hop's box reaches into the bar, and it goes round the lower end
    assert blockages.spanning_table(spanning) == [
        "chain    from  to  blockage                             manhattan  estimate  clear route  route",
        "chain_0  x     y   (10.000, 0.000) to (12.000, 20.000)     10.000    20.000       20.000  goes round"]


def test_a_hop_beside_the_bar_passes_by():
    # the box reaches into the bar, but a route of Manhattan length runs above it
    hops = [hop((5.0, 25.0), (15.0, 15.0))]
    figures, spanning, found = blockages.check_hops(hops, [BAR], 1, Router([BAR]), [BAR])
    assert found == []
    assert (figures[0].hops, figures[0].detoured) == (1, 0)
    assert [(s.manhattan, s.clear, s.route) for s in spanning] == [(20.0, 20.0, "passes by")]
    assert blockages.spanning_table([]) == ["No hop spans a hard placement blockage."]


def test_an_estimate_through_the_bar_fails():
    # an engine that does not know the bar estimates the hop straight through it
    hops = [hop((5.0, 5.0), (15.0, 5.0), "a", "b")]
    figures, spanning, found = blockages.check_hops(hops, [BAR], 1, Router([]), [BAR])
    assert found == ["chain_0: hop a to b: the engine estimates 10.000 um, shorter than the 20.000 um of the "
                     "shortest route around the blockages, so its route runs through one"]
    assert [(s.estimate, s.clear, s.route) for s in spanning] == [(10.0, 20.0, "runs through")]


def test_a_cell_inside_the_bar_fails():
    hops = [hop((5.0, 5.0), (11.0, 5.0), "a", "b"), hop((11.0, 5.0), (15.0, 5.0), "b", "c")]
    figures, spanning, found = blockages.check_hops(hops, [BAR], 1, Router([BAR]), [BAR])
    assert found == ["chain_0: hop a to b: b at (11.000, 5.000) lies inside a blockage",
                     "chain_0: hop b to c: b at (11.000, 5.000) lies inside a blockage"]
    assert [(s.hop.source, s.clear, s.route) for s in spanning] == [("a", None, "end inside"),
                                                                     ("b", None, "end inside")]
    assert figures[0].hops == 2 and figures[0].detoured == 0
    assert blockages.spanning_table(spanning)[1] == (
        "chain_0  a     b   (10.000, 0.000) to (12.000, 20.000)      6.000     6.000            -  end inside")


def test_a_missing_blockage_fails():
    hops = [hop((5.0, 5.0), (15.0, 5.0))]
    _, _, found = blockages.check_hops(hops, [], 1, Router([]), [])
    assert found == ["the database holds 0 hard placement blockages; 1 were expected"]


def test_a_blockage_the_engine_does_not_read_fails():
    _, _, found = blockages.check_hops([], [BAR], 1, Router([]), [])
    assert found == ["blockage (10.000, 0.000) to (12.000, 20.000) is not among the obstacles that the engine reads"]


# Command line on a placed database of the trace's own test case

ADD_BLOCKAGE = """
read_db {db}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set a [[$block findInst {first}] getBBox]
set b [[$block findInst {second}] getBBox]
if {{ {inside} }} {{
  # over the first cell's centre
  set x0 [expr {{[$a xMin] - $units / 2}}]
  set x1 [expr {{[$a xMax] + $units / 2}}]
}} else {{
  # between the two cells, across the hop
  set x0 [expr {{([$a xMax] + [$b xMin]) / 2 - $units / 4}}]
  set x1 [expr {{([$a xMax] + [$b xMin]) / 2 + $units / 4}}]
}}
odb::dbBlockage_create $block $x0 [expr {{[$a yMin] - $units}}] $x1 [expr {{[$a yMax] + $units}}]
write_db {out}
"""


def database_with_blockage(tmp_path: Path, inside: bool) -> Path:
    db = support.build_db(CASES / "shiftmix.v", "shiftmix", tmp_path)
    out = tmp_path / ("inside.odb" if inside else "across.odb")
    # make_db.tcl puts a0 and bsk_lockup_0_0 side by side on one row, so the
    # bar stands across the hop between them
    script = ADD_BLOCKAGE.format(db=db, out=out, first="a0", second="bsk_lockup_0_0", inside=int(inside))
    result = support.run_openroad(script, tmp_path)
    assert result.returncode == 0 and out.exists(), result.stdout + result.stderr
    return out


def trace(tmp_path: Path, db: Path, *extra: str):
    command = [str(support.ROOT / "bin" / "basilisk"), "trace", "--db", str(db),
               "--plan", str(CASES / "shiftmix.toml"), "--scandef", str(CASES / "shiftmix.scandef"),
               "--chains", str(CASES / "shiftmix.json"), "--out", str(tmp_path / "trace.txt"), *extra]
    for library in support.kit_liberty():
        command += ["--liberty", str(library)]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def test_command_line_across_a_hop(tmp_path):
    db = database_with_blockage(tmp_path, inside=False)
    result = trace(tmp_path, db, "--blockages", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "13 hops checked against 1 hard placement blockages" in result.stdout
    assert "6 hops span it, 5 of them go round it" in result.stdout
    report = (tmp_path / "trace.txt").read_text().splitlines()
    start = report.index("Hops that span a hard placement blockage")
    rows = [line.split() for line in report[start + 3:start + 9]]
    assert report[start + 2].split()[:3] == ["chain", "from", "to"]
    assert [row[-2:] for row in rows].count(["goes", "round"]) == 5
    assert [row[-2:] for row in rows].count(["passes", "by"]) == 1
    assert ["chain_0", "a0", "bsk_lockup_0_0"] in [row[:3] for row in rows]
    assert report[start + 9] == ""

    # the same database, where two blockages are expected
    result = trace(tmp_path, db, "--blockages", "2")
    assert result.returncode == 1
    assert "the database holds 1 hard placement blockages; 2 were expected" in result.stdout


def test_command_line_with_a_cell_in_the_blockage(tmp_path):
    db = database_with_blockage(tmp_path, inside=True)
    result = trace(tmp_path, db, "--blockages", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chain_0: hop scan_in[0] to a0: a0 at" in result.stdout
    report = (tmp_path / "trace.txt").read_text()
    assert "lies inside a blockage" in report
    assert any(line.startswith("chain_0") and "scan_in[0]" in line and line.endswith("end inside")
               for line in report.splitlines())


def test_command_line_needs_a_database(tmp_path):
    result = subprocess.run([str(support.ROOT / "bin" / "basilisk"), "trace", "--netlist", str(CASES / "shiftmix.v"),
                             "--plan", str(CASES / "shiftmix.toml"), "--chains", str(CASES / "shiftmix.json"),
                             "--liberty", str(support.kit_liberty()[0]), "--blockages", "1",
                             "--out", str(tmp_path / "trace.txt")], capture_output=True, text=True, timeout=600)
    assert result.returncode == 2
    assert "--blockages needs --db" in result.stderr
