"""Liberty and LEF reading, as far as scan stitching needs the cells."""

from __future__ import annotations

import copy
import gzip
import itertools
import re
from dataclasses import dataclass, field
from typing import Optional

from basilisk.model import INOUT, INPUT, OUTPUT, BasiliskError, Master, MasterPin

# Groups whose contents we never look at. Skipping them by brace matching is
# what keeps the whole RVT set to a few seconds.
_KEPT_GROUPS = {"library", "cell", "pin", "bus", "bundle", "ff", "latch", "ff_bank",
                "latch_bank", "statetable", "test_cell", "type"}

_SPACE = re.compile(r"(?:\s+|\\\n)+")
_NAME = re.compile(r"[A-Za-z_][\w.]*")
_SIMPLE_VALUE = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[^;\n]*?)\s*(?:;|\n|(?=\}))', re.S)
_ARGS = re.compile(r'((?:"(?:[^"\\]|\\.)*"|[^)"])*)\)', re.S)
_COMMENT = re.compile(r"/\*.*?\*/", re.S)


@dataclass
class Group:
    name: str
    args: list[str]
    attributes: dict[str, str] = field(default_factory=dict)
    complex: dict[str, list[str]] = field(default_factory=dict)
    groups: list["Group"] = field(default_factory=list)

    def children(self, name: str) -> list["Group"]:
        return [g for g in self.groups if g.name == name]


class _Parser:
    def __init__(self, text: str, path: str):
        if "/*" in text:
            # keep the line count for messages
            text = _COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
        self.text = text
        self.path = path
        self.pos = 0

    def error(self, message: str, pos: Optional[int] = None) -> BasiliskError:
        line = self.text.count("\n", 0, self.pos if pos is None else pos) + 1
        return BasiliskError(f"{self.path}:{line}: {message}")

    def skip_space(self) -> None:
        match = _SPACE.match(self.text, self.pos)
        if match:
            self.pos = match.end()

    def parse(self) -> Group:
        root = Group("", [])
        self.body(root, top=True)
        libraries = root.children("library")
        if not libraries:
            raise self.error("no library group")
        return libraries[0]

    def body(self, group: Group, top: bool = False) -> None:
        text = self.text
        while True:
            self.skip_space()
            if self.pos >= len(text):
                if top:
                    return
                raise self.error(f"group {group.name} ({', '.join(group.args)}) is not closed")
            if text[self.pos] == "}":
                if top:
                    raise self.error("unexpected '}'")
                self.pos += 1
                return
            if text[self.pos] == ";":
                self.pos += 1
                continue
            name_match = _NAME.match(text, self.pos)
            if not name_match:
                raise self.error(f"cannot parse {text[self.pos:self.pos + 30]!r}")
            name = name_match.group(0)
            self.pos = name_match.end()
            self.skip_space()
            char = text[self.pos:self.pos + 1]
            if char == ":":
                value_match = _SIMPLE_VALUE.match(text, self.pos + 1)
                value = value_match.group(1)
                if value.startswith('"'):
                    value = value[1:-1].replace("\\\n", "")
                group.attributes[name] = value.strip()
                self.pos = value_match.end()
            elif char == "(":
                start = self.pos
                args_match = _ARGS.match(text, self.pos + 1)
                if not args_match:
                    raise self.error(f"unbalanced parenthesis after {name}", start)
                args = _split_args(args_match.group(1))
                self.pos = args_match.end()
                self.skip_space()
                if text[self.pos:self.pos + 1] == "{":
                    self.pos += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    if name in _KEPT_GROUPS:
                        self.body(child)
                    else:
                        self.skip_group(start)
                else:
                    group.complex[name] = args
                    if text[self.pos:self.pos + 1] == ";":
                        self.pos += 1
            else:
                raise self.error(f"expected ':' or '(' after {name}")

    def skip_group(self, start: int) -> None:
        # Braces are counted with str.find and str.count, which run at C speed.
        # Quoted strings in Liberty tables never hold a brace, so they are not
        # looked at here, and comments were removed before parsing.
        text = self.text
        depth = 1
        pos = self.pos
        while True:
            close = text.find("}", pos)
            if close < 0:
                raise self.error("group is not closed", start)
            depth += text.count("{", pos, close) - 1
            pos = close + 1
            if depth == 0:
                self.pos = pos
                return


def _split_args(raw: str) -> list[str]:
    args = []
    for piece in re.findall(r'"(?:[^"\\]|\\.)*"|[^,]+', raw.replace("\\\n", " ")):
        piece = piece.strip()
        if piece.startswith('"'):
            piece = piece[1:-1]
        if piece:
            args.append(piece)
    return args


