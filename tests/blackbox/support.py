"""Running the tool and OpenROAD, and reading what they write, from the specification's formats."""

from __future__ import annotations

import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import threading
import time
from concurrent.futures import ThreadPoolExecutor
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases" / "small"
BASILISK = REPO / "bin" / "basilisk"
CHANGE_LIBRARY = REPO / "tcl" / "basilisk.tcl"
DUMP_TCL = Path(__file__).resolve().with_name("dump_netlist.tcl")
BUILD = REPO / "build" / "tests"

# Generous, because the machine is shared; a run that hits it fails
TIMEOUT = 900
STALE_SECONDS = 6 * 3600
WORKERS = 4

LIBERTY_NAMES = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "fakeram7_256x32.lib",
]


# Process runs

@dataclass
class Run:
    command: list[str]
    returncode: int
    stdout: str
    stderr: str

    def describe(self) -> str:
        return (f"command: {' '.join(self.command)}\nexit code: {self.returncode}\n"
                f"--- stdout (tail) ---\n{self.stdout[-4000:]}\n"
                f"--- stderr (tail) ---\n{self.stderr[-4000:]}")


def run(command, cwd=None) -> Run:
    command = [str(part) for part in command]
    try:
        done = subprocess.run(command, cwd=cwd, capture_output=True, text=True,
                              timeout=TIMEOUT, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        pytest.fail(f"timed out after {TIMEOUT} s: {' '.join(command)}")
    except OSError as error:
        pytest.fail(f"could not start {command[0]}: {error}")
    return Run(command, done.returncode, done.stdout, done.stderr)


def openroad_tcl(script_path: Path) -> Run:
    return run(["openroad", "-no_init", "-no_splash", "-exit", script_path])


def file_digest(path: Path) -> str:
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def tcl_word(text) -> str:
    text = str(text)
    if any(char in text for char in "{}\\"):
        raise ValueError(f"cannot brace {text!r} for Tcl")
    return "{" + text + "}"


# Kit cell kinds, by the ASAP7 names

def is_scan_cell(master: str) -> bool:
    return master.startswith(("SDFH", "SDFL"))


def is_latch(master: str) -> bool:
    return master.startswith(("DHL", "DLL"))


def is_buffer(master: str) -> bool:
    return master.startswith(("BUF", "HB"))


def is_inverter(master: str) -> bool:
    return master.startswith("INV")


def is_clock_gate(master: str) -> bool:
    return master.startswith("ICG")


def own_edge(master: str) -> str:
    if master.startswith(("SDFH", "DFFH")):
        return "rise"
    if master.startswith(("SDFL", "DFFL")):
        return "fall"
    raise ValueError(f"{master} is not a flop of the kit")


def latch_open_level(master: str) -> str:
    if master.startswith("DHL"):
        return "high"
    if master.startswith("DLL"):
        return "low"
    raise ValueError(f"{master} is not a latch of the kit")


def flip(edge: str) -> str:
    return {"rise": "fall", "fall": "rise", "high": "low", "low": "high"}[edge]


# Netlist dump of a database

@dataclass
class Instance:
    name: str
    master: str
    kind: str
    box: tuple[int, int, int, int]
    status: str
    orient: str
    dont_touch: bool

    @property
    def centre(self) -> tuple[float, float]:
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


@dataclass
class Netlist:
    design: str = ""
    dbu: int = 1000
    instances: dict[str, Instance] = field(default_factory=dict)
    pins: dict[tuple[str, str], tuple[str, str]] = field(default_factory=dict)
    ports: dict[str, tuple[str, str, float | None, float | None]] = field(default_factory=dict)
    nets: dict[str, str] = field(default_factory=dict)
    text: str = ""

    @classmethod
    def parse(cls, text: str) -> "Netlist":
        netlist = cls(text=text)
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            if kind == "design":
                netlist.design, netlist.dbu = fields[1], int(fields[2])
            elif kind == "inst":
                name, master, master_kind = fields[1:4]
                box = tuple(int(value) for value in fields[4:8])
                netlist.instances[name] = Instance(name, master, master_kind, box, fields[8],
                                                   fields[9], fields[10] == "1")
            elif kind == "pin":
                netlist.pins[(fields[1], fields[2])] = (fields[3], fields[4])
            elif kind == "port":
                x = float(fields[4]) if fields[4] else None
                y = float(fields[5]) if fields[5] else None
                netlist.ports[fields[1]] = (fields[2], fields[3], x, y)
            elif kind == "net":
                netlist.nets[fields[1]] = fields[2]
            else:
                raise AssertionError(f"netlist dump line {number} not understood: {line!r}")
        assert netlist.design, "netlist dump has no design line"
        netlist._index()
        return netlist

    def _index(self):
        self.net_pins: dict[str, list[tuple[str, str, str]]] = {}
        for (inst, pin), (direction, net) in self.pins.items():
            if net:
                self.net_pins.setdefault(net, []).append((inst, pin, direction))
        self.net_ports: dict[str, list[tuple[str, str]]] = {}
        for name, (direction, net, _x, _y) in self.ports.items():
            if net:
                self.net_ports.setdefault(net, []).append((name, direction))

    def master(self, inst: str) -> str:
        return self.instances[inst].master

    def net_of(self, inst: str, pin: str) -> str:
        key = (inst, pin)
        assert key in self.pins, f"{inst}/{pin} does not exist"
        return self.pins[key][1]

    def drivers(self, net: str) -> list[tuple]:
        found = [("pin", inst, pin) for inst, pin, direction in self.net_pins.get(net, [])
                 if direction == "OUTPUT"]
        found += [("port", name) for name, direction in self.net_ports.get(net, [])
                  if direction == "INPUT"]
        return found

    def load_pins(self, net: str) -> list[tuple[str, str]]:
        return [(inst, pin) for inst, pin, direction in self.net_pins.get(net, [])
                if direction == "INPUT"]

    def load_ports(self, net: str) -> list[str]:
        return [name for name, direction in self.net_ports.get(net, []) if direction == "OUTPUT"]

    def digest_lines(self) -> tuple[list[str], list[str]]:
        instances = sorted(f"{inst.name} {inst.master}" for inst in self.instances.values())
        pins = sorted(f"{inst}/{pin} {net}" for (inst, pin), (_dir, net) in self.pins.items() if net)
        return instances, pins

    def digest(self) -> str:
        """The netlist digest, with a newline after every line."""
        instances, pins = self.digest_lines()
        return hashlib.sha256("".join(line + "\n" for line in instances + pins).encode()).hexdigest()

    def digest_candidates(self) -> set[str]:
        """The netlist digest of the specification, read with and without a final newline."""
        instances, pins = self.digest_lines()
        lines = instances + pins
        return {hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest(),
                hashlib.sha256("\n".join(lines).encode()).hexdigest()}

    def connections(self) -> dict[tuple[str, str], str]:
        return {key: net for key, (_dir, net) in self.pins.items()}

    def scan_cells(self) -> list[str]:
        return sorted(name for name, inst in self.instances.items() if is_scan_cell(inst.master))

    # Clock network

    def clock_root(self, inst: str, pin: str = "CLK") -> tuple[str, int, str]:
        """Walks back from a clock pin to its port: (port, inverters on the way, net at the pin)."""
        pin_net = self.net_of(inst, pin)
        assert pin_net, f"{inst}/{pin} is not connected"
        net = pin_net
        inversions = 0
        for _ in range(100):
            drivers = self.drivers(net)
            assert len(drivers) == 1, f"clock net {net} has drivers {drivers}"
            driver = drivers[0]
            if driver[0] == "port":
                return driver[1], inversions, pin_net
            _kind, cell, out_pin = driver
            master = self.master(cell)
            if is_inverter(master):
                inversions += 1
                net = self.net_of(cell, "A")
            elif is_buffer(master):
                net = self.net_of(cell, "A")
            elif is_clock_gate(master) and out_pin == "GCLK":
                net = self.net_of(cell, "CLK")
            else:
                raise AssertionError(f"clock of {inst}/{pin} passes through {cell} ({master})")
        raise AssertionError(f"clock of {inst}/{pin} loops")

    def net_phase(self, net: str) -> tuple[str, int]:
        """(clock port, inverters between it and the net)."""
        inversions = 0
        for _ in range(100):
            drivers = self.drivers(net)
            assert len(drivers) == 1, f"clock net {net} has drivers {drivers}"
            driver = drivers[0]
            if driver[0] == "port":
                return driver[1], inversions
            _kind, cell, out_pin = driver
            master = self.master(cell)
            if is_inverter(master):
                inversions += 1
                net = self.net_of(cell, "A")
            elif is_buffer(master):
                net = self.net_of(cell, "A")
            elif is_clock_gate(master) and out_pin == "GCLK":
                net = self.net_of(cell, "CLK")
            else:
                raise AssertionError(f"clock net passes through {cell} ({master})")
        raise AssertionError("clock net loops")

    def edge_class(self, inst: str) -> tuple[str, str]:
        """(clock port, effective edge) of a flop."""
        port, inversions, _net = self.clock_root(inst)
        edge = own_edge(self.master(inst))
        return port, flip(edge) if inversions % 2 else edge


def parse_dump(path: Path) -> Netlist:
    assert Path(path).exists(), f"no netlist dump at {path}"
    return Netlist.parse(Path(path).read_text())


# Structural chain walk

@dataclass
class Hop:
    kind: str            # "cell" or "lockup"
    instance: str
    inverted: bool       # complement of the scan-in bit at this element's input


@dataclass
class TracedChain:
    scan_in: str
    hops: list[Hop]
    scan_out: str
    scan_out_inverted: bool
    through: list[str]   # buffers and inverters passed on the way


def _scan_targets(netlist: Netlist, net: str, scan_outs: set[str], depth=0):
    """Scan loads reachable from a net through buffers and inverters."""
    assert depth < 50, f"buffer tree behind {net} is too deep"
    targets = []
    for inst, pin in netlist.load_pins(net):
        master = netlist.master(inst)
        if is_scan_cell(master) and pin == "SI":
            targets.append(("cell", inst, 0, []))
        elif is_latch(master) and pin == "D":
            targets.append(("lockup", inst, 0, []))
        elif (is_buffer(master) or is_inverter(master)) and pin == "A":
            inverts = 1 if is_inverter(master) else 0
            for kind, name, parity, path in _scan_targets(netlist, netlist.net_of(inst, "Y"),
                                                          scan_outs, depth + 1):
                targets.append((kind, name, parity ^ inverts, [inst] + path))
    for port in netlist.load_ports(net):
        if port in scan_outs:
            targets.append(("port", port, 0, []))
    return targets


def trace_chain(netlist: Netlist, scan_in: str, scan_outs: set[str]) -> TracedChain:
    assert scan_in in netlist.ports, f"no port {scan_in}"
    net = netlist.ports[scan_in][1]
    assert net, f"port {scan_in} has no net"
    parity = 0
    hops: list[Hop] = []
    through: list[str] = []
    seen = set()
    for _ in range(100000):
        targets = _scan_targets(netlist, net, scan_outs)
        assert len(targets) == 1, (
            f"from {scan_in}, after {[hop.instance for hop in hops]}, net {net} reaches "
            f"{len(targets)} scan loads: {[(kind, name) for kind, name, _p, _path in targets]}")
        kind, name, delta, path = targets[0]
        through += path
        parity ^= delta
        if kind == "port":
            return TracedChain(scan_in, hops, name, bool(parity), through)
        assert name not in seen, f"chain from {scan_in} loops at {name}"
        seen.add(name)
        hops.append(Hop(kind, name, bool(parity)))
        if kind == "cell":
            parity ^= 1
            net = netlist.net_of(name, "QN")
        else:
            net = netlist.net_of(name, "Q")
        assert net, f"output of {name} is not connected"
    raise AssertionError(f"chain from {scan_in} does not end")


# Zero-delay shift model
#
# Times are in shift periods, with the clocks rising at whole numbers and
# falling at halves. Flops sample the value held just before their edge, and
# a latch closing on an edge keeps the value from just before it. A bit moved
# into the next flop in the next cycle (cycles start at rising edges) costs
# one shift cycle; the first flop costs one for the scan-in port.

def _first_after(time: float, offset: float) -> float:
    candidate = int(time) + offset
    while candidate <= time:
        candidate += 1
    return candidate


def _latch_passes(time: float, open_at: float) -> float:
    phase = time - int(time)
    if open_at <= phase < open_at + 0.5:
        return time
    return _first_after(time, open_at)


def shift_cycles(netlist: Netlist, chain: TracedChain) -> int:
    cycles = 1
    launched = None
    available = None
    for hop in chain.hops:
        master = netlist.master(hop.instance)
        if hop.kind == "lockup":
            _port, inversions = netlist.net_phase(netlist.net_of(hop.instance, "CLK"))
            level = latch_open_level(master)
            if inversions % 2:
                level = flip(level)
            open_at = 0.0 if level == "high" else 0.5
            if available is not None:
                available = _latch_passes(available, open_at)
            continue
        _port, edge = netlist.edge_class(hop.instance)
        offset = 0.0 if edge == "rise" else 0.5
        if launched is None:
            captured = offset
        else:
            captured = _first_after(available, offset)
            cycles += int(captured) - int(launched)
        launched = captured
        available = captured
    return cycles


# Lockup latch rule

def required_latch(launch_edge: str, receive_edge: str, net_inverted: bool) -> str:
    """Master family of the lockup between two classes, from the latch table."""
    assert not (launch_edge == "rise" and receive_edge == "fall"), "rise to fall has no latch"
    source_level = "high" if (launch_edge, receive_edge) == ("fall", "fall") else "low"
    level = flip(source_level) if net_inverted else source_level
    return "DHL" if level == "high" else "DLL"


# SCANDEF

@dataclass
class ScandefChain:
    name: str
    partition: str | None = None
    maxbits: int | None = None
    start: str | None = None
    stop: str | None = None
    elements: list[tuple[str, str, str, int | None]] = field(default_factory=list)


@dataclass
class Scandef:
    header: dict[str, str]
    declared: int
    chains: list[ScandefChain]


def _def_tokens(text: str) -> list[str]:
    tokens = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        tokens += line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    return tokens


def parse_scandef(text: str) -> Scandef:
    tokens = _def_tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        assert position < len(tokens), f"SCANDEF ends early, expected {expected}"
        token = tokens[position]
        position += 1
        if expected is not None:
            assert token == expected, f"SCANDEF: expected {expected!r}, found {token!r} (token {position})"
        return token

    header = {}
    while position < len(tokens) and tokens[position] != "SCANCHAINS":
        keyword = take()
        assert keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"), (
            f"SCANDEF: unexpected {keyword!r} before SCANCHAINS")
        header[keyword] = take().strip('"')
        take(";")
    take("SCANCHAINS")
    declared = int(take())
    take(";")
    chains = []
    while tokens[position] == "-":
        take("-")
        chain = ScandefChain(take())
        while True:
            token = take()
            if token == ";":
                break
            assert token == "+", f"SCANDEF chain {chain.name}: expected '+', found {token!r}"
            keyword = take()
            if keyword == "PARTITION":
                chain.partition = take()
                if tokens[position] == "MAXBITS":
                    take("MAXBITS")
                    chain.maxbits = int(take())
            elif keyword == "START":
                take("PIN")
                chain.start = take()
            elif keyword == "STOP":
                take("PIN")
                chain.stop = take()
            elif keyword == "ORDERED":
                while tokens[position] not in ("+", ";"):
                    instance = take()
                    take("(")
                    take("IN")
                    pin_in = take()
                    take(")")
                    take("(")
                    take("OUT")
                    pin_out = take()
                    take(")")
                    bits = None
                    if tokens[position] == "(":
                        take("(")
                        take("BITS")
                        bits = int(take())
                        take(")")
                    chain.elements.append((instance, pin_in, pin_out, bits))
            else:
                raise AssertionError(f"SCANDEF chain {chain.name}: unexpected + {keyword}")
        chains.append(chain)
    take("END")
    take("SCANCHAINS")
    take("END")
    take("DESIGN")
    assert position == len(tokens), f"SCANDEF: text after END DESIGN: {tokens[position:]}"
    return Scandef(header, declared, chains)


