import time

import pytest

from basilisk import outputs
from basilisk.model import FALL, RISE, BasiliskError, Chain, ChainElement
from basilisk.scandef import parse_scandef
from basilisk.stitch import _check_synchronizers, build_chain_plan

from test_stitch_support import DHL, Builder, synthetic


def check_plan(chain_plan, design):
    plan = design.plan
    assert len(chain_plan.chains) == plan.count
    lengths = [c.length for c in chain_plan.chains]
    assert max(lengths) - min(lengths) <= 1 and max(lengths) <= plan.max_length
    assert sorted(c.instance for ch in chain_plan.chains for c in ch.cells) == sorted(design.cells)
    for index, chain in enumerate(chain_plan.chains):
        assert chain.name == f"chain_{index}"
        assert chain.scan_in == f"scan_in[{index}]" and chain.scan_out == f"scan_out[{index}]"
        elements = chain.elements
        assert elements[0].kind == "cell" and elements[-1].kind == "cell"
        latches = 0
        for before, latch, after in zip(elements, elements[1:], elements[2:]):
            if latch.kind == "lockup":
                assert before.kind == after.kind == "cell"
                assert before.cell.edge_class != after.cell.edge_class
                assert latch.lockup.instance == f"bsk_lockup_{index}_{latches}"
                assert latch.lockup.clock_net == before.cell.clock_net
                latches += 1
        cells = chain.cells
        changes = sum(1 for a, b in zip(cells, cells[1:]) if a.edge_class != b.edge_class)
        assert changes == latches
        edges = [c.edge for c in cells]
        assert edges == sorted(edges, key=lambda e: e != FALL)


def test_small_design_gets_balanced_chains_with_latches():
    build = Builder(2, width=40, height=20)
    for k in range(3):
        build.scan_cell(f"u_a/ra{k}_reg", "clk_a", RISE, 5 + 2 * k, 5)
    build.scan_cell("u_a/fa_reg", "clk_a", FALL, 30, 15)
    build.scan_cell("u_b/fb_reg", "clk_b", FALL, 32, 15, inverted_net=True)
    build.scan_cell("u_b/rb0_reg", "clk_b", RISE, 34, 15)
    build.scan_cell("u_b/rb1_reg", "clk_b", RISE, 36, 15)
    design = build.design()
    chain_plan, summary = build_chain_plan(design)
    check_plan(chain_plan, design)
    assert summary.lockups == 2 and summary.mixed_chains == 1
    mixed = next(c for c in chain_plan.chains if len(c.lockups) == 2)
    assert [str(c.edge_class) for c in mixed.cells] == [
        "clk_a:fall", "clk_b:fall", "clk_b:rise", "clk_b:rise"]
    # fall to fall between clocks opens high on an in-phase net; fall to rise
    # opens low, and the launching cell sits on the inverted clk_b net
    assert [latch.master for latch in mixed.lockups] == [DHL, DHL]
    assert mixed.lockups[1].clock_net == "clk_b_n"
    assert chain_plan.netlist_digest == design.netlist_digest
    assert chain_plan.plan_digest == design.plan.digest


def test_synchronizer_at_a_region_boundary_stays_whole():
    build = Builder(2, width=40, height=40)
    for k in range(5):
        build.scan_cell(f"u_a/r{k}_reg", "clk_a", RISE, 5 + k, 5)
        build.scan_cell(f"u_b/r{k}_reg", "clk_a", RISE, 35 - k, 35)
    first = build.scan_cell("u_sync/meta_reg", "clk_a", RISE, 20, 20, segment=False)
    second = build.scan_cell("u_sync/sync_reg", "clk_a", RISE, 21, 20, segment=False)
    build.fixed("u_sync", [first, second], sync=True)
    design = build.design()
    chain_plan, _ = build_chain_plan(design)
    check_plan(chain_plan, design)
    for chain in chain_plan.chains:
        names = [c.instance for c in chain.cells]
        if "u_sync/meta_reg" in names:
            k = names.index("u_sync/meta_reg")
            assert names[k + 1] == "u_sync/sync_reg"


def test_the_synchronizer_check_can_fail():
    build = Builder(1)
    first = build.scan_cell("u_sync/meta_reg", "clk_a", RISE, 20, 20, segment=False)
    second = build.scan_cell("u_sync/sync_reg", "clk_a", RISE, 21, 20, segment=False)
    build.fixed("u_sync", [first, second], sync=True)
    other = build.scan_cell("u_a/r_reg", "clk_a", RISE, 5, 5)
    last_stage = {"u_sync": 1}
    ends_on_first = Chain("chain_0", "scan_in[0]", "scan_out[0]",
                          [ChainElement("cell", cell=c) for c in (other, first)])
    with pytest.raises(AssertionError, match="u_sync/meta_reg ends"):
        _check_synchronizers(ends_on_first, last_stage)
    out_of_order = Chain("chain_0", "scan_in[0]", "scan_out[0]",
                         [ChainElement("cell", cell=c) for c in (other, second, first)])
    with pytest.raises(AssertionError, match="u_sync/sync_reg does not follow"):
        _check_synchronizers(out_of_order, last_stage)
    _check_synchronizers(Chain("chain_0", "scan_in[0]", "scan_out[0]",
                               [ChainElement("cell", cell=c) for c in (other, first, second)]),
                         last_stage)


