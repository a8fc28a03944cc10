"""Small designs built in memory for the chain-building and output tests."""

import random

from basilisk.extract import netlist_digest
from basilisk import model
from basilisk.model import (FALL, INPUT, OUTPUT, RISE, ClockGateFix, Instance, Master,
                            MasterPin, Net, Netlist, Port, Rect, ScanCell, ScanDesign,
                            Segment)

SDFH = "SDFHx1_ASAP7_75t_R"
SDFL = "SDFLx1_ASAP7_75t_R"
DHL = "DHLx1_ASAP7_75t_R"
DLL = "DLLx1_ASAP7_75t_R"
BUF = "BUFx2_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
TIELO = "TIELOx1_ASAP7_75t_R"
TIEHI = "TIEHIx1_ASAP7_75t_R"
ICG = "ICGx1_ASAP7_75t_R"
AND2 = "AND2x2_ASAP7_75t_R"


def _pins(inputs, outputs, clock=None):
    pins = {name: MasterPin(name, INPUT) for name in inputs}
    pins.update({name: MasterPin(name, OUTPUT) for name in outputs})
    if clock:
        pins[clock].is_clock = True
    return pins


def masters() -> dict[str, Master]:
    """The ASAP7 cells the tests use, with their real pin names."""
    result = {}
    for name, edge in ((SDFH, RISE), (SDFL, FALL)):
        result[name] = Master(name, "flop", _pins(["CLK", "D", "SE", "SI"], ["QN"], "CLK"),
                              width=1.404, height=0.27, clock_pin="CLK", edge=edge,
                              data_pin="D", scan_in_pin="SI", scan_enable_pin="SE",
                              output_pin="QN", output_inverts=True)
    for name, phase in ((DHL, "high"), (DLL, "low")):
        result[name] = Master(name, "latch", _pins(["CLK", "D"], ["Q"], "CLK"), width=0.702,
                              height=0.27, clock_pin="CLK", data_pin="D", output_pin="Q",
                              open_phase=phase)
    result[BUF] = Master(BUF, "buffer", _pins(["A"], ["Y"]), width=0.324, height=0.27,
                         input_pin="A", output_pin="Y")
    result[INV] = Master(INV, "inverter", _pins(["A"], ["Y"]), width=0.162, height=0.27,
                         input_pin="A", output_pin="Y")
    result[TIELO] = Master(TIELO, "tie_low", _pins([], ["L"]), width=0.216, height=0.27,
                           output_pin="L")
    result[TIEHI] = Master(TIEHI, "tie_high", _pins([], ["H"]), width=0.216, height=0.27,
                           output_pin="H")
    result[ICG] = Master(ICG, "clock_gate", _pins(["CLK", "ENA", "SE"], ["GCLK"], "CLK"),
                         width=1.026, height=0.27, clock_pin="CLK", edge=RISE,
                         enable_pin="ENA", test_enable_pin="SE", gated_clock_pin="GCLK")
    result[AND2] = Master(AND2, "logic", _pins(["A", "B"], ["Y"]), width=0.324, height=0.27)
    return result


def test_plan(count, max_length) -> model.TestPlan:
    return model.TestPlan(path="plan.toml", digest="91c0" + "0" * 60, count=count,
                    max_length=max_length, scan_in="scan_in[{index}]",
                    scan_out="scan_out[{index}]", scan_enable="scan_en", test_mode="test_mode",
                    lockup_open_high=DHL, lockup_open_low=DLL, buffer=BUF,
                    scan_map={"DFFHQNx1_ASAP7_75t_R": SDFH, "DFFLQNx1_ASAP7_75t_R": SDFL})


# keep pytest from taking the builder for a test
test_plan.__test__ = False


class Builder:
    """A flat netlist with placed scan cells, ports on its left and right edges, and
    each scan-out port driven by a buffer from a tie cell (the usual state before
    stitching)."""

    def __init__(self, count, max_length=10_000, width=100.0, height=100.0, obstacles=()):
        self.netlist = Netlist(design="toy", masters=masters(), die=Rect(0, 0, width, height),
                               core=Rect(1, 1, width - 1, height - 1),
                               obstacles=list(obstacles))
        self.plan = test_plan(count, max_length)
        self.cells: dict[str, ScanCell] = {}
        self.segments: list[Segment] = []
        self.gate_fixes: list[ClockGateFix] = []
        self.unstitched = []
        self.clocks: dict[str, str] = {}
        self.port("scan_en", INPUT, 0.0, height / 2)
        self.port("test_mode", INPUT, 0.0, height / 2 + 1)
        for k in range(count):
            y = height * (k + 0.5) / count
            self.port(f"scan_in[{k}]", INPUT, 0.0, y)
            self.port(f"scan_out[{k}]", OUTPUT, width, y)
            tie = f"tie_so_{k}"
            self.instance(tie, TIELO, width - 3, y, L=f"n_tie_so_{k}")
            self.instance(f"so_buf_{k}", BUF, width - 2, y, A=f"n_tie_so_{k}",
                          Y=f"scan_out[{k}]")

    def port(self, name, direction, x, y):
        self.netlist.ports[name] = Port(name, direction, name, x, y)
        net = self.netlist.nets.setdefault(name, Net(name))
        net.ports.append(name)

    def instance(self, name, master, x, y, **pins):
        self.netlist.instances[name] = Instance(name, master, dict(pins), x, y, placed=True)
        for pin, net in pins.items():
            if net is not None:
                self.netlist.nets.setdefault(net, Net(net)).pins.append((name, pin))
        return self.netlist.instances[name]

    def clock(self, name):
        if name not in self.clocks:
            self.clocks[name] = name
            self.port(name, INPUT, 0.0, 0.0)
        return name

    def scan_cell(self, name, clock, edge, x, y, inverted_net=False, segment=True,
                  si_net=None, se_net=None, dont_touch=False):
        """A scan flop on a clock net; an inverted net gets the other flop so the
        effective edge is still the one asked for."""
        self.clock(clock)
        clock_net = clock
        master = SDFH if edge == RISE else SDFL
        if inverted_net:
            clock_net = f"{clock}_n"
            if clock_net not in self.netlist.nets:
                self.instance(f"{clock}_inv", INV, 0.5, 0.5, A=clock, Y=clock_net)
            master = SDFL if edge == RISE else SDFH
        master_width = self.netlist.masters[master].width
        self.instance(name, master, x - master_width / 2, y - 0.135, CLK=clock_net,
                      D=f"{name}_d", SE=se_net, SI=si_net, QN=f"{name}_q")
        self.netlist.instances[name].dont_touch = dont_touch
        cell = ScanCell(instance=name, master=master, si_pin="SI", se_pin="SE", out_pin="QN",
                        out_inverts=True, clock_pin="CLK", clock_net=clock_net, clock=clock,
                        edge=edge, clock_net_inverted=inverted_net, gate=None, x=x, y=y,
                        dont_touch=dont_touch)
        self.cells[name] = cell
        if segment:
            self.segments.append(Segment(name, [cell]))
        return cell

    def fixed(self, name, cells, sync=False):
        if sync:
            for stage, cell in enumerate(cells):
                cell.sync_group = name
                cell.sync_stage = stage
        self.segments.append(Segment(name, list(cells), fixed=True))

    def design(self) -> ScanDesign:
        return ScanDesign(netlist=self.netlist, plan=self.plan,
                          netlist_digest=netlist_digest(self.netlist), clocks=dict(self.clocks),
                          cells=dict(self.cells), segments=list(self.segments),
                          gate_fixes=list(self.gate_fixes), unstitched=list(self.unstitched),
                          si_nets={n: self.netlist.instances[n].pins.get("SI")
                                   for n in self.cells})


