# Times the assertion of each reset pin at the slow corner in the functional mode: from the pin through its
# synchronizer's clear arc and the reset tree to every asynchronous reset or set pin of the registers of its clock.
# Each domain must be reached in full, and its last pin within the limit, one period of its clock unless
# RESET_ASSERTION_LIMIT_NS is given. Exit 1 on a miss, 2 when the check can't run.
foreach variable {RESET_DB RESET_RULES RESET_OUT SLOW_LIB SRAM_FLOW_LIB ETR_ROOT} {
  if {![info exists ::env($variable)]} {
    puts "reset assertion: $variable is not set"
    exit 2
  }
}

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(RESET_DB)
set ::clock_tree_built 1
source $::env(ETR_ROOT)/flow/via_resistance.tcl
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RESET_RULES) -for_timing
read_sdc $::env(ETR_ROOT)/constraints/etr_func.sdc
set_propagated_clock [all_clocks]

# the timer stops at a clear or preset arc unless told to pass it, and the assertion runs through the synchronizer's
# second stage
if {![info exists ::sta_preset_clear_arcs_enabled]} {
  puts "reset assertion: the timer has no sta_preset_clear_arcs_enabled"
  exit 2
}
set ::sta_preset_clear_arcs_enabled 1

set out [open $::env(RESET_OUT) w]
puts $out "reset assertion at ss_100C_1v60, mode func, database [file tail $::env(RESET_DB)]"
puts $out [format "%-10s %-9s %6s %7s %8s %8s  %s" pin clock pins reached "last ns" "limit ns" "last pin"]
set failed 0
foreach {port clock} {rst_core_n clk_core rst_smp_n clk_smp rst_rd_n clk_rd} {
  set limit [expr {[info exists ::env(RESET_ASSERTION_LIMIT_NS)] ? $::env(RESET_ASSERTION_LIMIT_NS) :
                   [get_property [get_clocks $clock] period]}]
  set pins [all_registers -clock $clock -async_pins]
  set names [dict create]
  foreach pin $pins { dict set names [get_full_name $pin] 1 }
  if {[dict size $names] == 0} {
    puts "reset assertion: no asynchronous pin on a register of $clock"
    exit 2
  }
  # an asserting edge at an asynchronous pin ends no check, so a bound to the pins makes each of them an endpoint
  set_max_delay $limit -from [get_ports $port] -to $pins
  set reached [dict create]
  set last 0.0
  set last_pin ""
  foreach path [find_timing_paths -from [get_ports $port] -to $pins -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set pin [get_full_name [$path endpoint]]
    set arrival [expr {[$path data_arrival_time] * 1e9}]
    dict set reached $pin $arrival
    if {$arrival > $last} {
      set last $arrival
      set last_pin $pin
    }
  }
  set missing {}
  foreach pin [dict keys $names] {
    if {![dict exists $reached $pin]} { lappend missing $pin }
  }
  puts $out [format "%-10s %-9s %6d %7d %8.3f %8.3f  %s" $port $clock [dict size $names] [dict size $reached] \
    $last $limit $last_pin]
  if {[llength $missing] > 0} {
    puts $out "  MISS: [llength $missing] asynchronous pins of $clock not reached from $port, such as [lindex $missing 0]"
    set failed 1
  }
  if {$last > $limit} {
    puts $out "  MISS: $port reaches $last_pin at [format %.3f $last] ns, beyond [format %.3f $limit] ns"
    set failed 1
  }
}
puts $out [expr {$failed ? "reset assertion: FAIL" : "reset assertion: pass"}]
close $out
exit $failed
