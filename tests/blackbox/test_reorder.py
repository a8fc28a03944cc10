"""basilisk reorder on a clock-built small case, against the specification."""

from __future__ import annotations

import json
import os
import re
import shutil
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

import pytest

from checks import cells_of, check_report, check_scandef, check_text_report, class_of
from reorder_reference import write_hand_reorder
from support import (BASILISK, BUILD, CASES, STALE_SECONDS, WORKERS, Netlist, Run, StitchResult,
                     Workspace, assert_bad_input, begin_options, change_lines, file_digest,
                     load_plan, openroad_tcl, port_names, required_latch, run, shift_cycles,
                     tcl_word, trace_chain)

CASE = "reorder_skew"
CASE_DIR = CASES / CASE
PLAN = CASE_DIR / "plan.toml"
SHIFT_SDC = CASE_DIR / "shift.sdc"
FUNC_SDC = CASE_DIR / "func.sdc"
RC_SCRIPT = CASE_DIR / "rc.tcl"

# The odd cells of the clk_a run go behind four buffers once the tree is
# built, which makes them about 50 ps late at the fast corner. Every hop from
# an even cell into an odd one is then short of hold, and every hop the other
# way has slack to spare.
LATE_CELLS = ["r1_reg", "r3_reg", "r5_reg", "r7_reg", "r9_reg"]
DELAY_MASTER = "BUFx2_ASAP7_75t_R"
DELAY_STAGES = 4

# Buffers on the hop from r1 into r2, which the reordered chain no longer needs
BUFFERED_CELL = "r2_reg"
SCAN_BUFFERS = ["hold_0", "hold_1"]

# The repair's hold margin, the default of --margin
MARGIN_PS = 20.0

NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CORNER_LIBERTY = ["asap7sc7p5t_AO_RVT_{}_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_{}_nldm_220122.lib.gz",
                  "asap7sc7p5t_OA_RVT_{}_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_RVT_{}_nldm_211120.lib.gz",
                  "asap7sc7p5t_SEQ_RVT_{}_nldm_220123.lib"]
CORNERS = {"slow": "SS", "fast": "FF"}

OUTPUTS = ("changes.tcl", "chains.scandef", "chains.json", "chains.txt", "plan.json")


def corner_liberty(corner: str) -> list[Path]:
    files = [NLDM / name.format(CORNERS[corner]) for name in CORNER_LIBERTY]
    missing = [str(path) for path in files if not path.exists()]
    assert not missing, f"the kit has no {missing}"
    return files


# Runs of the command

@dataclass
class ReorderResult:
    database: Path
    out: Path
    run: Run
    inputs_before: dict[str, str]
    inputs_after: dict[str, str]

    def require_success(self):
        assert self.run.returncode == 0, f"reorder failed\n{self.run.describe()}"
        for name in OUTPUTS:
            assert (self.out / name).is_file(), f"reorder wrote no {name}\n{self.run.describe()}"
        return self

    @property
    def report(self) -> dict:
        self.require_success()
        return json.loads((self.out / "chains.json").read_text())

    @property
    def changes(self) -> str:
        self.require_success()
        return (self.out / "changes.tcl").read_text()


class AsStitch(StitchResult):
    """Reorder outputs seen through the stitch checks, which expect stage stitch."""

    @property
    def report(self) -> dict:
        report = json.loads((self.out / "chains.json").read_text())
        assert report.get("stage") == "reorder", f"chain report stage is {report.get('stage')!r}"
        return dict(report, stage="stitch")


def as_stitch(result: ReorderResult, plan: Path = PLAN) -> AsStitch:
    result.require_success()
    return AsStitch(CASE, plan, SHIFT_SDC, result.database, result.out, result.run, {}, {})


