"""Chain ordering: routed distance around obstacles, path improvement, port matching."""

from __future__ import annotations

import math
from dataclasses import dataclass
from typing import Callable, Optional, Sequence

import numpy as np

from basilisk.model import Chain, ChainElement, Netlist, Rect, Segment

NEIGHBOURS = 8
IMPROVE_ROUNDS = 4
# longest run of segments that one Or-opt move carries
OR_OPT_SEGMENTS = 3
# Cost of a hop between cells behind different clock gates, in microns of
# wire: about the length at which the wire's own delay covers the skew between
# two gated branches of the stock tree at the fast corner.
GATE_CHANGE_COST_UM = 20.0
EPSILON = 1e-7

# (from index, to index, length in microns) -> cost of the hop
HopCost = Callable[[int, int, float], float]


# Distance around obstacles

class Router:
    """Shortest rectilinear distance between points around rectangular obstacles.

    Obstacle interiors are blocked, their edges are free, and a seam where two
    obstacles touch counts as blocked. The distance is exact: a monotone
    (staircase) path costs the Manhattan distance, and any other shortest path
    turns only at obstacle corners, so it is found on the graph of corners joined
    by monotone paths.
    """

    def __init__(self, obstacles: Sequence[Rect]):
        rects = [(float(r.x0), float(r.y0), float(r.x1), float(r.y1)) for r in obstacles]
        self.rects = [r for r in rects if r[2] > r[0] and r[3] > r[1]]
        self.empty = not self.rects
        self._pairs: dict[tuple, float] = {}
        self._seen: dict[tuple, tuple[np.ndarray, np.ndarray]] = {}
        if self.empty:
            return
        self._array = np.array(self.rects)
        self._build_raster()
        self._build_corners()

    # raster of occupied cells with a summed-area table, as a quick filter
    def _build_raster(self):
        array = self._array
        self._gx0 = float(array[:, 0].min())
        self._gy0 = float(array[:, 1].min())
        self._gx1 = float(array[:, 2].max())
        self._gy1 = float(array[:, 3].max())
        side = max(self._gx1 - self._gx0, self._gy1 - self._gy0)
        self._step = max(side / 512.0, 1e-3)
        columns = int(math.ceil((self._gx1 - self._gx0) / self._step)) + 1
        rows = int(math.ceil((self._gy1 - self._gy0) / self._step)) + 1
        grid = np.zeros((columns, rows), dtype=np.int32)
        for x0, y0, x1, y1 in self.rects:
            i0 = int((x0 - self._gx0) / self._step)
            i1 = int((x1 - self._gx0) / self._step)
            j0 = int((y0 - self._gy0) / self._step)
            j1 = int((y1 - self._gy0) / self._step)
            grid[i0:i1 + 1, j0:j1 + 1] = 1
        table = np.zeros((columns + 1, rows + 1), dtype=np.int64)
        table[1:, 1:] = grid.cumsum(0).cumsum(1)
        self._columns = columns
        self._rows = rows
        self._table = table.tolist()

    def _maybe_blocked(self, x0: float, y0: float, x1: float, y1: float) -> bool:
        # x0 <= x1 and y0 <= y1; False means that no obstacle meets the box
        if x1 <= self._gx0 or x0 >= self._gx1 or y1 <= self._gy0 or y0 >= self._gy1:
            return False
        step = self._step
        i0 = max(0, int((x0 - self._gx0) / step))
        i1 = min(self._columns - 1, int((x1 - self._gx0) / step))
        j0 = max(0, int((y0 - self._gy0) / step))
        j1 = min(self._rows - 1, int((y1 - self._gy0) / step))
        table = self._table
        return (table[i1 + 1][j1 + 1] - table[i0][j1 + 1] - table[i1 + 1][j0] + table[i0][j0]) > 0

    def _meets(self, x0, y0, x1, y1) -> list[tuple]:
        # Touching counts, so that a path along a seam between two obstacles is
        # looked at closely rather than taken as free.
        return [r for r in self.rects if r[0] <= x1 and r[2] >= x0 and r[1] <= y1 and r[3] >= y0]

    # corners and the distances between them
    def _build_corners(self):
        corners = []
        for x0, y0, x1, y1 in self.rects:
            for point in ((x0, y0), (x0, y1), (x1, y0), (x1, y1)):
                if not self._inside(*point) and point not in corners:
                    corners.append(point)
        count = len(corners)
        self._corners = np.array(corners, dtype=float).reshape(-1, 2)
        table = np.full((count, count), np.inf)
        for a in range(count):
            table[a, a] = 0.0
            ax, ay = corners[a]
            for b in range(a + 1, count):
                bx, by = corners[b]
                if self._monotone(ax, ay, bx, by):
                    table[a, b] = table[b, a] = abs(ax - bx) + abs(ay - by)
        for k in range(count):
            np.minimum(table, table[:, k:k + 1] + table[k:k + 1, :], out=table)
        self._corner_distance = table

    def _inside(self, x: float, y: float) -> bool:
        return any(r[0] < x < r[2] and r[1] < y < r[3] for r in self.rects)

    def _free(self, x: float, y: float) -> tuple[float, float, float]:
        # A pin inside an obstacle (a cell in a halo) is moved to the nearest free
        # edge point, and the move is charged to the distance.
        extra = 0.0
        for _ in range(len(self.rects)):
            inside = [r for r in self.rects if r[0] < x < r[2] and r[1] < y < r[3]]
            if not inside:
                return x, y, extra
            x0, y0, x1, y1 = inside[0]
            moves = [(x - x0, x0, y), (x1 - x, x1, y), (y - y0, x, y0), (y1 - y, x, y1)]
            moves.sort()
            for cost, nx, ny in moves:
                if not self._inside(nx, ny):
                    return nx, ny, extra + cost
            cost, x, y = moves[0]
            extra += cost
        return x, y, extra

    def _monotone(self, px: float, py: float, qx: float, qy: float) -> bool:
        """True when a staircase path joins the two points without entering an obstacle."""
        x0, x1 = (px, qx) if px <= qx else (qx, px)
        y0, y1 = (py, qy) if py <= qy else (qy, py)
        rects = self._meets(x0, y0, x1, y1)
        if not rects:
            return True
        # mirror so that the path runs up and to the right
        sx = 1.0 if px <= qx else -1.0
        sy = 1.0 if py <= qy else -1.0
        mirrored = []
        for rx0, ry0, rx1, ry1 in rects:
            ax, bx = sorted((rx0 * sx, rx1 * sx))
            ay, by = sorted((ry0 * sy, ry1 * sy))
            mirrored.append((ax, ay, bx, by))
        sx0, sy0, sx1, sy1 = px * sx, py * sy, qx * sx, qy * sy
        xs = sorted({sx0, sx1} | {v for r in mirrored for v in (r[0], r[2]) if sx0 < v < sx1})
        ys = sorted({sy0, sy1} | {v for r in mirrored for v in (r[1], r[3]) if sy0 < v < sy1})

        def open_across(a, b, at, horizontal):
            middle = (a + b) / 2
            low = high = False
            for rx0, ry0, rx1, ry1 in mirrored:
                if horizontal:
                    if rx0 < middle < rx1:
                        low = low or (ry0 < at <= ry1)
                        high = high or (ry0 <= at < ry1)
                else:
                    if ry0 < middle < ry1:
                        low = low or (rx0 < at <= rx1)
                        high = high or (rx0 <= at < rx1)
                if low and high:
                    return False
            return True

        reach = [[False] * len(ys) for _ in xs]
        reach[0][0] = True
        for i in range(len(xs)):
            for j in range(len(ys)):
                if i == 0 and j == 0:
                    continue
                ok = (i > 0 and reach[i - 1][j] and open_across(xs[i - 1], xs[i], ys[j], True))
                if not ok:
                    ok = j > 0 and reach[i][j - 1] and open_across(ys[j - 1], ys[j], xs[i], False)
                reach[i][j] = ok
        return reach[-1][-1]

    def _seen_corners(self, x: float, y: float) -> tuple[np.ndarray, np.ndarray]:
        key = (x, y)
        found = self._seen.get(key)
        if found is None:
            corners = self._corners
            rects = self._array
            x0 = np.minimum(corners[:, 0], x)[:, None]
            x1 = np.maximum(corners[:, 0], x)[:, None]
            y0 = np.minimum(corners[:, 1], y)[:, None]
            y1 = np.maximum(corners[:, 1], y)[:, None]
            blocked = ((rects[None, :, 0] <= x1) & (rects[None, :, 2] >= x0)
                       & (rects[None, :, 1] <= y1) & (rects[None, :, 3] >= y0)).any(axis=1)
            seen = ~blocked
            for k in np.flatnonzero(blocked).tolist():
                seen[k] = self._monotone(x, y, float(corners[k, 0]), float(corners[k, 1]))
            indices = np.flatnonzero(seen)
            lengths = np.abs(corners[indices, 0] - x) + np.abs(corners[indices, 1] - y)
            found = (indices, lengths)
            self._seen[key] = found
        return found

    def _exact(self, ax: float, ay: float, bx: float, by: float) -> float:
        ax, ay, extra_a = self._free(ax, ay)
        bx, by, extra_b = self._free(bx, by)
        extra = extra_a + extra_b
        if self._monotone(ax, ay, bx, by):
            return abs(ax - bx) + abs(ay - by) + extra
        seen_a, length_a = self._seen_corners(ax, ay)
        seen_b, length_b = self._seen_corners(bx, by)
        if len(seen_a) == 0 or len(seen_b) == 0:
            return math.inf
        table = self._corner_distance[np.ix_(seen_a, seen_b)]
        total = length_a[:, None] + table + length_b[None, :]
        return float(total.min()) + extra

    def clearance(self, x: Sequence[float], y: Sequence[float]) -> list[float]:
        """Distance (the larger of dx and dy) from each point to the nearest obstacle."""
        x = np.asarray(x, dtype=float)
        y = np.asarray(y, dtype=float)
        result = np.full(len(x), np.inf)
        for x0, y0, x1, y1 in self.rects:
            dx = np.maximum(np.maximum(x0 - x, x - x1), 0.0)
            dy = np.maximum(np.maximum(y0 - y, y - y1), 0.0)
            np.minimum(result, np.maximum(dx, dy), out=result)
        return result.tolist()

    def distance(self, ax: float, ay: float, bx: float, by: float) -> float:
        manhattan = abs(ax - bx) + abs(ay - by)
        if self.empty:
            return manhattan
        x0, x1 = (ax, bx) if ax <= bx else (bx, ax)
        y0, y1 = (ay, by) if ay <= by else (by, ay)
        if not self._maybe_blocked(x0, y0, x1, y1):
            return manhattan
        key = (ax, ay, bx, by) if (ax, ay) <= (bx, by) else (bx, by, ax, ay)
        value = self._pairs.get(key)
        if value is None:
            if not self._meets(x0, y0, x1, y1):
                value = manhattan
            else:
                value = self._exact(*key)
            self._pairs[key] = value
        return value

    def distances(self, ax: float, ay: float, bx: np.ndarray, by: np.ndarray) -> np.ndarray:
        """Distances from one point to many."""
        bx = np.asarray(bx, dtype=float)
        by = np.asarray(by, dtype=float)
        result = np.abs(bx - ax) + np.abs(by - ay)
        if self.empty or len(bx) == 0:
            return result
        x0 = np.minimum(bx, ax)
        x1 = np.maximum(bx, ax)
        y0 = np.minimum(by, ay)
        y1 = np.maximum(by, ay)
        blocked = np.zeros(len(bx), dtype=bool)
        for rx0, ry0, rx1, ry1 in self.rects:
            blocked |= (rx0 <= x1) & (rx1 >= x0) & (ry0 <= y1) & (ry1 >= y0)
        for k in np.flatnonzero(blocked).tolist():
            result[k] = self.distance(ax, ay, float(bx[k]), float(by[k]))
        return result


