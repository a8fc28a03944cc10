"""Flat structural Verilog, as OpenROAD and Yosys write it."""

from __future__ import annotations

import re
from typing import Optional

from basilisk.model import INOUT, INPUT, OUTPUT, BasiliskError, Instance, Master, Net, Netlist, Port

# OpenROAD names the constant nets it makes for 1'b0 and 1'b1 like this, and
# writes them back without a declaration, so we read them the same way.
CONSTANT_NETS = {0: "zero_", 1: "one_"}

# One alternative per token. findall keeps the scan in C, and a token's kind
# follows from its first character.
_TOKEN = re.compile(r"""
    \\\S+
  | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | \d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+ | \d+
  | [A-Za-z_][A-Za-z0-9_$]*
  | [()\[\]{},;:.=\#]
  | \S
""", re.S | re.X)
_PUNCT = set("()[]{},;:.=#")

_DIRECTIONS = {"input": INPUT, "output": OUTPUT, "inout": INOUT}


def odb_name(escaped: str) -> str:
    """The database's spelling of an escaped Verilog identifier (backslash removed).

    OpenROAD keeps the characters and puts a backslash before every divider,
    bus bracket and backslash, so that the name reads as one object."""
    return re.sub(r"([/\[\]\\])", r"\\\1", escaped)


class _Token:
    __slots__ = ("kind", "text")

    def __init__(self, kind: str, text: str):
        self.kind = kind
        self.text = text


def _is_comment(text: str) -> bool:
    return text.startswith("//") or text.startswith("/*") or text.startswith("(*")


_FIRST = {}
for _char in "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ_":
    _FIRST[_char] = "name"
for _char in "0123456789'":
    _FIRST[_char] = "number"
for _char in _PUNCT:
    _FIRST[_char] = "punct"
_FIRST["\\"] = "escaped"


def _tokenize(text: str, path: str) -> list[_Token]:
    tokens = []
    append = tokens.append
    first_kind = _FIRST.get
    for value in _TOKEN.findall(text):
        kind = first_kind(value[0], "other")
        if kind == "name":
            append(_Token("name", value))
        elif kind == "punct" and len(value) == 1:
            append(_Token("punct", value))
        elif _is_comment(value):
            continue
        elif kind == "escaped":
            append(_Token("escaped", odb_name(value[1:])))
        elif kind == "number":
            append(_Token("number", value))
        else:
            line = _line_of(text, len(tokens))
            raise BasiliskError(f"{path}:{line}: unexpected character {value!r}")
    return tokens


def _line_of(text: str, index: int) -> int:
    """Line of the token with this index; only errors need it, so it is found by a second scan."""
    count = 0
    for match in _TOKEN.finditer(text):
        if _is_comment(match.group(0)):
            continue
        if count == index:
            return text.count("\n", 0, match.start()) + 1
        count += 1
    return text.count("\n") + 1


