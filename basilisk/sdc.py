"""Clocks of the shift-mode SDC."""

from __future__ import annotations

import os
import re
from typing import Iterable, Optional

from basilisk.model import BasiliskError

# Runs inside OpenROAD after the design is read. The answer has one line per
# clock source, "clock<TAB>NAME<TAB>port|pin<TAB>SOURCE", or a single
# "error<TAB>MESSAGE" line, so that a failure inside Tcl can never pass for an
# empty clock list.
_CLOCKS_TCL = r"""
proc basilisk_sdc_clocks {path} {
  if {[catch {read_sdc $path} message]} {
    return [join [list error "reading $path failed: $message (the timer's message is above)"] "\t"]
  }
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} {
      lappend lines [join [list virtual $name] "\t"]
    }
    foreach source $sources {
      if {[$source is_top_level_port]} {
        set bterm [sta::sta_to_db_port [sta::sta_pin_to_port $source]]
        lappend lines [join [list clock $name port [$bterm getName]] "\t"]
      } else {
        set iterm [sta::sta_to_db_pin $source]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend lines [join [list clock $name pin $pin] "\t"]
      }
    }
  }
  return [join [concat [list done] $lines] "\n"]
}
"""


def read_clocks(design, path: str) -> dict[str, str]:
    """Clock name -> source, read by OpenSTA in the running OpenROAD session.

    design is an openroad.Design whose block has been read (Design.readDb). A
    source is a port name as the database spells it, or INSTANCE/PIN for a
    clock defined on a pin. Virtual clocks are left out."""
    if not os.path.isfile(path):
        raise BasiliskError(f"cannot read SDC file {path}")
    design.evalTclString(_CLOCKS_TCL)
    quoted = re.sub(r"([^A-Za-z0-9_./-])", r"\\\1", path)
    answer = design.evalTclString(f"basilisk_sdc_clocks {quoted}")
    return clocks_from_answer(answer, path)


def clocks_from_answer(answer: str, path: str) -> dict[str, str]:
    lines = answer.split("\n") if answer else []
    if not lines or lines[0] != "done":
        if lines and lines[0].startswith("error\t"):
            raise BasiliskError(lines[0].split("\t", 1)[1])
        raise BasiliskError(f"reading the clocks of {path} failed: {answer!r}")
    sources: dict[str, list[str]] = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "virtual" and len(fields) == 2:
            continue
        if fields[0] != "clock" or len(fields) != 4:
            raise BasiliskError(f"reading the clocks of {path} failed: unexpected answer {line!r}")
        sources.setdefault(fields[1], []).append(fields[3])
    return _one_source_each(sources, path)


def _one_source_each(sources: dict[str, list[str]], path: str) -> dict[str, str]:
    clocks = {}
    for name, found in sources.items():
        if len(found) != 1:
            raise BasiliskError(f"{path}: clock {name} has {len(found)} sources ({', '.join(found)}); "
                                "the shift-mode SDC needs one clock for each clock port")
        clocks[name] = found[0]
    if not clocks:
        raise BasiliskError(f"{path}: no clock with a source")
    taken: dict[str, str] = {}
    for name, source in clocks.items():
        if source in taken:
            raise BasiliskError(f"{path}: clocks {taken[source]} and {name} are both on {source}")
        taken[source] = name
    return clocks


# Reading create_clock without a timer. This covers what SDC writers emit for
# clocks: set, $variables, braces, quotes, [get_ports ...] and [expr ...].
# Anything it cannot follow in a create_clock line is an error, because a
# misread clock would pass for a missing one.

def read_clocks_text(path: str, ports: Optional[Iterable[str]] = None) -> dict[str, str]:
    """Clock name -> source port from the create_clock commands of an SDC file.

    ports, when given, resolves wildcard patterns in get_ports."""
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as problem:
        raise BasiliskError(f"cannot read SDC file {path}: {problem.strerror}") from None
    return parse_clocks_text(text, path, ports)


class _Ports(list):
    """The value of a [get_ports ...] substitution."""


class _Unknown(str):
    """The value of a command substitution that the reader does not evaluate."""


def parse_clocks_text(text: str, path: str = "<sdc>", ports: Optional[Iterable[str]] = None) -> dict[str, str]:
    port_names = list(ports) if ports is not None else None
    variables: dict[str, object] = {}
    sources: dict[str, list[str]] = {}
    text = re.sub(r"\\\n[ \t]*", " ", text)
    for line, words in _commands(text, path, variables, port_names):
        if not words:
            continue
        command = words[0]
        if command == "set" and len(words) == 3:
            variables[str(words[1])] = words[2]
        elif command == "create_clock":
            _create_clock(words, line, path, sources)
    return _one_source_each(sources, path)


