"""The test plan: reading and checking."""

from __future__ import annotations

import hashlib
import re
import tomllib
from typing import Iterable

from basilisk.model import INPUT, OUTPUT, BasiliskError, FixedSegmentSpec, Netlist, TestPlan

_TABLES = {
    "chains": {"count", "max_length", "scan_in", "scan_out", "scan_enable", "test_mode"},
    "cells": {"lockup_open_high", "lockup_open_low", "buffer", "scan"},
}
_ARRAYS = {
    "exclude": ({"cells", "reason"}, {"cells", "reason"}),
    "fixed_segment": ({"name", "cells"}, {"name", "cells"}),
    "dont_touch": ({"cells", "reason"}, {"cells", "reason"}),
    "synchronizer": ({"stages"}, {"stages"}),
}


def _fail(path: str, message: str) -> BasiliskError:
    return BasiliskError(f"test plan {path}: {message}")


def _string(path: str, where: str, value) -> str:
    if not isinstance(value, str) or not value.strip():
        raise _fail(path, f"{where} must be a non-empty string")
    return value


def _strings(path: str, where: str, value, least: int = 1) -> list[str]:
    good = isinstance(value, list) and all(isinstance(item, str) and item.strip() for item in value)
    if not good or len(value) < least:
        raise _fail(path, f"{where} must be a list of at least {least} non-empty string{'s' if least > 1 else ''}")
    return list(value)


def _positive(path: str, where: str, value) -> int:
    if isinstance(value, bool) or not isinstance(value, int) or value <= 0:
        raise _fail(path, f"{where} must be a positive integer, not {value!r}")
    return value


def _table(path: str, name: str, data: dict, keys: set[str], required: Iterable[str]) -> dict:
    if not isinstance(data, dict):
        raise _fail(path, f"{name} must be a table")
    for key in data:
        if key not in keys:
            raise _fail(path, f"unknown key '{key}' in {name}")
    for key in required:
        if key not in data:
            raise _fail(path, f"{name} has no '{key}'")
    return data


def _port_pattern(path: str, key: str, pattern: str, count: int) -> str:
    try:
        names = {pattern.format(index=index) for index in range(count)}
    except (KeyError, IndexError, ValueError):
        raise _fail(path, f"{key} = {pattern!r}: the only field allowed is {{index}}") from None
    if len(names) != count:
        raise _fail(path, f"{key} = {pattern!r} must contain {{index}} when count is {count}")
    return pattern


def read_plan(path: str) -> TestPlan:
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as problem:
        raise BasiliskError(f"cannot read test plan {path}: {problem.strerror}") from None
    digest = hashlib.sha256(data).hexdigest()
    try:
        document = tomllib.loads(data.decode("utf-8"))
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as problem:
        raise _fail(path, f"not valid TOML: {problem}") from None

    for key in document:
        if key not in _TABLES and key not in _ARRAYS:
            raise _fail(path, f"unknown key '{key}'")
    for key in _TABLES:
        if key not in document:
            raise _fail(path, f"no [{key}] table")

    chains = _table(path, "[chains]", document["chains"], _TABLES["chains"], _TABLES["chains"])
    count = _positive(path, "chains.count", chains["count"])
    max_length = _positive(path, "chains.max_length", chains["max_length"])
    scan_in = _port_pattern(path, "chains.scan_in", _string(path, "chains.scan_in", chains["scan_in"]), count)
    scan_out = _port_pattern(path, "chains.scan_out", _string(path, "chains.scan_out", chains["scan_out"]), count)
    scan_enable = _string(path, "chains.scan_enable", chains["scan_enable"])
    test_mode = _string(path, "chains.test_mode", chains["test_mode"])

    cells = _table(path, "[cells]", document["cells"], _TABLES["cells"],
                   ("lockup_open_high", "lockup_open_low", "buffer"))
    scan_map: dict[str, str] = {}
    scan_entries = cells.get("scan", [])
    if not isinstance(scan_entries, list):
        raise _fail(path, "cells.scan must be an array of tables ([[cells.scan]])")
    for number, entry in enumerate(scan_entries, 1):
        where = f"[[cells.scan]] entry {number}"
        _table(path, where, entry, {"from", "to"}, ("from", "to"))
        functional = _string(path, f"{where} from", entry["from"])
        if functional in scan_map:
            raise _fail(path, f"{where}: {functional} is mapped twice")
        scan_map[functional] = _string(path, f"{where} to", entry["to"])

    entries = {}
    for key, (allowed, required) in _ARRAYS.items():
        value = document.get(key, [])
        if not isinstance(value, list):
            raise _fail(path, f"{key} must be an array of tables ([[{key}]])")
        for number, entry in enumerate(value, 1):
            _table(path, f"[[{key}]] entry {number}", entry, allowed, required)
        entries[key] = value

    exclude = [(_strings(path, f"[[exclude]] entry {n} cells", e["cells"]),
                _string(path, f"[[exclude]] entry {n} reason", e["reason"]))
               for n, e in enumerate(entries["exclude"], 1)]
    dont_touch = [(_strings(path, f"[[dont_touch]] entry {n} cells", e["cells"]),
                   _string(path, f"[[dont_touch]] entry {n} reason", e["reason"]))
                  for n, e in enumerate(entries["dont_touch"], 1)]
    fixed = []
    for number, entry in enumerate(entries["fixed_segment"], 1):
        name = _string(path, f"[[fixed_segment]] entry {number} name", entry["name"])
        if any(segment.name == name for segment in fixed):
            raise _fail(path, f"fixed segment {name} is defined twice")
        fixed.append(FixedSegmentSpec(name, _strings(path, f"fixed segment {name} cells", entry["cells"])))
    synchronizers = [_strings(path, f"[[synchronizer]] entry {n} stages", e["stages"], least=2)
                     for n, e in enumerate(entries["synchronizer"], 1)]

    return TestPlan(
        path=path, digest=digest, count=count, max_length=max_length,
        scan_in=scan_in, scan_out=scan_out, scan_enable=scan_enable, test_mode=test_mode,
        lockup_open_high=_string(path, "cells.lockup_open_high", cells["lockup_open_high"]),
        lockup_open_low=_string(path, "cells.lockup_open_low", cells["lockup_open_low"]),
        buffer=_string(path, "cells.buffer", cells["buffer"]),
        scan_map=scan_map, exclude=exclude, fixed_segments=fixed, dont_touch=dont_touch,
        synchronizers=synchronizers)


