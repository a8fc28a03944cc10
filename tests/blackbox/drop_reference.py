"""Drop outputs written by hand, for testing the drop checks without the engine."""

from __future__ import annotations

import json
from pathlib import Path

from reorder_reference import scandef_text
from support import Netlist, file_digest, latch_open_level, load_plan, port_names, tcl_word

BUFFER_SIZE_UM = 0.27


def _net(name: str) -> str:
    return tcl_word(name) if any(char in name for char in "[]") else name


def chain_report(netlist: Netlist, plan_path: Path, orders: dict[str, list[str]],
                 lockups: dict[str, str], unstitched: list[dict] | None = None) -> dict:
    """A chain report of stage drop; lockups maps each latch name to its master."""
    plan = load_plan(plan_path)
    settings = plan["chains"]
    clocks = set()
    chains = []
    for index in range(settings["count"]):
        name = f"chain_{index}"
        elements = []
        position = 0
        classes = []
        previous = None
        for instance in orders[name]:
            if instance in lockups:
                master = lockups[instance]
                port, _inversions = netlist.net_phase(netlist.net_of(previous, "CLK"))
                elements.append({"kind": "lockup", "instance": instance, "master": master, "in": "D",
                                 "out": "Q", "clock": port, "clock_net": netlist.net_of(previous, "CLK"),
                                 "open": latch_open_level(master)})
                continue
            port, edge = netlist.edge_class(instance)
            clocks.add(port)
            elements.append({"kind": "cell", "instance": instance, "master": netlist.master(instance),
                             "in": "SI", "out": "QN", "clock": port, "edge": edge, "position": position,
                             "inverted": position % 2 == 1})
            if f"{port}:{edge}" not in classes:
                classes.append(f"{port}:{edge}")
            position += 1
            previous = instance
        chains.append({"name": name, "scan_in": port_names(settings["scan_in"], settings["count"])[index],
                       "scan_out": port_names(settings["scan_out"], settings["count"])[index],
                       "length": position, "scan_out_inverted": position % 2 == 1, "classes": classes,
                       "elements": elements})
    return {
        "format": "basilisk-chains", "version": 1, "design": netlist.design, "stage": "drop",
        "netlist_digest": netlist.digest(), "plan_digest": file_digest(plan_path),
        "scan_enable": {"port": settings["scan_enable"], "active": 1},
        "test_mode": {"port": settings["test_mode"], "active": 1},
        "clocks": [{"name": clock, "port": clock} for clock in sorted(clocks)],
        "max_length": settings["max_length"],
        "chains": chains,
        "clock_gates": [],
        "unstitched": unstitched or [],
    }


def change_list(report: dict, netlist: Netlist, buffer: str) -> str:
    """The stitch of the report's chains into a database that holds none, with port buffers."""
    dbu = netlist.dbu
    lines = [f"basilisk::begin -design {report['design']} -stage drop -netlist_digest "
             f"{report['netlist_digest']} -plan_digest {report['plan_digest']}"]
    for index, chain in enumerate(report["chains"]):
        _direction, port_net, port_x, port_y = netlist.ports[chain["scan_in"]]
        x = min(max(port_x / dbu - BUFFER_SIZE_UM / 2, 0.0), 1e9)
        y = max(port_y / dbu - BUFFER_SIZE_UM / 2, 0.0)
        lines += [f"basilisk::add_net -net bsk_scan_in_{index}",
                  f"basilisk::add_inst -inst bsk_scan_in_buf_{index} -master {buffer} -location {{{x:.3f} {y:.3f}}}",
                  f"basilisk::connect -inst bsk_scan_in_buf_{index} -pin A -net {_net(port_net)}",
                  f"basilisk::connect -inst bsk_scan_in_buf_{index} -pin Y -net bsk_scan_in_{index}"]
        net = f"bsk_scan_in_{index}"
        last = None
        for element in chain["elements"]:
            if element["kind"] == "cell":
                lines.append(f"basilisk::connect -inst {element['instance']} -pin SI -net {_net(net)}")
                net = netlist.net_of(element["instance"], "QN")
                last = element["instance"]
                continue
            box = netlist.instances[last].box
            latch = element["instance"]
            lines += [f"basilisk::add_inst -inst {latch} -master {element['master']} "
                      f"-location {{{box[2] / dbu:.3f} {box[1] / dbu:.3f}}}",
                      f"basilisk::connect -inst {latch} -pin CLK -net {_net(element['clock_net'])}",
                      f"basilisk::connect -inst {latch} -pin D -net {_net(net)}",
                      f"basilisk::add_net -net {latch}_q",
                      f"basilisk::connect -inst {latch} -pin Q -net {latch}_q"]
            net = f"{latch}_q"
        centre_x, centre_y = netlist.instances[last].centre
        _direction, out_net, _x, _y = netlist.ports[chain["scan_out"]]
        lines += [f"basilisk::add_inst -inst bsk_scan_out_{index} -master {buffer} -location "
                  f"{{{centre_x / dbu - BUFFER_SIZE_UM / 2:.3f} {centre_y / dbu - BUFFER_SIZE_UM / 2:.3f}}}",
                  f"basilisk::connect -inst bsk_scan_out_{index} -pin A -net {_net(net)}",
                  f"basilisk::connect -inst bsk_scan_out_{index} -pin Y -net {_net(out_net)}"]
    lines.append("basilisk::commit")
    return "\n".join(lines) + "\n"


