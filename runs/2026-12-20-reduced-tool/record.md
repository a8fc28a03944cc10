# Reduced FFT block through the tool flow, first end-to-end run

The reduced configuration (10,647 cells after synthesis, 1,212 scan cells,
3 SRAMs) went from synthesis to a routed layout with `basilisk stitch` in the
resize stage, on commit d89b810 with the constraints of that commit (clk_fft
at 1,360 ps, core at 70% utilization). Sign-off then ran in a fresh process
(`flow/judge.py fft reduced tool`) until it was stopped during drc, because
the next run reused the folder.

## What the stitch did

    basilisk stitch: fft_engine, 1212 scan cells
      chains            4, lengths 303 to 303
      edge classes      5 (clk_adc:fall, clk_adc:rise, clk_fft:rise, clk_host:fall, clk_host:rise), 1 mixed chains
      lockup latches    4
      clock gates tied  30
      not stitched      0
    basilisk: changes.tcl applied, 1402 changes

The placement with the four chains (red, straight lines between consecutive
cells, not the routes) and the three SRAMs (blue) is in `placement.png`.

## What went wrong, and the fix

| Finding | Cause | Fix |
|---|---|---|
| The first stitch stopped: `scan enable pin in_capture[15]/SE is driven by net net4342` | The flow buffers the 1,212-pin scan-enable net before stitching | SE pins behind buffers from the scan-enable port are accepted |
| No synchronizer found by structure (24 in the RTL) | The kit's flops have only QN, so an inverter sits between the stages | Detection passes inverters; a unit case covers it |
| Sign-off `electrical`: `scan_in[0]` meets logic with no buffer | The first SI hung on the port net | Both stitchers give every scan-in port a buffer |
| Sign-off `slack`, shift mode: 38 to 39 endpoints miss hold at every corner, worst -0.117 ns (SS) | clk_host configuration data into the window SRAM's `wd_in`, a crossing that shift mode timed | Shift mode leaves out hold into SRAM inputs, with its reason in the constraints |
| Sign-off `crossings`: 1,277 unlisted crossings | No `[[crossing]]` entries yet | Entries for the synchronizers, FIFO words and held configuration data |
| Detailed routing took 2,187 s of a 55-minute flow | 70% utilization and a start 7% short of clk_fft | The reduced block, which serves CI only, gets a 50% core and 1,600 ps |

Post-tree hold repair in this run: `Found 429 endpoints with hold
violations`, `Inserted 611 hold buffers` (4_1_cts.log).

## Sign-off items that passed

placement, equiv (6 of 6, with scan enable and test mode at 0), parasitics,
corners, routing, exceptions, constrained, clocks, sdc; functional hold met at
every corner.

## Not run

drc (stopped), the trace and the shift simulation of this routed netlist (the
judge was stopped before them), and holdcheck. They run on the next reduced
result in CI.