def test_a_dont_touch_pair_across_classes_is_refused():
    build = Builder(1)
    first = build.scan_cell("u_bist/a_reg", "clk_a", FALL, 10, 10, segment=False)
    second = build.scan_cell("u_bist/b_reg", "clk_b", FALL, 12, 10, segment=False,
                             si_net="u_bist/a_reg_q", dont_touch=True)
    build.fixed("u_bist/a_reg", [first, second])
    build.scan_cell("u_a/r_reg", "clk_a", FALL, 5, 5)
    with pytest.raises(BasiliskError, match="dont-touch cell u_bist/b_reg"):
        build_chain_plan(build.design())


def test_a_fixed_segment_keeps_its_order_and_gets_its_latch():
    build = Builder(1)
    cells = [build.scan_cell("u_cfg/s0_reg", "clk_a", FALL, 30, 10, segment=False),
             build.scan_cell("u_cfg/s1_reg", "clk_a", RISE, 5, 10, segment=False),
             build.scan_cell("u_cfg/s2_reg", "clk_a", RISE, 40, 10, segment=False)]
    build.fixed("cfg_shadow", cells)
    for k in range(3):
        build.scan_cell(f"u_a/f{k}_reg", "clk_a", FALL, 10 + k, 12)
        build.scan_cell(f"u_a/r{k}_reg", "clk_a", RISE, 10 + k, 14)
    design = build.design()
    chain_plan, _ = build_chain_plan(design)
    check_plan(chain_plan, design)
    names = [c.instance for c in chain_plan.chains[0].cells]
    k = names.index("u_cfg/s0_reg")
    assert names[k:k + 3] == ["u_cfg/s0_reg", "u_cfg/s1_reg", "u_cfg/s2_reg"]
    assert len(chain_plan.chains[0].lockups) == 1


def test_forty_five_thousand_cells_in_twenty_four_chains():
    build = synthetic(45_000, 24, synchronizers=40, max_length=2000)
    design = build.design()
    started = time.process_time()
    chain_plan, summary = build_chain_plan(design)
    seconds = time.process_time() - started
    print(f"45,000 cells in 24 chains: {seconds:.1f} s of processor time, "
          f"{summary.wire_length:.0f} um of scan wire, {summary.lockups} lockups")
    assert seconds < 60
    check_plan(chain_plan, design)
    assert [c.length for c in chain_plan.chains] == [1875] * 24
    assert summary.lockups == sum(len(c.classes) - 1 for c in _bins_of(chain_plan))

    # the SCANDEF reads back in the chain report's order
    scandef = parse_scandef(outputs.render_scandef(chain_plan))
    for chain, parsed in zip(chain_plan.chains, scandef.chains):
        assert [e.instance for e in parsed.elements] == [
            (e.cell.instance if e.kind == "cell" else e.lockup.instance) for e in chain.elements]


class _Classes:
    def __init__(self, chain):
        self.classes = list(dict.fromkeys(c.edge_class for c in chain.cells))


def _bins_of(chain_plan):
    return [_Classes(chain) for chain in chain_plan.chains]


def test_a_segment_from_falling_to_rising_follows_the_other_falling_class():
    build = Builder(2, width=40, height=20)
    entry = build.scan_cell("xf_reg", "clk_a", FALL, 10, 10, segment=False)
    exit_cell = build.scan_cell("xr_reg", "clk_a", RISE, 12, 10, segment=False)
    build.fixed("cross", [entry, exit_cell])
    build.scan_cell("fa0_reg", "clk_a", FALL, 8, 10)
    build.scan_cell("fb0_reg", "clk_b", FALL, 30, 15)
    build.scan_cell("fb1_reg", "clk_b", FALL, 32, 15)
    for k in range(5):
        build.scan_cell(f"ra{k}_reg", "clk_a", RISE, 5 + 3 * k, 5)
    design = build.design()
    chain_plan, _ = build_chain_plan(design)
    check_plan(chain_plan, design)
    for chain in chain_plan.chains:
        names = [c.instance for c in chain.cells]
        if "xf_reg" in names:
            assert names[names.index("xf_reg") + 1] == "xr_reg"


def test_the_summary_scan_wire_counts_the_hops_inside_segments():
    # one chain on a row at y = 50 between ports at x = 0 and x = 100, with no
    # obstacle, so every hop is its Manhattan length; the segment's two cells
    # stand 60 um apart, a hop that the ordering cannot change
    build = Builder(1)
    first = build.scan_cell("s0_reg", "clk", RISE, 20, 50, segment=False)
    second = build.scan_cell("s1_reg", "clk", RISE, 80, 50, segment=False)
    build.fixed("spread", [first, second])
    build.scan_cell("r0_reg", "clk", RISE, 90, 50)
    build.scan_cell("r1_reg", "clk", RISE, 10, 50)
    design = build.design()
    chain_plan, summary = build_chain_plan(design)
    names = [c.instance for c in chain_plan.chains[0].cells]
    assert names == ["r1_reg", "s0_reg", "s1_reg", "r0_reg"]
    # 10 + 10 + 60 + 10 + 10 from scan-in to scan-out
    assert summary.wire_length == pytest.approx(100.0)


def test_the_summary_counts_the_dont_touch_cells_left_off():
    build = Builder(1)
    for k in range(3):
        build.scan_cell(f"r{k}_reg", "clk", RISE, 10 + 10 * k, 50)
    build.unstitched = [("h0_reg", "dont-touch, not stitched"), ("h1_reg", "dont-touch, not stitched"),
                        ("m_reg", "synchronizer first stage")]
    _, summary = build_chain_plan(build.design())
    assert "not stitched      3 (2 dont-touch, see the warning)" in summary.lines()
    build.unstitched = build.unstitched[2:]
    _, summary = build_chain_plan(build.design())
    assert "not stitched      1" in summary.lines()
