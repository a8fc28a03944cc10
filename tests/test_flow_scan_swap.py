"""The scan swap hook of the floorplan stage, on small netlists."""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "unit" / "swap"


def run_swap(netlist: str, top: str, plan: str) -> subprocess.CompletedProcess:
    env = dict(os.environ, PROJECT_ROOT=str(ROOT), TEST_PLAN=str(CASE / plan),
               SWAP_NETLIST=str(CASE / netlist), SWAP_TOP=top,
               FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CASE / "run_swap.tcl")],
                          env=env, capture_output=True, text=True, timeout=300)


def swapped(result) -> dict:
    found = {}
    for line in result.stdout.splitlines():
        if line.startswith("SWAPPED "):
            _, name, master, se_net = line.split()
            found[name] = (master, se_net)
    return found


def test_every_flop_gets_its_scan_master_and_scan_enable():
    result = run_swap("good.v", "swap_good", "plan.toml")
    assert result.returncode == 0, result.stdout + result.stderr
    cells = swapped(result)
    assert cells["r1"] == ("SDFHx1_ASAP7_75t_R", "scan_en")
    assert cells["f1"] == ("SDFLx1_ASAP7_75t_R", "scan_en")
    assert "2 flops swapped, 2 scan flops, 0 excluded" in result.stdout


def test_a_flop_without_scan_twin_stops_the_swap():
    result = run_swap("x4.v", "swap_x4", "plan.toml")
    assert result.returncode != 0
    assert "f1 (DFFLQx4_ASAP7_75t_R)" in result.stdout + result.stderr
    assert "SWAPPED" not in result.stdout


def test_an_excluded_flop_with_a_reason_is_left_alone():
    result = run_swap("x4.v", "swap_x4", "plan_exclude.toml")
    assert result.returncode == 0, result.stdout + result.stderr
    cells = swapped(result)
    assert cells["r1"][0] == "SDFHx1_ASAP7_75t_R"
    assert cells["f1"][0] == "DFFLQx4_ASAP7_75t_R"
    assert "1 excluded by the test plan" in result.stdout
