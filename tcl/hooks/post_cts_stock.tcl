# Stock flow, after the tree and before repair (post_cts.tcl sources it).
# The stock flow keeps its chains as stitched at placement: nothing happens here.
