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
  return done
}

# The clocks that were still ideal are kept, because the placement estimate
# leaves the nets of an ideal clock without parasitics
proc basilisk_timing_propagate {} {
  set ::basilisk_timing_ideal {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      if {![$clock is_propagated]} {
        lappend ::basilisk_timing_ideal $clock
      }
      set_propagated_clock $clock
    }
  }
  return done
}

# The placement estimate again after an edit, with the clocks that were
# ideal at the first estimate made ideal for it once more, so that every net
# gets the parasitics that a fresh session would give it
proc basilisk_timing_estimate_again {} {
  foreach clock $::basilisk_timing_ideal {
    unset_propagated_clock $clock
  }
  set answer [basilisk_timing_parasitics {}]
  foreach clock $::basilisk_timing_ideal {
    set_propagated_clock $clock
  }
  return $answer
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

# The design that a kept process holds open for its follow-up requests
_open: dict = {}


def _replay(design, changes: str, keep_undo: bool = False, take_back: bool = False) -> Optional[dict]:
    """Replay a change list on the design in memory; an answer only if that fails."""
    library = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tcl", "basilisk.tcl")
    script = f"source {tcl_word(library)}; "
    if take_back:
        script += "basilisk::take_back; "
    script += f"basilisk::replay {tcl_word(changes)}" + (" -keep_undo" if keep_undo else "")
    answer = design.evalTclString(f"if {{[catch {{{script}}} message]}} {{set message}} else {{list done}}")
    if answer != "done":
        return {"status": "internal", "message": f"replaying {changes} failed: {answer}"}
    return None


def time_corner(request: dict, steps: Steps) -> dict:
    from basilisk import odbread

    for name, value in request["variables"].items():
        os.environ[name] = value
    design, block = odbread.load_design(request["db"], request["liberty"], steps)
    if request.get("changes"):
        # A copy in memory only, to time the hops of a change list before the flow replays it
        failed = _replay(design, request["changes"])
        if failed:
            return failed
        steps.mark("change list")
    for name in request["variables"]:
        design.evalTclString(f"set ::{name} $::env({name})")
    # Port budgets follow the tree once it is built
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(_SETUP_TCL)
    for step, command in (("parasitics script", f"basilisk_timing_rc {tcl_word(request['rc_script'] or '')}"),
                          ("SDC", f"basilisk_timing_sdc {tcl_word(request['sdc'])}"),
                          ("parasitics", f"basilisk_timing_parasitics {tcl_word(request['spef'] or '')}"),
                          ("propagated clocks", "basilisk_timing_propagate")):
        answer = design.evalTclString(command)
        if answer != "done":
            return {"status": "bad input", "message": answer.partition("\t")[2] or answer}
        steps.mark(step)
    _open["design"] = design
    return _answer(design, request, steps)


def follow_corner(request: dict, steps: Steps) -> dict:
    """Time a change list on the design that this process opened for its first request.

    The constraints stay as read, because the change list moves only SI
    connections, removes buffers left without a load and adds isolation
    buffers on scan hops, which no constraint of the shift mode depends on. Placement parasitics are estimated again
    for every net, as a fresh process does after its replay. A later request
    takes back the list of the one before, so every list applies to the
    database as read."""
    design = _open["design"]
    failed = _replay(design, request["changes"], keep_undo=True, take_back=_open.get("replayed", False))
    if failed:
        return failed
    _open["replayed"] = True
    steps.mark("change list")
    answer = design.evalTclString("basilisk_timing_estimate_again")
    if answer != "done":
        return {"status": "bad input", "message": answer.partition("\t")[2] or answer}
    steps.mark("parasitics")
    return _answer(design, request, steps)


def _answer(design, request: dict, steps: Steps) -> dict:
    from openroad import Timing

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


def corner_main(argv: list[str], work: Callable[[dict, Steps], dict] = time_corner,
                follow: Callable[[dict, Steps], dict] = follow_corner) -> int:
    with open(argv[0], encoding="utf-8") as stream:
        request = json.load(stream)
    keep = request.get("keep", False)
    steps = Steps(request.get("launched"))
    steps.mark("start-up")
    result = _work(work, request, steps)

    # A kept process answers each request file named on its input, until the input closes
    while keep and result["status"] == "ok":
        path = sys.stdin.readline().strip()
        if not path:
            break
        with open(path, encoding="utf-8") as stream:
            request = json.load(stream)
        result = _work(follow, request, Steps(request.get("launched")))
    return 0


def _work(work: Callable[[dict, Steps], dict], request: dict, steps: Steps) -> dict:
    try:
        result = work(request, steps)
    except BasiliskError as error:
        result = {"status": "bad input", "message": str(error)}
    result["steps"] = list(steps.spent.items())
    # The engine reads an answer as soon as its file appears, so it appears whole
    partial = request["result"] + ".part"
    with open(partial, "w", encoding="utf-8") as stream:
        json.dump(result, stream)
    os.replace(partial, request["result"])
    return result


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


class TimerProcesses:
    """OpenROAD processes that answer timing requests side by side.

    Each process runs script, which answers the request whose file it is
    given. A process started with keep holds its design open after the first
    answer and takes follow-up requests until it is closed. Messages name a
    process and its answer by formatting process_name and answer_name with
    the request's name. Used as a context manager, it leaves no process
    behind, whatever happens."""

    def __init__(self, folder: str, script: str = __file__, process_name: str = "the {} timer process",
                 answer_name: str = "{} timing"):
        self.openroad = shutil.which("openroad")
        if self.openroad is None:
            raise BasiliskError("openroad is not on PATH, so the corners cannot be timed")
        self.folder = folder
        self.script = os.path.abspath(script)
        self.process_name = process_name
        self.answer_name = answer_name
        self.processes: dict[str, tuple[subprocess.Popen, object, str]] = {}

    def __enter__(self) -> "TimerProcesses":
        return self

    def __exit__(self, kind, value, trace) -> None:
        self.close(kill=kind is not None)

    def _request_file(self, name: str, request: dict) -> str:
        path = os.path.join(self.folder, f"{name}.request.json")
        request["result"] = os.path.join(self.folder, f"{name}.result.json")
        if os.path.exists(request["result"]):
            os.remove(request["result"])
        request["launched"] = time.monotonic()
        with open(path, "w", encoding="utf-8") as stream:
            json.dump(request, stream)
        return path

    def start(self, requests: dict[str, dict], keep: tuple[str, ...] = ()) -> dict[str, dict]:
        """One new process for each request; the answers, once every process has given its own."""
        for name, request in requests.items():
            if name in self.processes:
                raise RuntimeError(f"{self.process_name.format(name)} is already running")
            request["keep"] = name in keep
            path = self._request_file(name, request)
            log_path = os.path.join(self.folder, f"{name}.log")
            log = open(log_path, "w", encoding="utf-8")
            process = subprocess.Popen([self.openroad, "-python", "-no_init", "-no_splash", "-exit",
                                        self.script, path], stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.PIPE if request["keep"] else subprocess.DEVNULL,
                                       text=True)
            self.processes[name] = (process, log, log_path)
        return self._collect({name: (name, request) for name, request in requests.items()})

    def follow(self, requests: dict[str, tuple[str, dict]]) -> dict[str, dict]:
        """Send each request to the kept process named beside it; the answers under the requests' names."""
        for name, (process_name, request) in requests.items():
            process = self.processes[process_name][0]
            if process.stdin is None or process.poll() is not None:
                raise RuntimeError(f"{self.process_name.format(process_name)} was not kept open")
            path = self._request_file(name, request)
            process.stdin.write(path + "\n")
            process.stdin.flush()
        return self._collect(requests)

    def close(self, kill: bool = False) -> None:
        """End every process: a kept one once its input closes, or at once if kill."""
        for process, log, _ in self.processes.values():
            if process.stdin is not None and not process.stdin.closed:
                try:
                    process.stdin.close()
                except OSError:
                    pass
            if kill and process.poll() is None:
                process.kill()
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
            log.close()
        self.processes = {}

    def _collect(self, waiting: dict[str, tuple[str, dict]]) -> dict[str, dict]:
        # A request is answered when its process ends, or for a kept process
        # when the answer file appears; noted within a tenth of a second for
        # the step times
        done: dict[str, float] = {}
        while len(done) < len(waiting):
            for name, (process_name, request) in waiting.items():
                process = self.processes[process_name][0]
                if name not in done and (process.poll() is not None or (
                        process.stdin is not None and os.path.isfile(request["result"]))):
                    done[name] = time.monotonic()
            if len(done) < len(waiting):
                time.sleep(0.1)

        answers = {}
        problems = []
        for name, (process_name, request) in waiting.items():
            process, _, log_path = self.processes[process_name]
            status = process.poll()
            if status not in (None, 0) or not os.path.isfile(request["result"]):
                how = f"signal {-status}" if status and status < 0 else f"status {status}"
                problems.append(f"{self.process_name.format(process_name)} ended with {how} and no answer "
                                f"({_log_errors(log_path) or 'an empty log'})")
                continue
            with open(request["result"], encoding="utf-8") as stream:
                answers[name] = json.load(stream)
            steps = answers[name].setdefault("steps", [])
            spent = sum(seconds for _, seconds in steps)
            last = "answer" if status is None else "answer and exit"
            steps.append([last, done[name] - request["launched"] - spent])
        if problems:
            raise RuntimeError("; ".join(problems))
        for name, answer in answers.items():
            if answer["status"] == "internal":
                raise RuntimeError(f"{self.answer_name.format(name)}: {answer['message']}")
            if answer["status"] != "ok":
                detail = _log_errors(self.processes[waiting[name][0]][2], last=False)
                raise BasiliskError(f"{self.answer_name.format(name)}: {answer['message']}"
                                    + (f" ({detail})" if detail else ""))
        return answers


def run_requests(requests: dict[str, dict], folder: str, script: str = __file__,
                 process_name: str = "the {} timer process", answer_name: str = "{} timing") -> dict[str, dict]:
    """Start one OpenROAD process for each request, side by side, and collect their answers."""
    with TimerProcesses(folder, script, process_name, answer_name) as timers:
        return timers.start(requests)


if __name__ == "__main__":
    sys.exit(corner_main(sys.argv[1:]))
