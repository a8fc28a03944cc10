"""Writes the netlists and the chain report of the hold-buffer counting case.

The files are committed next to this script. Run it again after a change.
"""

import json
from pathlib import Path

HERE = Path(__file__).resolve().parent

HEADER = """module holdbuf (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [3:0] din;
  output [3:0] dout;
"""

WIRES = ["f0_q", "f1_q", "lockup_q", "f2_q", "keep_q"]


def chain(f1_si="f0_q", lockup_d="f1_q", use1_a="f1_q", f3_si="keep_q", f3_qn="scan_out[0]"):
    return [
        "SDFHx1_ASAP7_75t_R f0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(scan_in[0]), .QN(f0_q));",
        f"SDFHx1_ASAP7_75t_R f1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI({f1_si}), .QN(f1_q));",
        f"DLLx1_ASAP7_75t_R lockup_0 (.CLK(clk_a), .D({lockup_d}), .Q(lockup_q));",
        "SDFHx1_ASAP7_75t_R f2_reg (.CLK(clk_b), .D(din[2]), .SE(scan_en), .SI(lockup_q), .QN(f2_q));",
        "BUFx2_ASAP7_75t_R keep_buf (.A(f2_q), .Y(keep_q));",
        f"SDFHx1_ASAP7_75t_R f3_reg (.CLK(clk_b), .D(din[3]), .SE(scan_en), .SI({f3_si}), .QN({f3_qn}));",
        "AND2x2_ASAP7_75t_R use0 (.A(f0_q), .B(din[1]), .Y(dout[0]));",
        f"AND2x2_ASAP7_75t_R use1 (.A({use1_a}), .B(din[2]), .Y(dout[1]));",
        "AND2x2_ASAP7_75t_R use2 (.A(f2_q), .B(din[3]), .Y(dout[2]));",
        f"AND2x2_ASAP7_75t_R use3 (.A({f3_qn}), .B(din[0]), .Y(dout[3]));",
    ]


def hold(name, source, sink):
    return f"HB1xp67_ASAP7_75t_R {name} (.A({source}), .Y({sink}));"


# Pieces of the final netlists, each with its own chain edits

SERIES = (dict(f1_si="hold_3_y"),
          ["hold_1_y", "hold_2_y", "hold_3_y"],
          [hold("hold_1", "f0_q", "hold_1_y"),
           hold("hold_2", "hold_1_y", "hold_2_y"),
           hold("hold_3", "hold_2_y", "hold_3_y")])

SINGLE = (dict(f1_si="hold_1_y"),
          ["hold_1_y"],
          [hold("hold_1", "f0_q", "hold_1_y")])

# hold_shared feeds the lockup and a functional pin, and hold_front feeds
# only hold_shared, so neither is on a scan-only path
SHARED = (dict(lockup_d="shared_y", use1_a="shared_y"),
          ["front_y", "shared_y"],
          [hold("hold_front", "f1_q", "front_y"),
           hold("hold_shared", "front_y", "shared_y")])

LOCKUP = (dict(lockup_d="lockup_hold_y"),
          ["lockup_hold_y"],
          [hold("hold_lockup", "f1_q", "lockup_hold_y")])

BEHIND_KEPT = (dict(f3_si="hold_4_y"),
               ["hold_4_y"],
               [hold("hold_4", "keep_q", "hold_4_y")])

PORT = (dict(f3_qn="f3_q"),
        ["f3_q"],
        ["BUFx2_ASAP7_75t_R port_buf (.A(f3_q), .Y(scan_out[0]));"])

VARIANTS = {
    "stitched": ("Stitched netlist: one chain of four scan cells with a lockup latch", []),
    "final_series": ("Final netlist: three hold buffers in series before one SI pin", [SERIES]),
    "final_shared": ("Final netlist: a hold buffer shared with a functional pin, and one more "
                     "that feeds only it", [SINGLE, SHARED]),
    "final_lockup": ("Final netlist: a hold buffer before the lockup latch D pin", [LOCKUP]),
    "final_kept": ("Final netlist: a new hold buffer behind a buffer of the stitched netlist",
                   [BEHIND_KEPT]),
    "final_port": ("Final netlist: a port buffer on the scan-out port", [SINGLE, PORT]),
    "final_all": ("Final netlist: every piece above", [SERIES, SHARED, BEHIND_KEPT, PORT]),
}


def write(name, comment, pieces):
    edits, wires, cells = {}, list(WIRES), []
    for piece_edits, piece_wires, piece_cells in pieces:
        edits.update(piece_edits)
        wires += piece_wires
        cells += piece_cells
    text = f"// {comment}\n// Written by make_files.py\n" + HEADER
    text += "".join(f"  wire {wire};\n" for wire in wires) + "\n"
    text += "".join(f"  {line}\n" for line in chain(**edits) + cells)
    text += "endmodule\n"
    (HERE / f"{name}.v").write_text(text)


# Chain report of the stitched netlist, in the order of chains.scandef

def chain_report():
    cells = [("f0_reg", "clk_a"), ("f1_reg", "clk_a"), None, ("f2_reg", "clk_b"), ("f3_reg", "clk_b")]
    elements = []
    position = 0
    for cell in cells:
        if cell is None:
            elements.append({"kind": "lockup", "instance": "lockup_0", "master": "DLLx1_ASAP7_75t_R",
                             "in": "D", "out": "Q", "clock": "clk_a", "clock_net": "clk_a",
                             "open": "low"})
            continue
        name, clock = cell
        elements.append({"kind": "cell", "instance": name, "master": "SDFHx1_ASAP7_75t_R",
                         "in": "SI", "out": "QN", "clock": clock, "edge": "rise",
                         "position": position, "inverted": position % 2 == 1})
        position += 1
    return {
        "format": "basilisk-chains",
        "version": 1,
        "design": "holdbuf",
        "stage": "stitch",
        "netlist_digest": "0" * 64,
        "plan_digest": "0" * 64,
        "scan_enable": {"port": "scan_en", "active": 1},
        "test_mode": {"port": "test_mode", "active": 1},
        "clocks": [{"name": "clk_a", "port": "clk_a"}, {"name": "clk_b", "port": "clk_b"}],
        "max_length": 4,
        "chains": [{"name": "chain_0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                    "length": 4, "scan_out_inverted": False,
                    "classes": ["clk_a:rise", "clk_b:rise"], "elements": elements}],
        "clock_gates": [],
        "unstitched": [],
    }


if __name__ == "__main__":
    for name, (comment, pieces) in VARIANTS.items():
        write(name, comment, pieces)
    (HERE / "chains.json").write_text(json.dumps(chain_report(), indent=2) + "\n")
