import heapq
import random

import numpy as np
import pytest

from basilisk.model import Rect
from basilisk.order import Router, router_for


def grid_distance(obstacles, start, goal, size):
    """Shortest path on the unit grid, a step blocked when both sides of it are
    inside obstacles (through an interior or along a seam between two)."""
    def blocked_step(a, b):
        (x0, y0), (x1, y1) = a, b
        mx, my = (x0 + x1) / 2, (y0 + y1) / 2
        if y0 == y1:
            low = any(r.x0 < mx < r.x1 and r.y0 < my <= r.y1 for r in obstacles)
            high = any(r.x0 < mx < r.x1 and r.y0 <= my < r.y1 for r in obstacles)
        else:
            low = any(r.y0 < my < r.y1 and r.x0 < mx <= r.x1 for r in obstacles)
            high = any(r.y0 < my < r.y1 and r.x0 <= mx < r.x1 for r in obstacles)
        return low and high

    best = {start: 0}
    queue = [(0, start)]
    while queue:
        cost, point = heapq.heappop(queue)
        if point == goal:
            return cost
        if cost > best[point]:
            continue
        x, y = point
        for step in ((x + 1, y), (x - 1, y), (x, y + 1), (x, y - 1)):
            if not (0 <= step[0] <= size and 0 <= step[1] <= size):
                continue
            if blocked_step(point, step):
                continue
            if cost + 1 < best.get(step, 1e18):
                best[step] = cost + 1
                heapq.heappush(queue, (cost + 1, step))
    return float("inf")


def inside(obstacles, x, y):
    return any(r.x0 < x < r.x1 and r.y0 < y < r.y1 for r in obstacles)


def test_free_box_is_manhattan():
    router = Router([Rect(40, 40, 60, 60)])
    assert router.distance(0, 0, 30, 20) == 50
    assert router.distance(70, 70, 100, 65) == 35
    assert Router([]).distance(1, 2, 4, 6) == 7


def test_a_wall_is_walked_around():
    router = Router([Rect(100, 100, 200, 300)])
    straight = 200
    around = router.distance(50, 200, 250, 200)
    assert around > straight
    assert around == pytest.approx(400)
    assert router.distance(150, 50, 150, 350) == pytest.approx(400)
    # symmetric
    assert router.distance(250, 200, 50, 200) == pytest.approx(around)


def test_a_monotone_path_past_a_macro_costs_manhattan():
    router = Router([Rect(40, 40, 60, 60)])
    # the box of the two points meets the macro, but a staircase passes it
    assert router.distance(0, 0, 100, 100) == pytest.approx(200)
    assert router.distance(50, 0, 100, 50) == pytest.approx(100)


def test_abutting_macros_leave_no_gap():
    router = Router([Rect(100, 0, 200, 100), Rect(100, 100, 200, 200)])
    # the seam at y = 100 is not a channel, so the path goes round the pair
    assert router.distance(50, 100, 250, 100) == pytest.approx(200 + 2 * 100)


def test_a_pin_inside_a_halo_is_charged_its_way_out():
    router = Router([Rect(100, 100, 200, 200)])
    assert router.distance(105, 150, 50, 150) == pytest.approx(55)
    # out through the nearest edge, then round the macro
    assert router.distance(105, 150, 250, 150) == pytest.approx(5 + 50 + 150 + 50)


@pytest.mark.parametrize("seed", range(6))
def test_distance_matches_a_grid_search(seed):
    rng = random.Random(seed)
    size = 40
    obstacles = []
    for _ in range(rng.randint(2, 6)):
        x0, y0 = rng.randint(2, 30), rng.randint(2, 30)
        obstacles.append(Rect(x0, y0, x0 + rng.randint(2, 9), y0 + rng.randint(2, 9)))
    router = Router(obstacles)
    checked = 0
    while checked < 25:
        a = (rng.randint(0, size), rng.randint(0, size))
        b = (rng.randint(0, size), rng.randint(0, size))
        if inside(obstacles, *a) or inside(obstacles, *b):
            continue
        expected = grid_distance(obstacles, a, b, size + 20)
        assert router.distance(*a, *b) == pytest.approx(expected), (a, b, obstacles)
        checked += 1


def test_many_distances_agree_with_one_at_a_time():
    router = Router([Rect(30, 30, 70, 40), Rect(30, 60, 70, 70), Rect(45, 40, 55, 60)])
    rng = np.random.default_rng(4)
    xs = rng.uniform(0, 100, 300)
    ys = rng.uniform(0, 100, 300)
    keep = ~np.array([inside(router_obstacles(router), x, y) for x, y in zip(xs, ys)])
    xs, ys = xs[keep], ys[keep]
    many = router.distances(50.0, 50.5, xs, ys)
    one = [router.distance(50.0, 50.5, float(x), float(y)) for x, y in zip(xs, ys)]
    assert np.allclose(many, one)
    assert np.all(many >= np.abs(xs - 50.0) + np.abs(ys - 50.5) - 1e-9)


def router_obstacles(router):
    return [Rect(*r) for r in router.rects]


def test_routers_are_shared_per_obstacle_set():
    first = router_for([Rect(0, 0, 10, 10)])
    assert router_for([Rect(0, 0, 10, 10)]) is first
    assert router_for([Rect(0, 0, 10, 11)]) is not first


def test_clearance():
    router = Router([Rect(10, 10, 20, 20)])
    assert router.clearance([0, 15, 25], [15, 15, 30]) == [10, 0, 10]
