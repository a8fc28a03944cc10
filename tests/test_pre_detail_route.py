"""The hook before detailed routing, on small databases built with odb."""

import os
import re
import subprocess
from decimal import Decimal
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
HOOK = ROOT / "tcl" / "hooks" / "pre_detail_route.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF = FLOW_HOME / "platforms" / "asap7" / "lef"

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
DBU = 1000
CELL = "BUFx2_ASAP7_75t_R"
# pin A of the buffer at R0, from the cell LEF, in dbu
PIN = (18, 63, 73, 207)
PORT_SIDE = 100

# Net layouts
# Each entry places a buffer (its pin A) or a square port at a fraction of
# the net's x and y stretch, so one layout serves every span.
LAYOUTS = {
    "pair": [("cell", 0, 0), ("cell", 1, 1)],
    "three": [("cell", 0, 1), ("cell", 0.5, 0), ("cell", 1, 0.5)],
    "ports": [("port", 0, 0), ("port", 1, 1)],
    "port_far": [("cell", 0, 0), ("port", 1, 1)],
    "cell_far": [("port", 0, 0), ("port", 0, 0.1), ("cell", 1, 1)],
    "single": [("cell", 0, 0)],
    "none": [],
}


def boxes(layout, origin, stretch):
    placed = []
    for kind, fx, fy in LAYOUTS[layout]:
        x = origin[0] + round(fx * stretch[0])
        y = origin[1] + round(fy * stretch[1])
        if kind == "cell":
            placed.append((kind, (x, y), (x + PIN[0], y + PIN[1], x + PIN[2], y + PIN[3])))
        else:
            placed.append((kind, (x, y), (x, y, x + PORT_SIDE, y + PORT_SIDE)))
    return placed


def half_perimeter(rects):
    return (max(r[2] for r in rects) - min(r[0] for r in rects)
            + max(r[3] for r in rects) - min(r[1] for r in rects))


