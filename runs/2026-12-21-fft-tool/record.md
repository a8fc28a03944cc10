# Full-size FFT block: the tool flow routed and judged

`flow/run.py fft full tool --cores 4` took the frozen start
(`runs/2026-12-20-fft-start`) through `basilisk stitch` in the resize stage,
then the same stock tree, repair and routing as the baseline runs. The
stitch ran from a working tree whose engine modules, bin/ and tcl/ equal
those of commit 3a6b4cd (the test-mode port buffer), and none of them has
changed since. The final report stopped on the start's row slivers as baseline1's did, and
`make do-gds` wrote the GDS with the same settings. `flow/judge.py fft full
tool --cores 4` judged it in fresh processes; the trace ran again after its
fix below.

## The stitch

    basilisk stitch: fft_engine, 6094 scan cells
      chains            24, lengths 253 to 254
      edge classes      5 (clk_adc:fall, clk_adc:rise, clk_fft:rise, clk_host:fall, clk_host:rise), 1 mixed chains
      lockup latches    4
      clock gates tied  43
      not stitched      0
      scan wire length  15041.2 um (estimated, routed around obstacles)
      clock-gate changes 780 (hops between cells behind different gates)
    basilisk stitch took 18.567 s

A separate run of the command on the start database, under
`/usr/bin/time -v` and with commit 2185d69's engine (before the test-mode
port buffer, which does not touch the chains), gave the same chains and scan
wire length in 22.1 s of wall time with a peak resident size of 559 MB. `placement.png` shows the chain plan (red, straight
lines between consecutive cells) over the routed block and its SRAMs
(blue).

## Against baseline1

Baseline1 is the only baseline routed so far, so it is no reference by the
specification's rule and there is no rerun noise: the table compares, it
does not judge the bars.

| Figure | baseline1 | tool |
|---|---|---|
| Hold buffers on scan paths | 2,735 | 1,774 (35.1% fewer) |
| Hold buffers inserted by the repair | 3,399 | 2,225 |
| Shift hold, registers, SS / FF (ps) | +48.3 / +15.2 | +46.6 / +12.2 |
| Shift hold, scan-out ports, SS / FF (ps) | -95.6 / -62.9 (3 ports) | -85.3 / -71.4 (2 ports) |
| Functional setup WNS, SS (ps) | -142.6 (66 endpoints) | -230.5 (64 endpoints) |
| Functional hold WNS, SS / FF (ps) | +39.2 / +15.2 | +35.7 / +12.2 |
| DRC and router violations | 0 / 0 | 0 / 0 |
| Cell area (um2) | 7,137.2 | 7,065.4 (-1.0%) |
| Chains | 24, 64 to 283 cells | 24, 253 to 254 cells |
| Equivalence, scan enable and test mode at 0 | pass | pass |
| Sign-off electrical | fail (scan-out buffer slew) | pass |
| Detailed routing | 2 h 43 min, 16.4 GB | 2 h 35 min, 16.1 GB |

    hold buffers on scan paths: 1774 (repair logs: 2225 hold buffers inserted; 6122 scan inputs from chains)
    SHIFT PASS 24 chains, 508 cycles
    fail output_hold/shift/SS: -0.085339 ns (at least 0), u_out_fifo.write_gray_sync[1]$_DFF_P_/QN to scan_out[6]; 1 of 94 endpoints miss, by 0.08534 ns in all
    fail setup/func/SS: -0.23048 ns (at least 0), u_core.position[2][7]$_SDFFCE_PN0P_/QN to u_core.g_stage[1].g_rotator.u_rotator.data_out[6]$_DFF_P_/D; 64 of 6641 endpoints miss, by 9.804 ns in all
    slow: 6122 scan endpoints, 0 without a hold check, 0 unclocked, 1 scan violations, worst scan slack -83.54 ps, 0 non-scan violations
    SIGNOFF FAIL fft-full-tool (not signed off): 12 passed; failed: slack

Sign-off passed placement, crossings, equiv, electrical, parasitics,
corners, routing, drc, exceptions, constrained, clocks and sdc.

## What failed, and why

Shift hold misses only at the scan-out ports of chain_6, which ends on the
clk_host synchronizer's last stage `u_out_fifo.write_gray_sync[1]`, and, at
the fast corner by 8.8 ps, of chain_11, which ends on a clk_adc cell: the
same hole in the flow's constraints as in baseline1 (known issues, Flow and
start). Every register hop closes at every corner.

The functional setup WNS is 88 ps worse than baseline1's on the same
rotator path. Whether that is the flow's rerun noise or the stitch cannot be
told until baseline2 and baseline3 give the spread.

The first trace failed on two differences, both of one kind:

    chain report chain_6: lockup bsk_lockup_6_2 master is DLLx1_ASAP7_75t_R in the report, DLLx2_ASAP7_75t_R in the netlist

The repair had resized two lockup latches. The trace compared master names
where the chain's function lies in the pins, clock, edge or phase and
inversion, which it also compares; it now leaves the master out (commit efc7eae).

## Not run

Sign-off's grid (it fails on the start's row slivers, as in baseline1),
ir, power, antenna, lvs and the function group. `flow/compare.py` needs the
three baseline runs and was not run on the full block.
