#!/usr/bin/env python3
"""Write a Verilator shift bench for a netlist from its chain report."""

from __future__ import annotations

import argparse
import json
import random
import re
import sys
from dataclasses import dataclass
from pathlib import Path

_SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|.", re.S)


class BenchError(Exception):
    pass


@dataclass
class PortDecl:
    name: str
    direction: str
    msb: int | None = None
    lsb: int | None = None

    @property
    def width(self) -> int:
        return 1 if self.msb is None else abs(self.msb - self.lsb) + 1

    def has_bit(self, index: int) -> bool:
        return self.msb is not None and min(self.msb, self.lsb) <= index <= max(self.msb, self.lsb)


def verilog_name(name: str) -> str:
    return name if _SIMPLE.match(name) else f"\\{name} "


def read_ports(path: Path, top: str | None = None) -> tuple[str, list[PortDecl]]:
    """Ports of the top module of a flat netlist, in header order."""
    text = path.read_text(errors="replace")
    tokens = [token for token in _TOKEN.findall(text)
              if token.strip() and not token.startswith(("//", "/*", "(*"))]
    modules: dict[str, tuple[list[str], dict[str, PortDecl]]] = {}
    instantiated: set[str] = set()
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1].lstrip("\\")
        index += 2
        order: list[str] = []
        declared: dict[str, PortDecl] = {}
        if tokens[index] == "(":
            header: list[str] = []
            depth = 1
            index += 1
            while True:
                token = tokens[index]
                index += 1
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
                header.append(token)
            direction = None
            for piece in _split(header):
                if piece[0] in ("input", "output", "inout"):
                    direction = piece[0]
                    _declare(piece, declared)
                elif direction is not None and len(piece) == 1:
                    _declare([direction, *piece], declared)
                elif len(piece) != 1:
                    raise BenchError(f"{path}: cannot read the port list of {name}")
                order.append(piece[-1].lstrip("\\"))
        statement: list[str] = []
        while index < len(tokens) and tokens[index] != "endmodule":
            token = tokens[index]
            index += 1
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] in ("input", "output", "inout"):
                _declare(statement, declared)
            elif len(statement) > 2 and statement[0] not in ("wire", "assign", "reg", "supply0",
                                                             "supply1", "tri"):
                instantiated.add(statement[0].lstrip("\\"))
            statement = []
        modules[name] = (order, declared)
        index += 1
    if not modules:
        raise BenchError(f"{path}: no module")
    if top is None:
        candidates = [name for name in modules if name not in instantiated]
        if len(candidates) != 1:
            raise BenchError(f"{path}: cannot tell the top module; give --top")
        top = candidates[0]
    if top not in modules:
        raise BenchError(f"{path}: no module {top}")
    order, declared = modules[top]
    ports = []
    for name in order:
        if name not in declared:
            raise BenchError(f"{path}: port {name} of {top} has no direction")
        ports.append(declared[name])
    return top, ports


def _split(tokens: list[str]) -> list[list[str]]:
    pieces: list[list[str]] = [[]]
    for token in tokens:
        if token == ",":
            pieces.append([])
        else:
            pieces[-1].append(token)
    return [piece for piece in pieces if piece]


def _declare(statement: list[str], declared: dict[str, PortDecl]) -> None:
    direction = statement[0]
    rest = [token for token in statement[1:] if token not in ("wire", "reg", "logic")]
    msb = lsb = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        bounds = "".join(rest[1:close]).split(":")
        msb, lsb = int(bounds[0]), int(bounds[1])
        rest = rest[close + 1:]
    for token in rest:
        if token != ",":
            name = token.lstrip("\\")
            declared[name] = PortDecl(name, direction, msb, lsb)


class Ports:
    """Resolves report port names (scan_in[3]) to bench signals."""

    def __init__(self, ports: list[PortDecl]):
        self.ports = {port.name: port for port in ports}
        self.signal = {port.name: f"p{index}" for index, port in enumerate(ports)}

    def resolve(self, name: str, direction: str) -> tuple[str, str]:
        """(port, bench expression) of a report's port name."""
        port = self.ports.get(name)
        bit = ""
        if port is None:
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if match and match.group(1) in self.ports and self.ports[match.group(1)].has_bit(int(match.group(2))):
                port = self.ports[match.group(1)]
                bit = f"[{match.group(2)}]"
        if port is None:
            raise BenchError(f"port {name} is not a port of the netlist")
        if port.direction != direction:
            raise BenchError(f"port {name} is an {port.direction}, not an {direction}")
        return port.name, self.signal[port.name] + bit


