"""OpenROAD timer processes, one for each corner and mode, and the reorder's timing of a clock-built database."""

from __future__ import annotations

import json
import math
import os
import re
import shutil
import subprocess
import sys
import time

if __name__ == "__main__":
    # OpenROAD runs this file as a script for each corner, so the package root is put on the path by hand
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from typing import Callable, Optional  # noqa: E402

from basilisk.model import BasiliskError  # noqa: E402
from basilisk.usage import Steps  # noqa: E402

_SETUP_TCL = r"""
proc basilisk_timing_rc {rc_script} {
  if {$rc_script ne ""} {
    if {[catch {uplevel #0 [list source $rc_script]} message]} {
      return "error\tsourcing the parasitics script $rc_script failed: $message"
    }
  }
  return done
}

proc basilisk_timing_sdc {sdc} {
  if {[catch {read_sdc $sdc} message]} {
    return "error\treading the SDC $sdc failed: $message"
  }
  return done
}

proc basilisk_timing_parasitics {spef} {
  if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
      return "error\treading the SPEF $spef failed: $message"
    }
  } elseif {[catch {estimate_parasitics -placement} message]} {
    return "error\testimating placement parasitics failed: $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  return done
}

# One line for each pin given as INSTANCE/PIN, or a port name, with its
# properties in the user's units. The Python API's getPinArrival gives the
# same figure for min and max in OpenROAD 26Q2, so the arrivals are read here.
proc basilisk_timing_properties {names properties} {
  set lines {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      return "error\tthe timer knows no pin $name"
    }
    set values {}
    foreach property $properties {
      lappend values [get_property $pin $property]
    }
    lappend lines [join $values "\t"]
  }
  return "done\t[join $lines "\n"]"
}

# One line for each clock: name, period in seconds and source ports
proc basilisk_timing_clocks {} {
  set lines {}
  foreach clock [all_clocks] {
    set ports {}
    foreach pin [get_property $clock sources] {
      if {[$pin is_top_level_port]} {
        lappend ports [[sta::sta_to_db_port [sta::sta_pin_to_port $pin]] getName]
      }
    }
    lappend lines [join [list [get_name $clock] [sta::time_ui_sta [get_property $clock period]] {*}$ports] "\t"]
  }
  return [join $lines "\n"]
}

# One line for the worst hold path into each pin given as INSTANCE/PIN:
# endpoint, slack, data arrival and required time in seconds, and the
# launching instance.
proc basilisk_timing_hold_ends {names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      return "error\tthe timer knows no pin $name"
    }
    lappend pins $pin
  }
  set lines {}
  foreach end [find_timing_paths -path_delay min -to $pins -endpoint_path_count 1 \
                 -group_path_count [expr {[llength $pins] + 10}]] {
    set endpoint [sta::sta_to_db_pin [get_property $end endpoint]]
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} {
      set launch "port [[sta::sta_to_db_port [sta::sta_pin_to_port $start]] getName]"
    } else {
      set launch [[[sta::sta_to_db_pin $start] getInst] getName]
    }
    lappend lines [join [list "[[$endpoint getInst] getName]/[[$endpoint getMTerm] getName]" \
      [$end slack] [$end data_arrival_time] [$end data_required_time] $launch] "\t"]
  }
  return "done\t[join $lines "\n"]"
}
"""


_VARIABLE = re.compile(r"[A-Za-z_][A-Za-z0-9_]*\Z")


def sdc_variables(items: list[str]) -> dict[str, str]:
    found = {}
    for item in items:
        name, equals, value = item.partition("=")
        if not equals or not _VARIABLE.match(name):
            raise BasiliskError(f"--sdc-var {item!r} is not NAME=VALUE with a plain variable name")
        found[name] = value
    return found


def tcl_word(text: str) -> str:
    return re.sub(r"([^A-Za-z0-9_./-])", r"\\\1", text) if text else "{}"


def _ps(value: float) -> float:
    return round(value * 1e12, 4)


# Inside the corner's own process

