"""The trace's report of the hops that span a hard placement blockage, against hops worked out by hand."""

from __future__ import annotations

import heapq
import re
from dataclasses import dataclass

from support import BASILISK, run

CASE = "blockage_hops"

# Hard placement blockages in microns (lower left, upper right), added to the
# replayed database. The bar stands across a_reg to b_reg as in the
# specification's example, so that hop goes round its lower end, and the post
# stands on the same hop. The island lies inside the box of f_reg to
# scan_out[1], which a route along the box's edge passes by. No hop spans
# the last one.
BLOCKAGES = [
    (10.0, 0.0, 12.0, 20.0),
    (15.0, 2.0, 16.0, 5.0),
    (34.0, 24.0, 36.0, 26.0),
    (20.0, 15.0, 22.0, 17.0),
]
# over e_reg's centre
END_INSIDE = [(20.0, 32.0, 22.0, 34.5)]
# spanned by no hop
UNSPANNED = [(20.0, 15.0, 22.0, 17.0)]

# The report gives thousandths, the summary tenths, and a port may be taken
# anywhere on its 0.048 um pin
REPORT_UM = 0.03
SUMMARY_UM = 0.15

HEADER = re.compile(r"^\s*chain\s+from\s+to\s+blockage\s+manhattan\s+estimate\s+clear route\s+route\s*$")
ROW = re.compile(r"^\s*(?P<chain>\S+)\s+(?P<source>\S+)\s+(?P<target>\S+)\s+"
                 r"\((?P<x0>-?[\d.]+), (?P<y0>-?[\d.]+)\) to \((?P<x1>-?[\d.]+), (?P<y1>-?[\d.]+)\)\s+"
                 r"(?P<manhattan>[\d.]+)\s+(?P<estimate>[\d.]+)\s+(?P<clear>[\d.]+|-)\s+"
                 r"(?P<route>goes round|passes by|runs through|end inside)\s*$")
CHECKED = re.compile(r"^\s*(\d+) hops? checked against (\d+) hard placement blockages?\s*$", re.MULTILINE)
PER_BLOCKAGE = re.compile(r"^\s*blockage \((-?[\d.]+), (-?[\d.]+)\) to \((-?[\d.]+), (-?[\d.]+)\): "
                          r"(\d+) hops? spans? it, (\d+) of them goe?s? round it, ([\d.]+) um longer in all\s*$",
                          re.MULTILINE)


# Routes by hand, in database units

def inside(point, box) -> bool:
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def spans(start, end, box) -> bool:
    """The box of the two ends, a line or a point included, reaches into the blockage's interior."""
    return (min(start[0], end[0]) < box[2] and max(start[0], end[0]) > box[0]
            and min(start[1], end[1]) < box[3] and max(start[1], end[1]) > box[1])


def crosses(first, second, boxes) -> bool:
    """An axis-parallel step between two grid points runs through the interior of a box."""
    low_x, high_x = sorted((first[0], second[0]))
    low_y, high_y = sorted((first[1], second[1]))
    for box in boxes:
        if low_y == high_y and box[1] < low_y < box[3] and low_x < box[2] and high_x > box[0]:
            return True
        if low_x == high_x and box[0] < low_x < box[2] and low_y < box[3] and high_y > box[1]:
            return True
    return False


def clear_route(start, end, boxes) -> int | None:
    """Shortest rectilinear route clear of every box, on the grid of the box edges and the two ends."""
    if any(inside(start, box) or inside(end, box) for box in boxes):
        return None
    xs = sorted({start[0], end[0], *(box[0] for box in boxes), *(box[2] for box in boxes)})
    ys = sorted({start[1], end[1], *(box[1] for box in boxes), *(box[3] for box in boxes)})
    source = (xs.index(start[0]), ys.index(start[1]))
    target = (xs.index(end[0]), ys.index(end[1]))
    distance = {source: 0}
    queue = [(0, source)]
    while queue:
        length, (column, row) = heapq.heappop(queue)
        if (column, row) == target:
            return length
        if length > distance[(column, row)]:
            continue
        here = (xs[column], ys[row])
        for step_column, step_row in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            near = (column + step_column, row + step_row)
            if not (0 <= near[0] < len(xs) and 0 <= near[1] < len(ys)):
                continue
            there = (xs[near[0]], ys[near[1]])
            if crosses(here, there, boxes):
                continue
            total = length + abs(there[0] - here[0]) + abs(there[1] - here[1])
            if total < distance.get(near, total + 1):
                distance[near] = total
                heapq.heappush(queue, (total, near))
    return None