def drop_text(drop: dict) -> str:
    rows = [f"Netlist drop of {drop['design']}", ""]
    rows += [f"{name:<24} {value}" for name, value in drop["counts"].items()]
    rows += ["", "new name  released name  status  chain  released chain  reason  steps"]
    rows += [f"{row.get('name')}  {row.get('released_name')}  {row['status']}  {row['chain']}  "
             f"{row['released_chain']}  {row['reason']}  {','.join(row['steps'])}" for row in drop["cells"]]
    rows += ["", "lockup  status  chain  change  launching (released, new)  master"]
    rows += [f"{row['name']}  {row['status']}  {row['chain']}  {row['change']['from']} to {row['change']['to']}  "
             f"{row['launching_cell']['released']}, {row['launching_cell']['new']}  {row['master']}"
             for row in drop["lockups"]]
    return "\n".join(rows) + "\n"


def write_hand_drop(folder: Path, netlist: Netlist, plan_path: Path, orders: dict[str, list[str]],
                    lockups: dict[str, str], drop: dict, wired_orders: dict[str, list[str]] | None = None,
                    unstitched: list[dict] | None = None) -> Path:
    """The seven outputs of a drop; wired_orders stitches other chains than the report gives."""
    folder.mkdir(parents=True, exist_ok=True)
    report = chain_report(netlist, plan_path, orders, lockups, unstitched)
    wired = chain_report(netlist, plan_path, wired_orders, lockups, unstitched) if wired_orders else report
    buffer = load_plan(plan_path)["cells"]["buffer"]
    (folder / "chains.json").write_text(json.dumps(report, indent=2) + "\n")
    (folder / "chains.scandef").write_text(scandef_text(report))
    (folder / "changes.tcl").write_text(change_list(wired, netlist, buffer))
    (folder / "plan.json").write_text(json.dumps({"format": "basilisk-chain-plan", "version": 1}) + "\n")
    (folder / "drop.json").write_text(json.dumps(drop, indent=2) + "\n")
    text = ["chain    length  classes", *[f"{chain['name']}  {chain['length']}  {' '.join(chain['classes'])}"
                                         for chain in report["chains"]],
            "", "chain  position  instance  class  inverted"]
    text += [f"{chain['name']}  {cell['position']}  {cell['instance']}  {cell['clock']}:{cell['edge']}  "
             f"{'yes' if cell['inverted'] else 'no'}"
             for chain in report["chains"] for cell in chain["elements"] if cell["kind"] == "cell"]
    (folder / "chains.txt").write_text("\n".join(text) + "\n")
    (folder / "drop.txt").write_text(drop_text(drop))
    return folder
