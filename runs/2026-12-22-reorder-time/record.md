# Where the reorder's time goes on the full FFT block

The release run's reorder took 411.4 s on the full FFT block, 389.5 s of it
in the timer processes, and how that time split inside them had never been
measured. We reran the reorder by hand on the release run's own inputs, timed
every step of every timer process, found that reading the SDC is 85% of each
process, and removed the second read of the shift SDC. The reorder now takes
about 220 s on the same inputs, with every output byte for byte as released.

All runs were made on the shared machine beside full-size flows (load
average 15 to 31 on 15 cores), at `nice -n 10`, one reorder at a time. Wall
times move by a quarter or more with the load, so the tables compare steps
within a run as well as across runs.

## Inputs and the command

The inputs were copied into the build folder (`$IN` below): the database that
the release run's reorder read (`4_1_reorder_input.odb` of the released tool
run), the stitch's chain plan of that run (`scan_stitch/plan.json`), and an
rc script of the two lines that the reorder hook writes. The Liberty files
are the flow's `SLOW_LIB_FILES` and `FAST_LIB_FILES`, RVT only:

    nice -n 10 bin/basilisk reorder --db $IN/4_1_reorder_input.odb \
      --plan tests/cases/fft/plan_full.toml --chains $IN/stitch_plan.json \
      --sdc tests/cases/fft/constraints/fft_shift.sdc --sdc-func tests/cases/fft/constraints/fft_func.sdc \
      --sdc-var BLOCK_SIZE=full --sdc-var PROJECT_ROOT=$PWD \
      --rc-script $IN/rc.tcl --margin 20 \
      --liberty-slow $NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
      --liberty-slow $NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
      --liberty-slow $NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
      --liberty-slow $NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
      --liberty-slow $NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
      --liberty-slow $NLDM/fakeram7_256x32.lib \
      --liberty-fast $NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz \
      --liberty-fast $NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
      --liberty-fast $NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz \
      --liberty-fast $NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz \
      --liberty-fast $NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
      --liberty-fast $NLDM/fakeram7_256x32.lib \
      --out $OUT

with `rc.tcl` holding `source /opt/orfs/flow/platforms/asap7/setRC.tcl` and
`set_wire_rc -clock -layer M5`, and `NLDM` the kit's
`/opt/orfs/flow/platforms/asap7/lib/NLDM`. The reduced block's inputs came
from the tool flow of commit 28a72ff taken through the tree in the same
build folder (`flow/run.py fft reduced tool --through cts`), and were run the
same way with `plan_reduced.toml` and `BLOCK_SIZE=reduced`.

## The release reorder reproduced

Commit 28a72ff, run by hand, wrote all five files byte for byte as the
release run did: `plan.json`, `chains.scandef`, `changes.tcl`, `chains.json`
and `chains.txt`. No field differs, not even a path or a time, because the
files hold neither. The summary differs only in its times and in the path of
the rc script. It took 292.7 s (timer 274.1 s), against 411.4 s in the
release run beside three flows.

## The split inside the timer processes

Commit d1df654 times each step of every timer process and prints one line
for each process on standard error after the summary. Its outputs are those
of the release run again. The first timing runs three processes side by side
and the check of the new hops two more, each of which reads the Liberty, the
database and the SDC afresh (seconds, load average 19.8 to 22.0):

