import pytest

from basilisk.drop import check_fixed_segments, match_cells, read_rename_map
from basilisk.extract import NOT_STITCHED
from basilisk.model import RISE, BasiliskError, FixedSegmentSpec

from test_drop_support import cell_orders, column, released_plan, run_drop
from test_stitch_support import Builder


# Rename map

def write_map(tmp_path, text, name="rename.map"):
    path = tmp_path / name
    path.write_text(text, encoding="utf-8")
    return str(path)


OLD = {"a_reg", "b_reg", "c_reg", "u_core.windowed_q\\[3\\]$_DFF_P_"}
NEW = {"a_reg", "b_reg", "c_reg", "d_reg", "u_core.windowed_q\\[3\\]$_DFFE_PP_"}


def test_the_rename_map_reads_names_as_the_databases_spell_them(tmp_path):
    path = write_map(tmp_path, "# released name  new name\n\n"
                     "u_core.windowed_q\\[3\\]$_DFF_P_\tu_core.windowed_q\\[3\\]$_DFFE_PP_\n"
                     "   # an indented comment\n"
                     "a_reg b_reg\n"
                     "b_reg a_reg\n"
                     "c_reg c_reg\n")
    rename = read_rename_map(path, OLD, NEW)
    assert rename.pairs == {"u_core.windowed_q\\[3\\]$_DFF_P_": "u_core.windowed_q\\[3\\]$_DFFE_PP_",
                            "a_reg": "b_reg", "b_reg": "a_reg", "c_reg": "c_reg"}
    # a line that names one instance twice changes nothing and is no rename
    assert rename.renames == 3
    assert rename.released_line["a_reg"] == 5
    assert len(rename.digest) == 64


@pytest.mark.parametrize("text, names", [
    ("a_reg b_reg\nc_reg\n", ["line 2", "found 1 name"]),
    ("a_reg b_reg c_reg\n", ["line 1", "found 3 names"]),
    ("a_reg b_reg\nx_reg c_reg\n", ["line 2", "x_reg", "released database"]),
    ("a_reg y_reg\n", ["line 1", "y_reg", "new database"]),
    ("a_reg c_reg\n\nb_reg c_reg\n", ["lines 1 and 3", "c_reg"]),
    ("a_reg c_reg\nb_reg d_reg\na_reg b_reg\n", ["lines 1 and 3", "a_reg"]),
])
def test_a_bad_rename_map_names_its_line_and_the_name(tmp_path, text, names):
    path = write_map(tmp_path, text)
    with pytest.raises(BasiliskError) as error:
        read_rename_map(path, OLD, NEW)
    message = str(error.value)
    assert path in message
    for name in names:
        assert name in message


def test_a_rename_map_that_is_not_utf8_is_refused(tmp_path):
    path = tmp_path / "bad.map"
    path.write_bytes(b"a_reg \xff_reg\n")
    with pytest.raises(BasiliskError, match="UTF-8"):
        read_rename_map(str(path), OLD, NEW)


# Matching

def two_chains():
    old = Builder(2, width=40, height=40)
    left = column(old, "a", 4, 10)
    right = column(old, "b", 4, 30)
    return old, released_plan(old, [left, right])


def new_like_old(skip=(), rename=None):
    """The released cells at their places, with some left out or given other names."""
    rename = rename or {}
    new = Builder(2, width=40, height=40)
    for stem, x in (("a", 10), ("b", 30)):
        for k in range(4):
            name = f"{stem}{k}_reg"
            if name not in skip:
                new.scan_cell(rename.get(name, name), "clk_a", RISE, x, 5 + 2 * k)
    return new


class Map:
    def __init__(self, pairs):
        self.pairs = dict(pairs)
        self.path = "rename.map"
        self.digest = "0" * 64
        self.released_line = {old: k + 1 for k, old in enumerate(pairs)}
        self.new_line = {new: k + 1 for k, new in enumerate(pairs.values())}

    renames = property(lambda self: sum(1 for a, b in self.pairs.items() if a != b))

    def released_of(self, new):
        return {b: a for a, b in self.pairs.items()}.get(new)


