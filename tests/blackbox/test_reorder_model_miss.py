from __future__ import annotations

import re
import shutil
from functools import cached_property

import pytest

from test_reorder import (Bench, ReorderResult, check_kept_structure, check_reorder_replayed, check_scan_buffers,
                          hop_lengths, replay_reorder, workspace)
from test_reorder_round_summary import RoundsBench, hops_short_line, number, summary_rounds

LIMIT_PS = 5.0
MARGIN_PS = 20.0
CORNERS = ("slow", "fast")


class FreshTiming(RoundsBench):
    """The round summary's fresh timing, on a bench that is already built."""

    def __init__(self, bench: Bench):
        self.bench = bench


class MissBench:
    """One reorder of the case with scan buffers on its chains, where the median check
    misses in the first round and again, after the second fit, in the second."""

    def __init__(self):
        self.bench = Bench(workspace())
        self.result: ReorderResult = self.bench.standard("buffered", database="buffered")

    @property
    def stdout(self) -> str:
        return self.result.run.stdout

    @cached_property
    def rounds(self):
        found = summary_rounds(self.stdout)
        assert found, f"the summary has no round lines\n{self.result.run.describe()}"
        return found

    @cached_property
    def written(self):
        marked = [r for r in self.rounds if r.written]
        assert len(marked) == 1, f"{len(marked)} rounds marked written\n{self.stdout}"
        return marked[0]

    @cached_property
    def replayed(self):
        return replay_reorder(self.bench, self.result, "replay-model-miss")

    @cached_property
    def fresh(self) -> dict[str, dict[str, float]]:
        timing = FreshTiming(self.bench)
        return {corner: timing.hold_slacks(self.replayed.database, corner) for corner in CORNERS}


@pytest.fixture(scope="module")
def miss() -> MissBench:
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    return MissBench()


def error_warnings(stdout: str) -> list[str]:
    """Warning lines that give an error in ps at a corner."""
    return [line.strip() for line in stdout.splitlines()
            if "warning" in line.lower() and re.search(r"\b(slow|fast)\b", line) and re.search(r"\d ps\b", line)]


def reorder_table(text: str) -> dict[str, list[str]]:
    """Columns of the reorder's table in chains.txt, by heading."""
    lines = text.splitlines()
    header = next((k for k, line in enumerate(lines) if line.startswith("chain") and "timer after" in line), None)
    assert header is not None, "chains.txt has no table of the reorder's figures"
    headings = re.split(r"\s{2,}", lines[header].strip())
    columns = {heading: [] for heading in headings}
    for line in lines[header + 2:]:
        if not line.strip():
            break
        for heading, value in zip(headings, re.split(r"\s{2,}", line.strip())):
            columns[heading].append(value)
    assert columns["chain"], "the reorder's table in chains.txt has no rows"
    return columns


def summary_pair(stdout: str, label: str) -> tuple[float, float]:
    match = re.search(rf"^\s*{label}\s+([\d,]+(?:\.\d+)?) \S* ?before, ([\d,]+(?:\.\d+)?) \S* ?after",
                      stdout, re.MULTILINE)
    assert match, f"the summary has no {label} line\n{stdout}"
    return number(match.group(1)), number(match.group(2))


def summary_model_counts(stdout: str) -> tuple[int, int]:
    match = re.search(r"hops short of hold\s+(\d+) before, (\d+) after by the model", stdout)
    assert match, f"the summary gives no hops short of hold by the model\n{stdout}"
    return int(match.group(1)), int(match.group(2))


# Exit and warning

def test_second_miss_still_writes_the_outputs(miss):
    miss.result.require_success()
    errors = [line for line in miss.result.run.stderr.splitlines() if "basilisk: error" in line]
    assert not errors, f"an error on standard error with exit code 0: {errors}"


