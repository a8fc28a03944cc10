# Tool flow, after the tree and before repair (post_cts.tcl sources it).
# This is where the reorder with the built tree's latencies runs
# (specification, Reorder after the tree). It is not built yet, so the chains
# stay as stitched at placement and nothing happens here.
