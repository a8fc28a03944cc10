"""basilisk holdcheck: shift-mode hold paths left open, and the reasons for them."""

from __future__ import annotations

import argparse
import os
import re
import sys
import tempfile
import time
import tomllib
from dataclasses import dataclass, field
from typing import Optional

if __name__ == "__main__":
    # OpenROAD runs this file as a script for each corner, so the package root is put on the path by hand
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from basilisk.model import BasiliskError, CheckFailed  # noqa: E402
from basilisk.timing import corner_main, run_requests, sdc_variables, tcl_word  # noqa: E402

CORNERS = ("slow", "fast")
SHOWN = 10

HELP = """\
Times the shift mode at the slow and the fast corner, each in its own OpenROAD
process with only that corner's Liberty loaded: read the database, read the
shift-mode SDC, read the corner's SPEF and propagate every clock. It then
checks that every chained scan cell and lockup latch has a clock arrival at
the edge it works on, and that every chained SI pin, lockup D pin and scan-out
port has a hold check. Every negative hold slack, on scan endpoints and on any
other endpoint, needs a written reason from --reasons.

Without --spef-slow and --spef-fast the timer uses no wire parasitics at all
(pin capacitance only), and the report says so. A routed database is timed
with its SPEF.

The reasons file is TOML, one [[open_path]] table for each reason:

  [[open_path]]
  endpoint = "u_core/x_reg/SI"     # INSTANCE/PIN or a port; * matches any run
  corners = ["fast"]               # optional, both corners by default
  reason = "why it cannot be fixed"
  figures = { skew_ps = 48.0, hold_ps = 7.1 }
  worst_slack_ps = -6.0            # optional: a worse slack is not covered
"""


# Inputs

def add_arguments(parser) -> None:
    parser.description = HELP
    parser.formatter_class = argparse.RawDescriptionHelpFormatter
    parser.add_argument("--db", help="routed database (.odb)")
    parser.add_argument("--chains", help="chain report (chains.json) or chain plan naming the chained pins")
    parser.add_argument("--scan-out", dest="scan_out",
                        help="without --chains: glob of the scan-out ports; every SI pin of a scan flop "
                             "that is not on a constant net is then chained")
    parser.add_argument("--sdc", help="shift-mode SDC, read as it is with read_sdc")
    parser.add_argument("--sdc-var", dest="sdc_vars", action="append", default=[], metavar="NAME=VALUE",
                        help="Tcl global and environment variable set before the SDC is read, repeated")
    parser.add_argument("--liberty-slow", dest="liberty_slow", action="append", default=[],
                        help="Liberty file of the slow corner, repeated")
    parser.add_argument("--liberty-fast", dest="liberty_fast", action="append", default=[],
                        help="Liberty file of the fast corner, repeated")
    parser.add_argument("--spef-slow", dest="spef_slow", help="parasitics of the slow corner")
    parser.add_argument("--spef-fast", dest="spef_fast", help="parasitics of the fast corner")
    parser.add_argument("--reasons", help="TOML file of written reasons for open paths")
    parser.add_argument("--out", help="text report")


def _existing(path: Optional[str], what: str) -> str:
    if not path:
        raise BasiliskError(f"{what} is needed")
    if not os.path.isfile(path):
        raise BasiliskError(f"cannot read {what} {path}")
    return os.path.abspath(path)


# Written reasons

_REASON_KEYS = {"endpoint", "corners", "reason", "figures", "worst_slack_ps"}


@dataclass
class Reason:
    index: int
    endpoint: str
    reason: str
    figures: dict
    corners: tuple[str, ...] = CORNERS
    worst_slack_ps: Optional[float] = None
    used: int = 0

    def __post_init__(self):
        pieces = self.endpoint.split("*")
        self._pattern = re.compile(".*".join(re.escape(piece) for piece in pieces) + r"\Z", re.S)

    def covers(self, violation: "Violation") -> bool:
        if violation.corner not in self.corners or not self._pattern.match(violation.endpoint):
            return False
        return self.worst_slack_ps is None or violation.slack_ps >= self.worst_slack_ps

    def figures_text(self) -> str:
        return ", ".join(f"{key} {value}" for key, value in self.figures.items())


