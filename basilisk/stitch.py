"""basilisk stitch: build the chains at placement and write every output."""

from __future__ import annotations

import os
import shutil
import sys
import tempfile
from dataclasses import dataclass, field

import numpy as np

from basilisk.extract import NOT_STITCHED, dont_touch_warning
from basilisk.lockup import lockup_between
from basilisk.model import (BasiliskError, Chain, ChainElement, ChainPlan, ClockGateChange,
                            ScanDesign, Segment)
from basilisk.odbread import HALO_HELP
from basilisk.order import ChainPath, assign, router_for, scan_wire
from basilisk.partition import ChainBin, partition, segment_classes

PORT_ROUNDS = 3


@dataclass
class StitchSummary:
    chains: int = 0
    shortest: int = 0
    longest: int = 0
    classes: list[str] = field(default_factory=list)
    mixed_chains: int = 0
    lockups: int = 0
    clock_gates: int = 0
    unstitched: int = 0
    dont_touch_unstitched: int = 0
    wire_length: float = 0.0
    gate_changes: int = 0

    def lines(self) -> list[str]:
        unstitched = str(self.unstitched)
        if self.dont_touch_unstitched:
            unstitched += f" ({self.dont_touch_unstitched} dont-touch, see the warning)"
        return [
            f"chains            {self.chains}, lengths {self.shortest} to {self.longest}",
            f"edge classes      {len(self.classes)} ({', '.join(self.classes)}), "
            f"{self.mixed_chains} mixed chains",
            f"lockup latches    {self.lockups}",
            f"clock gates tied  {self.clock_gates}",
            f"not stitched      {unstitched}",
            f"scan wire length  {self.wire_length:.1f} um (estimated, routed around obstacles)",
            f"clock-gate changes {self.gate_changes} (hops between cells behind different gates)",
        ]


# Chain building

def _run_centre(segments: list[Segment]) -> tuple[float, float]:
    return (sum(s.entry.x for s in segments) / len(segments),
            sum(s.entry.y for s in segments) / len(segments))


def _split_runs(chain_bin: ChainBin):
    # A segment that leaves its class closes its run, so that the run's own
    # cells all come before the class change inside it.
    movable, pinned = [], []
    for _, segments in chain_bin.runs:
        movable.append([s for s in segments if len(segment_classes(s)) == 1])
        pinned.append([s for s in segments if len(segment_classes(s)) > 1])
    return movable, pinned


def order_chains(bins: list[ChainBin], scan_in: list[tuple[float, float]],
                 scan_out: list[tuple[float, float]], router) -> tuple[list[int], list]:
    """Order every chain and match chains to port pairs by least total distance.

    The first match uses the centres of each chain's first and last class runs.
    Then each chain is ordered from its ports, and the match is solved again on
    the real first and last cells as long as that lowers the total."""
    count = len(bins)
    cost = np.zeros((count, count))
    for i, chain_bin in enumerate(bins):
        first = _run_centre(chain_bin.runs[0][1])
        last = _run_centre(chain_bin.runs[-1][1])
        for j in range(count):
            cost[i, j] = (router.distance(*scan_in[j], *first)
                          + router.distance(*last, *scan_out[j]))
    ports = assign(cost)
    paths = []
    for i, chain_bin in enumerate(bins):
        movable, pinned = _split_runs(chain_bin)
        path = ChainPath(movable, pinned, scan_in[ports[i]], scan_out[ports[i]], router)
        path.nearest_neighbour()
        path.improve()
        paths.append(path)
    total = sum(p.cost() for p in paths)

    for _ in range(PORT_ROUNDS):
        for i, path in enumerate(paths):
            first, last = path.seq[1], path.seq[-2]
            inner = path.cost() - path.hop[1] - path.hop[-1]
            for j in range(count):
                cost[i, j] = (inner
                              + router.distance(*scan_in[j], path.in_x[first], path.in_y[first])
                              + router.distance(path.out_x[last], path.out_y[last], *scan_out[j]))
        again = assign(cost)
        if again == ports or cost[np.arange(count), again].sum() >= total - 1e-6:
            break
        saved = {}
        for i, path in enumerate(paths):
            if again[i] != ports[i]:
                saved[i] = path.snapshot()
                path.set_ends(scan_in[again[i]], scan_out[again[i]])
                path.improve_ends()
        trial_total = sum(p.cost() for p in paths)
        if trial_total >= total - 1e-6:
            for i, state in saved.items():
                paths[i].restore(state)
            break
        ports, total = again, trial_total
    return ports, [p.result() for p in paths]


def _last_stages(design: ScanDesign) -> dict[str, int]:
    last: dict[str, int] = {}
    for cell in design.cells.values():
        if cell.sync_group is not None and cell.sync_stage is not None:
            last[cell.sync_group] = max(last.get(cell.sync_group, 0), cell.sync_stage)
    return last


