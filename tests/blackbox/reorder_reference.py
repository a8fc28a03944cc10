"""Reorder outputs written by hand from a stitch's outputs, for testing the reorder checks."""

from __future__ import annotations

import copy
import json
import shutil
from pathlib import Path

from support import Netlist


def renumbered(chain: dict, order: list[str], by_name: dict[str, dict]) -> dict:
    """The chain with the named elements in the given order, positions and inversions counted again."""
    elements = []
    position = 0
    for name in order:
        element = copy.deepcopy(by_name[name])
        if element["kind"] == "cell":
            element["position"] = position
            element["inverted"] = position % 2 == 1
            position += 1
        elements.append(element)
    return dict(chain, elements=elements)


def scandef_text(report: dict) -> str:
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {report['design']} ;", "",
             f"SCANCHAINS {len(report['chains'])} ;"]
    for chain in report["chains"]:
        partition = "__".join(name.replace(":", "_") for name in chain["classes"])
        lines += [f"- {chain['name']}", f"  + PARTITION {partition} MAXBITS {report['max_length']}",
                  f"  + START PIN {chain['scan_in']}", "  + ORDERED"]
        for element in chain["elements"]:
            if element["kind"] == "cell":
                lines.append(f"    {element['instance']} ( IN SI ) ( OUT QN )")
            else:
                lines.append(f"    {element['instance']} ( IN D ) ( OUT Q ) ( BITS 0 )")
        lines.append(f"  + STOP PIN {chain['scan_out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    return "\n".join(lines) + "\n"


def change_list(report: dict, netlist: Netlist, digest: str, wired: dict | None = None,
                extra: tuple[str, ...] = ()) -> str:
    """SI rewires that turn the chains of the database into the chains of the report.

    wired gives another report to take the wiring from, so that the change list
    and the chain report can be made to disagree.
    """
    source = wired or report
    lines = [f"basilisk::begin -design {report['design']} -stage reorder -netlist_digest {digest} "
             f"-plan_digest {report['plan_digest']}"]
    for chain in source["chains"]:
        previous = None
        for element in chain["elements"]:
            if previous is not None and element["kind"] == "cell":
                output = "QN" if previous["kind"] == "cell" else "Q"
                driver_net = netlist.net_of(previous["instance"], output)
                current = netlist.net_of(element["instance"], "SI")
                if current != driver_net:
                    lines.append(f"basilisk::disconnect -inst {element['instance']} -pin SI -net {{{current}}}")
                    lines.append(f"basilisk::connect -inst {element['instance']} -pin SI -net {{{driver_net}}}")
            previous = element
    lines += extra
    lines.append("basilisk::commit")
    return "\n".join(lines) + "\n"


def write_hand_reorder(stitch_out: Path, folder: Path, netlist: Netlist, orders: dict[str, list[str]],
                       digest: str | None = None, stage: str = "reorder",
                       wired_orders: dict[str, list[str]] | None = None, extra: tuple[str, ...] = ()) -> Path:
    """Writes the five outputs of a reorder to the given orders (chain name -> element names)."""
    folder.mkdir(parents=True, exist_ok=True)
    stitched = json.loads((stitch_out / "chains.json").read_text())
    digest = digest or netlist.digest()

    by_name = {element["instance"]: element for chain in stitched["chains"] for element in chain["elements"]}

    def reordered(chosen):
        report = copy.deepcopy(stitched)
        report["stage"] = stage
        report["netlist_digest"] = digest
        report["chains"] = [renumbered(chain, chosen.get(chain["name"],
                                                         [element["instance"] for element in chain["elements"]]),
                                       by_name)
                            for chain in stitched["chains"]]
        return report

    report = reordered(orders)
    wired = reordered(wired_orders) if wired_orders is not None else None
    (folder / "chains.json").write_text(json.dumps(report, indent=2) + "\n")
    (folder / "chains.scandef").write_text(scandef_text(report))
    (folder / "changes.tcl").write_text(change_list(report, netlist, digest, wired, extra))
    shutil.copyfile(stitch_out / "plan.json", folder / "plan.json")
    rows = ["chain  length  hops short before  after  shortfall ps  scan wire um"]
    rows += [f"{chain['name']}  {chain['length']}  -  -  -  -" for chain in report["chains"]]
    rows += ["", "chain  position  instance  class  inverted"]
    rows += [f"{chain['name']}  {element['position']}  {element['instance']}  "
             f"{element['clock']}:{element['edge']}  {'yes' if element['inverted'] else 'no'}"
             for chain in report["chains"] for element in chain["elements"] if element["kind"] == "cell"]
    (folder / "chains.txt").write_text("\n".join(rows) + "\n")
    return folder
