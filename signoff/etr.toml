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

# scan chain ends in functional mode, timed against their own domain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in shift mode, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["u_bank*.memory.u_sram/addr0", "u_bank*.memory.u_sram/addr1", "u_bank*.memory.u_sram/wmask0"]
reason = "the SRAM's Liberty limits its address and mask pins to 0.04 ns of slew, which no sky130hd cell meets; the SDC's 1.5 ns holds them"