class Bench:
    """The clock-built databases of the case and every reorder the tests read."""

    def __init__(self, work: Workspace):
        self.work = work
        self._reorders: dict[tuple, ReorderResult] = {}
        self._slacks: dict[tuple, dict[str, float]] = {}
        self._points: dict[Path, dict] = {}
        self.stitched, self.replayed = work.stitched_database(CASE)
        self.chain_plan = self.stitched.out / "plan.json"
        self.clocked = self.build_tree(self.replayed.database)
        self.skewed = self.late_clock(self.clocked)
        self.buffered = self.scan_buffer(self.skewed)

    def build_tree(self, database: Path) -> Path:
        folder = self.work.folder("tree")
        out_db = folder / "clocked.odb"
        script = folder / "tree.tcl"
        script.write_text(f"set in_db {tcl_word(database)}\nset out_db {tcl_word(out_db)}\n"
                          f"set sdc {tcl_word(SHIFT_SDC)}\n"
                          f"set liberty_files [list {' '.join(map(tcl_word, corner_liberty('fast')))}]\n"
                          f"source {tcl_word(CASES / 'build_tree.tcl')}\n")
        result = openroad_tcl(script)
        (folder / "tree.log").write_text(result.describe())
        if result.returncode != 0 or not out_db.exists():
            pytest.fail(f"building the clock tree failed\n{result.describe()}")
        return out_db

    def late_clock(self, database: Path) -> Path:
        names = " ".join(LATE_CELLS)
        return self.work.edit_database(database, f"""
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster {DELAY_MASTER}]
set net [[[$block findInst {LATE_CELLS[0]}] findITerm CLK] getNet]
for {{set stage 0}} {{$stage < {DELAY_STAGES}}} {{incr stage}} {{
  set inst [odb::dbInst_create $block $master late_clock_$stage]
  $inst setLocation [expr {{round(18.0 * $dbu)}}] [expr {{round((10.0 + 0.54 * $stage) * $dbu)}}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_${{stage}}_y]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}}
foreach name {{{names}}} {{
  set iterm [[$block findInst $name] findITerm CLK]
  $iterm disconnect
  $iterm connect $net
}}
""", name="late-clock")

    def scan_buffer(self, database: Path) -> Path:
        """Two buffers in series on the hop into r2, as hold repair before the tree leaves them."""
        return self.work.edit_database(database, f"""
set dbu [$block getDbUnitsPerMicron]
set pin [[$block findInst {BUFFERED_CELL}] findITerm SI]
set net [$pin getNet]
$pin disconnect
set x 21.0
foreach name {{{' '.join(SCAN_BUFFERS)}}} {{
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  $inst setLocation [expr {{round($x * $dbu)}}] [expr {{round(14.04 * $dbu)}}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block ${{name}}_y]
  [$inst findITerm Y] connect $net
  set x [expr {{$x + 0.54}}]
}}
$pin connect $net
""", name="scan-buffer")

    def arguments(self, database: Path, sdc: Path = SHIFT_SDC, sdc_func: Path = FUNC_SDC,
                  plan: Path = PLAN, chains: Path | None = None) -> dict[str, list]:
        """Options of a full call, by option, so that a test can drop or change one."""
        options = {
            "--db": [database],
            "--plan": [plan],
            "--chains": [chains or self.chain_plan],
            "--liberty-slow": corner_liberty("slow"),
            "--liberty-fast": corner_liberty("fast"),
            "--sdc": [sdc],
            "--sdc-func": [sdc_func],
            "--rc-script": [RC_SCRIPT],
        }
        return options

    def reorder(self, name: str, options: dict[str, list], out: bool = True,
                dry_run: bool = False) -> ReorderResult:
        key = (name, json.dumps({key: [str(value) for value in values] for key, values in options.items()},
                                sort_keys=True), out, dry_run)
        if key in self._reorders:
            return self._reorders[key]
        folder = self.work.folder(f"reorder-{name}")
        out_dir = folder / "out"
        command = [BASILISK, "reorder"]
        inputs = []
        for option, values in options.items():
            for value in values:
                command += [option, value]
                if isinstance(value, Path) and value.is_file():
                    inputs.append(value)
        if out:
            command += ["--out", out_dir]
        if dry_run:
            command.append("--dry-run")
        before = {str(path): file_digest(path) for path in inputs}
        result = run(command, cwd=folder)
        (folder / "reorder.log").write_text(result.describe())
        after = {str(path): file_digest(path) for path in inputs}
        database = Path(options["--db"][0]) if options.get("--db") else None
        reordered = ReorderResult(database, out_dir, result, before, after)
        self._reorders[key] = reordered
        return reordered

    def standard(self, name: str, **changes) -> ReorderResult:
        databases = {"skewed": self.skewed, "clocked": self.clocked, "buffered": self.buffered}
        database = databases[changes.pop("database", "skewed")]
        return self.reorder(name, self.arguments(database, **changes))

    # Timer

    def hold_slacks(self, database: Path, corner: str) -> dict[str, float]:
        """Hold slack at every scan cell's SI pin, timed as the flow would before repair."""
        key = (Path(database), corner)
        if key in self._slacks:
            return self._slacks[key]
        folder = self.work.folder(f"slack-{corner}")
        script = folder / "slack.tcl"
        reads = "".join(f"read_liberty {tcl_word(path)}\n" for path in corner_liberty(corner))
        script.write_text(f"""{reads}read_db {tcl_word(database)}
read_sdc {tcl_word(SHIFT_SDC)}
set_propagated_clock [all_clocks]
source {tcl_word(RC_SCRIPT)}
estimate_parasitics -placement
foreach pin [get_pins -hierarchical */SI] {{
  puts "SI-SLACK [get_full_name $pin] [get_property $pin slack_min]"
}}
""")
        result = openroad_tcl(script)
        (folder / "slack.log").write_text(result.describe())
        slacks = {}
        for line in result.stdout.splitlines():
            if line.startswith("SI-SLACK "):
                _tag, pin, value = line.split()
                slacks[pin.rsplit("/", 1)[0]] = float(value)
        if result.returncode != 0 or not slacks:
            pytest.fail(f"timing {database} at the {corner} corner failed\n{result.describe()}")
        self._slacks[key] = slacks
        return slacks

    def short_hops(self, database: Path, report: dict) -> list[str]:
        """Receiving cells of hops between chain elements whose hold slack is below the margin."""
        slow = self.hold_slacks(database, "slow")
        fast = self.hold_slacks(database, "fast")
        short = []
        for chain in report["chains"]:
            for element in chain["elements"][1:]:
                if element["kind"] != "cell":
                    continue
                name = element["instance"]
                assert name in slow and name in fast, f"the timer gave no hold slack at {name}/SI"
                if min(slow[name], fast[name]) < MARGIN_PS:
                    short.append(name)
        return short

    def pin_points(self, database: Path) -> dict[tuple[str, str], tuple[int, int]]:
        if Path(database) in self._points:
            return self._points[Path(database)]
        folder = self.work.folder("pins")
        script = folder / "pins.tcl"
        script.write_text(f"""read_db {tcl_word(database)}
foreach inst [[ord::get_db_block] getInsts] {{
  foreach iterm [$inst getITerms] {{
    set name [[$iterm getMTerm] getName]
    if {{$name in {{SI QN D Q}}}} {{
      lassign [$iterm getAvgXY] found x y
      if {{$found}} {{
        puts "PIN-POINT [$inst getName] $name $x $y"
      }}
    }}
  }}
}}
""")
        result = openroad_tcl(script)
        points = {}
        for line in result.stdout.splitlines():
            if line.startswith("PIN-POINT "):
                _tag, inst, pin, x, y = line.split()
                points[(inst, pin)] = (int(x), int(y))
        if result.returncode != 0 or not points:
            pytest.fail(f"reading pin locations of {database} failed\n{result.describe()}")
        self._points[Path(database)] = points
        return points

    def prefetch(self):
        """Starts the slower reorders side by side; each test checks its own."""
        def quietly(function, *args, **kwargs):
            try:
                function(*args, **kwargs)
            except (Exception, pytest.fail.Exception):
                pass

        jobs = [
            lambda: self.standard("skewed"),
            lambda: self.standard("clocked", database="clocked"),
            lambda: self.standard("critical", sdc_func=CASE_DIR / "func_critical.sdc"),
            lambda: self.reorder("dry-run", self.arguments(self.skewed), dry_run=True),
            lambda: self.standard("loaded", database="clocked", sdc=CASE_DIR / "shift_loaded.sdc"),
            lambda: self.standard("buffered", database="buffered"),
            lambda: self.reorder("weightless", self.arguments(self.skewed) | {"--weight": ["0"]}),
            lambda: self.hold_slacks(self.skewed, "slow"),
            lambda: self.hold_slacks(self.skewed, "fast"),
            lambda: self.hold_slacks(self.clocked, "slow"),
            lambda: self.hold_slacks(self.clocked, "fast"),
        ]
        with ThreadPoolExecutor(WORKERS) as pool:
            list(pool.map(quietly, jobs))


