# fft_engine revision 2 after either flow: signoff run signoff/fft_r2.toml -D run=baseline2 -D stitch=stock
include = ["signoff/fft_r2.limits.toml", "signoff/fft_$stitch.toml"]
name = "fft_r2-$size-$run"
design = "tests/cases/fft_r2/design.json"

[vars]
size = "full"
run = "tool"
stitch = "basilisk"

[files]
synth = "build/fft_r2_$size/results/asap7/fft_r2/start/1_2_yosys.v"
odb = "build/fft_r2_$size/results/asap7/fft_r2/$run/6_final.odb"
gds = "build/fft_r2_$size/results/asap7/fft_r2/$run/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/fft/model/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["tests/cases/fft_r2/constraints/fft_r2_func.sdc"]
vars = { BLOCK_SIZE = "$size" }

[[mode]]
name = "shift"
sdc = ["tests/cases/fft_r2/constraints/fft_r2_shift.sdc"]
vars = { BLOCK_SIZE = "$size" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the clock gates' test enable are added after synthesis"
