# Full-size FFT block: first baseline and tool runs, stopped after the tree

The first baseline run (stock stitch) and the first tool flow ran from the
start of commit 2729696 through clock-tree synthesis and the post-tree
repair, and were stopped at global routing because of what the repair logs
showed. `excerpts.txt` holds the lines below for both runs.

## Scan enable timed as a crossing

    baseline1:  0* | ... | -1112.322 | -7986.2 | -637454.9 | 843 | u_in_fifo.g_entry\[3\].entry_q\[1\]$_DFF_P_/SE
    baseline1:  worst slack max -1010.49
    tool:       worst slack max -1009.31

The start's worst path was -205 ps, yet both repairs met -1.1 ns, at SE pins.
The flow's own SDC left scan enable free but gave it an input delay against
clk_fft, so its paths to the SE pins of clk_adc and clk_host flops were
crossings bounded at 1 ns and started 750 ps late. Both ports hold still
through every shift and capture, so the flow now times no path from them,
and the start was made again with that constraint.

## Hold repair: placement-only order against the stock method

| Run | Hold endpoints | Hold buffers inserted |
|---|---|---|
| baseline1 (stock) | 2,124 | 3,085 |
| tool (placement-only order) | 3,337 | 5,047 |

These are every hold buffer of the post-tree repair, not only those on scan
paths, which the counter was never run on because the runs stopped. Still,
the tool flow needed 64% more. Half of its 5,556 hops joined cells behind
different clock gates (2,785 hops), where the two gated branches of the tree
bring skew. The stock method fills chains in name order, and names follow the
gates (the taps of one delay line share a gate), so its nearest-neighbour
order seldom crosses a gate. The ordering now charges 20 um of wire for a
hop between gates, which on the start cut such hops to 719 for 19% more scan
wire (`bin/basilisk stitch --dry-run` on the start database). Whether that
closes the gap to the baseline, let alone the 40% bar, needs the new runs;
the specification's reorder with real latencies is the planned answer.

## The tool flow's stitch on the full block

From the resize stage's log of the tool run (before the gate-aware cost):

    basilisk stitch: fft_engine, 6094 scan cells
      chains            24, lengths 253 to 254
      edge classes      5 (clk_adc:fall, clk_adc:rise, clk_fft:rise, clk_host:fall, clk_host:rise), 1 mixed chains
      lockup latches    4
      clock gates tied  43
      not stitched      0
      scan wire length  12680.4 um (estimated, routed around obstacles)
      written to .../tool/scan_stitch (19.8 s)

And the stock stitch of the baseline run:

    stock stitch: maximum length raised from 260 to 283 to fit 24 ports
    stock stitch: 24 chains, lengths 64 266 266 283 283 283 283 283 283 283 283 283 283 283 283 283 283 283 283 283 283 272 65 67
