include = "signoff/cobia_part.limits.toml"
design = "designs/cobia_part.json"

[files]
synth = "build/cobia_part/synth.v"
odb = "build/cobia_part/final.odb"
gds = "build/cobia_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cobia_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cobia_part.shift.sdc"]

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