@dataclass
class Expected:
    chain: str
    hop: int
    source: str
    target: str
    box: tuple[float, float, float, float]
    manhattan: float
    clear: float | None
    route: str


def expected_rows(report: dict, netlist, blockages: list) -> tuple[list[Expected], int]:
    dbu = netlist.dbu
    boxes = [tuple(round(value * dbu) for value in box) for box in blockages]
    rows = []
    checked = 0
    for chain in report["chains"]:
        names = [chain["scan_in"]] + [element["instance"] for element in chain["elements"]] + [chain["scan_out"]]
        points = []
        for index, name in enumerate(names):
            if index in (0, len(names) - 1):
                _direction, _net, x, y = netlist.ports[name]
                points.append((x, y))
            else:
                points.append(netlist.instances[name].centre)
        for hop in range(len(points) - 1):
            checked += 1
            start, end = points[hop], points[hop + 1]
            manhattan = abs(end[0] - start[0]) + abs(end[1] - start[1])
            clear = clear_route(start, end, boxes)
            for blockage, box in zip(blockages, boxes):
                if not spans(start, end, box):
                    continue
                if inside(start, box) or inside(end, box):
                    route = "end inside"
                elif clear > manhattan:
                    route = "goes round"
                else:
                    route = "passes by"
                rows.append(Expected(chain["name"], hop, names[hop], names[hop + 1], blockage, manhattan / dbu,
                                     None if clear is None else clear / dbu, route))
    return rows, checked


# The report

def table_rows(text: str) -> list[re.Match]:
    lines = text.splitlines()
    headers = [index for index, line in enumerate(lines) if HEADER.match(line)]
    assert len(headers) == 1, f"the report has {len(headers)} blockage table headers:\n{text}"
    rows = []
    for line in lines[headers[0] + 1:]:
        if not line.strip():
            break
        if re.fullmatch(r"[\s-]+", line):
            continue
        match = ROW.match(line)
        assert match, f"blockage table line not understood: {line!r}"
        rows.append(match)
    return rows


def check_rows(found: list[re.Match], expected: list[Expected]):
    assert len(found) == len(expected), (
        f"{len(found)} rows, expected one for each of "
        f"{[(row.chain, row.source, row.target, row.box) for row in expected]}")
    # in chain order, and within a hop in any order of its blockages
    def key(row):
        return (row.chain, row.source, row.target)

    keys = [key(row) for row in expected]
    assert [(match["chain"], match["source"], match["target"]) for match in found] == keys, (
        "rows out of chain order, or naming other hops: "
        f"{[(match['chain'], match['source'], match['target']) for match in found]}")

    unmatched = list(expected)
    for match in found:
        box = tuple(float(match[name]) for name in ("x0", "y0", "x1", "y1"))
        row = next((row for row in unmatched if key(row) == (match["chain"], match["source"], match["target"])
                    and all(abs(a - b) < 0.0015 for a, b in zip(row.box, box))), None)
        assert row is not None, f"no blockage {box} on hop {match['source']} -> {match['target']}"
        unmatched.remove(row)
        line = match.group(0)
        assert abs(float(match["manhattan"]) - row.manhattan) <= REPORT_UM, f"manhattan {row.manhattan:.3f}: {line}"
        assert match["route"] == row.route, f"route {row.route}: {line}"
        if row.clear is None:
            assert match["clear"] == "-", f"no clear route, so '-': {line}"
        else:
            assert match["clear"] != "-", line
            assert abs(float(match["clear"]) - row.clear) <= REPORT_UM, f"clear route {row.clear:.3f}: {line}"
            assert float(match["estimate"]) >= row.clear - REPORT_UM, f"estimate under the clear route: {line}"


def check_counts(text: str, expected: list[Expected], checked: int, blockages: list):
    counted = CHECKED.findall(text)
    assert counted == [(str(checked), str(len(blockages)))], f"hops checked {counted}, expected {checked}:\n{text}"
    lines = {tuple(float(value) for value in match[:4]): match[4:] for match in PER_BLOCKAGE.findall(text)}
    assert len(lines) == len(blockages), f"{len(lines)} blockage lines for {len(blockages)} blockages:\n{text}"
    for blockage in blockages:
        box = next((box for box in lines if all(abs(a - b) < 0.0015 for a, b in zip(box, blockage))), None)
        assert box is not None, f"no line for blockage {blockage}:\n{text}"
        span, round_, longer = lines[box]
        rows = [row for row in expected if row.box == blockage]
        gone_round = [row for row in rows if row.route == "goes round"]
        assert int(span) == len(rows), f"blockage {blockage}: {span} hops span it, expected {len(rows)}"
        assert int(round_) == len(gone_round), f"blockage {blockage}: {round_} go round, expected {len(gone_round)}"
        extra = sum(row.clear - row.manhattan for row in gone_round)
        assert abs(float(longer) - extra) <= SUMMARY_UM, f"blockage {blockage}: {longer} um longer, expected {extra:.2f}"


