import random

import pytest

from basilisk.model import FALL, RISE, Rect, Segment
from basilisk.order import ChainPath, Router, order_chain, path_cost

from test_stitch_support import Builder


def free_cells(build, count, rng, clock="clk", edge=RISE, obstacles=()):
    cells = []
    while len(cells) < count:
        x, y = rng.uniform(1, 99), rng.uniform(1, 99)
        if any(o.x0 < x < o.x1 and o.y0 < y < o.y1 for o in obstacles):
            continue
        cells.append(build.scan_cell(f"{clock}_{edge}_{len(build.cells)}", clock, edge, x, y,
                                     segment=False))
    return cells


def recomputed(path):
    d = path.d
    seq = path.seq
    return [0.0] + [d(seq[k - 1], seq[k]) for k in range(1, len(seq))]


class Watch:
    """Checks after every move that the kept hop costs are exact and that the
    total went down."""

    def __init__(self, path):
        self.path = path
        self.cost = sum(recomputed(path))
        self.moves = {"reverse": 0, "move": 0}
        reverse, move = path._reverse, path._move_block

        def watched_reverse(*args):
            reverse(*args)
            self.check("reverse")

        def watched_move(*args):
            move(*args)
            self.check("move")

        path._reverse = watched_reverse
        path._move_block = watched_move

    def check(self, kind):
        exact = recomputed(self.path)
        assert self.path.hop == pytest.approx(exact)
        total = sum(exact)
        assert total < self.cost - 1e-9, f"{kind} did not lower the cost"
        self.cost = total
        self.moves[kind] += 1
        positions = {s: p for p, s in enumerate(self.path.seq)}
        assert positions == {s: self.path.pos[s] for s in self.path.seq}


def mixed_instance(seed, obstacles=()):
    rng = random.Random(seed)
    build = Builder(1, obstacles=obstacles)
    fall = [Segment(c.instance, [c]) for c in free_cells(build, 60, rng, "clk_a", FALL, obstacles)]
    rise = [Segment(c.instance, [c]) for c in free_cells(build, 90, rng, "clk_a", RISE, obstacles)]
    # a few two-cell segments with distinct entry and exit pins
    for k in range(6):
        pair = free_cells(build, 2, rng, "clk_a", RISE, obstacles)
        rise.append(Segment(f"pair{k}", pair, fixed=True))
    closing_cells = free_cells(build, 1, rng, "clk_a", FALL, obstacles) + \
        free_cells(build, 1, rng, "clk_a", RISE, obstacles)
    closing = Segment("fall_to_rise", closing_cells, fixed=True)
    return build, [fall, rise], [[closing], []]


@pytest.mark.parametrize("seed", range(4))
def test_every_move_lowers_the_cost_and_keeps_hops_exact(seed):
    obstacles = [Rect(30, 30, 55, 60), Rect(60, 10, 70, 45)] if seed % 2 else []
    build, runs, pinned = mixed_instance(seed, obstacles)
    router = Router(obstacles)
    path = ChainPath(runs, pinned, (0, 50), (100, 50), router)
    path.nearest_neighbour()
    greedy = path.cost()
    assert greedy == pytest.approx(sum(recomputed(path)))
    watch = Watch(path)
    path.touched = []
    path.improve()
    assert watch.moves["reverse"] > 0 and watch.moves["move"] > 0
    assert path.cost() < greedy

    result = path.result()
    assert result.cost == pytest.approx(path_cost(result.segments, (0, 50), (100, 50), router))


def test_class_runs_stay_in_order_and_closing_segments_end_their_run():
    build, runs, pinned = mixed_instance(9)
    result = order_chain(runs, pinned=pinned, start=(0, 50), end=(100, 50), router=Router([]))
    assert result.runs == [len(runs[0]) + 1, len(runs[1])]
    first_run = result.segments[:result.runs[0]]
    assert all(s.entry.edge == FALL for s in first_run)
    assert first_run[-1].name == "fall_to_rise"
    assert all(s.entry.edge == RISE for s in result.segments[result.runs[0]:])
    assert sorted(s.name for s in result.segments) == sorted(
        s.name for group in runs + pinned for s in group)


def test_segments_keep_their_direction():
    build, runs, pinned = mixed_instance(11)
    result = order_chain(runs, pinned=pinned, start=(0, 50), end=(100, 50), router=Router([]))
    original = {s.name: [c.instance for c in s.cells] for group in runs + pinned for s in group}
    for segment in result.segments:
        assert [c.instance for c in segment.cells] == original[segment.name]


def line_of_cells(positions):
    build = Builder(1)
    return [Segment(f"c{k}", [build.scan_cell(f"c{k}", "clk", RISE, x, y, segment=False)])
            for k, (x, y) in enumerate(positions)]


def test_two_opt_removes_a_crossing():
    segments = line_of_cells([(10, 10), (20, 20), (20, 10), (10, 20)])
    start, end = (0, 10), (30, 20)
    path = ChainPath([segments], [[]], start, end, Router([]))
    path.seq = [path.START, 0, 1, 2, 3, path.END]
    path.refresh()
    path.touched = []
    crossing = path.cost()
    assert path.try_two_opt(0) or path.try_two_opt(1) or path.try_two_opt(2)
    assert path.cost() < crossing
    assert path.cost() == pytest.approx(sum(recomputed(path)))


def test_or_opt_moves_a_stray_cell_back():
    positions = [(x, 50) for x in range(10, 100, 10)]
    segments = line_of_cells(positions)
    stray = segments.pop(4)
    initial = segments + [stray]
    result = order_chain([initial], start=(0, 50), end=(100, 50), router=Router([]),
                         initial=initial)
    assert [s.name for s in result.segments] == [f"c{k}" for k in range(9)]
    assert result.cost == pytest.approx(100)


def test_a_bad_initial_order_is_refused():
    segments = line_of_cells([(10, 10), (20, 20)])
    with pytest.raises(ValueError):
        order_chain([segments], start=(0, 0), end=(30, 30), router=Router([]),
                    initial=segments[:1])


def test_the_order_goes_round_a_macro_once():
    # two columns of cells 12 um apart with a wall between them, open at the top:
    # without the wall the best order zigzags across it, with the wall it goes up
    # one column and down the other
    build = Builder(1)
    wall = Rect(45, 0, 55, 90)
    cells = []
    for k in range(6):
        y = 10 + 15 * k
        cells.append(build.scan_cell(f"l{k}", "clk", RISE, 44, y, segment=False))
        cells.append(build.scan_cell(f"r{k}", "clk", RISE, 56, y, segment=False))
    segments = [Segment(c.instance, [c]) for c in cells]
    start, end = (44, 0), (56, 0)
    walled = Router([wall])
    aware = order_chain([segments], start=start, end=end, router=walled)
    blind = order_chain([segments], start=start, end=end, router=Router([]))
    assert aware.cost < path_cost(blind.segments, start, end, walled)

    def crossings(result):
        sides = [s.name[0] for s in result.segments]
        return sum(1 for a, b in zip(sides, sides[1:]) if a != b)
    assert crossings(aware) == 1
    assert crossings(blind) > 1
    assert aware.cost == pytest.approx(10 + 75 + (90 - 85) * 2 + 12 + 75 + 10)