def macros(width, height, count, size, seed=7):
    """Non-overlapping square macros with a halo already added."""
    rng = random.Random(seed)
    placed = []
    while len(placed) < count:
        x = rng.uniform(size, width - 2 * size)
        y = rng.uniform(size, height - 2 * size)
        rect = Rect(x, y, x + size, y + size)
        if all(rect.x1 + 5 < r.x0 or r.x1 + 5 < rect.x0 or rect.y1 + 5 < r.y0
               or r.y1 + 5 < rect.y0 for r in placed):
            placed.append(rect)
    return placed


def synthetic(cells, count, clocks=("clk_a", "clk_b", "clk_c"), seed=1, width=600.0,
              height=600.0, macro_count=12, synchronizers=0, max_length=10_000):
    """A block-sized design: cells in clusters per clock, a quarter of them on the
    falling edge, macros scattered over the die."""
    obstacles = macros(width, height, macro_count, width / 12) if macro_count else []
    build = Builder(count, max_length=max_length, width=width, height=height,
                    obstacles=obstacles)
    rng = random.Random(seed)
    centres = {c: (rng.uniform(0.2, 0.8) * width, rng.uniform(0.2, 0.8) * height)
               for c in clocks}

    def free_point(clock):
        cx, cy = centres[clock]
        while True:
            x = min(max(rng.gauss(cx, width / 4), 2.0), width - 2.0)
            y = min(max(rng.gauss(cy, height / 4), 2.0), height - 2.0)
            if not any(o.x0 < x < o.x1 and o.y0 < y < o.y1 for o in obstacles):
                return x, y

    made = 0
    for k in range(synchronizers):
        clock = clocks[k % len(clocks)]
        x, y = free_point(clock)
        first = build.scan_cell(f"u_sync{k}/meta_reg", clock, RISE, x, y, segment=False)
        second = build.scan_cell(f"u_sync{k}/sync_reg", clock, RISE, x + 1.5, y, segment=False)
        build.fixed(f"sync{k}", [first, second], sync=True)
        made += 2
    k = 0
    while made < cells:
        clock = clocks[k % len(clocks)]
        edge = FALL if rng.random() < 0.25 else RISE
        x, y = free_point(clock)
        build.scan_cell(f"u_{clock}/r{k}_reg", clock, edge, x, y)
        made += 1
        k += 1
    return build


def test_builder_makes_a_consistent_design():
    build = synthetic(300, 4, macro_count=3, synchronizers=2)
    design = build.design()
    assert len(design.cells) == 300
    assert sum(s.length for s in design.segments) == 300
    for cell in design.cells.values():
        instance = design.netlist.instances[cell.instance]
        assert instance.pins["CLK"] == cell.clock_net
        assert not any(o.x0 < cell.x < o.x1 and o.y0 < cell.y < o.y1
                       for o in design.netlist.obstacles)


def test_the_dont_touch_warning_names_the_first_five_in_natural_order():
    from basilisk.extract import NOT_STITCHED, dont_touch_warning

    assert dont_touch_warning([("u_sync/meta_reg", "synchronizer first stage")]) is None
    assert dont_touch_warning([("q_reg", NOT_STITCHED)]) == (
        "1 dont-touch scan cell is not stitched, because its hand-stitched run starts at a tied "
        "or unconnected SI pin: q_reg")
    cells = [(f"q_reg[{k}]", NOT_STITCHED) for k in (11, 2, 10, 0, 1, 3, 9)]
    cells.append(("u_x/kept_reg", "kept out of the chains"))
    assert dont_touch_warning(cells) == (
        "7 dont-touch scan cells are not stitched, because their hand-stitched run starts at a "
        "tied or unconnected SI pin: q_reg[0], q_reg[1], q_reg[2], q_reg[3], q_reg[9] and 2 more")
