"""Data model shared by every part of the engine."""

from __future__ import annotations

from dataclasses import dataclass, field
from typing import Optional


class BasiliskError(Exception):
    """Bad or unsupported input. The command exits with status 2."""


class CheckFailed(Exception):
    """A check ran and failed. The command exits with status 1."""


# Netlist

INPUT = "input"
OUTPUT = "output"
INOUT = "inout"


@dataclass
class MasterPin:
    name: str
    direction: str                      # input, output, inout
    function: Optional[str] = None      # Liberty function of an output
    is_clock: bool = False


@dataclass
class Master:
    """A library cell, as far as scan stitching needs to know it.

    kind is one of: flop, latch, clock_gate, buffer, inverter, tie_low,
    tie_high, macro, logic, physical (taps, fill, decap).
    """
    name: str
    kind: str
    pins: dict[str, MasterPin] = field(default_factory=dict)
    width: float = 0.0                  # microns
    height: float = 0.0
    # flops
    clock_pin: Optional[str] = None
    edge: Optional[str] = None          # rise or fall, for flops and clock gates
    data_pin: Optional[str] = None
    scan_in_pin: Optional[str] = None
    scan_enable_pin: Optional[str] = None
    output_pin: Optional[str] = None
    output_inverts: bool = False        # output is the complement of the state
    # latches: phase in which the latch is transparent (high or low)
    open_phase: Optional[str] = None
    # clock gates
    enable_pin: Optional[str] = None
    test_enable_pin: Optional[str] = None
    gated_clock_pin: Optional[str] = None
    # buffers, inverters, ties
    input_pin: Optional[str] = None
    is_delay_cell: bool = False


@dataclass
class Instance:
    name: str
    master: str
    pins: dict[str, Optional[str]] = field(default_factory=dict)   # pin -> net name
    x: float = 0.0                      # lower left, microns
    y: float = 0.0
    placed: bool = False
    dont_touch: bool = False


@dataclass
class Port:
    name: str
    direction: str
    net: Optional[str]
    x: float = 0.0
    y: float = 0.0


@dataclass
class Net:
    name: str
    pins: list[tuple[str, str]] = field(default_factory=list)      # (instance, pin)
    ports: list[str] = field(default_factory=list)
    constant: Optional[int] = None      # 0 or 1 for supply or tie nets seen as constants


@dataclass
class Rect:
    x0: float
    y0: float
    x1: float
    y1: float


@dataclass
class Netlist:
    """A flat gate-level netlist with placement, from odb or from Verilog."""
    design: str
    masters: dict[str, Master] = field(default_factory=dict)
    instances: dict[str, Instance] = field(default_factory=dict)
    nets: dict[str, Net] = field(default_factory=dict)
    ports: dict[str, Port] = field(default_factory=dict)
    obstacles: list[Rect] = field(default_factory=list)   # macros and hard blockages, halos included
    die: Optional[Rect] = None
    core: Optional[Rect] = None
    dbu_per_micron: int = 1000


# Scan structures

RISE = "rise"
FALL = "fall"


@dataclass(frozen=True)
class EdgeClass:
    clock: str
    edge: str                           # rise or fall, effective at the cell

    def __str__(self) -> str:
        return f"{self.clock}:{self.edge}"


@dataclass
class ScanCell:
    instance: str
    master: str
    si_pin: str
    se_pin: str
    out_pin: str
    out_inverts: bool
    clock_pin: str
    clock_net: str
    clock: str                          # clock name in the shift SDC
    edge: str                           # effective edge after clock-path inverters
    clock_net_inverted: bool            # phase of clock_net relative to the source
    gate: Optional[str]                 # clock gate instance, if any
    x: float                            # centre, microns
    y: float
    dont_touch: bool = False
    sync_group: Optional[str] = None    # synchronizer it belongs to
    sync_stage: Optional[int] = None    # 0 = first stage

    @property
    def edge_class(self) -> EdgeClass:
        return EdgeClass(self.clock, self.edge)


