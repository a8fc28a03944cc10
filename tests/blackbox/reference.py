"""A stitch of the inverted-clock case written by hand from the specification."""

import json

from support import CASES, Run, StitchResult, file_digest

CASE = "inverted_clock"
PLAN = CASES / CASE / "plan.toml"
ORDER = ["fa0_reg", "fa1_reg", "fi0_reg", "fi1_reg", "bsk_lockup_0", "rb0_reg", "rb1_reg"]
CLOCKS = {"fa0_reg": ("clk_a", "fall"), "fa1_reg": ("clk_a", "fall"), "fi0_reg": ("clk_a", "fall"),
          "fi1_reg": ("clk_a", "fall"), "rb0_reg": ("clk_b", "rise"), "rb1_reg": ("clk_b", "rise")}
MASTERS = {"fa0_reg": "SDFLx1_ASAP7_75t_R", "fa1_reg": "SDFLx1_ASAP7_75t_R"}


def change_list(netlist_digest, plan_digest, latch):
    # bsk_scan_out_0 is centred on rb1_reg, which the floorplan puts at
    # (29.97, 15.93) on the site grid (the integer division there truncates).
    # With an SDFHx1 of 1.35 x 0.27 um and a BUFx2 of 0.27 x 0.27 um, the
    # buffer's corner comes to (30.51, 15.93).
    return f"""basilisk::begin -design {CASE} -stage stitch -netlist_digest {netlist_digest} -plan_digest {plan_digest}
basilisk::connect -inst fa0_reg -pin SI -net {{scan_in[0]}}
basilisk::connect -inst fa1_reg -pin SI -net {{dout[0]}}
basilisk::connect -inst fi0_reg -pin SI -net {{dout[1]}}
basilisk::connect -inst fi1_reg -pin SI -net {{dout[2]}}
basilisk::add_inst -inst bsk_lockup_0 -master {latch} -location {{19.44 16.2}}
basilisk::add_net -net bsk_lockup_0_q
basilisk::connect -inst bsk_lockup_0 -pin CLK -net clk_a_n
basilisk::connect -inst bsk_lockup_0 -pin D -net {{dout[3]}}
basilisk::connect -inst bsk_lockup_0 -pin Q -net bsk_lockup_0_q
basilisk::connect -inst rb0_reg -pin SI -net bsk_lockup_0_q
basilisk::connect -inst rb1_reg -pin SI -net {{dout[4]}}
basilisk::add_inst -inst bsk_scan_out_0 -master BUFx2_ASAP7_75t_R -location {{30.51 15.93}}
basilisk::connect -inst bsk_scan_out_0 -pin A -net {{dout[5]}}
basilisk::connect -inst bsk_scan_out_0 -pin Y -net {{scan_out[0]}}
basilisk::commit
"""


def chain_report(netlist_digest, plan_digest, latch):
    elements = []
    position = 0
    for name in ORDER:
        if name == "bsk_lockup_0":
            elements.append({"kind": "lockup", "instance": name, "master": latch, "in": "D", "out": "Q",
                             "clock": "clk_a", "clock_net": "clk_a_n",
                             "open": "high" if latch.startswith("DHL") else "low"})
            continue
        clock, edge = CLOCKS[name]
        elements.append({"kind": "cell", "instance": name,
                         "master": MASTERS.get(name, "SDFHx1_ASAP7_75t_R"), "in": "SI", "out": "QN",
                         "clock": clock, "edge": edge, "position": position,
                         "inverted": position % 2 == 1})
        position += 1
    return {
        "format": "basilisk-chains", "version": 1, "design": CASE, "stage": "stitch",
        "netlist_digest": netlist_digest, "plan_digest": plan_digest,
        "scan_enable": {"port": "scan_en", "active": 1},
        "test_mode": {"port": "test_mode", "active": 1},
        "clocks": [{"name": "clk_a", "port": "clk_a"}, {"name": "clk_b", "port": "clk_b"}],
        "max_length": 6,
        "chains": [{"name": "chain_0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                    "length": 6, "scan_out_inverted": False,
                    "classes": ["clk_a:fall", "clk_b:rise"], "elements": elements}],
        "clock_gates": [],
        "unstitched": [],
    }


def scandef(order=ORDER):
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f'DESIGN {CASE} ;', '',
             'SCANCHAINS 1 ;', '- chain_0', '  + PARTITION clk_a_fall__clk_b_rise MAXBITS 6',
             '  + START PIN scan_in[0]', '  + ORDERED']
    for name in order:
        if name.startswith("bsk_lockup"):
            lines.append(f"    {name} ( IN D ) ( OUT Q ) ( BITS 0 )")
        else:
            lines.append(f"    {name} ( IN SI ) ( OUT QN )")
    lines += ['  + STOP PIN scan_out[0] ;', 'END SCANCHAINS', '', 'END DESIGN']
    return "\n".join(lines) + "\n"


def write_reference(folder, netlist, latch="DHLx1_ASAP7_75t_R", order=ORDER):
    folder.mkdir(parents=True, exist_ok=True)
    netlist_digest = netlist.digest()
    plan_digest = file_digest(PLAN)
    (folder / "changes.tcl").write_text(change_list(netlist_digest, plan_digest, latch))
    (folder / "chains.json").write_text(json.dumps(chain_report(netlist_digest, plan_digest, latch),
                                                   indent=2))
    (folder / "chains.scandef").write_text(scandef(order))
    (folder / "chains.txt").write_text(
        "chain    scan-in     scan-out     length  classes                 lockups  inverted\n"
        "chain_0  scan_in[0]  scan_out[0]  6       clk_a:fall, clk_b:rise  1        no\n\n"
        "chain    position  instance  class       inverted\n"
        + "".join(f"chain_0  {index}  {name}  {':'.join(CLOCKS[name])}  {'yes' if index % 2 else 'no'}\n"
                  for index, name in enumerate(name for name in ORDER if name in CLOCKS)))
    (folder / "plan.json").write_text("{}\n")
    return folder


def reference_stitch(work) -> tuple:
    database = work.database(CASE)
    netlist = work.dump(database)
    folder = write_reference(work.folder("reference") / "out", netlist)
    stitched = StitchResult(CASE, PLAN, CASES / CASE / "shift.sdc", database, folder,
                            Run(["by hand"], 0, "", ""), {}, {})
    return stitched, netlist
