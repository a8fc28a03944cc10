import itertools
import random

import pytest

from basilisk.model import FALL, RISE, BasiliskError, EdgeClass
from basilisk.partition import bisect, class_changes, class_order, partition

from test_stitch_support import Builder


def design_with(counts, count, seed=3, max_length=10_000):
    """counts maps (clock, edge) to a number of free scan cells."""
    build = Builder(count, max_length=max_length)
    rng = random.Random(seed)
    for (clock, edge), number in counts.items():
        for k in range(number):
            build.scan_cell(f"{clock}_{edge}_{k}", clock, edge, rng.uniform(2, 98),
                            rng.uniform(2, 98))
    return build


def check_bins(bins, build, count):
    total = sum(s.length for s in build.segments)
    floor, ceil = total // count, -(-total // count)
    assert len(bins) == count
    seen = []
    for chain in bins:
        assert chain.length in (floor, ceil)
        assert chain.cell_count == chain.length
        edges = [edge_class.edge for edge_class in chain.classes]
        assert edges == sorted(edges, key=lambda e: e != FALL), "falling classes come first"
        assert len(set(chain.classes)) == len(chain.classes), "a class appears once per chain"
        for edge_class, segments in chain.runs:
            for segment in segments:
                assert segment.entry.edge_class == edge_class
                seen.append(segment.name)
    assert sorted(seen) == sorted(s.name for s in build.segments)
    assert sum(1 for chain in bins if chain.length == ceil) == total - floor * count or floor == ceil


def brute_force_changes(counts, count):
    """Fewest class changes over every way to deal class cells into chains of
    floor and ceil length."""
    total = sum(counts)
    floor, ceil = total // count, -(-total // count)
    longer = total - floor * count
    best = None

    def compositions(number, parts):
        if parts == 1:
            yield (number,)
            return
        for first in range(number + 1):
            for rest in compositions(number - first, parts - 1):
                yield (first,) + rest

    for split in itertools.product(*(list(compositions(c, count)) for c in counts)):
        lengths = [sum(column) for column in zip(*split)]
        if sorted(lengths) != sorted([ceil] * longer + [floor] * (count - longer)):
            continue
        changes = sum(max(0, sum(1 for column in chain if column) - 1)
                      for chain in zip(*split))
        best = changes if best is None else min(best, changes)
    return best


SMALL_CASES = [
    ([4, 5], 3),
    ([5, 4], 3),
    ([3, 3, 4], 2),
    ([2, 2, 3], 3),
    ([1, 1, 1, 1], 2),
    ([6, 1, 1], 4),
    ([3, 3, 3, 1], 5),
    ([5, 2, 2], 3),
    ([7, 3], 4),
    ([2, 3, 4], 3),
    ([4, 4, 1], 3),
    ([1, 2, 3, 4], 4),
    # cases where dealing the remainders out in class order is not minimal
    ([5, 3], 5),
    ([4, 3, 2, 6], 3),
    ([6, 6, 1], 2),
    ([6, 2, 1], 4),
    ([3, 3, 1, 4], 3),
    ([3, 3, 5], 3),
    ([3, 3, 2, 2], 2),
]


@pytest.mark.parametrize("counts, count", SMALL_CASES)
def test_class_changes_are_minimal_on_small_cases(counts, count):
    classes = [("clk_a", FALL), ("clk_b", FALL), ("clk_a", RISE), ("clk_b", RISE)]
    build = design_with(dict(zip(classes, counts)), count)
    bins = partition(build.segments, count, 10_000)
    check_bins(bins, build, count)
    assert class_changes(bins) == brute_force_changes(counts, count)


