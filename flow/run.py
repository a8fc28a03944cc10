#!/usr/bin/env python3
"""Runs a test block through OpenROAD-flow-scripts, one stage at a time."""

from __future__ import annotations

import argparse
import ast
import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Both bars of the kit: DFFHQx4 and DFFLQx4 have no scan twin, and the
# platform's own list is kept. On make's command line so that the platform
# cannot overwrite it.
DONT_USE = ("*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* "
            "DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R")

START_STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], "1_synth.odb"),
    ("floorplan", ["do-floorplan"], "2_floorplan.odb"),
    ("place_gp", ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"],
     "3_3_place_gp.odb"),
]

VARIANT_STAGES = [
    ("stitch_resize", ["do-3_4_place_resized"], "3_4_place_resized.odb"),
    ("detail_place", ["do-3_5_place_dp", "do-3_place", "do-3_place.sdc"], "3_place.odb"),
    ("cts", ["do-4_1_cts", "do-4_cts"], "4_cts.odb"),
    ("grt", ["do-5_1_grt"], "5_1_grt.odb"),
    ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
     "5_route.odb"),
    ("final", ["do-finish", "do-gds"], "6_final.gds"),
]

# settings of a single stage, on top of the variant's
STAGE_SETTINGS: dict[str, dict[str, str]] = {}

# files whose content each stage reads, on top of what the stage before it read
STAGE_INPUTS = {
    "synth": ["tests/cases/{block}/rtl", "tests/cases/{block}/constraints/{block}.sdc",
              "tests/cases/{block}/constraints/periods_{size}.tcl",
              "tests/cases/{block}/flow/config.mk",
              "tests/cases/{block}/flow/size_{size}.mk"],
    "floorplan": ["tcl/hooks/scan_swap.tcl", "flow/plan_tcl.py"],
}
# The scan swap and the stock stitch read the test plan only through
# plan_tcl.py, so the start is keyed on what that prints, and a fixed
# segment or a dont-touch entry added to the plan leaves the start alone
PLAN_VIEW_STAGES = {"floorplan"}
# A size's settings may name hook scripts of its own, which are keyed with them
SIZE_SETTINGS = "tests/cases/{block}/flow/size_{size}.mk"

# The tool flow is keyed on the engine modules that the stitch and reorder
# commands import, not on the checks (trace, holdcheck, the hold-buffer count), so
# that mending a check does not redo a full-size run from stitching. The
# command line still loads every command's module to build its options, so a
# check that fails to import stops stitch without changing this key; CI's
# stitch of the reduced block shows that.
ENGINE_ENTRIES = ["basilisk/__init__.py", "basilisk/__main__.py", "basilisk/cli.py",
                  "basilisk/stitch.py", "basilisk/reorder.py"]
VARIANT_INPUTS = {
    "stock": ["tcl/hooks/stitch_stock.tcl", "tcl/hooks/pre_cts.tcl", "tcl/hooks/post_cts.tcl",
              "tcl/hooks/post_cts_stock.tcl"],
    "basilisk": ["tcl/hooks/stitch_basilisk.tcl", "tcl/hooks/pre_cts.tcl",
                 "tcl/hooks/post_cts.tcl", "tcl/hooks/post_cts_basilisk.tcl", "tcl/basilisk.tcl",
                 "bin"],
}
# the block's own settings for every stage after the start
BLOCK_VARIANT_INPUTS = ["tests/cases/{block}/flow/variant.mk"]
# A block whose settings name a released chain plan gets basilisk drop in the
# stitch hook, so its tool flow is keyed on the released files and on the
# drop's modules as well. The settings are read through make, as the hook
# gets them.
RELEASED_SETTINGS = ["RELEASED_CHAIN_PLAN", "RELEASED_DB", "RELEASED_TEST_PLAN", "RENAME_MAP"]
DROP_ENTRIES = ["basilisk/drop.py"]
# The drop's settings are a makefile of their own, which make reads as well in
# every stage after the start. They name the released run's files, which are
# chosen after the new netlist's start is frozen, so its configuration stays
# as it was frozen.
DROP_SETTINGS = "tests/cases/{block}/flow/drop.mk"
# The tool flow's stitch and reorder read the block's shift and functional
# constraints (SHIFT_SDC, FUNC_SDC and the files they source); the stock flow
# reads only the flow SDC, which the start keys.
STITCH_BLOCK_INPUTS = {"basilisk": ["tests/cases/{block}/constraints",
                                     "tests/cases/{block}/plan_{size}.toml"], "stock": []}

# A full-size detailed route takes about 16 GB, so no more than this many run
# at once on one build folder, whatever blocks and runs make starts side by
# side: the lock files lie in build/route_slots, which every block shares
ROUTE_STAGES = {"route"}
ROUTE_SLOTS = int(os.environ.get("BASILISK_ROUTE_SLOTS", "2"))


# Utilization is standard-cell area over the core left free by the macros and
# their halos, after the scan swap, which grows every flop by the scan mux.
# A reduced configuration serves CI only and gets more room, which keeps its
# detailed routing short.
TARGET_UTILIZATION = {"full": 0.65, "reduced": 0.50}
SCAN_SWAP_GROWTH_UM2 = 0.3645 - 0.2916
# Repair in the floorplan stage, port buffers and timing-driven placement
# added 7% to the reduced block's cell area before the start was frozen
PLACEMENT_GROWTH = 1.07
CORE_MARGIN_UM = 2.16


def floorplan_size(stat_file: Path, halo: tuple[float, float], utilization: float) -> dict:
    """Core and die from the synthesized areas, for the target utilization."""
    macro_size = {"fakeram7_256x32": (8.36, 42.0)}
    total = None
    macros = {}
    flops = 0
    for line in stat_file.read_text().splitlines():
        fields = line.split()
        if line.strip().startswith("Chip area for module"):
            total = float(fields[-1])
        elif len(fields) == 3 and fields[0].isdigit() and fields[1] != "-":
            count, area, cell = int(fields[0]), float(fields[1]), fields[2]
            if cell in macro_size:
                macros[cell] = (count, area)
            elif cell.startswith(("DFFHQN", "DFFLQN")):
                flops += count
    if total is None:
        sys.exit(f"run.py: no chip area in {stat_file}")
    macro_area = sum(area for count, area in macros.values())
    cells = (total - macro_area + flops * SCAN_SWAP_GROWTH_UM2) * PLACEMENT_GROWTH
    blocked = sum(count * (macro_size[name][0] + 2 * halo[0]) * (macro_size[name][1] + 2 * halo[1])
                  for name, (count, area) in macros.items())
    side = ((cells / utilization + blocked) ** 0.5)
    side = round(side / 0.27) * 0.27
    core = f"{CORE_MARGIN_UM} {CORE_MARGIN_UM} {CORE_MARGIN_UM + side:.3f} {CORE_MARGIN_UM + side:.3f}"
    die_side = side + 2 * CORE_MARGIN_UM
    return {"CORE_AREA": core, "DIE_AREA": f"0 0 {die_side:.3f} {die_side:.3f}",
            "cell_area_um2": round(cells, 1), "macro_blocked_um2": round(blocked, 1)}


def engine_modules(entries: list[str]) -> list[str]:
    """The basilisk modules that the entries import, at any depth, the entries included."""
    found = set()
    queue = list(entries)
    while queue:
        name = queue.pop()
        if name in found:
            continue
        found.add(name)
        tree = ast.parse((ROOT / name).read_text(), filename=name)
        for node in ast.walk(tree):
            modules = []
            if isinstance(node, ast.ImportFrom) and node.module and node.level == 0:
                if node.module == "basilisk":
                    modules = [f"basilisk.{alias.name}" for alias in node.names]
                elif node.module.startswith("basilisk."):
                    modules = [node.module]
            elif isinstance(node, ast.Import):
                modules = [alias.name for alias in node.names if alias.name.startswith("basilisk.")]
            for module in modules:
                path = module.replace(".", "/")
                if (ROOT / f"{path}.py").exists():
                    queue.append(f"{path}.py")
                elif (ROOT / path / "__init__.py").exists():
                    queue.append(f"{path}/__init__.py")
    return sorted(found)


def named_files(settings: Path) -> list[Path]:
    """Project files that a settings file names, such as a size's own hook scripts."""
    named = [ROOT / path for path in re.findall(r"\$\(PROJECT_ROOT\)/(\S+)", settings.read_text())]
    for path in named:
        if not path.exists():
            sys.exit(f"run.py: {settings} names {path}, which does not exist")
    return named


def digest_paths(paths: list[Path]) -> str:
    hasher = hashlib.sha256()
    for path in paths:
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for file in files:
            if "__pycache__" in file.parts:
                continue
            name = file.relative_to(ROOT) if file.is_relative_to(ROOT) else file
            hasher.update(str(name).encode())
            hasher.update(file.read_bytes())
    return hasher.hexdigest()


# A stage is redone only when the content of what it reads changes: its key
# digests the previous stage's key, its settings and its input files.
def stage_key(previous: str, settings: dict, inputs: list[Path], view: str = "") -> str:
    hasher = hashlib.sha256(previous.encode())
    hasher.update(json.dumps(settings, sort_keys=True).encode())
    hasher.update(digest_paths(inputs).encode())
    if view:
        hasher.update(view.encode())
    return hasher.hexdigest()[:16]


def plan_view(plan: Path) -> str:
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "plan_tcl.py"), str(plan)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"run.py: plan_tcl.py cannot read {plan}: {result.stderr.strip()}")
    return result.stdout


class RouteSlot:
    """One of ROUTE_SLOTS lock files under the build folder, held while a route runs."""

    def __init__(self, folder: Path, variant: str):
        self.folder = folder
        self.variant = variant
        self.handle = None

    def __enter__(self):
        self.folder.mkdir(parents=True, exist_ok=True)
        waited = False
        while True:
            for slot in range(ROUTE_SLOTS):
                handle = open(self.folder / f"route_slot_{slot}.lock", "w")
                try:
                    fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                except BlockingIOError:
                    handle.close()
                    continue
                self.handle = handle
                print(f"[run.py] {self.variant}: route slot {slot} taken", flush=True)
                return self
            if not waited:
                print(f"[run.py] {self.variant}: waiting for one of {ROUTE_SLOTS} route slots", flush=True)
                waited = True
            time.sleep(60)

    def __exit__(self, *exception):
        self.handle.close()


class Flow:
    def __init__(self, block: str, size: str, cores: int):
        self.block = block
        self.size = size
        self.cores = cores
        self.work = ROOT / "build" / f"{block}_{size}"
        self.config = ROOT / "tests" / "cases" / block / "flow" / "config.mk"
        self.plan = ROOT / "tests" / "cases" / block / f"plan_{size}.toml"
        self.drop_settings = ROOT / DROP_SETTINGS.format(block=block)
        if not self.config.exists():
            sys.exit(f"run.py: no flow configuration {self.config}")
        if not self.plan.exists():
            sys.exit(f"run.py: no test plan {self.plan}")

    def results(self, variant: str) -> Path:
        return self.work / "results" / "asap7" / self.block / variant

    def logs(self, variant: str) -> Path:
        return self.work / "logs" / "asap7" / self.block / variant

    def make_settings(self, variant: str, extra: dict) -> dict:
        settings = {
            "DESIGN_CONFIG": str(self.config),
            "WORK_HOME": str(self.work),
            "FLOW_VARIANT": variant,
            "DESIGN_NICKNAME": self.block,
            "BLOCK_SIZE": self.size,
            "PROJECT_ROOT": str(ROOT),
            "TEST_PLAN": str(self.plan),
            "NUM_CORES": str(self.cores),
            "DONT_USE_CELLS": DONT_USE,
        }
        settings.update(extra)
        return settings

    def make_command(self, variant: str, targets: list[str], extra: dict) -> tuple[list[str], dict]:
        command = ["make", "-f", str(FLOW_HOME / "Makefile")]
        if variant != "start" and self.drop_settings.exists():
            command += ["-f", str(self.drop_settings)]
        command += [f"{name}={value}" for name, value in self.make_settings(variant, extra).items()]
        command += targets
        env = dict(os.environ, TMPDIR="/tmp")
        # The do- targets name no order among themselves, so a parallel make
        # above this one (make -j3 test) must not pass its job server down
        for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
            env.pop(name, None)
        return command, env

    def make(self, variant: str, targets: list[str], extra: dict) -> None:
        command, env = self.make_command(variant, targets, extra)
        print(f"[run.py] {variant}: make {' '.join(targets)}", flush=True)
        result = subprocess.run(command, cwd=FLOW_HOME, env=env)
        if result.returncode != 0:
            sys.exit(f"run.py: {variant}: make {' '.join(targets)} failed "
                     f"(exit {result.returncode}); logs in {self.logs(variant)}")

    def released_settings(self, variant: str, extra: dict) -> dict[str, str]:
        """The drop's settings as make gives them to the stitch hook, empty where unset."""
        command, env = self.make_command(variant, [f"print-{name}" for name in RELEASED_SETTINGS], extra)
        result = subprocess.run(command, cwd=FLOW_HOME, env=env, capture_output=True, text=True)
        values = {}
        for line in result.stdout.splitlines():
            name, colon, value = line.partition(":")
            if colon and name in RELEASED_SETTINGS:
                values[name] = value.strip()
        if result.returncode != 0 or sorted(values) != sorted(RELEASED_SETTINGS):
            sys.exit(f"run.py: {variant}: make cannot print {', '.join(RELEASED_SETTINGS)} for "
                     f"{self.block}: {result.stderr.strip()}")
        return values

    def released_inputs(self, variant: str, extra: dict) -> list[Path]:
        """The files of a netlist drop that the block's settings name, none for a stitch."""
        values = self.released_settings(variant, extra)
        if not values["RELEASED_CHAIN_PLAN"]:
            return []
        files = []
        for name in RELEASED_SETTINGS:
            if not values[name]:
                continue
            path = Path(values[name])
            if not path.is_file():
                sys.exit(f"run.py: {variant}: {name} names {path}, which is not a file")
            files.append(path)
        return files

    def run_stages(self, variant: str, stages, first_key: str, inputs: list[Path],
                   extra: dict) -> str:
        results = self.results(variant)
        results.mkdir(parents=True, exist_ok=True)
        key = first_key
        for name, targets, product in stages:
            own = [ROOT / p.format(block=self.block, size=self.size)
                   for p in STAGE_INPUTS.get(name, [])]
            size_settings = ROOT / SIZE_SETTINGS.format(block=self.block, size=self.size)
            if size_settings in own:
                own += named_files(size_settings)
            settings = dict(extra, **STAGE_SETTINGS.get(name, {}))
            view = plan_view(self.plan) if name in PLAN_VIEW_STAGES else ""
            key = stage_key(key, settings, inputs + own, view)
            stamp = results / f".stage_{name}"
            if stamp.exists() and stamp.read_text().strip() == key and (results / product).exists():
                print(f"[run.py] {variant}: {name} is up to date ({key})", flush=True)
                continue
            started = time.time()
            if name in ROUTE_STAGES and self.size == "full":
                with RouteSlot(ROOT / "build" / "route_slots", variant):
                    self.make(variant, targets, settings)
            else:
                self.make(variant, targets, settings)
            if not (results / product).exists():
                sys.exit(f"run.py: {variant}: {name} left no {product}")
            stamp.write_text(key + "\n")
            print(f"[run.py] {variant}: {name} done in {time.time() - started:.0f} s", flush=True)
        return key

    def start(self) -> str:
        inputs: list[Path] = []
        key = self.run_stages("start", START_STAGES[:1], "start", inputs, {})
        stat = self.work / "reports" / "asap7" / self.block / "start" / "synth_stat.txt"
        halo = re.search(r"^export MACRO_PLACE_HALO\s*=\s*(\S+)\s+(\S+)", self.config.read_text(), re.M)
        if not halo:
            sys.exit(f"run.py: {self.config} sets no MACRO_PLACE_HALO")
        size = floorplan_size(stat, (float(halo.group(1)), float(halo.group(2))),
                              TARGET_UTILIZATION[self.size])
        # runs that start side by side all pass here, so an unchanged file is left alone
        size_file = self.results("start") / "floorplan_size.json"
        size_text = json.dumps(size, indent=1) + "\n"
        if not size_file.exists() or size_file.read_text() != size_text:
            size_file.write_text(size_text)
        extra = {"CORE_AREA": size["CORE_AREA"], "DIE_AREA": size["DIE_AREA"]}
        return self.run_stages("start", START_STAGES[1:], key, inputs, extra)

    def variant(self, variant: str, stitch: str, seed: int, port_shift: int,
                through: str | None = None) -> str:
        extra = {"STITCH": stitch, "OR_SEED": str(seed), "STOCK_PORT_SHIFT": str(port_shift)}
        released = self.released_inputs(variant, extra) if stitch == "basilisk" else []
        start_key = self.start()
        results = self.results(variant)
        start = self.results("start")
        inputs = [ROOT / p for p in VARIANT_INPUTS[stitch]]
        inputs += [ROOT / p.format(block=self.block) for p in BLOCK_VARIANT_INPUTS]
        inputs += [ROOT / p.format(block=self.block, size=self.size) for p in STITCH_BLOCK_INPUTS[stitch]]
        if stitch == "basilisk":
            entries = ENGINE_ENTRIES + (DROP_ENTRIES if released else [])
            inputs += [ROOT / p for p in engine_modules(entries)]
            if self.drop_settings.exists():
                inputs.append(self.drop_settings)
            inputs += released
        first = stage_key(start_key, extra, inputs)
        copied = results / ".copied_from_start"
        if not copied.exists() or copied.read_text().strip() != start_key:
            if results.exists():
                shutil.rmtree(results)
            shutil.copytree(start, results, ignore=shutil.ignore_patterns(".stage_*"))
            copied.write_text(start_key + "\n")
        stages = VARIANT_STAGES
        if through is not None:
            names = [name for name, _, _ in VARIANT_STAGES]
            stages = VARIANT_STAGES[:names.index(through) + 1]
        return self.run_stages(variant, stages, first, inputs, extra)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block")
    parser.add_argument("size", choices=["full", "reduced"])
    parser.add_argument("target", help="start, baseline1 to baseline8 or tool")
    parser.add_argument("--cores", type=int, default=os.cpu_count() or 4)
    parser.add_argument("--through", choices=[name for name, _, _ in VARIANT_STAGES],
                        help="stop a run after this stage; its databases are kept, and a "
                             "later run without it goes on from there")
    args = parser.parse_args()

    flow = Flow(args.block, args.size, args.cores)
    # The baseline runs differ in the stock stitch's chain-to-port
    # assignment and in OR_SEED, so that their spread covers every step from
    # stitching onward. A baseline that cannot give the noise (the FFT
    # block's baseline1 stops in global routing, GRT-0116) is replaced by the
    # next seed, so there are seeds beyond the three that the band needs.
    variants = {f"baseline{seed}": ("stock", seed, seed - 1) for seed in range(1, 9)}
    variants["tool"] = ("basilisk", 1, 0)
    if args.target == "start":
        flow.start()
    elif args.target in variants:
        stitch, seed, shift = variants[args.target]
        flow.variant(args.target, stitch, seed, shift, args.through)
    else:
        parser.error(f"unknown target {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
