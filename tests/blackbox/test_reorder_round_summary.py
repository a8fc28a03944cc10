"""Timer rounds of basilisk reorder on the clock-built small case."""

from __future__ import annotations

import math
import re
import shutil
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass

import pytest

from support import assert_bad_input, openroad_tcl, tcl_word
from test_help import option_help
from test_reorder import RC_SCRIPT, SHIFT_SDC, Bench, ReorderResult, corner_liberty, replay_reorder, workspace

BUFFER_DELAY_PS = 15.0
CORNERS = ("slow", "fast")

# The default margin gives one timed round on this case. A margin of 35 ps
# runs all four, and two of them differ only in scan wire.
VARIANTS = {"default": 20.0, "margin-35": 35.0}


@dataclass
class Round:
    number: int
    written: bool
    model: int | None
    timer: int
    bound: int | None
    buffers: int
    wire: float

    @property
    def rank(self) -> tuple:
        return (self.buffers, self.timer, round(self.wire, 1))


def number(text: str) -> float:
    return float(text.replace(",", ""))


def summary_rounds(stdout: str) -> list[Round]:
    rounds = []
    for line in stdout.splitlines():
        match = re.match(r"\s*round (\d+)\b(.*)$", line)
        if not match:
            continue
        rest = match.group(2)
        timer = re.search(r"(\d+)(?: short)? by the timer", rest)
        buffers = re.search(r"(\d+) buffers", rest)
        wire = re.search(r"scan wire ([\d,]+(?:\.\d+)?) um", rest)
        assert timer and buffers and wire, f"round line without the timer's count, buffers or wire: {line!r}"
        model = re.search(r"(\d+) short by the model", rest)
        bound = re.search(r"tail bound (\d+)", rest)
        rounds.append(Round(int(match.group(1)), bool(re.search(r"\bwritten\b", rest)),
                            int(model.group(1)) if model else None, int(timer.group(1)),
                            int(bound.group(1)) if bound else None, int(buffers.group(1)),
                            number(wire.group(1))))
    return rounds


def hops_short_line(stdout: str) -> tuple[int, int]:
    """Hops short of hold before and after by the timer, from the summary."""
    match = re.search(r"hops short of hold\s+\d+ before, \d+ after by the model, (\d+) before, (\d+) after "
                      r"by the timer", stdout)
    assert match, f"the summary gives no hops short of hold by the timer\n{stdout}"
    return int(match.group(1)), int(match.group(2))


def chain_timer_figures(text: str) -> list[int]:
    """The timer-after column of the reorder's table in chains.txt."""
    lines = text.splitlines()
    header = next((k for k, line in enumerate(lines) if line.startswith("chain") and "timer after" in line), None)
    assert header is not None, "chains.txt has no table with a timer-after column"
    columns = re.split(r"\s{2,}", lines[header].strip())
    column = columns.index("timer after")
    figures = []
    for line in lines[header + 2:]:
        if not line.strip():
            break
        figures.append(int(re.split(r"\s{2,}", line.strip())[column]))
    assert figures, "the reorder's table in chains.txt has no rows"
    return figures


def cell_hops(report: dict) -> list[str]:
    """Receiving cell of every hop from one scan cell straight to the next."""
    receiving = []
    for chain in report["chains"]:
        for before, after in zip(chain["elements"], chain["elements"][1:]):
            if before["kind"] == "cell" and after["kind"] == "cell":
                receiving.append(after["instance"])
    return receiving


class RoundsBench:
    def __init__(self):
        self.bench = Bench(workspace())

        def reorder(name: str) -> ReorderResult:
            options = self.bench.arguments(self.bench.skewed) | {"--margin": [f"{VARIANTS[name]:g}"]}
            return self.bench.reorder(f"rounds-{name}", options)

        def bad_weight() -> ReorderResult:
            options = self.bench.arguments(self.bench.skewed) | {"--setup-weight": ["-1"]}
            return self.bench.reorder("rounds-bad-setup-weight", options)

        with ThreadPoolExecutor(3) as pool:
            jobs = {name: pool.submit(reorder, name) for name in VARIANTS}
            refused = pool.submit(bad_weight)
            stitched = {corner: pool.submit(self.hold_slacks, self.bench.skewed, corner) for corner in CORNERS}
            self.results: dict[str, ReorderResult] = {name: jobs[name].result() for name in VARIANTS}
            self.bad_weight = refused.result()
            self.stitched = {corner: job.result() for corner, job in stitched.items()}
        for result in self.results.values():
            result.require_success()

        def replayed_slacks(name: str):
            replayed = replay_reorder(self.bench, self.results[name], f"replay-rounds-{name}")
            return {corner: self.hold_slacks(replayed.database, corner) for corner in CORNERS}

        with ThreadPoolExecutor(3) as pool:
            self.replayed = dict(zip(VARIANTS, pool.map(replayed_slacks, VARIANTS)))

    def hold_slacks(self, database, corner: str) -> dict[str, float]:
        """Hold slack at every SI pin, timed as a fresh session of the reorder's timer would."""
        folder = self.bench.work.folder(f"rounds-slack-{corner}")
        script = folder / "slack.tcl"
        reads = "".join(f"read_liberty {tcl_word(path)}\n" for path in corner_liberty(corner))
        # The placement estimate comes before the clocks are propagated, as in the reorder's
        # own processes, so that the clock nets get no wire parasitics there either
        script.write_text(f"""{reads}read_db {tcl_word(database)}
set ::clock_tree_built 1
source {tcl_word(RC_SCRIPT)}
read_sdc {tcl_word(SHIFT_SDC)}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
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
        return slacks

    def timer_figures(self, slacks: dict, report: dict, margin: float) -> tuple[int, int]:
        """Hops below the margin at the worse corner, and the buffers they ask for, from a fresh timing."""
        short = 0
        buffers = 0
        for name in cell_hops(report):
            assert name in slacks["slow"] and name in slacks["fast"], f"no hold slack at {name}/SI"
            worst = min(slacks["slow"][name], slacks["fast"][name])
            short += worst < margin
            buffers += math.ceil(max(0.0, margin - worst) / BUFFER_DELAY_PS - 1e-9)
        return short, buffers


@pytest.fixture(scope="module")
def rounds() -> RoundsBench:
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    return RoundsBench()


# Summary

@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_summary_gives_round_zero_and_every_timed_round(rounds, variant):
    stdout = rounds.results[variant].run.stdout
    found = summary_rounds(stdout)
    assert found and found[0].number == 0, f"no round 0 line for the stitched order\n{stdout}"
    assert "stitched" in next(line for line in stdout.splitlines() if re.match(r"\s*round 0\b", line))
    assert [r.number for r in found] == list(range(len(found))), f"rounds {[r.number for r in found]}"
    assert 2 <= len(found) <= 5, f"{len(found) - 1} timed rounds, the small case needs at least one, four at most"
    for timed in found[1:]:
        assert timed.model is not None and timed.bound is not None, \
            f"round {timed.number} gives no model count or tail bound\n{stdout}"
        assert timed.bound >= timed.model, f"round {timed.number}: bound {timed.bound} below the model's count"


def test_margin_of_35_ps_times_several_rounds(rounds):
    # otherwise the ranking below sees only one timed round
    found = summary_rounds(rounds.results["margin-35"].run.stdout)
    assert len(found) >= 3, rounds.results["margin-35"].run.stdout


@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_written_round_ranks_best(rounds, variant):
    stdout = rounds.results[variant].run.stdout
    found = summary_rounds(stdout)
    written = [r for r in found if r.written]
    assert len(written) == 1, f"{len(written)} rounds marked written\n{stdout}"
    best = min(r.rank for r in found)
    assert written[0].rank == best, f"round {written[0].number} was written, but another ranks above it\n{stdout}"


@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_rounds_stop_once_the_best_meets_its_bound(rounds, variant):
    stdout = rounds.results[variant].run.stdout
    found = summary_rounds(stdout)
    best = found[0]
    for previous, following in zip(found[1:], found[2:]):
        if previous.rank < best.rank:
            best = previous
        elif best.number > 0 and best.timer <= best.bound:
            pytest.fail(f"round {following.number} ran although round {previous.number} did not rank above "
                        f"round {best.number}, which meets its tail bound\n{stdout}")


@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_warning_when_the_written_order_misses_its_bound(rounds, variant):
    stdout = rounds.results[variant].run.stdout
    written = next(r for r in summary_rounds(stdout) if r.written)
    warned = any("warning" in line.lower() and "bound" in line.lower() for line in stdout.splitlines())
    missed = written.bound is not None and written.timer > written.bound
    assert warned == missed, f"round {written.number}: {written.timer} short by the timer against a bound of " \
                             f"{written.bound}, warning {'given' if warned else 'missing'}\n{stdout}"


@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_timer_figures_agree_across_summary_and_report(rounds, variant):
    result = rounds.results[variant]
    found = summary_rounds(result.run.stdout)
    written = next(r for r in found if r.written)
    before, after = hops_short_line(result.run.stdout)
    assert after == written.timer, f"after by the timer {after}, written round {written.timer}"
    assert before == found[0].timer, f"before by the timer {before}, round 0 {found[0].timer}"
    figures = chain_timer_figures((result.out / "chains.txt").read_text())
    assert sum(figures) == after, f"chains.txt timer after {figures}, summary {after}"


# Fresh timing

@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_written_order_times_as_reported(rounds, variant):
    result = rounds.results[variant]
    written = next(r for r in summary_rounds(result.run.stdout) if r.written)
    short, buffers = rounds.timer_figures(rounds.replayed[variant], result.report, VARIANTS[variant])
    assert (short, buffers) == (written.timer, written.buffers), \
        f"a fresh timing of the replayed list finds {short} hops short and {buffers} buffers, the summary's " \
        f"round {written.number} {written.timer} and {written.buffers}"


@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_stitched_order_times_as_reported(rounds, variant):
    result = rounds.results[variant]
    stitched = summary_rounds(result.run.stdout)[0]
    short, buffers = rounds.timer_figures(rounds.stitched, rounds.bench.stitched.report, VARIANTS[variant])
    assert (short, buffers) == (stitched.timer, stitched.buffers), \
        f"a fresh timing finds {short} hops short and {buffers} buffers, round 0 {stitched.timer} " \
        f"and {stitched.buffers}"


# Options

def test_negative_setup_weight_is_refused(rounds):
    message = assert_bad_input(rounds.bad_weight, "--setup-weight")
    assert "-1" in message.replace("--setup-weight", ""), f"the message does not give the value: {message!r}"


def test_setup_weight_help():
    text = option_help("reorder", "--setup-weight")
    assert "setup" in text and re.search(r"\b1\b", text), f"--setup-weight help: {text}"
