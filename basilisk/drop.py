"""basilisk drop: carry a released chain plan onto a new placed netlist."""

from __future__ import annotations

import hashlib
import heapq
import json
import math
import os
import re
import sys
from dataclasses import dataclass
from typing import Optional

import numpy as np

from basilisk import plan as plans
from basilisk.extract import NOT_STITCHED, dont_touch_warning
from basilisk.lockup import lockup_between
from basilisk.model import (FALL, RISE, BasiliskError, Chain, ChainElement, ChainPlan,
                            ClockGateChange, EdgeClass, Lockup, ScanCell, ScanDesign, Segment,
                            TestPlan)
from basilisk.odbread import HALO_HELP
from basilisk.order import GATE_CHANGE_COST_UM, router_for
from basilisk.outputs import _table
from basilisk.partition import chain_sizes

DEFAULT_MOVE_COST_UM = 25.0
REPORT_FORMAT = "basilisk-drop"
VERSION = 1
EPSILON = 1e-6
BOUND_CELLS = 500_000

PICK_UP = "pick-up"
BALANCE = "balance"
IMPROVEMENT = "improvement"
STEPS = (PICK_UP, BALANCE, IMPROVEMENT)

CLASS_CHANGED = "class changed"
SEGMENT_CHANGED = "segment changed"


# Rename map

@dataclass
class RenameMap:
    path: str
    digest: str
    pairs: dict[str, str]               # released name -> new name
    released_line: dict[str, int]
    new_line: dict[str, int]

    @property
    def renames(self) -> int:
        return sum(1 for old, new in self.pairs.items() if old != new)

    def released_of(self, new: str) -> Optional[str]:
        if not hasattr(self, "_reverse"):
            self._reverse = {mapped: old for old, mapped in self.pairs.items()}
        return self._reverse.get(new)


def read_rename_map(path: str, released_names, new_names) -> RenameMap:
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as problem:
        raise BasiliskError(f"cannot read rename map {path}: {problem.strerror}") from None
    try:
        text = data.decode("utf-8")
    except UnicodeDecodeError:
        raise BasiliskError(f"rename map {path} is not UTF-8 text") from None

    pairs: dict[str, str] = {}
    released_line: dict[str, int] = {}
    new_line: dict[str, int] = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise BasiliskError(f"rename map {path} line {number}: expected a released name and a "
                                f"new name, found {len(words)} name{'s' if len(words) != 1 else ''}")
        old, new = words
        if old not in released_names:
            raise BasiliskError(f"rename map {path} line {number}: released name {old} is not an "
                                f"instance of the released database")
        if new not in new_names:
            raise BasiliskError(f"rename map {path} line {number}: new name {new} is not an "
                                f"instance of the new database")
        if old in released_line:
            raise BasiliskError(f"rename map {path} lines {released_line[old]} and {number} both "
                                f"rename the released name {old}")
        if new in new_line:
            raise BasiliskError(f"rename map {path} lines {new_line[new]} and {number} both map a "
                                f"released cell to the new name {new}")
        pairs[old] = new
        released_line[old] = number
        new_line[new] = number
    return RenameMap(path, hashlib.sha256(data).hexdigest(), pairs, released_line, new_line)


# Matching

@dataclass
class Fate:
    """What the drop does with one scan cell of a released chain."""
    released: str
    chain: int                          # released chain, by index
    position: int
    released_class: EdgeClass
    match: Optional[str] = None         # the new instance it is carried as
    reason: str = ""                    # why it is removed
    class_changed: bool = False
    picked: str = ""                    # pick-up reason, if picked up

    @property
    def carried(self) -> bool:
        return self.match is not None


def _class_of(cell: ScanCell) -> EdgeClass:
    return EdgeClass(cell.clock, cell.edge)


def match_cells(released: ChainPlan, design: ScanDesign,
                rename: Optional[RenameMap]) -> list[Fate]:
    """The fate of every released chain cell: carried as its match, or removed with a reason."""
    netlist = design.netlist
    pairs = rename.pairs if rename else {}
    claimed = set(pairs.values())
    excluded = plans.excluded_reasons(design.plan, netlist)
    unstitched = dict(design.unstitched)

    fates = []
    for index, chain in enumerate(released.chains):
        for position, cell in enumerate(chain.cells):
            fate = Fate(cell.instance, index, position, _class_of(cell))
            fates.append(fate)
            if cell.instance in pairs:
                candidate = pairs[cell.instance]
            elif cell.instance in netlist.instances and cell.instance not in claimed:
                candidate = cell.instance
            else:
                fate.reason = ("name taken by a rename" if cell.instance in claimed
                               else "no match")
                continue
            new = design.cells.get(candidate)
            if new is None:
                if candidate in excluded:
                    fate.reason = f"excluded ({excluded[candidate]})"
                elif unstitched.get(candidate) == NOT_STITCHED:
                    fate.reason = NOT_STITCHED
                else:
                    fate.reason = "not a scan cell"
                continue
            fate.match = candidate
            if new.edge_class != fate.released_class:
                fate.class_changed = True
                fate.picked = CLASS_CHANGED
    return fates


def added_reason(name: str, released: ChainPlan, rename: Optional[RenameMap],
                 released_names) -> tuple[str, Optional[str]]:
    """Why a stitched cell of the new design that no released chain cell matches is added,
    and the released name it descends from, if any."""
    origin = rename.released_of(name) if rename else None
    if origin is None and name in released_names and not (rename and name in rename.pairs):
        origin = name
    if origin is not None:
        for instance, reason in released.unstitched:
            if instance == origin:
                return f"not stitched in the released plan ({reason})", origin
        if origin != name:
            return "renamed from a cell on no released chain", origin
    return "new", None


def check_fixed_segments(released_fixed: dict[str, list[str]], fates: list[Fate],
                         new_plan: TestPlan, netlist) -> None:
    """A fixed segment that both test plans list must come through the drop whole."""
    by_name = {fate.released: fate for fate in fates}
    for spec in new_plan.fixed_segments:
        if spec.name not in released_fixed:
            continue
        listed = plans.expand_fixed_segment(spec, netlist)
        where = {name: k for k, name in enumerate(listed)}
        previous = None
        for old in released_fixed[spec.name]:
            fate = by_name.get(old)
            if fate is None:
                raise BasiliskError(f"fixed segment {spec.name}: its released cell {old} is on no "
                                    f"released chain")
            if not fate.carried:
                raise BasiliskError(f"fixed segment {spec.name}: the drop removes its cell {old} "
                                    f"({fate.reason})")
            new = fate.match
            shown = new if new == old else f"{new} (released as {old})"
            if new not in where:
                raise BasiliskError(f"fixed segment {spec.name}: the new test plan's segment does "
                                    f"not list {shown}")
            if previous is not None and where[new] < where[previous[0]]:
                raise BasiliskError(f"fixed segment {spec.name}: the new test plan's segment lists "
                                    f"{shown} ahead of {previous[1]}, against the released order")
            previous = (new, shown)


# Geometry of the chains

@dataclass(eq=False)
class Piece:
    """A segment of the new design as it stands on a chain."""
    ident: int
    segment: Segment
    entry: tuple                        # (x, y, gate id, class id)
    exit: tuple
    entry_class: int
    exit_class: int
    single: Optional[int]               # class id when the segment has one class
    has_fall: bool
    has_rise: bool

    @property
    def length(self) -> int:
        return self.segment.length

    @property
    def cells(self) -> list[ScanCell]:
        return self.segment.cells


@dataclass
class GapTable:
    """Every gap of one chain: the end before it, the end after it and the hop between them."""
    px: np.ndarray
    py: np.ndarray
    pg: np.ndarray
    pc: np.ndarray
    nx: np.ndarray
    ny: np.ndarray
    ng: np.ndarray
    nc: np.ndarray
    base: np.ndarray
    first_rise: int                     # first piece holding a rising cell (len when none)
    last_fall: int                      # last piece holding a falling cell (-1 when none)
    classes: set