def time_corner(request: dict, steps: Steps) -> dict:
    from openroad import Timing

    from basilisk import odbread

    for name, value in request["variables"].items():
        os.environ[name] = value
    design, block = odbread.load_design(request["db"], request["liberty"], steps)
    if request.get("changes"):
        # A copy in memory only, to time the hops of a change list before the flow replays it
        library = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tcl", "basilisk.tcl")
        script = f"source {tcl_word(library)}; basilisk::replay {tcl_word(request['changes'])}"
        answer = design.evalTclString(f"if {{[catch {{{script}}} message]}} {{set message}} else {{list done}}")
        if answer != "done":
            return {"status": "internal", "message": f"replaying {request['changes']} failed: {answer}"}
        steps.mark("change list")
    for name in request["variables"]:
        design.evalTclString(f"set ::{name} $::env({name})")
    # Port budgets follow the tree once it is built
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(_SETUP_TCL)
    for step, command in (("parasitics script", f"basilisk_timing_rc {tcl_word(request['rc_script'] or '')}"),
                          ("SDC", f"basilisk_timing_sdc {tcl_word(request['sdc'])}"),
                          ("parasitics", f"basilisk_timing_parasitics {tcl_word(request['spef'] or '')}")):
        answer = design.evalTclString(command)
        if answer != "done":
            return {"status": "bad input", "message": answer.partition("\t")[2] or answer}
        steps.mark(step)

    # A full update comes first, because some queries crash OpenROAD 26Q2 before any search
    timing = Timing(design)
    setup = request["mode"] == "func"
    timing.getWorstSlack(Timing.Max if setup else Timing.Min)
    steps.mark("full update")

    unit = float(design.evalTclString("sta::time_ui_sta 1"))

    def properties(names: list[str], wanted: list[str]) -> list[list[Optional[float]]]:
        words = " ".join(tcl_word(name) for name in names)
        answer = design.evalTclString(f"basilisk_timing_properties [list {words}] [list {' '.join(wanted)}]")
        status, _, text = answer.partition("\t")
        if status != "done":
            raise BasiliskError(text or answer)
        rows = []
        for line in text.split("\n") if names else []:
            row = []
            for field in line.split("\t"):
                try:
                    value = float(field) * unit
                except ValueError:
                    value = math.inf
                row.append(None if not math.isfinite(value) or abs(value) > 1e-3 else _ps(value))
            rows.append(row)
        if len(rows) != len(names):
            raise RuntimeError(f"the timer gave {len(rows)} answers for {len(names)} pins")
        return rows

    def arrivals(entries) -> dict:
        names = [f"{instance_name}/{pin}" if instance_name else pin for instance_name, pin, _ in entries]
        found = {}
        for (instance_name, pin, transition), name in zip(entries, names):
            found.setdefault(transition, []).append((f"{instance_name or ''}/{pin}/{transition}", name))
        result = {}
        for transition, items in found.items():
            rows = properties([name for _, name in items],
                              [f"arrival_min_{transition}", f"arrival_max_{transition}"])
            for (key, _), row in zip(items, rows):
                result[key] = row
        return result

    result = {"status": "ok"}
    clocks = []
    for line in design.evalTclString("basilisk_timing_clocks").splitlines():
        fields = line.split("\t")
        clocks.append({"name": fields[0], "period": _ps(float(fields[1])), "ports": fields[2:]})
    result["clocks"] = clocks
    steps.mark("clocks")

    if setup:
        names = [f"{instance_name}/{pin}" for instance_name, pin in request["output_pins"]]
        rows = properties(names, ["slack_max"])
        result["setup_slack"] = {name: row[0] for name, row in zip(names, rows)}
        steps.mark("setup slacks")
        return result

    result["clock_pins"] = arrivals(request["clock_pins"])
    steps.mark("clock pin arrivals")
    result["tree_pins"] = arrivals(request["tree_pins"])
    steps.mark("tree pin arrivals")
    names = [f"{instance_name}/{pin}" for instance_name, pin in request["hold_pins"]]
    text = ""
    if names:
        answer = design.evalTclString(f"basilisk_timing_hold_ends [list {' '.join(tcl_word(n) for n in names)}]")
        status, _, text = answer.partition("\t")
        if status != "done":
            return {"status": "bad input", "message": text or answer}
    hops = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            raise RuntimeError(f"unexpected path line from the timer: {line!r}")
        endpoint, slack, arrival, required, launch = fields
        hops[endpoint] = {"slack": _ps(float(slack)), "arrival": _ps(float(arrival)),
                          "required": _ps(float(required)), "launch": launch}
    result["hold_ends"] = hops
    steps.mark("hold paths")
    return result