class _Reader:
    def __init__(self, text: str, tokens: list[_Token], path: str, masters: dict[str, Master]):
        self.text = text
        self.tokens = tokens
        self.index = 0
        self.path = path
        self.masters = masters

    # token helpers

    def error(self, message: str, index: Optional[int] = None) -> BasiliskError:
        position = min(self.index if index is None else index, max(len(self.tokens) - 1, 0))
        return BasiliskError(f"{self.path}:{_line_of(self.text, position)}: {message}")

    def peek(self, offset: int = 0) -> Optional[_Token]:
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def next(self) -> _Token:
        token = self.peek()
        if token is None:
            raise self.error("unexpected end of file")
        self.index += 1
        return token

    def expect(self, text: str) -> _Token:
        token = self.next()
        if token.text != text:
            self.index -= 1
            raise self.error(f"expected '{text}', found '{token.text}'")
        return token

    def accept(self, text: str) -> bool:
        token = self.peek()
        if token is not None and token.text == text and token.kind != "escaped":
            self.index += 1
            return True
        return False

    def name(self) -> str:
        token = self.next()
        if token.kind not in ("name", "escaped"):
            self.index -= 1
            raise self.error(f"expected a name, found '{token.text}'")
        return token.text

    def integer(self) -> int:
        token = self.next()
        if token.kind != "number" or "'" in token.text:
            self.index -= 1
            raise self.error(f"expected an integer, found '{token.text}'")
        return int(token.text)

    # modules

    def read(self) -> list[tuple[str, dict]]:
        modules = []
        while self.peek() is not None:
            token = self.next()
            if token.text != "module" or token.kind != "name":
                self.index -= 1
                raise self.error(f"expected 'module', found '{token.text}'")
            modules.append(self.module())
        return modules

    def module(self) -> tuple[str, dict]:
        name = self.name()
        body = {"ports": [], "directions": {}, "ranges": {}, "declared": set(),
                "instances": [], "assigns": []}
        if self.accept("#"):
            raise self.error(f"module {name}: parameters are not supported in a gate-level netlist")
        if self.accept("("):
            if not self.accept(")"):
                while True:
                    if self.peek() and self.peek().kind == "name" and self.peek().text in _DIRECTIONS:
                        self.declaration(body, self.next().text, ansi=True)
                    else:
                        body["ports"].append(self.name())
                    if self.accept(")"):
                        break
                    self.expect(",")
        self.expect(";")
        while True:
            token = self.next()
            word = token.text if token.kind == "name" else ""
            if word == "endmodule":
                return name, body
            if word in _DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
                self.declaration(body, word)
            elif word == "assign":
                while True:
                    left = self.expression(body)
                    self.expect("=")
                    right = self.expression(body)
                    body["assigns"].append((left, right, self.index))
                    if self.accept(";"):
                        break
                    self.expect(",")
            elif token.kind == "escaped" or token.kind == "name" and word not in (
                    "reg", "always", "initial", "parameter", "localparam", "defparam", "generate", "function"):
                self.index -= 1
                self.instances(body)
            else:
                self.index -= 1
                raise self.error(f"'{token.text}' is not supported in a flat gate-level netlist")

    def range(self) -> Optional[tuple[int, int]]:
        if not self.accept("["):
            return None
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def declaration(self, body: dict, kind: str, ansi: bool = False) -> None:
        if kind in _DIRECTIONS and self.peek() and self.peek().text in ("wire", "reg", "tri"):
            self.next()
        bounds = self.range()
        while True:
            name = self.name()
            if bounds is not None:
                body["ranges"][name] = bounds
            body["declared"].add(name)
            if kind in _DIRECTIONS:
                body["directions"][name] = _DIRECTIONS[kind]
                if ansi:
                    body["ports"].append(name)
            elif kind in ("supply0", "supply1"):
                body.setdefault("supplies", {})[name] = 0 if kind == "supply0" else 1
            if ansi:
                # in an ANSI header the next item may start a new declaration
                token = self.peek()
                if token is not None and token.text == "," and self.peek(1) is not None and (
                        self.peek(1).text in _DIRECTIONS):
                    return
                if token is None or token.text != ",":
                    return
                self.next()
                continue
            if self.accept(";"):
                return
            self.expect(",")

    # expressions give a list of bits, most significant first; a bit is a net
    # name or an int for a constant

    def expression(self, body: dict) -> list:
        if self.accept("{"):
            token = self.peek()
            if token is not None and token.kind == "number" and "'" not in token.text and (
                    self.peek(1) is not None and self.peek(1).text == "{"):
                count = self.integer()
                self.expect("{")
                inner = self.concatenation(body)
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = self.concatenation(body)
            self.expect("}")
            return bits
        token = self.next()
        if token.kind == "number":
            return _constant_bits(token.text, self)
        if token.kind not in ("name", "escaped"):
            self.index -= 1
            raise self.error(f"expected a net, found '{token.text}'")
        name = token.text
        if self.accept("["):
            first = self.integer()
            if self.accept(":"):
                second = self.integer()
                self.expect("]")
                step = 1 if second >= first else -1
                return [f"{name}[{bit}]" for bit in range(first, second + step, step)]
            self.expect("]")
            return [f"{name}[{first}]"]
        if name in body["ranges"]:
            msb, lsb = body["ranges"][name]
            step = 1 if lsb >= msb else -1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def concatenation(self, body: dict) -> list:
        bits = []
        while True:
            bits.extend(self.expression(body))
            token = self.peek()
            if token is not None and token.text == "}" and token.kind == "punct":
                return bits
            self.expect(",")

    def instances(self, body: dict) -> None:
        cell = self.name()
        if self.accept("#"):
            raise self.error(f"cell {cell}: parameters are not supported in a gate-level netlist")
        while True:
            position = self.index
            instance = self.name()
            self.expect("(")
            connections = {}
            if not self.accept(")"):
                while True:
                    if not self.accept("."):
                        raise self.error(f"instance {instance}: connections must be by name")
                    pin = self.name()
                    self.expect("(")
                    if self.accept(")"):
                        connections[pin] = None
                    else:
                        connections[pin] = self.expression(body)
                        self.expect(")")
                    if self.accept(")"):
                        break
                    self.expect(",")
            body["instances"].append((cell, instance, connections, position))
            if self.accept(";"):
                return
            self.expect(",")


