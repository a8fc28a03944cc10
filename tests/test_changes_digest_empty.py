"""The change-list library's netlist digest on a block with no instance."""

import hashlib
import subprocess
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SCRIPT = """
source {root}/tcl/basilisk.tcl
set db [ord::get_db]
set tech [odb::dbTech_create $db tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip empty]
puts "DIGEST [basilisk::netlist_digest $block]"
"""


def test_digest_of_an_empty_block_is_that_of_no_text():
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "digest.tcl"
        script.write_text(SCRIPT.format(root=ROOT))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=120)
    lines = [line for line in result.stdout.splitlines() if line.startswith("DIGEST ")]
    assert result.returncode == 0 and lines, result.stdout + result.stderr
    assert lines[0].split()[1] == hashlib.sha256(b"").hexdigest()
