# release 1.5: the low-power revision of the 75 MHz block on the base outline, with release 1.3's function
include = ["signoff/etr-lp.limits.toml", "signoff/power/base.toml"]
name = "etr-lp"
design = "build/etr-lp/src/design.json"

[vars]
layout = "build/flow-etr-lp"

[files]
synth = "build/etr-lp/synth/etr.v"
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

# hand-off views kept in handoff/etr-lp/ by make handoff VARIANT=etr-lp, each against the one that make views has just built
[[rebuilt]]
committed = "handoff/etr-lp/etr.lef"
built = "$layout/etr.lef"

[[rebuilt]]
committed = "handoff/etr-lp/etr_func.sdc"
built = "$layout/etr_func.sdc"

[[rebuilt]]
committed = "handoff/etr-lp/etr_shift.sdc"
built = "$layout/etr_shift.sdc"

[[rebuilt]]
committed = "handoff/etr-lp/etr_ss_100C_1v60.lib"
built = "$layout/etr_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/etr-lp/etr_tt_025C_1v80.lib"
built = "$layout/etr_tt_025C_1v80.lib"

[[rebuilt]]
committed = "handoff/etr-lp/etr_ff_n40C_1v95.lib"
built = "$layout/etr_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "handoff/etr-lp/clock_report.txt"
built = "$layout/clock_report.txt"

[[rebuilt]]
committed = "handoff/etr-lp/clock_report_tt_025C_1v80.txt"
built = "$layout/clock_report_tt_025C_1v80.txt"

[[rebuilt]]
committed = "handoff/etr-lp/clock_report_ff_n40C_1v95.txt"
built = "$layout/clock_report_ff_n40C_1v95.txt"
