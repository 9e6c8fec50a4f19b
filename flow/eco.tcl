foreach variable {ETR_ROOT PLATFORM_DIR SLOW_LIB TYPICAL_LIB FAST_LIB SRAM_FLOW_LIB SLOW_RC_RULES NOMINAL_RC_RULES FAST_RC_RULES
    ECO_DB_IN ECO_DB_OUT ECO_WORK ECO_REPORT} {
  if {![info exists ::env($variable)]} {
    puts "eco: $variable is not set"
    exit 2
  }
}
set started [clock seconds]
file mkdir $::env(ECO_WORK)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(TYPICAL_LIB)
read_liberty $::env(FAST_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# cells that the platform keeps out of every step
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# the repairs aim this far past a miss, so that the gap between this extraction and sign-off's leaves none
set setup_margin 0.05
set hold_margin 0.05
set slew_aim 0.45
set most_rounds 3

# options that a layout tool has beyond OpenROAD's, such as keeping placed cells where they stand, come from the make include
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]

# parasitics of each corner by the PDK's rules, as sign-off extracts them
set corners [dict create \
  ss_100C_1v60 [list $::env(SLOW_LIB) $::env(SLOW_RC_RULES)] \
  tt_025C_1v80 [list $::env(TYPICAL_LIB) $::env(NOMINAL_RC_RULES)] \
  ff_n40C_1v95 [list $::env(FAST_LIB) $::env(FAST_RC_RULES)]]
proc extract_corners {} {
  dict for {corner entry} $::corners {
    set rules [lindex $entry 1]
    source $::env(ETR_ROOT)/flow/via_resistance.tcl
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $::env(ECO_WORK)/$corner.spef
    read_spef -name $corner $::env(ECO_WORK)/$corner.spef
  }
}
extract_corners

# both modes at every corner; a mode's mean clock arrival is found only once it has a scene, so each file is read twice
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

  # slew is repaired 10% inside the design limit, since sign-off read 0.511 ns on a net that this extraction put under
  # 0.475 ns
  set_max_transition $slew_aim [current_design]
}

# pins over a slew, capacitance or fanout limit in one scene; a line of the report that is not understood stops the stage
proc limit_misses {scene kind} {
  with_output_to_variable text { report_check_types -max_$kind -violators -scenes $scene }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max (slew|capacitance|fanout)$|^Pin\s+Limit|^-+$} $line]} continue
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    puts "eco: unread line of the $kind report in $scene: $line"
    exit 2
  }
  return $pins
}

# test_mode is constant in both modes, so its buffer tree shows no slew; the limits are read and repaired with it
# free, since sign-off holds that tree to them as well
proc electrical {script} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
  }
  set result [uplevel 1 $script]
  foreach mode {func shift} value {0 1} {
    set_mode $mode
    set_case_analysis $value [get_ports test_mode]
  }
  return $result
}

# misses of every scene, with the count of all of them
proc misses {} {
  set result {}
  set total 0
  foreach scene $::scenes {
    set row {}
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
      dict set row $check [llength $ends]
      dict set row ${check}_worst [worst_slack -$delay -scene $scene]
      incr total [llength $ends]
    }
    foreach kind {slew capacitance fanout} {
      set pins [electrical { limit_misses $scene $kind }]
      dict set row $kind [llength $pins]
      incr total [llength $pins]
      if {$kind eq "slew"} {
        set macro_pins 0
        foreach pin $pins {
          set inst [$::block findInst [file dirname $pin]]
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { incr macro_pins }
        }
        dict set row macro_slew $macro_pins
      }
    }
    dict set result $scene $row
  }
  dict set result total $total
  return $result
}

# what each cell but the fillers is and where it stands, and the pins of each signal net
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc router_violations {} {
  drt::check_drc -output_file $::env(ECO_WORK)/drc.rpt
  set count 0
  foreach category [$::block getMarkerCategories] {
    if {[$category getName] eq "DRC"} { set count [$category getMarkerCount] }
  }
  return $count
}