def workspace() -> Workspace:
    # BASILISK_TEST_BUILD moves the scratch folder off the shared build tree
    base = Path(os.environ.get("BASILISK_TEST_BUILD", BUILD))
    base.mkdir(parents=True, exist_ok=True)
    for folder in base.glob("reorder-*"):
        if time.time() - folder.stat().st_mtime > STALE_SECONDS:
            shutil.rmtree(folder, ignore_errors=True)
    root = base / f"reorder-{time.strftime('%Y%m%d-%H%M%S')}-{os.getpid()}"
    root.mkdir()
    return Workspace(root)


@pytest.fixture(scope="module")
def bench() -> Bench:
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set, so the ASAP7 kit cannot be found")
    built = Bench(workspace())
    built.prefetch()
    return built


# Shared checks

def chain_by_name(report: dict) -> dict[str, dict]:
    return {chain["name"]: chain for chain in report["chains"]}


def element_names(chain: dict) -> list[str]:
    return [element["instance"] for element in chain["elements"]]


def class_runs(chain: dict) -> list[tuple[int, int]]:
    """Index ranges (first, last) into the elements of each class run; a lockup ends a run."""
    bounds = []
    previous = None
    for index, element in enumerate(chain["elements"]):
        if element["kind"] != "cell":
            previous = None
            continue
        if previous is not None and class_of(previous) == class_of(element):
            bounds[-1][1] = index
        else:
            bounds.append([index, index])
        previous = element
    return [tuple(bound) for bound in bounds]


def skewed_chain(report: dict) -> dict:
    found = [chain for chain in report["chains"] if "clk_a:rise" in chain["classes"]]
    assert len(found) == 1, f"expected one chain holding clk_a:rise, found {len(found)}"
    return found[0]


def flat_chain(report: dict) -> dict:
    found = [chain for chain in report["chains"] if chain["classes"] == ["clk_c:rise"]]
    assert len(found) == 1, f"expected one chain of clk_c:rise alone, found {len(found)}"
    return found[0]


def lines_naming(changes: str, instances: set[str]) -> list[str]:
    named = []
    for line in change_lines(changes):
        match = re.search(r"-inst\s+\{?([^\s}]+)", line)
        if match and match.group(1) in instances:
            named.append(line)
    return named


def replay_reorder(bench: Bench, result: ReorderResult, name: str):
    result.require_success()
    replayed = bench.work.replay(result.database, result.out / "changes.tcl", name=name)
    assert replayed.status == 0, f"replay of the reorder's change list failed: {replayed.message}\n" \
                                 f"{replayed.run.describe()}"
    return replayed