def _number(value) -> bool:
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def read_reasons(path: str) -> list[Reason]:
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except OSError as problem:
        raise BasiliskError(f"cannot read reasons file {path}: {problem.strerror}") from None
    except tomllib.TOMLDecodeError as problem:
        raise BasiliskError(f"reasons file {path} is not valid TOML: {problem}") from None
    return reasons_from_data(data, path)


def reasons_from_data(data: dict, path: str = "<reasons>") -> list[Reason]:
    def fail(where: str, message: str):
        raise BasiliskError(f"reasons file {path}: {where}: {message}")

    unknown = sorted(set(data) - {"open_path"})
    if unknown:
        fail("top level", f"unknown key '{unknown[0]}' (only [[open_path]] tables are read)")
    entries = data.get("open_path", [])
    if not isinstance(entries, list):
        fail("open_path", "must be an array of tables ([[open_path]])")
    reasons = []
    for index, entry in enumerate(entries, 1):
        where = f"open_path {index}"
        if not isinstance(entry, dict):
            fail(where, "is not a table")
        for key in entry:
            if key not in _REASON_KEYS:
                fail(where, f"unknown key '{key}'")
        for key in ("endpoint", "reason"):
            value = entry.get(key)
            if not isinstance(value, str) or not value.strip():
                fail(where, f"'{key}' must be a non-empty string")
        figures = entry.get("figures")
        if not isinstance(figures, dict) or not figures:
            fail(where, "'figures' must be a table of at least one figure that supports the reason")
        for key, value in figures.items():
            if not (_number(value) or (isinstance(value, str) and value.strip())):
                fail(where, f"figure '{key}' must be a number or a non-empty string")
        corners = entry.get("corners", list(CORNERS))
        if (not isinstance(corners, list) or not corners
                or any(corner not in CORNERS for corner in corners)):
            fail(where, f"'corners' must be a list of {' and '.join(CORNERS)}")
        limit = entry.get("worst_slack_ps")
        if limit is not None and not _number(limit):
            fail(where, "'worst_slack_ps' must be a number")
        reasons.append(Reason(index, entry["endpoint"], entry["reason"].strip(), dict(figures),
                              tuple(corners), None if limit is None else float(limit)))
    return reasons


# What is checked

@dataclass
class ScanTargets:
    """The pins whose hold checks the shift mode must have."""
    source: str                                                 # how they were found
    pins: dict[tuple[str, str], str] = field(default_factory=dict)       # (instance, pin) -> chain
    ports: dict[str, str] = field(default_factory=dict)                  # scan-out port -> chain
    clock_pins: dict[tuple[str, str], tuple[str, ...]] = field(default_factory=dict)   # -> edges needed
    by_name: dict[str, str] = field(default_factory=dict, repr=False)

    def endpoint_chain(self, endpoint: str) -> Optional[str]:
        if endpoint in self.ports:
            return self.ports[endpoint]
        return self.by_name.get(endpoint)

    def index(self) -> None:
        self.by_name = {f"{instance}/{pin}": chain for (instance, pin), chain in self.pins.items()}

    @property
    def count(self) -> int:
        return len(self.pins) + len(self.ports)


def scan_targets(netlist, inputs) -> ScanTargets:
    """Sort the chained pins of count-hold-buffers' walk into SI and lockup inputs, with their clock pins.

    A flop's clock pin needs its active edge. A latch needs both edges, the
    closing one for the hold check on D and the opening one to pass data."""
    targets = ScanTargets(inputs.source)
    for (instance_name, pin), chain in inputs.pins.items():
        instance = netlist.instances[instance_name]
        master = netlist.masters[instance.master]
        if master.kind == "flop":
            edges = (master.edge,)
        elif master.kind == "latch":
            edges = ("rise", "fall")
        else:
            raise BasiliskError(f"chained pin {instance_name}/{pin} is on a {master.kind} "
                                f"({instance.master}), not a scan flop or lockup latch")
        if not master.clock_pin or not edges[0]:
            raise BasiliskError(f"{instance.master} of {instance_name} has no clock pin in the Liberty")
        targets.pins[(instance_name, pin)] = chain
        targets.clock_pins[(instance_name, master.clock_pin)] = edges
    targets.ports = dict(inputs.ports)
    targets.index()
    return targets