_ROUTERS: dict[tuple, Router] = {}


def router_for(obstacles: Sequence[Rect]) -> Router:
    """One router per obstacle set, so its corner table and caches are shared."""
    key = tuple((r.x0, r.y0, r.x1, r.y1) for r in obstacles)
    router = _ROUTERS.get(key)
    if router is None:
        if len(_ROUTERS) > 8:
            _ROUTERS.clear()
        router = _ROUTERS[key] = Router(obstacles)
    return router


# Scan wire

def element_centre(element: ChainElement, netlist: Netlist) -> tuple[float, float]:
    if element.kind == "cell":
        return element.cell.x, element.cell.y
    latch = element.lockup
    master = netlist.masters[latch.master]
    return latch.x + master.width / 2, latch.y + master.height / 2


def scan_wire(chain: Chain, netlist: Netlist, router: Router) -> float:
    """Route estimate of every hop of a chain, port to port through every cell and latch."""
    points = [(netlist.ports[chain.scan_in].x, netlist.ports[chain.scan_in].y)]
    points += [element_centre(element, netlist) for element in chain.elements]
    points.append((netlist.ports[chain.scan_out].x, netlist.ports[chain.scan_out].y))
    return sum(router.distance(*a, *b) for a, b in zip(points, points[1:]))


