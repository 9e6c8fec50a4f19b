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
set dbu [$block getDbUnitsPerMicron]

# cells that the platform keeps out of every step
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# the repairs aim this far past a miss, so that the gap between this extraction and sign-off's leaves none; a variant
# may ask setup repair for more (ECO_SETUP_MARGIN), where the slew repair's buffers eat into a path that met
set setup_margin 0.05
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} { set setup_margin $::env(ECO_SETUP_MARGIN) }
set hold_margin 0.05
# a variant may aim slew further inside the limit (ECO_SLEW_AIM), where a net that a repair buffered meanders so that
# sign-off reads more than this extraction
set slew_aim 0.45
if {[info exists ::env(ECO_SLEW_AIM)] && $::env(ECO_SLEW_AIM) ne ""} { set slew_aim $::env(ECO_SLEW_AIM) }
set most_rounds 3
set round_limit 8

# options that a layout tool has beyond OpenROAD's, such as keeping placed cells where they stand, come from the make include
# options of the detailed router that the make include gives, such as how it cures antennas
set ::route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]

# parasitics of each corner by the PDK's rules, as sign-off extracts them
set corners [dict create \
  ss_100C_1v60 [list $::env(SLOW_LIB) $::env(SLOW_RC_RULES)] \
  tt_025C_1v80 [list $::env(TYPICAL_LIB) $::env(NOMINAL_RC_RULES)] \
  ff_n40C_1v95 [list $::env(FAST_LIB) $::env(FAST_RC_RULES)]]
# the first extraction is read under each corner's name, which the scenes then take; a file read again under a name
# changes no timing, so each later one is read into the scenes of that corner
set extracted 0
proc extract_corners {} {
  dict for {corner entry} $::corners {
    set rules [lindex $entry 1]
    source $::env(ETR_ROOT)/flow/via_resistance.tcl
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $::env(ECO_WORK)/$corner.spef
    if {$::extracted} {
      foreach mode {func shift} { read_spef -corner ${mode}_$corner $::env(ECO_WORK)/$corner.spef }
    } else {
      read_spef -name $corner $::env(ECO_WORK)/$corner.spef
    }
  }
  set ::extracted 1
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

# a net whose routed wire is more than twice its pins' span and 200 um longer runs round a block; the repairs size and
# split nets by their pins' places, so a miss on such a net stays, and is mended along the wire as routed
proc route_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  expr {[$wire getLength] / double($::dbu)}
}
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { return 0.0 }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}
proc detoured_nets {} {
  set names {}
  foreach scene $::scenes {
    foreach kind {slew capacitance} {
      foreach pin [electrical { limit_misses $scene $kind }] {
        set iterm [$::block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[route_length $net] > 2.0 * [pin_span $net] + 200.0} { dict set names [$net getName] 1 }
      }
    }
  }
  return [lsort [dict keys $names]]
}

# the routed wire as a graph of its points, in database units, joined where a path runs from one to the next
proc wire_graph {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    set point [lrange [$decoder getPoint] 0 1]
    if {![dict exists $edges $point]} { dict set edges $point {} }
    if {$previous ne "" && $previous ne $point} {
      dict lappend edges $previous $point
      dict lappend edges $point $previous
    }
    set previous $point
  }
  return $edges
}
proc manhattan {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc nearest_point {edges xy} {
  set best ""
  dict for {point next} $edges {
    set distance [manhattan $point $xy]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $point] }
  }
  return [lindex $best 1]
}

# distance along the wire from the driver's point to every point, and each point's predecessor
proc wire_distances {edges source} {
  set distances [dict create $source 0]
  set previous {}
  set open [list $source]
  while {[llength $open]} {
    set best [lindex $open 0]
    foreach point $open { if {[dict get $distances $point] < [dict get $distances $best]} { set best $point } }
    set open [lsearch -all -inline -not -exact $open $best]
    foreach next [dict get $edges $best] {
      set distance [expr {[dict get $distances $best] + [manhattan $best $next]}]
      if {![dict exists $distances $next] || $distance < [dict get $distances $next]} {
        dict set distances $next $distance
        dict set previous $next $best
        lappend open $next
      }
    }
  }
  list $distances $previous
}

# a place on the route that lies off every macro and its halo, found by walking from the given point towards the driver
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {10 * $dbu}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc off_macros {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 0 }
  }
  return 1
}

