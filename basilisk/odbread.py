"""Netlist and placement from an OpenROAD database (inside openroad -python)."""

from __future__ import annotations

import copy
import os
from typing import Optional

from basilisk.liberty import lef_kind
from basilisk.model import (INOUT, INPUT, OUTPUT, BasiliskError, Instance, Master, MasterPin, Net, Netlist, Port,
                            Rect)
from basilisk.verilog import mark_tie_constants

_SUPPLY = {"POWER": 1, "GROUND": 0}
_PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
_IO = {"INPUT": INPUT, "OUTPUT": OUTPUT, "INOUT": INOUT}

DEFAULT_HALO_UM = 2.0
HALO_HELP = (f"halo around every macro in microns; each side of a macro is grown by the larger of "
             f"this (default {DEFAULT_HALO_UM:g}) and the halo stored on the instance")


def read_block(block, halo_um: float = DEFAULT_HALO_UM,
               masters: Optional[dict[str, Master]] = None) -> Netlist:
    """Build a Netlist from an odb block.

    masters holds the Liberty view of the cells (liberty.read_liberty); every
    master of the database's libraries gets its size from the LEF, and cells
    that the Liberty does not know (taps, fill, macros without timing) get a
    kind from their LEF class."""
    if block is None:
        raise BasiliskError("the database has no block")
    dbu = block.getDbUnitsPerMicron()
    netlist = Netlist(design=block.getName(), dbu_per_micron=dbu)
    netlist.masters = _masters(block, masters or {}, dbu)

    # instances
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        pins: dict[str, Optional[str]] = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in _SUPPLY:
                continue
            net = iterm.getNet()
            pins[mterm.getName()] = net.getName() if net is not None else None
        location = inst.getLocation()
        status = inst.getPlacementStatus()
        netlist.instances[name] = Instance(
            name=name, master=master.getName(), pins=pins,
            x=location[0] / dbu, y=location[1] / dbu,
            placed=str(status) in _PLACED, dont_touch=bool(inst.isDoNotTouch()))
        if master.isBlock():
            macros.append(inst)

    # nets, with signal pins that sit on supply nets kept as constants
    for net in block.getNets():
        kind = net.getSigType()
        pins = []
        for iterm in net.getITerms():
            if iterm.getMTerm().getSigType() in _SUPPLY:
                continue
            pins.append((iterm.getInst().getName(), iterm.getMTerm().getName()))
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if kind in _SUPPLY and not pins and not ports:
            continue
        constant = _SUPPLY.get(kind)
        netlist.nets[net.getName()] = Net(net.getName(), pins, ports, constant)
    mark_tie_constants(netlist)

    # ports
    for bterm in block.getBTerms():
        net = bterm.getNet()
        x = y = 0.0
        boxes = [bpin.getBBox() for bpin in bterm.getBPins()]
        if boxes:
            box = boxes[0]
            x = (box.xMin() + box.xMax()) / 2 / dbu
            y = (box.yMin() + box.yMax()) / 2 / dbu
        netlist.ports[bterm.getName()] = Port(
            bterm.getName(), _IO.get(str(bterm.getIoType()), INOUT),
            net.getName() if net is not None else None, x, y)

    # obstacles: macros with their halos, and hard placement blockages
    for inst in macros:
        box = inst.getBBox()
        left = bottom = right = top = halo_um
        halo = inst.getHalo()
        if halo is not None:
            left = max(left, halo.xMin() / dbu)
            bottom = max(bottom, halo.yMin() / dbu)
            right = max(right, halo.xMax() / dbu)
            top = max(top, halo.yMax() / dbu)
        netlist.obstacles.append(Rect(box.xMin() / dbu - left, box.yMin() / dbu - bottom,
                                      box.xMax() / dbu + right, box.yMax() / dbu + top))
    for blockage in block.getBlockages():
        if blockage.isSoft() or blockage.getMaxDensity() > 0:
            continue
        box = blockage.getBBox()
        netlist.obstacles.append(Rect(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

    die = block.getDieArea()
    core = block.getCoreArea()
    netlist.die = Rect(die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)
    netlist.core = Rect(core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
    return netlist


def _masters(block, liberty: dict[str, Master], dbu: int) -> dict[str, Master]:
    masters: dict[str, Master] = {}
    db = block.getDataBase()
    for lib in db.getLibs():
        for master in lib.getMasters():
            name = master.getName()
            known = liberty.get(name)
            if known is not None:
                found = copy.copy(known)
            else:
                pins = {}
                for mterm in master.getMTerms():
                    if mterm.getSigType() in _SUPPLY:
                        continue
                    pins[mterm.getName()] = MasterPin(mterm.getName(), _IO.get(str(mterm.getIoType()), INOUT))
                found = Master(name=name, kind=lef_kind(str(master.getType()), pins), pins=pins)
            if master.isBlock():
                found.kind = "macro"
            found.width = master.getWidth() / dbu
            found.height = master.getHeight() / dbu
            masters[name] = found
    # Liberty cells with no LEF keep a zero size, which the plan check reports
    for name, master in liberty.items():
        masters.setdefault(name, master)
    return masters


def open_database(path: str):
    """Read an .odb file into a fresh database and return its block."""
    import odb

    if not os.path.isfile(path):
        raise BasiliskError(f"cannot read database {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as problem:            # odb raises plain exceptions
        raise BasiliskError(f"cannot read database {path}: {problem}") from None
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise BasiliskError(f"database {path} has no block")
    return chip.getBlock()


_sessions = []


def load_design(db_path: str, liberty_paths: list[str] = (), steps=None):
    """Read Liberty into OpenSTA and the database into the running OpenROAD session.

    Returns the openroad.Design, whose evalTclString reaches the timer, and its
    block. steps (usage.Steps) is charged with the two reads if given."""
    import openroad

    for path in list(liberty_paths) + [db_path]:
        if not os.path.isfile(path):
            raise BasiliskError(f"cannot read {path}")
    tech = openroad.Tech()
    for path in liberty_paths:
        tech.readLiberty(path)
    if steps is not None:
        steps.mark("Liberty")
    design = openroad.Design(tech)
    design.readDb(db_path)
    if steps is not None:
        steps.mark("database")
    block = design.getBlock()
    if block is None:
        raise BasiliskError(f"database {db_path} has no block")
    # the Tech wrapper must outlive the design
    _sessions.append((tech, design))
    return design, block