def _constant_bits(text: str, reader: _Reader) -> list:
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [int(bit) for bit in format(value, "032b")]
    width_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:]
    if any(ch in "xXzZ?" for ch in digits):
        raise reader.error(f"constant {text} with x or z is not supported")
    value = int(digits, base)
    width = int(width_text) if width_text else max(1, value.bit_length())
    return [int(bit) for bit in format(value & ((1 << width) - 1), f"0{width}b")]


class _Aliases:
    def __init__(self):
        self.parent: dict[str, str] = {}

    def find(self, name: str) -> str:
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def union(self, first: str, second: str) -> None:
        a, b = self.find(first), self.find(second)
        if a != b:
            self.parent[b] = a


def _bus_pins(master: Master, pin: str) -> list[str]:
    if pin in master.pins:
        return [pin]
    prefix = pin + "["
    return [name for name in master.pins if name.startswith(prefix) and name.endswith("]")]


def read_verilog(path: str, masters: dict[str, Master], top: Optional[str] = None) -> Netlist:
    try:
        with open(path, encoding="utf-8", errors="replace") as stream:
            text = stream.read()
    except OSError as problem:
        raise BasiliskError(f"cannot read Verilog file {path}: {problem.strerror}") from None
    return parse_verilog(text, masters, top, path)


def parse_verilog(text: str, masters: dict[str, Master], top: Optional[str] = None,
                  path: str = "<verilog>") -> Netlist:
    reader = _Reader(text, _tokenize(text, path), path, masters)
    modules = dict(reader.read())
    if not modules:
        raise BasiliskError(f"{path}: no module")
    if top is None:
        used = {cell for body in modules.values() for cell, _, _, _ in body["instances"]}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise BasiliskError(f"{path}: cannot tell the top module among {', '.join(sorted(modules))}")
        top = tops[0]
    if top not in modules:
        raise BasiliskError(f"{path}: no module {top}")
    body = modules[top]
    for cell, instance, _, _ in body["instances"]:
        if cell in modules:
            raise BasiliskError(f"{path}: instance {instance} of module {cell}: only flat netlists are supported")
    return _build(top, body, masters, path, lambda index: _line_of(text, index))