def _check_synchronizers(chain: Chain, last_stage: dict[str, int]):
    # Synchronizers are single segments, so no stage but the last can end a class
    # run or a chain. A failure here is a bug in the partition or the ordering.
    cells = chain.cells
    for k, cell in enumerate(cells):
        ends_run = k == len(cells) - 1 or cells[k + 1].edge_class != cell.edge_class
        if ends_run and cell.sync_group is not None and cell.sync_stage is not None:
            if cell.sync_stage != last_stage[cell.sync_group]:
                raise AssertionError(f"synchronizer stage {cell.instance} ends a class run "
                                     f"or chain {chain.name}")
        if k > 0 and cell.sync_group is not None and cell.sync_stage:
            before = cells[k - 1]
            if before.sync_group != cell.sync_group or before.sync_stage != cell.sync_stage - 1:
                raise AssertionError(f"synchronizer stage {cell.instance} does not follow its "
                                     f"previous stage on chain {chain.name}")


def build_chain_plan(design: ScanDesign, stage: str = "stitch") -> tuple[ChainPlan, StitchSummary]:
    """Partition, order, match ports and place lockups: the chain plan of a design."""
    plan = design.plan
    netlist = design.netlist

    seen: dict[str, str] = {}
    for segment in design.segments:
        for cell in segment.cells:
            if cell.instance in seen:
                raise AssertionError(f"{cell.instance} is in segments {seen[cell.instance]} "
                                     f"and {segment.name}")
            seen[cell.instance] = segment.name
    if not design.segments:
        raise BasiliskError(f"{netlist.design} has no scan cell to stitch")

    bins = partition(design.segments, plan.count, plan.max_length)
    router = router_for(netlist.obstacles)

    scan_in, scan_out = [], []
    for index in range(plan.count):
        for name, points in ((plan.scan_in_port(index), scan_in),
                             (plan.scan_out_port(index), scan_out)):
            port = netlist.ports.get(name)
            if port is None:
                raise BasiliskError(f"port {name} does not exist in {netlist.design}")
            points.append((port.x, port.y))

    ports, orders = order_chains(bins, scan_in, scan_out, router)

    last_stage = _last_stages(design)
    chains: list[Chain] = [None] * plan.count
    for i, ordered in enumerate(orders):
        index = ports[i]
        chain = Chain(name=f"chain_{index}", scan_in=plan.scan_in_port(index),
                      scan_out=plan.scan_out_port(index))
        previous = None
        latches = 0
        for segment in ordered.segments:
            for position, cell in enumerate(segment.cells):
                if previous is not None:
                    latch = lockup_between(previous, cell, f"bsk_lockup_{index}_{latches}",
                                           netlist, plan.lockup_open_high, plan.lockup_open_low)
                    if latch is not None:
                        if position > 0 and cell.dont_touch:
                            raise BasiliskError(
                                f"dont-touch cell {cell.instance} takes its scan input from "
                                f"{previous.instance} of class {previous.edge_class}, so a lockup "
                                f"latch would be needed between them")
                        chain.elements.append(ChainElement("lockup", lockup=latch))
                        latches += 1
                chain.elements.append(ChainElement("cell", cell=cell))
                previous = cell
        _check_synchronizers(chain, last_stage)
        chains[index] = chain

    lengths = [c.length for c in chains]
    if max(lengths) - min(lengths) > 1 or max(lengths) > plan.max_length:
        raise AssertionError(f"chain lengths {min(lengths)} to {max(lengths)} break the plan")

    chain_plan = ChainPlan(
        design=netlist.design, stage=stage, netlist_digest=design.netlist_digest,
        plan_digest=plan.digest, scan_enable=plan.scan_enable, test_mode=plan.test_mode,
        max_length=plan.max_length, clocks=dict(design.clocks), chains=chains,
        clock_gates=[ClockGateChange(fix.instance, fix.pin, fix.was, plan.test_mode)
                     for fix in design.gate_fixes],
        unstitched=list(design.unstitched))

    classes = sorted({str(cell.edge_class) for cell in design.cells.values()})
    gate_changes = 0
    for chain in chains:
        cells = chain.cells
        gate_changes += sum(1 for a, b in zip(cells, cells[1:]) if a.gate != b.gate)
    summary = StitchSummary(
        chains=len(chains), shortest=min(lengths), longest=max(lengths), classes=classes,
        mixed_chains=sum(1 for b in bins if len(b.runs) > 1),
        lockups=sum(len(c.lockups) for c in chains), clock_gates=len(design.gate_fixes),
        unstitched=len(design.unstitched),
        dont_touch_unstitched=sum(1 for _, reason in design.unstitched if reason == NOT_STITCHED),
        gate_changes=gate_changes,
        wire_length=sum(scan_wire(chain, netlist, router) for chain in chains))
    return chain_plan, summary


# Command

