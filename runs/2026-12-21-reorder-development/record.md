# basilisk reorder: first runs on the reduced and the full block

These runs were made while the reorder was written, in scratch copies of the
repository, with the engine as it stood just before commit e8f836d. That
commit changed one thing after them: the hop cost counts buffers (25 um for
each 15 ps of shortfall) where these runs charged 2 um per picosecond. No
run here was routed at full size or judged by sign-off.

## Reduced block, one clock-built database

The tool flow's `3_place.odb` of the reduced block was taken through the
tree and the post-tree repair twice, once with the reorder hook emptied and
once with it. Hold buffers on scan paths are `basilisk count-hold-buffers`
on the repaired netlist; hops short of hold are at the worse corner with the
repair's 20 ps margin, out of 604 hops between scan cells.

| | Without reorder | With reorder (2 um/ps) |
|---|---|---|
| Hold buffers inserted after the tree | 194 | 169 |
| Hold buffers on scan paths | 104 | 80 |
| Hops short of hold, engine's model | 85 | 55 |
| Hops short of hold, timer | 92 | 69 |
| Scan wire (engine's estimate) | 1,752 um | 1,815 um |

    hops short of hold  85 before, 55 after by the model, 92 before, 69 after by the timer, of 604 hops between scan cells (worse corner, margin 20 ps)
    shortfall sum       334.7 ps before, 101.7 ps after
    basilisk reorder took 32.857 s

With weights of 5 and 20 um/ps the same database left 65 and 50 hold
buffers on scan paths, for 10% and 15% more scan wire. Most hops left short
were short by a few picoseconds, which a linear cost prices at a few
microns although the repair buffers each of them. That is why the committed
cost counts buffers instead.

`flow/ci_flow.py` then took the reduced block through routing with this
version: 172 hold buffers in all, 83 on scan paths, and the routed netlist
passed the trace and the shift simulation.

    traced 4 chains, lengths 153 to 153, 4 lockups: PASS
    SHIFT PASS 4 chains, 306 cycles

## Full block, the first start's placed tool database

The tool flow's `3_place.odb` from the first start (commit e7e3138, the run
of `runs/2026-12-21-fft-tool`) was taken through the tree and the post-tree
repair on 2 threads, without and with the reorder, with the constraints of
commit 4b2d54d. Hops are out of 6,066.

| | Without reorder | With reorder (2 um/ps) |
|---|---|---|
| Hold buffers inserted after the tree | 1,958 | 1,058 |
| Hold buffers on scan paths | 1,615 | 734 |
| Hops short of hold, engine's model | 1,163 | 500 |
| Hops short of hold, timer | 1,194 | 547 |
| Scan wire (engine's estimate) | 15,885 um | 17,615 um |

    hops short of hold  1163 before, 500 after by the model, 1194 before, 547 after by the timer, of 6066 hops between scan cells (worse corner, margin 20 ps)
    scan wire           15885.1 um before, 17614.8 um after
    basilisk reorder took 157.944 s
    [INFO RSZ-0032] Inserted 1058 hold buffers.

The 1,958 without the reorder equals the post-tree repair of the original
tool run. The check of the new hops against the timer agreed within a median
of 1.5 ps at the slow corner and 0.6 ps at the fast one. The reorder took
158 s in the flow; run by hand it took 162 s, 123 s of it in timing, with
860 MB in its largest process and 2.36 GB over all of its processes.

## Not run

Routing, extraction and sign-off of either block with the reorder at full
size; the buffer-counting cost of commit e8f836d on any block. The model
was slightly optimistic near the margin (55 short hops by the model against
69 by the timer on the reduced block).