def test_warning_gives_both_misses(miss):
    miss.result.require_success()
    found = error_warnings(miss.stdout)
    assert len(found) == 1, f"expected one warning on the median check, found {found}\n{miss.stdout}"
    warning = found[0]
    rounds = sorted({int(value) for value in re.findall(r"\bround (\d+)\b", warning)})
    assert rounds == [1, 2], f"the warning names rounds {rounds}, not the two checked ones: {warning!r}"
    corners = re.findall(r"\b(slow|fast)\b", warning)
    assert len(corners) >= 2, f"the warning does not give a corner for each miss: {warning!r}"
    errors = [float(value) for value in re.findall(r"(\d+(?:\.\d+)?) ps\b", warning) if float(value) > LIMIT_PS]
    assert len(errors) >= 2, f"the warning does not give two errors above the {LIMIT_PS:g} ps limit: {warning!r}"

    # sample sizes, once the round numbers and the errors are taken out
    rest = re.sub(r"\bround \d+\b|\d+(?:\.\d+)? ps\b", "", warning)
    sizes = [int(value) for value in re.findall(r"\b\d+\b", rest)]
    assert len(sizes) >= 2 and all(1 <= size <= 200 for size in sizes), \
        f"the warning does not give the sample size of each check: {warning!r}"


def test_rounds_end_with_the_round_that_missed(miss):
    numbers = [r.number for r in miss.rounds]
    assert numbers == [0, 1, 2], f"rounds {numbers}, the second miss ends them after round 2\n{miss.stdout}"


# The written round

def test_written_round_ranks_best(miss):
    best = min(r.rank for r in miss.rounds)
    assert miss.written.rank == best, \
        f"round {miss.written.number} was written, but another ranks above it\n{miss.stdout}"


def test_summary_totals_are_those_of_the_written_round(miss):
    stitched, written = miss.rounds[0], miss.written
    assert hops_short_line(miss.stdout) == (stitched.timer, written.timer)
    wire_before, wire_after = summary_pair(miss.stdout, "scan wire")
    assert wire_before == pytest.approx(stitched.wire, abs=0.05)
    assert wire_after == pytest.approx(written.wire, abs=0.05), \
        f"scan wire after {wire_after} um, written round {written.number} {written.wire} um"


def test_chain_report_gives_the_summary_figures(miss):
    miss.result.require_success()
    table = reorder_table((miss.result.out / "chains.txt").read_text())
    assert sorted(table["chain"]) == sorted(chain["name"] for chain in miss.result.report["chains"])

    def total(heading: str) -> float:
        assert heading in table, f"chains.txt has no column {heading!r}: {sorted(table)}"
        return sum(number(value) for value in table[heading])

    rows = len(table["chain"])
    stitched, written = miss.rounds[0], miss.written
    assert (total("timer before"), total("timer after")) == (stitched.timer, written.timer)
    assert (total("short before"), total("short after")) == summary_model_counts(miss.stdout)
    assert total("wire before (um)") == pytest.approx(stitched.wire, abs=0.05 * rows + 0.05)
    assert total("wire after (um)") == pytest.approx(written.wire, abs=0.05 * rows + 0.05)
    sums = summary_pair(miss.stdout, "shortfall sum")
    assert total("shortfall before (ps)") == pytest.approx(sums[0], abs=0.05 * rows + 0.05)
    assert total("shortfall after (ps)") == pytest.approx(sums[1], abs=0.05 * rows + 0.05)


# Written chains and change list

def test_change_list_builds_the_reported_chains(miss):
    check_kept_structure(miss.bench.stitched.report, miss.result.report)
    check_reorder_replayed(miss.result, miss.replayed)
    check_scan_buffers(miss.replayed.after)


def test_written_chains_add_the_written_round_wire(miss):
    # only moved hops differ, so the difference holds whichever fixed hops the figure counts
    database = miss.bench.buffered
    points = miss.bench.pin_points(database)
    netlist = miss.bench.work.dump(database)
    before = sum(hop_lengths(miss.bench.stitched.report, points, netlist).values()) / netlist.dbu
    after = sum(hop_lengths(miss.result.report, points, netlist).values()) / netlist.dbu
    expected = miss.written.wire - miss.rounds[0].wire
    assert after - before == pytest.approx(expected, abs=0.15), \
        f"the written chains add {after - before:.2f} um of scan wire, round {miss.written.number} " \
        f"{expected:.1f} um"


def test_written_order_times_as_its_round(miss):
    short, buffers = FreshTiming(miss.bench).timer_figures(miss.fresh, miss.result.report, MARGIN_PS)
    assert (short, buffers) == (miss.written.timer, miss.written.buffers), \
        f"a fresh timing of the replayed list finds {short} hops short and {buffers} buffers, round " \
        f"{miss.written.number} {miss.written.timer} and {miss.written.buffers}"