def _create_clock(words: list, line: int, path: str, sources: dict[str, list[str]]) -> None:
    name = None
    targets: list[str] = []
    index = 1
    while index < len(words):
        word = words[index]
        if isinstance(word, str) and not isinstance(word, _Unknown) and word in (
                "-name", "-period", "-waveform", "-comment"):
            if index + 1 >= len(words):
                raise BasiliskError(f"{path}:{line}: create_clock {word} needs a value")
            if word == "-name":
                name = str(words[index + 1])
            index += 2
            continue
        if word == "-add":
            index += 1
            continue
        if isinstance(word, _Ports):
            targets.extend(word)
        elif isinstance(word, _Unknown):
            raise BasiliskError(f"{path}:{line}: create_clock source [{word}] is not understood; "
                                "use get_ports")
        else:
            raise BasiliskError(f"{path}:{line}: create_clock source {word!r} is not understood; "
                                "use get_ports")
        index += 1
    if not targets:
        return                          # a virtual clock
    if name is None:
        name = targets[0]
    sources.setdefault(name, []).extend(targets)


def _commands(text: str, path: str, variables: dict, ports: Optional[list[str]]):
    position = 0
    length = len(text)
    while position < length:
        while position < length and text[position] in " \t\n;":
            position += 1
        if position >= length:
            return
        line = text.count("\n", 0, position) + 1
        if text[position] == "#":
            end = text.find("\n", position)
            position = length if end < 0 else end
            continue
        words = []
        while position < length and text[position] not in "\n;":
            if text[position] in " \t":
                position += 1
                continue
            word, position = _word(text, position, path, line, variables, ports)
            words.append(word)
        yield line, words


def _matching(text: str, position: int, opening: str, closing: str, path: str, line: int) -> int:
    depth = 0
    index = position
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == opening:
            depth += 1
        elif char == closing:
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise BasiliskError(f"{path}:{line}: unbalanced {opening}{closing}")


def _word(text: str, position: int, path: str, line: int, variables: dict, ports):
    if text[position] == "{":
        end = _matching(text, position, "{", "}", path, line)
        return text[position + 1:end], end + 1
    if text[position] == '"':
        end = position + 1
        while end < len(text) and text[end] != '"':
            end += 2 if text[end] == "\\" else 1
        if end >= len(text):
            raise BasiliskError(f"{path}:{line}: unbalanced quote")
        return _substitute(text[position + 1:end], path, line, variables, ports), end + 1
    end = position
    while end < len(text) and text[end] not in " \t\n;":
        if text[end] == "[":
            end = _matching(text, end, "[", "]", path, line) + 1
        elif text[end] == "\\":
            end += 2
        else:
            end += 1
    return _substitute(text[position:end], path, line, variables, ports), end


def _substitute(raw: str, path: str, line: int, variables: dict, ports):
    parts: list = []
    index = 0
    while index < len(raw):
        char = raw[index]
        if char == "$":
            match = re.match(r"\$(?:\{([^}]*)\}|([A-Za-z0-9_:]+))", raw[index:])
            if not match:
                parts.append(char)
                index += 1
                continue
            name = match.group(1) or match.group(2)
            if name not in variables:
                raise BasiliskError(f"{path}:{line}: variable {name} is not set")
            parts.append(variables[name])
            index += match.end()
        elif char == "[":
            end = _matching(raw, index, "[", "]", path, line)
            parts.append(_evaluate(raw[index + 1:end], path, line, variables, ports))
            index = end + 1
        elif char == "\\" and index + 1 < len(raw):
            parts.append(raw[index + 1])
            index += 2
        else:
            parts.append(char)
            index += 1
    special = [part for part in parts if isinstance(part, (_Ports, _Unknown))]
    if not special:
        return "".join(parts)
    if len(parts) == 1:
        return parts[0]
    if all(isinstance(part, _Ports) or not part.strip() for part in parts):
        merged = _Ports()
        for part in special:
            merged.extend(part)
        return merged
    return _Unknown("".join(str(part) for part in parts))


def _evaluate(script: str, path: str, line: int, variables: dict, ports):
    words = []
    position = 0
    while position < len(script):
        if script[position] in " \t\n":
            position += 1
            continue
        word, position = _word(script, position, path, line, variables, ports)
        words.append(word)
    if not words:
        return ""
    if words[0] == "get_ports":
        found = _Ports()
        for word in words[1:]:
            if isinstance(word, str) and word.startswith("-"):
                continue
            names = list(word) if isinstance(word, _Ports) else str(word).split()
            for name in names:
                found.extend(_match_ports(name, ports, path, line))
        return found
    return _Unknown(script)


def _match_ports(pattern: str, ports: Optional[list[str]], path: str, line: int) -> list[str]:
    if not any(char in pattern for char in "*?"):
        if ports is not None and pattern not in ports:
            raise BasiliskError(f"{path}:{line}: get_ports {pattern} finds no port")
        return [pattern]
    if ports is None:
        raise BasiliskError(f"{path}:{line}: get_ports {pattern} needs the netlist's ports to resolve")
    pieces = (".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    expression = re.compile("".join(pieces) + r"\Z")
    found = [name for name in ports if expression.match(name)]
    if not found:
        raise BasiliskError(f"{path}:{line}: get_ports {pattern} finds no port")
    return found