# One corner, inside its own OpenROAD process

_SETUP_TCL = r"""
proc basilisk_holdcheck_setup {sdc spef} {
  if {[catch {read_sdc $sdc} message]} {
    return "error\treading the SDC $sdc failed: $message"
  }
  if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
      return "error\treading the SPEF $spef failed: $message"
    }
  }
  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
      lappend clocks [get_name $clock]
    }
  }
  return "done\t[join $clocks { }]"
}

proc basilisk_holdcheck_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  return [sta::redirect_string_end]
}

# One line for the worst hold path to each endpoint: endpoint, slack in
# seconds, launch clock, capture clock and the launching instance or port.
proc basilisk_holdcheck_paths {args} {
  set lines {}
  foreach end [find_timing_paths -path_delay min -endpoint_path_count 1 {*}$args] {
    set lines [concat $lines [list [join [list [basilisk_holdcheck_name [get_property $end endpoint]] \
      [$end slack] [basilisk_holdcheck_clock [get_property $end startpoint_clock]] \
      [basilisk_holdcheck_clock [get_property $end endpoint_clock]] \
      [basilisk_holdcheck_launch [get_property $end startpoint]]] "\t"]]]
  }
  return [join $lines "\n"]
}

proc basilisk_holdcheck_name {pin} {
  if {[$pin is_top_level_port]} {
    return [[sta::sta_to_db_port [sta::sta_pin_to_port $pin]] getName]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc basilisk_holdcheck_launch {pin} {
  if {[$pin is_top_level_port]} {
    return "port [[sta::sta_to_db_port [sta::sta_pin_to_port $pin]] getName]"
  }
  return [[[sta::sta_to_db_pin $pin] getInst] getName]
}

proc basilisk_holdcheck_clock {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}
"""


def unannotated_drivers(report: str) -> list[str]:
    """Drivers that report_parasitic_annotation -report_unannotated lists, partly annotated ones included."""
    found = []
    counted = 0
    listing = False
    for line in report.splitlines():
        match = re.match(r"Found (\d+) (partially )?unannotated drivers?\.", line)
        if match:
            counted += int(match.group(1))
            listing = True
        elif listing and line.startswith(" ") and line.strip():
            found.append(line.strip())
        elif line.strip():
            raise RuntimeError(f"unexpected line in the parasitic annotation report: {line!r}")
    if counted != len(found):
        raise RuntimeError(f"the parasitic annotation report counts {counted} drivers but lists {len(found)}")
    if "unannotated drivers" not in report:
        raise RuntimeError(f"no count in the parasitic annotation report: {report!r}")
    return found


def _drives_a_load(block, name: str) -> bool:
    """False for an output or input port with no net or a net with nothing else on it.

    The tree's dummy loads (clkload*) leave their outputs open, an unused
    input port (test mode in a flow that ties the clock gates) drives nothing,
    and the timer still lists them as drivers without parasitics."""
    instance_name, _, pin_name = name.rpartition("/")
    if not instance_name:
        port = block.findBTerm(name)
        net = port.getNet() if port is not None else None
        if port is None:
            return True
        return net is not None and (bool(net.getITerms()) or len(net.getBTerms()) > 1)
    instance = block.findInst(instance_name)
    if instance is None:
        return True
    term = instance.findITerm(pin_name)
    net = term.getNet() if term is not None else None
    if net is None:
        return term is None
    others = [t for t in net.getITerms() if not (t.getInst().getName() == instance_name
                                                 and t.getMTerm().getName() == pin_name)]
    return bool(others) or bool(net.getBTerms())


def _seconds_to_ps(value: float) -> float:
    return round(value * 1e12, 3)