set before [misses]
set rounds {}
set added 0
set resized 0
set removed 0
set moved 0
set rerouted {}
set after $before

while {[dict get $after total] > 0 && [llength $rounds] < $most_rounds} {
  lassign [snapshot] old_cells old_nets

  # repair on the extracted wires; cells already placed stay where they are
  remove_fillers
  source $::env(ETR_ROOT)/flow/global_route.tcl
  global_route -start_incremental
  electrical { repair_design }
  repair_timing -setup -setup_margin $setup_margin {*}$setup_options
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options

  # legalize new and resized cells alone, every other one held in place
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_cells $name]} continue
    if {[dict get $old_cells $name] ne [list [[$inst getMaster] getName] [$inst getOrigin]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement

  # nets whose pins changed, or that reach a new, resized or moved cell, lose their wires and are routed again
  lassign [snapshot] new_cells new_nets
  set touched {}
  dict for {name entry} $new_cells {
    if {![dict exists $old_cells $name]} {
      incr added
    } elseif {[lindex [dict get $old_cells $name] 0] ne [lindex $entry 0]} {
      incr resized
    } elseif {[lindex [dict get $old_cells $name] 1] ne [lindex $entry 1]} {
      incr moved
    } else {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  dict for {name entry} $old_cells {
    if {![dict exists $new_cells $name]} { incr removed }
  }
  dict for {name pins} $new_nets {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} { dict set touched $name 1 }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set rerouted $name 1
  }

  # incremental routes of the touched nets, antenna repair where they broke the rules again, and the rows filled
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    source $::env(ETR_ROOT)/flow/antennas.tcl
    detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt
    incr antenna_rounds
  }
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect

  # judged again on a fresh extraction
  extract_corners
  set previous [dict get $after total]
  set after [misses]
  lappend rounds [dict get $after total]
  if {[dict get $after total] >= $previous} break
}

set listing [open $::env(ECO_WORK)/rerouted_nets.txt w]
puts $listing [join [lsort [dict keys $rerouted]] \n]
close $listing

set violations [router_violations]
set antennas [check_antennas]
write_db $::env(ECO_DB_OUT)

# the excerpt
set lines {}
lappend lines "eco of [file tail $::env(ECO_DB_IN)], [llength $rounds] repair rounds, [expr {[clock seconds] - $started}] s"
lappend lines "setup and hold: endpoints under 0 ns and the worst slack (ns); slew, capacitance and fanout: pins over their limit"
lappend lines "sram: the slew misses at SRAM pins"
lappend lines [format "%-6s %-16s %-6s %6s %8s %6s %8s %6s %6s %6s %6s" mode corner when setup worst hold worst slew sram cap fanout]
foreach scene $scenes {
  regexp {^([^_]+)_(.+)$} $scene -> mode corner
  foreach when {before after} {
    set row [dict get [set $when] $scene]
    lappend lines [format "%-6s %-16s %-6s %6d %8.3f %6d %8.3f %6d %6d %6d %6d" $mode $corner $when \
      [dict get $row setup] [dict get $row setup_worst] [dict get $row hold] [dict get $row hold_worst] \
      [dict get $row slew] [dict get $row macro_slew] [dict get $row capacitance] [dict get $row fanout]]
  }
}
if {![llength $rounds]} {
  lappend lines "no misses: nothing repaired, the database is written unchanged"
} else {
  lappend lines "misses after each round: [join $rounds {, }]"
}
lappend lines "cells added $added, resized $resized, removed $removed, others moved $moved; nets rerouted [dict size $rerouted]"
lappend lines "router violations after: $violations; antenna violations after: $antennas"
if {[dict get $after total] > 0} { lappend lines "misses remain: [dict get $after total]" }
set report [open $::env(ECO_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$violations > 0 || $antennas > 0} { exit 1 }