# Runs

def blocked_trace(work, name: str, blockages: list):
    stitched, replayed = work.stitched_database(CASE)
    corners = "\n".join(f"odb::dbBlockage_create $block {' '.join(str(round(value * 1000)) for value in box)}"
                        for box in blockages)
    database = work.edit_database(replayed.database, f"""
if {{[$block getDbUnitsPerMicron] != 1000}} {{ error "expected 1000 database units per micron" }}
{corners}
""", name=f"blockages-{name}")
    folder = work.folder(f"trace-{name}")
    out = folder / "trace.txt"
    result = run([BASILISK, "trace", "--db", database, *work.liberty_args(),
                  "--scandef", stitched.out / "chains.scandef", "--chains", stitched.out / "chains.json",
                  "--plan", stitched.plan, "--blockages", len(blockages), "--out", out])
    (folder / "trace.log").write_text(result.describe())
    expected, checked = expected_rows(stitched.report, work.dump(database), blockages)
    return result, out, expected, checked


def test_rows_name_each_hop_that_spans_a_blockage(work):
    result, out, expected, checked = blocked_trace(work, "spanned", BLOCKAGES)

    # the case must give both kinds of row, a hop over two blockages and a blockage that no hop spans
    routes = {row.route for row in expected}
    assert routes == {"goes round", "passes by"}, routes
    assert any(sum(other.source == row.source and other.target == row.target for other in expected) == 2
               for row in expected)
    assert not any(row.box == BLOCKAGES[-1] for row in expected)

    assert result.returncode == 0, result.describe()
    assert out.is_file(), f"trace wrote no report\n{result.describe()}"
    report = out.read_text()
    check_rows(table_rows(report), expected)
    check_counts(report, expected, checked, BLOCKAGES)
    check_counts(result.stdout, expected, checked, BLOCKAGES)


def test_the_specifications_example_row(work):
    result, out, expected, _checked = blocked_trace(work, "example", BLOCKAGES[:1])
    assert result.returncode == 0, result.describe()
    rows = table_rows(out.read_text())
    assert [(row["chain"], row["source"], row["target"], row["route"]) for row in rows] == \
        [("chain_0", "a_reg", "b_reg", "goes round")]
    row = rows[0]
    assert (row["x0"], row["y0"], row["x1"], row["y1"]) == ("10.000", "0.000", "12.000", "20.000")
    # the cells stand 16 um apart and 3 um above the bar's lower end, so the
    # route round it is at least 6 um longer
    manhattan, clear = expected[0].manhattan, expected[0].clear
    assert abs(manhattan - 16.0) < 0.1 and clear - manhattan > 6.0, (manhattan, clear)
    assert abs(float(row["manhattan"]) - manhattan) <= REPORT_UM
    assert abs(float(row["clear"]) - clear) <= REPORT_UM


def test_an_end_inside_fails_the_trace_and_has_no_clear_route(work):
    result, out, expected, checked = blocked_trace(work, "end-inside", END_INSIDE)
    assert [row.route for row in expected] == ["end inside", "end inside"]

    assert result.returncode == 1, f"an end inside a blockage passed the trace\n{result.describe()}"
    assert out.is_file(), f"trace wrote no report on exit 1\n{result.describe()}"
    rows = table_rows(out.read_text())
    check_rows(rows, expected)
    counted = CHECKED.findall(out.read_text())
    assert counted == [(str(checked), "1")], counted
    spans_line = PER_BLOCKAGE.findall(out.read_text())
    assert len(spans_line) == 1 and spans_line[0][4] == "2", spans_line


def test_a_blockage_that_no_hop_spans_gives_no_table(work):
    result, out, expected, checked = blocked_trace(work, "unspanned", UNSPANNED)
    assert expected == []

    assert result.returncode == 0, result.describe()
    report = out.read_text()
    assert not any(HEADER.match(line) for line in report.splitlines()), report
    assert re.search(r"\bno hops?\b[^\n]*\bspans?\b", report, re.IGNORECASE), \
        f"the report does not say that no hop spans a blockage:\n{report}"
    check_counts(report, expected, checked, UNSPANNED)
    check_counts(result.stdout, expected, checked, UNSPANNED)