def time_corner(request: dict, steps) -> dict:
    """Time one corner in this process and return what the parent needs."""
    from openroad import Timing

    from basilisk import odbread

    for name, value in request["variables"].items():
        os.environ[name] = value
    design, block = odbread.load_design(request["db"], request["liberty"], steps)
    for name in request["variables"]:
        design.evalTclString(f"set ::{name} $::env({name})")
    design.evalTclString(_SETUP_TCL)
    answer = design.evalTclString(f"basilisk_holdcheck_setup {tcl_word(request['sdc'])} "
                                  f"{tcl_word(request['spef'] or '')}")
    status, _, text = answer.partition("\t")
    if status != "done":
        return {"status": "bad input", "message": text or answer}
    result: dict = {"status": "ok", "clocks": text.split(), "unannotated": []}
    if request["spef"]:
        listed = unannotated_drivers(design.evalTclString("basilisk_holdcheck_annotation"))
        result["unannotated"] = [name for name in listed if _drives_a_load(block, name)]

    # A full update comes first, because getEndpointSlacks before any search crashes OpenROAD 26Q2
    timing = Timing(design)
    timing.getWorstSlack(Timing.Min)
    infinite = timing.isTimeInf

    def both(getter, term, side):
        values = []
        for transition in (Timing.Rise, Timing.Fall):
            value = getter(term, transition, side)
            values.append(None if infinite(value) else _seconds_to_ps(value))
        return values

    # slack at every chained pin
    pins = {}
    for instance_name, pin in request["pins"]:
        instance = block.findInst(instance_name)
        iterm = instance.findITerm(pin) if instance is not None else None
        if iterm is None:
            return {"status": "bad input", "message": f"pin {instance_name}/{pin} is not in {request['db']}"}
        pins[f"{instance_name}/{pin}"] = both(timing.getPinSlack, iterm, Timing.Min)
    ports = {}
    for name in request["ports"]:
        bterm = block.findBTerm(name)
        if bterm is None:
            return {"status": "bad input", "message": f"port {name} is not in {request['db']}"}
        ports[name] = both(timing.getPinSlack, bterm, Timing.Min)

    # clock arrivals at the clock pins
    arrivals = {}
    for instance_name, pin in request["clock_pins"]:
        instance = block.findInst(instance_name)
        iterm = instance.findITerm(pin) if instance is not None else None
        if iterm is None:
            return {"status": "bad input", "message": f"clock pin {instance_name}/{pin} is not in {request['db']}"}
        rise, fall = both(timing.getPinArrival, iterm, Timing.Max)
        arrivals[f"{instance_name}/{pin}"] = {"rise": rise, "fall": fall}

    # every endpoint with a negative hold slack
    endpoints = 0
    negative = {}
    for entry in timing.getEndpointSlacks(Timing.Min):
        endpoints += 1
        if infinite(entry.slack) or entry.slack >= 0:
            continue
        if entry.iterm is not None:
            name = f"{entry.iterm.getInst().getName()}/{entry.iterm.getMTerm().getName()}"
        else:
            name = entry.bterm.getName()
        negative[name] = _seconds_to_ps(entry.slack)
    for name, values in list(pins.items()) + list(ports.items()):
        finite = [value for value in values if value is not None]
        if finite and min(finite) < 0:
            negative[name] = min(negative.get(name, 0.0), min(finite))

    # the worst path to each of them
    details = {}

    def read_paths(answer: str) -> None:
        for line in answer.splitlines():
            fields = line.split("\t")
            if len(fields) != 5:
                raise RuntimeError(f"unexpected path line from the timer: {line!r}")
            name, slack, launch_clock, capture_clock, launch = fields
            slack = _seconds_to_ps(float(slack))
            if name not in details or slack < details[name][0]:
                details[name] = (slack, launch_clock, capture_clock, launch)

    # group_path_count bounds each path group, and no group holds more than every violation
    if negative:
        read_paths(design.evalTclString(f"basilisk_holdcheck_paths -slack_max 0 -group_path_count "
                                        f"{len(negative) + 10}"))
    violations = []
    for name, slack in sorted(negative.items()):
        found = details.get(name)
        if found is None or abs(found[0] - slack) > 0.01:
            raise RuntimeError(f"the timer gives {name} a hold slack of {slack} ps but find_timing_paths "
                               f"reports {'no path' if found is None else f'{found[0]} ps'} to it")
        violations.append({"endpoint": name, "slack": slack, "launch_clock": found[1],
                           "capture_clock": found[2], "launched_by": found[3]})

    result.update(pins=pins, ports=ports, clock_arrivals=arrivals, endpoints=endpoints,
                  violations=violations)
    return result