def test_two_renames_that_swap_names_keep_both_cells_in_place():
    _, released = two_chains()
    # the flop at a1's place is now called a2 and the other way round
    new = new_like_old(rename={"a1_reg": "a2_reg", "a2_reg": "a1_reg"})
    result = run_drop(released, new, rename=Map({"a1_reg": "a2_reg", "a2_reg": "a1_reg"}))
    assert cell_orders(result)[0] == ["a0_reg", "a2_reg", "a1_reg", "a3_reg"]
    counts = result.report["counts"]
    assert counts["in_place"] == 8 and counts["renamed"] == 2
    rows = {row["released_name"]: row for row in result.report["cells"]}
    assert rows["a1_reg"]["name"] == "a2_reg" and rows["a1_reg"]["status"] == "in_place"
    assert rows["a1_reg"]["reason"] == "renamed"


def test_one_line_of_a_swap_shows_a_removed_and_an_added_cell():
    _, released = two_chains()
    new = new_like_old(rename={"a1_reg": "a2_reg", "a2_reg": "a1_reg"})
    result = run_drop(released, new, rename=Map({"a1_reg": "a2_reg"}))
    counts = result.report["counts"]
    assert counts["removed"] == 1 and counts["added"] == 1 and counts["renamed"] == 1
    rows = {(row["status"], row["name"] or row["released_name"]): row for row in result.report["cells"]}
    assert rows[("removed", "a2_reg")]["reason"] == "name taken by a rename"
    assert rows[("added", "a1_reg")]["reason"] == "new"
    assert sorted(len(chain) for chain in cell_orders(result)) == [4, 4]


def test_every_reason_for_a_removed_cell():
    old = Builder(1, width=40, height=40)
    names = column(old, "a", 6, 10)
    released = released_plan(old, [names])

    new = Builder(1, width=40, height=40)
    new.scan_cell("a0_reg", "clk_a", RISE, 10, 5)
    new.scan_cell("a1_reg", "clk_a", RISE, 10, 7)
    new.instance("a2_reg", "BUFx2_ASAP7_75t_R", 10, 9)         # no longer a scan cell
    new.scan_cell("a3_reg", "clk_a", RISE, 10, 11)             # excluded below
    new.scan_cell("a4_reg", "clk_a", RISE, 10, 13)             # dont-touch, left out
    new.plan.exclude = [(["a3_reg"], "kept functional")]
    del new.cells["a3_reg"]
    new.segments = [s for s in new.segments if s.name != "a3_reg"]
    del new.cells["a4_reg"]
    new.segments = [s for s in new.segments if s.name != "a4_reg"]
    new.unstitched = [("a3_reg", "kept functional"), ("a4_reg", NOT_STITCHED)]
    fates = {f.released: f for f in match_cells(released, new.design(), None)}
    assert fates["a0_reg"].carried and fates["a1_reg"].carried
    assert fates["a2_reg"].reason == "not a scan cell"
    assert fates["a3_reg"].reason == "excluded (kept functional)"
    assert fates["a4_reg"].reason == NOT_STITCHED
    assert fates["a5_reg"].reason == "no match"

    result = run_drop(released, new)
    removed = {row["released_name"]: row["reason"] for row in result.report["cells"]
               if row["status"] == "removed"}
    assert removed == {"a2_reg": "not a scan cell", "a3_reg": "excluded (kept functional)",
                       "a4_reg": NOT_STITCHED, "a5_reg": "no match"}
    assert result.chain_plan.unstitched == [("a3_reg", "kept functional"), ("a4_reg", NOT_STITCHED)]