# Name patterns: * matches any run of characters, everything else is literal

def natural_key(name: str) -> list:
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", name)]


def match_pattern(pattern: str, names: dict) -> list[str]:
    """Instance names that a plan pattern matches, in natural order."""
    if "*" not in pattern:
        return [pattern] if pattern in names else []
    expression = re.compile(".*".join(re.escape(piece) for piece in pattern.split("*")) + r"\Z", re.S)
    return sorted((name for name in names if expression.match(name)), key=natural_key)


def expand(patterns: list[str], netlist: Netlist, table: str) -> list[str]:
    """Every instance that the patterns match, in pattern order; a pattern that matches nothing is an error."""
    found: list[str] = []
    seen = set()
    for pattern in patterns:
        matched = match_pattern(pattern, netlist.instances)
        if not matched:
            raise BasiliskError(f"pattern '{pattern}' in [[{table}]] matches no instance")
        for name in matched:
            if name not in seen:
                seen.add(name)
                found.append(name)
    return found


def expand_fixed_segment(segment: FixedSegmentSpec, netlist: Netlist) -> list[str]:
    """The cells of a fixed segment in order: patterns as listed, each pattern's matches in natural order."""
    cells: list[str] = []
    for pattern in segment.cells:
        matched = match_pattern(pattern, netlist.instances)
        if not matched:
            raise BasiliskError(f"pattern '{pattern}' in [[fixed_segment]] {segment.name} matches no instance")
        for name in matched:
            if name in cells:
                raise BasiliskError(f"fixed segment {segment.name} lists {name} twice")
            cells.append(name)
    return cells


def expand_synchronizer(stages: list[str], netlist: Netlist) -> list[list[str]]:
    """Synchronizers of one [[synchronizer]] entry, each as its stages in order.

    A stage pattern may match several instances (a synchronized bus). Every
    stage must then match the same number, and the n-th match of each stage,
    in natural order, forms the n-th synchronizer."""
    matches = []
    for pattern in stages:
        matched = match_pattern(pattern, netlist.instances)
        if not matched:
            raise BasiliskError(f"pattern '{pattern}' in [[synchronizer]] matches no instance")
        matches.append(matched)
    widths = {len(matched) for matched in matches}
    if len(widths) != 1:
        raise BasiliskError(f"[[synchronizer]] {stages}: the stages match different numbers of instances "
                            f"({', '.join(str(len(m)) for m in matches)})")
    return [list(group) for group in zip(*matches)]


