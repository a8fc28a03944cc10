"""Edge classes, their order on a mixed chain, and the lockup latch table."""

import json

from checks import cells_of
from support import assert_bad_input

DHL = "DHLx1_ASAP7_75t_R"
DLL = "DLLx1_ASAP7_75t_R"


def lockups_with_neighbours(chain):
    elements = chain["elements"]
    found = []
    for index, element in enumerate(elements):
        if element["kind"] == "lockup":
            found.append((elements[index - 1], element, elements[index + 1]))
    return found


# Mixed chain of four classes

def test_falling_classes_come_first(work):
    stitched = work.stitch("mixed_edges").require_success()
    chain = stitched.report["chains"][0]
    assert len(chain["classes"]) == 4, chain["classes"]
    assert set(chain["classes"][:2]) == {"clk_a:fall", "clk_b:fall"}
    assert set(chain["classes"][2:]) == {"clk_a:rise", "clk_b:rise"}


def test_each_class_change_gets_its_latch(work):
    stitched, replayed = work.stitched_database("mixed_edges")
    chain = stitched.report["chains"][0]
    found = lockups_with_neighbours(chain)
    assert len(found) == 3, f"{len(found)} lockups for three class changes"
    kinds = [(launch["edge"], receive["edge"], lockup["master"]) for launch, lockup, receive in found]
    assert kinds == [("fall", "fall", DHL), ("fall", "rise", DLL), ("rise", "rise", DLL)], kinds
    for launch, lockup, receive in found:
        assert launch["clock"] != receive["clock"] or launch["edge"] != receive["edge"]
        assert lockup["clock"] == launch["clock"]
        assert lockup["clock_net"] == launch["clock"], \
            f"{lockup['instance']} hangs on {lockup['clock_net']}, not on {launch['clock']}"
        assert replayed.after.master(lockup["instance"]) == lockup["master"]
        assert replayed.after.net_of(lockup["instance"], "CLK") == \
            replayed.after.net_of(launch["instance"], "CLK")


def test_rise_to_fall_segment_is_refused(work):
    result = work.stitch("mixed_edges", "rise_fall_segment.toml")
    assert_bad_input(result, "rise_then_fall", "ra0_reg", "fa0_reg")


# Falling class that holds SDFH cells behind a clock inverter

def test_cells_behind_the_inverter_join_the_falling_class(work):
    for plan in ("plan.toml", "free.toml"):
        stitched = work.stitch("inverted_clock", plan).require_success()
        chain = stitched.report["chains"][0]
        by_name = {cell["instance"]: cell for cell in cells_of(chain)}
        for name in ("fi0_reg", "fi1_reg"):
            assert (by_name[name]["clock"], by_name[name]["edge"]) == ("clk_a", "fall"), \
                f"{plan}: {name} is {by_name[name]['clock']}:{by_name[name]['edge']}"
        assert chain["classes"] == ["clk_a:fall", "clk_b:rise"], f"{plan}: {chain['classes']}"
        assert len(lockups_with_neighbours(chain)) == 1


def test_latch_on_the_inverted_net_is_the_other_type(work):
    # the plan's segment ends the falling run on fi1_reg, whose clock is clk_a_n
    stitched, replayed = work.stitched_database("inverted_clock")
    chain = stitched.report["chains"][0]
    [(launch, lockup, receive)] = lockups_with_neighbours(chain)
    assert launch["instance"] == "fi1_reg"
    assert receive["instance"] in ("rb0_reg", "rb1_reg")
    assert lockup["clock_net"] == "clk_a_n"
    assert lockup["master"] == DHL, "fall to rise on an inverted net needs the latch open while the net is high"
    assert lockup["open"] == "high"
    assert replayed.after.master(lockup["instance"]) == DHL
    assert replayed.after.net_of(lockup["instance"], "CLK") == "clk_a_n"


def test_latch_choice_without_a_segment(work):
    # whichever cell ends the falling run, the latch follows its net's phase
    stitched, replayed = work.stitched_database("inverted_clock", "free.toml")
    chain = stitched.report["chains"][0]
    [(launch, lockup, _receive)] = lockups_with_neighbours(chain)
    expected = DHL if launch["instance"].startswith("fi") else DLL
    assert lockup["master"] == expected
    assert replayed.after.master(lockup["instance"]) == expected


def test_trace_counts_the_cycle_a_wrong_latch_adds(work, tmp_path):
    stitched, replayed = work.stitched_database("inverted_clock")
    chain = stitched.report["chains"][0]
    [(_launch, lockup, _receive)] = lockups_with_neighbours(chain)
    name = lockup["instance"]

    # the right latch passes
    good, _out = work.trace(replayed.database, stitched.out / "chains.scandef",
                            stitched.out / "chains.json", stitched.plan, name="trace-inverted")
    assert good.returncode == 0, good.describe()

    # a DLL in its place, with the chain report saying so, delays the bit a cycle
    wrong_db = work.edit_database(
        replayed.database,
        f"set inst [$block findInst {name}]\n"
        f"if {{![$inst swapMaster [[ord::get_db] findMaster {DLL}]]}} {{ error \"swap failed\" }}\n",
        name="wrong-latch")
    report = json.loads((stitched.out / "chains.json").read_text())
    for element in report["chains"][0]["elements"]:
        if element["instance"] == name:
            element["master"] = DLL
            element["open"] = "low"
    chains = tmp_path / "chains.json"
    chains.write_text(json.dumps(report, indent=2))

    wrong, _out = work.trace(wrong_db, stitched.out / "chains.scandef", chains, stitched.plan,
                             name="trace-wrong-latch")
    assert wrong.returncode == 1, f"trace passed a DLL on the inverted net\n{wrong.describe()}"
