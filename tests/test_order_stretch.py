import math
import random

import pytest

import basilisk.order
import basilisk.reorder
from basilisk.model import FALL, RISE, Segment
from basilisk.order import ChainPath, Router, order_chain

from test_order_path import Watch, mixed_instance
from test_reorder_rounds import cell, chain, names, reorder, time_pairs, timing_model
from test_stitch_support import Builder

# wire of two repair buffers, and a hop that no order may keep
PENALTY = 50.0
FORBIDDEN = 1e6


class BlockCase:
    """A falling run of two segments ahead of a rising run that holds two blocks, A and B.

    The stitched order holds B ahead of A. The hook prices the pairs of that order
    and those of A ahead of B, and forbids every other pair, reversed hops too.
    Only a stretch that carries a whole block can therefore reach A ahead of B.
    """

    start = (0.0, 50.0)
    end = (98.0, 50.0)

    def __init__(self, first_size: int, second_size: int):
        build = Builder(1)
        self.lead = [self.two_cells(build, f"f{k}", FALL, 2.0 + 2.0 * k, 40.0) for k in range(2)]
        self.first = [self.two_cells(build, f"a{k}", RISE, 4.0 + 1.2 * k, 50.0) for k in range(first_size)]
        offset = 4.0 + 1.2 * first_size
        self.second = [self.two_cells(build, f"b{k}", RISE, offset + 1.2 * k, 50.0) for k in range(second_size)]
        self.runs = [self.lead, self.first + self.second]

        # hook indices: the runs in order, then the scan-in and scan-out points
        self.index = {id(s): k for k, s in enumerate(self.lead + self.first + self.second)}
        self.points = len(self.index)
        self.target = self.lead + self.first + self.second
        self.initial = self.lead + self.second + self.first
        self.wanted = self.pairs(self.target)
        self.stitched = self.pairs(self.initial) - self.wanted

    @staticmethod
    def two_cells(build: Builder, name: str, edge: str, x: float, y: float) -> Segment:
        cells = [build.scan_cell(f"{name}_in", "clk", edge, x, y, segment=False),
                 build.scan_cell(f"{name}_out", "clk", edge, x + 0.5, y + 0.3, segment=False)]
        return Segment(name, cells, fixed=True)

    def pairs(self, order: list[Segment]) -> set[tuple[int, int]]:
        sequence = [self.points] + [self.index[id(s)] for s in order] + [self.points + 1]
        return set(zip(sequence, sequence[1:]))

    def hop_cost(self, a: int, b: int, length: float) -> float:
        if (a, b) in self.wanted:
            return length
        if (a, b) in self.stitched:
            return length + PENALTY
        return length + FORBIDDEN

    def cost(self, order: list[Segment]) -> float:
        total = 0.0
        x, y = self.start
        for segment in order:
            total += abs(segment.entry.x - x) + abs(segment.entry.y - y)
            x, y = segment.exit.x, segment.exit.y
        total += abs(self.end[0] - x) + abs(self.end[1] - y)
        return total + PENALTY * len(self.pairs(order) & self.stitched)

    def order(self, longest: int | None = None):
        options = {} if longest is None else {"or_opt_segments": longest}
        return order_chain(self.runs, self.start, self.end, Router([]), initial=self.initial,
                           hop_cost=self.hop_cost, **options)


def segment_names(order) -> list[str]:
    return [s.name for s in order]


def check_kept(case: BlockCase, result):
    assert sorted(segment_names(result.segments)) == sorted(segment_names(case.target))
    assert result.runs == [len(run) for run in case.runs]
    assert segment_names(result.segments[:len(case.lead)]) == segment_names(case.lead)
    rising = {s.name for s in case.runs[1]}
    assert {s.name for s in result.segments[len(case.lead):]} == rising
    for segment in result.segments:
        assert [c.instance for c in segment.cells] == [f"{segment.name}_in", f"{segment.name}_out"]


# Block moves

def test_the_case_needs_the_block_move():
    case = BlockCase(5, 5)
    assert case.cost(case.target) < case.cost(case.initial) - 2 * PENALTY
    assert len(case.stitched) == 3


@pytest.mark.parametrize("longest, reaches", [(1, False), (3, False), (4, False), (5, True), (6, True),
                                              (32, True)])
def test_a_block_moves_only_with_a_stretch_as_long_as_the_block(longest, reaches):
    case = BlockCase(5, 5)
    result = case.order(longest)
    expected = case.target if reaches else case.initial
    assert segment_names(result.segments) == segment_names(expected)
    assert result.cost == pytest.approx(case.cost(expected))
    check_kept(case, result)


def test_the_shorter_block_is_the_one_that_must_fit():
    case = BlockCase(4, 9)
    assert segment_names(case.order(3).segments) == segment_names(case.initial)
    result = case.order(4)
    assert segment_names(result.segments) == segment_names(case.target)
    assert result.cost == pytest.approx(case.cost(case.target))
    check_kept(case, result)


# Stretch limits

def test_the_stitch_carries_three_segments_by_default():
    assert basilisk.order.OR_OPT_SEGMENTS == 3
    for size, reaches in ((3, True), (4, False), (5, False)):
        case = BlockCase(size, size)
        default, three = case.order(), case.order(3)
        expected = case.target if reaches else case.initial
        assert segment_names(default.segments) == segment_names(three.segments) == segment_names(expected)
        assert default.cost == pytest.approx(three.cost)


def test_the_reorder_carries_thirty_two_segments():
    assert basilisk.reorder.OR_OPT_SEGMENTS == 32
    for size, reaches in ((32, True), (33, False)):
        case = BlockCase(size, size)
        result = case.order(basilisk.reorder.OR_OPT_SEGMENTS)
        expected = case.target if reaches else case.initial
        assert segment_names(result.segments) == segment_names(expected)
        check_kept(case, result)