def check_kept_structure(stitched: dict, reordered: dict):
    """Cells stay in their chain; ports, length, class runs, lockups and run ends stay put."""
    before, after = chain_by_name(stitched), chain_by_name(reordered)
    assert sorted(after) == sorted(before), f"chains {sorted(after)}, stitched {sorted(before)}"
    for name, old in before.items():
        new = after[name]
        for key in ("scan_in", "scan_out", "length", "classes", "scan_out_inverted"):
            assert new[key] == old[key], f"{name}: {key} is {new[key]!r}, stitched {old[key]!r}"
        assert len(new["elements"]) == len(old["elements"]), f"{name}: element count changed"
        assert sorted(element_names(new)) == sorted(element_names(old)), \
            f"{name}: cells moved between chains: {sorted(set(element_names(new)) ^ set(element_names(old)))}"
        for index, element in enumerate(old["elements"]):
            if element["kind"] == "lockup":
                moved = new["elements"][index]
                assert (moved["kind"], moved["instance"], moved["master"]) == \
                    ("lockup", element["instance"], element["master"]), \
                    f"{name}: lockup {element['instance']} ({element['master']}) at element {index} " \
                    f"became {moved['instance']} ({moved['master']})"
        assert class_runs(new) == class_runs(old), f"{name}: class runs moved"
        for first, last in class_runs(old):
            for index in (first, last):
                assert new["elements"][index]["instance"] == old["elements"][index]["instance"], (
                    f"{name}: {old['elements'][index]['instance']} ends a class run and was moved; "
                    f"element {index} is now {new['elements'][index]['instance']}")


def check_reorder_replayed(result: ReorderResult, replayed):
    """The replayed database holds exactly the reported chains, and only SI pins moved."""
    report = result.report
    plan = load_plan(PLAN)
    settings = plan["chains"]
    before, after = replayed.before, replayed.after
    scan_outs = set(port_names(settings["scan_out"], settings["count"]))
    for chain in report["chains"]:
        traced = trace_chain(after, chain["scan_in"], scan_outs)
        assert traced.scan_out == chain["scan_out"], f"{chain['name']} ends at {traced.scan_out}"
        assert [(hop.kind, hop.instance) for hop in traced.hops] == \
            [(element["kind"], element["instance"]) for element in chain["elements"]], \
            f"{chain['name']}: the SI connections give another order than the chain report"
        for hop, element in zip(traced.hops, chain["elements"]):
            if hop.kind == "cell":
                assert hop.inverted == element["inverted"], f"{hop.instance}: inversion"
        assert traced.scan_out_inverted == chain["scan_out_inverted"]
        cycles = shift_cycles(after, traced)
        assert cycles == chain["length"], \
            f"{chain['name']}: a bit takes {cycles} shift cycles for {chain['length']} cells"
        for index, hop in enumerate(traced.hops):
            if hop.kind != "lockup":
                continue
            launch, receive = traced.hops[index - 1], traced.hops[index + 1]
            latch_net = after.net_of(hop.instance, "CLK")
            _port, inversions = after.net_phase(latch_net)
            expected = required_latch(after.edge_class(launch.instance)[1],
                                      after.edge_class(receive.instance)[1], inversions % 2 == 1)
            assert after.master(hop.instance).startswith(expected), \
                f"{hop.instance} is {after.master(hop.instance)}, the latch table asks for {expected}"

    chained = {element["instance"] for chain in report["chains"] for element in cells_of(chain)}
    after_connections = after.connections()
    for (inst, pin), net in before.connections().items():
        if inst not in after.instances or (inst in chained and pin == "SI"):
            continue
        assert after_connections.get((inst, pin)) == net, \
            f"{inst}/{pin} moved from {net!r} to {after_connections.get((inst, pin))!r}"
    added = set(after.instances) - set(before.instances)
    assert not added, f"the reorder's change list added instances {sorted(added)}"
    for name in set(before.instances) - set(after.instances):
        master = before.master(name)
        assert master.startswith(("BUF", "HB")), f"{name} ({master}) was removed"


def hop_lengths(report: dict, points: dict, netlist: Netlist) -> dict[str, int]:
    """Rectilinear length from each element's output pin to the next element's input, in DBU."""
    lengths = {}
    for chain in report["chains"]:
        elements = chain["elements"]
        for index, element in enumerate(elements):
            source = points[(element["instance"], "QN" if element["kind"] == "cell" else "Q")]
            if index + 1 < len(elements):
                following = elements[index + 1]
                target = points[(following["instance"], "SI" if following["kind"] == "cell" else "D")]
            else:
                _direction, _net, x, y = netlist.ports[chain["scan_out"]]
                target = (x, y)
            lengths[element["instance"]] = abs(source[0] - target[0]) + abs(source[1] - target[1])
    return lengths


