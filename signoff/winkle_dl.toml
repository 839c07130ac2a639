include = "signoff/winkle_dl.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/results/asap7/winkle_dl/base/1_2_yosys.v"
odb = "build/flow/base/results/asap7/winkle_dl/base/6_final.odb"
gds = "build/flow/base/results/asap7/winkle_dl/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"