def parse_liberty_text(text: str, path: str = "<liberty>") -> Group:
    return _Parser(text, path).parse()


def parse_liberty_file(path: str) -> Group:
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8", errors="replace") as stream:
                text = stream.read()
        else:
            with open(path, encoding="utf-8", errors="replace") as stream:
                text = stream.read()
    except OSError as problem:
        raise BasiliskError(f"cannot read Liberty file {path}: {problem.strerror}") from None
    return parse_liberty_text(text, path)


# Boolean functions

_EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w.\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text: str):
    """Parse a Liberty boolean function into a nested tuple."""
    tokens = []
    pos = 0
    text = text.strip()
    while pos < len(text):
        match = _EXPRESSION_TOKEN.match(text, pos)
        if not match:
            if text[pos:].strip() == "":
                break
            raise BasiliskError(f"cannot parse Liberty function {text!r}")
        tokens.append(match.group(1))
        pos = match.end()
    tree, used = _parse_or(tokens, 0, text)
    if used != len(tokens):
        raise BasiliskError(f"cannot parse Liberty function {text!r}")
    return tree


def _parse_or(tokens, index, text):
    left, index = _parse_and(tokens, index, text)
    while index < len(tokens) and tokens[index] in ("+", "|"):
        right, index = _parse_and(tokens, index + 1, text)
        left = ("or", left, right)
    return left, index


def _starts_operand(token: str) -> bool:
    return token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_"


def _parse_and(tokens, index, text):
    left, index = _parse_xor(tokens, index, text)
    while index < len(tokens):
        if tokens[index] in ("*", "&"):
            right, index = _parse_xor(tokens, index + 1, text)
        elif _starts_operand(tokens[index]):
            right, index = _parse_xor(tokens, index, text)
        else:
            break
        left = ("and", left, right)
    return left, index


def _parse_xor(tokens, index, text):
    left, index = _parse_unary(tokens, index, text)
    while index < len(tokens) and tokens[index] == "^":
        right, index = _parse_unary(tokens, index + 1, text)
        left = ("xor", left, right)
    return left, index


def _parse_unary(tokens, index, text):
    if index >= len(tokens):
        raise BasiliskError(f"cannot parse Liberty function {text!r}")
    token = tokens[index]
    if token == "!":
        operand, index = _parse_unary(tokens, index + 1, text)
        node = ("not", operand)
    elif token == "(":
        node, index = _parse_or(tokens, index + 1, text)
        if index >= len(tokens) or tokens[index] != ")":
            raise BasiliskError(f"cannot parse Liberty function {text!r}")
        index += 1
    elif token in ("0", "1"):
        node = ("const", int(token))
        index += 1
    elif token[0].isalpha() or token[0] == "_":
        node = ("var", token)
        index += 1
    else:
        raise BasiliskError(f"cannot parse Liberty function {text!r}")
    while index < len(tokens) and tokens[index] == "'":
        node = ("not", node)
        index += 1
    return node, index


def evaluate(tree, values: dict[str, int]) -> int:
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree) -> set[str]:
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def _clock_expression(text: str, cell: str) -> tuple[str, bool]:
    """Pin and inversion of a clocked_on or enable expression such as "!CLK"."""
    tree = parse_function(text)
    inverted = False
    while tree[0] == "not":
        inverted = not inverted
        tree = tree[1]
    if tree[0] != "var":
        raise BasiliskError(f"cell {cell}: unsupported clock expression {text!r}")
    return tree[1], inverted


# Cell classification

_DIRECTIONS = {"input": INPUT, "output": OUTPUT, "inout": INOUT}
_DELAY_CELL = re.compile(r"^(HB\d|DLY|DEL)")


