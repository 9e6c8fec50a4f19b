foreach variable {ETR_ROOT PLATFORM_DIR SLOW_LIB TYPICAL_LIB FAST_LIB SRAM_FLOW_LIB SLOW_RC_RULES NOMINAL_RC_RULES FAST_RC_RULES
    ROUTING_ADJUSTMENTS ECO1_DB_IN ECO1_DB_OUT ECO1_PLAN ECO1_WORK ECO1_REPORT} {
  if {![info exists ::env($variable)]} {
    puts "eco1: $variable is not set"
    exit 2
  }
}
set started [clock seconds]
file mkdir $::env(ECO1_WORK)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(TYPICAL_LIB)
read_liberty $::env(FAST_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(ECO1_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc cells {} {
  set result {}
  foreach inst [$::block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  return $result
}

# the plan: new nets, and the pin of each spare or register with the net that it joins
source $::env(ECO1_PLAN)
set cells_before [cells]
set touched {}
foreach name $eco1_nets {
  if {[$block findNet $name] ne "NULL"} {
    puts "eco1: net $name exists already"
    exit 2
  }
  odb::dbNet_create $block $name
  dict set touched $name 1
}

source $::env(ETR_ROOT)/flow/global_route.tcl
global_route -start_incremental

# spares and their tie nets are dont_touch, which also bars new connections, so the mark is lifted while they are made
set held {}
foreach name $eco1_spares {
  set inst [$block findInst $name]
  lappend held $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} { lappend held [$iterm getNet] }
  }
}
set held [lsort -unique $held]
set marks {}
foreach object $held {
  lappend marks [$object isDoNotTouch]
  $object setDoNotTouch 0
}

foreach connection $eco1_connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    puts "eco1: $inst_name or $net_name not found"
    exit 2
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    puts "eco1: $inst_name has no pin $pin_name"
    exit 2
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}

foreach object $held mark $marks { $object setDoNotTouch $mark }

# every net whose pins changed loses its wire and is routed again
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO1_WORK)/route_drc.rpt {*}$route_options

# cells added, removed, moved or resized against the start, fill included
set cells_after [cells]
set added 0
set removed 0
set moved 0
set resized 0
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  set start [dict get $cells_before $name]
  if {[lindex $start 0] ne [lindex $entry 0]} { incr resized }
  if {[lrange $start 1 2] ne [lrange $entry 1 2]} { incr moved }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} { incr removed }
}

drt::check_drc -output_file $::env(ECO1_WORK)/drc.rpt
set violations 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} { set violations [$category getMarkerCount] }
}
set antennas [check_antennas]

set listing [open $::env(ECO1_WORK)/rerouted_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

# parasitics of each corner by the PDK's rules, as sign-off extracts them, and both modes timed at every corner
set corners [dict create \
  ss_100C_1v60 [list $::env(SLOW_LIB) $::env(SLOW_RC_RULES)] \
  tt_025C_1v80 [list $::env(TYPICAL_LIB) $::env(NOMINAL_RC_RULES)] \
  ff_n40C_1v95 [list $::env(FAST_LIB) $::env(FAST_RC_RULES)]]
dict for {corner entry} $corners {
  source $::env(ETR_ROOT)/flow/via_resistance.tcl
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file [lindex $entry 1]
  write_spef $::env(ECO1_WORK)/$corner.spef
  read_spef -name $corner $::env(ECO1_WORK)/$corner.spef
}
set ::clock_tree_built 1
set scenes {}
foreach mode {func shift} {
  set_mode $mode
  read_sdc -mode $mode $::env(ETR_ROOT)/constraints/etr_$mode.sdc
  dict for {corner entry} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [list [lindex $entry 0] $::env(SRAM_FLOW_LIB)] -spef $corner
    lappend scenes ${mode}_$corner
  }
  read_sdc -mode $mode $::env(ETR_ROOT)/constraints/etr_$mode.sdc
  set_propagated_clock [all_clocks]
}

# data inputs of the spares in use; their clock and reset pins start no path of the change
set new_pins {}
foreach name $eco1_spares {
  foreach iterm [[$block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {CLK RESET_B} || [$iterm getNet] eq "NULL"} continue
    if {![string match spare_* [[$iterm getNet] getName]]} { lappend new_pins $name/$pin }
  }
}

