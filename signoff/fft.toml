# fft_engine after either flow: signoff run signoff/fft.toml -D run=baseline1 -D stitch=stock
include = ["signoff/fft.limits.toml", "signoff/fft_$stitch.toml"]
name = "fft-$size-$run"
design = "tests/cases/fft/design.json"

[vars]
size = "full"
run = "tool"
stitch = "basilisk"

[files]
synth = "build/fft_$size/results/asap7/fft/start/1_2_yosys.v"
odb = "build/fft_$size/results/asap7/fft/$run/6_final.odb"
gds = "build/fft_$size/results/asap7/fft/$run/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/fft/model/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["tests/cases/fft/constraints/fft_func.sdc"]
vars = { BLOCK_SIZE = "$size" }

[[mode]]
name = "shift"
sdc = ["tests/cases/fft/constraints/fft_shift.sdc"]
vars = { BLOCK_SIZE = "$size" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the clock gates' test enable are added after synthesis"
