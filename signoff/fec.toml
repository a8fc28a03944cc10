# fec_decoder after either flow: signoff run signoff/fec.toml -D run=baseline1 -D stitch=stock
include = ["signoff/fec.limits.toml", "signoff/fec_$stitch.toml"]
name = "fec-$size-$run"
design = "tests/cases/fec/design.json"

[vars]
size = "full"
run = "tool"
stitch = "basilisk"

[files]
synth = "build/fec_$size/results/asap7/fec/start/1_2_yosys.v"
odb = "build/fec_$size/results/asap7/fec/$run/6_final.odb"
gds = "build/fec_$size/results/asap7/fec/$run/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/fec/model/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["tests/cases/fec/constraints/fec_func.sdc"]
vars = { BLOCK_SIZE = "$size" }

[[mode]]
name = "shift"
sdc = ["tests/cases/fec/constraints/fec_shift.sdc"]
vars = { BLOCK_SIZE = "$size" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the clock gates' test enable are added after synthesis"
