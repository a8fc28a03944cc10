"""Where a new scan-out port buffer is placed."""

import os
import re
from pathlib import Path

import pytest

from support import change_lines, load_plan, port_names

# The rising clusters of this case sit next to the scan-in port, so its chain
# ends more than 30 um from scan_out[0]
CASE = "mixed_edges"
FAR_UM = 20.0

KIT_LEF = Path("platforms") / "asap7" / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"


def lef_size(master: str) -> tuple[float, float]:
    lef = Path(os.environ["FLOW_HOME"]) / KIT_LEF
    for block in lef.read_text().split("\nMACRO ")[1:]:
        if block.split(None, 1)[0] == master:
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block, re.M)
            assert size, f"{master} has no SIZE in {lef}"
            return float(size.group(1)), float(size.group(2))
    raise AssertionError(f"{lef} has no macro {master}")


def added_instance(changes: str, instance: str) -> tuple[str, float, float]:
    pattern = re.compile(rf"basilisk::add_inst .*-inst {re.escape(instance)}(\s|$)")
    for line in change_lines(changes):
        if pattern.match(line):
            master = re.search(r"-master (\S+)", line)
            location = re.search(r"-location \{(\S+) (\S+)\}", line)
            assert master and location, f"add_inst of {instance} not understood: {line!r}"
            return master.group(1), float(location.group(1)), float(location.group(2))
    raise AssertionError(f"the change list adds no {instance}")


def check_scan_out_buffers(stitched, netlist, changes: str, far_um: float = 0.0):
    settings = load_plan(stitched.plan)["chains"]
    scan_outs = port_names(settings["scan_out"], settings["count"])
    dbu = netlist.dbu
    for chain in stitched.report["chains"]:
        port = chain["scan_out"]
        last = [element for element in chain["elements"] if element["kind"] == "cell"][-1]["instance"]
        cell_x, cell_y = (value / dbu for value in netlist.instances[last].centre)
        _direction, _net, port_x, port_y = netlist.ports[port]
        port_x, port_y = port_x / dbu, port_y / dbu
        assert abs(port_x - cell_x) + abs(port_y - cell_y) > far_um, \
            f"{last} is within {far_um} um of {port}, so this case shows nothing"

        name = f"bsk_scan_out_{scan_outs.index(port)}"
        master, x, y = added_instance(changes, name)
        width, height = lef_size(master)
        centre = (x + width / 2, y + height / 2)
        assert centre == pytest.approx((cell_x, cell_y), abs=0.001), (
            f"{name} is centred at ({centre[0]:.3f}, {centre[1]:.3f}), not on {last} at "
            f"({cell_x:.3f}, {cell_y:.3f}); {port} is at ({port_x:.3f}, {port_y:.3f})")


def test_scan_out_buffer_sits_on_the_last_cell(work):
    stitched = work.stitch(CASE).require_success()
    check_scan_out_buffers(stitched, work.dump(stitched.database), stitched.changes, FAR_UM)


def test_reference_scan_out_buffer_sits_on_its_last_cell(reference):
    stitched, netlist = reference
    check_scan_out_buffers(stitched, netlist, stitched.changes)


def test_check_refuses_a_scan_out_buffer_at_the_port(work):
    stitched = work.stitch(CASE).require_success()
    netlist = work.dump(stitched.database)
    _direction, _net, port_x, port_y = netlist.ports["scan_out[0]"]
    width, height = lef_size("BUFx2_ASAP7_75t_R")
    at_port = f"{{{port_x / netlist.dbu - width / 2:.3f} {port_y / netlist.dbu - height / 2:.3f}}}"
    changes, count = re.subn(r"^(basilisk::add_inst -inst bsk_scan_out_0 .*-location )\{[^}]*\}",
                             lambda match: match.group(1) + at_port, stitched.changes, flags=re.M)
    assert count == 1, "the change list adds no bsk_scan_out_0 to move"
    with pytest.raises(AssertionError, match="not on"):
        check_scan_out_buffers(stitched, netlist, changes, FAR_UM)
