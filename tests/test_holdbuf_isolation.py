"""count-hold-buffers on a final netlist that holds the reorder's isolation buffers."""

from __future__ import annotations

import json
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "unit" / "checks"))
import checks_support as support  # noqa: E402

from basilisk import holdbuf  # noqa: E402
from basilisk.model import CheckFailed  # noqa: E402

CASES = support.CASES
STITCHED = CASES / "holdbuf_stitched.v"
SCANDEF = CASES / "holdbuf.scandef"

# buffers on scan paths in ISOLATED, whichever name the repair's buffer has
COUNTED = 3

# Isolation buffers on the hops r0 to r1 and r1 to r2, and the hop into r1
# buffered by repair behind the first of them
ISOLATED = """
  wire bsk_iso_0_y, bsk_iso_1_y, h1;
  BUFx2_ASAP7_75t_R bsk_iso_0 (.A(n0), .Y(bsk_iso_0_y));
  BUFx2_ASAP7_75t_R {repair} (.A(bsk_iso_0_y), .Y(h1));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(n0), .SE(scan_en), .SI(h1), .QN(n1));
  AND2x2_ASAP7_75t_R g0 (.A(n1), .B(d_in), .Y(f1));
  BUFx2_ASAP7_75t_R bsk_iso_1 (.A(n1), .Y(bsk_iso_1_y));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(f1), .SE(scan_en), .SI(bsk_iso_1_y), .QN(n2));
"""


def final_netlist(tmp_path: Path, body: str, name: str = "final.v") -> str:
    """The stitched netlist with r1, g0 and r2 given by body."""
    kept = []
    for line in STITCHED.read_text().splitlines():
        if any(f" {instance} (" in line for instance in ("r1", "g0", "r2")):
            continue
        kept.append(line)
    text = "\n".join(kept)
    text = text[:text.rindex("endmodule")] + body + "endmodule\n"
    path = tmp_path / name
    path.write_text(text)
    return str(path)


@pytest.fixture(scope="module")
def liberty():
    return [str(path) for path in support.kit_liberty()]


def arguments(liberty, tmp_path, netlist, inserted, since=STITCHED):
    log = tmp_path / "5_1_grt.log"
    log.write_text(f"[INFO RSZ-0032] Inserted {inserted} hold buffers.\n" if inserted
                   else "[INFO RSZ-0033] No hold violations found.\n")
    values = dict(netlist=netlist, liberty=liberty, db=None, since=str(since), chains=None,
                  scandef=str(SCANDEF), scan_out=None, repair_logs=[str(log)],
                  out=str(tmp_path / "holdbuf.json"), dry_run=False)
    return SimpleNamespace(**values)


def report_of(tmp_path) -> dict:
    return json.loads((tmp_path / "holdbuf.json").read_text())


def test_isolation_buffers_are_counted_on_scan_paths(liberty, tmp_path):
    netlist = final_netlist(tmp_path, ISOLATED.format(repair="hold1"))
    assert holdbuf.run(arguments(liberty, tmp_path, netlist, inserted=1)) == 0
    report = report_of(tmp_path)
    counted = {cell["instance"]: cell["feeds"] for cell in report["cells"]}
    assert counted == {"bsk_iso_0": "r1/SI", "hold1": "r1/SI", "bsk_iso_1": "r2/SI"}
    assert report["total"] == 3
    assert report["chains"] == {"chain_0": 3}
    assert report["isolation_cells"] == 2
    assert report["repair_total"] == 1
    assert report["repair_bound"] == 3


@pytest.mark.parametrize("inserted, repair, bound", [
    (0, "hold1", 3),        # one hold cell, then the two isolation cells
    (2, "late1", 4),        # the logs, then the two isolation cells
    (3, "late1", 5),
    (4, "hold1", 6),        # the logs above the one hold cell
])
def test_bound_is_the_larger_of_the_logs_and_the_named_cells_plus_isolation(liberty, tmp_path, inserted, repair, bound):
    netlist = final_netlist(tmp_path, ISOLATED.format(repair=repair))
    args = arguments(liberty, tmp_path, netlist, inserted=inserted)
    if COUNTED <= bound:
        assert holdbuf.run(args) == 0
    else:
        with pytest.raises(CheckFailed):
            holdbuf.run(args)
    report = report_of(tmp_path)
    assert report["total"] == COUNTED
    assert report["isolation_cells"] == 2
    assert report["repair_total"] == inserted
    assert report["repair_bound"] == bound


