# Shift simulation

The shift simulation checks that every chain of a netlist shifts a random
pattern end to end, bit for bit, as the chain report says it does. It is run
on the routed netlist for the chain integrity bar, and on small stitched
netlists by the unit tests.

```
tests/shiftsim/run_shiftsim.py --netlist final.v --chains chains.json --work build/shiftsim
```

The runner exits with 0 when the bench prints `SHIFT PASS`, with 1 when a bit
differs (the bench names the first chain and bit), and with 2 when the bench
cannot be built. `--check-models` runs the model bench first.

## The bench

`gen_bench.py` writes the bench from the chain report and the top module's
ports. Scan enable and test mode are held at their active level, and every
clock of the report toggles at the shift period, in phase. Every other input
is held at 0, so an active-low reset stays asserted. That does not disturb
the shift, because the kit's scan flops have no reset pin and a synchronous
reset only acts on D, which scan enable deselects.

Each shift cycle starts with the strobe of every scan-out port and a new bit
at every scan-in port. The clocks rise a quarter period later and fall at
three quarters. The bench shifts the longest chain's length of random bits
into every chain, then as many again while the first pattern comes out. Every
bit at scan-out is compared with the bit applied `length` cycles earlier,
complemented when `scan_out_inverted` is true. Once a chain is full, the
output of every scan cell is also compared at each strobe with the bit that
its `position` and `inverted` fields promise, so a report that lists two cells
in the wrong order fails even when the chain itself shifts correctly.

## Cell models

The standard cells are modelled by Yosys from the kit's Liberty
(`read_liberty` without `-lib`, then `write_verilog`). Two things are added or written here:

| Model | Why |
|---|---|
| 1 ps delay on every latch output | Yosys writes latches as blocking assignments, and Verilator then lets a flop that is clocked on the edge that opens the latch see the latch's new value. The delay gives the flop the old value, as the hardware does. |
| Integrated clock gates | Yosys leaves out cells described by a state table. The model latches ENA or SE while the clock is low and passes the clock when the latched value is 1. |
| `models/fakeram7_256x32.v` | A behavioural SRAM, written here because Yosys cannot read the macro's bus pins. |

Unconnected physical cells (taps, fill) get empty modules. Any other cell
without a model stops the runner. `model_bench.sv` checks the models: both
flop edges, the scan multiplexer, both latch phases, a flop behind a latch
that opens on its edge, the clock gate and the SRAM.