def test_every_reason_for_an_added_cell():
    old = Builder(1, width=40, height=40)
    names = column(old, "a", 3, 10)
    old.scan_cell("spare_reg", "clk_a", RISE, 20, 5, segment=False)
    old.scan_cell("kept_reg", "clk_a", RISE, 20, 9, segment=False)
    released = released_plan(old, [names])
    released.unstitched = [("kept_reg", "synchronizer first stage")]

    new = Builder(1, width=40, height=40)
    column(new, "a", 3, 10)
    new.scan_cell("fresh_reg", "clk_a", RISE, 12, 5)
    new.scan_cell("spare_new_reg", "clk_a", RISE, 12, 7)
    new.scan_cell("kept_reg", "clk_a", RISE, 12, 9)
    result = run_drop(released, new, rename=Map({"spare_reg": "spare_new_reg"}),
                      released_names=set(old.netlist.instances))
    added = {row["name"]: (row["reason"], row["released_name"]) for row in result.report["cells"]
             if row["status"] == "added"}
    assert added == {
        "fresh_reg": ("new", None),
        "spare_new_reg": ("renamed from a cell on no released chain", "spare_reg"),
        "kept_reg": ("not stitched in the released plan (synchronizer first stage)", "kept_reg")}
    assert result.report["rename_map"]["renames"] == 1
    assert result.report["rename_map"]["on_chains"] == 0


def test_a_cell_whose_class_changed_is_picked_up_and_placed_with_its_class():
    old = Builder(2, width=40, height=40)
    a = column(old, "a", 4, 10)
    b = column(old, "b", 4, 30, clock="clk_b")
    released = released_plan(old, [a, b])

    new = Builder(2, width=40, height=40)
    column(new, "a", 3, 10)
    for k in range(4):
        # b1 now runs on clk_a, and a3 is gone to make room for it
        new.scan_cell(f"b{k}_reg", "clk_a" if k == 1 else "clk_b", RISE, 30, 5 + 2 * k)
    result = run_drop(released, new)
    orders = cell_orders(result)
    assert "b1_reg" in orders[0]
    rows = {row["name"]: row for row in result.report["cells"]}
    assert rows["b1_reg"]["status"] == "moved_to_chain"
    assert rows["b1_reg"]["reason"] == "class changed"
    assert rows["b1_reg"]["steps"][0] == "pick-up"
    assert all(len(chain.lockups) == 0 for chain in result.chain_plan.chains)


def test_a_new_design_with_no_stitchable_match_is_refused():
    _, released = two_chains()
    new = Builder(2, width=40, height=40)
    column(new, "x", 4, 10)
    column(new, "y", 4, 30)
    with pytest.raises(BasiliskError, match="none of the 8 scan cells of the released chains finds a "
                                            "stitchable match among the 8 scan cells"):
        run_drop(released, new)


# Fixed segments that both test plans list

def shadow_case(new_cells):
    old = Builder(1, width=40, height=40)
    names = column(old, "a", 2, 10)
    s0 = old.scan_cell("u_cfg/shadow_reg_0_", "clk_a", RISE, 10, 15, segment=False)
    s1 = old.scan_cell("u_cfg/shadow_reg_1_", "clk_a", RISE, 10, 17, segment=False)
    old.fixed("cfg_shadow", [s0, s1])
    released = released_plan(old, [names + ["u_cfg/shadow_reg_0_", "u_cfg/shadow_reg_1_"]])
    released_fixed = {"cfg_shadow": ["u_cfg/shadow_reg_0_", "u_cfg/shadow_reg_1_"]}

    new = Builder(1, width=40, height=40)
    column(new, "a", 2, 10)
    for k, name in enumerate(new_cells):
        new.scan_cell(name, "clk_a", RISE, 10, 15 + 2 * k)
    return released, released_fixed, new