def _build(design: str, body: dict, masters: dict[str, Master], path: str, line_of) -> Netlist:
    netlist = Netlist(design=design, masters=dict(masters))
    aliases = _Aliases()
    constants = {value: name for value, name in CONSTANT_NETS.items()}
    constant_value = {name: value for value, name in CONSTANT_NETS.items()}
    for name, value in body.get("supplies", {}).items():
        constant_value[name] = value

    def bit_net(bit) -> str:
        return constants[bit] if isinstance(bit, int) else bit

    # ports
    port_order = []
    for name in body["ports"]:
        direction = body["directions"].get(name)
        if direction is None:
            raise BasiliskError(f"{path}: port {name} of {design} has no direction")
        if name in body["ranges"]:
            msb, lsb = body["ranges"][name]
            step = 1 if lsb >= msb else -1
            bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            bits = [name]
        for bit in bits:
            netlist.ports[bit] = Port(bit, direction, None)
            port_order.append(bit)

    # assigns merge nets
    for left, right, position in body["assigns"]:
        if len(left) != len(right):
            if len(right) > len(left):
                right = right[len(right) - len(left):]
            else:
                right = [0] * (len(left) - len(right)) + right
        for target, source in zip(left, right):
            if isinstance(target, int):
                raise BasiliskError(f"{path}:{line_of(position)}: assign to a constant")
            aliases.union(bit_net(source), target)

    # choose one name per merged net: a constant first, then an input port,
    # then an output port, then the first name in sort order
    rank: dict[str, tuple] = {}
    for order, name in enumerate(port_order):
        rank[name] = (1 if netlist.ports[name].direction == INPUT else 2, order)
    for name in constant_value:
        rank[name] = (0, 0)
    best: dict[str, str] = {}
    members = set(aliases.parent) | {aliases.find(name) for name in aliases.parent}
    for name in members:
        root = aliases.find(name)
        key = (rank.get(name, (3, 0)), name)
        if root not in best or key < (rank.get(best[root], (3, 0)), best[root]):
            best[root] = name

    def canonical(name: str) -> str:
        root = aliases.find(name)
        return best.get(root, root)

    def net(name: str) -> Net:
        name = canonical(name)
        found = netlist.nets.get(name)
        if found is None:
            found = netlist.nets[name] = Net(name)
        return found

    for name in port_order:
        port = netlist.ports[name]
        port_net = net(name)
        port.net = port_net.name
        port_net.ports.append(name)

    # instances
    for cell, instance_name, connections, position in body["instances"]:
        master = masters.get(cell)
        if master is None:
            if any(bits for bits in connections.values()):
                raise BasiliskError(f"{path}:{line_of(position)}: instance {instance_name}: "
                                    f"cell {cell} is not in the Liberty")
            master = netlist.masters[cell] = Master(cell, "physical")
        if instance_name in netlist.instances:
            raise BasiliskError(f"{path}:{line_of(position)}: instance {instance_name} is declared twice")
        instance = Instance(instance_name, cell, {pin: None for pin in master.pins})
        for pin, bits in connections.items():
            pins = _bus_pins(master, pin)
            if not pins:
                raise BasiliskError(f"{path}:{line_of(position)}: instance {instance_name}: "
                                    f"cell {cell} has no pin {pin}")
            if bits is None:
                continue
            if len(bits) != len(pins):
                raise BasiliskError(f"{path}:{line_of(position)}: instance {instance_name}: "
                                    f"pin {pin} has {len(pins)} bits "
                                    f"but is connected to {len(bits)}")
            for pin_bit, bit in zip(pins, bits):
                pin_net = net(bit_net(bit))
                instance.pins[pin_bit] = pin_net.name
                pin_net.pins.append((instance_name, pin_bit))
        netlist.instances[instance_name] = instance

    # constants: literals and supplies, and OpenROAD's undeclared zero_ and one_
    # when nothing drives them
    for name, value in constant_value.items():
        found = netlist.nets.get(canonical(name))
        if found is None:
            continue
        if name in body["declared"] and name not in body.get("supplies", {}):
            continue
        if _has_driver(netlist, found):
            continue
        found.constant = value
    mark_tie_constants(netlist)
    return netlist


def _has_driver(netlist: Netlist, net: Net) -> bool:
    for instance_name, pin in net.pins:
        master = netlist.masters[netlist.instances[instance_name].master]
        if master.pins[pin].direction != INPUT:
            return True
    return any(netlist.ports[port].direction != OUTPUT for port in net.ports)


def mark_tie_constants(netlist: Netlist) -> None:
    """Give every net driven only by tie cells the constant they drive."""
    for net in netlist.nets.values():
        if net.constant is not None or net.ports:
            continue
        values = set()
        driven_by_other = False
        for instance_name, pin in net.pins:
            master = netlist.masters[netlist.instances[instance_name].master]
            master_pin = master.pins.get(pin)
            if master_pin is None or master_pin.direction == INPUT:
                continue
            if master.kind == "tie_low":
                values.add(0)
            elif master.kind == "tie_high":
                values.add(1)
            else:
                driven_by_other = True
        if len(values) == 1 and not driven_by_other:
            net.constant = values.pop()
