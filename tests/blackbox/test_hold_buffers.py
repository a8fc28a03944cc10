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
def count(work, tmp_path, final, repair_log=REPAIR_LOG, chains="chains.scandef",
          hold_names=True):
    for name in ("stitched.v", f"{final}.v", chains):
        shutil.copyfile(CASE / name, tmp_path / name)
    # Without the hold repair's names, the logs alone bound the count
    if not hold_names:
        netlist = tmp_path / f"{final}.v"
        netlist.write_text(re.sub(r"\bhold_(\w+) \(", r"late_\1 (", netlist.read_text()))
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
    result, _out = count(work, tmp_path, "final_series", repair_log=short, hold_names=False)
    assert result.returncode == 1, f"3 buffers on scan paths passed against 2 inserted\n{result.describe()}"


def test_missing_repair_line_fails(work, tmp_path):
    quiet = "[INFO RSZ-0094] Found 0 endpoints with setup violations.\n" \
            "[INFO RSZ-0033] No hold violations found.\n"
    result, _out = count(work, tmp_path, "final_series", repair_log=quiet, hold_names=False)
    assert result.returncode in (1, 2), f"a repair log without 'Inserted N hold buffers' passed\n" \
                                        f"{result.describe()}"
    assert "Traceback" not in result.stderr
    assert error_lines(result.stderr), "no message on standard error"


# Repair bound from the logs and from the hold cells

def inserted(buffers: int) -> str:
    return f"[INFO RSZ-0046] Found 2 endpoints with hold violations.\n" \
           f"[INFO RSZ-0032] Inserted {buffers} hold buffers.\n"


NO_VIOLATIONS = "[INFO RSZ-0033] No hold violations found.\n"
NEITHER_LINE = "[INFO RSZ-0094] Found 0 endpoints with setup violations.\n" \
               "[INFO RSZ-0046] Found 2 endpoints with hold violations.\n"


def case_netlist(name: str) -> str:
    return (CASE / f"{name}.v").read_text()


def renamed(text: str, renames: dict[str, str]) -> str:
    for old, new in renames.items():
        text, found = re.subn(rf"(?m)^(\s*\w+\s+){re.escape(old)}(\s*\()", rf"\g<1>{new}\g<2>", text)
        assert found == 1, f"no instance {old} in the case netlist"
    return text


def with_cells(text: str, wires: list[str], cells: list[str]) -> str:
    """Declares the wires after the last wire of the netlist and puts the cells before endmodule."""
    lines = text.splitlines()
    last_wire = max(index for index, line in enumerate(lines) if line.strip().startswith("wire "))
    lines[last_wire + 1:last_wire + 1] = [f"  wire {wire};" for wire in wires]
    end = lines.index("endmodule")
    lines[end:end] = [f"  {cell}" for cell in cells]
    return "\n".join(lines) + "\n"


def count_against(work, tmp_path, final: str, logs: list[str] | None, stitched: str | None = None):
    (tmp_path / "stitched.v").write_text(stitched if stitched is not None else case_netlist("stitched"))
    (tmp_path / "final.v").write_text(final)
    shutil.copyfile(CASE / "chains.scandef", tmp_path / "chains.scandef")

    log_args = []
    for name, text in zip(("repair", "repair_again"), logs or []):
        log = tmp_path / f"{name}.log"
        log.write_text(text)
        log_args += ["--repair-log", log]

    out = tmp_path / "counts.json"
    result = run([BASILISK, "count-hold-buffers", "--netlist", tmp_path / "final.v",
                  "--scandef", tmp_path / "chains.scandef", "--since", tmp_path / "stitched.v",
                  *work.liberty_args(), *log_args, "--out", out])
    return result, out


def repair_figures(out) -> tuple:
    assert out.is_file(), "no JSON written"
    report = json.loads(out.read_text())
    return report.get("repair_total"), report.get("repair_cells"), report.get("repair_bound")


def check_failure(result, tmp_path) -> str:
    """The one 'check failed' message, without the case folder, whose digits would pass for figures."""
    assert "Traceback" not in result.stderr, result.describe()
    lines = error_lines(result.stderr)
    assert len(lines) == 1, f"expected one message on standard error\n{result.describe()}"
    assert lines[0].startswith("basilisk: check failed:"), result.describe()
    return lines[0].replace(str(tmp_path), "")


def names_figure(message: str, figure: int) -> bool:
    return re.search(rf"(?<![\w.\[]){figure}(?![\w\]]|\.\d)", message) is not None


# Spare cells on functional nets, clear of every scan path
SPARE_WIRES = ["spare_0", "spare_1", "spare_2"]
SPARE_BUFFERS = ["BUFx2_ASAP7_75t_R hold21 (.A(din[0]), .Y(spare_0));",
                 "BUFx2_ASAP7_75t_R hold22 (.A(spare_0), .Y(spare_1));",
                 "HB2xp67_ASAP7_75t_R hold23 (.A(spare_1), .Y(spare_2));"]
NOT_BUFFERS = ["INVx1_ASAP7_75t_R hold_inverter (.A(din[0]), .Y(spare_0));",
               "DFFHQNx1_ASAP7_75t_R hold_flop (.CLK(clk_a), .D(spare_0), .QN(spare_1));",
               "AND2x2_ASAP7_75t_R hold_gate (.A(spare_1), .B(din[1]), .Y(spare_2));"]
RENAMED_SERIES = {"hold_1": "resize_1", "hold_2": "resize_2", "hold_3": "resize_3"}


@pytest.mark.parametrize("final,logs,total,cells,bound,counted", [
    # three hold cells in series, the log short by two
    (case_netlist("final_series"), [inserted(1)], 1, 3, 3, 3),
    # the log's zero does not cap the count when the cells are there
    (case_netlist("final_series"), [NO_VIOLATIONS], 0, 3, 3, 3),
    # hold cells off the scan paths count as well
    (case_netlist("final_all"), [inserted(2)], 2, 6, 6, 4),
    (with_cells(renamed(case_netlist("final_series"), RENAMED_SERIES), SPARE_WIRES, SPARE_BUFFERS),
     [inserted(0)], 0, 3, 3, 3),
    # the logs the larger figure, summed
    (renamed(case_netlist("final_series"), RENAMED_SERIES), [inserted(2), inserted(1)], 3, 0, 3, 3),
], ids=["series", "no_violations_line", "all", "spare_buffers", "logs_larger"])
def test_count_within_the_larger_repair_figure(work, tmp_path, final, logs, total, cells, bound, counted):
    result, out = count_against(work, tmp_path, final, logs)

    assert result.returncode == 0, result.describe()
    assert reported_total(result, out) == counted
    assert repair_figures(out) == (total, cells, bound), out.read_text()


@pytest.mark.parametrize("renames,logs,total,cells,bound", [
    # logs the larger
    ({"hold_2": "resize_2", "hold_3": "resize_3"}, [inserted(2)], 2, 1, 2),
    # cells the larger
    ({"hold_3": "resize_3"}, [inserted(1)], 1, 2, 2),
], ids=["logs_larger", "cells_larger"])
def test_count_above_both_repair_figures_fails(work, tmp_path, renames, logs, total, cells, bound):
    final = renamed(case_netlist("final_series"), renames)
    result, out = count_against(work, tmp_path, final, logs)

    assert result.returncode == 1, f"3 buffers on scan paths passed against a bound of {bound}\n" \
                                   f"{result.describe()}"
    assert repair_figures(out) == (total, cells, bound), out.read_text()
    message = check_failure(result, tmp_path)
    missing = [figure for figure in (3, total, cells) if not names_figure(message, figure)]
    assert not missing, f"message does not name {missing}: {message!r}"


def test_hold_cell_of_the_stitched_netlist_is_not_a_repair_cell(work, tmp_path):
    stitched = renamed(case_netlist("stitched"), {"keep_buf": "hold_keep"})
    final = renamed(case_netlist("final_series"), {"keep_buf": "hold_keep", "hold_3": "resize_3"})
    result, out = count_against(work, tmp_path, final, [inserted(1)], stitched=stitched)

    assert result.returncode == 1, f"hold_keep of the stitched netlist was taken as a repair cell\n" \
                                   f"{result.describe()}"
    assert repair_figures(out) == (1, 2, 2), out.read_text()
    message = check_failure(result, tmp_path)
    assert names_figure(message, 3) and names_figure(message, 2), message


def test_hold_named_cell_that_is_no_buffer_is_not_a_repair_cell(work, tmp_path):
    final = renamed(case_netlist("final_series"), {"hold_2": "resize_2", "hold_3": "resize_3"})
    final = with_cells(final, SPARE_WIRES, NOT_BUFFERS)
    result, out = count_against(work, tmp_path, final, [inserted(1)])

    assert result.returncode == 1, f"an inverter, flop or gate named hold* was taken as a repair cell\n" \
                                   f"{result.describe()}"
    assert repair_figures(out) == (1, 1, 1), out.read_text()
    message = check_failure(result, tmp_path)
    assert names_figure(message, 3) and names_figure(message, 1), message


@pytest.mark.parametrize("logs,named", [
    ([NEITHER_LINE], "repair.log"),
    ([inserted(9), NEITHER_LINE], "repair_again.log"),
    (None, "--repair-log"),
], ids=["neither_line", "one_of_two", "no_log"])
def test_repair_log_is_needed_whatever_the_names(work, tmp_path, logs, named):
    result, out = count_against(work, tmp_path, case_netlist("final_all"), logs)

    assert result.returncode == 2, f"passed on six hold cells without a repair line\n{result.describe()}"
    assert "Traceback" not in result.stderr, result.describe()
    lines = error_lines(result.stderr)
    assert len(lines) == 1, f"expected one message on standard error\n{result.describe()}"
    assert named in lines[0], f"message does not name {named}: {lines[0]!r}"
    assert not out.exists(), "a report was written after bad input"
