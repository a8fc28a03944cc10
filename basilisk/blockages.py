"""Scan hops against the hard placement blockages of a database."""

from __future__ import annotations

import heapq
import math
from dataclasses import dataclass
from typing import Optional, Sequence

from basilisk.model import Netlist, Rect

TOLERANCE_UM = 1e-6


def hard_blockages(block) -> list[Rect]:
    """Hard placement blockages of an odb block, as odbread takes them: not soft, no density limit."""
    dbu = block.getDbUnitsPerMicron()
    found = []
    for blockage in block.getBlockages():
        if blockage.isSoft() or blockage.getMaxDensity() > 0:
            continue
        box = blockage.getBBox()
        found.append(Rect(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return found


def inside(rect: Rect, x: float, y: float) -> bool:
    return rect.x0 < x < rect.x1 and rect.y0 < y < rect.y1


def in_the_way(rect: Rect, a: tuple[float, float], b: tuple[float, float]) -> bool:
    """True when the box spanned by a and b, a line or a point included, reaches into the interior."""
    x0, x1 = sorted((a[0], b[0]))
    y0, y1 = sorted((a[1], b[1]))
    return rect.x0 < x1 and rect.x1 > x0 and rect.y0 < y1 and rect.y1 > y0


def route_around(rects: Sequence[Rect], a: tuple[float, float], b: tuple[float, float]) -> float:
    """Shortest rectilinear path from a to b that keeps out of every rectangle's interior.

    Dijkstra on the Hanan grid of the two points and the rectangles' edges,
    which holds a shortest path whenever the obstacles are rectangles. The
    engine's router finds the same length by another method, so this one
    serves as the reference that the check holds it to."""
    xs = sorted({a[0], b[0]} | {v for r in rects for v in (r.x0, r.x1)})
    ys = sorted({a[1], b[1]} | {v for r in rects for v in (r.y0, r.y1)})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}

    def free_point(i: int, j: int) -> bool:
        return not any(inside(r, xs[i], ys[j]) for r in rects)

    def free_step(i: int, j: int, k: int, l: int) -> bool:
        middle_x = (xs[i] + xs[k]) / 2
        middle_y = (ys[j] + ys[l]) / 2
        return free_point(k, l) and not any(inside(r, middle_x, middle_y) for r in rects)

    start = (column[a[0]], row[a[1]])
    goal = (column[b[0]], row[b[1]])
    best = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        length, (i, j) = heapq.heappop(queue)
        if (i, j) == goal:
            return length
        if length > best.get((i, j), math.inf):
            continue
        for k, l in ((i - 1, j), (i + 1, j), (i, j - 1), (i, j + 1)):
            if not (0 <= k < len(xs) and 0 <= l < len(ys)) or not free_step(i, j, k, l):
                continue
            following = length + abs(xs[k] - xs[i]) + abs(ys[l] - ys[j])
            if following < best.get((k, l), math.inf):
                best[(k, l)] = following
                heapq.heappush(queue, (following, (k, l)))
    return math.inf


# Hops of traced chains

@dataclass
class Hop:
    chain: str
    source: str
    target: str
    a: tuple[float, float]
    b: tuple[float, float]


def element_point(netlist: Netlist, instance: str) -> tuple[float, float]:
    """The centre of a cell, where the engine measures a hop."""
    found = netlist.instances[instance]
    master = netlist.masters[found.master]
    return found.x + master.width / 2, found.y + master.height / 2


def chain_hops(netlist: Netlist, chain: str, scan_in: str, instances: list[str],
               scan_out: Optional[str]) -> list[Hop]:
    """Every hop of one chain: scan-in port, cells and latches in order, scan-out port."""
    points = [(scan_in, (netlist.ports[scan_in].x, netlist.ports[scan_in].y))]
    points += [(name, element_point(netlist, name)) for name in instances]
    if scan_out is not None:
        points.append((scan_out, (netlist.ports[scan_out].x, netlist.ports[scan_out].y)))
    return [Hop(chain, first[0], second[0], first[1], second[1])
            for first, second in zip(points, points[1:])]


@dataclass
class BlockageFigures:
    rect: Rect
    hops: int = 0                       # hops whose box reaches into it
    detoured: int = 0                   # those that must go round the blockages
    detour: float = 0.0                 # by how much in all, um


@dataclass
class SpanningHop:
    hop: Hop
    rect: Rect
    manhattan: float
    estimate: float
    clear: Optional[float]              # shortest route clear of every blockage; None with an end inside
    route: str                          # goes round, passes by, runs through, end inside


def check_hops(hops: list[Hop], blockages: list[Rect], expected: int, router,
               obstacles: Sequence[Rect]) -> tuple[list[BlockageFigures], list[SpanningHop], list[str]]:
    """Hold every hop's route estimate to the hard blockages.

    A hop's estimate runs through a blockage when one of its ends lies inside
    it, or when the estimate is shorter than the shortest route that keeps
    out of every blockage."""
    found = []
    if len(blockages) != expected:
        found.append(f"the database holds {len(blockages)} hard placement blockages; "
                     f"{expected} were expected")
    for rect in blockages:
        if not any(_same(rect, obstacle) for obstacle in obstacles):
            found.append(f"blockage {_text(rect)} is not among the obstacles that the engine reads")
    figures = [BlockageFigures(rect) for rect in blockages]
    spanning = []
    for hop in hops:
        crossed = [figure for figure in figures if in_the_way(figure.rect, hop.a, hop.b)]
        if not crossed:
            continue
        label = f"{hop.chain}: hop {hop.source} to {hop.target}"
        manhattan = abs(hop.a[0] - hop.b[0]) + abs(hop.a[1] - hop.b[1])
        estimate = router.distance(*hop.a, *hop.b)
        ends = [(name, point) for name, point in ((hop.source, hop.a), (hop.target, hop.b))
                if any(inside(rect, *point) for rect in blockages)]
        for name, point in ends:
            found.append(f"{label}: {name} at ({point[0]:.3f}, {point[1]:.3f}) lies inside a blockage")
        if ends:
            for figure in crossed:
                figure.hops += 1
                spanning.append(SpanningHop(hop, figure.rect, manhattan, estimate, None, "end inside"))
            continue

        reference = route_around(blockages, hop.a, hop.b)
        through = estimate < reference - TOLERANCE_UM
        if through:
            found.append(f"{label}: the engine estimates {estimate:.3f} um, shorter than the "
                         f"{reference:.3f} um of the shortest route around the blockages, so its "
                         "route runs through one")
        detoured = reference > manhattan + TOLERANCE_UM
        for figure in crossed:
            figure.hops += 1
            if detoured:
                figure.detoured += 1
                figure.detour += reference - manhattan
            route = "runs through" if through else "goes round" if detoured else "passes by"
            spanning.append(SpanningHop(hop, figure.rect, manhattan, estimate, reference, route))
    return figures, spanning, found


def _same(first: Rect, second: Rect) -> bool:
    return all(abs(p - q) <= TOLERANCE_UM for p, q in zip(
        (first.x0, first.y0, first.x1, first.y1), (second.x0, second.y0, second.x1, second.y1)))


def _text(rect: Rect) -> str:
    return f"({rect.x0:.3f}, {rect.y0:.3f}) to ({rect.x1:.3f}, {rect.y1:.3f})"


def describe(figure: BlockageFigures) -> str:
    return (f"blockage {_text(figure.rect)}: {figure.hops} hops span it, {figure.detoured} of them "
            f"go round it, {figure.detour:.1f} um longer in all")


def spanning_table(spanning: list[SpanningHop]) -> list[str]:
    """The report's table of every hop that spans a blockage."""
    if not spanning:
        return ["No hop spans a hard placement blockage."]
    rows = [("chain", "from", "to", "blockage", "manhattan", "estimate", "clear route", "route")]
    for item in spanning:
        rows.append((item.hop.chain, item.hop.source, item.hop.target, _text(item.rect),
                     f"{item.manhattan:.3f}", f"{item.estimate:.3f}",
                     "-" if item.clear is None else f"{item.clear:.3f}", item.route))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    numbers = {4, 5, 6}
    lines = []
    for row in rows:
        cells = [text.rjust(width) if i in numbers else text.ljust(width)
                 for i, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines
