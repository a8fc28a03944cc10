"""basilisk count-hold-buffers on a small hand-made final netlist."""

from __future__ import annotations

import json
import re
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

from basilisk import holdbuf  # noqa: E402
from basilisk.model import BasiliskError, CheckFailed  # noqa: E402

CASES = support.CASES
FINAL = CASES / "holdbuf_final.v"
STITCHED = CASES / "holdbuf_stitched.v"
SCANDEF = CASES / "holdbuf.scandef"


@pytest.fixture(scope="module")
def liberty():
    return [str(path) for path in support.kit_liberty()]


def arguments(liberty, tmp_path, **extra):
    log = tmp_path / "5_1_grt.log"
    if not log.exists():
        log.write_text("[INFO RSZ-0046] Found 6 endpoints with hold violations.\n"
                       "[INFO RSZ-0032] Inserted 6 hold buffers.\n")
    values = dict(netlist=str(FINAL), liberty=liberty, db=None, since=str(STITCHED),
                  chains=None, scandef=str(SCANDEF), scan_out=None,
                  repair_logs=[str(log)], out=str(tmp_path / "holdbuf.json"), dry_run=False)
    values.update(extra)
    return SimpleNamespace(**values)


def counted(report: dict) -> dict[str, str]:
    return {cell["instance"]: cell["feeds"] for cell in report["cells"]}


def test_counts_each_case(liberty, tmp_path):
    assert holdbuf.run(arguments(liberty, tmp_path)) == 0
    report = json.loads((tmp_path / "holdbuf.json").read_text())
    cells = counted(report)
    # three in series before r1/SI
    assert {name for name, feeds in cells.items() if feeds == "r1/SI"} == {"hold1", "hold2", "hold3"}
    # the buffer shared with a functional AND gate
    assert "split1" not in cells
    # the delay cell before the lockup D
    assert cells["hold4"] == "lk/D"
    # a hold buffer in front of a buffer of the stitched netlist, which is passed through
    assert cells["hold5"] == "r3/SI"
    assert "keep" not in cells
    # the buffer in front of the port buffer counts, the port buffer does not
    assert cells["hold6"] == "scan_out_0"
    assert "pbuf" not in cells
    left = {cell["instance"]: cell["reason"] for cell in report["left_out"]}
    assert left["pbuf"] == "drives scan-out port scan_out_0"
    assert left["keep"] == "in the stitched netlist"
    assert report["total"] == 6
    assert report["chains"] == {"chain_0": 6}
    assert report["repair_total"] == 6
    assert report["chained_from"] == "scandef"
    delay = {cell["instance"]: cell["delay_cell"] for cell in report["cells"]}
    assert delay["hold3"] and delay["hold4"] and not delay["hold1"]


def test_structure_gives_the_same_count(liberty, tmp_path):
    args = arguments(liberty, tmp_path, scandef=None, scan_out="scan_out*")
    assert holdbuf.run(args) == 0
    report = json.loads((tmp_path / "holdbuf.json").read_text())
    assert report["chained_from"] == "structure"
    assert report["total"] == 6
    # r4 has its SI tied low, so it is not chained
    assert report["chains"] == {"scan_out_0": 6}
    assert report["scan_inputs"] == 6


def test_structure_needs_a_scan_out_pattern(liberty, tmp_path):
    with pytest.raises(BasiliskError, match="--scan-out"):
        holdbuf.run(arguments(liberty, tmp_path, scandef=None))
    with pytest.raises(BasiliskError, match="no output port matches"):
        holdbuf.run(arguments(liberty, tmp_path, scandef=None, scan_out="so_*"))


def renamed_final(tmp_path) -> str:
    """The final case with its hold buffers under names that the hold repair does not give."""
    path = tmp_path / "renamed_final.v"
    path.write_text(re.sub(r"\bhold(\d+) \(", r"late\1 (", FINAL.read_text()))
    return str(path)


def test_more_than_the_repair_inserted_fails(liberty, tmp_path):
    log = tmp_path / "small.log"
    log.write_text("[INFO RSZ-0032] Inserted 2 hold buffers.\n"
                   "[INFO RSZ-0032] Inserted 3 hold buffers.\n")
    args = arguments(liberty, tmp_path, repair_logs=[str(log)], netlist=renamed_final(tmp_path))
    with pytest.raises(CheckFailed, match="6 buffers counted .* only 5 hold buffers .* only 0 "
                                          "hold repair cells"):
        holdbuf.run(args)
    report = json.loads((tmp_path / "holdbuf.json").read_text())
    assert (report["repair_total"], report["repair_cells"], report["repair_bound"]) == (5, 0, 5)


def test_hold_repair_cells_make_up_for_a_short_log(liberty, tmp_path):
    # OpenROAD 26Q2 reports only the last pass of its hold repair
    log = tmp_path / "4_1_cts.log"
    log.write_text("[INFO RSZ-0032] Inserted 2 hold buffers.\n")
    assert holdbuf.run(arguments(liberty, tmp_path, repair_logs=[str(log)])) == 0
    report = json.loads((tmp_path / "holdbuf.json").read_text())
    assert report["total"] == 6
    assert (report["repair_total"], report["repair_cells"], report["repair_bound"]) == (2, 6, 6)


def test_hold_repair_cells_need_to_be_new(liberty, tmp_path):
    stitched = tmp_path / "stitched.v"
    text = STITCHED.read_text()
    stitched.write_text(text[:text.rindex("endmodule")]
                        + "  BUFx2_ASAP7_75t_R hold1 (.A(d_in), .Y());\nendmodule\n")
    log = tmp_path / "4_1_cts.log"
    log.write_text("[INFO RSZ-0032] Inserted 2 hold buffers.\n")
    args = arguments(liberty, tmp_path, repair_logs=[str(log)], since=str(stitched))
    assert holdbuf.run(args) == 0
    report = json.loads((tmp_path / "holdbuf.json").read_text())
    assert (report["total"], report["repair_cells"], report["repair_bound"]) == (5, 5, 5)


def test_logs_add_up(liberty, tmp_path):
    cts = tmp_path / "4_1_cts.log"
    cts.write_text("[INFO RSZ-0033] No hold violations found.\n")
    grt = tmp_path / "5_1_grt.log"
    grt.write_text("[INFO RSZ-0032] Inserted 4 hold buffers.\n"
                   "[INFO RSZ-0032] Inserted 3 hold buffers.\n")
    args = arguments(liberty, tmp_path, repair_logs=[str(cts), str(grt)])
    assert holdbuf.run(args) == 0
    report = json.loads((tmp_path / "holdbuf.json").read_text())
    assert report["repair_total"] == 7
    assert [log["inserted"] for log in report["repair_logs"]] == [0, 7]


def test_a_log_without_repair_lines_fails(liberty, tmp_path):
    log = tmp_path / "3_place.log"
    log.write_text("[INFO GPL-0002] DBU: 1000\n")
    with pytest.raises(BasiliskError, match="has no hold repair line"):
        holdbuf.run(arguments(liberty, tmp_path, repair_logs=[str(log)]))
    with pytest.raises(BasiliskError, match="no --repair-log"):
        holdbuf.run(arguments(liberty, tmp_path, repair_logs=[]))
    assert not (tmp_path / "holdbuf.json").exists()


def test_unknown_chained_pin_is_bad_input(liberty, tmp_path):
    scandef = tmp_path / "bad.scandef"
    scandef.write_text(SCANDEF.read_text().replace("r2 ( IN SI )", "r9 ( IN SI )"))
    with pytest.raises(BasiliskError, match="instance r9 is not in the final netlist"):
        holdbuf.run(arguments(liberty, tmp_path, scandef=str(scandef)))


def test_command_line(liberty, tmp_path):
    support.require("openroad")
    log = tmp_path / "grt.log"
    log.write_text("[INFO RSZ-0032] Inserted 9 hold buffers.\n")
    out = tmp_path / "count.json"
    command = [str(support.ROOT / "bin" / "basilisk"), "count-hold-buffers",
               "--netlist", str(FINAL), "--since", str(STITCHED), "--scandef", str(SCANDEF),
               "--repair-log", str(log), "--out", str(out)]
    for path in liberty:
        command += ["--liberty", path]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stderr
    assert "hold buffers on scan paths: 6" in result.stdout
    assert json.loads(out.read_text())["total"] == 6

    out.unlink()
    log.write_text("[INFO RSZ-0032] Inserted 1 hold buffers.\n")
    command[command.index(str(FINAL))] = renamed_final(tmp_path)
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 1, result.stderr
    assert "check failed" in result.stderr

    result = subprocess.run(command + ["--dry-run"], capture_output=True, text=True, timeout=300)
    assert result.returncode == 1
    log.write_text("nothing\n")
    out.unlink(missing_ok=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 2
    assert "no hold repair line" in result.stderr
    assert not out.exists()


def test_chain_report_gives_the_same_count(liberty, tmp_path):
    args = arguments(liberty, tmp_path, scandef=None, chains=str(CASES / "holdbuf.json"))
    assert holdbuf.run(args) == 0
    report = json.loads((tmp_path / "holdbuf.json").read_text())
    assert report["chained_from"] == "chains"
    assert report["total"] == 6
    assert report["chains"] == {"chain_0": 6}
    with pytest.raises(BasiliskError, match="give --chains or --scandef, not both"):
        holdbuf.run(arguments(liberty, tmp_path, chains=str(CASES / "holdbuf.json")))


def test_database_input(liberty, tmp_path):
    db = support.build_db(FINAL, "holdbuf", tmp_path)
    log = tmp_path / "grt.log"
    log.write_text("[INFO RSZ-0032] Inserted 8 hold buffers.\n")
    out = tmp_path / "count.json"
    command = [str(support.ROOT / "bin" / "basilisk"), "count-hold-buffers", "--db", str(db),
               "--since", str(STITCHED), "--chains", str(CASES / "holdbuf.json"),
               "--repair-log", str(log), "--out", str(out)]
    for path in liberty:
        command += ["--liberty", path]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    report = json.loads(out.read_text())
    assert report["total"] == 6
    assert sorted(counted(report)) == ["hold1", "hold2", "hold3", "hold4", "hold5", "hold6"]