def test_a_fixed_segment_that_loses_a_cell_stops_the_drop():
    released, released_fixed, new = shadow_case(["u_cfg/shadow_reg_0_"])
    new.plan.fixed_segments = [FixedSegmentSpec("cfg_shadow", ["u_cfg/shadow_reg_0_"])]
    fates = match_cells(released, new.design(), None)
    with pytest.raises(BasiliskError, match=r"fixed segment cfg_shadow: the drop removes its cell "
                                            r"u_cfg/shadow_reg_1_ \(no match\)"):
        check_fixed_segments(released_fixed, fates, new.plan, new.netlist)


def test_a_fixed_segment_whose_new_pattern_leaves_out_a_scan_cell_stops_the_drop():
    released, released_fixed, new = shadow_case(["u_cfg/shadow_reg_0_", "u_cfg/shadow_reg_1_"])
    new.plan.fixed_segments = [FixedSegmentSpec("cfg_shadow", ["u_cfg/shadow_reg_0_"])]
    fates = match_cells(released, new.design(), None)
    with pytest.raises(BasiliskError, match="cfg_shadow: the new test plan's segment does not list "
                                            "u_cfg/shadow_reg_1_"):
        check_fixed_segments(released_fixed, fates, new.plan, new.netlist)


def test_a_fixed_segment_listed_out_of_order_stops_the_drop():
    released, released_fixed, new = shadow_case(["u_cfg/shadow_reg_0_", "u_cfg/shadow_reg_1_"])
    new.plan.fixed_segments = [FixedSegmentSpec("cfg_shadow", ["u_cfg/shadow_reg_1_",
                                                               "u_cfg/shadow_reg_0_"])]
    fates = match_cells(released, new.design(), None)
    with pytest.raises(BasiliskError, match="lists u_cfg/shadow_reg_1_ ahead of u_cfg/shadow_reg_0_"):
        check_fixed_segments(released_fixed, fates, new.plan, new.netlist)


def test_a_renamed_fixed_segment_comes_through_whole():
    released, released_fixed, new = shadow_case(["u_cfg/shadow_q_0_", "u_cfg/shadow_q_1_"])
    new.plan.fixed_segments = [FixedSegmentSpec("cfg_shadow", ["u_cfg/shadow_q_*"])]
    rename = Map({"u_cfg/shadow_reg_0_": "u_cfg/shadow_q_0_", "u_cfg/shadow_reg_1_": "u_cfg/shadow_q_1_"})
    fates = match_cells(released, new.design(), rename)
    check_fixed_segments(released_fixed, fates, new.plan, new.netlist)

    # a rename that crosses the two over is out of order
    crossed = Map({"u_cfg/shadow_reg_0_": "u_cfg/shadow_q_1_", "u_cfg/shadow_reg_1_": "u_cfg/shadow_q_0_"})
    fates = match_cells(released, new.design(), crossed)
    with pytest.raises(BasiliskError, match="u_cfg/shadow_q_0_ \\(released as u_cfg/shadow_reg_1_\\) "
                                            "ahead of u_cfg/shadow_q_1_"):
        check_fixed_segments(released_fixed, fates, new.plan, new.netlist)


def test_a_segment_that_gains_a_cell_is_placed_again_as_a_whole():
    old = Builder(1, width=40, height=40)
    names = column(old, "a", 4, 10)
    released = released_plan(old, [names])

    new = Builder(1, width=40, height=40)
    cells = [new.scan_cell(f"a{k}_reg", "clk_a", RISE, 10, 5 + 2 * k, segment=k in (0, 3))
             for k in range(4)]
    extra = new.scan_cell("a9_reg", "clk_a", RISE, 12, 7, segment=False)
    # a new fixed segment a2, a9, a1 across the released order
    new.fixed("bridge", [cells[2], extra, cells[1]])
    result = run_drop(released, new)
    order = cell_orders(result)[0]
    start = order.index("a2_reg")
    assert order[start:start + 3] == ["a2_reg", "a9_reg", "a1_reg"]
    rows = {row["name"]: row for row in result.report["cells"]}
    assert rows["a1_reg"]["steps"] == ["pick-up"]
    assert rows["a9_reg"]["status"] == "added"

