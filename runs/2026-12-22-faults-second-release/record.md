# Planted faults over the FEC block's constraints and the new code

The second release asks the fault table for draws over the new code, one of
them in the FEC block's constraints or flow settings. Five groups were added
to `tests/faults/draw.py`, two live rows each: the FEC block's constraints
with `check_fec_sdc.py` as their check, the partition's class joins, the
stitch summary's scan wire, the trace's blockage table and `flow/ci_flow.py`'s
block rules, each with the tests that cover that code. The draw used the
fixed seed (`draw.py --add`), and the table with F15 to F24 was committed
(2772f7b) before any of them ran.

The FEC check reads the stitched reduced FEC block for its early sign-off,
so both stitched databases were made in this build folder first, on two
threads each, beside full-size runs of other checkouts:

    flow/run.py fec reduced tool --through stitch_resize --cores 2
    flow/run.py fft reduced tool --through stitch_resize --cores 2
    tests/faults/run.py --jobs 4 --record --only F15,F16,F17,F18,F19,F20,F21,F22,F23,F24
    tests/faults/run.py --jobs 4

## The new rows

Every row was caught on its first run, and each check passed on the
unfaulted copy.

| Row | Group | Fault | Caught by | Took |
|---|---|---|---|---|
| F15 | fec-constraints | the clk_io to clk_core bound names clk_core twice | `check_fec_sdc.py`, every func and flow read | 20 s |
| F16 | fec-constraints | the port budget skips the outputs it is given | `check_fec_sdc.py`, 64 problems in every read | 20 s |
| F17 | partition | the walk along a block of joined classes steps past its last class | `KeyError` in `class_order` | 5 s |
| F18 | partition | the set of class changes is never made | `NameError` in `class_order` | 6 s |
| F19 | scan-wire | the summary has no lockup count | `TypeError` in `build_chain_plan` | 11 s |
| F20 | scan-wire | the scan wire leaves out each chain's last hop | `test_the_summary_scan_wire_counts_the_hops_inside_segments` | 13 s |
| F21 | blockage-table | the label of a hop's findings is never set | `NameError` in `check_hops` | 18 s |
| F22 | blockage-table | the trace's blockage check returns nothing | the trace exits 3 | 16 s |
| F23 | ci-flow | the reorder's outputs are never read | `test_the_stitch_checkpoint_reads_the_stitch_outputs_even_after_a_reorder` | 1 s |
| F24 | ci-flow | a block without a blockage count stops with status 0 | `test_a_block_without_a_blockage_count_stops` | 1 s |

From F15's log:

    check_fec_sdc: full func: fec_func.sdc (SIGNOFF_MODE=shift) FAILED, 2 problems
      exceptions: ('set_max_delay', ('-ignore_clock_latency',), ('clock', 'clk_io'), (), ('clock', 'clk_core'), 1210.0) missing
      exceptions: ('set_max_delay', ('-ignore_clock_latency',), ('clock', 'clk_core'), (), ('clock', 'clk_core'), 1210.0) is not expected
    check_fec_sdc: full shift: fec_shift.sdc (SIGNOFF_MODE=func) gives the shift mode's figures

The unfaulted FEC check ended in `SIGNOFF PARTIAL fec-reduced-tool (not
signed off): 4 passed` for its early sign-off.

## Time

| | Before (970fd4f) | After |
|---|---|---|
| Rows, live rows | 14, 12 | 24, 22 |
| Checks run on an unfaulted copy | 9 | 14 |
| Whole table, four jobs | 123 s, 13 passed | 160 s, 23 passed, 0 failed |
| F15 to F24 and their five clean checks alone | | 88 s |

The whole table ran at a load average of 17 to 24 on 15 cores. The longest
single check is the scan wire's, whose black-box file stitches seven small
cases (68 to 91 s unfaulted in these runs), then the blockage table's (39 to
47 s). In CI the faults start once the reduced FFT block has its tree and
the FEC block has passed its checks. In the CI run of commit d77725e
(`runs/2026-12-22-ci`) those ended at about 11.5 and 9 minutes, the faults
took about 2 minutes, and the FFT block's route went on to 27.6 minutes, so
the extra 40 s or so ends well inside the run and the wait for the FEC
block costs nothing there.

## Not run

`.ci/run` and `make test` were not run on this change, and neither were
`ci-fec` and `ci-fft-tree`. The two stitched databases came from
`flow/run.py` up to the stitch, which is all that the constraint checks
read. The FFT block's constraint check passed on the unfaulted copy and
caught F04 and F05 again after its comparison was split for the FEC check
to share.