# Change list

CHANGE_VERBS = {"begin", "add_net", "remove_net", "add_inst", "remove_inst", "connect",
                "disconnect", "swap_master", "place_inst", "commit"}


def change_lines(text: str) -> list[str]:
    return [line.strip() for line in text.splitlines()
            if line.strip() and not line.strip().startswith("#")]


def begin_options(text: str) -> dict[str, str]:
    first = change_lines(text)[0]
    words = first.split()
    assert words[0] == "basilisk::begin", f"change list starts with {first!r}"
    options = {}
    for index in range(1, len(words) - 1, 2):
        options[words[index]] = words[index + 1].strip("{}")
    return options


# Plans

def load_plan(path: Path) -> dict:
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def port_names(pattern: str, count: int) -> list[str]:
    return [pattern.replace("{index}", str(index)) for index in range(count)]


# Error runs

def error_lines(text: str) -> list[str]:
    """Lines other than OpenROAD's own tagged messages."""
    return [line for line in text.splitlines()
            if line.strip() and not re.match(r"\[(INFO|WARNING)\s", line.strip())]


def assert_bad_input(result, *names):
    """Exit code 2, one message naming every object, no output folder."""
    run_ = result.run
    assert run_.returncode == 2, f"expected exit code 2 (bad input)\n{run_.describe()}"
    assert "Traceback" not in run_.stderr, f"bad input gave a traceback\n{run_.describe()}"
    lines = error_lines(run_.stderr)
    assert len(lines) == 1, f"expected one message on standard error, found {len(lines)}\n{run_.describe()}"
    message = lines[0]
    missing = [name for name in names if name not in message]
    assert not missing, f"message does not name {missing}: {message!r}"
    assert not result.out.exists(), f"{result.out} exists after a bad-input exit"
    return message


