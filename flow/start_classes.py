"""Scan cells of a start database by edge class: openroad -python -exit THIS DB PLAN SDC LIB..."""

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from basilisk import extract, liberty, odbread, plan as plans, sdc  # noqa: E402
from basilisk.stitch import open_design  # noqa: E402


def main(argv: list[str]) -> int:
    db, plan_path, sdc_path, *libs = argv
    test_plan = plans.read_plan(plan_path)
    masters = liberty.read_liberty(libs)
    tech, design = open_design(db, libs)
    netlist = odbread.read_block(design.getBlock(), odbread.DEFAULT_HALO_UM, masters)
    clocks = sdc.read_clocks(design, sdc_path)
    found = extract.extract(netlist, test_plan, clocks)

    classes = collections.Counter(str(cell.edge_class) for cell in found.cells.values())
    gated = collections.Counter(str(cell.edge_class) for cell in found.cells.values() if cell.gate)
    inverted = sum(1 for cell in found.cells.values() if cell.clock_net_inverted)
    sync_groups = {cell.sync_group for cell in found.cells.values() if cell.sync_group}
    print(f"FIGURE scan_cells {len(found.cells)}")
    for name in sorted(classes):
        print(f"FIGURE class {name} {classes[name]} gated {gated[name]}")
    print(f"FIGURE gated_flops {sum(gated.values())}")
    print(f"FIGURE clock_gates_to_tie {len(found.gate_fixes)}")
    print(f"FIGURE cells_on_inverted_clock_nets {inverted}")
    print(f"FIGURE synchronizers {len(sync_groups)}")
    print(f"FIGURE unstitched {len(found.unstitched)}")
    for instance, reason in found.unstitched:
        print(f"UNSTITCHED {instance}: {reason}")
    del tech
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
