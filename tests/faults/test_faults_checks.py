import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]


def copy_into(tmp_path, *paths):
    for path in paths:
        source = ROOT / path
        target = tmp_path / path
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, target)
    return tmp_path


def check(script, root, tmp_path, *extra):
    result = subprocess.run([sys.executable, str(HERE / script), "--root", str(root),
                             "--work", str(tmp_path / "work"), *extra],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def test_constraints_pass_and_a_changed_derate_fails(tmp_path):
    root = copy_into(tmp_path / "root", "tests/cases/fft/constraints", "signoff/fft.limits.toml")
    code, out = check("check_sdc.py", root, tmp_path, "--no-signoff")
    assert code == 0, out

    sdc = root / "tests/cases/fft/constraints/fft.sdc"
    text = sdc.read_text()
    assert "set_timing_derate -early 0.95\n" in text
    sdc.write_text(text.replace("set_timing_derate -early 0.95\n", "set_timing_derate -early 0.97\n"))
    code, out = check("check_sdc.py", root, tmp_path, "--no-signoff")
    assert code == 1
    assert "derates:" in out and "0.97" in out


def test_a_missing_limits_file_fails(tmp_path):
    root = copy_into(tmp_path / "root", "tests/cases/fft/constraints")
    code, out = check("check_sdc.py", root, tmp_path, "--no-signoff")
    assert code == 1
    assert "figures cannot be read" in out


def test_fec_constraints_pass_and_a_budget_on_the_wrong_clock_fails(tmp_path):
    root = copy_into(tmp_path / "root", "tests/cases/fec/constraints", "signoff/fec.limits.toml")
    code, out = check("check_fec_sdc.py", root, tmp_path, "--no-signoff")
    assert code == 0, out
    assert out.count("gives the func mode's figures") == 4
    assert out.count("stops with an error, as it must") == 5

    sdc = root / "tests/cases/fec/constraints/fec.sdc"
    text = sdc.read_text()
    line = "fec_port_budget clk_core $core_budget [get_ports rst_core] {}\n"
    assert line in text
    sdc.write_text(text.replace(line, line.replace("clk_core", "clk_io")))
    code, out = check("check_fec_sdc.py", root, tmp_path, "--no-signoff")
    assert code == 1
    assert "delays: ('rst_core', 'input', 'max', 'rise') = [('clk_io'" in out


def test_fec_constraints_fail_when_the_lockup_walk_lets_a_port_through(tmp_path):
    root = copy_into(tmp_path / "root", "tests/cases/fec/constraints", "signoff/fec.limits.toml")
    scope = root / "tests/cases/fec/constraints/fec_func_scope.tcl"
    text = scope.read_text()
    line = '      error "fec_func_scope: [get_full_name $latch] reaches a port on net [get_full_name $net]"\n'
    assert line in text
    scope.write_text(text.replace(line, ""))
    code, out = check("check_fec_sdc.py", root, tmp_path, "--no-signoff")
    assert code == 1
    assert "func, lockup latch reaches a port: fec_func.sdc (no mode or size set) FAILED" in out


def test_fec_constraints_fail_on_a_period_off_the_limit(tmp_path):
    root = copy_into(tmp_path / "root", "tests/cases/fec/constraints", "signoff/fec.limits.toml")
    periods = root / "tests/cases/fec/constraints/periods_reduced.tcl"
    periods.write_text(periods.read_text().replace("set io_period 1500", "set io_period 1400"))
    code, out = check("check_fec_sdc.py", root, tmp_path, "--no-signoff")
    assert code == 1
    assert "reduced func: fec_func.sdc (SIGNOFF_MODE=shift, BLOCK_SIZE=reduced) FAILED" in out
    assert "full func: fec_func.sdc (SIGNOFF_MODE=shift) gives the func mode's figures" in out


def test_fec_signoff_is_required_under_the_fault_runner(tmp_path):
    root = copy_into(tmp_path / "root", "tests/cases/fec/constraints", "signoff/fec.limits.toml")
    code, out = check("check_fec_sdc.py", root, tmp_path, "--origin", str(tmp_path / "none"),
                      "--require-signoff")
    assert code == 1
    assert "signoff --early not run: signoff/fec.toml is missing" in out


def test_swap_passes_and_se_on_the_wrong_pin_fails(tmp_path):
    root = copy_into(tmp_path / "root", "tcl/hooks/scan_swap.tcl", "flow/plan_tcl.py")
    code, out = check("check_swap.py", root, tmp_path)
    assert code == 0, out

    hook = root / "tcl/hooks/scan_swap.tcl"
    text = hook.read_text()
    assert "findITerm SE]" in text
    hook.write_text(text.replace("findITerm SE]", "findITerm SI]"))
    code, out = check("check_swap.py", root, tmp_path)
    assert code == 1
    assert "/SE is on" in out