# Neighbour lists

def neighbours(x: np.ndarray, y: np.ndarray, count: int) -> list[list[int]]:
    """The nearest points of every point by Manhattan distance, nearest first.

    Small sets are searched exhaustively. Larger ones look only at the 5 by 5
    cells of a grid around each point, with about one point to a cell on
    average; a point that finds too few there is searched exhaustively."""
    x = np.asarray(x, dtype=float)
    y = np.asarray(y, dtype=float)
    n = len(x)
    if n <= 1:
        return [[] for _ in range(n)]
    count = min(count, n - 1)
    if n <= 600:
        return _nearest_rows(x, y, np.arange(n), count)

    width = max(float(x.max() - x.min()), 1e-9)
    height = max(float(y.max() - y.min()), 1e-9)
    side = math.sqrt(width * height / n)
    columns = int(width / side) + 1
    rows = int(height / side) + 1
    cx = np.minimum(((x - x.min()) / side).astype(np.int64), columns - 1)
    cy = np.minimum(((y - y.min()) / side).astype(np.int64), rows - 1)
    cell = cx * rows + cy
    ranked = np.argsort(cell, kind="stable")
    occupancy = np.bincount(cell, minlength=columns * rows)
    depth = int(min(occupancy.max(), 12))
    starts = np.concatenate(([0], np.cumsum(occupancy)[:-1]))
    table = np.full((columns * rows + 1, depth), -1, dtype=np.int64)
    slot = np.arange(n) - starts[cell[ranked]]
    keep = slot < depth
    table[cell[ranked][keep], slot[keep]] = ranked[keep]

    offsets = np.arange(-2, 3)
    around_x = cx[:, None, None] + offsets[None, :, None]
    around_y = cy[:, None, None] + offsets[None, None, :]
    inside = (around_x >= 0) & (around_x < columns) & (around_y >= 0) & (around_y < rows)
    around = np.where(inside, around_x * rows + around_y, columns * rows).reshape(n, -1)
    candidates = table[around].reshape(n, -1)
    valid = candidates >= 0
    safe = np.where(valid, candidates, 0)
    d = np.abs(x[safe] - x[:, None]) + np.abs(y[safe] - y[:, None])
    d[~valid | (candidates == np.arange(n)[:, None])] = np.inf
    near = np.argpartition(d, count - 1, axis=1)[:, :count]
    near_d = np.take_along_axis(d, near, axis=1)
    order = np.argsort(near_d, axis=1, kind="stable")
    chosen = np.take_along_axis(np.take_along_axis(candidates, near, axis=1), order, axis=1)
    result = chosen.tolist()
    short = np.flatnonzero(~np.isfinite(near_d).all(axis=1))
    if len(short):
        for k, row in zip(short.tolist(), _nearest_rows(x, y, short, count)):
            result[k] = row
    return result


