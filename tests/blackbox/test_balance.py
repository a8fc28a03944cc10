"""Sizing, fixed and dont-touch segments, partition, ordering and port matching."""

import re

from checks import cells_of
from support import assert_bad_input


def cell_names(chain):
    return [cell["instance"] for cell in cells_of(chain)]


def test_seven_cells_in_three_chains(work):
    stitched = work.stitch("balance").require_success()
    chains = stitched.report["chains"]
    assert len(chains) == 3
    assert sorted(chain["length"] for chain in chains) == [2, 2, 3]
    assert sorted(name for chain in chains for name in cell_names(chain)) == \
        [f"b{index}_reg" for index in range(7)]


def test_chains_above_the_maximum_are_refused(work):
    message = assert_bad_input(work.stitch("balance", "over_max.toml"))
    for figure in ("7", "3", "2"):
        assert re.search(rf"(?<![\d.]){figure}(?![\d.])", message), \
            f"message does not give {figure} (F=7, N=3, max_length=2): {message!r}"


def test_segment_longer_than_a_chain_is_refused(work):
    assert_bad_input(work.stitch("balance", "long_segment.toml"), "long_run")


def test_fixed_segment_keeps_its_order(work):
    stitched = work.stitch("balance", "fixed_segment.toml").require_success()
    segment = ["b6_reg", "b0_reg", "b4_reg"]
    holders = [chain for chain in stitched.report["chains"] if "b6_reg" in cell_names(chain)]
    [chain] = holders
    names = cell_names(chain)
    start = names.index("b6_reg")
    assert names[start:start + 3] == segment, f"segment kept_order became {names}"
    elements = [element["instance"] for element in chain["elements"]]
    start = elements.index("b6_reg")
    assert elements[start:start + 3] == segment, "something sits inside the fixed segment"


def test_dont_touch_cell_with_free_si_stays_out(work):
    stitched, replayed = work.stitched_database("balance", "dont_touch_unstitched.toml")
    report = stitched.report
    assert {"instance": "b6_reg", "reason": "dont-touch, not stitched"} in report["unstitched"]
    assert all("b6_reg" not in cell_names(chain) for chain in report["chains"])
    assert sorted(chain["length"] for chain in report["chains"]) == [2, 2, 2]
    assert replayed.after.net_of("b6_reg", "SI") == ""
    assert replayed.after.net_of("b6_reg", "QN") == replayed.before.net_of("b6_reg", "QN")


def test_dont_touch_cell_keeps_its_scan_input(work):
    stitched, replayed = work.stitched_database("dont_touch")
    report = stitched.report
    holders = [chain for chain in report["chains"] if "keep_second_reg" in cell_names(chain)]
    [chain] = holders
    elements = [element["instance"] for element in chain["elements"]]
    index = elements.index("keep_second_reg")
    assert index > 0 and elements[index - 1] == "keep_first_reg", \
        f"keep_second_reg no longer follows keep_first_reg: {elements}"
    assert replayed.after.net_of("keep_second_reg", "SI") == "keep_first_q"

    assert {"instance": "keep_alone_reg", "reason": "dont-touch, not stitched"} in report["unstitched"]
    assert all("keep_alone_reg" not in cell_names(chain) for chain in report["chains"])
    assert replayed.after.net_of("keep_alone_reg", "SI") == "tie_low"
    assert sorted(chain["length"] for chain in report["chains"]) == [3, 3]


def test_excluded_flop_stays_out(work):
    stitched, replayed = work.stitched_database("async_flop", "exclude.toml")
    [chain] = stitched.report["chains"]
    assert sorted(cell_names(chain)) == ["r0_reg", "r1_reg", "r2_reg"]
    assert replayed.after.connections().get(("status_reg", "D")) == "din[3]"


# Two clusters either side of an SRAM, ports crossed over

def test_partition_follows_placement(work):
    stitched = work.stitch("partition").require_success()
    groups = sorted(sorted(cell_names(chain)) for chain in stitched.report["chains"])
    assert groups == [[f"left{index}_reg" for index in range(4)],
                      [f"right{index}_reg" for index in range(4)]], groups


def test_ports_go_to_the_nearest_chain(work):
    stitched = work.stitch("partition").require_success()
    for chain in stitched.report["chains"]:
        side = "left" if cell_names(chain)[0].startswith("left") else "right"
        expected = ("scan_in[1]", "scan_out[1]") if side == "left" else ("scan_in[0]", "scan_out[0]")
        assert (chain["scan_in"], chain["scan_out"]) == expected, \
            f"the {side} chain uses {chain['scan_in']} and {chain['scan_out']}"


def test_order_runs_along_the_line(work):
    stitched = work.stitch("partition").require_success()
    for chain in stitched.report["chains"]:
        names = cell_names(chain)
        side = "left" if names[0].startswith("left") else "right"
        assert names == [f"{side}{index}_reg" for index in range(4)], \
            f"the {side} chain is ordered {names}, not bottom to top"
