"""basilisk trace after the repair has resized lockups and scan cells."""

import re

from checks import cells_of

CASE = "mixed_edges"
LARGER = {
    "DLLx1_ASAP7_75t_R": "DLLx2_ASAP7_75t_R",
    "DHLx1_ASAP7_75t_R": "DHLx2_ASAP7_75t_R",
    "SDFHx1_ASAP7_75t_R": "SDFHx2_ASAP7_75t_R",
    "SDFLx1_ASAP7_75t_R": "SDFLx2_ASAP7_75t_R",
}
OTHER_PHASE = {
    "DLLx1_ASAP7_75t_R": "DHLx2_ASAP7_75t_R",
    "DHLx1_ASAP7_75t_R": "DLLx2_ASAP7_75t_R",
}


def swap_script(swaps: dict[str, str]) -> str:
    lines = []
    for instance, master in swaps.items():
        lines += [f"set inst [$block findInst {instance}]",
                  f"if {{$inst == \"NULL\"}} {{ error \"no instance {instance}\" }}",
                  f"set master [[ord::get_db] findMaster {master}]",
                  f"if {{$master == \"NULL\"}} {{ error \"no master {master}\" }}",
                  f"if {{![$inst swapMaster $master]}} {{ error \"swap of {instance} failed\" }}"]
    return "\n".join(lines) + "\n"


def liberty_cells(work) -> set[str]:
    names = set()
    for path in work.liberty:
        names |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", path.read_text(), re.MULTILINE))
    return names


def resized_setting(work):
    """Stitched and replayed case, its lockups, and one chained x1 scan cell."""
    stitched, replayed = work.stitched_database(CASE)
    elements = [element for chain in stitched.report["chains"] for element in chain["elements"]]
    lockups = [element for element in elements if element["kind"] == "lockup"]
    assert lockups, f"{CASE} was stitched without a lockup latch"
    cells = [cell for chain in stitched.report["chains"] for cell in cells_of(chain)
             if replayed.after.master(cell["instance"]) in LARGER]
    assert cells, f"{CASE} has no chained SDFHx1 or SDFLx1 cell"

    # every master the swaps use must be in the Liberty the trace reads
    known = liberty_cells(work)
    missing = sorted((set(LARGER) | set(LARGER.values()) | set(OTHER_PHASE.values())) - known)
    assert not missing, f"the Liberty has no {missing}"
    return stitched, replayed, lockups, cells[0]


def apply_swaps(work, replayed, swaps, name):
    edited = work.edit_database(replayed.database, swap_script(swaps), name=name)
    netlist = work.dump(edited)
    for instance, master in swaps.items():
        assert netlist.master(instance) == master, \
            f"{instance} is {netlist.master(instance)} after the swap, not {master}"
    return edited


def test_trace_passes_after_resizing(work):
    stitched, replayed, lockups, cell = resized_setting(work)
    swaps = {lockup["instance"]: LARGER[replayed.after.master(lockup["instance"])]
             for lockup in lockups}
    swaps[cell["instance"]] = LARGER[replayed.after.master(cell["instance"])]
    edited = apply_swaps(work, replayed, swaps, "resized")

    # chain report and SCANDEF stay as the stitch wrote them, with the x1 masters
    result, out = work.trace(edited, stitched.out / "chains.scandef", stitched.out / "chains.json",
                             stitched.plan, name="trace-resized")
    assert result.returncode == 0, f"trace failed on resized cells {sorted(swaps)}\n{result.describe()}"
    assert out.is_file() and out.read_text().strip(), "trace wrote no report"


def test_trace_fails_on_a_resized_latch_of_the_other_phase(work):
    stitched, replayed, lockups, cell = resized_setting(work)
    swaps = {lockup["instance"]: LARGER[replayed.after.master(lockup["instance"])]
             for lockup in lockups}
    swaps[cell["instance"]] = LARGER[replayed.after.master(cell["instance"])]
    wrong = lockups[0]["instance"]
    swaps[wrong] = OTHER_PHASE[replayed.after.master(wrong)]
    edited = apply_swaps(work, replayed, swaps, "resized-other-phase")

    result, _out = work.trace(edited, stitched.out / "chains.scandef", stitched.out / "chains.json",
                              stitched.plan, name="trace-resized-other-phase")
    assert result.returncode == 1, \
        f"trace passed {wrong} as {swaps[wrong]}, a latch of the other phase\n{result.describe()}"