def check_outputs(result: ReorderResult, netlist: Netlist):
    report = result.report
    assert report["format"] == "basilisk-chains" and report["version"] == 1
    assert report["stage"] == "reorder", f"chain report stage {report['stage']!r}"
    assert report["design"] == netlist.design
    assert report["plan_digest"] == file_digest(PLAN), "plan digest is not the SHA-256 of the plan"
    assert report["netlist_digest"] in netlist.digest_candidates(), \
        "chains.json does not carry the clock-built database's netlist digest"

    options = begin_options(result.changes)
    assert options.get("-stage") == "reorder", f"change list stage {options.get('-stage')!r}"
    assert options.get("-design") == netlist.design
    assert options.get("-netlist_digest") in netlist.digest_candidates(), \
        "the change list does not carry the clock-built database's netlist digest"
    assert options.get("-plan_digest") == file_digest(PLAN)
    verbs = [re.match(r"basilisk::(\w+)", line).group(1) for line in change_lines(result.changes)]
    assert verbs[0] == "begin" and verbs[-1] == "commit" and verbs.count("begin") == 1
    assert set(verbs[1:-1]) <= {"connect", "disconnect", "remove_inst", "remove_net"}, \
        f"the reorder's change list holds {sorted(set(verbs[1:-1]))}"

    chain_plan = json.loads((result.out / "plan.json").read_text())
    assert chain_plan.get("format") == "basilisk-chain-plan" and chain_plan.get("version") == 1, \
        f"plan.json is {chain_plan.get('format')!r} version {chain_plan.get('version')!r}"

    stitched_view = as_stitch(result)
    check_report(stitched_view, netlist)
    check_scandef(stitched_view, netlist)
    check_text_report(stitched_view)


def check_segments(report: dict):
    order = [element["instance"] for chain in report["chains"] for element in chain["elements"]]
    for segment in load_plan(PLAN)["fixed_segment"]:
        cells = segment["cells"]
        start = order.index(cells[0])
        assert order[start:start + len(cells)] == cells, \
            f"fixed segment {segment['name']} is broken or reversed: {order[start:start + len(cells)]}"


def check_trace(bench: Bench, result: ReorderResult, database: Path, name: str):
    traced, out = bench.work.trace(database, result.out / "chains.scandef", result.out / "chains.json",
                                   PLAN, name=name)
    assert traced.returncode == 0, traced.describe()
    assert out.is_file() and out.read_text().strip(), "trace wrote no report"


def check_short_hops(bench: Bench, result: ReorderResult, before_database: Path, after_database: Path,
                     fall: bool):
    before = bench.short_hops(before_database, bench.stitched.report)
    after = bench.short_hops(after_database, result.report)
    summary = f"hops short of hold: {len(before)} before ({before}), {len(after)} after ({after})"
    if fall:
        assert len(before) >= 3, f"the skewed case should start with hops short of hold, found {before}"
        assert len(after) < len(before), summary
    else:
        assert len(after) <= len(before), summary


def check_order_kept(old: dict, new: dict, changes: str):
    assert element_names(new) == element_names(old), \
        f"{new['name']} has no skew to gain from and was reordered: {element_names(new)}"
    touched = lines_naming(changes, set(element_names(old)))
    assert not touched, f"the change list edits {new['name']}, whose order stays: {touched}"


def check_no_longer_hops(bench: Bench, report: dict):
    points = bench.pin_points(bench.skewed)
    netlist = bench.work.dump(bench.skewed)
    before = hop_lengths(bench.stitched.report, points, netlist)
    after = hop_lengths(report, points, netlist)
    grown = {cell: (before[cell] / netlist.dbu, length / netlist.dbu) for cell, length in after.items()
             if length > before[cell]}
    assert not grown, f"cells with no functional setup slack drive longer hops (um before, after): {grown}"


def check_refused_before_the_tree(bench: Bench, result: ReorderResult, name: str):
    refused = bench.work.replay(bench.replayed.database, result.out / "changes.tcl", write=False, name=name)
    assert refused.status != 0, "the reorder's change list replayed on the database before the tree"
    assert refused.after.text == refused.before.text, "the refused replay changed the database"
    assert "begin" in refused.message, f"the message does not give the begin line: {refused.message!r}"


# Success and outputs

def test_reorder_writes_the_five_outputs(bench):
    result = bench.standard("skewed").require_success()
    check_outputs(result, bench.work.dump(bench.skewed))
    assert result.inputs_before == result.inputs_after, "reorder wrote to one of its inputs"


def test_summary_names_the_shortfall_and_the_wire(bench):
    result = bench.standard("skewed").require_success()
    summary = result.run.stdout.lower()
    assert "shortfall" in summary and "wire" in summary, \
        f"the summary names no shortfall or scan wire\n{result.run.describe()}"
    text = (result.out / "chains.txt").read_text().lower()
    assert "shortfall" in text, "chains.txt gives no shortfall figures"


def test_stitch_and_reorder_sum_the_same_scan_wire_on_one_placement(bench):
    # the tree adds buffers but moves no scan cell, latch or port
    stitch = re.search(r"^\s*scan wire length\s+([\d,]+(?:\.\d+)?) um", bench.stitched.run.stdout, re.MULTILINE)
    assert stitch, f"the stitch summary has no scan wire length\n{bench.stitched.run.stdout}"
    result = bench.standard("clocked", database="clocked").require_success()
    reorder = re.search(r"^\s*scan wire\s+([\d,]+(?:\.\d+)?) um before", result.run.stdout, re.MULTILINE)
    assert reorder, f"the reorder summary has no scan wire before its moves\n{result.run.stdout}"
    before, stitched = (float(match.group(1).replace(",", "")) for match in (reorder, stitch))
    assert abs(before - stitched) <= 0.11, f"stitch {stitched} um, reorder {before} um before its moves"


@pytest.mark.parametrize("database", ["skewed", "clocked"])
def test_chains_keep_cells_ports_runs_and_lockups(bench, database):
    result = bench.standard(database, database=database).require_success()
    check_kept_structure(bench.stitched.report, result.report)


