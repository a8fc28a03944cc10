# Reduced FFT block with a fixed segment, a dont-touch segment and a blockage

The reduced configuration now carries the three features that only the
small unit cases had before: the configuration bridge's `write_data`
register as a fixed segment, the sample register stitched by hand and
marked dont-touch, and a hard placement blockage across the scan routes.
`flow/ci_flow.py --block fft --cores 4` ran on commit 510d361 from an
empty build folder and passed in 1,335 s (22.3 minutes), the tool flow
taking 1,281 s of it and its detailed route 772 s on four threads. The
machine's full-size runs shared it. CI's own setting of 12 cores was not
timed.

## What the hooks did

    scan blockage: hard placement blockage at 17.0 2.16 19.0 14.0 um
    hand stitch: 12 cells of u_core.sample_q\[0\]$_SDFF_PN0_ onward on clock net u_core.sample_clk, 11 SI pins stitched

## The trace of the routed database

    traced 4 chains, lengths 153 to 153, 4 lockups: PASS
    fixed segment cfg_write_data: chain_1, positions 110 to 141 (32 cells), as in SCANDEF and chain report
    dont-touch u_core.sample_q[1]$_SDFF_PN0_: 5 pins unchanged, SI kept on net _0089_, chain_2 position 142
    ...
    dont-touch u_core.sample_q[11]$_SDFF_PN0_: 5 pins unchanged, SI kept on net _0099_, chain_2 position 152
    620 hops checked against 1 hard placement blockages
    blockage (17.000, 2.160) to (19.000, 14.000): 19 hops span it, 11 of them go round it, 41.5 um longer in all
    SHIFT PASS 4 chains, 306 cycles

Bit 0 of the sample register sits at position 141 of chain_2, so the whole
hand-stitched segment runs from 141 to 152. The connection check had real
changes to judge: on bit 5, for example, the clock pin moved from
`u_core.sample_clk` (the clock gate's output) to
`clknet_1_0__leaf_u_core.sample_clk` behind the tree's buffer, and the check
traced it back to the same gate. No dont-touch cell was resized, and no
buffer went onto the 11 nets between the bits.

## Figures measured by hand

These came from short odb and OpenSTA scripts run on the databases of this
run, not from a committed check.

| Figure | Global placement | Routed |
|---|---|---|
| write_data bits, bounding box | 35.9 x 54.8 um | 35.9 x 54.6 um |
| write_data hops in bit order, Manhattan | 425.2 um (median 3.2, largest 64.0) | 402.0 um (largest 68.1) |
| median distance from a scan cell to its nearest scan neighbour | 0.68 um | 0.70 um |
| cells overlapping the blockage | 23 (7 with their centre inside, no scan cell) | 0 |

A stitch of the same global placement with the blockage deleted from a
copy of the database gave the same 19 hops spanning the bar, 11 of which
had no staircase route clear of it (49.0 um of detour round it, against
42.0 um for the stitch that saw it). The bar therefore stands where the
chains run, but the placement, not the stitch, decides most of the order
near it.

The shift hold slack of the 11 hand-stitched SI pins, timed in the routed
database at the fast corner with placement parasitics and no derate, is
24.8 to 32.7 ps. The flow cannot repair those hops, because their nets are
dont-touch; `holdcheck` was not run on the reduced block.

## Tests

`make unit` passed (585 tests in 570 s) and `make blackbox` passed (264
tests in 408 s) on the same code. The new unit tests fail each check on a
bad input: a segment out of order, with a gap, across two chains, or
placed differently by SCANDEF or the chain report; a buffer on a kept SI
connection, a new data source, an added inverter, a lost load, another
clock, a connected open pin, a changed constant and a removed or replaced
cell; an estimate through a blockage, a cell inside one, a missing
blockage and one that the engine does not read. Early sign-off of the
stitched reduced block (`signoff run signoff/fft.toml -D size=reduced -D
run=tool -D stitch=basilisk --early`) still ends in SIGNOFF PARTIAL with 4
passed.

## Not run

The planted faults (`make faults`), sign-off after routing, and `holdcheck`
on the reduced block.