def _bus_bits(group: Group, types: dict[str, tuple[int, int]]) -> list[str]:
    name = group.args[0]
    bus_type = group.attributes.get("bus_type")
    if bus_type not in types:
        raise BasiliskError(f"bus {name} has unknown bus_type {bus_type}")
    first, last = types[bus_type]
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def _pins(cell: Group, types: dict[str, tuple[int, int]]) -> tuple[dict[str, MasterPin], dict[str, Group]]:
    pins: dict[str, MasterPin] = {}
    groups: dict[str, Group] = {}

    def add(name: str, group: Group, inherited: Optional[Group] = None) -> None:
        direction = group.attributes.get("direction")
        if direction is None and inherited is not None:
            direction = inherited.attributes.get("direction")
        if direction not in _DIRECTIONS:
            return                      # internal nodes of statetables
        function = group.attributes.get("function") or group.attributes.get("state_function")
        if function is None and inherited is not None:
            function = inherited.attributes.get("function")
        clock = group.attributes.get("clock", inherited.attributes.get("clock") if inherited else None)
        pins[name] = MasterPin(name, _DIRECTIONS[direction], function, clock == "true")
        groups[name] = group

    for group in cell.groups:
        if group.name == "pin":
            for name in group.args:
                add(name, group)
        elif group.name in ("bus", "bundle"):
            if group.name == "bus":
                bits = _bus_bits(group, types)
            else:
                bits = group.complex.get("members", [])
            explicit = {child.args[0]: child for child in group.children("pin") if child.args}
            for bit in bits:
                add(bit, explicit.get(bit, group), group)
    return pins, groups


def _state_inverts(ff: Group, output_function: str, data: str, cell: str,
                   extra: dict[str, int]) -> bool:
    """Whether an output is the complement of the value captured from data."""
    state, state_not = ff.args[0], ff.args[1]
    next_state = parse_function(ff.attributes.get("next_state") or ff.attributes.get("data_in"))
    output = parse_function(output_function)
    results = set()
    for captured in (0, 1):
        values = dict(extra)
        values[data] = captured
        stored = evaluate(next_state, values)
        out = evaluate(output, {state: stored, state_not: 1 - stored})
        results.add(out == captured)
    if len(results) != 1:
        raise BasiliskError(f"cell {cell}: output function {output_function!r} is neither the stored value "
                            "nor its complement")
    return not results.pop()


def _classify_flop(master: Master, cell: Group, ff: Group) -> None:
    name = master.name
    master.kind = "flop"
    master.clock_pin, falling = _clock_expression(ff.attributes.get("clocked_on", ""), name)
    master.edge = "fall" if falling else "rise"
    next_text = ff.attributes.get("next_state")
    if not next_text:
        raise BasiliskError(f"cell {name}: ff group has no next_state")
    next_state = parse_function(next_text)
    state_vars = {ff.args[0], ff.args[1]}
    inputs = sorted(variables(next_state) - state_vars)

    scan_in = scan_enable = None
    test_cells = cell.children("test_cell")
    for test_cell in test_cells:
        for pin in test_cell.groups:
            signal = pin.attributes.get("signal_type", "")
            for pin_name in pin.args:
                if signal == "test_scan_in":
                    scan_in = pin_name
                elif signal == "test_scan_enable":
                    scan_enable = pin_name

    if len(inputs) == 1 and not (scan_in and scan_enable):
        data = inputs[0]
    elif len(inputs) == 3:
        data, scan_in, scan_enable = _find_scan_mux(next_state, inputs, name, scan_in, scan_enable)
    elif scan_in and scan_enable and len(inputs) == 1:
        data = inputs[0]
    else:
        raise BasiliskError(f"cell {name}: cannot tell the data and scan pins from next_state {next_text!r}")
    master.data_pin = data
    master.scan_in_pin = scan_in
    master.scan_enable_pin = scan_enable

    extra = {pin: 0 for pin in inputs if pin != data}
    _pick_output(master, ff, data, extra)
    if scan_in and scan_in in inputs:
        output_function = master.pins[master.output_pin].function
        shift = {pin: 0 for pin in inputs if pin != scan_in}
        shift[scan_enable] = 1
        if _state_inverts(ff, output_function, scan_in, name, shift) != master.output_inverts:
            raise BasiliskError(f"cell {name}: the scan path and the data path differ in inversion")


def _find_scan_mux(next_state, inputs: list[str], cell: str,
                   hint_in: Optional[str], hint_enable: Optional[str]) -> tuple[str, str, str]:
    """Find (data, scan in, scan enable) such that next_state is SE ? SI : D, or its complement."""
    found = []
    for data, scan_in, scan_enable in itertools.permutations(inputs):
        for polarity in (0, 1):
            ok = True
            for d, s, e in itertools.product((0, 1), repeat=3):
                want = (s if e else d) ^ polarity
                if evaluate(next_state, {data: d, scan_in: s, scan_enable: e}) != want:
                    ok = False
                    break
            if ok:
                found.append((data, scan_in, scan_enable))
    if hint_in and hint_enable:
        found = [f for f in found if f[1] == hint_in and f[2] == hint_enable]
    if len(found) != 1:
        raise BasiliskError(f"cell {cell}: next_state is not a scan multiplexer of its inputs")
    return found[0]