@pytest.mark.parametrize("database", ["skewed", "clocked"])
def test_fixed_segments_stay_whole(bench, database):
    result = bench.standard(database, database=database).require_success()
    check_segments(result.report)


# Replay and trace

@pytest.mark.parametrize("database", ["skewed", "clocked"])
def test_replay_builds_the_reordered_chains(bench, database):
    result = bench.standard(database, database=database).require_success()
    replayed = replay_reorder(bench, result, f"replay-reorder-{database}")
    check_reorder_replayed(result, replayed)


@pytest.mark.parametrize("database", ["skewed", "clocked"])
def test_trace_passes_after_replay(bench, database):
    result = bench.standard(database, database=database).require_success()
    replayed = replay_reorder(bench, result, f"replay-reorder-{database}")
    check_trace(bench, result, replayed.database, f"trace-reorder-{database}")


def test_buffers_left_without_load_are_removed(bench):
    result = bench.standard("buffered", database="buffered").require_success()
    check_kept_structure(bench.stitched.report, result.report)
    replayed = replay_reorder(bench, result, "replay-reorder-buffered")
    check_reorder_replayed(result, replayed)
    check_trace(bench, result, replayed.database, "trace-reorder-buffered")
    check_scan_buffers(replayed.after)


def check_scan_buffers(after: Netlist):
    for buffer in SCAN_BUFFERS:
        if buffer in after.instances:
            output = after.net_of(buffer, "Y")
            assert after.load_pins(output) or after.load_ports(output), \
                f"{buffer} is left with no load after the reorder"
        else:
            assert f"{buffer}_y" not in after.nets, f"{buffer} was removed but its output net stays"


def test_change_list_refuses_another_database(bench):
    result = bench.standard("skewed").require_success()
    check_refused_before_the_tree(bench, result, "replay-reorder-before-tree")


# Hold and order

def test_short_hops_fall_on_the_skewed_tree(bench):
    result = bench.standard("skewed").require_success()
    replayed = replay_reorder(bench, result, "replay-reorder-skewed")
    check_short_hops(bench, result, bench.skewed, replayed.database, fall=True)


def test_short_hops_do_not_rise_on_the_plain_tree(bench):
    result = bench.standard("clocked", database="clocked").require_success()
    replayed = replay_reorder(bench, result, "replay-reorder-clocked")
    check_short_hops(bench, result, bench.clocked, replayed.database, fall=False)


def test_chain_without_gain_keeps_its_order(bench):
    result = bench.standard("skewed").require_success()
    check_order_kept(flat_chain(bench.stitched.report), flat_chain(result.report), result.changes)


def test_plain_tree_keeps_every_order(bench):
    result = bench.standard("clocked", database="clocked").require_success()
    for chain in bench.stitched.report["chains"]:
        check_order_kept(chain, chain_by_name(result.report)[chain["name"]], result.changes)
    edits = change_lines(result.changes)[1:-1]
    assert not edits, f"the plain tree's change list holds edits: {edits}"


def test_zero_weight_keeps_every_order(bench):
    # with no weight on the shortfall the cost is scan wire alone, which the stitch already made short
    result = bench.reorder("weightless", bench.arguments(bench.skewed) | {"--weight": ["0"]}).require_success()
    for chain in bench.stitched.report["chains"]:
        check_order_kept(chain, chain_by_name(result.report)[chain["name"]], result.changes)


def test_second_reorder_reads_the_new_chain_plan(bench):
    first = bench.standard("skewed").require_success()
    replayed = replay_reorder(bench, first, "replay-reorder-skewed")
    options = bench.arguments(replayed.database, chains=first.out / "plan.json")
    second = bench.reorder("second", options).require_success()
    check_kept_structure(first.report, second.report)
    check_segments(second.report)


def test_critical_cells_drive_no_longer_hop(bench):
    relaxed = bench.standard("skewed").require_success()
    critical = bench.standard("critical", sdc_func=CASE_DIR / "func_critical.sdc").require_success()

    # without the guard the reorder lengthens some hop, so the guard has work here
    with pytest.raises(AssertionError):
        check_no_longer_hops(bench, relaxed.report)

    check_no_longer_hops(bench, critical.report)
    check_kept_structure(bench.stitched.report, critical.report)


# Bad input

def require_good_call(bench: Bench):
    """The bad-input cases mean something only when the same call without the fault succeeds."""
    bench.standard("skewed").require_success()


def test_dry_run_writes_nothing(bench):
    result = bench.reorder("dry-run", bench.arguments(bench.skewed), dry_run=True)
    assert result.run.returncode == 0, result.run.describe()
    assert not result.out.exists(), f"--dry-run wrote {result.out}"
    assert result.run.stdout.strip(), "--dry-run printed no summary"
    assert result.inputs_before == result.inputs_after, "--dry-run wrote to one of its inputs"


def swapped_si(bench: Bench) -> tuple[Path, str, str, str]:
    chain = skewed_chain(bench.stitched.report)
    names = [cell["instance"] for cell in cells_of(chain)]
    first, second = names[-8], names[-3]
    return bench.work.edit_database(bench.skewed, f"""
set first [[$block findInst {first}] findITerm SI]
set second [[$block findInst {second}] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
""", name="swapped-si"), chain["name"], first, second