def _nearest_rows(x, y, rows, count):
    result = []
    for start in range(0, len(rows), 256):
        chunk = rows[start:start + 256]
        d = np.abs(x[chunk, None] - x[None, :]) + np.abs(y[chunk, None] - y[None, :])
        d[np.arange(len(chunk)), chunk] = np.inf
        near = np.argpartition(d, count - 1, axis=1)[:, :count]
        near_d = np.take_along_axis(d, near, axis=1)
        ranked = np.take_along_axis(near, np.argsort(near_d, axis=1, kind="stable"), axis=1)
        result.extend(ranked.tolist())
    return result


# Ordering one chain

@dataclass
class OrderedChain:
    segments: list[Segment]
    runs: list[int]                     # number of segments in each class run
    cost: float


def path_cost(segments: Sequence[Segment], start: tuple[float, float],
              end: tuple[float, float], router: Router) -> float:
    """Wire length from the scan-in point through every segment, entry to exit,
    to the scan-out point."""
    total = 0.0
    x, y = start
    for segment in segments:
        total += router.distance(x, y, segment.entry.x, segment.entry.y)
        x, y = segment.exit.x, segment.exit.y
    return total + router.distance(x, y, end[0], end[1])


class ChainPath:
    """A chain as a path of segments between two fixed ends.

    The sequence holds a start sentinel (the scan-in point) and an end sentinel
    (the scan-out point) around the segments, and hop[k] is the cost from the
    exit of seq[k-1] to the entry of seq[k]. Moves keep every segment inside the
    movable span of its own class run.
    """

    def __init__(self, runs: list[list[Segment]], pinned: list[list[Segment]],
                 start: tuple[float, float], end: tuple[float, float], router: Router,
                 hop_cost: Optional[HopCost] = None, neighbour_count: int = NEIGHBOURS,
                 or_opt_segments: int = OR_OPT_SEGMENTS):
        if or_opt_segments < 1:
            raise ValueError("an Or-opt move carries at least one segment")
        self.router = router
        self.neighbour_count = neighbour_count
        self.or_opt_segments = or_opt_segments
        segments: list[Segment] = []
        self.run_of: list[int] = []
        self.members: list[list[int]] = []
        self.closing: list[list[int]] = []
        for r, (movable, fixed) in enumerate(zip(runs, pinned)):
            first = len(segments)
            segments.extend(movable)
            self.members.append(list(range(first, len(segments))))
            stop = len(segments)
            segments.extend(fixed)
            self.closing.append(list(range(stop, len(segments))))
            self.run_of.extend([r] * (len(movable) + len(fixed)))
        self.segments = segments
        count = len(segments)
        self.START = count
        self.END = count + 1
        self.in_x = [s.entry.x for s in segments] + [start[0], end[0]]
        self.in_y = [s.entry.y for s in segments] + [start[1], end[1]]
        self.out_x = [s.exit.x for s in segments] + [start[0], end[0]]
        self.out_y = [s.exit.y for s in segments] + [start[1], end[1]]
        # clock gate of each end, numbered; the ports belong to none
        gate_ids: dict = {}
        self.in_gate = [gate_ids.setdefault(s.entry.gate, len(gate_ids)) for s in segments] + [-1, -1]
        self.out_gate = [gate_ids.setdefault(s.exit.gate, len(gate_ids)) for s in segments] + [-1, -1]
        self.in_clear = router.clearance(self.in_x, self.in_y)
        self.out_clear = router.clearance(self.out_x, self.out_y)
        self.movable = [False] * (count + 2)
        for members in self.members:
            for k in members:
                self.movable[k] = True
        # A cost hook may price A to B differently from B to A, so every hop
        # is then asymmetric
        if hop_cost is None:
            self.asymmetric = [k for k in range(count)
                               if (self.in_x[k], self.in_y[k]) != (self.out_x[k], self.out_y[k])]
        else:
            self.asymmetric = list(range(count))
        self.near: list[list[int]] = [[] for _ in range(count)]
        self.near_distance: list[list[float]] = [[] for _ in range(count)]
        self._build_neighbours()
        self.length = self._length_function()
        self.d = self._hop_function() if hop_cost is None else self._hook_function(hop_cost)
        self.touched: list[int] = []

    def _hop_function(self):
        in_gate, out_gate = self.in_gate, self.out_gate
        length = self.length

        def d(a: int, b: int) -> float:
            # A hop between cells behind different clock gates crosses two
            # branches of the tree, whose skew the hold repair later buffers
            if out_gate[a] != in_gate[b] and out_gate[a] >= 0 and in_gate[b] >= 0:
                return length(a, b) + GATE_CHANGE_COST_UM
            return length(a, b)
        return d

    def _length_function(self):
        # a hop shorter than either pin's clearance cannot meet an obstacle
        in_x, in_y, out_x, out_y = self.in_x, self.in_y, self.out_x, self.out_y
        in_clear, out_clear = self.in_clear, self.out_clear
        distance = self.router.distance

        def length(a: int, b: int) -> float:
            ax = out_x[a]
            ay = out_y[a]
            bx = in_x[b]
            by = in_y[b]
            dx = ax - bx if ax > bx else bx - ax
            dy = ay - by if ay > by else by - ay
            clear = out_clear[a] if out_clear[a] > in_clear[b] else in_clear[b]
            if dx < clear and dy < clear:
                return dx + dy
            return distance(ax, ay, bx, by)
        return length

    def _hook_function(self, hop_cost: HopCost):
        length = self.length

        def d(a: int, b: int) -> float:
            return hop_cost(a, b, length(a, b))
        return d

    def _build_neighbours(self):
        for members in self.members:
            if len(members) < 2:
                continue
            x = (np.array([self.in_x[k] for k in members]) + [self.out_x[k] for k in members]) / 2
            y = (np.array([self.in_y[k] for k in members]) + [self.out_y[k] for k in members]) / 2
            lists = neighbours(x, y, self.neighbour_count)
            width = max(len(near) for near in lists)
            table = np.array([near + [local] * (width - len(near))
                              for local, near in enumerate(lists)], dtype=np.int64)
            spans = (np.abs(x[table] - x[:, None]) + np.abs(y[table] - y[:, None])).tolist()
            member_array = np.array(members)
            named = member_array[table].tolist()
            for local, near in enumerate(lists):
                k = members[local]
                self.near[k] = named[local][:len(near)]
                self.near_distance[k] = spans[local][:len(near)]

    def refresh(self):
        self.pos = [0] * (len(self.segments) + 2)
        for position, s in enumerate(self.seq):
            self.pos[s] = position
        d = self.d
        seq = self.seq
        self.hop = [0.0] + [d(seq[k - 1], seq[k]) for k in range(1, len(seq))]
        self.spans = []
        position = 1
        for members, closing in zip(self.members, self.closing):
            self.spans.append((position, position + len(members)))
            position += len(members) + len(closing)

    def cost(self) -> float:
        return sum(self.hop)

    def set_ends(self, start: tuple[float, float], end: tuple[float, float]):
        """Move the scan-in and scan-out points, keeping the order."""
        for k, point in ((self.START, start), (self.END, end)):
            self.in_x[k] = self.out_x[k] = point[0]
            self.in_y[k] = self.out_y[k] = point[1]
            clear = self.router.clearance([point[0]], [point[1]])[0]
            self.in_clear[k] = self.out_clear[k] = clear
        self.refresh()

    def snapshot(self) -> tuple:
        return (list(self.seq), (self.in_x[self.START], self.in_y[self.START]),
                (self.in_x[self.END], self.in_y[self.END]))

    def restore(self, state: tuple):
        sequence, start, end = state
        self.seq = list(sequence)
        self.set_ends(start, end)

    def span_of(self, position: int) -> tuple[int, int]:
        return self.spans[self.run_of[self.seq[position]]]

    # greedy start
    def nearest_neighbour(self):
        d = self.d
        seq = [self.START]
        current = self.START
        for members, closing in zip(self.members, self.closing):
            left = set(members)
            member_array = np.array(members, dtype=np.int64)
            in_x = np.array([self.in_x[k] for k in members])
            in_y = np.array([self.in_y[k] for k in members])
            unvisited = np.ones(len(members), dtype=bool)
            local = {k: i for i, k in enumerate(members)}
            while left:
                choice = None
                if current < self.START:
                    best = math.inf
                    for k in self.near[current]:
                        if k in left:
                            value = d(current, k)
                            if value < best:
                                best, choice = value, k
                if choice is None:
                    x, y = self.out_x[current], self.out_y[current]
                    candidates = np.flatnonzero(unvisited)
                    manhattan = np.abs(in_x[candidates] - x) + np.abs(in_y[candidates] - y)
                    ranked = candidates[np.argsort(manhattan, kind="stable")]
                    best = math.inf
                    for i in ranked[:64].tolist():
                        k = int(member_array[i])
                        if abs(in_x[i] - x) + abs(in_y[i] - y) >= best:
                            break
                        value = d(current, k)
                        if value < best:
                            best, choice = value, k
                    if choice is None:
                        choice = int(member_array[ranked[0]])
                left.discard(choice)
                unvisited[local[choice]] = False
                seq.append(choice)
                current = choice
            for k in closing:
                seq.append(k)
                current = k
        seq.append(self.END)
        self.seq = seq
        self.refresh()

    # moves
    def _reversal_asymmetry(self, a: int, b: int) -> float:
        # Reversing positions a..b keeps the cost of every inner hop between two
        # single-point segments; hops next to a segment whose entry and exit pins
        # differ are recomputed.
        if not self.asymmetric:
            return 0.0
        hops = set()
        for s in self.asymmetric:
            p = self.pos[s]
            if a <= p <= b:
                if p > a:
                    hops.add(p)
                if p < b:
                    hops.add(p + 1)
        change = 0.0
        for t in hops:
            change += self.d(self.seq[t], self.seq[t - 1]) - self.hop[t]
        return change

    def _reverse(self, a: int, b: int):
        seq = self.seq
        hop = self.hop
        first_hop = self.d(seq[a - 1], seq[b])
        last_hop = self.d(seq[a], seq[b + 1])
        seq[a:b + 1] = seq[a:b + 1][::-1]
        hop[a + 1:b + 1] = hop[a + 1:b + 1][::-1]
        hop[a] = first_hop
        hop[b + 1] = last_hop
        pos = self.pos
        for p in range(a, b + 1):
            pos[seq[p]] = p
        if self.asymmetric:
            for s in self.asymmetric:
                p = pos[s]
                if a <= p <= b:
                    if p > a:
                        hop[p] = self.d(seq[p - 1], seq[p])
                    if p < b:
                        hop[p + 1] = self.d(seq[p], seq[p + 1])
        self.touched.extend((seq[a - 1], seq[a], seq[b], seq[b + 1]))

    def try_two_opt(self, s: int) -> bool:
        seq = self.seq
        hop = self.hop
        pos = self.pos
        d = self.d
        movable = self.movable
        symmetric = not self.asymmetric
        i = pos[s]

        # s gets a new successor: reverse i+1 .. j
        a = seq[i + 1]
        if movable[a]:
            low, high = self.span_of(i + 1)
            limit = hop[i + 1]
            for t, bound in zip(self.near[s], self.near_distance[s]):
                if bound >= limit:
                    break
                j = pos[t]
                if j <= i + 1 or j >= high or j < low:
                    continue
                gain = limit - d(s, t)
                if gain <= EPSILON:
                    continue
                delta = d(a, seq[j + 1]) - hop[j + 1] - gain
                if not symmetric:
                    delta += self._reversal_asymmetry(i + 1, j)
                if delta < -EPSILON:
                    self._reverse(i + 1, j)
                    return True

        # s gets a new predecessor: reverse j .. i-1
        b = seq[i - 1]
        if movable[b]:
            low, high = self.span_of(i - 1)
            limit = hop[i]
            for t, bound in zip(self.near[s], self.near_distance[s]):
                if bound >= limit:
                    break
                j = pos[t]
                if j >= i - 1 or j < low or j >= high:
                    continue
                gain = limit - d(t, s)
                if gain <= EPSILON:
                    continue
                delta = d(seq[j - 1], b) - hop[j] - gain
                if not symmetric:
                    delta += self._reversal_asymmetry(j, i - 1)
                if delta < -EPSILON:
                    self._reverse(j, i - 1)
                    return True
        return False

    def try_or_opt(self, s: int) -> bool:
        seq = self.seq
        hop = self.hop
        pos = self.pos
        d = self.d
        i = pos[s]
        low, high = self.span_of(i)
        for length in range(1, self.or_opt_segments + 1):
            last = i + length - 1
            if last >= high:
                break
            e = seq[last]
            removal = hop[i] + hop[last + 1] - d(seq[i - 1], seq[last + 1])
            if removal <= EPSILON:
                continue
            # after a neighbour of the block's first segment
            for t, bound in zip(self.near[s], self.near_distance[s]):
                if bound >= removal:
                    break
                p = pos[t] + 1
                if p < low or p > high or i <= p <= last + 1:
                    continue
                first = d(t, s)
                if first >= removal:
                    continue
                if first + d(e, seq[p]) - hop[p] - removal < -EPSILON:
                    self._move_block(i, length, p)
                    return True
            # before a neighbour of the block's last segment
            for t, bound in zip(self.near[e], self.near_distance[e]):
                if bound >= removal:
                    break
                p = pos[t]
                if p < low or p > high or i <= p <= last + 1:
                    continue
                second = d(e, t)
                if second >= removal:
                    continue
                if d(seq[p - 1], s) + second - hop[p] - removal < -EPSILON:
                    self._move_block(i, length, p)
                    return True
        return False

    def _move_block(self, i: int, length: int, p: int):
        seq = self.seq
        hop = self.hop
        d = self.d
        block = seq[i:i + length]
        inner = hop[i + 1:i + length]
        joined = d(seq[i - 1], seq[i + length])
        del seq[i:i + length]
        hop[i:i + length + 1] = [joined]
        target = p if p < i else p - length
        seq[target:target] = block
        first = d(seq[target - 1], block[0])
        last = d(block[-1], seq[target + length])
        hop[target:target + 1] = [first] + inner + [last]
        pos = self.pos
        for q in range(min(i, target), max(i, target) + length):
            pos[seq[q]] = q
        self.touched.extend((seq[target - 1], block[0], block[-1], seq[target + length]))
        if i < target:
            self.touched.extend((seq[i - 1], seq[i]))
        else:
            self.touched.extend((seq[i + length - 1], seq[i + length]))

    def improve(self, rounds: int = IMPROVE_ROUNDS, start: Optional[list[int]] = None):
        """2-opt and Or-opt from a queue of segments to look at, every segment at
        first (or those given), with the ends of every changed hop queued again.
        Further sweeps over all segments follow until one finds nothing."""
        movable = self.movable
        queue = start
        for _ in range(rounds):
            if queue is None:
                queue = [s for s in reversed(self.seq) if movable[s]]
            queued = set(queue)
            moves = 0
            while queue:
                s = queue.pop()
                queued.discard(s)
                self.touched = []
                if self.try_two_opt(s) or self.try_or_opt(s):
                    moves += 1
                    self.touched.append(s)
                    for t in self.touched:
                        if movable[t] and t not in queued:
                            queue.append(t)
                            queued.add(t)
            queue = None
            if moves == 0:
                break

    def improve_ends(self, reach: int = 32):
        """Improve after new ports: only the segments near either end are queued."""
        inner = self.seq[1:-1]
        near_ends = inner[:reach] + inner[-reach:]
        self.improve(start=[s for s in dict.fromkeys(near_ends) if self.movable[s]], rounds=1)

    def result(self) -> OrderedChain:
        segments = [self.segments[k] for k in self.seq[1:-1]]
        runs = [len(members) + len(closing) for members, closing in zip(self.members, self.closing)]
        return OrderedChain(segments, runs, self.cost())


