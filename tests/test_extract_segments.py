import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent / "cases/unit/extract"))

import extract_kit  # noqa: E402
from basilisk.extract import NOT_STITCHED, extract  # noqa: E402
from basilisk.model import BasiliskError  # noqa: E402

DONT_TOUCH = "\n[[dont_touch]]\ncells = ['dt*']\nreason = 'hand-stitched test logic'\n"


def fixed(name, cells):
    return f"\n[[fixed_segment]]\nname = '{name}'\ncells = {cells!r}\n"


def run(tmp_path, case="segments.v", replace=None, extra_plan="", clocks=None, touch=()):
    netlist = extract_kit.netlist(case, replace)
    for name in touch:
        netlist.instances[name].dont_touch = True
    plan = extract_kit.test_plan(tmp_path, "base.toml", extra=extra_plan)
    return extract(netlist, plan, clocks or {"clk": "clk"})


def layout(design):
    return [(segment.name, [cell.instance for cell in segment.cells], segment.fixed) for segment in design.segments]


def test_fixed_segment_and_dont_touch_cells(tmp_path):
    design = run(tmp_path, extra_plan=fixed("cfg", ["f0", "f1", "a0"]) + DONT_TOUCH)
    assert layout(design) == [
        ("cfg", ["f0", "f1", "a0"], True),
        ("dont-touch run a2", ["a2", "dt1"], True),
        ("a1", ["a1"], False),
        ("a3", ["a3"], False),
    ]
    # dt2 has its scan input tied, and dt3 hangs on dt2, so both stay out
    assert design.unstitched == [("dt2", NOT_STITCHED), ("dt3", NOT_STITCHED)]
    assert sorted(design.cells) == ["a0", "a1", "a2", "a3", "dt1", "f0", "f1"]
    assert design.cells["dt1"].dont_touch and not design.cells["a2"].dont_touch


def test_dont_touch_flag_from_the_database(tmp_path):
    design = run(tmp_path, touch=["dt1", "dt2", "dt3"])
    assert ("dont-touch run a2", ["a2", "dt1"], True) in layout(design)
    assert [name for name, _ in design.unstitched] == ["dt2", "dt3"]


def test_fixed_segment_with_a_rise_to_fall_change(tmp_path):
    with pytest.raises(BasiliskError, match="segment bad holds a rise-to-fall change: "
                                            "a1 \\(clk:rise\\) before f0 \\(clk:fall\\)"):
        run(tmp_path, extra_plan=fixed("bad", ["f1", "a1", "a3", "f0"]))


def test_pattern_order_in_a_fixed_segment(tmp_path):
    design = run(tmp_path, extra_plan=fixed("run", ["f*", "a*"]))
    assert layout(design)[0] == ("run", ["f0", "f1", "a0", "a1", "a2", "a3"], True)


def test_fixed_segment_of_one_cell(tmp_path):
    design = run(tmp_path, extra_plan=fixed("alone", ["a3"]))
    assert layout(design)[0] == ("alone", ["a3"], True)
    assert sum(1 for segment in design.segments for cell in segment.cells if cell.instance == "a3") == 1


def test_dont_touch_across_edge_classes(tmp_path):
    replace = {"SDFHx1_ASAP7_75t_R dt1": "SDFLx1_ASAP7_75t_R dt1"}
    with pytest.raises(BasiliskError, match="dont-touch scan cell dt1 keeps its scan input from a2, but a2 is "
                                            "clk:rise and dt1 is clk:fall; the change needs a lockup latch"):
        run(tmp_path, replace=replace, extra_plan=DONT_TOUCH)


def test_dont_touch_cell_fed_by_logic(tmp_path):
    replace = {".SI(q_a2), .QN(q_dt1)": ".SI(n1), .QN(q_dt1)"}
    with pytest.raises(BasiliskError, match="dont-touch scan cell dt1: its SI pin is driven by u_use1/Y"):
        run(tmp_path, replace=replace, extra_plan=DONT_TOUCH)


def test_conflicting_orders(tmp_path):
    with pytest.raises(BasiliskError, match="a2 must be followed by both a3 \\(fixed segment pair\\) and dt1"):
        run(tmp_path, extra_plan=fixed("pair", ["a2", "a3"]) + DONT_TOUCH)
    with pytest.raises(BasiliskError, match="dt2 is dont-touch, not stitched but is also held in place "
                                            "\\(fixed segment held\\)"):
        run(tmp_path, extra_plan=fixed("held", ["a0", "dt2"]) + DONT_TOUCH)


# synchronizers

SYNC_CLOCKS = {"clk_a": "clk_a", "clk_b": "clk_b"}


def sync_run(tmp_path, extra_plan="", replace=None):
    return run(tmp_path, case="sync.v", extra_plan=extra_plan, clocks=SYNC_CLOCKS, replace=replace)


def test_synchronizers_found_by_structure(tmp_path):
    design = sync_run(tmp_path)
    segments = {segment.name: [cell.instance for cell in segment.cells] for segment in design.segments
                if segment.fixed}
    # t1 reaches t2 through a buffer, w1 reaches w2 through an inverter; x1 also
    # feeds logic, and v1 is fed by logic
    assert segments == {"synchronizer s1": ["s1", "s2"], "synchronizer t1": ["t1", "t2", "t3"],
                        "synchronizer w1": ["w1", "w2"]}
    assert [(design.cells[n].sync_group, design.cells[n].sync_stage) for n in ("s1", "s2", "t3")] == [
        ("s1", 0), ("s1", 1), ("t1", 2)]
    assert design.cells["x1"].sync_group is None and design.cells["v1"].sync_group is None


def test_synchronizer_from_the_plan(tmp_path):
    design = sync_run(tmp_path, "\n[[synchronizer]]\nstages = ['v1', 'v2']\n")
    assert ("synchronizer v1", ["v1", "v2"], True) in layout(design)


def test_synchronizer_with_its_first_stage_excluded(tmp_path):
    design = sync_run(tmp_path, "\n[[exclude]]\ncells = ['s1']\nreason = 'synchronizer first stage'\n")
    assert ("s1", "synchronizer first stage") in design.unstitched
    assert ("s2", ["s2"], False) in layout(design)
    assert (design.cells["s2"].sync_group, design.cells["s2"].sync_stage) == ("s1", 1)


def test_synchronizer_with_its_last_stage_excluded(tmp_path):
    with pytest.raises(BasiliskError, match="synchronizer s1: stage s1 is stitched but the next stage s2 is not "
                                            "\\(kept out\\)"):
        sync_run(tmp_path, "\n[[exclude]]\ncells = ['s2']\nreason = 'kept out'\n")


def test_listed_synchronizer_checks(tmp_path):
    with pytest.raises(BasiliskError, match="synchronizer stages are not in one edge class: "
                                            "src \\(clk_a:rise\\), s1 \\(clk_b:rise\\)"):
        sync_run(tmp_path, "\n[[synchronizer]]\nstages = ['src', 's1']\n")
    with pytest.raises(BasiliskError, match="synchronizer stage s2 does not drive the D pin of s1"):
        sync_run(tmp_path, "\n[[synchronizer]]\nstages = ['s2', 's1']\n")


def test_fixed_segment_holding_a_synchronizer(tmp_path):
    design = sync_run(tmp_path, fixed("crossing", ["s1", "s2", "x2"]))
    assert layout(design)[0] == ("crossing", ["s1", "s2", "x2"], True)
    assert design.cells["s1"].sync_group == "s1"