def _pick_output(master: Master, storage: Group, data: str, extra: dict[str, int]) -> None:
    state_vars = set(storage.args[:2])
    outputs = []
    for pin in master.pins.values():
        if pin.direction != OUTPUT or not pin.function:
            continue
        try:
            used = variables(parse_function(pin.function))
        except BasiliskError:
            continue
        if used and used <= state_vars:
            outputs.append(pin)
    if not outputs:
        raise BasiliskError(f"cell {master.name}: no output follows the stored state")
    choices = [(p, _state_inverts(storage, p.function, data, master.name, extra)) for p in outputs]
    # a true output is preferred when a cell has both
    choices.sort(key=lambda choice: (choice[1], choice[0].name))
    master.output_pin, master.output_inverts = choices[0][0].name, choices[0][1]


def _classify_latch(master: Master, latch: Group) -> None:
    master.kind = "latch"
    enable = latch.attributes.get("enable")
    data_in = latch.attributes.get("data_in")
    if not enable or not data_in:
        raise BasiliskError(f"cell {master.name}: latch group needs enable and data_in")
    master.clock_pin, low = _clock_expression(enable, master.name)
    master.open_phase = "low" if low else "high"
    data_tree = parse_function(data_in)
    if data_tree[0] != "var":
        raise BasiliskError(f"cell {master.name}: unsupported latch data_in {data_in!r}")
    master.data_pin = data_tree[1]
    _pick_output(master, latch, master.data_pin, {})


def _classify_clock_gate(master: Master, cell: Group, groups: dict[str, Group]) -> None:
    master.kind = "clock_gate"
    style = cell.attributes.get("clock_gating_integrated_cell", "")
    master.edge = "fall" if "negedge" in style else "rise"
    for name, group in groups.items():
        attributes = group.attributes
        if attributes.get("clock_gate_clock_pin") == "true":
            master.clock_pin = name
        elif attributes.get("clock_gate_enable_pin") == "true":
            master.enable_pin = name
        elif attributes.get("clock_gate_test_pin") == "true":
            master.test_enable_pin = name
        elif attributes.get("clock_gate_out_pin") == "true":
            master.gated_clock_pin = name
    if master.clock_pin is None or master.gated_clock_pin is None:
        raise BasiliskError(f"clock gate {master.name} has no clock or gated clock pin")
    master.output_pin = master.gated_clock_pin


def _classify_combinational(master: Master) -> None:
    inputs = [p for p in master.pins.values() if p.direction == INPUT]
    outputs = [p for p in master.pins.values() if p.direction == OUTPUT]
    master.kind = "logic"
    if len(outputs) != 1 or any(p.direction == INOUT for p in master.pins.values()):
        return
    output = outputs[0]
    if not output.function:
        return
    tree = parse_function(output.function)
    master.output_pin = output.name
    if not inputs and tree[0] == "const":
        master.kind = "tie_high" if tree[1] else "tie_low"
        return
    if len(inputs) != 1:
        return
    source = inputs[0].name
    if tree == ("var", source):
        master.kind = "buffer"
    elif tree == ("not", ("var", source)):
        master.kind = "inverter"
    else:
        return
    master.input_pin = source
    master.is_delay_cell = bool(_DELAY_CELL.match(master.name))


def masters_from_library(library: Group) -> dict[str, Master]:
    types: dict[str, tuple[int, int]] = {}
    for group in library.children("type"):
        try:
            types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
        except (KeyError, ValueError, IndexError):
            continue
    masters: dict[str, Master] = {}
    for cell in library.children("cell"):
        if not cell.args:
            continue
        name = cell.args[0]
        pins, groups = _pins(cell, types)
        master = Master(name=name, kind="logic", pins=pins)
        storage = cell.children("ff") + cell.children("ff_bank")
        latches = cell.children("latch") + cell.children("latch_bank")
        is_macro = cell.attributes.get("is_macro_cell") == "true" or bool(cell.children("memory"))
        try:
            if is_macro:
                master.kind = "macro"
            elif cell.attributes.get("clock_gating_integrated_cell"):
                _classify_clock_gate(master, cell, groups)
            elif len(storage) == 1 and storage[0].name == "ff":
                _classify_flop(master, cell, storage[0])
            elif len(latches) == 1 and latches[0].name == "latch":
                _classify_latch(master, latches[0])
            elif storage or latches:
                # multi-bit cells are never scan cells, so they stay without scan pins
                master.kind = "flop" if storage else "latch"
            elif cell.attributes.get("is_physical_only") == "true" or not pins:
                master.kind = "physical"
            else:
                _classify_combinational(master)
        except BasiliskError:
            # A cell that we cannot read keeps only its family. A flop of that
            # kind has no scan pins, so extraction stops on it if the design
            # uses it, and any other such cell is plain logic.
            family = "flop" if storage else "latch" if latches else "logic"
            master = Master(name=name, kind=family, pins=pins)
        masters[name] = master
    return masters