# Both corners

@dataclass
class Violation:
    corner: str
    endpoint: str
    slack_ps: float
    launch_clock: str
    capture_clock: str
    launched_by: str
    chain: Optional[str]                # None on an endpoint that is not a scan input
    reason: Optional[Reason] = None


@dataclass
class CornerResult:
    name: str
    liberty: list[str]
    spef: Optional[str]
    clocks: list[str]
    endpoints: int
    unannotated: list[str]
    scan_slacks: dict[str, Optional[float]]        # scan endpoint -> worst hold slack, None without a check
    unclocked: list[str]                           # clock pins missing an edge they need
    violations: list[Violation]

    @property
    def unchecked(self) -> list[str]:
        return [name for name, slack in self.scan_slacks.items() if slack is None]

    @property
    def worst_scan_slack(self) -> Optional[float]:
        found = [slack for slack in self.scan_slacks.values() if slack is not None]
        return min(found) if found else None


def corner_result(name: str, liberty: list[str], spef: Optional[str], answer: dict,
                  targets: ScanTargets) -> CornerResult:
    """Turn one corner's answer into the checks' terms."""
    scan_slacks = {}
    for (instance, pin) in targets.pins:
        values = [value for value in answer["pins"][f"{instance}/{pin}"] if value is not None]
        scan_slacks[f"{instance}/{pin}"] = min(values) if values else None
    for port in targets.ports:
        values = [value for value in answer["ports"][port] if value is not None]
        scan_slacks[port] = min(values) if values else None

    unclocked = []
    for (instance, pin), edges in targets.clock_pins.items():
        arrivals = answer["clock_arrivals"][f"{instance}/{pin}"]
        missing = [edge for edge in edges if arrivals[edge] is None]
        if missing:
            unclocked.append(f"{instance}/{pin} ({' and '.join(missing)})")

    violations = [Violation(name, entry["endpoint"], entry["slack"], entry["launch_clock"],
                            entry["capture_clock"], entry["launched_by"],
                            targets.endpoint_chain(entry["endpoint"]))
                  for entry in answer["violations"]]
    return CornerResult(name, liberty, spef, answer["clocks"], answer["endpoints"],
                        answer["unannotated"], scan_slacks, sorted(unclocked), violations)


# Judging

@dataclass
class Outcome:
    corners: list[CornerResult]
    reasons: list[Reason]
    failures: list[str]

    @property
    def passed(self) -> bool:
        return not self.failures


def _named(items: list[str]) -> str:
    shown = ", ".join(items[:SHOWN])
    more = len(items) - SHOWN
    return f"{shown} and {more} more" if more > 0 else shown


def judge(corners: list[CornerResult], reasons: list[Reason]) -> Outcome:
    failures = []
    for corner in corners:
        if corner.unclocked:
            failures.append(f"{len(corner.unclocked)} chained clock pins have no clock arrival at the "
                            f"{corner.name} corner: {_named(corner.unclocked)}")
    for corner in corners:
        unchecked = corner.unchecked
        if unchecked:
            failures.append(f"{len(unchecked)} scan endpoints have no hold check at the {corner.name} corner: "
                            f"{_named(unchecked)}")
    for corner in corners:
        for violation in corner.violations:
            for reason in reasons:
                if reason.covers(violation):
                    violation.reason = reason
                    reason.used += 1
                    break
    for scan in (True, False):
        open_paths = [f"{v.endpoint} ({v.corner}, {v.slack_ps:.2f} ps)" for corner in corners
                      for v in corner.violations if v.reason is None and (v.chain is not None) == scan]
        if open_paths:
            where = "scan" if scan else "non-scan"
            failures.append(f"{len(open_paths)} shift-mode hold violations on {where} endpoints have "
                            f"no written reason: {_named(open_paths)}")
    return Outcome(corners, reasons, failures)


# Report

