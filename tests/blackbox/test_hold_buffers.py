"""basilisk count-hold-buffers on hand-made stitched and final netlists."""

import json
import re
import shutil

import pytest

from support import BASILISK, CASES, error_lines, run

CASE = CASES / "holdbuf"
REPAIR_LOG = "[INFO RSZ-0046] Found 6 endpoints with hold violations.\n" \
             "[INFO RSZ-0032] Inserted 9 hold buffers.\n"


# The command's row in the specification lists no Liberty, but a Verilog
# netlist cannot be read without one (the trace row pairs --netlist with
# --liberty), so the kit's Liberty is passed here too.
def count(work, tmp_path, final, repair_log=REPAIR_LOG, chains="chains.scandef"):
    for name in ("stitched.v", f"{final}.v", chains):
        shutil.copyfile(CASE / name, tmp_path / name)
    log = tmp_path / "repair.log"
    log.write_text(repair_log)
    out = tmp_path / "counts.json"
    option = "--scandef" if chains.endswith(".scandef") else "--chains"
    result = run([BASILISK, "count-hold-buffers", "--netlist", tmp_path / f"{final}.v",
                  option, tmp_path / chains, "--since", tmp_path / "stitched.v",
                  *work.liberty_args(), "--repair-log", log, "--out", out])
    return result, out


def reported_total(result, out) -> int:
    """The total on standard output, read as the first figure printed.

    The specification does not fix the line's form. A 'total' in the JSON, if
    there is one, must agree.
    """
    lines = [line for line in result.stdout.splitlines()
             if line.strip() and not re.match(r"\s*\[(INFO|WARNING)\s", line)]
    assert lines, f"nothing on standard output\n{result.describe()}"
    numbers = re.findall(r"(?<![\w.\[])\d+(?![\w.\]])", lines[0])
    assert numbers, f"no figure on the first line of standard output: {lines[0]!r}"
    total = int(numbers[0])
    report = json.loads(out.read_text())
    if isinstance(report, dict) and isinstance(report.get("total"), int):
        assert report["total"] == total, f"JSON total {report['total']} differs from stdout {total}"
    return total


@pytest.mark.parametrize("final,expected", [
    ("final_series", 3),   # three in series before one SI
    ("final_shared", 1),   # a buffer shared with a functional pin, and its feeder, count 0
    ("final_lockup", 1),   # in front of a lockup latch D pin
    ("final_kept", 1),     # the buffer of the stitched netlist is not counted
    ("final_port", 1),     # the scan-out port buffer is left out
    ("final_all", 4),
    ("stitched", 0),       # nothing was added
])
def test_count(work, tmp_path, final, expected):
    result, out = count(work, tmp_path, final)
    assert result.returncode == 0, result.describe()
    assert out.is_file(), "no JSON written"
    assert reported_total(result, out) == expected


def test_count_from_chain_report(work, tmp_path):
    result, out = count(work, tmp_path, "final_all", chains="chains.json")
    assert result.returncode == 0, result.describe()
    assert reported_total(result, out) == 4


def test_count_above_the_repair_total_fails(work, tmp_path):
    short = "[INFO RSZ-0032] Inserted 2 hold buffers.\n"
    result, _out = count(work, tmp_path, "final_series", repair_log=short)
    assert result.returncode == 1, f"3 buffers on scan paths passed against 2 inserted\n{result.describe()}"


def test_missing_repair_line_fails(work, tmp_path):
    quiet = "[INFO RSZ-0094] Found 0 endpoints with setup violations.\n" \
            "[INFO RSZ-0033] No hold violations found.\n"
    result, _out = count(work, tmp_path, "final_series", repair_log=quiet)
    assert result.returncode in (1, 2), f"a repair log without 'Inserted N hold buffers' passed\n" \
                                        f"{result.describe()}"
    assert "Traceback" not in result.stderr
    assert error_lines(result.stderr), "no message on standard error"