def read_liberty(paths: list[str]) -> dict[str, Master]:
    """Masters of every cell in the Liberty files; a later file wins on a repeated name."""
    masters: dict[str, Master] = {}
    for path in paths:
        masters.update(masters_from_library(parse_liberty_file(path)))
    return masters


# LEF

_LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')


def read_lef(paths: list[str], masters: dict[str, Master]) -> None:
    """Set sizes from LEF MACRO statements, and add LEF-only cells (taps, fill, blocks)."""
    for path in paths:
        try:
            if path.endswith(".gz"):
                with gzip.open(path, "rt", encoding="utf-8", errors="replace") as stream:
                    text = stream.read()
            else:
                with open(path, encoding="utf-8", errors="replace") as stream:
                    text = stream.read()
        except OSError as problem:
            raise BasiliskError(f"cannot read LEF file {path}: {problem.strerror}") from None
        tokens = [t for t in _LEF_TOKEN.findall(text) if not t.startswith("#")]
        index = 0
        macro = None
        depth_names: list[str] = []
        while index < len(tokens):
            token = tokens[index]
            if token == "PROPERTYDEFINITIONS" and macro is None:
                while index + 1 < len(tokens) and not (tokens[index] == "END" and
                                                       tokens[index + 1] == "PROPERTYDEFINITIONS"):
                    index += 1
                index += 2
                continue
            if token == "MACRO" and macro is None:
                macro = {"name": tokens[index + 1], "class": None, "size": None, "pins": {}}
                index += 2
                continue
            if macro is not None:
                following = tokens[index + 1] if index + 1 < len(tokens) else None
                if token == "END" and following == macro["name"] and not depth_names:
                    _lef_master(macro, masters)
                    macro = None
                    index += 2
                    continue
                if token == "CLASS" and not depth_names:
                    end = tokens.index(";", index)
                    macro["class"] = "_".join(tokens[index + 1:end])
                elif token == "SIZE" and not depth_names:
                    macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                elif token == "PIN" and not depth_names:
                    depth_names.append(tokens[index + 1])
                    macro["pins"][tokens[index + 1]] = {"direction": None, "use": None}
                    index += 2
                    continue
                elif token == "DIRECTION" and depth_names:
                    macro["pins"][depth_names[0]]["direction"] = tokens[index + 1].lower()
                elif token == "USE" and depth_names:
                    macro["pins"][depth_names[0]]["use"] = tokens[index + 1].upper()
                elif token == "END" and depth_names and following == depth_names[-1]:
                    depth_names.pop()
                    index += 2
                    continue
            index += 1


def _lef_master(macro: dict, masters: dict[str, Master]) -> None:
    name = macro["name"]
    width, height = macro["size"] or (0.0, 0.0)
    master = masters.get(name)
    if master is not None:
        # the caller's masters may be shared, so the sized one is a copy
        master = masters[name] = copy.copy(master)
    else:
        pins = {}
        for pin_name, pin in macro["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            direction = {"input": INPUT, "output": OUTPUT}.get(pin["direction"] or "", INOUT)
            pins[pin_name] = MasterPin(pin_name, direction)
        master = Master(name=name, kind=lef_kind(macro["class"] or "CORE", pins), pins=pins)
        masters[name] = master
    master.width, master.height = width, height
    if (macro["class"] or "").upper() == "BLOCK":
        master.kind = "macro"


def lef_kind(lef_class: str, pins: dict[str, MasterPin]) -> str:
    """Kind of a cell known only from LEF or odb, from its class (CORE, BLOCK, CORE_WELLTAP...)."""
    lef_class = lef_class.upper().replace(" ", "_")
    if lef_class.startswith("BLOCK") or lef_class.startswith("PAD") or lef_class.startswith("RING"):
        return "macro"
    if lef_class == "CORE_TIEHIGH":
        return "tie_high"
    if lef_class == "CORE_TIELOW":
        return "tie_low"
    if lef_class.startswith("CORE_") or lef_class.startswith("ENDCAP") or lef_class == "COVER" or not pins:
        return "physical"
    return "logic"
