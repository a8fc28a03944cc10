# Full-size FFT block: the functional bar with TNS, violating endpoints and electrical counts

Every run of the frozen start misses slow-corner functional setup by about
200 ps, so the setup WNS alone could not show whether the tool flow made
other paths worse. `flow/compare.py` of commit 2ceed06 also judges setup and
hold TNS and violating endpoints at SS and FF, and the pins over the slew and
capacitance limits, each against the reference within the three-run spread.
No run was redone. The comparison read the judged runs of
`runs/2026-12-21-fft-noise-band`:

    flow/compare.py fft full --build /var/cache/basilisk-build \
        --baselines baseline2 baseline3 baseline4 --out compare.json

It exits 0, with baseline3 as the reference and every bar met.

## Figures

| Figure | baseline2 | baseline3 | baseline4 | tool | Noise |
|---|---|---|---|---|---|
| Functional setup WNS, slow (ps) | -210.4 | -195.0 | -206.3 | -206.2 | 15.5 |
| Functional setup TNS, slow (ns) | -7.8895 | -7.6071 | -7.6224 | -7.3046 | 0.2823 |
| Functional setup violating endpoints, slow | 63 | 65 | 63 | 64 | 2 |
| Functional setup TNS and endpoints, fast | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0 |
| Functional hold TNS and endpoints, slow and fast | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0 |
| Pins over the slew limit, slow | 1 | 0 | 0 | 0 | 1 |
| Pins over the slew limit, fast | 0 | 0 | 0 | 0 | 0 |
| Pins over the capacitance limit, slow and fast | 0 | 0 | 0 | 0 | 0 |
| Pins over the fanout limit | no limit | no limit | no limit | no limit | |

The endpoint counts agree with sign-off's own slack items, which count
register and port endpoints apart. For the tool run at SS:

    setup/func/SS         ... 63 of 6637 endpoints miss, by 7.305 ns in all
    output_setup/func/SS  ... out_data[7]; 1 of 94 endpoints miss, by 8.8e-05 ns in all

Baseline2's slew violation is its scan-out buffer
(`stock_scan_out_buf_10/Y 0.3413 ns (at most 0.32)`), which also fails its
electrical check. It sets the slow-corner slew noise to one pin.

Each `sta.tsv` holds 7,131 setup rows for 6,731 endpoints. The 400 extra
rows are endpoints reached in two path groups, once from a register and once
from the rst_fft port. None of them is negative in any run, and the
comparison counts each endpoint once at its worse slack.

## Fanout

`max_fanout.rpt` is empty in every run. The kit's Liberty files for SS and
FF (AO, INVBUF, OA, SIMPLE, SEQ and the SRAM's) give `default_fanout_load :
1` and no `max_fanout` or `default_max_fanout`, and the block's constraints
have no `set_max_fanout`. Sign-off's electrical check notes "neither Liberty
nor the SDC limits fanout" and writes no fanout item, so the comparison says
that fanout is not judged and why, and counts nothing.

## A TNS-only miss

On a copy of the four judged runs in a scratch build folder, 20 met setup
endpoints of the tool run's SS `sta.tsv` were set to -150 ps, leaving its
worst path as it was. The comparison exits 1:

    | func_setup_ss_ns        | yes | -0.206223 against -0.194953, noise 0.015496 |
    | func_setup_tns_ss_ns    | no  | -10.3046 against -7.60715, noise 0.282312 |
    | func_setup_violating_ss | no  | 84 against 65, noise 2 |

## Not checked

The typical corner and the shift mode's electrical items are not read. The
baselines' spread of hold TNS and fast-corner setup TNS is zero, so one
violating endpoint there in a later tool run fails the bar.