def test_classes_take_whole_chains_where_they_fit():
    counts = {("clk_a", RISE): 95, ("clk_b", RISE): 61, ("clk_a", FALL): 24}
    build = design_with(counts, 6)
    bins = partition(build.segments, 6, 10_000)
    check_bins(bins, build, 6)
    whole = {}
    for chain in bins:
        if len(chain.runs) == 1:
            key = chain.classes[0]
            whole[key] = whole.get(key, 0) + 1
    # chains of 30 cells: 95 -> 3 whole, 61 -> 2 whole, 24 -> none
    assert whole[EdgeClass("clk_a", RISE)] == 3
    assert whole[EdgeClass("clk_b", RISE)] == 2
    assert class_changes(bins) == 2


def test_falling_classes_come_first_in_mixed_chains():
    counts = {("clk_a", RISE): 3, ("clk_b", FALL): 2, ("clk_a", FALL): 2, ("clk_b", RISE): 2}
    build = design_with(counts, 1)
    bins = partition(build.segments, 1, 100)
    check_bins(bins, build, 1)
    assert [str(c) for c in bins[0].classes] == ["clk_a:fall", "clk_b:fall", "clk_a:rise",
                                                  "clk_b:rise"]


def test_segments_are_never_split_and_lengths_stay_exact():
    build = Builder(3)
    rng = random.Random(5)
    for k in range(4):
        cells = [build.scan_cell(f"u_sync{k}/s{j}_reg", "clk", RISE, rng.uniform(2, 98),
                                 rng.uniform(2, 98), segment=False) for j in range(2)]
        build.fixed(f"sync{k}", cells, sync=True)
    for k in range(9):
        build.scan_cell(f"r{k}", "clk", RISE, rng.uniform(2, 98), rng.uniform(2, 98))
    bins = partition(build.segments, 3, 100)
    check_bins(bins, build, 3)
    for chain in bins:
        for _, segments in chain.runs:
            for segment in segments:
                if segment.name.startswith("sync"):
                    assert segment.length == 2


def test_segments_that_cannot_fill_exact_lengths_are_refused():
    build = Builder(2)
    for k in range(3):
        cells = [build.scan_cell(f"pair{k}_{j}", "clk", RISE, 10 + k, 10 + j, segment=False)
                 for j in range(2)]
        build.fixed(f"pair{k}", cells)
    with pytest.raises(BasiliskError, match="cannot be packed into chains of exactly 3 cells"):
        partition(build.segments, 2, 100)


