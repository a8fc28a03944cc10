"""Released and new databases of the drop cases, and runs of basilisk drop on them."""

from __future__ import annotations

import json
import re
import threading
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

import pytest

from support import (BASILISK, CASES, WORKERS, ReplayResult, Run, Scandef, StitchResult, Workspace,
                     file_digest, openroad_tcl, parse_scandef, run, tcl_word)

DROP_OUTPUTS = ("changes.tcl", "chains.scandef", "chains.json", "chains.txt", "plan.json",
                "drop.json", "drop.txt")


def top_module(netlist: Path) -> str:
    match = re.search(r"^\s*module\s+(\w+)", netlist.read_text(), re.MULTILINE)
    assert match, f"{netlist} declares no module"
    return match.group(1)


@dataclass
class DropResult:
    case: str
    variant: str
    plan: Path
    sdc: Path
    database: Path
    released: StitchResult
    rename: Path | None
    out: Path
    run: Run
    inputs_before: dict[str, str]
    inputs_after: dict[str, str]

    def require_success(self):
        first = next((line for line in self.run.stderr.splitlines() if line.strip()), "")
        assert self.run.returncode == 0, f"drop failed: {first[:160]}\n{self.run.describe()}"
        missing = [name for name in DROP_OUTPUTS if not (self.out / name).is_file()]
        assert not missing, f"drop wrote no {missing}\n{self.run.describe()}"
        return self

    def json(self, name: str) -> dict:
        self.require_success()
        return json.loads((self.out / name).read_text())

    @property
    def report(self) -> dict:
        return self.json("chains.json")

    @property
    def drop(self) -> dict:
        return self.json("drop.json")

    @property
    def scandef(self) -> Scandef:
        self.require_success()
        return parse_scandef((self.out / "chains.scandef").read_text())

    @property
    def changes(self) -> str:
        self.require_success()
        return (self.out / "changes.tcl").read_text()

    def as_stitch(self) -> "DropAsStitch":
        """The drop's outputs seen through the stitch checks of checks.py."""
        self.require_success()
        return DropAsStitch(self.case, self.plan, self.sdc, self.database, self.out, self.run, {}, {})


class DropAsStitch(StitchResult):
    """A drop's chain report, given the stage that the stitch checks expect."""

    @property
    def report(self) -> dict:
        report = json.loads((self.out / "chains.json").read_text())
        assert report.get("stage") == "drop", f"chain report stage is {report.get('stage')!r}, not drop"
        return dict(report, stage="stitch")

    @property
    def changes(self) -> str:
        text = (self.out / "changes.tcl").read_text()
        stage = re.search(r"^basilisk::begin .*-stage (\S+)", text, re.MULTILINE)
        assert stage and stage.group(1) == "drop", \
            f"change list stage is {stage.group(1) if stage else None!r}, not drop"
        return re.sub(r"(^basilisk::begin .*-stage )drop", r"\1stitch", text, count=1, flags=re.MULTILINE)


def pin_points(work: Workspace, database: Path) -> dict:
    """Centres of the scan pins of every instance and of every port, in microns."""
    folder = work.folder("pin-points")
    script = folder / "pins.tcl"
    script.write_text(f"""read_db {tcl_word(database)}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {{
  foreach iterm [$inst getITerms] {{
    set name [[$iterm getMTerm] getName]
    if {{$name in {{SI QN D Q}}}} {{
      lassign [$iterm getAvgXY] found x y
      if {{$found}} {{
        puts "PIN-POINT [$inst getName] $name [expr {{double($x) / $dbu}}] [expr {{double($y) / $dbu}}]"
      }}
    }}
  }}
}}
foreach bterm [$block getBTerms] {{
  foreach bpin [$bterm getBPins] {{
    set box [$bpin getBBox]
    puts "PORT-POINT [$bterm getName] [expr {{([$box xMin] + [$box xMax]) / 2.0 / $dbu}}] \\
      [expr {{([$box yMin] + [$box yMax]) / 2.0 / $dbu}}]"
  }}
}}
""")
    result = openroad_tcl(script)
    points = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["PIN-POINT"]:
            points[(words[1], words[2])] = (float(words[3]), float(words[4]))
        elif words[:1] == ["PORT-POINT"]:
            points[(words[1], None)] = (float(words[2]), float(words[3]))
    if result.returncode != 0 or not points:
        pytest.fail(f"reading pin points of {database} failed\n{result.describe()}")
    return points