# the loads that the route reaches more than route_step um from the driver are driven through a chain of buffers, one
# each route_step um along the route to the farthest of them, each at a point of the route off the macros
set route_step 450.0
proc buffer_along_route {net} {
  if {[$net getFirstOutput] eq "NULL" || [$net getWire] eq "NULL"} { return 0 }
  set edges [wire_graph [$net getWire]]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  lassign [wire_distances $edges [nearest_point $edges [list $x $y]]] distances previous
  set far {}
  set farthest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set point [nearest_point $edges [list $x $y]]
    set distance [expr {[dict get $distances $point] / double($::dbu)}]
    if {$distance <= $::route_step} continue
    lappend far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$farthest eq "" || $distance > [lindex $farthest 0]} { set farthest [list $distance $point] }
  }
  if {![llength $far]} { return 0 }
  lassign $farthest length point
  set count [expr {int(ceil($length / $::route_step)) - 1}]
  set path [list $point]
  while {[dict exists $previous $point]} {
    set point [dict get $previous $point]
    lappend path $point
  }
  # from the farthest load back to the driver: each buffer drives the loads or the buffer after it
  set loads $far
  set inserted 0
  for {set index $count} {$index >= 1} {incr index -1} {
    set aim [expr {$index * $length / ($count + 1) * $::dbu}]
    set place ""
    foreach point $path {
      if {[dict get $distances $point] <= $aim && [off_macros $point]} { set place $point; break }
    }
    if {$place eq ""} break
    set name route_buffer_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_$index
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
      -location [list [expr {[lindex $place 0] / double($::dbu)}] [expr {[lindex $place 1] / double($::dbu)}]] \
      -buffer_name $name -net_name ${name}_net]
    set loads [list [get_full_name $buffer]/A]
    incr inserted
  }
  puts [format "eco: %s routed %.0f um for a pin span of %.0f um, %d buffers along the route" [$net getName] \
    [route_length $net] [pin_span $net] $inserted]
  return $inserted
}

set before [misses]
# drivers of the pins that a stalled repair leaves over the slew limit, each to be sized up one step; repair_design
# judges a slew on its own estimate and may leave a pin that the extraction puts a hundredth of a nanosecond over
proc slew_drivers {} {
  set drivers {}
  foreach scene $::scenes {
    foreach pin [electrical { limit_misses $scene slew }] {
      set inst [$::block findInst [file dirname $pin]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [file tail $pin]]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {[string match clock_* [$cell getName]] || [[$cell getMaster] isBlock] || [$cell isDoNotTouch]} continue
        if {[stronger [$cell getMaster]] ne ""} { dict set drivers [$cell getName] $cell }
      }
    }
  }
  return [dict values $drivers]
}

proc stronger {master} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size]} { return "" }
  foreach next {1 2 4 6 8 12 16} {
    if {$next <= $size} continue
    set bigger [[ord::get_db] findMaster $stem$next]
    if {$bigger ne "NULL"} { return $bigger }
  }
  return ""
}

set rounds {}
set added 0
set resized 0
set removed 0
set moved 0
set rerouted {}
set after $before
set detour_nets {}
set buffered_nets {}
set detour_buffers 0
set weak_drivers {}
set sized_up 0

while {[dict get $after total] > 0 && [llength $rounds] < $round_limit} {
  lassign [snapshot] old_cells old_nets

  # repair on the extracted wires; cells already placed stay where they are
  remove_fillers
  source $::env(ETR_ROOT)/flow/global_route.tcl
  global_route -start_incremental
  if {[llength $detour_nets]} {
    foreach name $detour_nets { incr detour_buffers [buffer_along_route [$block findNet $name]] }
  } elseif {[llength $weak_drivers]} {
    foreach inst $weak_drivers { $inst swapMaster [stronger [$inst getMaster]] }
    incr sized_up [llength $weak_drivers]
    set weak_drivers {}
  } else {
    electrical { repair_design }
    repair_timing -setup -setup_margin $setup_margin {*}$setup_options
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  }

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
  detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt {*}$::route_options
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    source $::env(ETR_ROOT)/flow/antennas.tcl
    detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt {*}$::route_options
    incr antenna_rounds
  }
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect

  # judged again on a fresh extraction
  extract_corners
  set previous [dict get $after total]
  set after [misses]
  lappend rounds [dict get $after total]
  lappend buffered_nets {*}$detour_nets
  set detour_nets {}
  if {[dict get $after total] == 0} break

  # once the repairs stall or have had their rounds, what they leave on nets that the router took far round a block
  # gets buffers along the route itself, and the repairs go on after it
  if {[dict get $after total] >= $previous || [llength $rounds] >= $most_rounds} {
    set detour_nets [detoured_nets]
    if {![llength $detour_nets] && [dict get $after total] >= $previous} { set weak_drivers [slew_drivers] }
    if {![llength $detour_nets] && ![llength $weak_drivers] && [dict get $after total] >= $previous} break
  }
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
if {[llength $buffered_nets]} { lappend lines "nets routed round a block and buffered along the route: [llength $buffered_nets], with $detour_buffers buffers" }
if {$sized_up} { lappend lines "drivers sized up where the repairs stalled over the slew limit: $sized_up" }
lappend lines "cells added $added, resized $resized, removed $removed, others moved $moved; nets rerouted [dict size $rerouted]"
lappend lines "router violations after: $violations; antenna violations after: $antennas"
if {[dict get $after total] > 0} { lappend lines "misses remain: [dict get $after total]" }
set report [open $::env(ECO_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$violations > 0 || $antennas > 0} { exit 1 }