def _table(rows: list[tuple]) -> list[str]:
    rows = [tuple(str(cell) for cell in row) for row in rows]
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def _slack(value: Optional[float]) -> str:
    return "-" if value is None else f"{value:.2f}"


def render(outcome: Outcome, design: str, inputs: dict[str, str], targets: ScanTargets,
           seconds: float) -> str:
    lines = [f"basilisk holdcheck of {design}", ""]
    lines += _table([(key, value) for key, value in inputs.items()])
    lines.append("")

    for corner in outcome.corners:
        if corner.spef:
            parasitics = f"SPEF {corner.spef}, every driver of a loaded net annotated"
        else:
            parasitics = "none, no wire parasitics (no SPEF given)"
        lines.append(f"{corner.name} corner: clocks {' '.join(corner.clocks) or 'none'}; "
                     f"parasitics {parasitics}")
        lines.append(f"  Liberty: {' '.join(corner.liberty)}")
    lines.append("")

    rows = [("corner", "endpoints", "scan endpoints", "no hold check", "unclocked", "scan violations",
             "worst scan slack (ps)", "non-scan violations")]
    for corner in outcome.corners:
        scan = sum(1 for v in corner.violations if v.chain is not None)
        rows.append((corner.name, corner.endpoints, len(corner.scan_slacks), len(corner.unchecked),
                     len(corner.unclocked), scan, _slack(corner.worst_scan_slack),
                     len(corner.violations) - scan))
    lines += _table(rows)
    lines.append(f"scan endpoints: {len(targets.pins)} chained pins and {len(targets.ports)} scan-out "
                 f"ports, from {targets.source}; timed in {seconds:.0f} s")
    lines.append("")

    lines.append("Chained clock pins without a clock arrival at the edge they need")
    found = [(corner.name, pin) for corner in outcome.corners for pin in corner.unclocked]
    lines += [f"  {name}  {pin}" for name, pin in found] or ["  none"]
    lines.append("")
    lines.append("Scan endpoints without a hold check")
    found = [(corner.name, pin) for corner in outcome.corners for pin in corner.unchecked]
    lines += [f"  {name}  {pin}  {targets.endpoint_chain(pin)}" for name, pin in found] or ["  none"]
    lines.append("")

    for scan, title in ((True, "Open hold paths on scan endpoints"),
                        (False, "Open hold paths on other endpoints (functional paths in shift mode)")):
        lines.append(title)
        rows = [("endpoint", "chain", "corner", "slack (ps)", "launch clock", "capture clock", "launched by",
                 "reason")]
        for corner in outcome.corners:
            for v in sorted(corner.violations, key=lambda v: (v.slack_ps, v.endpoint)):
                if (v.chain is not None) != scan:
                    continue
                rows.append((v.endpoint, v.chain or "-", v.corner, _slack(v.slack_ps), v.launch_clock,
                             v.capture_clock, v.launched_by,
                             f"[{v.reason.index}]" if v.reason else "NONE"))
        lines += ["  " + line for line in _table(rows)] if len(rows) > 1 else ["  none"]
        lines.append("")

    lines.append("Written reasons")
    for reason in outcome.reasons:
        limit = "" if reason.worst_slack_ps is None else f", down to {reason.worst_slack_ps:.2f} ps"
        use = f"covers {reason.used} paths" if reason.used else "matches no open path"
        lines.append(f"  [{reason.index}] {reason.endpoint} ({', '.join(reason.corners)}{limit}): {use}")
        lines.append(f"      {reason.reason}")
        lines.append(f"      figures: {reason.figures_text()}")
    if not outcome.reasons:
        lines.append("  none given")
    lines.append("")

    if outcome.passed:
        lines.append("PASS: every chained cell has its clock and every scan endpoint a hold check at both corners, "
                     "and every open path has a written reason")
    else:
        lines.append(f"FAIL: {len(outcome.failures)} problems")
        lines += [f"  {failure}" for failure in outcome.failures]
    return "\n".join(lines) + "\n"


# Command

