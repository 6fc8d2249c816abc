include = "signoff/cobia_prs.limits.toml"
design = "design.json"

[files]
synth = "build/cobia_prs/synth.v"
odb = "build/cobia_prs/final.odb"
gds = "build/cobia_prs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cobia_prs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cobia_prs.shift.sdc"]

[[macro]]
name = "cobia_part"
lef = "build/cobia_part/abstract/cobia_part.lef"
gds = "build/cobia_part/final.gds"
lib = { slow = "build/cobia_part/abstract/cobia_part_ss.lib", typical = "build/cobia_part/abstract/cobia_part_tt.lib", fast = "build/cobia_part/abstract/cobia_part_ff.lib" }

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