def test_bisection_gives_exact_counts_and_compact_groups():
    build = Builder(1)
    for k in range(40):
        x = 10 + (k % 10) * 8
        y = 10 if k < 20 else 90
        build.scan_cell(f"r{k}", "clk", RISE, x, y + (k // 10) % 2)
    groups = bisect(build.segments, [20, 20])
    assert [sum(s.length for s in g) for g in groups] == [20, 20]
    for group in groups:
        ys = {round(s.entry.y) // 50 for s in group}
        assert len(ys) == 1, "the cut runs between the two rows"
    groups = bisect(build.segments, [7, 13, 9, 11])
    assert [sum(s.length for s in g) for g in groups] == [7, 13, 9, 11]


def test_a_fixed_rise_to_fall_segment_is_refused_with_both_cells():
    build = Builder(1)
    first = build.scan_cell("u_x/a_reg", "clk", RISE, 10, 10, segment=False)
    second = build.scan_cell("u_x/b_reg", "clk", FALL, 12, 10, segment=False)
    build.fixed("bad", [first, second])
    with pytest.raises(BasiliskError, match="bad.*u_x/a_reg.*u_x/b_reg"):
        partition(build.segments, 1, 100)


def test_class_order_keeps_fixed_segment_directions():
    build = Builder(1)
    first = build.scan_cell("b0", "clk_b", FALL, 10, 10, segment=False)
    second = build.scan_cell("a0", "clk_a", FALL, 12, 10, segment=False)
    build.fixed("b_then_a", [first, second])
    build.scan_cell("a1", "clk_a", FALL, 14, 10)
    build.scan_cell("b1", "clk_b", RISE, 16, 10)
    order = class_order(build.segments)
    assert [str(c) for c in order] == ["clk_b:fall", "clk_a:fall", "clk_b:rise"]


@pytest.mark.parametrize("corner", [(6, 6), (30, 30), (6, 30)])
def test_a_segment_as_long_as_the_longest_chain_gets_that_chain(corner):
    # seven cells in three chains: 3, 2, 2, and the three-cell segment must
    # take the chain of three wherever it lies
    build = Builder(3)
    cells = [build.scan_cell(f"s{k}_reg", "clk", RISE, corner[0] + k, corner[1], segment=False)
             for k in range(3)]
    build.fixed("kept_order", cells)
    for k, (x, y) in enumerate([(16, 6), (28, 8), (8, 18), (26, 20)]):
        build.scan_cell(f"b{k}_reg", "clk", RISE, x, y)
    bins = partition(build.segments, 3, 10)
    check_bins(bins, build, 3)
    holder = [b for b in bins if any(s.name == "kept_order" for _, ss in b.runs for s in ss)]
    assert len(holder) == 1 and holder[0].length == 3


def test_a_class_change_inside_a_segment_keeps_its_two_classes_together():
    # clk_a:fall first by name would leave the segment's clk_a:rise cell
    # feeding clk_b:fall
    build = Builder(1)
    entry = build.scan_cell("xf_reg", "clk_a", FALL, 10, 10, segment=False)
    exit_cell = build.scan_cell("xr_reg", "clk_a", RISE, 12, 10, segment=False)
    build.fixed("cross", [entry, exit_cell])
    build.scan_cell("fa0_reg", "clk_a", FALL, 14, 10)
    build.scan_cell("fb0_reg", "clk_b", FALL, 16, 10)
    build.scan_cell("fb1_reg", "clk_b", FALL, 18, 10)
    build.scan_cell("rb0_reg", "clk_b", RISE, 20, 10)
    assert [str(c) for c in class_order(build.segments)] == [
        "clk_b:fall", "clk_a:fall", "clk_a:rise", "clk_b:rise"]
    bins = partition(build.segments, 1, 100)
    check_bins(bins, build, 1)


def test_falling_joins_stay_next_to_each_other_too():
    build = Builder(1)
    entry = build.scan_cell("c0", "clk_c", FALL, 10, 10, segment=False)
    exit_cell = build.scan_cell("a0", "clk_a", FALL, 12, 10, segment=False)
    build.fixed("c_then_a", [entry, exit_cell])
    build.scan_cell("b0", "clk_b", FALL, 14, 10)
    order = [str(c) for c in class_order(build.segments)]
    assert order == ["clk_b:fall", "clk_c:fall", "clk_a:fall"]


def test_a_second_falling_to_rising_join_is_kept_as_an_order_only():
    build = Builder(1)
    for clock, x in (("clk_a", 10), ("clk_b", 20)):
        entry = build.scan_cell(f"{clock}_f", clock, FALL, x, 10, segment=False)
        exit_cell = build.scan_cell(f"{clock}_r", clock, RISE, x + 2, 10, segment=False)
        build.fixed(f"cross_{clock}", [entry, exit_cell])
    order = [str(c) for c in class_order(build.segments)]
    # only clk_a's join makes a block; clk_b:fall still leads clk_b:rise
    assert order == ["clk_b:fall", "clk_a:fall", "clk_a:rise", "clk_b:rise"]


def test_joins_that_contradict_each_other_are_refused():
    build = Builder(1)
    first = build.scan_cell("a0", "clk_a", FALL, 10, 10, segment=False)
    second = build.scan_cell("b0", "clk_b", FALL, 12, 10, segment=False)
    build.fixed("a_then_b", [first, second])
    third = build.scan_cell("b1", "clk_b", FALL, 14, 10, segment=False)
    fourth = build.scan_cell("a1", "clk_a", FALL, 16, 10, segment=False)
    build.fixed("b_then_a", [third, fourth])
    with pytest.raises(BasiliskError, match="contradictory orders"):
        class_order(build.segments)
