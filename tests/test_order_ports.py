import itertools
import math
import random

import numpy as np
import pytest

from basilisk.model import RISE
from basilisk.order import Router, assign
from basilisk.partition import partition
from basilisk.stitch import order_chains

from test_stitch_support import Builder


def brute_force(cost):
    n = len(cost)
    return min(sum(cost[i][p[i]] for i in range(n)) for p in itertools.permutations(range(n)))


@pytest.mark.parametrize("seed", range(8))
def test_assignment_is_exact(seed):
    rng = np.random.default_rng(seed)
    n = 1 + seed % 7
    cost = rng.uniform(0, 100, (n, n))
    if seed % 3 == 0:
        cost = np.round(cost / 20)          # ties
    columns = assign(cost)
    assert sorted(columns) == list(range(n))
    assert sum(cost[i, columns[i]] for i in range(n)) == pytest.approx(brute_force(cost))


def test_assignment_avoids_impossible_pairs():
    cost = np.array([[1.0, math.inf, 5.0], [math.inf, 2.0, 1.0], [3.0, 1.0, math.inf]])
    columns = assign(cost)
    assert all(math.isfinite(cost[i, columns[i]]) for i in range(3))
    assert assign(np.zeros((0, 0))) == []


def test_assignment_of_24_is_fast_and_exact_against_a_known_optimum():
    rng = np.random.default_rng(1)
    shuffled = rng.permutation(24)
    cost = rng.uniform(10, 100, (24, 24))
    cost[np.arange(24), shuffled] = rng.uniform(0, 1, 24)
    assert assign(cost) == shuffled.tolist()


def test_chains_take_the_ports_beside_their_cells():
    # three clusters at three heights; port pairs sit on the left and right edges
    build = Builder(3, width=100, height=90)
    rng = random.Random(1)
    for band, y in enumerate((75, 15, 45)):
        for k in range(10):
            build.scan_cell(f"b{band}_{k}", f"clk{band}", RISE, rng.uniform(20, 80),
                            y + rng.uniform(-3, 3))
    bins = partition(build.segments, 3, 100)
    netlist = build.netlist
    scan_in = [(netlist.ports[f"scan_in[{k}]"].x, netlist.ports[f"scan_in[{k}]"].y)
               for k in range(3)]
    scan_out = [(netlist.ports[f"scan_out[{k}]"].x, netlist.ports[f"scan_out[{k}]"].y)
                for k in range(3)]
    ports, orders = order_chains(bins, scan_in, scan_out, Router([]))
    for chain_bin, port, ordered in zip(bins, ports, orders):
        y = ordered.segments[0].entry.y
        assert abs(scan_in[port][1] - y) < 10
        assert abs(scan_out[port][1] - ordered.segments[-1].exit.y) < 10