def test_chains_that_differ_from_the_plan_are_refused(bench):
    require_good_call(bench)
    database, chain, first, second = swapped_si(bench)
    result = bench.reorder("swapped", bench.arguments(database))
    message = assert_bad_input(result, chain)
    assert first in message or second in message, \
        f"the message names neither {first} nor {second}, the first element that differs: {message!r}"


def test_cell_without_clock_is_refused(bench):
    require_good_call(bench)
    database = bench.work.edit_database(bench.skewed, "[[$block findInst r4_reg] findITerm CLK] disconnect\n",
                                        name="no-clock")
    result = bench.reorder("no-clock", bench.arguments(database))
    assert_bad_input(result, "r4_reg")


def test_model_check_stops_on_a_poor_fit(bench):
    require_good_call(bench)
    result = bench.standard("loaded", database="clocked", sdc=CASE_DIR / "shift_loaded.sdc")
    message = assert_bad_input(result)
    assert re.search(r"slow|fast|\bss\b|\bff\b", message, re.IGNORECASE), \
        f"the message names no corner: {message!r}"
    figures = [float(value) for value in re.findall(r"(\d+(?:\.\d+)?)\s*ps", message)]
    assert any(figure > 5 for figure in figures), \
        f"the message gives no error above the 5 ps limit: {message!r}"


def other_plan(folder: Path) -> Path:
    """The case's plan without its fixed segment, so that its digest differs."""
    path = folder / "plan_without_segment.toml"
    path.write_text(PLAN.read_text().split("[[fixed_segment]]", 1)[0])
    return path


BAD_OPTIONS = {
    "no-chains": ("--chains", lambda bench, options, folder: options.pop("--chains")),
    "no-sdc-func": ("--sdc-func", lambda bench, options, folder: options.pop("--sdc-func")),
    "no-liberty-fast": ("--liberty-fast", lambda bench, options, folder: options.pop("--liberty-fast")),
    "one-spef": ("spef", lambda bench, options, folder: options.update({"--spef-slow": [SHIFT_SDC]})),
    "report-as-chain-plan": ("chains", lambda bench, options, folder: options.update(
        {"--chains": [bench.stitched.out / "chains.json"]})),
    "plan-of-another-stitch": ("plan", lambda bench, options, folder: options.update(
        {"--plan": [other_plan(folder)]})),
}


@pytest.mark.parametrize("case", sorted(BAD_OPTIONS))
def test_bad_options_are_refused(bench, tmp_path, case):
    require_good_call(bench)
    named, change = BAD_OPTIONS[case]
    options = bench.arguments(bench.skewed)
    change(bench, options, tmp_path)
    result = bench.reorder(f"bad-{case}", options)
    message = assert_bad_input(result)
    assert named.lower() in message.lower(), f"the message does not name {named}: {message!r}"


def test_no_out_without_dry_run_is_refused(bench):
    require_good_call(bench)
    result = bench.reorder("no-out", bench.arguments(bench.skewed), out=False)
    assert result.run.returncode == 2, f"expected exit code 2 without --out\n{result.run.describe()}"
    assert "--out" in result.run.stderr, f"the message does not name --out\n{result.run.describe()}"


# The checks above on reorders written by hand, without the engine

def swap(first: list[str], second: list[str], one: str, other: str):
    first_index, second_index = first.index(one), second.index(other)
    first[first_index], second[second_index] = other, one


def hand_orders(bench: Bench, fault: str = "") -> dict[str, list[str]]:
    """The chains of the stitch with the skewed run reordered as the cost asks, or with one fault."""
    if fault == "stitched":
        return {}
    skewed = element_names(skewed_chain(bench.stitched.report))
    flat = element_names(flat_chain(bench.stitched.report))
    lockup = next(name for name in skewed if not name.startswith("f") and not name.startswith("r"))
    falling = [name for name in skewed if name.startswith("f")]
    good = falling + [lockup] + ["r0_reg", "r2_reg", "r4_reg", "r8_reg", "r1_reg", "r3_reg", "r7_reg",
                                 "r5_reg", "r6_reg", "r9_reg"]
    orders = {skewed_chain(bench.stitched.report)["name"]: good}
    flat_name = flat_chain(bench.stitched.report)["name"]
    if fault == "run-end-moved":
        swap(good, good, "r0_reg", "r2_reg")
    elif fault == "lockup-moved":
        good.remove(lockup)
        good.insert(good.index("r0_reg") + 1, lockup)
    elif fault == "segment-reversed":
        swap(good, good, "r5_reg", "r6_reg")
    elif fault == "flat-moved":
        swap(flat, flat, flat[2], flat[3])
        orders[flat_name] = flat
    elif fault == "between-chains":
        swap(flat, good, flat[5], "r4_reg")
        orders[flat_name] = flat
    return orders


def hand_reorder(bench: Bench, name: str, fault: str = "", database: Path | None = None,
                 **options) -> ReorderResult:
    database = database or bench.skewed
    netlist = bench.work.dump(database)
    folder = bench.work.folder(f"hand-{name}") / "out"
    write_hand_reorder(bench.stitched.out, folder, netlist, hand_orders(bench, fault), **options)
    summary = "hops with a shortfall 5 before, 2 after; shortfall sum; scan wire"
    return ReorderResult(database, folder, Run(["by hand"], 0, summary, ""), {}, {})