def run(args) -> int:
    from basilisk import holdbuf, odbread
    from basilisk.liberty import read_liberty

    started = time.monotonic()
    if not args.out and not args.dry_run:
        raise BasiliskError("--out is needed unless --dry-run is given")
    db = _existing(args.db, "--db")
    sdc = _existing(args.sdc, "--sdc")
    if bool(args.chains) == bool(args.scan_out):
        raise BasiliskError("give exactly one of --chains and --scan-out")
    liberty = {}
    for corner in CORNERS:
        paths = getattr(args, f"liberty_{corner}")
        if not paths:
            raise BasiliskError(f"--liberty-{corner} is needed (repeated for each file)")
        liberty[corner] = [_existing(path, f"--liberty-{corner}") for path in paths]
    if bool(args.spef_slow) != bool(args.spef_fast):
        raise BasiliskError("give both --spef-slow and --spef-fast, or neither")
    spef = {corner: _existing(getattr(args, f"spef_{corner}"), f"--spef-{corner}")
            if getattr(args, f"spef_{corner}") else None for corner in CORNERS}
    variables = sdc_variables(args.sdc_vars)
    reasons = read_reasons(args.reasons) if args.reasons else []

    # the chained pins
    netlist = odbread.read_block(odbread.open_database(db), masters=read_liberty(liberty["slow"]))
    if args.chains:
        inputs = holdbuf.scan_inputs_from_chains(args.chains, netlist)
    else:
        inputs = holdbuf.scan_inputs_from_structure(netlist, args.scan_out)
    targets = scan_targets(netlist, inputs)
    if not targets.pins:
        raise BasiliskError("no chained SI pin was found, so there is nothing to check")

    # both corners, each in its own process
    requests = {}
    for corner in CORNERS:
        requests[corner] = {
            "corner": corner, "db": db, "liberty": liberty[corner], "sdc": sdc, "spef": spef[corner],
            "variables": variables,
            "pins": sorted(list(key) for key in targets.pins),
            "ports": sorted(targets.ports),
            "clock_pins": sorted(list(key) for key in targets.clock_pins),
        }
    with tempfile.TemporaryDirectory(prefix="basilisk-holdcheck-") as folder:
        answers = run_requests(requests, folder, __file__,
                               process_name="the {} corner's timer process", answer_name="{} corner")
    corners = [corner_result(corner, liberty[corner], spef[corner], answers[corner], targets)
               for corner in CORNERS]
    for corner in corners:
        if corner.unannotated:
            raise BasiliskError(f"{corner.name} corner: the SPEF {corner.spef} leaves "
                                f"{len(corner.unannotated)} drivers of {netlist.design} without parasitics: "
                                f"{_named(corner.unannotated)}")
    outcome = judge(corners, reasons)
    seconds = time.monotonic() - started

    source = (f"chain report {args.chains}" if args.chains
              else f"structure, scan-out ports matching {args.scan_out!r}")
    described = {"database": db, "scan endpoints from": source, "shift SDC": sdc,
                 "SDC variables": " ".join(f"{k}={v}" for k, v in variables.items()) or "none",
                 "reasons": f"{args.reasons} ({len(reasons)} entries)" if args.reasons else "none"}
    text = render(outcome, netlist.design, described, targets, seconds)

    for corner in corners:
        scan = sum(1 for v in corner.violations if v.chain is not None)
        print(f"{corner.name}: {len(corner.scan_slacks)} scan endpoints, {len(corner.unchecked)} without a "
              f"hold check, {len(corner.unclocked)} unclocked, {scan} scan violations, worst scan slack "
              f"{_slack(corner.worst_scan_slack)} ps, {len(corner.violations) - scan} non-scan violations"
              + ("" if corner.spef else "; no SPEF, so no wire parasitics"))
    print("PASS" if outcome.passed else f"FAIL, {len(outcome.failures)} problems")
    if args.dry_run:
        print("dry run: nothing written")
    else:
        _write(args.out, text)
    if not outcome.passed:
        raise CheckFailed("; ".join(outcome.failures))
    return 0


def _write(path: str, text: str) -> None:
    folder = os.path.dirname(os.path.abspath(path))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".holdcheck.", suffix=".txt")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)


if __name__ == "__main__":
    sys.exit(corner_main(sys.argv[1:], time_corner))
