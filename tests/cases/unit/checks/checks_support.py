"""Common code of the unit tests that run OpenROAD, Yosys or Verilator."""

from __future__ import annotations

import hashlib
import itertools
import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[4]
CASES = ROOT / "tests" / "cases" / "unit" / "checks"
LIBRARY = ROOT / "tcl" / "basilisk.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
_SCRIPTS = itertools.count()


def kit_liberty() -> list[Path]:
    """The RVT typical-corner Liberty of the kit, plus the SRAM."""
    lib = PLATFORM / "lib" / "NLDM"
    files = sorted(lib.glob("asap7sc7p5t_*_RVT_TT_nldm_2*.lib*"))
    files.append(lib / "fakeram7_256x32.lib")
    missing = [str(path) for path in files if not path.exists()]
    if not files or missing:
        raise AssertionError(f"kit Liberty not found under {lib}: {missing}")
    return files


def require(tool: str) -> str:
    path = shutil.which(tool)
    if path is None:
        raise AssertionError(f"{tool} is not on PATH, so this test cannot run")
    return path


def run_openroad(script: str, workdir: Path, env: dict | None = None,
                 timeout: int = 300) -> subprocess.CompletedProcess:
    """Run a Tcl script in a plain openroad session."""
    require("openroad")
    path = workdir / f"run_{os.getpid()}_{next(_SCRIPTS)}.tcl"
    path.write_text(script)
    full_env = dict(os.environ, FLOW_HOME=str(FLOW_HOME), **(env or {}))
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(path)],
                          cwd=workdir, env=full_env, capture_output=True, text=True,
                          timeout=timeout)


def build_db(netlist: Path, top: str, workdir: Path) -> Path:
    """Place a tiny netlist in a fresh database with the make_db.tcl script."""
    db = workdir / f"{top}.odb"
    result = run_openroad(f"source {CASES / 'make_db.tcl'}\n", workdir,
                          {"NETLIST": str(netlist), "TOP": top, "DB": str(db)})
    if result.returncode != 0 or not db.exists():
        raise AssertionError(f"database build failed:\n{result.stdout}\n{result.stderr}")
    return db


DUMP_TCL = r"""
proc dump_block {path} {
    set block [ord::get_db_block]
    set lines {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lappend lines [list inst $name [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getPlacementStatus] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} continue
            set net [$iterm getNet]
            set net [expr {$net eq "NULL" ? "-" : [$net getName]}]
            lappend lines [list pin $name [[$iterm getMTerm] getName] $net]
        }
    }
    foreach net [$block getNets] {
        lappend lines [list net [$net getName] [$net getSigType]]
    }
    foreach bterm [$block getBTerms] {
        lappend lines [list port [$bterm getName] [[$bterm getNet] getName]]
    }
    set channel [open $path w]
    puts $channel [join [lsort $lines] "\n"]
    close $channel
}
"""


def read_dump(path: Path) -> list[str]:
    return path.read_text().splitlines()


def digest_from_dump(lines: list[str]) -> str:
    """The netlist digest as the specification defines it, from a block dump."""
    instances = []
    pins = []
    for line in lines:
        words = tcl_list(line)
        if words[0] == "inst":
            instances.append(f"{words[1]} {words[2]}")
        elif words[0] == "pin" and words[3] != "-":
            pins.append(f"{words[1]}/{words[2]} {words[3]}")
    text = "".join(line + "\n" for line in sorted(instances) + sorted(pins))
    return hashlib.sha256(text.encode()).hexdigest()


def tcl_list(text: str) -> list[str]:
    """Split a Tcl list of plain words and braced words."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 1
            end = index + 1
            while depth:
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
            continue
        end = index
        word = []
        while end < len(text) and not text[end].isspace():
            if text[end] == "\\" and end + 1 < len(text):
                word.append(text[end + 1])
                end += 2
                continue
            word.append(text[end])
            end += 1
        words.append("".join(word))
        index = end
    return words