def test_checks_pass_a_good_hand_reorder(bench):
    result = hand_reorder(bench, "good")
    check_outputs(result, bench.work.dump(bench.skewed))
    check_kept_structure(bench.stitched.report, result.report)
    check_segments(result.report)
    check_order_kept(flat_chain(bench.stitched.report), flat_chain(result.report), result.changes)
    replayed = replay_reorder(bench, result, "replay-hand-good")
    check_reorder_replayed(result, replayed)
    check_trace(bench, result, replayed.database, "trace-hand-good")
    check_short_hops(bench, result, bench.skewed, replayed.database, fall=True)
    check_refused_before_the_tree(bench, result, "replay-hand-good-before-tree")


HAND_FAULTS = {"run-end-moved": "ends a class run", "lockup-moved": "became",
               "between-chains": "moved between chains"}


@pytest.mark.parametrize("fault", sorted(HAND_FAULTS))
def test_kept_structure_check_fails_on_a_hand_fault(bench, fault):
    result = hand_reorder(bench, fault, fault)
    with pytest.raises(AssertionError, match=HAND_FAULTS[fault]):
        check_kept_structure(bench.stitched.report, result.report)


def test_segment_check_fails_on_a_reversed_segment(bench):
    result = hand_reorder(bench, "segment-reversed", "segment-reversed")
    with pytest.raises(AssertionError, match="late_then_early"):
        check_segments(result.report)


def test_order_check_fails_on_a_moved_flat_chain(bench):
    result = hand_reorder(bench, "flat-moved", "flat-moved")
    with pytest.raises(AssertionError, match="was reordered"):
        check_order_kept(flat_chain(bench.stitched.report), flat_chain(result.report), result.changes)


def test_guard_check_fails_on_longer_hops(bench):
    result = hand_reorder(bench, "good")
    with pytest.raises(AssertionError, match="longer hops"):
        check_no_longer_hops(bench, result.report)


def test_output_check_fails_on_the_stitch_stage(bench):
    result = hand_reorder(bench, "stage-stitch", stage="stitch")
    with pytest.raises(AssertionError, match="stage"):
        check_outputs(result, bench.work.dump(bench.skewed))


def test_replay_check_fails_when_wiring_and_report_differ(bench):
    good = hand_orders(bench)
    netlist = bench.work.dump(bench.skewed)
    folder = bench.work.folder("hand-wired-apart") / "out"
    write_hand_reorder(bench.stitched.out, folder, netlist, good, wired_orders=hand_orders(bench, "stitched"))
    result = ReorderResult(bench.skewed, folder, Run(["by hand"], 0, "", ""), {}, {})
    replayed = replay_reorder(bench, result, "replay-hand-wired-apart")
    with pytest.raises(AssertionError, match="another order"):
        check_reorder_replayed(result, replayed)
    with pytest.raises(AssertionError):
        check_trace(bench, result, replayed.database, "trace-hand-wired-apart")


def test_hold_check_fails_when_nothing_moves(bench):
    result = hand_reorder(bench, "stitched", "stitched")
    replayed = replay_reorder(bench, result, "replay-hand-stitched")
    with pytest.raises(AssertionError, match="hops short of hold"):
        check_short_hops(bench, result, bench.skewed, replayed.database, fall=True)


def test_buffer_check_fails_on_a_buffer_left_in_place(bench):
    first, last = SCAN_BUFFERS
    removal = (f"basilisk::disconnect -inst {last} -pin A -net {first}_y",
               f"basilisk::disconnect -inst {last} -pin Y -net {last}_y",
               f"basilisk::remove_inst -inst {last}",
               f"basilisk::remove_net -net {last}_y",
               f"basilisk::disconnect -inst {first} -pin A -net r1_q",
               f"basilisk::disconnect -inst {first} -pin Y -net {first}_y",
               f"basilisk::remove_inst -inst {first}",
               f"basilisk::remove_net -net {first}_y")
    removed = hand_reorder(bench, "buffer-removed", database=bench.buffered, extra=removal)
    replayed = replay_reorder(bench, removed, "replay-hand-buffer-removed")
    check_reorder_replayed(removed, replayed)
    check_scan_buffers(replayed.after)

    kept = hand_reorder(bench, "buffer-kept", database=bench.buffered)
    replayed = replay_reorder(bench, kept, "replay-hand-buffer-kept")
    with pytest.raises(AssertionError, match="no load"):
        check_scan_buffers(replayed.after)


def test_hold_check_fails_when_short_hops_rise(bench):
    # the stitched order timed first on the plain tree and then on the skewed one
    result = hand_reorder(bench, "stitched", "stitched")
    replayed = replay_reorder(bench, result, "replay-hand-stitched")
    with pytest.raises(AssertionError, match="hops short of hold"):
        check_short_hops(bench, result, bench.clocked, replayed.database, fall=False)


def test_refusal_check_fails_on_the_digest_before_the_tree(bench):
    before_tree = bench.work.dump(bench.replayed.database)
    result = hand_reorder(bench, "digest-before-tree", digest=before_tree.digest())
    with pytest.raises(AssertionError, match="replayed on the database before the tree"):
        check_refused_before_the_tree(bench, result, "replay-hand-digest-before-tree")
