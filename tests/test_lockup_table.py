import pytest

from basilisk.lockup import HIGH, LOW, latch_master, lockup_between, open_phase
from basilisk.model import FALL, RISE, BasiliskError

from test_stitch_support import DHL, DLL, Builder


# launching edge, receiving edge, same clock, open phase of the source clock
TABLE = [
    (FALL, FALL, False, HIGH),
    (RISE, RISE, False, LOW),
    (FALL, RISE, True, LOW),
    (FALL, RISE, False, LOW),
    (FALL, FALL, True, None),
    (RISE, RISE, True, None),
]


@pytest.mark.parametrize("launch, receive, same, phase", TABLE)
def test_open_phase_of_every_allowed_pair(launch, receive, same, phase):
    assert open_phase("clk_a", launch, "clk_a" if same else "clk_b", receive) == phase


@pytest.mark.parametrize("same", [True, False])
def test_rise_to_fall_is_refused(same):
    with pytest.raises(BasiliskError, match="rising-edge cell"):
        open_phase("clk_a", RISE, "clk_a" if same else "clk_b", FALL)


@pytest.mark.parametrize("phase, inverted, master", [
    (HIGH, False, DHL), (HIGH, True, DLL), (LOW, False, DLL), (LOW, True, DHL)])
def test_master_follows_the_phase_of_the_net(phase, inverted, master):
    assert latch_master(phase, inverted, DHL, DLL) == master


# launching edge, receiving edge, launching net inverted, expected latch
LATCHES = [
    (FALL, FALL, False, DHL),
    (FALL, FALL, True, DLL),
    (RISE, RISE, False, DLL),
    (RISE, RISE, True, DHL),
    (FALL, RISE, False, DLL),
    (FALL, RISE, True, DHL),
]


@pytest.mark.parametrize("launch_edge, receive_edge, inverted, master", LATCHES)
def test_latch_between_two_cells(launch_edge, receive_edge, inverted, master):
    build = Builder(1)
    launch = build.scan_cell("u_a/x_reg", "clk_a", launch_edge, 20.0, 30.0,
                             inverted_net=inverted)
    receive = build.scan_cell("u_b/y_reg", "clk_b", receive_edge, 40.0, 30.0)
    latch = lockup_between(launch, receive, "bsk_lockup_3_0", build.netlist, DHL, DLL)
    assert latch.master == master
    assert latch.instance == "bsk_lockup_3_0"
    assert (latch.in_pin, latch.out_pin, latch.clock_pin) == ("D", "Q", "CLK")
    # clocked from the launching cell's own net
    assert latch.clock == "clk_a"
    assert latch.clock_net == launch.clock_net
    assert latch.clock_net == ("clk_a_n" if inverted else "clk_a")
    assert latch.open_phase == ("high" if master == DHL else "low")
    # beside the launching cell: one cell width right of its origin, on its row
    width = build.netlist.masters[launch.master].width
    assert latch.x == pytest.approx(20.0 - width / 2 + width, abs=1e-3)
    assert latch.y == pytest.approx(30.0 - 0.135, abs=1e-3)


def test_same_class_needs_no_latch_even_on_another_net():
    build = Builder(1)
    launch = build.scan_cell("a", "clk_a", FALL, 10, 10)
    receive = build.scan_cell("b", "clk_a", FALL, 12, 10, inverted_net=True)
    assert lockup_between(launch, receive, "x", build.netlist, DHL, DLL) is None


def test_rise_to_fall_names_both_cells():
    build = Builder(1)
    launch = build.scan_cell("u_a/x_reg", "clk_a", RISE, 10, 10)
    receive = build.scan_cell("u_b/y_reg", "clk_a", FALL, 12, 10)
    with pytest.raises(BasiliskError, match="u_a/x_reg.*u_b/y_reg"):
        lockup_between(launch, receive, "x", build.netlist, DHL, DLL)


def test_latch_at_the_core_edge_goes_to_the_left():
    build = Builder(1, width=50)
    launch = build.scan_cell("a", "clk_a", FALL, 48.5, 10)
    receive = build.scan_cell("b", "clk_b", FALL, 20, 10)
    latch = lockup_between(launch, receive, "x", build.netlist, DHL, DLL)
    core = build.netlist.core
    assert latch.x + build.netlist.masters[DHL].width <= core.x1 + 1e-9
    assert latch.x < 48.5


def test_a_master_of_the_wrong_phase_is_refused():
    build = Builder(1)
    launch = build.scan_cell("a", "clk_a", FALL, 10, 10)
    receive = build.scan_cell("b", "clk_b", FALL, 20, 10)
    with pytest.raises(BasiliskError, match="transparent while its clock is low"):
        lockup_between(launch, receive, "x", build.netlist, DLL, DLL)
