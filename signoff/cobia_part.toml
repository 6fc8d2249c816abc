include = "signoff/cobia_part.limits.toml"
design = "designs/cobia_part.json"
patience = 2

[files]
synth = "build/flow/results/asap7/cobia_part/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cobia_part/eco/6_final.odb"
gds = "build/flow/results/asap7/cobia_part/eco/6_final.gds"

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

# Bit 0 of the field mask is 1 in every state that a clock of stage 2 can reach (the mask is 8'hFF
# shifted right by at most 7), so synthesis replaces that register by the constant and the RTL's
# register has no partner; index_low_q[0], which it masks, then differs only from a start state with the
# bit at 0 (sign-off run of the first pass, rtl check, points.txt). What it feeds rests on the random runs.
[[retimed]]
registers = ["u_lookup.field_mask_q[0]"]
reason = "synthesis replaces the register by its only reachable value, the constant 1"
