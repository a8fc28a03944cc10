# The FEC block's SRAM inputs: where the tool runs lose the endpoint bar

The FEC block's tool runs miss the slow corner's violating-endpoint bar
(1,488 against 1,292, noise 130), and the excess over baseline2 and
baseline3 lies on the SRAMs' inputs. We read sign-off's per-endpoint slacks
(`timing/func/SS/sta.tsv`) of the two judged tool runs (the second release's
and the run of commit 14f6f35, `runs/2026-12-23-rounds-full-size`) and of the
three judged baselines, and timed their databases again in OpenROAD with
sign-off's netlist, SPEF and SDC, and at the end of the tree stage with the
flow's SDC and placement parasitics.

## Which endpoints

Violating endpoints at the slow corner, with their TNS in ns:

| Endpoints | tool, 14f6f35 | tool, second release | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|---|
| ACS path metrics | 1,146 (-86.31) | 1,142 (-91.53) | 1,149 (-91.86) | 1,146 (-89.32) | 1,085 (-54.71) |
| SRAM `addr_in`, `ce_in`, `we_in`, all from `rst_core` | 72 (-3.58) | 72 (-3.91) | 23 (-0.33) | 26 (-0.57) | 11 (-0.15) |
| SRAM `wd_in` | 215 (-8.16) | 225 (-9.16) | 189 (-7.67) | 195 (-8.07) | 183 (-6.98) |
| others | 55 (-1.86) | 61 (-2.25) | 49 (-1.52) | 55 (-2.23) | 13 (-0.21) |
| total | 1,488 | 1,500 | 1,410 | 1,422 | 1,292 |

Both tool runs have exactly 72 violating address, enable and write-enable
pins, every one on a path from the `rst_core` port, against 11 to 26 in the
baselines. The path metrics and the other endpoints match baseline2 and
baseline3. So the one systematic loss is the reset path into the SRAMs.

## What the paths are made of

Mean delays along the worst path of each `addr_in` pin (64 pins), slow
corner, in ps:

| | tool, 14f6f35 | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|
| logic cells | 511 | 434 | 436 | 390 |
| hold buffers (count) | 163 (3.3) | 138 (3.1) | 158 (3.4) | 99 (2.2) |
| placement and repair buffers | 63 | 115 | 95 | 98 |
| wire | 31 | 37 | 37 | 37 |
| scan cells, latches or isolation buffers | 0 | 0 | 0 | 0 |

The paths run `rst_core`, `input77`, `_22970_`, `_22971_` (an AND3 with the
two state registers of the reset hub), `_22972_`, `_22976_` and on through
the address logic. No scan element lies on them, and the clock arrivals of
the SRAMs and of the registers that launch their other paths are within a
few ps of baseline2's and baseline3's. The difference is the size of the
reset cone's cells:

| Cells of the reset cone after routing | tool, 14f6f35 | tool, second release | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|---|
| `_22970_` | INVx1 | INVx1 | INVx1 | INVx2 | INVx2 |
| `_22971_` | AND3x1 | AND3x1 | AND3x2 | AND3x2 | AND3x4 |
| `_22976_` | OR3x1 | OR3x1 | OR3x2 | OR3x2 | OR3x2 |

Every run leaves the tree stage with these cells at their synthesis sizes
(baseline4 had already grown `_22976_`), and every baseline's repair after
global routing upsized them. Neither tool run's did.

## The repair after global routing

| Post-route-estimate repair | tool, 14f6f35 | tool, second release | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|---|
| setup endpoints violating, before and after | 1,525, 1,520 | 1,527, 1,511 | 1,477, 1,393 | 1,483, 1,378 | 1,481, 1,392 |
| cells resized, buffers inserted | 285, 91 | 407, 189 | 429, 102 | 991, 376 | 311, 124 |
| hold WNS before and after (ps) | -18.2, +20.0 | -40.1, +20.0 | -54.9, -42.5 | -63.6, -52.7 | +15.6, +20.1 |
| hold buffers inserted | 143 | 374 | 60 | 51 | 26 |

In the tool runs the setup repair leaves the reset cone slow, and the hold
repair that follows closes the SRAMs' 50 ps hold on it to the 20 ps margin,
with 143 and 374 buffers, spending the setup slack that the global-route
estimate shows. Sign-off's extraction then finds them up to 96 ps short of
setup. In baseline2 and baseline3 the upsized cone leaves hold at
-42 and -53 ps after the repair, which stops there, and sign-off still finds
their hold met (the global-route estimate is pessimistic for hold here).

At the end of the tree stage, with the flow's SDC and placement parasitics,
the tool runs have 69 and 68 violating address, enable and write-enable
pins, baseline3 71, baseline2 21 and baseline4 16. So baseline3 enters
global routing like the tool runs and still gets its cone upsized. We did
not find why the repair after global routing passes over the cone in the
tool runs. The tool's steps touch no cell or net of it.

## What was not checked

- The global-route parasitics themselves were not read, so the setup slack
  of these pins at the start of that repair is inferred from what the repair
  did, not measured.
- How far the stitch's and the repair's changes moved the cone's cells was
  not measured.
- One tool run of the new reorder (the next record) is the only further run.
