"""Lockup latches between edge classes."""

from __future__ import annotations

from typing import Optional

from basilisk.model import FALL, RISE, BasiliskError, Lockup, Netlist, ScanCell

HIGH = "high"
LOW = "low"


def open_phase(launch_clock: str, launch_edge: str,
               receive_clock: str, receive_edge: str) -> Optional[str]:
    """Phase of the launching source clock in which the latch must be transparent.

    None means the two cells share a class and need no latch. The latch opens
    during the half period that ends at the receiving cell's capture edge.
    """
    if launch_edge not in (RISE, FALL) or receive_edge not in (RISE, FALL):
        raise ValueError(f"unknown edge {launch_edge!r} or {receive_edge!r}")
    if launch_clock == receive_clock and launch_edge == receive_edge:
        return None
    if launch_edge == RISE and receive_edge == FALL:
        raise BasiliskError(
            f"a rising-edge cell of {launch_clock} cannot feed a falling-edge cell of "
            f"{receive_clock} on one chain: no lockup latch keeps one shift cycle per cell")
    if launch_edge == FALL and receive_edge == FALL:
        return HIGH
    return LOW


def latch_master(phase: str, net_inverted: bool,
                 open_high_master: str, open_low_master: str) -> str:
    """Master whose own enable gives the source phase on a net of the given polarity."""
    pin_phase = phase
    if net_inverted:
        pin_phase = LOW if phase == HIGH else HIGH
    return open_high_master if pin_phase == HIGH else open_low_master


def lockup_between(launch: ScanCell, receive: ScanCell, name: str, netlist: Netlist,
                   open_high_master: str, open_low_master: str) -> Optional[Lockup]:
    """The latch that goes between two neighbouring scan cells, or None."""
    try:
        phase = open_phase(launch.clock, launch.edge, receive.clock, receive.edge)
    except BasiliskError:
        raise BasiliskError(
            f"rise-to-fall change from {launch.instance} ({launch.clock}:{launch.edge}) to "
            f"{receive.instance} ({receive.clock}:{receive.edge}): no lockup latch works, "
            f"every falling-edge class must come before every rising-edge class") from None
    if phase is None:
        return None

    master_name = latch_master(phase, launch.clock_net_inverted, open_high_master, open_low_master)
    master = netlist.masters.get(master_name)
    if master is None:
        raise BasiliskError(f"lockup master {master_name} is not in the Liberty")
    if master.kind != "latch" or not master.clock_pin or not master.data_pin or not master.output_pin:
        raise BasiliskError(f"lockup master {master_name} is not a latch with CLK, D and Q pins")
    expected = HIGH if master_name == open_high_master else LOW
    if master.open_phase != expected:
        raise BasiliskError(f"lockup master {master_name} is transparent while its clock is "
                            f"{master.open_phase}, not {expected}")

    x, y = _beside(launch, master.width, master.height, netlist)
    return Lockup(instance=name, master=master_name, in_pin=master.data_pin,
                  out_pin=master.output_pin, clock_pin=master.clock_pin, clock=launch.clock,
                  clock_net=launch.clock_net, open_phase=master.open_phase, x=x, y=y)


def _beside(launch: ScanCell, width: float, height: float, netlist: Netlist) -> tuple[float, float]:
    # Lower-left corner of the latch, one launching-cell width to the right of the
    # launching cell's origin and on its row. The legalizer moves it afterwards.
    launch_master = netlist.masters.get(launch.master)
    launch_width = launch_master.width if launch_master else width
    launch_height = launch_master.height if launch_master else height
    x = launch.x - launch_width / 2 + launch_width
    y = launch.y - launch_height / 2

    core = netlist.core or netlist.die
    if core is not None:
        if x + width > core.x1:
            x = launch.x - launch_width / 2 - width
        x = min(max(x, core.x0), max(core.x0, core.x1 - width))
        y = min(max(y, core.y0), max(core.y0, core.y1 - height))
    return round(x, 3), round(y, 3)