def corner_main(argv: list[str], work: Callable[[dict, Steps], dict] = time_corner) -> int:
    with open(argv[0], encoding="utf-8") as stream:
        request = json.load(stream)
    steps = Steps(request.get("launched"))
    steps.mark("start-up")
    try:
        result = work(request, steps)
    except BasiliskError as error:
        result = {"status": "bad input", "message": str(error)}
    result["steps"] = list(steps.spent.items())
    with open(request["result"], "w", encoding="utf-8") as stream:
        json.dump(result, stream)
    return 0


# In the engine's process

def _log_errors(path: str, last: bool = True) -> str:
    """The timer's error lines from a process's log, or else its last line if asked."""
    try:
        with open(path, encoding="utf-8", errors="replace") as stream:
            lines = [line.strip() for line in stream if line.strip()]
    except OSError:
        return ""
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
    others = [line for line in lines if not line.startswith("[WARNING")]
    return " ".join(errors[:3]) or (others[-1] if others and last else "")


def run_requests(requests: dict[str, dict], folder: str, script: str = __file__,
                 process_name: str = "the {} timer process", answer_name: str = "{} timing") -> dict[str, dict]:
    """Start one OpenROAD process for each request, side by side, and collect their answers.

    Each process runs script, which answers the request whose file it is
    given. Messages name a process and its answer by formatting process_name
    and answer_name with the request's name."""
    openroad = shutil.which("openroad")
    if openroad is None:
        raise BasiliskError("openroad is not on PATH, so the corners cannot be timed")
    started = {}
    try:
        for name, request in requests.items():
            request_path = os.path.join(folder, f"{name}.request.json")
            request["result"] = os.path.join(folder, f"{name}.result.json")
            request["launched"] = time.monotonic()
            with open(request_path, "w", encoding="utf-8") as stream:
                json.dump(request, stream)
            log_path = os.path.join(folder, f"{name}.log")
            log = open(log_path, "w", encoding="utf-8")
            process = subprocess.Popen([openroad, "-python", "-no_init", "-no_splash", "-exit",
                                        os.path.abspath(script), request_path],
                                       stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
            started[name] = (process, log, log_path)

        # each process's end, within a tenth of a second, for its step times
        ended = {}
        while len(ended) < len(started):
            for name, (process, _, _) in started.items():
                if name not in ended and process.poll() is not None:
                    ended[name] = time.monotonic()
            if len(ended) < len(started):
                time.sleep(0.1)

        answers = {}
        problems = []
        for name, (process, log, log_path) in started.items():
            status = process.wait()
            log.close()
            result_path = requests[name]["result"]
            if status != 0 or not os.path.isfile(result_path):
                how = f"signal {-status}" if status < 0 else f"status {status}"
                problems.append(f"{process_name.format(name)} ended with {how} and no answer "
                                f"({_log_errors(log_path) or 'an empty log'})")
                continue
            with open(result_path, encoding="utf-8") as stream:
                answers[name] = json.load(stream)
            steps = answers[name].setdefault("steps", [])
            spent = sum(seconds for _, seconds in steps)
            steps.append(["answer and exit", ended[name] - requests[name]["launched"] - spent])
    finally:
        # an interrupted run leaves no timer behind
        for process, log, _ in started.values():
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()
    if problems:
        raise RuntimeError("; ".join(problems))
    for name, answer in answers.items():
        if answer["status"] == "internal":
            raise RuntimeError(f"{answer_name.format(name)}: {answer['message']}")
        if answer["status"] != "ok":
            detail = _log_errors(os.path.join(folder, f"{name}.log"), last=False)
            raise BasiliskError(f"{answer_name.format(name)}: {answer['message']}"
                                + (f" ({detail})" if detail else ""))
    return answers


if __name__ == "__main__":
    sys.exit(corner_main(sys.argv[1:]))
