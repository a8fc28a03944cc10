"""Reader for the SCANCHAINS subset of DEF 5.8 that basilisk writes."""

from __future__ import annotations

import re
from dataclasses import dataclass, field
from typing import Optional

from basilisk.model import BasiliskError


@dataclass
class ScanDefElement:
    instance: str
    in_pin: str
    out_pin: str
    bits: Optional[int] = None          # None when the BITS clause is absent (one bit)

    @property
    def shift_bits(self) -> int:
        return 1 if self.bits is None else self.bits


@dataclass
class ScanDefChain:
    name: str
    start_pin: str
    stop_pin: str
    partition: Optional[str] = None
    max_bits: Optional[int] = None
    elements: list[ScanDefElement] = field(default_factory=list)
    line: int = 0

    @property
    def bits(self) -> int:
        return sum(element.shift_bits for element in self.elements)


@dataclass
class ScanDef:
    version: str
    design: str
    divider: str
    busbits: str
    chains: list[ScanDefChain] = field(default_factory=list)

    def chain(self, name: str) -> Optional[ScanDefChain]:
        for chain in self.chains:
            if chain.name == name:
                return chain
        return None


_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|#[^\n]*|\S+')


class _Tokens:
    def __init__(self, text: str, path: str):
        self.path = path
        self.items: list[tuple[str, int]] = []
        line = 1
        position = 0
        for match in _TOKEN.finditer(text):
            line += text.count("\n", position, match.start())
            position = match.start()
            token = match.group(0)
            if not token.startswith("#"):
                self.items.append((token, line))
        self.index = 0

    def error(self, message: str) -> BasiliskError:
        if self.index < len(self.items):
            token, line = self.items[self.index]
            return BasiliskError(f"{self.path}:{line}: {message} (found {token!r})")
        return BasiliskError(f"{self.path}: {message} (found the end of the file)")

    def peek(self) -> Optional[str]:
        return self.items[self.index][0] if self.index < len(self.items) else None

    @property
    def line(self) -> int:
        if self.index < len(self.items):
            return self.items[self.index][1]
        return self.items[-1][1] if self.items else 0

    def take(self, what: str = "a name") -> str:
        if self.index >= len(self.items):
            raise self.error(f"expected {what}")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def expect(self, *words: str) -> None:
        for word in words:
            if self.peek() != word:
                raise self.error(f"expected {word!r}")
            self.index += 1

    def name(self, what: str) -> str:
        token = self.peek()
        if token is None or token in ("(", ")", ";", "+", "-") or token.startswith('"'):
            raise self.error(f"expected {what}")
        self.index += 1
        return token

    def integer(self, what: str) -> int:
        token = self.peek()
        if token is None or not re.fullmatch(r"\d+", token):
            raise self.error(f"expected {what} (a whole number)")
        self.index += 1
        return int(token)

    def string(self, what: str) -> str:
        token = self.peek()
        if token is None or not (len(token) >= 2 and token[0] == token[-1] == '"'):
            raise self.error(f"expected {what} in double quotes")
        self.index += 1
        return token[1:-1]


def parse_scandef(text: str, path: str = "<scandef>") -> ScanDef:
    tokens = _Tokens(text, path)
    header: dict[str, str] = {}

    # header
    while tokens.peek() in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
        keyword = tokens.take()
        if keyword in header:
            raise tokens.error(f"{keyword} given twice")
        if keyword in ("DIVIDERCHAR", "BUSBITCHARS"):
            header[keyword] = tokens.string(keyword)
        else:
            header[keyword] = tokens.name(keyword)
        tokens.expect(";")
    for keyword in ("VERSION", "DESIGN"):
        if keyword not in header:
            raise tokens.error(f"expected the {keyword} statement before SCANCHAINS")
    if header["VERSION"] != "5.8":
        raise BasiliskError(f"{path}: VERSION {header['VERSION']} is not supported (5.8 expected)")
    divider = header.get("DIVIDERCHAR", "/")
    busbits = header.get("BUSBITCHARS", "[]")
    if len(divider) != 1 or len(busbits) != 2:
        raise BasiliskError(f"{path}: bad DIVIDERCHAR {divider!r} or BUSBITCHARS {busbits!r}")
    scandef = ScanDef(header["VERSION"], header["DESIGN"], divider, busbits)

    # SCANCHAINS section
    tokens.expect("SCANCHAINS")
    count = tokens.integer("the number of scan chains")
    tokens.expect(";")
    while tokens.peek() == "-":
        scandef.chains.append(_chain(tokens))
    tokens.expect("END", "SCANCHAINS")
    tokens.expect("END", "DESIGN")
    if tokens.peek() is not None:
        raise tokens.error("expected the end of the file after END DESIGN")

    if count != len(scandef.chains):
        raise BasiliskError(f"{path}: SCANCHAINS {count} announces {count} chains "
                            f"but {len(scandef.chains)} follow")
    names = set()
    for chain in scandef.chains:
        if chain.name in names:
            raise BasiliskError(f"{path}:{chain.line}: chain {chain.name} is defined twice")
        names.add(chain.name)
    return scandef