def test_a_count_above_the_bound_still_fails(liberty, tmp_path):
    # three counted, no hold violations logged, and the only named cells are the two isolation buffers
    netlist = final_netlist(tmp_path, ISOLATED.format(repair="late1"))
    with pytest.raises(CheckFailed, match="3 buffers counted"):
        holdbuf.run(arguments(liberty, tmp_path, netlist, inserted=0))
    report = report_of(tmp_path)
    assert (report["total"], report["isolation_cells"], report["repair_bound"]) == (3, 2, 2)


def test_without_isolation_a_renamed_buffer_fails_as_before(liberty, tmp_path):
    body = """
  wire h1;
  BUFx2_ASAP7_75t_R late1 (.A(n0), .Y(h1));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(n0), .SE(scan_en), .SI(h1), .QN(n1));
  AND2x2_ASAP7_75t_R g0 (.A(n1), .B(d_in), .Y(f1));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(f1), .SE(scan_en), .SI(n1), .QN(n2));
"""
    netlist = final_netlist(tmp_path, body)
    with pytest.raises(CheckFailed):
        holdbuf.run(arguments(liberty, tmp_path, netlist, inserted=0))
    report = report_of(tmp_path)
    assert (report["total"], report["isolation_cells"], report["repair_bound"]) == (1, 0, 0)


def test_an_isolation_buffer_of_the_stitched_netlist_is_not_added(liberty, tmp_path):
    kept = """
  wire bsk_iso_0_y;
  BUFx2_ASAP7_75t_R bsk_iso_0 (.A(n0), .Y(bsk_iso_0_y));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(n0), .SE(scan_en), .SI(bsk_iso_0_y), .QN(n1));
  AND2x2_ASAP7_75t_R g0 (.A(n1), .B(d_in), .Y(f1));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(f1), .SE(scan_en), .SI(n1), .QN(n2));
"""
    stitched = Path(final_netlist(tmp_path, kept, name="stitched.v"))
    netlist = final_netlist(tmp_path, ISOLATED.format(repair="hold1"))
    assert holdbuf.run(arguments(liberty, tmp_path, netlist, inserted=0, since=stitched)) == 0
    report = report_of(tmp_path)
    counted = {cell["instance"] for cell in report["cells"]}
    assert counted == {"hold1", "bsk_iso_1"}
    assert report["isolation_cells"] == 1
    assert report["repair_bound"] == 2


def test_an_isolation_buffer_with_a_functional_load_is_not_on_a_scan_path(liberty, tmp_path):
    body = ISOLATED.format(repair="hold1").replace(".A(n1), .B(d_in)", ".A(bsk_iso_1_y), .B(d_in)")
    netlist = final_netlist(tmp_path, body)
    assert holdbuf.run(arguments(liberty, tmp_path, netlist, inserted=1)) == 0
    report = report_of(tmp_path)
    assert {cell["instance"] for cell in report["cells"]} == {"bsk_iso_0", "hold1"}
    assert report["total"] == 2


def test_command_line_names_the_isolation_cells(liberty, tmp_path):
    support.require("openroad")
    netlist = final_netlist(tmp_path, ISOLATED.format(repair="late1"))
    log = tmp_path / "grt.log"
    out = tmp_path / "count.json"
    command = [str(support.ROOT / "bin" / "basilisk"), "count-hold-buffers", "--netlist", netlist,
               "--since", str(STITCHED), "--scandef", str(SCANDEF), "--repair-log", str(log), "--out", str(out)]
    for path in liberty:
        command += ["--liberty", path]

    log.write_text("[INFO RSZ-0032] Inserted 3 hold buffers.\n")
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold buffers on scan paths: 3" in result.stdout
    assert json.loads(out.read_text())["isolation_cells"] == 2

    out.unlink()
    log.write_text("[INFO RSZ-0033] No hold violations found.\n")
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "check failed" in result.stderr
    report = json.loads(out.read_text())
    assert (report["total"], report["repair_bound"]) == (3, 2)
