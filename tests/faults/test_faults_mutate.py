import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mutate  # noqa: E402

PYTHON = '''\
"""Module docstring with a < b and DHLx1."""

LIMIT = 3  # a comment with == in it


def pick(a, b, edge):
    """A docstring, never mutated: rise and fall."""
    # a comment line with 1 and 2
    if a < b and edge == "rise":
        return "DHLx1_ASAP7_75t_R"
    message = f"edge {a > b} of {edge}"
    scale = 0.95
    return b
'''

TCL = '''\
# a comment with 1 < 2
array set options {
    begin {-design -stage}
    commit {}
}
proc pick {a b} {
    if {$a < $b && $b ne "NULL"} {
        error "a message with 5 < 6 and SE"
    }
    set pin [$inst findITerm SE]
    set_timing_derate -early 0.95
    return [lindex $a 0]
}
'''


def by_line(sites):
    found = {}
    for site in sites:
        found.setdefault(site.line, set()).add((site.operator, site.mutated))
    return found


def test_python_operators():
    found = by_line(mutate.python_sites(PYTHON))
    # docstrings, comments and blank lines hold no site
    assert not {1, 2, 7, 8} & set(found)
    assert ("off-by-one", "LIMIT = 4  # a comment with == in it") in found[3]
    assert ("off-by-one", "LIMIT = 2  # a comment with == in it") in found[3]
    assert ("delete-line", "pass") in found[3]
    line = found[9]
    assert ("flip-comparison", '    if a >= b and edge == "rise":') in line
    assert ("flip-comparison", '    if a < b and edge != "rise":') in line
    assert ("swap-and-or", '    if a < b or edge == "rise":') in line
    assert ("negate-condition", '    if not (a < b and edge == "rise"):') in line
    assert ("swap-name", '    if a < b and edge == "fall":') in line
    assert ("swap-name", '        return "DLLx1_ASAP7_75t_R"') in found[10]
    assert ("scale-constant", "    scale = 1.0") in found[12]
    # an f-string only builds text, so only its whole statement can go
    assert found[11] == {("delete-line", "    pass")}


def test_tcl_operators():
    found = by_line(mutate.tcl_sites(TCL))
    assert 1 not in found
    # a braced list is data, so its lines are never deleted
    assert not any(op == "delete-line" for op, _ in found.get(3, set()) | found.get(4, set()))
    line = found[7]
    assert ("flip-comparison", '    if {$a >= $b && $b ne "NULL"} {') in line
    assert ("flip-comparison", '    if {$a < $b && $b eq "NULL"} {') in line
    assert ("swap-and-or", '    if {$a < $b || $b ne "NULL"} {') in line
    assert ("negate-condition", '    if {!($a < $b && $b ne "NULL")} {') in line
    # a message is text, not code
    assert all(op == "delete-line" for op, _ in found[8])
    assert ("swap-name", "    set pin [$inst findITerm SI]") in found[10]
    assert ("scale-constant", "    set_timing_derate -early 1.0") in found[11]
    assert ("off-by-one", "    return [lindex $a 1]") in found[12]
    assert ("delete-line", "") in found[12]


def test_the_fec_blocks_clocks_swap_with_each_other():
    line = "create_clock -name clk_io -period $io_period [get_ports clk_io]"
    found = {site.mutated for site in mutate.tcl_sites(line) if site.operator == "swap-name"}
    assert found == {"create_clock -name clk_core -period $io_period [get_ports clk_io]",
                     "create_clock -name clk_io -period $io_period [get_ports clk_core]"}
    # a variable that holds a clock's name is no name
    assert not [site for site in mutate.tcl_sites("set clk_io_budget $clk_io")
                if site.operator == "swap-name"]


def test_mutants_are_checked_for_building():
    assert mutate.builds("x.py", "x = 1\n")
    assert not mutate.builds("x.py", "if x:\n")
    assert mutate.builds("x.tcl", "if {1} {\n  set a 1\n}\n")
    assert not mutate.builds("x.tcl", "if {1} {\n  set a 1\n")


def test_table_round_trip(tmp_path):
    row = mutate.Row(id="F01", group="flow", file="a.tcl", line=3, operator="delete-line",
                     original='\tputs "a\tb"', mutated="", check="true", status="drawn")
    path = tmp_path / "table.tsv"
    mutate.write_table(path, [row])
    assert mutate.read_table(path) == [row]


def test_equivalent_needs_a_reason(tmp_path):
    path = tmp_path / "table.tsv"
    path.write_text("\t".join(mutate.COLUMNS) + "\n"
                    "F01\tflow\ta.tcl\t3\tdelete-line\tset a 1\t\ttrue\tequivalent\n")
    try:
        mutate.read_table(path)
    except SystemExit as error:
        assert "reason" in str(error)
    else:
        raise AssertionError("an equivalent row without a reason was accepted")