# Workspace

@dataclass
class StitchResult:
    case: str
    plan: Path
    sdc: Path
    database: Path
    out: Path
    run: Run
    inputs_before: dict[str, str]
    inputs_after: dict[str, str]

    def require_success(self):
        assert self.run.returncode == 0, f"stitch failed\n{self.run.describe()}"
        for name in ("changes.tcl", "chains.scandef", "chains.json", "chains.txt", "plan.json"):
            assert (self.out / name).is_file(), f"stitch wrote no {name}\n{self.run.describe()}"
        return self

    @property
    def report(self) -> dict:
        self.require_success()
        return json.loads((self.out / "chains.json").read_text())

    @property
    def scandef(self) -> Scandef:
        self.require_success()
        return parse_scandef((self.out / "chains.scandef").read_text())

    @property
    def changes(self) -> str:
        self.require_success()
        return (self.out / "changes.tcl").read_text()


@dataclass
class ReplayResult:
    status: int
    message: str
    before: Netlist
    after: Netlist
    database: Path | None
    run: Run


class Workspace:
    def __init__(self, root: Path):
        self.root = root
        self.liberty = self._liberty()
        self._databases: dict[str, Path] = {}
        self._dumps: dict[Path, Netlist] = {}
        self._stitches: dict[tuple, StitchResult] = {}
        self._replays: dict[tuple, ReplayResult] = {}
        self._serial = 0
        self._lock = threading.Lock()

    @classmethod
    def create(cls) -> "Workspace":
        if shutil.which("openroad") is None:
            pytest.fail("openroad is not on PATH")
        if "FLOW_HOME" not in os.environ:
            pytest.fail("FLOW_HOME is not set, so the ASAP7 kit cannot be found")
        BUILD.mkdir(parents=True, exist_ok=True)
        # other sessions may still be running, so only stale folders go
        for folder in BUILD.glob("blackbox-*"):
            if time.time() - folder.stat().st_mtime > STALE_SECONDS:
                shutil.rmtree(folder, ignore_errors=True)
        root = BUILD / f"blackbox-{time.strftime('%Y%m%d-%H%M%S')}-{os.getpid()}"
        root.mkdir()
        return cls(root)

    def folder(self, name: str) -> Path:
        with self._lock:
            self._serial += 1
            serial = self._serial
        path = self.root / f"{serial:03d}-{name}"
        path.mkdir()
        return path

    def prefetch(self, cases: list[str], stitches: list[tuple], replays: list[tuple[str, str]]):
        """Builds databases and runs stitches side by side; the tests then read the results."""
        def quietly(function, *args):
            # a failure here is met again, and reported, by the test that needs the result
            try:
                function(*args)
            except (Exception, pytest.fail.Exception):
                pass

        with ThreadPoolExecutor(WORKERS) as pool:
            list(pool.map(lambda case: quietly(self.database, case), cases))
            list(pool.map(lambda key: quietly(self.stitch, *key), stitches))
            list(pool.map(lambda key: quietly(self.stitched_database, *key), replays))

    def _liberty(self) -> list[Path]:
        """The TT Liberty of the kit, unpacked once into a cache shared by sessions."""
        kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
        target = BUILD / "liberty-tt"
        target.mkdir(parents=True, exist_ok=True)
        files = []
        for name in LIBERTY_NAMES:
            source = kit / name
            if not source.exists():
                pytest.fail(f"the kit has no {source}")
            destination = target / name.removesuffix(".gz")
            if not destination.exists():
                partial = target / f".{destination.name}.{os.getpid()}"
                if name.endswith(".gz"):
                    with gzip.open(source, "rb") as packed:
                        partial.write_bytes(packed.read())
                else:
                    shutil.copyfile(source, partial)
                partial.replace(destination)
            files.append(destination)
        return files

    def liberty_args(self) -> list[str]:
        args = []
        for path in self.liberty:
            args += ["--liberty", str(path)]
        return args

    # Databases

    def database(self, case: str) -> Path:
        if case in self._databases:
            return self._databases[case]
        case_dir = CASES / case
        folder = self.folder(f"db-{case}")
        database = folder / f"{case}.odb"
        script = folder / "build.tcl"
        script.write_text(
            f"set case_dir {tcl_word(case_dir)}\n"
            f"set top {case}\n"
            f"set out_db {tcl_word(database)}\n"
            f"set liberty_files [list {' '.join(tcl_word(path) for path in self.liberty)}]\n"
            f"source {tcl_word(CASES / 'build_db.tcl')}\n")
        result = openroad_tcl(script)
        (folder / "build.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not database.exists():
            pytest.fail(f"building the database of case {case} failed\n{result.describe()}")
        self._databases[case] = database
        return database

    def dump(self, database: Path) -> Netlist:
        database = Path(database)
        if database in self._dumps:
            return self._dumps[database]
        folder = self.folder("dump")
        script = folder / "dump.tcl"
        target = folder / "netlist.dump"
        script.write_text(f"source {tcl_word(DUMP_TCL)}\nread_db {tcl_word(database)}\n"
                          f"dump_netlist {tcl_word(target)}\n")
        result = openroad_tcl(script)
        if result.returncode != 0 or not target.exists():
            pytest.fail(f"dumping {database} failed\n{result.describe()}")
        netlist = parse_dump(target)
        self._dumps[database] = netlist
        return netlist

    # Commands

    def stitch(self, case: str, plan: str = "plan.toml", sdc: str = "shift.sdc",
               dry_run: bool = False, extra: tuple = ()) -> StitchResult:
        key = (case, plan, sdc, dry_run, extra)
        if key in self._stitches:
            return self._stitches[key]
        database = self.database(case)
        folder = self.folder(f"stitch-{case}-{Path(plan).stem}")
        plan_path = CASES / case / plan
        sdc_path = CASES / case / sdc
        out = folder / "out"
        inputs = [database, plan_path, sdc_path, *self.liberty]
        before = {str(path): file_digest(path) for path in inputs}
        command = [BASILISK, "stitch", "--db", database, "--plan", plan_path,
                   *self.liberty_args(), "--sdc", sdc_path, "--out", out, *extra]
        if dry_run:
            command.append("--dry-run")
        result = run(command, cwd=folder)
        (folder / "stitch.log").write_text(result.describe())
        after = {str(path): file_digest(path) for path in inputs}
        stitched = StitchResult(case, plan_path, sdc_path, database, out, result, before, after)
        self._stitches[key] = stitched
        return stitched

    def replay(self, database: Path, changes: Path, dry_run: bool = False,
               write: bool = True, name: str = "replay") -> ReplayResult:
        key = (Path(database), Path(changes), dry_run, write)
        if key in self._replays:
            return self._replays[key]
        folder = self.folder(name)
        before = folder / "before.dump"
        after = folder / "after.dump"
        out_db = folder / "replayed.odb"
        replay_call = f"basilisk::replay {tcl_word(changes)}" + (" -dry_run" if dry_run else "")
        script = folder / "replay.tcl"
        script.write_text(f"""source {tcl_word(DUMP_TCL)}
read_db {tcl_word(database)}
dump_netlist {tcl_word(before)}
if {{[catch {{source {tcl_word(CHANGE_LIBRARY)}}} message]}} {{
  puts "BLACKBOX-LIBRARY-FAILED $message"
  exit 1
}}
if {{[info commands basilisk::replay] == ""}} {{
  puts "BLACKBOX-LIBRARY-FAILED no basilisk::replay command"
  exit 1
}}
set status [catch {{{replay_call}}} message]
puts "BLACKBOX-REPLAY-STATUS $status"
puts "BLACKBOX-REPLAY-MESSAGE-BEGIN"
puts $message
puts "BLACKBOX-REPLAY-MESSAGE-END"
dump_netlist {tcl_word(after)}
if {{!$status && {int(write)}}} {{
  write_db {tcl_word(out_db)}
}}
exit 0
""")
        result = openroad_tcl(script)
        (folder / "replay.log").write_text(result.describe())
        if "BLACKBOX-LIBRARY-FAILED" in result.stdout:
            pytest.fail(f"the change-list library did not load\n{result.describe()}")
        match = re.search(r"BLACKBOX-REPLAY-STATUS (\d+)", result.stdout)
        if result.returncode != 0 or match is None or not after.exists():
            pytest.fail(f"the replay session did not finish\n{result.describe()}")
        message = result.stdout.split("BLACKBOX-REPLAY-MESSAGE-BEGIN", 1)[1]
        message = message.split("BLACKBOX-REPLAY-MESSAGE-END", 1)[0].strip()
        status = int(match.group(1))
        replayed = ReplayResult(status, message, parse_dump(before), parse_dump(after),
                                out_db if status == 0 and write else None, result)
        self._replays[key] = replayed
        return replayed

    def stitched_database(self, case: str, plan: str = "plan.toml") -> tuple[StitchResult, ReplayResult]:
        stitched = self.stitch(case, plan).require_success()
        replayed = self.replay(stitched.database, stitched.out / "changes.tcl",
                               name=f"replay-{case}-{Path(plan).stem}")
        assert replayed.status == 0, f"replay of the change list failed: {replayed.message}\n" \
                                     f"{replayed.run.describe()}"
        assert replayed.database is not None and replayed.database.exists()
        return stitched, replayed

    def trace(self, database: Path, scandef: Path, chains: Path, plan: Path,
              name: str = "trace") -> tuple[Run, Path]:
        folder = self.folder(name)
        out = folder / "trace.txt"
        command = [BASILISK, "trace", "--db", database, *self.liberty_args(),
                   "--scandef", scandef, "--chains", chains, "--plan", plan, "--out", out]
        result = run(command, cwd=folder)
        (folder / "trace.log").write_text(result.describe())
        return result, out

    def edit_database(self, database: Path, tcl_body: str, name: str = "edit") -> Path:
        folder = self.folder(name)
        out_db = folder / "edited.odb"
        script = folder / "edit.tcl"
        script.write_text(f"read_db {tcl_word(database)}\nset block [ord::get_db_block]\n"
                          f"{tcl_body}\nwrite_db {tcl_word(out_db)}\n")
        result = openroad_tcl(script)
        if result.returncode != 0 or not out_db.exists():
            pytest.fail(f"editing {database} failed\n{result.describe()}")
        return out_db
