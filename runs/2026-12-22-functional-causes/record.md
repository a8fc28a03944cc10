# Where the tool runs lose the functional bars

Three full-size tool runs miss a functional bar: release 1.0's FFT run and
the FEC run on slow-corner setup TNS and violating endpoints, revision 2's
run on fast-corner functional hold WNS. We read sign-off's per-endpoint
slacks (`timing/func/<corner>/sta.tsv`) of the judged runs of the second
release's build folder, and timed their databases again in OpenROAD where
the slacks alone did not say why. Release 1.0's FFT databases are gone with
an earlier machine, so that block rests on its release record.

## FEC block: the fixed segment's long hops on the soft-decision registers

Setup TNS at the slow corner by endpoint group, from sign-off:

| Endpoints (ns) | tool | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|
| ACS path-metric registers `metric_q[*]/D` | -91.53 | -91.86 | -89.32 | -54.71 |
| SRAM `wd_in` | -9.16 | -7.67 | -8.07 | -6.98 |
| SRAM `addr_in` | -3.24 | -0.32 | -0.47 | -0.15 |
| all other endpoints | -2.92 | -1.53 | -2.32 | -0.21 |
| total | -106.85 | -101.38 | -100.18 | -62.05 |

The tool run's worst paths into the SRAM address and enable pins start at
the `rst_core` port and pass four hold buffers (`hold12625`, `hold12685`,
`hold12555`, `hold12556`, the last driving 22 fF into two SRAM pins for
93 ps), where baseline4's path to the same pin passes two. The hold buffers
serve the SRAMs' 50 ps hold requirement, whose clock arrives 401 to 461 ps
after the source in baseline4 and 424 to 516 ps in the tool run, much as in
baseline2 (420 to 540 ps). The path-metric registers tell the same story:
their median clock arrival is 16 ps after that of the soft-decision
registers that launch their worst paths in baseline4, and 25 to 29 ps before
it in the other three runs. Both differences come from the clock tree, which
is the stock step in every run.

That is not the whole gap, though. The tool run already enters the post-tree
repair worse than every baseline, from the repair's own first line:

| Post-tree repair, iteration 0 | tool | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|
| WNS (ps) | -219.3 | -187.3 | -185.8 | -176.6 |
| endpoint TNS (ns) | -170.4 | -135.2 | -134.8 | -103.1 |

The reorder does not cause it: the same timing of the clock-built database
gives -171.2 ns before the reorder's change list and -171.2 ns after it. The
difference is there at placement, with ideal clocks (flow SDC, placement
parasitics, `3_place.odb` of each run):

| At placement | tool | baseline2 | baseline3 | baseline4 |
|---|---|---|---|---|
| setup WNS (ps) | -138.6 | -110.2 | -110.9 | -105.3 |
| setup TNS (ns) | -90.1 | -51.4 | -50.3 | -51.9 |

Every violating endpoint at placement, in the tool run and in baseline2,
starts at one of the eight soft-decision registers `u_core.soft0[*]` and
`soft1[*]`, whose outputs fan out through buffer trees to the whole ACS
array. The test plan's fixed segment `symbol_capture` chains them in bit
order, and placement put bits 0 and 1 near y = 29 um and bits 2 and 3 near
y = 12 um, so the segment makes two scan hops of about 18 um, from `soft0[3]` and
from `soft1[1]`. The stock stitch does not know the plan's segments and
chains each register to a neighbour:

    tool       u_core.soft1[1]$_DFF_P_/QN   fanout 2   5.1 fF   111.2 ps   (SI of soft1[2], 18.5 um away)
    baseline2  u_core.soft1[1]$_DFF_P_/QN   fanout 2   1.9 fF    86.9 ps   (SI of soft0[0], 1.6 um away)

With the buffer after it, the path from `soft1[1]` is 34 ps longer in the
tool run, and the same holds for `soft0[3]`. The rest of the tool run's
setup TNS is the tree's and the repair's, where it is within the spread of
baseline2 and baseline3.

The fix is in the reorder (commit 14f6f35): a scan hop that leaves a
setup-critical cell over more than 10 um gets a buffer beside the cell. On
the kept clock-built database the reorder then places four such buffers,
and the same timing gives -136.8 ns of TNS and -191.6 ps of WNS after the
change list, against -171.2 ns and -219.3 ps before it, which is where
baseline2 and baseline3 enter their repair.

## FFT block, release 1.0: one net the repair did not split

The release record found the whole extra TNS on the 32 `data_out` registers
of the third stage's rotator, from paths that start at `u_core.position[3][10]`,
whose QN drove eight loads (5.6 fF, 123 ps), one of them the SI pin of its
neighbour under 2 um away. In an earlier tool run the stock setup repair had
split that net (three loads, 98 ps), and the run did not miss. The scan load
there is one SI pin on a short wire, which every scan cell drives in both
flows, and the repair's choice is the stock one. The timer rounds and the
isolation buffers change this block's order and buffers too, so its new run
is the test.

## FFT revision 2: a delay-line hop

The four worst fast-corner functional hold endpoints of each run, from
sign-off:

| Run | worst endpoint | slack (ps) | startpoint |
|---|---|---|---|
| tool | `g_stage[3]...g_lane[1].u_delay.g_flops.taps[184]/D` | +12.6 | `taps[152]` |
| baseline2 | `g_stage[4]...g_lane[1].u_delay.g_flops.taps[30]/D` | +15.1 | `g_stage[3].g_rotator...data_out[30]` |
| baseline3 | `g_reorder[0]...g_macro[1].u_macro/ce_in` | +15.5 | `u_core.lane[15]` |
| baseline4 | `g_stage[3]...g_lane[0].u_delay.g_flops.taps[956]/D` | +13.2 | `taps[924]` |

The tool run's worst hold path is a register-to-register hop inside a delay
line, with no scan cell or scan net on it, and baseline4 has a hop of the
same kind 0.6 ps better. The repair closes every such hop to its 20 ps
margin at placement parasitics, and each run keeps 12 to 16 ps of it after
extraction. We found nothing in the tool's steps that reaches this path.

## What was not checked

- How far the stitch's and the repair's changes moved cells was not measured.
- The FFT block's release 1.0 databases are gone, so its paths were not timed
  again here.
- The TNS at placement and at the start of repair was timed with the flow's
  SDC and placement parasitics, not by sign-off.
