# Reduced FFT block, revision 2 through the tool flow with basilisk drop

Revision 2 of the reduced FFT block (12 flops removed, 34 added, 44 renamed)
went through the tool flow with the stitch hook running `basilisk drop` on
revision 1's released chains, then through the reorder, repair and routing,
and the trace and the shift simulation passed on the routed result.
Revision 1's run started from an empty build folder on four cores, and
revision 2's from its own new start on three, while the machine's full-size
runs shared it.

    flow/ci_flow.py --block fft --cores 4       # revision 1, the released run (hooks of commit 7fc2d77)
    tests/cases/fft_r2/flow/rename_map.py --sizes reduced
    flow/ci_flow.py --block fft_r2 --cores 3    # revision 2, commit 63e9958

Revision 1's tool flow took 1,303 s and revision 2's 1,446 s, most of each in
the detailed route. Both runs are up to date with commit 5632efa, which
`flow/run.py` confirmed stage by stage. Revision 2's settings
(`tests/cases/fft_r2/flow/drop.mk`, which `flow/run.py` gives make after the
start) name revision 1's `scan_reorder/plan.json`, the clock-built database
that its reorder read (`4_1_reorder_input.odb`, which the reorder hook now
keeps), the reduced test plan, and `rename_reduced.map`.

## The first try

The first revision 2 run (commit b97eec6) had its `config.mk` include the
drop's settings. It passed with the figures below, but it changed the
configuration that revision 2's full-size start was frozen with, and so the
key of that start. The settings moved to a makefile that `flow/run.py` adds
for the stages after the start only, the frozen `config.mk` went back to its
frozen text, and the run was made again from the start: the drop, the trace
and the shift simulation gave the same figures.

## The drop

    basilisk drop: fft_engine, 634 scan cells on 4 chains of 158 to 159
    rename map       44 renames, 44 of them on released chains
    basilisk drop took 11.315 s
    basilisk: changes.tcl applied, 808 changes
    [ci_flow] ok drop: in_place 562, moved_on_chain 13, moved_to_chain 25, added 34, removed 12, renamed 44

| Drop report | Cells |
|---|---|
| Released chain cells | 612 |
| Kept in place (38 of them renamed) | 562 |
| Moved on their chain, by the improvement | 13 |
| Moved to another chain, by the balance | 22 |
| Moved to another chain, by the improvement | 3 |
| Added (new) | 34 |
| Removed (no match) | 12 |
| New chain cells | 634 |
| Lockup latches kept / added / removed | 4 / 0 / 0 |

The 12 removed cells are the last butterfly stage's output register, all on
chain_2. The 34 added cells are the status bank on clk_host. Its 18
rising-edge cells joined chain_1's clk_host:rise run and its 16 falling-edge
cells chain_3's clk_host:fall run, because any other gap adds a class
change. Those two chains then held 171 and 169 cells against a balance of
158 or 159, so the balance moved 22 clk_fft:rise cells from them, 12 from
chain_1 and 10 from chain_3, to chain_2 (18) and chain_0 (4). The report
gives the least number of balance moves as 0, which counts the added cells as
free to go to the short chains, but each of them would have opened a new
class run there, so carried cells went instead. The improvement then moved
13 cells inside their chains and 3 between chain_0 and chain_2. The four
lockup latches keep their names. `bsk_lockup_1_0` and `bsk_lockup_3_1` are
launched by other cells now, and `bsk_lockup_3_2` by a renamed one.

| Chain | Released length | Kept in order | New length | Lockups |
|---|---|---|---|---|
| chain_0 | 153 | 153 | 158 | 0 |
| chain_1 | 153 | 153 | 159 | 1 |
| chain_2 | 153 | 141 | 158 | 0 |
| chain_3 | 153 | 153 | 159 | 3 |

The drop's chains cost more wire than a stitch from nothing would on the
same placement, as the report shows (hop cost of the drop, which adds 20 um
for each hop between clock-gate branches):

    scan wire, released order                  5801.9 um
    scan wire, new chains                      4920.1 um
    scan wire, stitch from nothing             3711.3 um

The drop's moves cut the carried order's wire by 15%, and the result is
still 33% above a stitch from nothing, the price of keeping 562 of 612 cells
in place. The reorder after the tree then shortened the scan wire from 3,075
to 2,075 um in its own measure, inside the class runs that
the drop set.

## After the tree and on the routed block

| Figure | Revision 1 (stitch) | Revision 2 (drop) |
|---|---|---|
| Scan cells, chains, lengths | 612, 4 of 153 | 634, 4 of 158 to 159 |
| Reorder, hops short of hold by the timer, before / after | 118 / 63 of 604 | 83 / 76 of 626 |
| Trace of the routed database | PASS, 4 lockups | PASS, 4 lockups |
| Fixed segment cfg_write_data | chain_1, positions 110 to 141 | chain_1, positions 111 to 142 |
| Hops across the blockage, routed round it | 19, 11 | 7, 0 |
| Shift simulation of the routed netlist | SHIFT PASS 4 chains, 306 cycles | SHIFT PASS 4 chains, 318 cycles |

    traced 4 chains, lengths 158 to 159, 4 lockups: PASS
    fixed segment cfg_write_data: chain_1, positions 111 to 142 (32 cells), as in SCANDEF and chain report
    dont-touch u_core.sample_q[1]$_SDFF_PN0_: 5 pins unchanged, SI kept on net _0094_, chain_2 position 147
    SHIFT PASS 4 chains, 318 cycles

The fixed segment and the hand-stitched dont-touch run came through the drop
whole, and every chain stays within one flop of the others and under the
plan's maximum of 160.

## Checks seen to fail

The hook's errors (settings given in part, a named file that is missing or
a folder, and the drop's own refusal of a released test plan with another
digest) each stopped the hook with the design untouched in
`tests/test_flow_stitch_hook.py`. The hook before this change failed 13 of
its 15 tests. `flow/run.py` stops before any stage when a named file is
missing, and CI's drop check fails when the hook stitched although a plan was
named, or the other way round (`tests/test_flow_run_keys.py`,
`tests/test_flow_ci_drop_check.py`).

## Full-size rename map

`rename_map.py --sizes full` wrote 169 renames, the change note's figure.
Every released name in it is an instance of revision 1's frozen full-size
start database and every new name one of revision 2's, checked by listing
both databases' instances with a short odb script (not committed).

## Not run

The full-size drop of revision 2, its baselines and sign-off, holdcheck and
the hold-buffer count on the reduced revision 2, the black-box tests, and
`make test`, which runs revision 1 only. The unit tests passed (926).