def order_chain(runs: list[list[Segment]], start: tuple[float, float], end: tuple[float, float],
                router: Router, pinned: Optional[list[list[Segment]]] = None,
                improve: bool = True, initial: Optional[list[Segment]] = None,
                hop_cost: Optional[HopCost] = None,
                neighbour_count: int = NEIGHBOURS,
                or_opt_segments: int = OR_OPT_SEGMENTS) -> OrderedChain:
    """Order a chain from its scan-in point to its scan-out point.

    runs holds the movable segments of each class run in chain order; pinned holds
    the segments that must close each run (segments whose exit is in another
    class). Runs never mix, and every segment keeps its own direction. An initial
    order (for new ports, say) replaces the greedy start.

    hop_cost, if given, prices every hop instead of the wire length and the
    clock-gate change: it gets the two ends as path indices (segments in the
    order of runs and pinned, then the start and the end point) and the hop's
    length in microns, and must never return less than that length, because
    the neighbour search prunes on distance.
    """
    if pinned is None:
        pinned = [[] for _ in runs]
    path = ChainPath(runs, pinned, start, end, router, hop_cost, neighbour_count, or_opt_segments)
    if initial is None:
        path.nearest_neighbour()
    else:
        index = {id(segment): k for k, segment in enumerate(path.segments)}
        sequence = [index[id(segment)] for segment in initial]
        if sorted(sequence) != list(range(len(path.segments))):
            raise ValueError("the initial order does not hold the chain's segments")
        path.seq = [path.START] + sequence + [path.END]
        path.refresh()
        for k, s in enumerate(path.seq[1:-1], start=1):
            low, high = path.span_of(k)
            closing = path.closing[path.run_of[s]]
            if not (low <= k < high or s in closing):
                raise ValueError("the initial order mixes class runs")
    path.touched = []
    if improve:
        path.improve()
    return path.result()


