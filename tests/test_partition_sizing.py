import pytest

from basilisk.model import BasiliskError, Segment
from basilisk.partition import chain_sizes

from test_stitch_support import Builder


def test_lengths_are_floor_or_ceil_with_exact_counts():
    assert chain_sizes(7, 3, 10) == [3, 2, 2]
    assert chain_sizes(45_000, 24, 2000) == [1875] * 24
    assert chain_sizes(45_013, 24, 2000) == [1876] * 13 + [1875] * 11
    assert chain_sizes(6, 3, 2) == [2, 2, 2]
    for total in range(24, 400):
        sizes = chain_sizes(total, 24, 10_000)
        assert sum(sizes) == total
        assert len(sizes) == 24
        assert max(sizes) - min(sizes) <= 1
        assert min(sizes) == total // 24


def test_ceil_above_max_length_is_refused_with_the_figures():
    with pytest.raises(BasiliskError) as error:
        chain_sizes(7, 3, 2)
    message = str(error.value)
    assert "7 scan cells" in message and "3 chains" in message
    assert "3 cells" in message and "max_length 2" in message


def test_ceil_equal_to_max_length_is_accepted():
    assert chain_sizes(200 * 24, 24, 200) == [200] * 24


def test_fixed_segment_longer_than_ceil_is_refused_by_name():
    build = Builder(3)
    cells = [build.scan_cell(f"u_cfg/shadow_reg_{k}_", "clk", "rise", 10 + k, 10, segment=False)
             for k in range(4)]
    segment = Segment("cfg_shadow", cells, fixed=True)
    with pytest.raises(BasiliskError, match="segment cfg_shadow holds 4 cells"):
        chain_sizes(9, 3, 100, [segment])
    assert chain_sizes(10, 3, 100, [segment]) == [4, 3, 3]


def test_fewer_cells_than_chains_is_refused():
    with pytest.raises(BasiliskError, match="2 scan cells cannot fill 3 chains"):
        chain_sizes(2, 3, 10)
