foreach variable {PATHS_DB PATHS_MODE PATHS_OUT PATHS_RULES SLOW_LIB SRAM_FLOW_LIB ETR_ROOT} {
  if {![info exists ::env($variable)]} {
    puts "path classes: $variable is not set"
    exit 2
  }
}
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 1.0}]

# classes by the start and end of each path, the first that matches
# the patterns follow the flat names, a unit's instance prefix or a port
set classes {
  {correlator multiply}        {u_corr.(tap|pair_sample|early|late|product)}  {u_corr.(product|accumulator)}
  {correlator other}           {u_corr.}                                      {u_corr.}
  {sram half-cycle read}       {u_sram(/clk[01]|/dout[01].*)?$}             {}
  {sram inputs}                {}                                             {u_sram/}
  {bank busy to sequencer}     {u_bank[0-9].busy}                             {u_seq.}
  {bank add, compare, forward} {u_bank[0-9].}                                 {u_bank[0-9].}
  {sequencer}                  {}                                             {u_seq.}
  {register and status outputs} {}                                            {^(reg_|sts_)}
  {register inputs}            {^reg_}                                        {}
  {gate enables}               {}                                             {u_gate_.*/GATE$}
  {front}                      {}                                             {u_front.}
  {registers}                  {}                                             {u_regs.}
  {readout and stream}         {}                                             {u_(readout|stream|rec_fifo).}
  {ingress}                    {}                                             {u_(ingress|smp_fifo).}
  {other}                      {}                                             {}
}

proc class_of {start end} {
  foreach {name start_pattern end_pattern} $::classes {
    if {$start_pattern ne "" && ![regexp $start_pattern $start]} continue
    if {$end_pattern ne "" && ![regexp $end_pattern $end]} continue
    return $name
  }
}

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
source $::env(ETR_ROOT)/flow/via_resistance.tcl
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PATHS_RULES) -for_timing

# one mode in the session, since a second sdc would add to the first
set mode $::env(PATHS_MODE)
read_sdc $::env(ETR_ROOT)/constraints/etr_$mode.sdc
set_propagated_clock [all_clocks]

set count [dict create]
set missed [dict create]
set worst [dict create]
set example [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
  -sort_by_slack]
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set slack [expr {[$path slack] * 1e9}]
  set name [class_of $start $end]
  dict incr count $name
  if {$slack < 0} { dict incr missed $name }
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
    dict set example $name "$start -> $end"
  }
}

set out [open $::env(PATHS_OUT) w]
puts $out "mode $mode at ss, parasitics from [file tail $::env(PATHS_RULES)], ends with setup slack under $slack_max ns"
puts $out "worst setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
puts $out [format "%-28s %6s %6s %8s  %s" class ends missed worst "worst path"]
foreach {name start_pattern end_pattern} $classes {
  if {![dict exists $count $name]} continue
  set misses [expr {[dict exists $missed $name] ? [dict get $missed $name] : 0}]
  puts $out [format "%-28s %6d %6d %8.3f  %s" $name [dict get $count $name] $misses [dict get $worst $name] \
    [dict get $example $name]]
}
close $out

# paths that no end has as its worst, taken on their own
set busy [get_cells -quiet {u_bank*.busy*}]
set out [open $::env(PATHS_OUT) a]
if {[llength $busy]} {
  set path [lindex [find_timing_paths -path_delay max -from $busy -to [get_cells -quiet u_seq.*]] 0]
  if {$path ne ""} {
    puts $out [format "%-28s %6s %6s %8.3f  %s" "bank busy to sequencer" - - [expr {[$path slack] * 1e9}] \
      "[get_full_name [$path startpoint]] -> [get_full_name [$path endpoint]]"]
  }
} else {
  puts $out "no bank busy register found"
}
close $out
