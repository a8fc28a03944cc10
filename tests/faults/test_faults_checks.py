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
