# FFT block revision 2: synthesis of both revisions, setup before placement, testbench

Revision 2 of the FFT block (`tests/cases/fft_r2`, described in the FFT engine
revision 2 change note) was synthesized beside the frozen revision 1 and
simulated at both sizes, on commit 710c72a. Nothing after synthesis was run.

    tests/cases/fft_r2/flow/flop_changes.py all \
        --chains <revision 1 full-size tool run>/scan_reorder/chains.json
    DB=.../1_synth.odb SDC=... BLOCK_SIZE=full openroad -exit tests/cases/fft_r2/flow/timing_check.tcl
    tests/cases/fft_r2/bench/run.sh {reduced,full} {smoke,stalls,resets,workload} {1,2}
    tests/cases/fft_r2/bench/plant.py

Synthesis is the synth stage of `flow/run.py` with its settings, two runs at a
time on 2 cores each, into `build/fft_r2_synth`. A full-size run took about
5 minutes and 300 MB.

## What failed first

The first status bank counted 16 bits of delivered frames and 8 bits of
rejected writes straight from the ports. Before placement its counters
missed setup by 222.5 ps at the reduced size, on a path from `rst_host`
(330 ps of input delay) through the 16-bit carry chain:

    Startpoint: rst_host (input port clocked by clk_host)
    Endpoint: u_host_status.frames_delivered[15]$_SDFFE_PP0P_
     330.0  330.0 v input external delay
    ...
      28.5 1274.3 ^ _8659_/Y (AND2x2_ASAP7_75t_R)
          -222.5   slack (VIOLATED)

The events are now registered first and both counts are 8 bits, which adds a
cycle of latency to `status` and takes `status` from 24 to 16 bits.

The first comparison of the reduced netlists found 65 flops that the change
did not explain. They were the pipeline points' `position` and `lane`
counters, which Yosys had named by other chunks of the flattened array
(`position[0][0..31]` in revision 1, `position[0..7][0..3]` in revision 2).
The comparison now pairs those flops by flat bit index and checks that every
pair keeps its reset value, apart from the reorder point, whose start value
the change moves.

| Status bank, reduced size, before placement | First version | Final |
|---|---|---|
| Counter widths | 16 and 8 bits | 8 and 8 bits |
| Worst setup slack at its D pins | -222.5 ps | +268.8 ps |
| Added flops | 48 | 34 |

## Results

| Full size | Revision 1 | Revision 2 |
|---|---|---|
| Flops | 6,094 | 6,096 |
| Renamed / removed / added | | 169 / 32 / 34 |
| Clock gates, SRAMs | 43, 12 | 43, 12 |
| Setup slack, reorder RAM write data | 2,212.3 ps | 1,201.0 ps |
| Setup slack, last stage's register D | 1,385.8 ps | removed |
| Setup slack, status bank D / status port | | 268.8 / 36.8 ps |
| Worst setup slack of the block | -109.2 ps | -140.7 ps |

The setup figures are the slow corner before placement with the flow's
constraints (ideal clocks, no wires). The block's worst path starts at the
same counter bit and ends in the stage-1 rotator in both revisions. The
reduced size goes from 612 to 634 flops (44 renamed, 12 removed, 34 added).

Every testbench run passed, 16 in all. The full-size runs took under a
minute each. Six planted errors were each caught. The figures of both are in
the change note.

Each check was also seen to fail. `timing_check.tcl` stops on revision 2
with the frozen `fft.sdc`, because `status` then has no output budget
(`status port: none of 16 pins has a setup check`). `plant.py` exits 1 on a
planted change to a comment only (`MISSED`). The comparison's failures are
in `tests/test_fft_r2_changes.py`.

## Not checked

Placement, the tree, routing and sign-off of revision 2, a gate-level run of
its testbench, and the frame count's wrap at 256.
