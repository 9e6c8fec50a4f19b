include = "signoff/etr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/etr.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/etr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/etr_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