def excluded_reasons(plan: TestPlan, netlist: Netlist) -> dict[str, str]:
    reasons: dict[str, str] = {}
    for patterns, reason in plan.exclude:
        for name in expand(patterns, netlist, "exclude"):
            reasons.setdefault(name, reason)
    return reasons


def dont_touch_reasons(plan: TestPlan, netlist: Netlist) -> dict[str, str]:
    reasons: dict[str, str] = {}
    for patterns, reason in plan.dont_touch:
        for name in expand(patterns, netlist, "dont_touch"):
            reasons.setdefault(name, reason)
    return reasons


# Checks against the netlist

def check_plan(plan: TestPlan, netlist: Netlist, require_lef: bool = True) -> None:
    """Every check of the plan that needs the netlist; the first failure is raised.

    require_lef asks that the [cells] masters have a physical view (a size
    from the LEF or the database), which only a placed design can show."""
    _check_ports(plan, netlist)
    _check_masters(plan, netlist, require_lef)

    excluded = excluded_reasons(plan, netlist)
    dont_touch_reasons(plan, netlist)
    for stages in plan.synchronizers:
        expand_synchronizer(stages, netlist)
    owner: dict[str, str] = {}
    for segment in plan.fixed_segments:
        for name in expand_fixed_segment(segment, netlist):
            instance = netlist.instances[name]
            master = netlist.masters.get(instance.master)
            if master is None or master.kind != "flop" or not master.scan_in_pin or not master.scan_enable_pin:
                raise BasiliskError(f"fixed segment {segment.name}: {name} ({instance.master}) is not a scan cell")
            if name in excluded:
                raise BasiliskError(f"fixed segment {segment.name}: {name} is excluded by the plan "
                                    f"({excluded[name]})")
            if name in owner:
                raise BasiliskError(f"{name} is in fixed segments {owner[name]} and {segment.name}")
            owner[name] = segment.name


def _check_ports(plan: TestPlan, netlist: Netlist) -> None:
    wanted = []
    for index in range(plan.count):
        wanted.append((plan.scan_in_port(index), "chains.scan_in", INPUT))
        wanted.append((plan.scan_out_port(index), "chains.scan_out", OUTPUT))
    wanted.append((plan.scan_enable, "chains.scan_enable", INPUT))
    wanted.append((plan.test_mode, "chains.test_mode", INPUT))
    for name, key, direction in wanted:
        port = netlist.ports.get(name)
        if port is None:
            raise BasiliskError(f"port {name} (plan key {key}) does not exist in {netlist.design}")
        if port.direction != direction:
            raise BasiliskError(f"port {name} (plan key {key}) is an {port.direction} port; "
                                f"it must be an {direction}")
    if plan.scan_enable == plan.test_mode:
        raise BasiliskError(f"port {plan.scan_enable} is both chains.scan_enable and chains.test_mode")


def _check_masters(plan: TestPlan, netlist: Netlist, require_lef: bool) -> None:
    def known(name: str, key: str):
        master = netlist.masters.get(name)
        if master is None:
            raise BasiliskError(f"master {name} (plan key {key}) is not in the Liberty")
        if require_lef and (master.width <= 0 or master.height <= 0):
            raise BasiliskError(f"master {name} (plan key {key}) is not in the LEF")
        return master

    for key, phase in (("cells.lockup_open_high", "high"), ("cells.lockup_open_low", "low")):
        name = plan.lockup_open_high if phase == "high" else plan.lockup_open_low
        master = known(name, key)
        if master.kind != "latch":
            raise BasiliskError(f"master {name} (plan key {key}) is not a latch")
        if master.open_phase != phase:
            raise BasiliskError(f"master {name} (plan key {key}) is transparent while its clock is "
                                f"{master.open_phase}, not {phase}")
    buffer = known(plan.buffer, "cells.buffer")
    if buffer.kind != "buffer":
        raise BasiliskError(f"master {plan.buffer} (plan key cells.buffer) is not a buffer")
    for functional, scan in plan.scan_map.items():
        source = known(functional, "cells.scan from")
        target = known(scan, "cells.scan to")
        if source.kind != "flop":
            raise BasiliskError(f"master {functional} (plan key cells.scan from) is not a flop")
        if target.kind != "flop" or not target.scan_in_pin or not target.scan_enable_pin:
            raise BasiliskError(f"master {scan} (plan key cells.scan to) is not a scan flop")
        if source.edge != target.edge:
            raise BasiliskError(f"cells.scan maps {functional} ({source.edge} edge) to "
                                f"{scan} ({target.edge} edge)")
