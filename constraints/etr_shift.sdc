# speed grade
# the 90 MHz grade's flow and sign-off configuration set ETR_GRADE to 90; the scan clock is the same in both grades
set grade [expr {[info exists ::env(ETR_GRADE)] ? $::env(ETR_GRADE) : 75}]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# test_mode high puts scan_clk on every clock mux and takes the resets straight from their pins
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input at every flop and holds every regional gate open
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram has a typical view only, so its own delays get twice the margin
# the 90 MHz grade also scales them, and the sram's setup checks, by bounds of the kit's own ss/tt and ff/tt cell delay
# ratios, 2.2 and 0.55 (doc/clocking.rst, section 90 MHz speed grade); a session with no single corner named takes both
set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : [expr {[info exists ::env(ETR_CORNER)] ? $::env(ETR_CORNER) : "all"}]}]
set ::sram_late [expr {$grade == 90 && $corner in {ss_100C_1v60 all} ? 2.2 : 1.0}]
set ::sram_early [expr {$grade == 90 && $corner in {ff_n40C_1v95 all} ? 0.55 : 1.0}]
set_timing_derate -cell_delay -early [expr {0.90 * $::sram_early}] [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late [expr {1.10 * $::sram_late}] [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
if {$grade == 90} { set_timing_derate -cell_check -late $::sram_late [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8] }

# drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
# the sram view's default limit binds the whole design, so that every sram input is held to it; its 0.04 ns on the
# address and mask pins, the range of its tables, is left to the flow's copy of the view
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# chain ends
set shift_outside [at_mean_arrival scan_clk]
set_input_delay {*}$shift_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports, held by the tester while it shifts
set functional_inputs [get_ports {smp_* reg_req reg_we reg_addr[*] reg_wdata[*] rec_ready}]
set_input_delay {*}$shift_outside -max 10.0 $functional_inputs
set_input_delay {*}$shift_outside -min 0.0 $functional_inputs
set functional_outputs [get_ports {reg_ack reg_rdata[*] sts_* rec_valid rec_data[*] rec_last}]
set_output_delay {*}$shift_outside -max 10.0 $functional_outputs
set_output_delay {*}$shift_outside -min 0.0 $functional_outputs

# resets
# in test_mode the reset pins bypass their synchronizers and reach every flop, so a reset pin low while shifting
# would clear the chains; the test procedure holds all three high whenever scan_en is high and changes them only
# with scan_en low and scan_clk stopped, so here they are constant and have no recovery or removal check
set_case_analysis 1 [get_ports {rst_core_n rst_smp_n rst_rd_n}]

# functional crossings
# every flop runs on scan_clk here, so the crossings become scan_clk paths between trees of unlike insertion
# (about 1 ns at the clk_smp and clk_rd edges against 3.5 ns in clk_core); scan_en deselects D at every flop while
# shifting, so these paths carry nothing and their hold checks are dropped in place of about 2 ns of hold buffers each;
# flow/check_scan_exceptions.tcl proves it on the stitched netlist, where every endpoint of both false paths must be
# the D pin of a scan flop whose SCE scan_en drives through buffers and an even number of inverters
set_false_path -hold -to [get_pins {*sync*.meta*/D}]
# the same holds for the fifo entries into the D pins that they feed, their own and those of the reading side;
# their scan paths keep the check
set_false_path -hold -from [get_cells {u_smp_fifo.store* u_rec_fifo.store*}] -to [get_pins */D]
