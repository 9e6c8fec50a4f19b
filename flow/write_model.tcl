# one corner in the session, so that the model takes no clock-to-output from another
read_liberty $::env(MODEL_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(RESULTS_DIR)/6_final.odb

# the input drivers are left out, because the chip's own drivers come on top of every arc
set ::clock_tree_built 1
set constraints $::env(VIEW_DIR)/model.sdc
set source [open $::env(ETR_ROOT)/constraints/etr_func.sdc]
set target [open $constraints w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
read_sdc $constraints
define_process_corner -ext_model_index 0 $::env(MODEL_CORNER)
extract_parasitics -ext_model_file $::env(MODEL_RC_RULES) -for_timing
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(MODEL_CORNER) $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(MODEL_CORNER).lib