def layout_net(name, rule, layout, span, origin):
    """A net of the layout whose pins span exactly span dbu, or its natural span."""
    stretch = (0, 0)
    if span is not None:
        far = 10 ** 6
        base = half_perimeter([r for _, _, r in boxes(layout, origin, (far, far))]) - 2 * far
        extra = span - base
        stretch = (extra // 2, extra - extra // 2)
        assert min(stretch) > 2 * PORT_SIDE, (name, stretch)
    placed = boxes(layout, origin, stretch)
    if placed:
        natural = half_perimeter([r for _, _, r in placed])
        assert span is None or natural == span, (name, natural, span)
        span = natural
    return {"name": name, "rule": rule, "placed": placed, "span": span}


def case_nets(threshold):
    """Nets around the threshold (dbu), and whether each keeps its rule."""
    rows = [
        ("pin_pair_short", "CLK2S", "pair", threshold // 4),
        ("pin_pair_below", "CLK2W", "pair", threshold - 1),
        ("pin_pair_exact", "CLK2S", "pair", threshold),
        ("pin_pair_above", "CLK2W", "pair", threshold + 1),
        ("pin_pair_long", "CLK2S", "pair", 3 * threshold),
        ("pin_three_below", "CLK2S", "three", threshold - 1),
        ("pin_three_exact", "CLK2W", "three", threshold),
        ("port_pair_below", "CLK2S", "ports", threshold - 1),
        ("port_pair_exact", "CLK2W", "ports", threshold),
        ("port_far_below", "CLK2W", "port_far", threshold - 1),
        ("port_far_exact", "CLK2S", "port_far", threshold),
        ("cell_far_exact", "CLK2W", "cell_far", threshold),
        ("single_pin", "CLK2S", "single", None),
        ("no_pins", "CLK2W", "none", None),
        ("plain_short", None, "pair", threshold // 4),
        ("plain_long", None, "pair", 3 * threshold),
    ]
    nets = []
    for index, (name, rule, layout, span) in enumerate(rows):
        origin = (5000 + (index % 4) * 70000, 5000 + (index // 4) * 70000)
        nets.append(layout_net(name, rule, layout, span, origin))
    return nets


def expected_rules(nets, threshold):
    expected = {}
    for net in nets:
        short = net["span"] is not None and net["span"] < threshold
        expected[net["name"]] = None if net["rule"] is None or short else net["rule"]
    return expected


# Tcl

DUMP = """
proc dump {tag} {
  set block [ord::get_db_block]
  foreach grid [$block getTrackGrids] {
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    puts "$tag TRACKS [[$grid getTechLayer] getName] [llength $xs] [lindex $xs 0]\\
      [lindex $xs end] [llength $ys] [lindex $ys 0] [lindex $ys end]"
  }
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    puts "$tag NET [$net getName] [expr {$rule == "NULL" ? "-" : [$rule getName]}]"
  }
}
"""


def build_script(nets, path: Path) -> str:
    lines = [
        f"read_lef {LEF / 'asap7_tech_1x_201209.lef'}",
        f"read_lef {LEF / 'asap7sc7p5t_28_R_1x_220121a.lef'}",
        "set db [ord::get_db]",
        "set tech [$db getTech]",
        "set block [odb::dbBlock_create [odb::dbChip_create $db $tech] hook_case]",
        "$block setDieArea [odb::new_Rect 0 0 300000 300000]",
        'puts "DBU [$block getDbUnitsPerMicron]"',
        "",
        "# A distinct track pattern on every routing layer",
        "foreach layer [$tech getLayers] {",
        '  if {[$layer getType] != "ROUTING"} { continue }',
        "  set level [$layer getRoutingLevel]",
        '  puts "LAYER [$layer getName] $level"',
        "  set grid [odb::dbTrackGrid_create $block $layer]",
        "  $grid addGridPatternX [expr {$level * 10}] [expr {50 + $level}] [expr {36 + 4 * $level}]",
        "  $grid addGridPatternY [expr {$level * 20}] [expr {60 + $level}] [expr {40 + 4 * $level}]",
        "}",
        "",
        "create_ndr -name CLK2S -spacing *2",
        "create_ndr -name CLK2W -width *2 -spacing *2",
        f"set master [$db findMaster {CELL}]",
        "set port_layer [$tech findLayer M4]",
    ]
    for net in nets:
        name = net["name"]
        lines.append(f"set net [odb::dbNet_create $block {name}]")
        if net["rule"]:
            lines.append(f"$net setNonDefaultRule [$block findNonDefaultRule {net['rule']}]")
        for index, (kind, (x, y), rect) in enumerate(net["placed"]):
            term = f"{name}_{index}"
            if kind == "cell":
                lines += [f"set inst [odb::dbInst_create $block $master {term}]",
                          f"$inst setLocation {x} {y}",
                          "$inst setPlacementStatus PLACED",
                          "[$inst findITerm A] connect $net"]
            else:
                lines += [f"set bpin [odb::dbBPin_create [odb::dbBTerm_create $net {term}]]",
                          f"odb::dbBox_create $bpin $port_layer {' '.join(map(str, rect))}",
                          "$bpin setPlacementStatus PLACED"]
    lines += [
        "",
        "foreach net [$block getNets] {",
        "  foreach term [concat [$net getITerms] [$net getBTerms]] {",
        "    set box [$term getBBox]",
        '    puts "TERM [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"',
        "  }",
        "}",
        f"odb::write_db $db {path}",
    ]
    return "\n".join(lines) + "\n"


def openroad(script: Path, env: dict | None = None) -> subprocess.CompletedProcess:
    full_env = dict(os.environ, FLOW_HOME=str(FLOW_HOME))
    for name in ("MAX_ROUTING_LAYER", "CLOCK_NDR_MIN_SPAN"):
        full_env.pop(name, None)
    full_env.update(env or {})
    return subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                          env=full_env, capture_output=True, text=True, timeout=300)


def build_case(folder: Path, threshold: int):
    folder.mkdir(parents=True, exist_ok=True)
    nets = case_nets(threshold)
    database = folder / "case.odb"
    script = folder / "build.tcl"
    script.write_text(build_script(nets, database))
    result = openroad(script)
    assert result.returncode == 0 and database.exists(), result.stdout + result.stderr

    # The case is what it claims to be
    assert f"DBU {DBU}" in result.stdout.splitlines()
    levels = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("LAYER ")]
    assert levels == [[name, str(level)] for level, name in enumerate(ROUTING_LAYERS, 1)]
    terms = {}
    for line in result.stdout.splitlines():
        if line.startswith("TERM "):
            _, name, *rect = line.split()
            terms.setdefault(name, []).append(tuple(map(int, rect)))
    for net in nets:
        assert len(terms.get(net["name"], [])) == len(net["placed"]), net["name"]
        if net["placed"]:
            assert half_perimeter(terms[net["name"]]) == net["span"], net["name"]
    return database, nets


def run_hook(database: Path, env: dict, caught: bool = False):
    """Sources the hook from inside a proc, as the flow's scripts do."""
    call = "run_hook $hook"
    if caught:
        call = 'if {[catch {run_hook $hook} message]} { puts "HOOK ERROR $message" }'
    script = database.parent / ("drive_caught.tcl" if caught else "drive.tcl")
    script.write_text(DUMP + f"""
proc run_hook {{path}} {{ source $path }}
set hook {HOOK}
read_db {database}
dump BEFORE
puts "HOOK BEGIN"
{call}
puts "HOOK END"
dump AFTER
""")
    return openroad(script, env)


def state(result, tag):
    tracks = {}
    rules = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:2] == [tag, "TRACKS"]:
            tracks[fields[2]] = tuple(fields[3:])
        elif fields[:2] == [tag, "NET"]:
            rules[fields[2]] = None if fields[3] == "-" else fields[3]
    return tracks, rules


def hook_lines(result):
    lines = result.stdout.splitlines()
    assert "HOOK BEGIN" in lines and "HOOK END" in lines, result.stdout + result.stderr
    return [line for line in lines[lines.index("HOOK BEGIN") + 1:lines.index("HOOK END")]
            if line.strip()]


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    assert HOOK.is_file(), HOOK
    built = {}

    def get(threshold_um: str):
        if threshold_um not in built:
            threshold = int(Decimal(threshold_um) * DBU)
            assert threshold == Decimal(threshold_um) * DBU
            folder = tmp_path_factory.mktemp(f"case_{threshold}")
            built[threshold_um] = build_case(folder, threshold) + (threshold,)
        return built[threshold_um]

    return get


# Track grids

@pytest.mark.parametrize("top", ["M7", "M2", "Pad"])
def test_tracks_above_the_top_layer_are_removed(cases, top):
    database, _, _ = cases("20")
    result = run_hook(database, {"MAX_ROUTING_LAYER": top, "CLOCK_NDR_MIN_SPAN": "20"})
    assert result.returncode == 0, result.stdout + result.stderr

    before, _ = state(result, "BEFORE")
    after, _ = state(result, "AFTER")
    assert sorted(before) == sorted(ROUTING_LAYERS)
    kept = ROUTING_LAYERS[:ROUTING_LAYERS.index(top) + 1]
    assert sorted(after) == sorted(kept)
    for name in kept:
        assert after[name] == before[name], name


# Non-default rules

# 4.03 um is not exact in binary floating point (4.03 * 1000 > 4030)
@pytest.mark.parametrize("threshold_um", ["20", "4.03"])
def test_nets_below_the_span_lose_the_rule(cases, threshold_um):
    database, nets, threshold = cases(threshold_um)
    result = run_hook(database, {"MAX_ROUTING_LAYER": "M7", "CLOCK_NDR_MIN_SPAN": threshold_um})
    assert result.returncode == 0, result.stdout + result.stderr

    _, before = state(result, "BEFORE")
    _, after = state(result, "AFTER")
    assert before == {net["name"]: net["rule"] for net in nets}
    expected = expected_rules(nets, threshold)
    wrong = {name: (after.get(name), rule) for name, rule in expected.items()
             if after.get(name) != rule}
    assert not wrong, f"net: (found, expected) {wrong}"


def test_one_line_gives_the_count(cases):
    database, nets, threshold = cases("20")
    result = run_hook(database, {"MAX_ROUTING_LAYER": "M7", "CLOCK_NDR_MIN_SPAN": "20"})
    assert result.returncode == 0, result.stdout + result.stderr

    expected = expected_rules(nets, threshold)
    lost = sum(1 for net in nets if net["rule"] and not expected[net["name"]])
    assert lost == 6
    printed = hook_lines(result)
    assert len(printed) == 1, printed
    assert str(lost) in re.findall(r"\d+", printed[0]), printed[0]


# Bad settings

BAD_SETTINGS = {
    "unknown_layer": {"MAX_ROUTING_LAYER": "M10", "CLOCK_NDR_MIN_SPAN": "20"},
    "no_span": {"MAX_ROUTING_LAYER": "M7"},
}


@pytest.mark.parametrize("bad", sorted(BAD_SETTINGS))
def test_a_bad_setting_exits_nonzero(cases, bad):
    database, _, _ = cases("20")
    result = run_hook(database, BAD_SETTINGS[bad])

    assert result.returncode != 0, result.stdout
    assert "HOOK END" not in result.stdout.splitlines()


@pytest.mark.parametrize("bad", sorted(BAD_SETTINGS))
def test_a_bad_setting_leaves_the_database_unchanged(cases, bad):
    database, _, _ = cases("20")
    result = run_hook(database, BAD_SETTINGS[bad], caught=True)
    assert result.returncode == 0, result.stdout + result.stderr

    assert any(line.startswith("HOOK ERROR ") for line in result.stdout.splitlines()), result.stdout
    tracks_before, rules_before = state(result, "BEFORE")
    tracks_after, rules_after = state(result, "AFTER")
    assert sorted(tracks_before) == sorted(ROUTING_LAYERS)
    assert tracks_after == tracks_before
    assert rules_after == rules_before