| Step | slow | fast | slow, functional | slow, reordered | fast, reordered |
|---|---|---|---|---|---|
| start-up | 1.3 | 1.1 | 1.4 | 1.1 | 1.2 |
| Liberty | 4.2 | 3.9 | 4.5 | 4.5 | 4.3 |
| database | 0.4 | 0.4 | 0.3 | 0.4 | 0.4 |
| change list replay | | | | 5.8 | 5.7 |
| SDC | 167.2 | 168.2 | 163.9 | 170.4 | 160.0 |
| parasitics and propagated clocks | 6.0 | 5.1 | 5.9 | 4.8 | 3.1 |
| full timing update | 16.1 | 15.5 | 14.7 | 13.3 | 11.3 |
| clock and tree pin arrivals | 0.4 | 0.3 | | 0.0 | 0.0 |
| hold paths (6,066 SI pins) | 1.2 | 1.3 | | 1.3 | 0.8 |
| setup slacks (6,094 outputs) | | | 5.8 | | |
| answer and exit | 0.5 | 0.6 | 0.3 | 0.5 | 0.3 |
| process | 197.4 | 196.5 | 196.8 | 202.2 | 187.2 |

    run time            427.0 s (reading 7.9 s, timer requests 0.3 s, timer 399.9 s, hop fit 0.4 s, ordering 17.9 s, writing 0.6 s)

The queries take 1 to 6 s. Nothing is queried hop by hop (one
`find_timing_paths` call covers every SI pin), and the parasitics estimate
of the whole block takes 3 to 6 s, so neither is worth changing. The SDC
is.

## Why the SDC is slow

`sdc_profile.tcl` in this folder sets up a session as a timer process does
and traces the commands inside `read_sdc`. Both mode SDCs, slow corner, side
by side:

| | shift mode | functional mode |
|---|---|---|
| `read_sdc` | 137.9 s | 134.4 s |
| `at_mean_arrival`, calls and time | 52, 136.6 s | 51, 134.1 s |
| of which `clock_arrival::latencies` | 95.5 s | 92.2 s |
| of which `sta::worst_slack_cmd` | 10.3 s | 10.1 s |

Every port budget in `fft.sdc` calls the sign-off library's
`at_mean_arrival`, which walks the clock paths of every register of the block
in Tcl and then ranks the clock's registers, about 2.6 s a call. There is one
call for each interface group, one for each of the 48 scan ports and one for
`test_mode` in the shift mode. The result depends only on the clock
arrivals at the registers, which no port delay changes, so one call for each
clock would do (see Not done below).

## The fix: the shift timers stay open for the check

The check of the new hops read the Liberty, the database and the SDC a second
time in two new processes. Commit f8889c0 keeps the two shift-mode processes
open after their first answer. The engine sends each one the change list,
which it replays on the database it holds, estimates the parasitics again and
answers. The constraints are not read again, which is safe because the
change list only moves SI pins and removes buffers left without a load, and
the first and last cell of every chain stay. A second check after a refit,
and every check with a SPEF, still start new processes.

The first version of this re-estimated with every clock propagated. On the
small black-box case, whose SDC leaves its clocks ideal, that gave the clock
nets wire parasitics that the first estimate had not given them (the
estimator skips the nets of an ideal clock), and the new hops moved by up to
24 ps of slack. 23 of the 44 black-box reorder tests failed on it. The
follow-up now makes the clocks that were ideal at the first estimate ideal
again for the second, then propagates them. The FFT block's SDC propagates
every clock while it is read, so it was never affected.

After the fix (seconds, load average 19.7 to 21.0):

| Step | slow | fast | slow, functional | slow, reordered | fast, reordered |
|---|---|---|---|---|---|
| start-up | 0.8 | 0.9 | 0.7 | | |
| Liberty | 2.9 | 4.4 | 3.1 | | |
| database | 0.3 | 0.4 | 0.4 | | |
| change list replay | | | | 6.6 | 6.7 |
| SDC | 131.5 | 141.2 | 122.9 | | |
| parasitics | 4.9 | 5.1 | 5.3 | 4.5 | 4.5 |
| full timing update | 10.9 | 14.4 | 14.0 | 13.6 | 14.1 |
| clock and tree pin arrivals | 0.4 | 0.3 | | 0.0 | 0.0 |
| hold paths | 1.1 | 0.8 | | 1.1 | 1.1 |
| setup slacks | | | 4.9 | | |
| answer | 0.3 | 0.2 | 0.3 | 0.2 | 0.2 |
| process | 153.1 | 167.9 | 151.6 | 25.9 | 26.7 |

    run time            219.0 s (reading 4.9 s, timer requests 0.2 s, timer 195.6 s, hop fit 0.2 s, ordering 17.4 s, writing 0.6 s)
    peak memory         406 MB in this process, 954 MB in the largest timer process