def add_arguments(parser) -> None:
    parser.add_argument("--db", required=True, help="placed database (.odb)")
    parser.add_argument("--plan", required=True, help="test plan (TOML)")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file; repeat for every library")
    parser.add_argument("--sdc", required=True, help="shift-mode SDC")
    parser.add_argument("--netlist", help="Verilog netlist to cross-check against the database")
    parser.add_argument("--out", help="output folder (required unless --dry-run)")
    parser.add_argument("--halo", type=float, default=None, help=HALO_HELP)


def _need_file(path: str, what: str):
    if not os.path.isfile(path):
        raise BasiliskError(f"{what} {path} does not exist")


def _cross_check(netlist, path: str, masters) -> None:
    from basilisk.verilog import read_verilog

    other = read_verilog(path, masters)
    physical = {"physical"}
    for name, instance in other.instances.items():
        found = netlist.instances.get(name)
        if found is None:
            raise BasiliskError(f"netlist {path}: instance {name} is not in the database")
        if found.master != instance.master:
            raise BasiliskError(f"netlist {path}: instance {name} is {instance.master} there and "
                                f"{found.master} in the database")
    for name, instance in netlist.instances.items():
        master = netlist.masters.get(instance.master)
        if name not in other.instances and (master is None or master.kind not in physical):
            raise BasiliskError(f"netlist {path} has no instance {name}, which the database has")


def run(args) -> int:
    from basilisk.usage import Steps

    steps = Steps()
    if not args.dry_run and not args.out:
        raise BasiliskError("--out is required unless --dry-run is given")
    _need_file(args.db, "database")
    _need_file(args.plan, "test plan")
    _need_file(args.sdc, "SDC file")
    for path in args.liberty:
        _need_file(path, "Liberty file")
    if args.netlist:
        _need_file(args.netlist, "netlist")
    if args.out and os.path.exists(args.out) and not os.path.isdir(args.out):
        raise BasiliskError(f"--out {args.out} exists and is not a folder")

    from basilisk import extract, liberty, odbread, plan as plans, sdc

    test_plan = plans.read_plan(args.plan)
    masters = liberty.read_liberty(args.liberty)
    tech, design = open_design(args.db, args.liberty)
    halo = odbread.DEFAULT_HALO_UM if args.halo is None else args.halo
    if halo < 0:
        raise BasiliskError(f"--halo {halo} is negative")
    netlist = odbread.read_block(design.getBlock(), halo, masters)
    plans.check_plan(test_plan, netlist)
    if args.netlist:
        _cross_check(netlist, args.netlist, netlist.masters)
    clocks = sdc.read_clocks(design, args.sdc)
    steps.mark("reading")
    scan_design = extract.extract(netlist, test_plan, clocks)
    steps.mark("extraction")

    chain_plan, summary = build_chain_plan(scan_design)
    steps.mark("ordering")

    from basilisk import outputs

    rendered = outputs.render_all(chain_plan, netlist, test_plan.buffer)
    steps.mark("rendering")

    warning = dont_touch_warning(scan_design.unstitched)
    if warning:
        print(f"basilisk: warning: {warning}", file=sys.stderr)
    print(f"basilisk stitch: {netlist.design}, {len(scan_design.cells)} scan cells")
    for line in summary.lines():
        print(f"  {line}")
    if args.dry_run:
        for line in steps.lines():
            print(f"  {line}")
        print(f"  dry run, nothing written ({steps.total():.1f} s)")
        return 0
    _write_folder(args.out, rendered)
    steps.mark("writing")
    for line in steps.lines():
        print(f"  {line}")
    print(f"  written to {args.out} ({steps.total():.1f} s)")
    return 0


def open_design(path: str, liberty_paths: list[str]):
    """The database in an OpenROAD design with the Liberty loaded for the timer.

    The caller must hold on to the returned Tech as long as it uses the design,
    because OpenROAD crashes on a design whose Tech has been freed."""
    import openroad

    tech = openroad.Tech()
    for library in liberty_paths:
        tech.readLiberty(library)
    design = openroad.Design(tech)
    try:
        design.readDb(path)
    except Exception as problem:            # OpenROAD raises plain exceptions
        raise BasiliskError(f"cannot read database {path}: {problem}") from None
    if design.getBlock() is None:
        raise BasiliskError(f"database {path} has no block")
    return tech, design


def _write_folder(folder: str, files: dict[str, str]) -> None:
    # Every file is written to a temporary folder beside the target first, so a
    # failure leaves no partial output.
    parent = os.path.dirname(os.path.abspath(folder)) or "."
    os.makedirs(parent, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=".basilisk-", dir=parent)
    try:
        for name, text in files.items():
            with open(os.path.join(staging, name), "w", encoding="utf-8") as handle:
                handle.write(text)
        if not os.path.exists(folder):
            os.rename(staging, folder)
            return
        for name in files:
            os.replace(os.path.join(staging, name), os.path.join(folder, name))
        os.rmdir(staging)
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise
