#!/usr/bin/python3
"""Plants each fault of tests/faults/table.tsv in a copy of the repository and runs its check."""

from __future__ import annotations

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

from mutate import RETIRED, Row, builds, read_table, replace_line, write_table

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).resolve().parent / "table.tsv"

# groups whose faults are in constraints or flow settings
SETTINGS_GROUPS = ("constraints", "flow", "fec-constraints")


@dataclass
class Outcome:
    exit_code: int | None = None   # None: the check did not finish
    seconds: float = 0.0
    log: Path | None = None
    note: str = ""


def repository_files(root: Path) -> list[str]:
    # untracked files that git does not ignore are part of the working tree too
    result = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "-z"],
                            cwd=root, capture_output=True, text=True, check=True)
    return sorted(name for name in result.stdout.split("\0")
                  if name and (root / name).is_file() and not name.startswith("build/"))


def make_copy(root: Path, files: list[str], target: Path) -> None:
    if target.exists():
        shutil.rmtree(target)
    for name in files:
        source = root / name
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, destination, follow_symlinks=False)
    # A copy gets its own build folder. Checks read the reduced block's
    # results from the original checkout, through FAULTS_ORIGIN or this link.
    (target / "build").mkdir()
    reduced = root / "build" / "fft_reduced"
    if reduced.exists():
        (target / "build" / "fft_reduced").symlink_to(reduced.resolve())


def plant(row: Row, copy: Path) -> str:
    """Applies the fault; returns '' or the reason it could not be planted."""
    path = copy / row.file
    if not path.exists():
        return f"line gone: {row.file} no longer exists"
    text = path.read_text()
    lines = text.split("\n")
    number = row.line
    if number > len(lines) or lines[number - 1] != row.original:
        matches = [k + 1 for k, line in enumerate(lines) if line == row.original]
        if len(matches) != 1:
            where = "is not in the file" if not matches else f"is on {len(matches)} lines"
            return f"line gone: the text of {row.file}:{row.line} {where}"
        number = matches[0]
    mutated = replace_line(text, number, row.mutated)
    if not builds(row.file, mutated):
        return f"not built: {row.file} does not build with the fault"
    path.write_text(mutated)
    return "" if number == row.line else f"moved to line {number}"


def run_check(command: str, copy: Path, log: Path, origin: Path, timeout: float) -> Outcome:
    scratch = Path(tempfile.mkdtemp(prefix=f"faults-{copy.name}-", dir="/tmp"))
    env = dict(os.environ, FAULTS_ORIGIN=str(origin), TMPDIR=str(scratch),
               PYTHONDONTWRITEBYTECODE="1")
    started = time.monotonic()
    try:
        with log.open("w") as handle:
            handle.write(f"$ {command}\n(in {copy})\n\n")
            handle.flush()
            process = subprocess.Popen(["bash", "-c", command], cwd=copy, env=env,
                                       stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, 9)
                process.wait()
                return Outcome(None, time.monotonic() - started, log, f"timed out after {timeout:.0f} s")
        return Outcome(code, time.monotonic() - started, log)
    finally:
        shutil.rmtree(scratch, ignore_errors=True)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--work", type=Path, help="default: build/faults/run under the root")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=600, help="seconds for one check")
    parser.add_argument("--only", help="comma-separated row ids")
    parser.add_argument("--record", action="store_true",
                        help="write the outcome into the status column (caught, line gone, not built)")
    args = parser.parse_args()

    started = time.monotonic()
    root = args.root.resolve()
    work = (args.work or root / "build" / "faults" / "run").resolve()
    rows = read_table(args.table)
    if args.only:
        wanted = set(args.only.split(","))
        unknown = wanted - {row.id for row in rows}
        if unknown:
            print(f"run.py: no rows {sorted(unknown)} in {args.table}")
            return 2
        rows = [row for row in rows if row.id in wanted]
    if not rows:
        print(f"run.py: {args.table} holds no rows")
        print("0 passed, 1 failed")
        return 1

    active = [row for row in rows if row.state not in RETIRED]
    checks = sorted({row.check for row in active})
    files = repository_files(root)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    def clean_job(index: int) -> Outcome:
        copy = work / f"clean{index + 1}"
        make_copy(root, files, copy)
        return run_check(checks[index], copy, work / f"clean{index + 1}.log", root, args.timeout)

    def fault_job(row: Row) -> tuple[str, Outcome]:
        copy = work / row.id
        make_copy(root, files, copy)
        planted = plant(row, copy)
        if planted.startswith(("line gone", "not built")):
            return planted, Outcome()
        return planted, run_check(row.check, copy, work / f"{row.id}.log", root, args.timeout)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        clean_futures = [pool.submit(clean_job, k) for k in range(len(checks))]
        fault_futures = {row.id: pool.submit(fault_job, row) for row in active}
        clean = {check: future.result() for check, future in zip(checks, clean_futures)}
        faults = {key: future.result() for key, future in fault_futures.items()}

    for index, check in enumerate(checks):
        outcome = clean[check]
        verdict = "passes" if outcome.exit_code == 0 else "FAILS"
        reason = outcome.note or f"exit {outcome.exit_code}"
        print(f"clean{index + 1}  {verdict} unfaulted ({reason}, {outcome.seconds:.0f} s): {check}")

    passed = failed = 0
    recorded = []
    for row in rows:
        where = f"{row.group} {row.file}:{row.line} {row.operator}"
        if row.state in RETIRED:
            print(f"{row.id}  retired ({row.status}), not run: {where}")
            continue
        planted, outcome = faults[row.id]
        base = clean[row.check]
        if planted.startswith(("line gone", "not built")):
            failed += 1
            state = planted.split(":", 1)[0]
            print(f"{row.id}  FAILED, {planted}: {where}; mark it '{state}' and run draw.py --add")
            recorded.append((row, state))
            continue
        moved = f", {planted}" if planted else ""
        timing = f"{outcome.seconds:.0f} s"
        if outcome.exit_code is None:
            failed += 1
            print(f"{row.id}  FAILED, the check {outcome.note}{moved}: {where}")
        elif base.exit_code != 0:
            failed += 1
            print(f"{row.id}  FAILED, the check fails on the unfaulted copy too, so it proves "
                  f"nothing (exit {outcome.exit_code}, {timing}{moved}): {where}")
        elif outcome.exit_code != 0:
            passed += 1
            note = ", although marked equivalent" if row.state == "equivalent" else ""
            print(f"{row.id}  caught{note} (exit {outcome.exit_code}, {timing}{moved}): {where}")
            if row.state == "drawn":
                recorded.append((row, "caught"))
        elif row.state == "equivalent":
            passed += 1
            print(f"{row.id}  not caught, marked equivalent ({timing}{moved}): {where}")
        else:
            failed += 1
            print(f"{row.id}  FAILED, not caught: the check passes with the fault "
                  f"({timing}{moved}): {where}")

    # The requirement's minimum: three live faults, one in constraints or flow settings
    if not args.only:
        live = [row for row in rows if row.live]
        settings = sum(row.group in SETTINGS_GROUPS for row in live)
        if len(live) < 3 or not settings:
            failed += 1
            print(f"table  FAILED, {len(live)} live rows, {settings} of them in "
                  f"constraints or flow settings; at least 3 and 1 are needed (draw.py --add)")

    if args.record and recorded:
        every = read_table(args.table)
        states = {row.id: state for row, state in recorded}
        for row in every:
            if row.id in states:
                row.status = states[row.id]
        write_table(args.table, every)
        print(f"run.py: recorded {len(states)} statuses in {args.table}")

    print(f"run.py: logs and copies in {work}, {time.monotonic() - started:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