| Reorder on the full FFT block | Run time | Timer | Check of the new hops | Load average |
|---|---|---|---|---|
| Release run, commit 745ba78 | 411.4 s | 389.5 s | not measured | three flows |
| Commit 28a72ff by hand | 292.7 s | 274.1 s | not measured | 20.3 to 15.2 |
| Commit d1df654, steps timed | 427.0 s | 399.9 s | 187 to 202 s | 19.8 to 22.0 |
| Commit d1df654, answers saved | 367.0 s | 343.8 s | 153 to 160 s | 16.7 to 18.2 |
| Commit f8889c0 | 219.0 s | 195.6 s | 26 to 27 s | 19.7 to 21.0 |
| Commit f8889c0, answers saved | 253.6 s | 226.7 s | 25 to 28 s | 20.0 to 26.7 |

The check's 26 s replaces 150 to 200 s, so the reorder saves two and a
half to three minutes at this load. The largest timer process grows from 918 MB
to 954 MB, since it holds the replayed design, and no more processes run at
once than before.

## Same outputs

| Inputs | Compared | Result |
|---|---|---|
| Full block, release inputs | the five files of f8889c0 against the release run's | byte for byte equal |
| Full block | every timer answer of d1df654 and f8889c0, saved by a scratch copy of each that writes them out: 6,066 hold paths, 6,098 clock pins and 627 tree pins at each corner, 6,094 setup slacks, and the check's 6,066 hold paths at each corner | equal |
| Reduced block | the five files of d1df654 and f8889c0 against the flow's own `scan_reorder` | byte for byte equal |
| Reduced block | every timer answer, as above (604 hold paths at each corner) | equal |
| Small black-box case with a late clock, which needs a second fit | every timer answer of the first timing and both checks | equal after the fix |

The answers were compared in full after JSON decoding, with slack, arrival,
required time and launching cell of every path to 0.1 fs.

## Tests

`tests/blackbox/test_reorder.py` passed, 44 of 44 (the run before the fix is
described above). The new `tests/test_timing_processes.py` runs a stand-in
corner under `openroad -python` and checks that a kept process answers its
follow-up itself, that a follow-up to a process that was not kept and a kept
process that dies on a follow-up both fail with a message naming the process,
that a refused request is bad input, that no process outlives an error and
that a stale answer file is never read: 6 passed. The repository has no
`tests/test_reorder*.py`. All unit tests, run as `make unit` does under
`taskset -c 0-2`, passed (975 in 789 s), with the new ones among them. The
other black-box tests were not run.

## Not done

* The SDC itself. `fft.sdc` could take `at_mean_arrival` once for each clock
  and reuse its words for every port budget. A scratch copy that keeps the
  words of each clock's first call in an array read in 18 s instead of
  170 s, and `write_sdc` of the two sessions (`sdc_write.tcl` in this
  folder) is the same line for line apart from its date, in both modes. That would bring
  each timer process to about 45 s and the reorder to about 100 s. It is not
  made here because `fft.sdc` keys the frozen start and every stage of both
  flows, so the change would redo the full-size runs. `fec.sdc` has the same
  pattern.
* The timer estimates placement parasitics before it propagates the clocks,
  so an SDC that leaves its clocks ideal gives the clock nets no wire
  parasitics. The FFT and FEC SDCs propagate their clocks while being read,
  so they are not affected. Propagating first would change the small
  black-box case's figures, so it is listed as a known issue instead.
* No flow was run with the change: the reorder hook of the tool flow, CI
  (`make test`) and the FEC block were not run. The reorder was run by hand
  only, on the inputs above.