def _chain(tokens: _Tokens) -> ScanDefChain:
    tokens.expect("-")
    line = tokens.line
    name = tokens.name("a chain name")
    partition = max_bits = start = stop = None
    elements: list[ScanDefElement] = []
    ordered = False
    while True:
        token = tokens.peek()
        if token == ";":
            tokens.take()
            break
        if token != "+":
            raise tokens.error(f"chain {name}: expected '+' or ';'")
        tokens.take()
        statement = tokens.take("a chain statement")
        if statement == "PARTITION":
            if partition is not None:
                raise tokens.error(f"chain {name}: PARTITION given twice")
            partition = tokens.name("a partition name")
            if tokens.peek() == "MAXBITS":
                tokens.take()
                max_bits = tokens.integer("MAXBITS")
        elif statement == "START":
            if start is not None or elements:
                raise tokens.error(f"chain {name}: START must come once, before ORDERED")
            tokens.expect("PIN")
            start = tokens.name("the scan-in port")
        elif statement == "ORDERED":
            if start is None or ordered:
                raise tokens.error(f"chain {name}: one ORDERED list after START is expected")
            ordered = True
            while tokens.peek() not in ("+", ";", None):
                elements.append(_element(tokens, name))
            if not elements:
                raise tokens.error(f"chain {name}: ORDERED lists no element")
        elif statement == "STOP":
            if not ordered or stop is not None:
                raise tokens.error(f"chain {name}: STOP must come once, after ORDERED")
            tokens.expect("PIN")
            stop = tokens.name("the scan-out port")
            if tokens.peek() != ";":
                raise tokens.error(f"chain {name}: expected ';' after STOP PIN {stop}")
        else:
            tokens.index -= 1
            raise tokens.error(f"chain {name}: unsupported statement")
    if start is None or stop is None or not ordered:
        raise BasiliskError(f"{tokens.path}:{line}: chain {name} needs START PIN, ORDERED and STOP PIN")
    return ScanDefChain(name, start, stop, partition, max_bits, elements, line)


def _element(tokens: _Tokens, chain: str) -> ScanDefElement:
    instance = tokens.name(f"an instance in chain {chain}")
    clauses: dict[str, str] = {}
    while tokens.peek() == "(":
        tokens.take()
        keyword = tokens.take("IN, OUT or BITS")
        if keyword not in ("IN", "OUT", "BITS") or keyword in clauses:
            tokens.index -= 1
            raise tokens.error(f"chain {chain}, {instance}: expected IN, OUT or BITS once each")
        if keyword == "BITS":
            clauses[keyword] = str(tokens.integer("BITS"))
        else:
            clauses[keyword] = tokens.name(f"the {keyword} pin of {instance}")
        tokens.expect(")")
    if "IN" not in clauses or "OUT" not in clauses:
        raise tokens.error(f"chain {chain}, {instance}: both ( IN pin ) and ( OUT pin ) are needed")
    bits = int(clauses["BITS"]) if "BITS" in clauses else None
    return ScanDefElement(instance, clauses["IN"], clauses["OUT"], bits)


def read_scandef(path: str) -> ScanDef:
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as problem:
        raise BasiliskError(f"cannot read SCANDEF {path}: {problem.strerror}") from None
    return parse_scandef(text, path)
