"""Synchronizer stages stay one segment, and no scan load hangs on a first stage."""

import pytest

from checks import class_of

PAIRS = [("sync_meta_reg", "sync_out_reg"),      # found by structure
         ("pair_first_reg", "pair_second_reg")]  # named by the plan


@pytest.mark.parametrize("first,second", PAIRS)
def test_stages_are_adjacent_in_stage_order(work, first, second):
    stitched = work.stitch("synchronizer").require_success()
    [chain] = stitched.report["chains"]
    elements = chain["elements"]
    names = [element["instance"] for element in elements]
    assert first in names and second in names
    index = names.index(first)
    assert index + 1 < len(elements), f"the chain ends on {first}"
    follower = elements[index + 1]
    assert follower["instance"] == second, \
        f"{first} is followed by {follower['instance']} ({follower['kind']}), not by {second}"
    assert class_of(follower) == class_of(elements[index])


@pytest.mark.parametrize("first,second", PAIRS)
def test_first_stage_drives_only_the_second(work, first, second):
    _stitched, replayed = work.stitched_database("synchronizer")
    after = replayed.after
    net = after.net_of(first, "QN")
    loads = sorted(after.load_pins(net))
    assert loads == sorted([(second, "D"), (second, "SI")]), f"{first}/QN drives {loads}"
    assert after.load_ports(net) == []


def test_no_run_ends_on_a_first_stage(work):
    stitched = work.stitch("synchronizer").require_success()
    firsts = {first for first, _second in PAIRS}
    for chain in stitched.report["chains"]:
        elements = chain["elements"]
        assert elements[-1]["instance"] not in firsts, f"{chain['name']} ends on a first stage"
        for index, element in enumerate(elements[:-1]):
            if element["instance"] in firsts:
                assert elements[index + 1]["kind"] == "cell", \
                    f"a lockup follows {element['instance']}, so a class run ends on it"
