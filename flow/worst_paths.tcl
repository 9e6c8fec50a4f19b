foreach variable {WORST_DB WORST_LIB WORST_RULES WORST_CORNER WORST_CHECK WORST_MODE SRAM_FLOW_LIB PLATFORM_DIR ETR_ROOT} {
  if {![info exists ::env($variable)]} {
    puts "worst paths: $variable is not set"
    exit 2
  }
}

# one mode and one corner in a session of its own, with the corner's extraction, as sign-off times it
read_liberty $::env(WORST_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(WORST_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ETR_ROOT)/flow/via_resistance.tcl
define_process_corner -ext_model_index 0 $::env(WORST_CORNER)
extract_parasitics -ext_model_file $::env(WORST_RULES) -for_timing

set delay [expr {$::env(WORST_CHECK) eq "setup" ? "max" : "min"}]
set ::clock_tree_built 1
read_sdc $::env(ETR_ROOT)/constraints/etr_$::env(WORST_MODE).sdc
set_propagated_clock [all_clocks]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts "== $::env(WORST_MODE) $::env(WORST_CORNER) $::env(WORST_CHECK) to $clock"
  report_checks -path_delay $delay -to [get_clocks $clock] -group_path_count 3 -endpoint_path_count 1 -format summary -digits 3
}