# Port matching

def assign(cost: np.ndarray) -> list[int]:
    """Least-cost assignment of rows to columns (a square matrix), exactly, by
    shortest augmenting paths. Returns the column of every row."""
    cost = np.asarray(cost, dtype=float)
    n = cost.shape[0]
    if cost.shape != (n, n):
        raise ValueError("assignment needs a square cost matrix")
    if n == 0:
        return []
    if not np.all(np.isfinite(cost)):
        finite = cost[np.isfinite(cost)]
        big = (float(np.abs(finite).max()) if finite.size else 1.0) * (n + 1) + 1.0
        cost = np.where(np.isfinite(cost), cost, big)
    infinity = math.inf
    u = [0.0] * (n + 1)
    v = [0.0] * (n + 1)
    match = [0] * (n + 1)              # column -> row, 1-based, 0 = free
    way = [0] * (n + 1)
    rows = cost.tolist()
    for row in range(1, n + 1):
        match[0] = row
        column = 0
        least = [infinity] * (n + 1)
        used = [False] * (n + 1)
        while True:
            used[column] = True
            current = match[column]
            delta = infinity
            next_column = 0
            for j in range(1, n + 1):
                if not used[j]:
                    reduced = rows[current - 1][j - 1] - u[current] - v[j]
                    if reduced < least[j]:
                        least[j] = reduced
                        way[j] = column
                    if least[j] < delta:
                        delta = least[j]
                        next_column = j
            for j in range(n + 1):
                if used[j]:
                    u[match[j]] += delta
                    v[j] -= delta
                else:
                    least[j] -= delta
            column = next_column
            if match[column] == 0:
                break
        while column:
            previous = way[column]
            match[column] = match[previous]
            column = previous
    result = [0] * n
    for j in range(1, n + 1):
        result[match[j] - 1] = j - 1
    return result