# slew is read 10% inside the design limit, as in the ECO stage of the frozen flow, with test_mode free because its
# buffer tree is constant in both modes; a metal-only change cannot repair a miss, so each is named
proc limit_misses {scene kind} {
  with_output_to_variable text { report_check_types -max_$kind -violators -scenes $scene }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max (slew|capacitance|fanout)$|^Pin\s+Limit|^-+$} $line]} continue
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)$} $line -> pin value]} {
      lappend pins $pin $value
      continue
    }
    puts "eco1: unread line of the $kind report in $scene: $line"
    exit 2
  }
  return $pins
}
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports test_mode]
  set_max_transition 0.45 [current_design]
}
set limit_misses {}
foreach scene $scenes {
  foreach kind {slew capacitance fanout} {
    foreach {pin value} [limit_misses $scene $kind] { dict lappend limit_misses "$kind $pin" "$scene $value" }
  }
}
foreach mode {func shift} value {0 1} {
  set_mode $mode
  set_case_analysis $value [get_ports test_mode]
}
set lines {}
lappend lines "eco1 of [file tail $::env(ECO1_DB_IN)], [expr {[clock seconds] - $started}] s"
lappend lines "spares used [llength $eco1_spares]; cells added $added, removed $removed, moved $moved, resized $resized;\
  nets rerouted [dict size $touched]"
lappend lines "router violations $violations; antenna violations $antennas"
lappend lines "worst slack of the block, and of the paths through the change (ns)"
lappend lines [format "%-6s %-16s %10s %10s %10s %10s" mode corner setup hold "eco setup" "eco hold"]
set misses 0
foreach scene $scenes {
  regexp {^([^_]+)_(.+)$} $scene -> mode corner
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  set eco {}
  foreach delay {max min} {
    set slacks {}
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -through [get_pins $new_pins] \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
      puts "eco1: no path through the change in $scene"
      exit 2
    }
    lappend eco [tcl::mathfunc::min {*}$slacks]
  }
  lappend lines [format "%-6s %-16s %10.3f %10.3f %10.3f %10.3f" $mode $corner $setup $hold {*}$eco]
  if {$setup < 0 || $hold < 0} { incr misses }
}
# a slew between the aim and the design limit of 0.5 ns is stated, and one past the limit fails the stage
set over_limit 0
dict for {miss scenes_missed} $limit_misses {
  lassign $miss kind pin
  set iterm [$block findITerm $pin]
  set net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "?" : [[$iterm getNet] getName]}]
  set worst [lindex [lsort -real -decreasing -index 1 $scenes_missed] 0]
  lappend lines "$kind over the limit at $pin (net $net), [lindex $worst 1] in [lindex $worst 0], [llength $scenes_missed] scenes"
  if {$kind ne "slew" || [lindex $worst 1] >= 0.5} { incr over_limit }
}
lappend lines "slew, capacitance and fanout misses at 0.45 ns and the Liberty limits: [dict size $limit_misses],\
  $over_limit of them at the design limit or a Liberty limit"
incr misses $over_limit

# clock arrival of each new sink beside that of the other sinks of its leaf, the latest over the scenes
foreach flop $eco1_flops {
  set leaf [[[$block findInst $flop] findITerm CLK] getNet]
  set others {}
  foreach iterm [$leaf getITerms] {
    set sink [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $sink ni $eco1_flops} { lappend others [get_property [get_pins $sink/[[$iterm getMTerm] getName]] arrival_max_rise] }
  }
  lappend lines [format "new sink %s/CLK on %s: latest arrival %.3f ns, the leaf's other %d sinks %.3f to %.3f ns" $flop \
    [$leaf getName] [get_property [get_pins $flop/CLK] arrival_max_rise] [llength $others] \
    [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
}

# paths through the change at ss and ff, for the record
foreach {scene delay} {func_ss_100C_1v60 max func_ff_n40C_1v95 min} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $delay -through [get_pins $new_pins] -group_path_count 40 -endpoint_path_count 1 \
      -format end
  }
  set path_report [open $::env(ECO1_WORK)/paths_${scene}_$delay.txt w]
  puts $path_report $text
  close $path_report
}

write_db $::env(ECO1_DB_OUT)
set report [open $::env(ECO1_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$added || $removed || $moved || $resized || $violations || $antennas || $misses} { exit 1 }
