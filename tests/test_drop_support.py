"""Released chain plans and new designs built in memory for the drop tests."""

from collections import Counter

from basilisk.drop import drop
from basilisk.lockup import lockup_between
from basilisk.model import FALL, RISE, Chain, ChainElement, ChainPlan

from test_stitch_support import DHL, DLL, Builder

DIGEST = "3f2a" + "0" * 60


def released_plan(build: Builder, orders: list[list[str]]) -> ChainPlan:
    """A chain plan with the given cells in order on each chain, and a lockup latch at
    every class change, named as the stitch names them."""
    chains = []
    for index, names in enumerate(orders):
        chain = Chain(f"chain_{index}", f"scan_in[{index}]", f"scan_out[{index}]")
        previous = None
        latches = 0
        for name in names:
            cell = build.cells[name]
            if previous is not None:
                latch = lockup_between(previous, cell, f"bsk_lockup_{index}_{latches}",
                                       build.netlist, DHL, DLL)
                if latch is not None:
                    chain.elements.append(ChainElement("lockup", lockup=latch))
                    latches += 1
            chain.elements.append(ChainElement("cell", cell=cell))
            previous = cell
        chains.append(chain)
    design = build.design()
    return ChainPlan(design="toy", stage="stitch", netlist_digest=DIGEST,
                     plan_digest=build.plan.digest, scan_enable="scan_en", test_mode="test_mode",
                     max_length=build.plan.max_length, clocks=dict(design.clocks), chains=chains)


def column(build: Builder, stem: str, count: int, x: float, y0: float = 5.0, step: float = 2.0,
           clock: str = "clk_a", edge: str = RISE) -> list[str]:
    """Scan cells in a column, one segment each; returns their names."""
    names = []
    for k in range(count):
        name = f"{stem}{k}_reg"
        build.scan_cell(name, clock, edge, x, y0 + step * k)
        names.append(name)
    return names


def ports_below_and_above(build: Builder, xs: list[float]) -> Builder:
    """Each chain's scan-in port on the bottom edge and its scan-out port on the top
    edge, at the given x, so that a chain in a column runs straight between them."""
    height = build.netlist.die.y1
    for k, x in enumerate(xs):
        build.netlist.ports[f"scan_in[{k}]"].x = x
        build.netlist.ports[f"scan_in[{k}]"].y = 0.0
        build.netlist.ports[f"scan_out[{k}]"].x = x
        build.netlist.ports[f"scan_out[{k}]"].y = height
    return build


def run_drop(released: ChainPlan, build: Builder, **options):
    result = drop(released, build.design(), released_names=options.pop("released_names", ()),
                  **options)
    check_counts(result.report, released, result.chain_plan)
    return result


def check_counts(report: dict, released: ChainPlan, chain_plan: ChainPlan) -> None:
    """Every count of the drop report, recomputed from its tables as the specification
    defines them."""
    counts = report["counts"]
    rows = report["cells"]
    status = Counter(row["status"] for row in rows)
    released_cells = sum(chain.length for chain in released.chains)
    new_cells = sum(chain.length for chain in chain_plan.chains)
    assert counts["released_cells"] == released_cells
    assert counts["new_cells"] == new_cells
    for key in ("added", "removed", "moved_on_chain", "moved_to_chain"):
        assert counts[key] == status[key], key
    moves = counts["moved_on_chain"] + counts["moved_to_chain"]
    assert released_cells == counts["in_place"] + moves + counts["removed"]
    assert new_cells == counts["in_place"] + moves + counts["added"]
    assert status["in_place"] <= counts["in_place"]
    assert counts["renamed"] == sum(1 for row in rows if row["renamed"])
    for row in rows:
        if row["status"] == "in_place":
            assert row["renamed"] or row["steps"], row
        if row["renamed"]:
            assert row["name"] != row["released_name"]

    latches = Counter(item["status"] for item in report["lockups"])
    released_latches = sum(len(chain.lockups) for chain in released.chains)
    new_latches = sum(len(chain.lockups) for chain in chain_plan.chains)
    assert released_latches == latches["kept"] + latches["removed"]
    assert new_latches == latches["kept"] + latches["added"]
    for key in ("kept", "added", "removed"):
        assert counts[f"lockups_{key}"] == latches[key]

    assert counts["balance_transfers"] == sum(1 for row in rows if "balance" in row["steps"])
    moved = [row for row in rows if row["status"] in ("moved_on_chain", "moved_to_chain")]
    assert counts["balance_moves"] == sum(1 for row in moved if row["reason"] == "balance")
    assert counts["improvement_moves"] == sum(1 for row in moved if row["reason"] == "improvement")

    names = [chain.name for chain in released.chains]
    kept = []
    for chain in released.chains:
        removed = sum(1 for row in rows if row["status"] == "removed"
                      and row["released_chain"] == chain.name)
        picked = sum(1 for row in rows if row["released_chain"] == chain.name
                     and row["status"] != "removed" and "pick-up" in row["steps"])
        kept.append(chain.length - removed - picked)
    q, r = divmod(new_cells, len(names))
    longer = sum(1 for k in kept if k >= q + 1)
    least = sum(max(0, k - q - 1) for k in kept) + max(0, longer - r)
    assert counts["balance_least"] == least
    assert [c["kept"] for c in report["chains"]] == kept
    assert [c["released_length"] for c in report["chains"]] == [c.length for c in released.chains]
    assert [c["length"] for c in report["chains"]] == [c.length for c in chain_plan.chains]


