include = "signoff/cobia_prs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/cobia_prs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cobia_prs/base/6_final.odb"
gds = "build/flow/results/asap7/cobia_prs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cobia_prs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cobia_prs.shift.sdc"]

# shift mode keeps the functional port budgets
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "phv_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports take half the clk period outside in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[macro]]
name = "cobia_part"
lef = "build/flow/views/cobia_part.lef"
gds = "build/flow/results/asap7/cobia_part/base/6_final.gds"
lib = { slow = "build/flow/views/cobia_part_slow.lib", typical = "build/flow/views/cobia_part_typical.lib", fast = "build/flow/views/cobia_part_fast.lib" }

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
