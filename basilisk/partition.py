"""Chain sizing and the partition of scan segments into chains."""

from __future__ import annotations

import heapq
import itertools
from dataclasses import dataclass, field

import numpy as np

from basilisk.model import FALL, RISE, BasiliskError, EdgeClass, Segment

# Exact grouping of the remainders is tried up to this many classes, and every
# choice of one whole chain more or less per class up to the second figure
EXACT_CLASSES = 10
EXACT_WHOLE_CLASSES = 6


@dataclass
class ChainBin:
    """The segments of one chain, grouped in class runs in chain order."""
    length: int
    runs: list[tuple[EdgeClass, list[Segment]]] = field(default_factory=list)

    @property
    def classes(self) -> list[EdgeClass]:
        return [edge_class for edge_class, _ in self.runs]

    @property
    def cell_count(self) -> int:
        return sum(segment.length for _, segments in self.runs for segment in segments)


# Sizing

def chain_sizes(total: int, count: int, max_length: int,
                segments: list[Segment] = ()) -> list[int]:
    """Lengths of the chains, longest first: every one floor(F/N) or ceil(F/N)."""
    if count <= 0:
        raise BasiliskError(f"the plan asks for {count} chains")
    if total < count:
        raise BasiliskError(f"{total} scan cells cannot fill {count} chains "
                            f"(every chain needs at least one cell)")
    floor = total // count
    ceil = -(-total // count)
    if ceil > max_length:
        raise BasiliskError(
            f"the plan cannot balance: {total} scan cells in {count} chains need chains of "
            f"{ceil} cells, above max_length {max_length}")
    for segment in segments:
        if segment.length > ceil:
            raise BasiliskError(
                f"the plan cannot balance: segment {segment.name} holds {segment.length} cells, "
                f"more than the {ceil} of the longest chain ({total} cells in {count} chains)")
    longer = total - floor * count
    return [ceil] * longer + [floor] * (count - longer)


# Edge classes

def segment_classes(segment: Segment) -> list[EdgeClass]:
    """Class runs of a segment in order, each class once per run."""
    classes: list[EdgeClass] = []
    for cell in segment.cells:
        if not classes or classes[-1] != cell.edge_class:
            classes.append(cell.edge_class)
    return classes


def check_segment(segment: Segment) -> None:
    for before, after in zip(segment.cells, segment.cells[1:]):
        if before.edge == RISE and after.edge == FALL:
            raise BasiliskError(
                f"segment {segment.name} holds a rise-to-fall change from {before.instance} "
                f"({before.edge_class}) to {after.instance} ({after.edge_class})")


def _class_key(edge_class: EdgeClass):
    return (0 if edge_class.edge == FALL else 1, edge_class.clock)


def _join_blocks(classes: set[EdgeClass], changes: set[tuple[EdgeClass, EdgeClass]]):
    """Join the two classes of each segment's class change into blocks that stay
    next to each other, where a class can keep one neighbour on each side."""
    successor: dict[EdgeClass, EdgeClass] = {}
    predecessor: dict[EdgeClass, EdgeClass] = {}

    def block_of(edge_class: EdgeClass) -> list[EdgeClass]:
        head = edge_class
        while head in predecessor:
            head = predecessor[head]
        block = [head]
        while block[-1] in successor:
            block.append(successor[block[-1]])
        return block

    def mixed(block: list[EdgeClass]) -> bool:
        return len({c.edge for c in block}) > 1

    for first, second in sorted(changes, key=lambda pair: (_class_key(pair[0]), _class_key(pair[1]))):
        if first in successor or second in predecessor:
            continue
        before, after = block_of(first), block_of(second)
        if before[0] == after[0]:
            continue
        joined = before + after
        edges = [c.edge for c in joined]
        if edges != sorted(edges, key=lambda edge: edge != FALL):
            continue
        others = {tuple(block_of(c)) for c in classes} - {tuple(before), tuple(after)}
        if mixed(joined) and any(mixed(list(block)) for block in others):
            continue
        successor[first] = second
        predecessor[second] = first

    heads = [c for c in classes if c not in predecessor]
    return [block_of(head) for head in heads]


def class_order(segments: list[Segment]) -> list[EdgeClass]:
    """Every falling class ahead of every rising class, a segment's own class
    changes kept in their direction and, where they can be, next to each other."""
    classes: set[EdgeClass] = set()
    changes: set[tuple[EdgeClass, EdgeClass]] = set()
    for segment in segments:
        runs = segment_classes(segment)
        classes.update(runs)
        changes.update(zip(runs, runs[1:]))

    # blocks of falling classes, then the one that goes from falling to rising,
    # then rising classes
    blocks = _join_blocks(classes, changes)
    block_index = {c: k for k, block in enumerate(blocks) for c in block}
    place = {c: block.index(c) for block in blocks for c in block}

    def key(k: int):
        edges = {c.edge for c in blocks[k]}
        kind = 1 if len(edges) > 1 else (0 if FALL in edges else 2)
        return (kind, blocks[k][0].clock)

    after: dict[int, set[int]] = {}
    contradicted: set[EdgeClass] = set()
    for first, second in changes:
        if block_index[first] != block_index[second]:
            after.setdefault(block_index[first], set()).add(block_index[second])
        elif place[first] > place[second]:
            contradicted.update(blocks[block_index[first]])
    waiting = {k: 0 for k in range(len(blocks))}
    for seconds in after.values():
        for second in seconds:
            waiting[second] += 1
    ready = [(key(k), k) for k in waiting if waiting[k] == 0]
    heapq.heapify(ready)
    order: list[EdgeClass] = []
    done = 0
    while ready:
        _, k = heapq.heappop(ready)
        order.extend(blocks[k])
        done += 1
        for second in after.get(k, ()):
            waiting[second] -= 1
            if waiting[second] == 0:
                heapq.heappush(ready, (key(second), second))
    if done != len(blocks) or contradicted:
        stuck = sorted(str(c) for c in classes if c not in order or c in contradicted)
        raise BasiliskError(f"fixed segments ask for the classes {', '.join(stuck)} in "
                            f"contradictory orders")
    for first, second in zip(order, order[1:]):
        if first.edge == RISE and second.edge == FALL:
            raise BasiliskError(f"fixed segments force {first} ahead of {second}, a "
                                f"rise-to-fall change")
    return order


# Exact splits of a set of segments

class _Points:
    def __init__(self, segments: list[Segment]):
        self.segments = segments
        self.length = np.array([s.length for s in segments], dtype=np.int64)
        self.x = np.array([s.cells[0].x if len(s.cells) == 1
                           else sum(c.x for c in s.cells) / s.length for s in segments])
        self.y = np.array([s.cells[0].y if len(s.cells) == 1
                           else sum(c.y for c in s.cells) / s.length for s in segments])


def packs(lengths: list[int], sizes: list[int]) -> bool:
    """Whether segments of these lengths fit into chains of these sizes, longest
    first into the tightest chain that takes it; single cells fill the rest."""
    room = sorted(sizes)
    for length in sorted((n for n in lengths if n > 1), reverse=True):
        fits = [k for k, left in enumerate(room) if left >= length]
        if not fits:
            return False
        room[fits[0]] -= length
        room.sort()
    return True


def _split_exact(indices: np.ndarray, lengths: np.ndarray, left_sizes: list[int],
                 right_sizes: list[int]) -> tuple[np.ndarray, np.ndarray]:
    """The first sum(left_sizes) cells of an ordered index list, taking segments whole.

    A segment that would overshoot, or that no chain on its side could hold, is
    passed to the other side and the next ones are tried, so the cut lands close
    to its place along the order.
    """
    target = sum(left_sizes)
    lens = lengths[indices]
    if target <= 0:
        return indices[:0], indices
    if np.all(lens == 1):
        return indices[:target], indices[target:]

    lens_list = lens.tolist()
    taken = np.zeros(len(indices), dtype=bool)
    left_multi: list[int] = []
    total = 0
    for k, length in enumerate(lens_list):
        if length > max(right_sizes):
            taken[k] = True
            left_multi.append(length)
            total += length
    for k, length in enumerate(lens_list):
        if total == target:
            break
        if taken[k] or total + length > target:
            continue
        if length > 1 and not packs(left_multi + [length], left_sizes):
            continue
        taken[k] = True
        total += length
        if length > 1:
            left_multi.append(length)
    right_multi = [n for n, t in zip(lens_list, taken.tolist()) if not t and n > 1]
    if total == target and packs(left_multi, left_sizes) and packs(right_multi, right_sizes):
        return indices[taken], indices[~taken]
    return _split_subset_sum(indices, lens, left_sizes, right_sizes)


def _split_subset_sum(indices: np.ndarray, lens: np.ndarray, left_sizes: list[int],
                      right_sizes: list[int]) -> tuple[np.ndarray, np.ndarray]:
    # The greedy cut failed, so the longer segments are chosen by subset sum and
    # the rest of each side is filled with single cells in order.
    target = sum(left_sizes)
    lens_list = lens.tolist()
    long_positions = [k for k, length in enumerate(lens_list) if length > 1]
    singles = [k for k, length in enumerate(lens_list) if length == 1]
    reach = [1]
    for k in long_positions:
        reach.append(reach[-1] | (reach[-1] << lens_list[k]))
    for best in range(target, max(-1, target - len(singles) - 1), -1):
        if not (reach[-1] >> best) & 1:
            continue
        chosen = set()
        total = best
        for step in range(len(long_positions), 0, -1):
            k = long_positions[step - 1]
            if not (reach[step - 1] >> total) & 1:
                chosen.add(k)
                total -= lens_list[k]
        left_multi = [lens_list[k] for k in chosen]
        right_multi = [lens_list[k] for k in long_positions if k not in chosen]
        if not (packs(left_multi, left_sizes) and packs(right_multi, right_sizes)):
            continue
        taken = np.zeros(len(indices), dtype=bool)
        taken[list(chosen)] = True
        taken[singles[:target - best]] = True
        return indices[taken], indices[~taken]
    raise BasiliskError(
        f"the fixed segments cannot be packed into chains of exactly "
        f"{' and '.join(str(n) for n in sorted(set(left_sizes + right_sizes)))} cells "
        f"(segment lengths {sorted(set(lens_list[k] for k in long_positions))})")


def bisect(segments: list[Segment], sizes: list[int]) -> list[list[Segment]]:
    """Split segments into groups of exactly the given cell counts by recursive
    bisection of the placement, cutting across the longer side each time."""
    if sum(s.length for s in segments) != sum(sizes):
        raise AssertionError("bisection sizes do not add up to the cells given")
    if not packs([s.length for s in segments], sizes):
        raise BasiliskError(
            f"the fixed segments cannot be packed into chains of exactly "
            f"{' and '.join(str(n) for n in sorted(set(sizes)))} cells (segment lengths "
            f"{sorted(set(s.length for s in segments if s.length > 1))})")
    points = _Points(segments)
    groups = _bisect(points, np.arange(len(segments)), list(sizes))
    return [[segments[k] for k in group.tolist()] for group in groups]


def _bisect(points: _Points, indices: np.ndarray, sizes: list[int]) -> list[np.ndarray]:
    if len(sizes) == 1:
        return [indices]
    half = len(sizes) // 2
    x = points.x[indices]
    y = points.y[indices]
    if len(indices) and (x.max() - x.min()) >= (y.max() - y.min()):
        ranked = np.lexsort((y, x))
    else:
        ranked = np.lexsort((x, y))
    left, right = _split_exact(indices[ranked], points.length, sizes[:half], sizes[half:])
    return _bisect(points, left, sizes[:half]) + _bisect(points, right, sizes[half:])


# Partition

def partition(segments: list[Segment], count: int, max_length: int) -> list[ChainBin]:
    """Chains of floor or ceil length: whole chains for each class, then the
    remainders packed into mixed chains with as few class changes as possible."""
    for segment in segments:
        check_segment(segment)
    total = sum(s.length for s in segments)
    sizes = chain_sizes(total, count, max_length, segments)
    ceil, floor = sizes[0], sizes[-1]
    longer = sizes.count(ceil) if ceil != floor else 0
    order = class_order(segments)
    rank = {c: k for k, c in enumerate(order)}

    by_class: dict[EdgeClass, list[Segment]] = {c: [] for c in order}
    for segment in segments:
        by_class[segment.entry.edge_class].append(segment)
    counts = [sum(s.length for s in by_class[c]) for c in order]

    whole, long_whole, groups = _plan_counts(counts, count, floor, ceil, longer)

    bins: list[ChainBin] = []
    remainder_pieces: dict[int, list[list[Segment]]] = {}
    for k, edge_class in enumerate(order):
        parts = [ceil] * long_whole[k] + [floor] * (whole[k] - long_whole[k])
        remainder = counts[k] - sum(parts)
        pieces = [p for g in groups for (item, p) in g.pieces if item == k]
        if sum(pieces) != remainder:
            raise AssertionError("remainder pieces do not add up")
        split = bisect(by_class[edge_class], parts + pieces) if parts + pieces else []
        for length, group in zip(parts, split):
            bins.append(ChainBin(length, [(edge_class, group)]))
        remainder_pieces[k] = split[len(parts):]

    for group in groups:
        for length, contents in group.bins():
            runs = []
            for item, cells in sorted(contents, key=lambda entry: rank[order[entry[0]]]):
                runs.append((order[item], remainder_pieces[item].pop(0)))
                if runs[-1][1] and sum(s.length for s in runs[-1][1]) != cells:
                    raise AssertionError("remainder piece of the wrong size")
            bins.append(ChainBin(length, runs))

    if len(bins) != count:
        raise AssertionError(f"partition made {len(bins)} chains, not {count}")
    for chain in bins:
        if chain.cell_count != chain.length or chain.length not in (floor, ceil):
            raise AssertionError("partition made a chain of the wrong length")
    bins.sort(key=lambda b: (len(b.runs), [rank[c] for c in b.classes], -b.length))
    return bins


def class_changes(bins: list[ChainBin]) -> int:
    return sum(len(b.runs) - 1 for b in bins)


# Whole chains and the mixed groups

@dataclass
class _Group:
    items: list[int]                    # class indices, in class order
    sizes: list[int]                    # remainder cells of each item
    long_bins: int
    short_bins: int
    ceil: int
    floor: int
    pieces: list[tuple[int, int]] = field(default_factory=list)   # (item, cells) in chain order

    def cut(self) -> list[tuple[int, list[tuple[int, int]]]]:
        lengths = [self.ceil] * self.long_bins + [self.floor] * self.short_bins
        chains = []
        queue = list(zip(self.items, self.sizes))
        self.pieces = []
        for length in lengths:
            room = length
            contents = []
            while room:
                item, left = queue[0]
                take = min(left, room)
                contents.append((item, take))
                self.pieces.append((item, take))
                room -= take
                if take == left:
                    queue.pop(0)
                else:
                    queue[0] = (item, left - take)
            chains.append((length, contents))
        if queue:
            raise AssertionError("mixed group left cells over")
        self._chains = chains
        return chains

    def bins(self):
        return self._chains


def _plan_counts(counts: list[int], count: int, floor: int, ceil: int, longer: int):
    """Whole chains of each class (how many, how many long) and the mixed groups."""
    classes = len(counts)
    base = [c // floor for c in counts]
    options = []
    if classes <= EXACT_WHOLE_CLASSES:
        choices = [sorted({b, max(0, b - 1)}) for b in base]
        candidates = itertools.product(*choices)
    else:
        candidates = [tuple(base)]
    for whole in candidates:
        whole = list(whole)
        while sum(whole) > count:
            k = max(range(classes), key=lambda i: (whole[i], -i))
            whole[k] -= 1
        result = _try_counts(counts, whole, count, floor, ceil, longer)
        if result is not None:
            options.append(result)
    if not options:
        result = _try_counts(counts, [0] * classes, count, floor, ceil, longer)
        if result is None:
            raise AssertionError("no feasible partition of the chain counts")
        options.append(result)
    options.sort(key=lambda r: (r[0], -sum(r[1])))
    _, whole, long_whole, groups = options[0]
    return whole, long_whole, groups


def _try_counts(counts, whole, count, floor, ceil, longer):
    spare = [c - w * floor for c, w in zip(counts, whole)]
    if any(s < 0 for s in spare):
        return None
    mixed = count - sum(whole)
    long_whole = [0] * len(counts)
    if ceil != floor:
        # a long whole chain takes one spare cell of its class; classes whose
        # spare cells all fit go first, so their remainder vanishes
        budget = longer
        for k in sorted(range(len(counts)), key=lambda i: (spare[i] > whole[i], spare[i], i)):
            take = min(whole[k], spare[k], budget)
            long_whole[k] = take
            budget -= take
    long_mixed = longer - sum(long_whole)
    if long_mixed < 0 or long_mixed > mixed:
        return None
    remainders = [s - a for s, a in zip(spare, long_whole)]
    items = [k for k, r in enumerate(remainders) if r > 0]
    if mixed == 0:
        return (0, whole, long_whole, []) if not items else None
    if not items:
        return None
    groups = _group_remainders(items, [remainders[k] for k in items], long_mixed,
                               mixed - long_mixed, floor, ceil)
    changes = 0
    for group in groups:
        for _, contents in group.cut():
            changes += len(contents) - 1
    return (changes, whole, long_whole, groups)


def _group_remainders(items, sizes, long_bins, short_bins, floor, ceil) -> list[_Group]:
    """Partition the remainders and the mixed chains into the most groups whose
    cells fill their chains exactly: a group of i classes and b chains needs at
    most i + b - 1 pieces, so more groups means fewer class changes."""
    n = len(items)
    if n > EXACT_CLASSES:
        return [_Group(items, sizes, long_bins, short_bins, ceil, floor)]

    sums = [0] * (1 << n)
    for mask in range(1, 1 << n):
        low = (mask & -mask).bit_length() - 1
        sums[mask] = sums[mask & (mask - 1)] + sizes[low]

    cache: dict[int, list[tuple[int, int]]] = {}

    def fillings(total):
        # (long, short) chain counts whose lengths add up to total
        if total in cache:
            return cache[total]
        result = cache[total] = []
        for chains in range(1, long_bins + short_bins + 1):
            if ceil == floor:
                if chains * floor == total and chains <= short_bins:
                    result.append((0, chains))
                continue
            extra = total - chains * floor
            if 0 <= extra <= chains and extra <= long_bins and chains - extra <= short_bins:
                result.append((extra, chains - extra))
        return result

    full = (1 << n) - 1
    # best[mask][long used] = (groups, previous mask, previous long, group mask, long, short)
    best: dict[int, dict[int, tuple]] = {0: {0: (0, None, None, 0, 0, 0)}}
    for mask in range(1 << n):
        if mask not in best:
            continue
        free = full & ~mask
        if not free:
            continue
        low = free & -free
        rest = free & ~low
        sub = rest
        while True:
            group = sub | low
            options = fillings(sums[group])
            for used, state in list(best[mask].items()):
                for long_count, short_count in options:
                    total_long = used + long_count
                    if total_long > long_bins:
                        continue
                    short_used = (sums[mask] - used * ceil) // floor if floor else 0
                    if short_used + short_count > short_bins:
                        continue
                    target = best.setdefault(mask | group, {})
                    value = state[0] + 1
                    if total_long not in target or target[total_long][0] < value:
                        target[total_long] = (value, mask, used, group, long_count, short_count)
            if sub == 0:
                break
            sub = (sub - 1) & rest
    if full not in best or long_bins not in best[full]:
        return [_Group(items, sizes, long_bins, short_bins, ceil, floor)]

    groups = []
    mask, used = full, long_bins
    while mask:
        _, previous, previous_used, group, long_count, short_count = best[mask][used]
        members = [k for k in range(n) if group >> k & 1]
        groups.append(_Group([items[k] for k in members], [sizes[k] for k in members],
                             long_count, short_count, ceil, floor))
        mask, used = previous, previous_used
    groups.reverse()
    return groups