def read_report(path: Path) -> dict:
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as problem:
        raise BenchError(f"cannot read chain report {path}: {problem}") from None
    if report.get("format") != "basilisk-chains" or report.get("version") != 1:
        raise BenchError(f"{path} is not a basilisk-chains version 1 report")
    for key in ("chains", "clocks", "scan_enable", "test_mode"):
        if key not in report:
            raise BenchError(f"{path} has no {key}")
    if not report["chains"]:
        raise BenchError(f"{path} lists no chain")
    for chain in report["chains"]:
        for key in ("name", "scan_in", "scan_out", "length", "scan_out_inverted"):
            if key not in chain:
                raise BenchError(f"{path}: a chain has no {key}")
        if not isinstance(chain["length"], int) or chain["length"] < 1:
            raise BenchError(f"{path}: chain {chain['name']} has length {chain['length']!r}")
    return report


def instance_path(name: str) -> str:
    """Verilog reference to an instance named as the database spells it (u_a\\/x_reg\\[3\\])."""
    plain = re.sub(r"\\(.)", r"\1", name)
    return verilog_name(plain)


def make_bench(report: dict, ports: list[PortDecl], top: str, period: int, seed: int,
               output_inverts: dict[str, bool] | None = None) -> str:
    """The bench text. Every input that the report does not name is held at 0.

    With output_inverts (master -> whether its output is the complement of its
    state), every scan cell's output is also checked at every strobe once the
    chain is full, against the position and inversion that the report gives."""
    if period % 4:
        raise BenchError(f"the shift period ({period} ps) must be a multiple of 4 ps")
    table = Ports(ports)
    driven: dict[str, str] = {}              # bench expression -> what drives it

    clocks = []
    for clock in report["clocks"]:
        _, signal = table.resolve(clock["port"], "input")
        clocks.append(signal)
        driven[signal] = "clock"
    if not clocks:
        raise BenchError("the chain report lists no clock")
    holds = []
    for key in ("scan_enable", "test_mode"):
        _, signal = table.resolve(report[key]["port"], "input")
        holds.append((signal, int(report[key]["active"])))
        driven[signal] = key

    chains = []
    longest = max(chain["length"] for chain in report["chains"])
    cycles = 2 * longest
    generator = random.Random(seed)
    for chain in report["chains"]:
        _, scan_in = table.resolve(chain["scan_in"], "input")
        _, scan_out = table.resolve(chain["scan_out"], "output")
        if scan_in in driven:
            raise BenchError(f"chain {chain['name']}: scan-in {chain['scan_in']} is already "
                             f"driven as {driven[scan_in]}")
        driven[scan_in] = chain["name"]
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        chains.append((chain, scan_in, scan_out, bits))

    lines = ["// Generated by tests/shiftsim/gen_bench.py from a chain report; do not edit.",
             "`timescale 1ps/1ps",
             "module shift_bench;",
             f"  localparam int PERIOD = {period};",
             f"  localparam int LONGEST = {longest};",
             f"  localparam int CYCLES = {cycles};",
             ""]

    # signals: every input starts at 0
    for port in ports:
        kind = "logic" if port.direction == "input" else "wire"
        width = "" if port.msb is None else f" [{port.msb}:{port.lsb}]"
        initial = " = '0" if port.direction == "input" else ""
        lines.append(f"  {kind}{width} {table.signal[port.name]}{initial};  // {port.name}")
    lines.append("")
    connections = ",\n".join(f"    .{verilog_name(port.name)}({table.signal[port.name]})"
                             for port in ports)
    lines += [f"  {verilog_name(top)} dut (", connections, "  );", ""]

    # chain patterns, bit m applied at scan-in in cycle m
    for number, (chain, _, _, bits) in enumerate(chains):
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam bit [CYCLES-1:0] PATTERN_{number} = {cycles}'b{text};")
    lines.append("")

    lines.append("  task automatic set_clocks(input logic level);")
    for signal in clocks:
        lines.append(f"    {signal} = level;")
    lines += ["  endtask", ""]

    lines.append("  task automatic strobe(input int cycle);")
    for number, (chain, _, scan_out, _) in enumerate(chains):
        length = chain["length"]
        inverted = 1 if chain["scan_out_inverted"] else 0
        expected = f"PATTERN_{number}[cycle - {length}] ^ 1'b{inverted}"
        text = f"scan-out {_quote(chain['scan_out'])} shows %b at cycle %0d, expected %b"
        values = f"{scan_out}, cycle, {expected}"
        head = f"SHIFT FAIL chain {_quote(chain['name'])}"
        lines += [
            f"    if (cycle >= {length} && {scan_out} !== ({expected})) begin",
            f"      if (cycle - {length} >= LONGEST)",
            f"        $display(\"{head} bit %0d of the second pattern: {text}\",",
            f"                 cycle - {length} - LONGEST, {values});",
            "      else if (cycle >= LONGEST)",
            f"        $display(\"{head} bit %0d of the first pattern: {text}\",",
            f"                 cycle - LONGEST, {values});",
            "      else",
            f"        $display(\"{head} filler bit %0d: {text}\",",
            f"                 cycle - {length}, {values});",
            "      $fatal(1, \"shift simulation failed\");",
            "    end"]
    lines += ["  endtask", ""]

    # the state of every cell, from its position and inversion in the report;
    # the checks are a loop over tables, because one statement per cell makes
    # a bench that the C++ compiler cannot build at full size
    cells = []
    for number, (chain, _, _, _) in enumerate(chains if output_inverts is not None else []):
        for element in chain.get("elements", []):
            if element.get("kind") != "cell":
                continue
            master = element["master"]
            if master not in output_inverts:
                raise BenchError(f"chain {chain['name']}: master {master} of {element['instance']} "
                                 "is not in the Liberty")
            flip = int(bool(element["inverted"])) ^ int(output_inverts[master])
            pin = f"dut.{instance_path(element['instance'])}.{verilog_name(element['out'])}"
            cells.append((number, element["position"], flip, element["instance"], element["out"], pin))
    if cells:
        lines += [f"  localparam int CELLS = {len(cells)};",
                  f"  localparam int CHAINS = {len(chains)};",
                  _table("int", "CHAIN_LENGTH", "CHAINS", [str(chain["length"]) for chain, _, _, _ in chains]),
                  _table("string", "CHAIN_NAME", "CHAINS",
                         [f'"{_quote(chain["name"])}"' for chain, _, _, _ in chains]),
                  _table("int", "CELL_CHAIN", "CELLS", [str(cell[0]) for cell in cells]),
                  _table("int", "CELL_POSITION", "CELLS", [str(cell[1]) for cell in cells]),
                  _table("bit", "CELL_FLIP", "CELLS", [f"1'b{cell[2]}" for cell in cells]),
                  _table("string", "CELL_NAME", "CELLS",
                         [f'"{_quote(cell[3])}/{_quote(cell[4])}"' for cell in cells]),
                  "  wire [CELLS-1:0] cell_out;"]
        lines += [f"  assign cell_out[{index}] = {cell[5]};" for index, cell in enumerate(cells)]
        lines += ["",
                  "  function automatic bit applied(input int chain, input int cycle);",
                  "    case (chain)"]
        lines += [f"      {number}: return PATTERN_{number}[cycle];" for number in range(len(chains))]
        lines += ["      default: return 1'b0;",
                  "    endcase",
                  "  endfunction",
                  ""]
    lines.append("  task automatic check_cells(input int cycle);")
    if cells:
        lines += [
            "    for (int index = 0; index < CELLS; index++) begin",
            "      automatic int chain = CELL_CHAIN[index];",
            "      automatic bit wanted;",
            "      if (cycle < CHAIN_LENGTH[chain]) continue;",
            "      wanted = applied(chain, cycle - 1 - CELL_POSITION[index]) ^ CELL_FLIP[index];",
            "      if (cell_out[index] !== wanted) begin",
            "        $display(\"SHIFT FAIL chain %0s position %0d (%0s) shows %b at cycle %0d, "
            "expected %b\",",
            "                 CHAIN_NAME[chain], CELL_POSITION[index], CELL_NAME[index], cell_out[index], cycle,",
            "                 wanted);",
            "        $fatal(1, \"shift simulation failed\");",
            "      end",
            "    end"]
    lines += ["  endtask", ""]

    # each cycle: strobe scan-out and apply scan-in, then the clocks rise at
    # a quarter period and fall at three quarters
    lines += ["  initial begin"]
    for signal, level in holds:
        lines.append(f"    {signal} = 1'b{level};")
    lines += ["    set_clocks(1'b0);",
              "    #(PERIOD / 4);",
              "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
              "      strobe(cycle);",
              "      check_cells(cycle);",
              "      if (cycle == CYCLES) break;"]
    for number, (_, scan_in, _, _) in enumerate(chains):
        lines.append(f"      {scan_in} = PATTERN_{number}[cycle];")
    lines += ["      #(PERIOD / 4) set_clocks(1'b1);",
              "      #(PERIOD / 2) set_clocks(1'b0);",
              "      #(PERIOD / 4);",
              "    end",
              f"    $display(\"SHIFT PASS {len(chains)} chains, %0d cycles\", CYCLES);",
              "    $finish;",
              "  end",
              "endmodule",
              ""]
    return "\n".join(lines)


def _table(kind: str, name: str, size: str, values: list[str]) -> str:
    rows = [", ".join(values[start:start + 16]) for start in range(0, len(values), 16)]
    body = ",\n      ".join(rows)
    return f"  localparam {kind} {name} [{size}] = '{{\n      {body}}};"


def _quote(text: str) -> str:
    return text.replace("\\", "\\\\").replace('"', '\\"')


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, type=Path, help="chains.json")
    parser.add_argument("--netlist", required=True, type=Path, help="flat Verilog netlist")
    parser.add_argument("--top", help="top module (default: the module nothing instantiates)")
    parser.add_argument("--period", type=int, default=1000, help="shift period in ps")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, type=Path, help="bench to write")
    args = parser.parse_args(argv)
    try:
        top, ports = read_ports(args.netlist, args.top)
        text = make_bench(read_report(args.chains), ports, top, args.period, args.seed)
    except BenchError as problem:
        print(f"gen_bench: error: {problem}", file=sys.stderr)
        return 2
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
