# speed grade
# the 90 MHz grade's flow and sign-off configuration set ETR_GRADE to 90; without it the 75 MHz figures stand
set grade [expr {[info exists ::env(ETR_GRADE)] ? $::env(ETR_GRADE) : 75}]
set core_period [dict get {75 13.333 90 11.111} $grade]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [dict get {75 0.4 90 0.333} $grade] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_smp
create_clock -name clk_smp -period [dict get {75 14.285 90 11.905} $grade] [get_ports clk_smp]
set_clock_uncertainty -setup [dict get {75 0.429 90 0.357} $grade] [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# clk_rd
create_clock -name clk_rd -period 20.0 [get_ports clk_rd]
set_clock_uncertainty -setup 0.6 [get_clocks clk_rd]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rd]

# functional mode
# test_mode low makes every clock mux pass its functional clock and the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects D at every scan flop and leaves each regional gate to its enable
set_case_analysis 0 [get_ports scan_en]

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

# west edge, from the clk_smp pin
set sample_inputs [get_ports {smp_valid smp_ch0[*] smp_ch1[*] smp_ch2[*] smp_ch3[*] smp_tag[*]}]
set_input_delay -clock clk_smp -max 6.0 $sample_inputs
set_input_delay -clock clk_smp -min 1.0 $sample_inputs

# north edge, register port and status
set core_outside [at_mean_arrival clk_core]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_outside -max 5.3 $register_inputs
set_input_delay {*}$core_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] sts_busy sts_lock sts_irq}]
set_output_delay {*}$core_outside -max 6.0 $register_outputs
set_output_delay {*}$core_outside -min 0.0 $register_outputs

# east edge, record stream
set read_outside [at_mean_arrival clk_rd]
set_input_delay {*}$read_outside -max 8.0 [get_ports rec_ready]
set_input_delay {*}$read_outside -min 0.0 [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_data[*] rec_last}]
set_output_delay {*}$read_outside -max 9.0 $record_outputs
set_output_delay {*}$read_outside -min 0.0 $record_outputs

# south edge, chain ends in their own domains
set sample_outside [at_mean_arrival clk_smp]
set_input_delay {*}$core_outside -max 5.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 5.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$sample_outside -max 5.0 [get_ports {scan_in[4]}]
set_input_delay {*}$sample_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$sample_outside -max 5.0 [get_ports {scan_out[4]}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {scan_out[4]}]
set_input_delay {*}$read_outside -max 5.0 [get_ports {scan_in[5]}]
set_input_delay {*}$read_outside -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$read_outside -max 5.0 [get_ports {scan_out[5]}]
set_output_delay {*}$read_outside -min 0.0 [get_ports {scan_out[5]}]

# resets
# the reset pins are asynchronous and reach only the reset synchronizers here, so their wires get a bound in place of a timed path
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_core_n rst_smp_n rst_rd_n}]
# no hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_rd_n}]

# synchronizers
# every two-flop synchronizer (fifo pointers and handshakes, drop count, abort flag) takes its input from another clock;
# the bound keeps the bits of a gray word within one period of the fastest clock of each other
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_smp] -to [get_pins {*sync*.meta*/D}]
# no hold check into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins {*sync*.meta*/D}]
# the same bound on the synchronizers fed from clk_core
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to [get_pins {*sync*.meta*/D}]
# no hold check into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {*sync*.meta*/D}]
# the same bound on the synchronizers fed from clk_rd
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_rd] -to [get_pins {*sync*.meta*/D}]
# no hold check into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk_rd] -to [get_pins {*sync*.meta*/D}]

# fifo entries
# the sample fifo's entries are read only behind the synchronized write pointer, two clk_core cycles after they settle;
# one clk_core period bounds them
set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_smp_fifo.store*}] -to [get_clocks clk_core]
# no hold check on the entries, which are stable whenever they are read
set_false_path -hold -from [get_cells {u_smp_fifo.store*}] -to [get_clocks clk_core]
# the record fifo's entries likewise, bounded by one clk_rd period
set_max_delay -ignore_clock_latency 20.0 -from [get_cells {u_rec_fifo.store*}] -to [get_clocks clk_rd]
# no hold check on the entries, which are stable whenever they are read
set_false_path -hold -from [get_cells {u_rec_fifo.store*}] -to [get_clocks clk_rd]
