include = "signoff/cobia_part.limits.toml"
design = "designs/cobia_part.json"
patience = 2

[files]
synth = "build/flow/results/asap7/cobia_part/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cobia_part/base/6_final.odb"
gds = "build/flow/results/asap7/cobia_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cobia_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cobia_part.shift.sdc"]

# the crossing to a top register is split evenly at the pin (specification, section Sizes and margins)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow's own odb script after placement"