class DropBench:
    """Databases, released stitches and drops of the drop cases, each made once."""

    def __init__(self, work: Workspace):
        self.work = work
        self._databases: dict[tuple[str, str], Path] = {}
        self._released: dict[tuple[str, str], StitchResult] = {}
        self._drops: dict[tuple, DropResult] = {}
        self._points: dict[Path, dict] = {}
        self._fresh: dict[tuple, dict] = {}
        self._traces: dict[Path, tuple[Run, Path]] = {}
        self._lock = threading.Lock()
        self._busy: dict[tuple, threading.Lock] = {}

    def _once(self, key) -> threading.Lock:
        with self._lock:
            return self._busy.setdefault(key, threading.Lock())

    def database(self, case: str, variant: str) -> Path:
        key = (case, variant)
        with self._once(("db",) + key):
            if key in self._databases:
                return self._databases[key]
            case_dir = CASES / case / variant
            top = top_module(case_dir / "netlist.v")
            folder = self.work.folder(f"db-{case}-{variant}")
            database = folder / f"{top}.odb"
            script = folder / "build.tcl"
            script.write_text(
                f"set case_dir {tcl_word(case_dir)}\n"
                f"set top {top}\n"
                f"set out_db {tcl_word(database)}\n"
                f"set liberty_files [list {' '.join(tcl_word(path) for path in self.work.liberty)}]\n"
                f"source {tcl_word(CASES / 'build_db.tcl')}\n")
            result = openroad_tcl(script)
            (folder / "build.log").write_text(result.stdout + result.stderr)
            if result.returncode != 0 or not database.exists():
                pytest.fail(f"building the {variant} database of {case} failed\n{result.describe()}")
            self._databases[key] = database
            return database

    def released(self, case: str, plan: str = "plan.toml") -> StitchResult:
        """The stitch of the released database, whose chain plan the drops carry."""
        key = (case, plan)
        with self._once(("released",) + key):
            if key in self._released:
                return self._released[key]
            database = self.database(case, "released")
            folder = self.work.folder(f"released-{case}")
            plan_path = CASES / case / plan
            sdc = CASES / case / "shift.sdc"
            out = folder / "out"
            command = [BASILISK, "stitch", "--db", database, "--plan", plan_path,
                       *self.work.liberty_args(), "--sdc", sdc, "--out", out]
            result = run(command, cwd=folder)
            (folder / "stitch.log").write_text(result.describe())
            stitched = StitchResult(case, plan_path, sdc, database, out, result, {}, {})
            stitched.require_success()
            self._released[key] = stitched
            return stitched

    def options(self, case: str, variant: str = "new", plan: str = "plan.toml",
                released_plan: str = "plan.toml", sdc: str = "shift.sdc", rename: str | None = None,
                move_cost: float | None = None) -> dict[str, list]:
        """Options of a full drop call, by option, so that a test can drop or change one.

        The released chains are stitched with the released test plan (plan.toml unless
        given), not with the new one, so that a new plan that differs is seen as a change."""
        released = self.released(case, released_plan)
        case_dir = CASES / case
        options = {
            "--chains": [released.out / "plan.json"],
            "--released-db": [released.database],
            "--released-plan": [released.plan],
            "--db": [self.database(case, variant)],
            "--plan": [case_dir / plan],
            "--liberty": list(self.work.liberty),
            "--sdc": [case_dir / variant / sdc if (case_dir / variant / sdc).exists() else case_dir / sdc],
        }
        if rename is not None:
            options["--rename"] = [case_dir / rename]
        if move_cost is not None:
            options["--move-cost"] = [f"{move_cost:g}"]
        return options

    def drop(self, name: str, case: str, variant: str = "new", options: dict[str, list] | None = None,
             out: bool = True, dry_run: bool = False, released_from: str = "plan.toml",
             **settings) -> DropResult:
        if options is None:
            options = self.options(case, variant, released_plan=released_from, **settings)
        key = (name, case, variant, json.dumps({option: [str(value) for value in values]
                                                for option, values in options.items()}, sort_keys=True),
               out, dry_run)
        with self._once(("drop",) + key):
            if key in self._drops:
                return self._drops[key]
            released = self.released(case, released_from)
            folder = self.work.folder(f"drop-{name}")
            out_dir = folder / "out"
            command = [BASILISK, "drop"]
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
            (folder / "drop.log").write_text(result.describe())
            after = {str(path): file_digest(path) for path in inputs}
            plan = Path(options["--plan"][0]) if options.get("--plan") else CASES / case / "plan.toml"
            sdc = Path(options["--sdc"][0]) if options.get("--sdc") else CASES / case / "shift.sdc"
            database = Path(options["--db"][0]) if options.get("--db") else None
            rename = Path(options["--rename"][0]) if options.get("--rename") else None
            dropped = DropResult(case, variant, plan, sdc, database, released, rename, out_dir, result,
                                 before, after)
            self._drops[key] = dropped
            return dropped

    def points(self, database: Path) -> dict:
        with self._once(("points", database)):
            if database not in self._points:
                self._points[database] = pin_points(self.work, database)
            return self._points[database]

    def fresh_run(self, result: DropResult) -> tuple[Run, dict | None]:
        """A stitch from nothing on the drop's new database and plan, with its chain report
        when it succeeds."""
        key = (result.database, result.plan, result.sdc)
        with self._once(("fresh",) + key):
            if key not in self._fresh:
                folder = self.work.folder(f"fresh-{result.case}-{result.variant}")
                command = [BASILISK, "stitch", "--db", result.database, "--plan", result.plan,
                           *self.work.liberty_args(), "--sdc", result.sdc, "--out", folder / "out"]
                fresh = run(command, cwd=folder)
                (folder / "stitch.log").write_text(fresh.describe())
                report = None
                if fresh.returncode == 0:
                    report = json.loads((folder / "out" / "chains.json").read_text())
                self._fresh[key] = (fresh, report)
            return self._fresh[key]

    def fresh(self, result: DropResult) -> dict:
        """The chain report of a stitch from nothing, which must succeed."""
        fresh, report = self.fresh_run(result)
        assert fresh.returncode == 0, f"the stitch from nothing failed\n{fresh.describe()}"
        return report

    def replayed(self, result: DropResult) -> ReplayResult:
        result.require_success()
        replay = self.work.replay(result.database, result.out / "changes.tcl",
                                  name=f"replay-drop-{result.case}-{result.variant}")
        assert replay.status == 0, f"replay of the drop's change list failed: {replay.message}\n" \
                                   f"{replay.run.describe()}"
        return replay

    def traced(self, result: DropResult) -> tuple[Run, Path]:
        """basilisk trace of the replayed drop against its own SCANDEF, chain report and plan."""
        replay = self.replayed(result)
        with self._once(("trace", result.out)):
            if result.out not in self._traces:
                self._traces[result.out] = self.work.trace(
                    replay.database, result.out / "chains.scandef", result.out / "chains.json", result.plan,
                    name=f"trace-drop-{result.case}-{result.variant}")
            return self._traces[result.out]

    def prefetch(self, jobs: list):
        """Runs the given calls side by side; a failure is met again by the test that needs it."""
        def quietly(job):
            try:
                job()
            except (Exception, pytest.fail.Exception):
                pass

        with ThreadPoolExecutor(WORKERS) as pool:
            list(pool.map(quietly, jobs))
