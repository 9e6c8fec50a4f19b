include = ["signoff/etr.limits.toml", "signoff/variants/$variant.toml", "signoff/power/$variant.toml"]
# release 1.7's function, from the frozen sources patched by eco/ and rev17/ (make etr-source)
design = "build/etr/src/design.json"

# the floorplan variant, -D variant=compact; each variant's file names its layout folder, and a run on a kept layout
# gives its folder with -D layout=...
[vars]
variant = "base"

[files]
synth = "build/etr/synth/etr.v"
def = "$layout/etr.def"
gds = "$layout/etr.gds"

[[mode]]
name = "func"
sdc = ["constraints/etr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/etr_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]
# the flow's copy, with a gate area on every input for the antenna rules
lef = "$layout/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# the sram's timing at these pins is an estimate, from its typical view alone
[[timing.macro_pin]]
name = ["u_bank*.memory.u_sram/addr0", "u_bank*.memory.u_sram/addr1", "u_bank*.memory.u_sram/wmask0"]
reason = "the SRAM's Liberty limits its address and mask pins to 0.04 ns of slew, the range of its tables, which no sky130hd cell meets; these pins and every other SRAM input are held to the SDC's design limit of 0.5 ns, the view's default limit, which the flow's copy of the view (flow/sram_lib.sed) also gives them, so that the layout's repair works to it"

# register writes take reg_wdata[23:0]; the upper byte is ignored, as the interface document says for unlisted bits
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 24 bits, and writes ignore bits 31 to 24"

# tracking windows of five sweeps, whose V reaches 2^28, are longer than any program of the main bench
[[extra_bench]]
top = "etr_sweep_tb"
files = ["tb/sram_model.sv", "tests/sweep/etr_sweep_tb.sv"]
plusargs = ["+case=span"]

# crossings between the three functional clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.drop_gray", "u_rec_fifo.r_halt", "u_rec_fifo.r_req", "u_rec_fifo.rptr", "u_rec_fifo.w_halt", "u_rec_fifo.w_req", "u_rec_fifo.wptr", "u_smp_fifo.r_halt", "u_smp_fifo.r_req", "u_smp_fifo.rptr", "u_smp_fifo.w_halt", "u_smp_fifo.w_req", "u_smp_fifo.wptr", "u_stream.rec_abort"]
reason = "Gray-coded FIFO pointers and drop count, and the FIFO stop and request flags and the abort flag, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_rd_n"]
to = ["u_rst_core.meta", "u_rst_core.released", "u_rst_smp.meta", "u_rst_smp.released", "u_rst_rd.meta", "u_rst_rd.released"]
reason = "each reset pin is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rec_fifo.store", "u_smp_fifo.store"]
reason = "FIFO words are read only behind the synchronized write pointer, two reading cycles after they were written"