def timed_blocks(size: int):
    """F, B, A, L in chain order. The timer passed every hop of F, A, B, L, and the
    model calls every pair that the timer has not timed 100 ps short."""
    first = [cell(f"a{k}", 2.0 + 2.0 * k) for k in range(size)]
    second = [cell(f"b{k}", 2.0 + 2.0 * (size + k)) for k in range(size)]
    head, tail = cell("F", 0.0), cell("L", 2.0 + 4.0 * size)
    stitched = [head] + second + first + [tail]
    wanted = [head] + first + second + [tail]
    model = timing_model(stitched, slow=-80.0, fast=-80.0)

    # short by 15 ps on the stitched pairs that close a block
    slacks = {(p.instance, q.instance): (50.0, 50.0) for order in (stitched, wanted) for p, q in zip(order, order[1:])}
    for p, q in ((head, second[0]), (second[-1], first[0]), (first[-1], tail)):
        slacks[(p.instance, q.instance)] = (5.0, 5.0)
    time_pairs(model, slacks)
    return chain(*stitched), model, [c.instance for c in wanted]


@pytest.mark.parametrize("size, moves", [(5, True), (32, True), (33, False)])
def test_the_reorder_moves_a_block_of_up_to_thirty_two_units(size, moves):
    found, model, wanted = timed_blocks(size)
    reordered, changed = reorder(found, model)
    assert changed == moves
    assert names(reordered) == (wanted if moves else names(found))


@pytest.mark.parametrize("longest", [0, -1, -32])
def test_a_stretch_below_one_segment_is_refused(longest):
    case = BlockCase(2, 2)
    with pytest.raises(ValueError):
        case.order(longest)
    with pytest.raises(ValueError):
        ChainPath(case.runs, [[], []], case.start, case.end, Router([]), or_opt_segments=longest)


# Class runs

def run_labels(path: ChainPath, runs, pinned) -> list[tuple[int, bool]]:
    label = {}
    for r, (movable, closing) in enumerate(zip(runs, pinned)):
        label.update({id(s): (r, False) for s in movable})
        label.update({id(s): (r, True) for s in closing})
    return [label[id(path.segments[k])] for k in path.seq[1:-1]]


def check_runs(path: ChainPath, runs, pinned):
    labels = run_labels(path, runs, pinned)
    assert [r for r, _ in labels] == sorted(r for r, _ in labels), "a stretch crossed into another run"
    for r, closing in enumerate(pinned):
        held = [is_closing for run, is_closing in labels if run == r]
        assert held == [False] * len(runs[r]) + [True] * len(closing), f"run {r} lost its closing segments"


def checked_moves(path: ChainPath, runs, pinned) -> list[int]:
    """Checks the runs after every Or-opt move, and keeps each move's stretch."""
    lengths = []
    move = path._move_block

    def checked_move(i, length, p):
        move(i, length, p)
        lengths.append(length)
        check_runs(path, runs, pinned)

    path._move_block = checked_move
    return lengths


@pytest.mark.parametrize("seed", range(8))
def test_mixed_chains_keep_their_runs_with_long_stretches(seed):
    runs, pinned = mixed_instance(seed)[1:]
    path = ChainPath(runs, pinned, (0, 50), (100, 50), Router([]), or_opt_segments=32)
    path.nearest_neighbour()
    path.touched = []
    lengths = checked_moves(path, runs, pinned)
    path.improve()
    assert lengths, "no Or-opt move was made"

    result = path.result()
    assert result.runs == [len(runs[0]) + 1, len(runs[1])]
    first_run = result.segments[:result.runs[0]]
    assert all(s.entry.edge == FALL for s in first_run)
    assert first_run[-1].name == "fall_to_rise"
    assert all(s.entry.edge == RISE for s in result.segments[result.runs[0]:])
    assert sorted(s.name for s in result.segments) == sorted(s.name for group in runs + pinned for s in group)
    original = {s.name: [c.instance for c in s.cells] for group in runs + pinned for s in group}
    assert all([c.instance for c in s.cells] == original[s.name] for s in result.segments)


# Moves lower the cost

def skew_cost(count: int, seed: int):
    """Wire plus 25 um for each 15 ps that a hop falls short of a 20 ps margin, with
    random clock arrivals, so that a hop and its reverse differ."""
    rng = random.Random(seed)
    arrival = [rng.uniform(0.0, 60.0) for _ in range(count)] + [0.0, 0.0]

    def cost(a: int, b: int, length: float) -> float:
        shortfall = max(0.0, 20.0 + arrival[b] - arrival[a] - 1.5 * length)
        return length + 25.0 * math.ceil(shortfall / 15.0 - 1e-9)
    return cost


@pytest.mark.parametrize("seed", range(4))
def test_every_long_stretch_move_lowers_the_cost(seed):
    build, runs, pinned = mixed_instance(seed)
    count = sum(len(group) for group in runs + pinned)
    path = ChainPath(runs, pinned, (0, 50), (100, 50), Router([]), hop_cost=skew_cost(count, seed),
                     or_opt_segments=32)
    path.nearest_neighbour()
    greedy = path.cost()
    watch = Watch(path)
    lengths = checked_moves(path, runs, pinned)
    path.touched = []
    path.improve()
    assert watch.moves["move"] > 0
    assert max(lengths) > 3, f"no move carried more than three segments: {sorted(set(lengths))}"
    assert path.cost() < greedy
    assert path.cost() == pytest.approx(watch.cost)