def cell_orders(result) -> list[list[str]]:
    return [[cell.instance for cell in chain.cells] for chain in result.chain_plan.chains]


def test_a_drop_that_changes_nothing_keeps_every_cell_in_place():
    old = Builder(2, width=40, height=40)
    left = column(old, "a", 4, 10)
    right = column(old, "b", 4, 30)
    released = released_plan(old, [left, right])

    new = Builder(2, width=40, height=40)
    column(new, "a", 4, 10)
    column(new, "b", 4, 30)
    result = run_drop(released, new)
    assert cell_orders(result) == [left, right]
    counts = result.report["counts"]
    assert counts["in_place"] == 8 and counts["added"] == counts["removed"] == 0
    assert result.report["cells"] == []
    assert result.chain_plan.stage == "drop"
    assert [c.instance for c in released.chains[0].cells] == left


# The FFT block's released chains, as the specification's examples describe them

FFT_RUNS = {2: [("clk_adc", FALL, 64), ("clk_host", FALL, 65), ("clk_adc", RISE, 24),
                ("clk_fft", RISE, 33), ("clk_host", RISE, 67)],
            6: [("clk_adc", RISE, 254)], 14: [("clk_adc", RISE, 254)], 15: [("clk_fft", RISE, 253)]}
STRIP = 25.0
PITCH_X = 5.0
PITCH_Y = 2.7
ROWS = 51


def fft_cells(build: Builder, skip=(), extra=None) -> list[list[str]]:
    """24 chains of 254 cells (chain_2 and chain_15 of 253), each in a strip of the die
    in snake order; chain_2 holds five class runs. Cells named in skip are left out,
    and extra(build) may add more."""
    orders = []
    for k in range(24):
        runs = FFT_RUNS.get(k, [("clk_fft", RISE, 254)])
        names = []
        slot = 0
        for clock, edge, count in runs:
            for _ in range(count):
                column, row = divmod(slot, ROWS)
                if column % 2:
                    row = ROWS - 1 - row
                name = f"u_{clock}/c{k}_{slot}_reg"
                slot += 1
                if name in skip:
                    continue
                build.scan_cell(name, clock, edge, STRIP * k + 2.5 + PITCH_X * column,
                                5.0 + PITCH_Y * row)
                names.append(name)
        orders.append(names)
    if extra is not None:
        extra(build)
    return orders


def fft_builder() -> Builder:
    """The die of fft_cells, with each chain's scan-in port below its strip and its
    scan-out port above it, where the snake ends."""
    build = Builder(24, max_length=260, width=STRIP * 24, height=150.0)
    for k in range(24):
        build.netlist.ports[f"scan_in[{k}]"].x = STRIP * k + 2.5
        build.netlist.ports[f"scan_in[{k}]"].y = 0.0
        build.netlist.ports[f"scan_out[{k}]"].x = STRIP * k + 22.5
        build.netlist.ports[f"scan_out[{k}]"].y = 150.0
    return build