class Layout:
    """The chains as lists of pieces between their ports, with the hop cost of the stitch."""

    def __init__(self, design: ScanDesign, names: list[str], ports: list[tuple[str, str]]):
        netlist = design.netlist
        self.router = router_for(netlist.obstacles)
        self.names = names
        self.ports = ports
        self.gate_ids: dict = {}
        self.class_ids: dict[EdgeClass, int] = {}
        self.classes: list[EdgeClass] = []
        self.starts = []
        self.stops = []
        for scan_in, scan_out in ports:
            for name, ends in ((scan_in, self.starts), (scan_out, self.stops)):
                port = netlist.ports.get(name)
                if port is None:
                    raise BasiliskError(f"port {name} does not exist in {netlist.design}")
                ends.append((port.x, port.y, -1, -1))
        self.chains: list[list[Piece]] = [[] for _ in names]
        self.sizes = [0] * len(names)
        self.version = [0] * len(names)
        self.tables: dict[int, tuple[int, GapTable]] = {}
        self.pieces: dict[int, Piece] = {}
        self.chain_of: dict[int, int] = {}

    # pieces
    def class_id(self, edge_class: EdgeClass) -> int:
        if edge_class not in self.class_ids:
            self.class_ids[edge_class] = len(self.classes)
            self.classes.append(edge_class)
        return self.class_ids[edge_class]

    def end(self, cell: ScanCell) -> tuple:
        gate = self.gate_ids.setdefault(cell.gate, len(self.gate_ids))
        return (cell.x, cell.y, gate, self.class_id(cell.edge_class))

    def piece(self, segment: Segment) -> Piece:
        classes = {self.class_id(cell.edge_class) for cell in segment.cells}
        made = Piece(len(self.pieces), segment, self.end(segment.entry), self.end(segment.exit),
                     self.class_id(segment.entry.edge_class), self.class_id(segment.exit.edge_class),
                     next(iter(classes)) if len(classes) == 1 else None,
                     any(cell.edge == FALL for cell in segment.cells),
                     any(cell.edge == RISE for cell in segment.cells))
        self.pieces[made.ident] = made
        return made

    # cost of a hop
    def hop(self, a: tuple, b: tuple) -> float:
        length = self.router.distance(a[0], a[1], b[0], b[1])
        if a[2] >= 0 and b[2] >= 0 and a[2] != b[2]:
            length += GATE_CHANGE_COST_UM
        return length

    @staticmethod
    def change(a: tuple, b: tuple) -> int:
        return 1 if a[3] >= 0 and b[3] >= 0 and a[3] != b[3] else 0

    def before(self, chain: int, position: int, pieces: Optional[list[Piece]] = None) -> tuple:
        pieces = self.chains[chain] if pieces is None else pieces
        return self.starts[chain] if position == 0 else pieces[position - 1].exit

    def after(self, chain: int, position: int, pieces: Optional[list[Piece]] = None) -> tuple:
        pieces = self.chains[chain] if pieces is None else pieces
        return self.stops[chain] if position >= len(pieces) else pieces[position].entry

    # edits
    def insert(self, piece: Piece, chain: int, gap: int):
        self.chains[chain].insert(gap, piece)
        self.chain_of[piece.ident] = chain
        self.version[chain] += 1
        self.sizes[chain] += piece.length

    def remove(self, piece: Piece) -> tuple[int, int]:
        chain = self.chain_of.pop(piece.ident)
        position = self.chains[chain].index(piece)
        del self.chains[chain][position]
        self.version[chain] += 1
        self.sizes[chain] -= piece.length
        return chain, position

    def restore(self, chain: int, pieces: list[Piece]):
        self.chains[chain] = pieces
        self.version[chain] += 1
        self.sizes[chain] = sum(piece.length for piece in pieces)
        for piece in pieces:
            self.chain_of[piece.ident] = chain

    def position(self, piece: Piece) -> tuple[int, int]:
        chain = self.chain_of[piece.ident]
        return chain, self.chains[chain].index(piece)

    def lengths(self) -> list[int]:
        return list(self.sizes)

    # wire
    def wire(self, chain: int) -> float:
        pieces = self.chains[chain]
        total = 0.0
        for position in range(len(pieces) + 1):
            total += self.hop(self.before(chain, position), self.after(chain, position))
        return total

    def removal(self, piece: Piece) -> tuple[int, float]:
        """Class changes and wire that taking a piece out of its chain would add (both usually negative)."""
        chain, position = self.position(piece)
        before = self.before(chain, position)
        after = self.after(chain, position + 1)
        changes = self.change(before, after) - self.change(before, piece.entry) - self.change(piece.exit, after)
        wire = self.hop(before, after) - self.hop(before, piece.entry) - self.hop(piece.exit, after)
        return changes, wire

    def detour(self, piece: Piece) -> float:
        return -self.removal(piece)[1]

    # gaps
    def table(self, chain: int, pieces: Optional[list[Piece]] = None) -> GapTable:
        if pieces is None:
            cached = self.tables.get(chain)
            if cached is not None and cached[0] == self.version[chain]:
                return cached[1]
        own = self.chains[chain] if pieces is None else pieces
        befores = [self.before(chain, g, own) for g in range(len(own) + 1)]
        afters = [self.after(chain, g, own) for g in range(len(own) + 1)]
        first_rise = next((k for k, p in enumerate(own) if p.has_rise), len(own))
        last_fall = max((k for k, p in enumerate(own) if p.has_fall), default=-1)
        made = GapTable(
            px=np.array([e[0] for e in befores]), py=np.array([e[1] for e in befores]),
            pg=np.array([e[2] for e in befores]), pc=np.array([e[3] for e in befores]),
            nx=np.array([e[0] for e in afters]), ny=np.array([e[1] for e in afters]),
            ng=np.array([e[2] for e in afters]), nc=np.array([e[3] for e in afters]),
            base=np.array([self.hop(b, a) for b, a in zip(befores, afters)]),
            first_rise=first_rise, last_fall=last_fall,
            classes={self.class_ids[cell.edge_class] for p in own for cell in p.cells})
        if pieces is None:
            self.tables[chain] = (self.version[chain], made)
        return made

    def best_gap(self, piece: Piece, table: GapTable,
                 most_changes: Optional[int] = None) -> Optional[tuple[int, float, int]]:
        """(class changes added, wire added, gap) of the best gap for a piece, or None.

        A gap never splits a run of another class, and it keeps every falling
        cell of the chain ahead of every rising one. Fewest class changes come
        first, then least wire."""
        count = len(table.px)
        gaps = np.arange(count)
        allowed = np.ones(count, dtype=bool)
        if piece.has_fall:
            allowed &= gaps <= table.first_rise
        if piece.has_rise:
            allowed &= gaps > table.last_fall
        same = (table.pc >= 0) & (table.pc == table.nc)
        if piece.single is None:
            allowed &= ~same
        else:
            allowed &= ~same | (table.pc == piece.single)
        changes = (((table.pc >= 0) & (table.pc != piece.entry_class)).astype(np.int64)
                   + ((table.nc >= 0) & (table.nc != piece.exit_class))
                   - ((table.pc >= 0) & (table.nc >= 0) & (table.pc != table.nc)))
        if most_changes is not None:
            allowed &= changes <= most_changes
        if not allowed.any():
            return None
        least = int(changes[allowed].min())
        chosen = np.flatnonzero(allowed & (changes == least))

        ex, ey, eg, _ = piece.entry
        xx, xy, xg, _ = piece.exit
        pg = table.pg[chosen]
        ng = table.ng[chosen]
        bound = (np.abs(table.px[chosen] - ex) + np.abs(table.py[chosen] - ey)
                 + np.abs(table.nx[chosen] - xx) + np.abs(table.ny[chosen] - xy)
                 + GATE_CHANGE_COST_UM * ((pg >= 0) & (pg != eg))
                 + GATE_CHANGE_COST_UM * ((ng >= 0) & (ng != xg))
                 - table.base[chosen])
        ranked = np.argsort(bound, kind="stable")
        best = None
        for k in ranked.tolist():
            if best is not None and bound[k] > best[0] + EPSILON:
                break
            g = int(chosen[k])
            before = (table.px[g], table.py[g], int(table.pg[g]), int(table.pc[g]))
            after = (table.nx[g], table.ny[g], int(table.ng[g]), int(table.nc[g]))
            wire = self.hop(before, piece.entry) + self.hop(piece.exit, after) - float(table.base[g])
            if best is None or wire < best[0] - EPSILON or (abs(wire - best[0]) <= EPSILON and g < best[1]):
                best = (wire, g)
        return least, best[0], best[1]

    def gap_bounds(self, pieces: list[Piece], table: GapTable) -> tuple[np.ndarray, np.ndarray]:
        """For many pieces at once, the class changes of each one's best gap (-1 when it
        has none) and a lower bound of the wire that gap adds (Manhattan hops)."""
        # in slices, so that the pieces-by-gaps arrays stay a few MB
        step = max(1, BOUND_CELLS // max(1, len(table.px)))
        if len(pieces) > step:
            parts = [self.gap_bounds(pieces[k:k + step], table) for k in range(0, len(pieces), step)]
            return np.concatenate([p[0] for p in parts]), np.concatenate([p[1] for p in parts])
        count = len(table.px)
        gaps = np.arange(count)[None, :]
        entry = np.array([piece.entry for piece in pieces], dtype=float).reshape(-1, 4)
        exit_ = np.array([piece.exit for piece in pieces], dtype=float).reshape(-1, 4)
        has_fall = np.array([piece.has_fall for piece in pieces])[:, None]
        has_rise = np.array([piece.has_rise for piece in pieces])[:, None]
        single = np.array([-2 if piece.single is None else piece.single for piece in pieces])[:, None]
        entry_class = np.array([piece.entry_class for piece in pieces])[:, None]
        exit_class = np.array([piece.exit_class for piece in pieces])[:, None]
        pc = table.pc[None, :]
        nc = table.nc[None, :]

        allowed = (~has_fall | (gaps <= table.first_rise)) & (~has_rise | (gaps > table.last_fall))
        same = (pc >= 0) & (pc == nc)
        allowed &= ~same | (pc == single)
        changes = (((pc >= 0) & (pc != entry_class)).astype(np.int64) + ((nc >= 0) & (nc != exit_class))
                   - ((pc >= 0) & (nc >= 0) & (pc != nc)))
        masked = np.where(allowed, changes, np.iinfo(np.int64).max)
        least = masked.min(axis=1)
        pg = table.pg[None, :]
        ng = table.ng[None, :]
        bound = (np.abs(table.px[None, :] - entry[:, 0:1]) + np.abs(table.py[None, :] - entry[:, 1:2])
                 + np.abs(table.nx[None, :] - exit_[:, 0:1]) + np.abs(table.ny[None, :] - exit_[:, 1:2])
                 + GATE_CHANGE_COST_UM * ((pg >= 0) & (pg != entry[:, 2:3]))
                 + GATE_CHANGE_COST_UM * ((ng >= 0) & (ng != exit_[:, 2:3]))
                 - table.base[None, :])
        bound = np.where(allowed & (changes == least[:, None]), bound, np.inf).min(axis=1)
        least = np.where(allowed.any(axis=1), least, -1)
        return least, bound


# Balance

def imbalance(lengths: list[int], q: int, r: int) -> int:
    """T: the fewest cells that transfers must carry before every chain holds q or q + 1
    cells, exactly r of them q + 1."""
    longer = sum(1 for c in lengths if c >= q + 1)
    return sum(max(0, c - q - 1) for c in lengths) + max(0, longer - r)


# In place

def in_place(order: list[str], released_index: dict[str, int], untouched) -> set[str]:
    """The cells of one chain that the report names as in place.

    order is the chain's cells now; released_index gives the released position
    of every cell carried from this chain. The result is a longest common
    subsequence of the two orders, with most untouched cells among the
    longest, then the cells earliest in the released order."""
    elements = [(released_index[name], b, name) for b, name in enumerate(order) if name in released_index]
    if not elements:
        return set()
    big = len(elements) + 1
    weight = [big + (1 if untouched(name) else 0) for _, _, name in elements]
    size = max(a for a, _, _ in elements) + 1
    tree = [0] * (size + 1)

    def query(limit):
        best = 0
        while limit > 0:
            if tree[limit] > best:
                best = tree[limit]
            limit -= limit & -limit
        return best

    def update(index, value):
        while index <= size:
            if tree[index] < value:
                tree[index] = value
            index += index & -index

    # elements are in chain order, so walking them backwards sees larger b first
    best_from = [0] * len(elements)
    for k in range(len(elements) - 1, -1, -1):
        a = elements[k][0]
        best_from[k] = weight[k] + query(size - a - 1)
        update(size - a, best_from[k])

    remaining = max(best_from)
    chosen = set()
    last_b = -1
    for k in sorted(range(len(elements)), key=lambda i: elements[i][0]):
        if remaining <= 0:
            break
        if elements[k][1] > last_b and best_from[k] == remaining:
            chosen.add(elements[k][2])
            remaining -= weight[k]
            last_b = elements[k][1]
    return chosen


# The drop

@dataclass
class DropResult:
    chain_plan: ChainPlan
    report: dict
    summary: list[str]


class _Drop:
    def __init__(self, released: ChainPlan, design: ScanDesign, rename: Optional[RenameMap],
                 released_fixed: dict[str, list[str]], released_names, move_cost: float,
                 stitch_wire: Optional[float], stitch_problem: str = ""):
        self.released = released
        self.design = design
        self.plan = design.plan
        self.rename = rename
        self.released_fixed = released_fixed
        self.released_names = released_names
        self.move_cost = move_cost
        self.stitch_wire = stitch_wire
        self.stitch_problem = stitch_problem
        self.steps: dict[str, list[str]] = {}      # new cell -> steps that moved it
        self.staying: dict[int, int] = {}
        self.removals: dict[int, tuple] = {}
        self.snapshots: list[set[str]] = []        # cells in place after each step

    # bookkeeping
    def mark(self, piece: Piece, step: str):
        self.staying.pop(piece.ident, None)
        for cell in piece.cells:
            steps = self.steps.setdefault(cell.instance, [])
            if step not in steps:
                steps.append(step)

    def untouched(self, name: str) -> bool:
        return not self.steps.get(name)

    def chain_in_place(self, chain: int, extra_moved=(), pieces: Optional[list[Piece]] = None) -> set[str]:
        pieces = self.layout.chains[chain] if pieces is None else pieces
        order = [cell.instance for piece in pieces for cell in piece.cells]
        moved = set(extra_moved)
        return in_place(order, self.released_index[chain],
                        lambda name: name not in moved and self.untouched(name))

    def refresh_in_place(self, chains) -> None:
        for chain in chains:
            self.placed[chain] = self.chain_in_place(chain)

    def all_in_place(self) -> set[str]:
        return set().union(*self.placed) if self.placed else set()

    def still_in_place(self, piece: Piece) -> int:
        # for the balance: carried cells that no step has moved yet
        found = self.staying.get(piece.ident)
        if found is None:
            found = sum(1 for cell in piece.cells
                        if cell.instance in self.carried and self.untouched(cell.instance))
            self.staying[piece.ident] = found
        return found

    # main
    def run(self) -> DropResult:
        released = self.released
        design = self.design
        plan = self.plan
        if len(released.chains) != plan.count:
            raise BasiliskError(f"the released chain plan holds {len(released.chains)} chains, the "
                                f"test plan asks for {plan.count}")

        fates = match_cells(released, design, self.rename)
        self.fates = fates
        check_fixed_segments(self.released_fixed, fates, plan, design.netlist)
        if not any(f.carried for f in fates):
            raise BasiliskError(
                f"none of the {len(fates)} scan cells of the released chains finds a stitchable match "
                f"among the {len(design.cells)} scan cells of the new design: the new database holds "
                f"another netlist, or names changed without a rename map")
        self.carried = {f.match: f for f in fates if f.carried}
        self.released_index = [dict() for _ in released.chains]
        for fate in fates:
            if fate.carried:
                self.released_index[fate.chain][fate.match] = fate.position

        # the sizing of the stitch, with F the new design's stitched cells
        total = len(design.cells)
        chain_sizes(total, plan.count, plan.max_length, design.segments)
        self.q = total // plan.count
        self.r = total - self.q * plan.count

        names = [chain.name for chain in released.chains]
        ports = [(plan.scan_in_port(self._index(k)), plan.scan_out_port(self._index(k)))
                 for k in range(len(names))]
        for k, chain in enumerate(released.chains):
            if (chain.scan_in, chain.scan_out) != ports[k]:
                raise BasiliskError(f"released chain {chain.name} runs from {chain.scan_in} to "
                                    f"{chain.scan_out}, but the test plan's ports for it are "
                                    f"{ports[k][0]} and {ports[k][1]}")
        self.layout = Layout(design, names, ports)

        self.carry()
        self.wire_carried = self.carried_wire()
        self.place()
        self.placed = [set() for _ in names]
        self.refresh_in_place(range(len(names)))
        self.snapshots.append(self.all_in_place())
        self.placing_orders = [[cell.instance for piece in pieces for cell in piece.cells]
                               for pieces in self.layout.chains]
        self.least = imbalance(self.kept_lengths, self.q, self.r)
        self.balance()
        self.refresh_in_place(range(len(names)))
        self.snapshots.append(self.all_in_place())
        self.improve()
        self.refresh_in_place(range(len(names)))
        self.snapshots.append(self.all_in_place())

        lengths = self.layout.lengths()
        if max(lengths) - min(lengths) > 1 or max(lengths) > plan.max_length:
            raise AssertionError(f"the drop left chains of {min(lengths)} to {max(lengths)} cells")
        chains, latches = self.chains_with_lockups()
        chain_plan = ChainPlan(
            design=design.netlist.design, stage="drop", netlist_digest=design.netlist_digest,
            plan_digest=plan.digest, scan_enable=plan.scan_enable, test_mode=plan.test_mode,
            max_length=plan.max_length, clocks=dict(design.clocks), chains=chains,
            clock_gates=[ClockGateChange(fix.instance, fix.pin, fix.was, plan.test_mode)
                         for fix in design.gate_fixes],
            unstitched=list(design.unstitched))
        report = self.report(chain_plan, latches)
        return DropResult(chain_plan, report, summary_lines(report, self.stitch_problem))

    def _index(self, k: int) -> int:
        found = re.fullmatch(r"chain_(\d+)", self.released.chains[k].name)
        return int(found.group(1)) if found else k

    # carrying
    def carry(self):
        """Close up removed cells, pick up changed classes and broken segments, and
        leave every other carried cell in its released order."""
        design = self.design
        layout = self.layout
        owner: dict[str, Segment] = {}
        for segment in design.segments:
            for cell in segment.cells:
                owner[cell.instance] = segment

        order: list[list[str]] = [[] for _ in self.released.chains]
        for fate in self.fates:
            if fate.carried and not fate.class_changed:
                order[fate.chain].append(fate.match)
        where = {name: (k, p) for k, names in enumerate(order) for p, name in enumerate(names)}

        broken: set[int] = set()
        for segment in design.segments:
            if segment.length < 2:
                continue
            spots = [where.get(cell.instance) for cell in segment.cells]
            whole = (all(spot is not None for spot in spots)
                     and len({spot[0] for spot in spots}) == 1
                     and all(b[1] == a[1] + 1 for a, b in zip(spots, spots[1:])))
            if not whole:
                broken.add(id(segment))

        self.pending: list[Segment] = []
        taken: set[int] = set()
        for k, names in enumerate(order):
            for name in names:
                segment = owner[name]
                if id(segment) in broken or id(segment) in taken:
                    continue
                taken.add(id(segment))
                layout.insert(layout.piece(segment), k, len(layout.chains[k]))
        for segment in design.segments:
            if id(segment) not in taken:
                self.pending.append(segment)
        for fate in self.fates:
            if fate.carried and id(owner[fate.match]) in broken and not fate.picked:
                fate.picked = SEGMENT_CHANGED
        self.kept_lengths = layout.lengths()

    def carried_wire(self) -> float:
        """Every carried cell in its released order, on the new placement."""
        layout = self.layout
        total = 0.0
        by_chain: dict[int, list[str]] = {}
        for fate in self.fates:
            if fate.carried:
                by_chain.setdefault(fate.chain, []).append(fate.match)
        for k in range(len(layout.chains)):
            ends = [layout.starts[k]]
            ends += [layout.end(self.design.cells[name]) for name in by_chain.get(k, [])]
            ends.append(layout.stops[k])
            total += sum(layout.hop(a, b) for a, b in zip(ends, ends[1:]))
        return total

    # placing
    def place(self):
        layout = self.layout
        pending = sorted(self.pending, key=lambda s: (-s.length, plans.natural_key(s.entry.instance)))
        for segment in pending:
            piece = layout.piece(segment)
            best = None
            for k in range(len(layout.chains)):
                found = layout.best_gap(piece, layout.table(k))
                if found is None:
                    continue
                key = (found[0], found[1], k, found[2])
                if best is None or key < best:
                    best = key
            if best is None:
                raise BasiliskError(f"segment {segment.name} fits no chain: every gap would put a "
                                    f"rising-edge cell ahead of a falling-edge one")
            layout.insert(piece, best[2], best[3])
            for cell in segment.cells:
                fate = self.carried.get(cell.instance)
                if fate is not None:
                    if not fate.picked:
                        fate.picked = SEGMENT_CHANGED
                    self.steps.setdefault(cell.instance, [])
                    if PICK_UP not in self.steps[cell.instance]:
                        self.steps[cell.instance].append(PICK_UP)

    # balance
    def balance(self):
        layout = self.layout
        q, r = self.q, self.r
        cache: dict[tuple[int, int], tuple[int, Optional[tuple]]] = {}

        def gap(piece: Piece, chain: int):
            key = (piece.ident, chain)
            found = cache.get(key)
            if found is not None and found[0] == layout.version[chain]:
                return found[1]
            result = layout.best_gap(piece, layout.table(chain))
            cache[key] = (layout.version[chain], result)
            return result

        def removal(piece: Piece, chain: int):
            return self.removal(piece)

        # bounds of every piece against a receiver stay good until the receiver changes
        bounds_of: dict[int, tuple[int, dict[int, tuple[int, float]]]] = {}

        def bounds_against(chain: int, pieces: list[Piece]) -> dict[int, tuple[int, float]]:
            found = bounds_of.get(chain)
            if found is None or found[0] != layout.version[chain]:
                found = (layout.version[chain], {})
                bounds_of[chain] = found
            missing = [piece for piece in pieces if piece.ident not in found[1]]
            if missing:
                least, lowest = layout.gap_bounds(missing, layout.table(chain))
                for piece, changes, low in zip(missing, least.tolist(), lowest.tolist()):
                    found[1][piece.ident] = (changes, low)
            return found[1]

        self.balance_transfers = 0
        while True:
            lengths = layout.lengths()
            total = imbalance(lengths, q, r)
            if total == 0:
                return
            pairs = []
            for i, pieces in enumerate(layout.chains):
                for size in sorted({piece.length for piece in pieces}):
                    for j in range(len(lengths)):
                        if j == i:
                            continue
                        trial = list(lengths)
                        trial[i] -= size
                        trial[j] += size
                        lowered = total - imbalance(trial, q, r)
                        if lowered > 0:
                            pairs.append((lowered == size, i, j, size))
            full = [pair for pair in pairs if pair[0]]
            pool = full or pairs

            # Every candidate gets a bound from Manhattan hops first, and only the
            # candidates whose bound can still win get their gap found exactly
            receivers: dict[int, list[tuple[int, int, Piece]]] = {}
            for _, i, j, size in pool:
                receivers.setdefault(j, []).extend(
                    (i, position, piece) for position, piece in enumerate(layout.chains[i])
                    if piece.length == size)
            bounds = []
            for j, items in receivers.items():
                known = bounds_against(j, [piece for _, _, piece in items])
                for i, position, piece in items:
                    changes, lowest = known[piece.ident]
                    if changes < 0:
                        continue
                    removed_changes, removed_wire = removal(piece, i)
                    bounds.append(((changes + removed_changes, self.still_in_place(piece),
                                    lowest + removed_wire), i, position, j, piece))
            bounds.sort(key=lambda item: item[:4])
            best = None
            for bound, i, position, j, piece in bounds:
                if best is not None and (bound[:2] > best[0][:2] or (
                        bound[:2] == best[0][:2] and bound[2] > best[0][2] + EPSILON)):
                    break
                found = gap(piece, j)
                if found is None:
                    continue
                changes, wire, g = found
                removed_changes, removed_wire = removal(piece, i)
                key = (changes + removed_changes, self.still_in_place(piece), wire + removed_wire)
                if best is None or key[:2] < best[0][:2] or (
                        key[:2] == best[0][:2] and (key[2] < best[0][2] - EPSILON or (
                            abs(key[2] - best[0][2]) <= EPSILON and (i, position, j) < best[1]))):
                    best = (key, (i, position, j), piece, j, g)
            if best is None:
                heaviest = max(range(len(lengths)), key=lambda k: (lengths[k], -k))
                raise BasiliskError(
                    f"the plan cannot balance: {layout.names[heaviest]} holds {lengths[heaviest]} "
                    f"cells, and no transfer of a segment brings the chains closer to {q} or {q + 1} "
                    f"cells each ({sum(lengths)} scan cells in {len(lengths)} chains)")
            _, _, piece, j, g = best
            layout.remove(piece)
            layout.insert(piece, j, g)
            self.mark(piece, BALANCE)
            self.balance_transfers += 1

    # improvement
    def price(self, chains, moved_cells, trial: Optional[dict] = None) -> int:
        """Cells that lose their place if the chains hold what they hold now (or what
        trial gives), with moved_cells moved."""
        lost = 0
        for chain in set(chains):
            after = self.chain_in_place(chain, moved_cells, (trial or {}).get(chain))
            lost += len(self.placed[chain] - after)
        return lost

    def own_price(self, piece: Piece) -> float:
        everything = self.all_in_place_now
        return self.move_cost * sum(1 for cell in piece.cells if cell.instance in everything)

    def improve(self):
        layout = self.layout
        self.improvement_moves = 0
        self.all_in_place_now = self.all_in_place()
        order = []
        for k, pieces in enumerate(layout.chains):
            for position, piece in enumerate(pieces):
                order.append((-layout.detour(piece), k, position, piece))
        order.sort(key=lambda item: item[:3])
        self.improved: set[int] = set()
        self.edge_cache: dict[tuple[int, int], tuple] = {}
        self.gap_cache: dict[tuple[int, int], tuple] = {}
        for _, _, _, piece in order:
            if piece.ident in self.improved:
                continue
            detour = layout.detour(piece)
            own = self.own_price(piece)
            if detour <= own + EPSILON:
                continue
            best = None
            relocation = self.relocation(piece, detour)
            if relocation is not None and relocation[0] > EPSILON:
                best = relocation
            if piece.length == 1:
                cycle = self.cycle(piece, detour, own, best[0] if best else 0.0)
                if cycle is not None and cycle[0] > EPSILON and (best is None or cycle[0] > best[0] + EPSILON):
                    best = cycle
            if best is None:
                continue
            _, moves = best
            changed = set()
            for moved, chain, gap in moves:
                source, _ = layout.remove(moved)
                layout.insert(moved, chain, gap)
                changed.update((source, chain))
                self.mark(moved, IMPROVEMENT)
                self.improved.add(moved.ident)
            self.improvement_moves += len(moves)
            self.refresh_in_place(changed)
            self.all_in_place_now = self.all_in_place()

    def zero_change_gap(self, piece: Piece, chain: int):
        key = (piece.ident, chain)
        found = self.gap_cache.get(key)
        if found is not None and found[0] == self.layout.version[chain]:
            return found[1]
        layout = self.layout
        table = layout.table(chain)
        result = None
        if piece.single is None or piece.single in table.classes:
            result = layout.best_gap(piece, table, most_changes=0)
        self.gap_cache[key] = (layout.version[chain], result)
        return result

    def relocation(self, piece: Piece, detour: float):
        """Net gain and the move, for the cheapest gap of the piece's class run on its own chain."""
        layout = self.layout
        chain, position = layout.position(piece)
        rest = layout.chains[chain][:position] + layout.chains[chain][position + 1:]
        table = layout.table(chain, rest)
        found = layout.best_gap(piece, table, most_changes=0)
        if found is None or found[2] == position:
            return None
        saving = detour - found[1]
        if saving <= EPSILON:
            return None
        trial = list(rest)
        trial.insert(found[2], piece)
        lost = self.price([chain], [cell.instance for cell in piece.cells], {chain: trial})
        return saving - self.move_cost * lost, [(piece, chain, found[2])]

    def approximate_price(self, piece: Piece) -> float:
        return self.own_price(piece)

    def removal(self, piece: Piece) -> tuple[int, float]:
        chain = self.layout.chain_of[piece.ident]
        found = self.removals.get(piece.ident)
        if found is None or found[0] != (chain, self.layout.version[chain]):
            found = ((chain, self.layout.version[chain]), self.layout.removal(piece))
            self.removals[piece.ident] = found
        return found[1]

    def edge(self, source: int, target: int, excluded: Piece):
        """The cheapest one-cell transfer from source into a class run of target:
        (cost, piece). Cost is the price plus the wire change, taken as zero where negative.

        The excluded piece is the one that starts the cycle. Its own chain is
        looked at without it, since it will have left by then."""
        layout = self.layout
        key = (source, target)
        cached = self.edge_cache.get(key)
        stamp = (layout.version[source], layout.version[target])
        home = layout.chain_of[excluded.ident]
        if target == home or cached is None or cached[0] != stamp:
            # bounds from Manhattan hops first, then the exact gap of the best few
            if target == home:
                table = layout.table(target, [p for p in layout.chains[target] if p is not excluded])
            else:
                table = layout.table(target)
            items = [piece for piece in layout.chains[source]
                     if piece.length == 1 and piece.ident not in self.improved
                     and piece.single in table.classes]
            bounds = []
            if items:
                least, lowest = layout.gap_bounds(items, table)
                for piece, changes, low in zip(items, least.tolist(), lowest.tolist()):
                    if changes != 0:
                        continue
                    removed_wire = self.removal(piece)[1]
                    price = self.approximate_price(piece)
                    bounds.append((price + max(0.0, low + removed_wire), piece.ident, piece, price,
                                   removed_wire))
            bounds.sort(key=lambda item: item[:2])
            ranked = []
            for bound, ident, piece, price, removed_wire in bounds:
                if len(ranked) >= 2 and bound > ranked[1][0] + EPSILON:
                    break
                if target == home:
                    found = layout.best_gap(piece, table, most_changes=0)
                else:
                    found = self.zero_change_gap(piece, target)
                if found is None:
                    continue
                ranked.append((price + max(0.0, found[1] + removed_wire), ident, piece))
                ranked.sort(key=lambda item: item[:2])
                del ranked[2:]
            cached = (stamp, ranked)
            if target != home:
                self.edge_cache[key] = cached
        for cost, _, piece in cached[1]:
            if piece is not excluded:
                return cost, piece
        return None

    def least_price(self, chain: int, excluded: Piece) -> float:
        """The least price of a cell that a chain could pass on, a bound on every edge from it."""
        prices = [self.approximate_price(piece) for piece in self.layout.chains[chain]
                  if piece.length == 1 and piece.ident not in self.improved and piece is not excluded]
        return min(prices, default=math.inf)

    def cycle(self, piece: Piece, detour: float, own: float, beaten: float):
        layout = self.layout
        home, _ = layout.position(piece)
        target = None
        for k in range(len(layout.chains)):
            if k == home:
                continue
            found = self.zero_change_gap(piece, k)
            if found is not None and (target is None or found[1] < target[1] - EPSILON):
                target = (k, found[1])
        if target is None:
            return None
        bound = detour - target[1] - own - max(0.0, beaten)
        if bound <= EPSILON:
            return None

        # Cheapest path of one-cell transfers from the receiving chain back home.
        # An edge is first queued at the least price of a cell on its chain and
        # priced in full only when it comes up, so that edges which cannot beat
        # the bound are never priced.
        start = target[0]
        distance = {start: 0.0}
        previous: dict[int, tuple[int, Piece]] = {}
        heap = [(0.0, start, -1)]
        done = set()
        while heap:
            cost, node, source = heapq.heappop(heap)
            if node in done:
                continue
            if source >= 0:
                step = self.edge(source, node, piece)
                if step is not None:
                    total = distance[source] + step[0]
                    if total < distance.get(node, math.inf) - EPSILON:
                        distance[node] = total
                        previous[node] = (source, step[1])
                        heapq.heappush(heap, (total, node, -1))
                continue
            if cost > distance.get(node, math.inf) + EPSILON:
                continue
            done.add(node)
            if node == home:
                break
            if cost >= bound:
                return None
            least = self.least_price(node, piece)
            for other in range(len(layout.chains)):
                if other == node or other in done:
                    continue
                if cost + least < min(bound, distance.get(other, math.inf)) - EPSILON:
                    heapq.heappush(heap, (cost + least, other, node))
        if home not in done:
            return None
        path = []
        node = home
        while node != start:
            source, moved = previous[node]
            path.append((moved, source, node))
            node = source
        path.reverse()

        # the real saving and price, on the chains as they would be
        touched = {home, start} | {source for _, source, _ in path}
        saved = {k: list(layout.chains[k]) for k in touched}
        where = dict(layout.chain_of)
        before = sum(layout.wire(k) for k in touched)
        moves = []
        feasible = True
        layout.remove(piece)
        found = layout.best_gap(piece, layout.table(start), most_changes=0)
        if found is None:
            feasible = False
        else:
            layout.insert(piece, start, found[2])
            moves.append((piece, start, found[2]))
            for moved, source, sink in path:
                layout.remove(moved)
                found = layout.best_gap(moved, layout.table(sink), most_changes=0)
                if found is None:
                    feasible = False
                    break
                layout.insert(moved, sink, found[2])
                moves.append((moved, sink, found[2]))
        result = None
        if feasible:
            after = sum(layout.wire(k) for k in touched)
            lost = self.price(touched, [cell.instance for moved, _, _ in moves for cell in moved.cells])
            result = (before - after - self.move_cost * lost, moves)
        # Applied again in the same order, the moves find the same gaps
        for k in touched:
            layout.restore(k, saved[k])
        layout.chain_of = where
        return result

    # lockup latches
    def chains_with_lockups(self) -> tuple[list[Chain], list[dict]]:
        layout = self.layout
        plan = self.plan
        netlist = self.design.netlist
        last_stage: dict[str, int] = {}
        for cell in self.design.cells.values():
            if cell.sync_group is not None and cell.sync_stage is not None:
                last_stage[cell.sync_group] = max(last_stage.get(cell.sync_group, 0), cell.sync_stage)

        from basilisk.stitch import _check_synchronizers

        chains = []
        latches = []
        for k, released_chain in enumerate(self.released.chains):
            index = self._index(k)
            # released class changes, each with its latch
            old_changes: dict[tuple[str, str], list[tuple[Lockup, str]]] = {}
            used = []
            pattern = re.compile(rf"bsk_lockup_{index}_(\d+)")
            previous = None
            pending = None
            for element in released_chain.elements:
                if element.kind == "lockup":
                    pending = element.lockup
                    found = pattern.fullmatch(element.lockup.instance)
                    if found:
                        used.append(int(found.group(1)))
                    continue
                if pending is not None and previous is not None:
                    key = (f"{previous.clock}:{previous.edge}", f"{element.cell.clock}:{element.cell.edge}")
                    old_changes.setdefault(key, []).append((pending, previous.instance))
                pending = None
                previous = element.cell
            next_number = max(used) + 1 if used else 0
            seen: dict[tuple[str, str], int] = {}

            chain = Chain(layout.names[k], *layout.ports[k])
            previous = None
            for piece in layout.chains[k]:
                for position, cell in enumerate(piece.cells):
                    if previous is not None and previous.edge_class != cell.edge_class:
                        key = (str(previous.edge_class), str(cell.edge_class))
                        count = seen.get(key, 0)
                        seen[key] = count + 1
                        olds = old_changes.get(key, [])
                        if count < len(olds):
                            name = olds[count][0].instance
                            status = "kept"
                            old_launch = olds[count][1]
                        else:
                            name = f"bsk_lockup_{index}_{next_number}"
                            next_number += 1
                            status = "added"
                            old_launch = None
                        latch = lockup_between(previous, cell, name, netlist, plan.lockup_open_high,
                                               plan.lockup_open_low)
                        if latch is None:
                            raise AssertionError("a class change with no lockup latch")
                        if position > 0 and cell.dont_touch:
                            raise BasiliskError(
                                f"dont-touch cell {cell.instance} takes its scan input from "
                                f"{previous.instance} of class {previous.edge_class}, so a lockup "
                                f"latch would be needed between them")
                        chain.elements.append(ChainElement("lockup", lockup=latch))
                        latches.append({
                            "name": name, "status": status, "chain": chain.name,
                            "change": {"from": key[0], "to": key[1]},
                            "launching_cell": {"released": old_launch, "new": previous.instance},
                            "master": latch.master})
                    chain.elements.append(ChainElement("cell", cell=cell))
                    previous = cell
            for key, olds in old_changes.items():
                for latch, launch in olds[seen.get(key, 0):]:
                    latches.append({
                        "name": latch.instance, "status": "removed", "chain": chain.name,
                        "change": {"from": key[0], "to": key[1]},
                        "launching_cell": {"released": launch, "new": None},
                        "master": latch.master})
            _check_synchronizers(chain, last_stage)
            chains.append(chain)
        return chains, latches

    # report
    def crossing_reason(self, name: str) -> str:
        """Why a cell that the placing did not move lost its place there: the pick-up
        reason of the first moved cell in place that crosses it."""
        fate = self.carried[name]
        order = self.placing_orders[fate.chain]
        position = {other: b for b, other in enumerate(order)}
        released_index = self.released_index[fate.chain]
        a0, b0 = released_index[name], position[name]
        crossing = sorted((released_index[other], other) for other in self.snapshots[0]
                          if other in released_index and other in position
                          and (released_index[other] < a0) != (position[other] < b0))
        for _, other in crossing:
            if self.carried[other].picked:
                return self.carried[other].picked
        return SEGMENT_CHANGED

    def move_reason(self, name: str) -> str:
        """The step that first left a cell out of place."""
        fate = self.carried[name]
        steps = self.steps.get(name, [])
        for step, placed in zip(STEPS, self.snapshots):
            if name in placed:
                continue
            if step in steps:
                return fate.picked if step == PICK_UP else step
            return self.crossing_reason(name) if step == PICK_UP else step
        raise AssertionError(f"{name} is in place after every step")

    def report(self, chain_plan: ChainPlan, latches: list[dict]) -> dict:
        layout = self.layout
        released = self.released
        chain_of_cell = {cell.instance: chain.name for chain in chain_plan.chains for cell in chain.cells}
        placed = self.snapshots[-1]
        rows = []
        counts = {"released_cells": sum(chain.length for chain in released.chains),
                  "new_cells": sum(chain.length for chain in chain_plan.chains),
                  "in_place": 0, "moved_on_chain": 0, "moved_to_chain": 0, "added": 0,
                  "removed": 0, "renamed": 0, "lockups_kept": 0, "lockups_added": 0,
                  "lockups_removed": 0, "balance_transfers": 0, "balance_moves": 0,
                  "balance_least": self.least, "improvement_moves": 0}
        names = [chain.name for chain in released.chains]
        for fate in self.fates:
            released_chain = names[fate.chain]
            if not fate.carried:
                counts["removed"] += 1
                rows.append({"name": None, "released_name": fate.released, "status": "removed",
                             "chain": None, "released_chain": released_chain, "reason": fate.reason,
                             "renamed": False, "steps": []})
                continue
            name = fate.match
            renamed = name != fate.released
            counts["renamed"] += renamed
            steps = list(self.steps.get(name, []))
            chain = chain_of_cell[name]
            if name in placed:
                counts["in_place"] += 1
                reasons = (["renamed"] if renamed else []) + (["moved back into place"] if steps else [])
                if not reasons:
                    continue
                status, reason = "in_place", ", ".join(reasons)
            else:
                status = "moved_on_chain" if chain == released_chain else "moved_to_chain"
                counts[status] += 1
                reason = self.move_reason(name)
            rows.append({"name": name, "released_name": fate.released, "status": status,
                         "chain": chain, "released_chain": released_chain, "reason": reason,
                         "renamed": renamed, "steps": steps})
        for name in sorted(self.design.cells, key=plans.natural_key):
            if name in self.carried:
                continue
            counts["added"] += 1
            reason, origin = added_reason(name, released, self.rename, self.released_names)
            rows.append({"name": name, "released_name": origin, "status": "added",
                         "chain": chain_of_cell[name], "released_chain": None, "reason": reason,
                         "renamed": False, "steps": list(self.steps.get(name, []))})
        for row in rows:
            if BALANCE in row["steps"]:
                counts["balance_transfers"] += 1
            if row["status"] in ("moved_on_chain", "moved_to_chain"):
                if row["reason"] == BALANCE:
                    counts["balance_moves"] += 1
                elif row["reason"] == IMPROVEMENT:
                    counts["improvement_moves"] += 1
        for latch in latches:
            counts[f"lockups_{latch['status']}"] += 1

        order = {name: k for k, name in enumerate(names)}
        position = {}
        for chain in chain_plan.chains:
            for k, cell in enumerate(chain.cells):
                position[cell.instance] = k
        released_position = {fate.released: fate.position for fate in self.fates}
        rows.sort(key=lambda row: (order[row["chain"] or row["released_chain"]],
                                   position.get(row["name"], -1) if row["name"] else -1,
                                   released_position.get(row["released_name"], -1)))
        latch_order = {}
        for chain in chain_plan.chains:
            for k, element in enumerate(chain.elements):
                if element.kind == "lockup":
                    latch_order[element.lockup.instance] = k
        latches.sort(key=lambda item: (order[item["chain"]], item["status"] == "removed",
                                       latch_order.get(item["name"], 0), item["name"]))

        # every hop, those inside segments included, which the steps never price
        wire_new = 0.0
        longest = None
        for chain in chain_plan.chains:
            k = order[chain.name]
            ends = [(chain.scan_in, layout.starts[k])]
            ends += [(cell.instance, layout.end(cell)) for cell in chain.cells]
            ends.append((chain.scan_out, layout.stops[k]))
            for (a_name, a), (b_name, b) in zip(ends, ends[1:]):
                length = layout.hop(a, b)
                wire_new += length
                if longest is None or length > longest[0] + EPSILON:
                    longest = (length, a_name, b_name)

        chains = []
        for k, chain in enumerate(chain_plan.chains):
            chains.append({"name": chain.name, "released_length": released.chains[k].length,
                           "length": chain.length, "kept": self.kept_lengths[k],
                           "lockups": len(chain.lockups)})

        rename = None
        if self.rename is not None:
            on_chains = {fate.released for fate in self.fates}
            rename = {"sha256": self.rename.digest, "renames": self.rename.renames,
                      "on_chains": sum(1 for old, new in self.rename.pairs.items()
                                       if old != new and old in on_chains)}
        return {
            "format": REPORT_FORMAT,
            "version": VERSION,
            "design": chain_plan.design,
            "released": {"stage": released.stage, "netlist_digest": released.netlist_digest,
                         "plan_digest": released.plan_digest},
            "netlist_digest": chain_plan.netlist_digest,
            "plan_digest": chain_plan.plan_digest,
            "rename_map": rename,
            "move_cost": self.move_cost,
            "counts": counts,
            "wire": {"carried": round(self.wire_carried, 3), "new": round(wire_new, 3),
                     "stitch": None if self.stitch_wire is None else round(self.stitch_wire, 3),
                     "longest_hop": {"length": round(longest[0], 3), "from": longest[1],
                                     "to": longest[2]}},
            "chains": chains,
            "cells": rows,
            "lockups": latches,
        }


def chain_wire(chain_plan: ChainPlan, design: ScanDesign) -> float:
    """Scan wire of a chain plan on the design, in the drop's hop cost."""
    layout = Layout(design, [c.name for c in chain_plan.chains],
                    [(c.scan_in, c.scan_out) for c in chain_plan.chains])
    total = 0.0
    for k, chain in enumerate(chain_plan.chains):
        ends = [layout.starts[k]] + [layout.end(cell) for cell in chain.cells] + [layout.stops[k]]
        total += sum(layout.hop(a, b) for a, b in zip(ends, ends[1:]))
    return total


def drop(released: ChainPlan, design: ScanDesign, rename: Optional[RenameMap] = None,
         released_fixed: Optional[dict[str, list[str]]] = None, released_names=(),
         move_cost: float = DEFAULT_MOVE_COST_UM, stitch_wire: Optional[float] = None,
         stitch_problem: str = "") -> DropResult:
    """Carry a released chain plan onto the design of a new netlist."""
    return _Drop(released, design, rename, released_fixed or {}, set(released_names), move_cost,
                 stitch_wire, stitch_problem).run()


# Text

COUNT_LABELS = [
    ("released_cells", "scan cells on the released chains"),
    ("new_cells", "scan cells on the new chains"),
    ("in_place", "in place"),
    ("moved_on_chain", "moved on their chain"),
    ("moved_to_chain", "moved to another chain"),
    ("added", "added"),
    ("removed", "removed"),
    ("renamed", "renamed"),
    ("lockups_kept", "lockup latches kept"),
    ("lockups_added", "lockup latches added"),
    ("lockups_removed", "lockup latches removed"),
    ("balance_transfers", "cells transferred by the balance"),
    ("balance_moves", "of them out of their released place"),
    ("balance_least", "least number of moves the balance needs"),
    ("improvement_moves", "moves made by the improvement"),
]


def summary_lines(report: dict, stitch_problem: str = "") -> list[str]:
    counts = report["counts"]
    wire = report["wire"]
    lines = [f"{label:<42} {counts[key]}" for key, label in COUNT_LABELS]
    if wire["stitch"] is not None:
        stitch = f"{wire['stitch']:.1f} um"
    else:
        stitch = f"not known, the stitch stops: {stitch_problem}" if stitch_problem else "not computed"
    hop = wire["longest_hop"]
    lines += [f"{'scan wire, released order':<42} {wire['carried']:.1f} um",
              f"{'scan wire, new chains':<42} {wire['new']:.1f} um",
              f"{'scan wire, stitch from nothing':<42} {stitch}",
              f"{'longest hop':<42} {hop['length']:.1f} um, {hop['from']} to {hop['to']}"]
    return lines


def render_drop_text(report: dict, stitch_problem: str = "") -> str:
    released = report["released"]
    lines = [f"Netlist drop of {report['design']}",
             f"released chains  stage {released['stage']}, netlist digest {released['netlist_digest']}, "
             f"plan digest {released['plan_digest']}",
             f"new chains       netlist digest {report['netlist_digest']}, plan digest {report['plan_digest']}"]
    rename = report["rename_map"]
    if rename is None:
        lines.append("rename map       none")
    else:
        lines.append(f"rename map       {rename['renames']} renames, {rename['on_chains']} of them on "
                     f"released chains, SHA-256 {rename['sha256']}")
    lines.append(f"move cost        {report['move_cost']:g} um")
    lines += ["", "Counts", ""]
    lines += _table(["count", "figure"], [[label, str(report["counts"][key])]
                                          for key, label in COUNT_LABELS])
    lines += [""] + summary_lines(report, stitch_problem)[len(COUNT_LABELS):]
    lines += ["", "Chains", ""]
    lines += _table(["chain", "released length", "kept in order", "length", "lockups"],
                    [[c["name"], str(c["released_length"]), str(c["kept"]), str(c["length"]),
                      str(c["lockups"])] for c in report["chains"]])
    if report["cells"]:
        lines += ["", "Cells", ""]
        lines += _table(["chain", "cell", "released name", "status", "released chain", "reason", "steps"],
                        [[row["chain"] or "-", row["name"] or "-", row["released_name"] or "-",
                          row["status"], row["released_chain"] or "-", row["reason"],
                          ", ".join(row["steps"]) or "-"] for row in report["cells"]])
    if report["lockups"]:
        lines += ["", "Lockup latches", ""]
        lines += _table(["chain", "latch", "status", "class change", "launched by (released)",
                         "launched by (new)", "master"],
                        [[item["chain"], item["name"], item["status"],
                          f"{item['change']['from']} to {item['change']['to']}",
                          item["launching_cell"]["released"] or "-", item["launching_cell"]["new"] or "-",
                          item["master"]] for item in report["lockups"]])
    return "\n".join(lines) + "\n"


# Command

def add_arguments(parser) -> None:
    parser.add_argument("--chains", required=True, help="released chain plan (plan.json)")
    parser.add_argument("--released-db", dest="released_db", required=True,
                        help="database whose netlist digest the released chain plan records")
    parser.add_argument("--released-plan", dest="released_plan",
                        help="test plan the released chains were built for (default --plan)")
    parser.add_argument("--db", required=True, help="new placed database (.odb)")
    parser.add_argument("--plan", required=True, help="test plan for the new netlist (TOML)")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file; repeat for every library")
    parser.add_argument("--sdc", required=True, help="shift-mode SDC")
    parser.add_argument("--rename", help="rename map, released name and new name on each line")
    parser.add_argument("--move-cost", dest="move_cost", type=float, default=DEFAULT_MOVE_COST_UM,
                        help=f"scan wire in microns that a move must save (default {DEFAULT_MOVE_COST_UM:g})")
    parser.add_argument("--halo", type=float, default=None, help=HALO_HELP)
    parser.add_argument("--netlist", help="Verilog netlist to cross-check against the new database")
    parser.add_argument("--out", help="output folder (required unless --dry-run)")


def read_released_plan(path: str) -> ChainPlan:
    from basilisk.outputs import PLAN_FORMAT, VERSION as PLAN_VERSION
    from basilisk.report import chains_from_plan

    try:
        with open(path, encoding="utf-8") as handle:
            data = json.load(handle)
    except OSError as problem:
        raise BasiliskError(f"cannot read released chain plan {path}: {problem.strerror}") from None
    except (UnicodeDecodeError, json.JSONDecodeError) as problem:
        raise BasiliskError(f"released chain plan {path} is not JSON: {problem}") from None
    kind = data.get("format") if isinstance(data, dict) else None
    version = data.get("version") if isinstance(data, dict) else None
    if kind != PLAN_FORMAT or version != PLAN_VERSION:
        held = (f"format {kind!r}, version {version!r}" if kind is not None
                else "no format field")
        raise BasiliskError(f"released chain plan {path} holds {held}, not a chain plan "
                            f"({PLAN_FORMAT}, version {PLAN_VERSION})")
    return chains_from_plan(data, path)


def compare_plans(new: TestPlan, old: TestPlan) -> None:
    for key, attribute in (("chains.count", "count"), ("chains.scan_in", "scan_in"),
                           ("chains.scan_out", "scan_out"), ("chains.scan_enable", "scan_enable"),
                           ("chains.test_mode", "test_mode")):
        if getattr(new, attribute) != getattr(old, attribute):
            raise BasiliskError(f"{key} is {getattr(new, attribute)!r} in the new test plan {new.path} "
                                f"and {getattr(old, attribute)!r} in the released test plan {old.path}; "
                                f"the carried chains need the same")


def check_released(released: ChainPlan, path: str, netlist, db: str) -> None:
    from basilisk.extract import netlist_digest

    # The chain cells go first, because a resized or missing cell names the cause
    # that a digest alone hides (a routed database given for the clock-built one).
    for chain in released.chains:
        for cell in chain.cells:
            instance = netlist.instances.get(cell.instance)
            if instance is None:
                raise BasiliskError(f"released chain plan {path}: {cell.instance} of {chain.name} is "
                                    f"not in the released database {db}")
            if instance.master != cell.master:
                raise BasiliskError(f"released chain plan {path}: {cell.instance} of {chain.name} is "
                                    f"{cell.master} there and {instance.master} in the released "
                                    f"database {db}")
    digest = netlist_digest(netlist)
    if digest != released.netlist_digest:
        raise BasiliskError(f"released database {db} has netlist digest {digest}, but the released "
                            f"chain plan {path} records {released.netlist_digest}: the plan was built "
                            f"for another netlist")


def run(args) -> int:
    from basilisk.stitch import _cross_check, _need_file, _write_folder, build_chain_plan, open_design
    from basilisk.usage import Steps

    steps = Steps()
    if not args.dry_run and not args.out:
        raise BasiliskError("--out is required unless --dry-run is given")
    released_plan_path = args.released_plan or args.plan
    _need_file(args.chains, "released chain plan")
    _need_file(args.released_db, "released database")
    _need_file(released_plan_path, "released test plan")
    _need_file(args.db, "database")
    _need_file(args.plan, "test plan")
    _need_file(args.sdc, "SDC file")
    for path in args.liberty:
        _need_file(path, "Liberty file")
    for path, what in ((args.rename, "rename map"), (args.netlist, "netlist")):
        if path:
            _need_file(path, what)
    if args.out and os.path.exists(args.out) and not os.path.isdir(args.out):
        raise BasiliskError(f"--out {args.out} exists and is not a folder")
    if not math.isfinite(args.move_cost) or args.move_cost < 0:
        raise BasiliskError(f"--move-cost {args.move_cost} must be a number of microns, not negative")

    from basilisk import extract, liberty, odbread, sdc

    # the released chains and what they belong to
    released = read_released_plan(args.chains)
    test_plan = plans.read_plan(args.plan)
    released_test_plan = plans.read_plan(released_plan_path)
    if released_test_plan.digest != released.plan_digest:
        raise BasiliskError(f"released test plan {released_plan_path} has digest "
                            f"{released_test_plan.digest}, but the released chain plan {args.chains} "
                            f"records {released.plan_digest}: the chains were built for another "
                            f"test plan")
    compare_plans(test_plan, released_test_plan)

    halo = odbread.DEFAULT_HALO_UM if args.halo is None else args.halo
    if halo < 0:
        raise BasiliskError(f"--halo {halo} is negative")
    masters = liberty.read_liberty(args.liberty)
    released_netlist = odbread.read_block(odbread.open_database(args.released_db), halo, masters)
    tech, design = open_design(args.db, args.liberty)
    netlist = odbread.read_block(design.getBlock(), halo, masters)
    if not (released.design == released_netlist.design == netlist.design):
        raise BasiliskError(f"the released chain plan names design {released.design}, the released "
                            f"database {released_netlist.design} and the new database {netlist.design}")
    check_released(released, args.chains, released_netlist, args.released_db)

    plans.check_plan(test_plan, netlist)
    if args.netlist:
        _cross_check(netlist, args.netlist, netlist.masters)
    rename = None
    if args.rename:
        rename = read_rename_map(args.rename, released_netlist.instances, netlist.instances)
    clocks = sdc.read_clocks(design, args.sdc)
    steps.mark("reading")
    scan_design = extract.extract(netlist, test_plan, clocks)
    new_names = {spec.name for spec in test_plan.fixed_segments}
    released_fixed = {spec.name: plans.expand_fixed_segment(spec, released_netlist)
                      for spec in released_test_plan.fixed_segments if spec.name in new_names}
    steps.mark("extraction")

    # the stitch from nothing, to judge the drop by
    stitch_wire = None
    stitch_problem = ""
    try:
        from_nothing, _ = build_chain_plan(scan_design)
        stitch_wire = chain_wire(from_nothing, scan_design)
    except BasiliskError as problem:
        stitch_problem = str(problem)
    steps.mark("stitch from nothing")

    result = drop(released, scan_design, rename, released_fixed, released_netlist.instances,
                  args.move_cost, stitch_wire, stitch_problem)
    steps.mark("drop")

    from basilisk import outputs

    files = outputs.render_all(result.chain_plan, netlist, test_plan.buffer)
    files["drop.json"] = json.dumps(result.report, indent=2) + "\n"
    files["drop.txt"] = render_drop_text(result.report, stitch_problem)
    steps.mark("rendering")

    warning = dont_touch_warning(scan_design.unstitched)
    if warning:
        print(f"basilisk: warning: {warning}", file=sys.stderr)
    lengths = [chain.length for chain in result.chain_plan.chains]
    print(f"basilisk drop: {netlist.design}, {len(scan_design.cells)} scan cells on {len(lengths)} "
          f"chains of {min(lengths)} to {max(lengths)}")
    for line in result.summary:
        print(f"  {line}")
    not_stitched = sum(1 for _, reason in scan_design.unstitched if reason == NOT_STITCHED)
    print(f"  {'dont-touch, not stitched':<42} {not_stitched}")
    if args.dry_run:
        for line in steps.lines():
            print(f"  {line}")
        print(f"  dry run, nothing written ({steps.total():.1f} s)")
        return 0
    _write_folder(args.out, files)
    steps.mark("writing")
    for line in steps.lines():
        print(f"  {line}")
    print(f"  written to {args.out} ({steps.total():.1f} s)")
    return 0