@dataclass
class Segment:
    """An ordered run of scan cells that moves as one unit."""
    name: str
    cells: list[ScanCell]
    fixed: bool = False

    @property
    def length(self) -> int:
        return len(self.cells)

    @property
    def entry(self) -> ScanCell:
        return self.cells[0]

    @property
    def exit(self) -> ScanCell:
        return self.cells[-1]


@dataclass
class Lockup:
    instance: str
    master: str
    in_pin: str
    out_pin: str
    clock_pin: str
    clock: str
    clock_net: str
    open_phase: str                     # high or low
    x: float
    y: float


@dataclass
class ChainElement:
    kind: str                           # cell or lockup
    cell: Optional[ScanCell] = None
    lockup: Optional[Lockup] = None


@dataclass
class Chain:
    name: str
    scan_in: str
    scan_out: str
    elements: list[ChainElement] = field(default_factory=list)

    @property
    def cells(self) -> list[ScanCell]:
        return [e.cell for e in self.elements if e.kind == "cell"]

    @property
    def lockups(self) -> list[Lockup]:
        return [e.lockup for e in self.elements if e.kind == "lockup"]

    @property
    def length(self) -> int:
        return sum(1 for e in self.elements if e.kind == "cell")


@dataclass
class ClockGateChange:
    instance: str
    pin: str
    was: str                            # "constant 0", "constant 1", "unconnected"
    now: str                            # the test-mode port


@dataclass
class ChainPlan:
    """The single source of truth for SCANDEF, the chain report and the change list."""
    design: str
    stage: str                          # stitch or reorder
    netlist_digest: str
    plan_digest: str
    scan_enable: str
    test_mode: str
    max_length: int
    clocks: dict[str, str] = field(default_factory=dict)          # clock name -> source port
    chains: list[Chain] = field(default_factory=list)
    clock_gates: list[ClockGateChange] = field(default_factory=list)
    unstitched: list[tuple[str, str]] = field(default_factory=list)   # (instance, reason)


# Test plan and extraction result

@dataclass
class FixedSegmentSpec:
    name: str
    cells: list[str]


@dataclass
class TestPlan:
    __test__ = False                    # not a pytest class despite its name

    path: str
    digest: str
    count: int
    max_length: int
    scan_in: str                        # pattern with {index}
    scan_out: str
    scan_enable: str
    test_mode: str
    lockup_open_high: str
    lockup_open_low: str
    buffer: str
    scan_map: dict[str, str] = field(default_factory=dict)        # functional -> scan master
    exclude: list[tuple[list[str], str]] = field(default_factory=list)      # (patterns, reason)
    fixed_segments: list[FixedSegmentSpec] = field(default_factory=list)
    dont_touch: list[tuple[list[str], str]] = field(default_factory=list)
    synchronizers: list[list[str]] = field(default_factory=list)

    def scan_in_port(self, index: int) -> str:
        return self.scan_in.format(index=index)

    def scan_out_port(self, index: int) -> str:
        return self.scan_out.format(index=index)


@dataclass
class ClockGateFix:
    """A clock gate whose constant test-enable pin must go to the test-mode port."""
    instance: str
    pin: str
    net: Optional[str]                  # the constant net it is on now (None if unconnected)
    was: str


@dataclass
class ScanDesign:
    """What extraction found: the raw material of a chain plan."""
    netlist: Netlist
    plan: TestPlan
    netlist_digest: str
    clocks: dict[str, str]              # clock name -> source port
    cells: dict[str, ScanCell]          # every stitchable scan cell, by instance
    segments: list[Segment]             # fixed segments and free cells (length one)
    gate_fixes: list[ClockGateFix]
    unstitched: list[tuple[str, str]]   # (instance, reason)
    # current scan connection of each cell's SI pin, so that the change list can
    # say what it expects before rewiring: instance -> net on SI (None if unconnected)
    si_nets: dict[str, Optional[str]] = field(default_factory=dict)
