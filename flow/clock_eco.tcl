foreach variable {ETR_ROOT PLATFORM_DIR SLOW_LIB SRAM_FLOW_LIB SLOW_RC_RULES CLOCK_ECO_DB_IN CLOCK_ECO_DB_OUT CLOCK_ECO_WORK
    CLOCK_ECO_REPORT} {
  if {![info exists ::env($variable)]} {
    puts "clock eco: $variable is not set"
    exit 2
  }
}
set started [clock seconds]
file mkdir $::env(CLOCK_ECO_WORK)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(CLOCK_ECO_DB_IN)

# options of the detailed router that the make include gives, such as how it cures antennas
set ::route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# balance: regions and leaves brought in line (every layout); read: read clock pins set after their capture flops
# (the revisions of release 1.3's function, and the read clock ECO of the frozen outlines)
set steps [expr {[info exists ::env(CLOCK_ECO_STEPS)] ? $::env(CLOCK_ECO_STEPS) : "balance"}]
foreach step $steps {
  if {$step ni {balance read}} {
    puts "clock eco: CLOCK_ECO_STEPS holds $step, not balance or read"
    exit 2
  }
}

set ::clock_tree_built 1
read_sdc $::env(ETR_ROOT)/constraints/etr_func.sdc
set_propagated_clock [all_clocks]
proc extract {} {
  source $::env(ETR_ROOT)/flow/via_resistance.tcl
  define_process_corner -ext_model_index 0 ss
  extract_parasitics -ext_model_file $::env(SLOW_RC_RULES) -for_timing
}
extract

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

proc pin_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

# sinks of a leaf, past the delay buffers that this step puts below it
proc leaf_sinks {inst} {
  set pins {}
  foreach iterm [loads [output_net $inst]] {
    if {[string match clock_eco_* [[$iterm getInst] getName]]} {
      lappend pins {*}[leaf_sinks [$iterm getInst]]
    } else {
      lappend pins [pin_name $iterm]
    }
  }
  return $pins
}

# the leaves of clk_core, each with its region and the arrivals at its sinks
proc leaves {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![regexp {^clock_leaf_(.+)_\d+(_split)?$} [$inst getName]] || [string match clock_leaf_clk_* [$inst getName]]} continue
    regexp {^clock_leaf_(.+?)_\d+} [$inst getName] -> region
    set arrivals [lmap pin [leaf_sinks $inst] { get_property [get_pins $pin] arrival_max_rise }]
    if {![llength $arrivals]} continue
    lappend found [list $inst [string toupper $region] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $arrivals]
  }
  return $found
}

# the ungated taps form one region, as in the clock report
proc regions {leaves} {
  set table {}
  foreach leaf $leaves {
    set region [regsub {^UNGATED_.*} [lindex $leaf 1] UNGATED]
    dict lappend table $region {*}[lindex $leaf 4]
  }
  set rows {}
  foreach region [lsort [dict keys $table]] {
    set arrivals [dict get $table $region]
    set total 0.0
    foreach arrival $arrivals { set total [expr {$total + $arrival}] }
    lappend rows [list $region [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
  return $rows
}

proc span {leaves} {
  set low [tcl::mathfunc::min {*}[lmap leaf $leaves { lindex $leaf 2 }]]
  set high [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 3 }]]
  list $low $high
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# the cells of each master and place, and the pins of each signal net, to find what an edit touched
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
  }
  list $cells $nets
}

# new and changed cells are legalized with every other cell held, and the nets that reach them are routed again
proc reroute {old} {
  lassign $old old_cells old_nets
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_cells $name]} continue
    if {[dict get $old_cells $name] ne [list [[$inst getMaster] getName] [$inst getOrigin]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  source $::env(ETR_ROOT)/flow/padding.tcl
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement

  lassign [snapshot] new_cells new_nets
  set touched {}
  dict for {name entry} $new_cells {
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq $entry} continue
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  dict for {name pins} $new_nets {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} { dict set touched $name 1 }
  }
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(CLOCK_ECO_WORK)/route_drc.rpt {*}$::route_options
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    source $::env(ETR_ROOT)/flow/antennas.tcl
    detailed_route -output_drc $::env(CLOCK_ECO_WORK)/route_drc.rpt {*}$::route_options
    incr rounds
  }
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  extract
  return [dict size $touched]
}

proc start_edit {} {
  set old [snapshot]
  remove_fillers
  source $::env(ETR_ROOT)/flow/global_route.tcl
  global_route -start_incremental
  return $old
}

set before [leaves]
set first_regions [regions $before]
lassign [span $before] first_low first_high
set report {}
lappend report [format "clock eco of %s: clk_core sinks %.3f to %.3f ns at ss, skew %.3f ns" [file tail $::env(CLOCK_ECO_DB_IN)] \
  $first_low $first_high [expr {$first_high - $first_low}]]

# early regions first: a delay buffer below the gate's first inverter, or ahead of the gate, of the size that brings
# the region's first sink latest while its last sink stays inside the latest one and the gate outputs stay together;
# then early leaves, each with a delay buffer between it and its sinks; the placement's balance worked on estimates,
# which routing moves by up to 0.2 ns
proc region_pins {name leaves} {
  set pins {}
  foreach leaf $leaves {
    if {[lindex $leaf 1] ne $name} continue
    lappend pins {*}[leaf_sinks [lindex $leaf 0]]
  }
  return $pins
}

proc arrivals {pins} { lmap pin $pins { get_property [get_pins $pin] arrival_max_rise } }

proc gate_spread {gates} {
  set arrivals [arrivals [lmap gate $gates { string cat [$gate getName] /GCLK }]]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# a delay buffer ahead of the given pins, of the size for which score is largest among those that keep within the
# ceiling, or none
proc delay_pins {pins location name ceiling score} {
  set owners [lsort -unique [lmap pin $pins { file dirname $pin }]]
  set held [lmap owner $owners { expr {[[$::block findInst $owner] isDoNotTouch] ? $owner : [continue]} }]
  foreach owner $held { unset_dont_touch $owner }
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_net]
  set buffer [$::block findInst [get_full_name $buffer]]
  set best ""
  foreach size {16 8 4 2 1} {
    $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
    set result [eval $score]
    if {$result eq ""} continue
    if {$best eq "" || $result > [lindex $best 0]} { set best [list $result $size] }
  }
  if {$best eq ""} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set sinks [loads $output]
    foreach iterm $sinks { $iterm disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    foreach iterm $sinks { $iterm connect $input }
  } else {
    $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_[lindex $best 1]]
    set_dont_touch [$buffer getName]
  }
  foreach owner $held { set_dont_touch $owner }
  return $best
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && [regexp {^u_gate_([a-z0-9_]+)\.} [$inst getName] -> region]} {
    dict set gates [string toupper $region] $inst
  }
}
set spread_aim 0.20
set skew_aim 0.40
set slew_aim 0.22
# region delays keep every pin that they drive or time 50 ps inside the 0.5 ns limit of the extracted layout
set slew_limit 0.45
set ceiling [expr {$first_high - 0.03}]
set floor [expr {$first_high - $skew_aim}]

# a region delay may take the region's mean at most 50 ps past the latest mean of the others, since even the smallest
# delay can overshoot a small region, and its early leaves are then delayed one by one; the new nets are scored before
# they are routed, which reads their delay up to 70 ps short
proc region_score {pins loads ceiling mean_ceiling} {
  set values [arrivals $pins]
  set slew [tcl::mathfunc::max {*}[lmap pin [concat $pins $loads] { get_property [get_pins $pin] slew_max }]]
  if {[tcl::mathfunc::max {*}$values] > $ceiling || $slew > $::slew_limit || [gate_spread [dict values $::gates]] > $::spread_aim} { return "" }
  if {[tcl::mathop::+ {*}$values] / [llength $values] > $mean_ceiling} { return "" }
  tcl::mathfunc::min {*}$values
}

proc leaf_score {pins ceiling floor} {
  set values [arrivals $pins]
  set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]]
  if {[tcl::mathfunc::max {*}$values] > $ceiling || $slew > $::slew_aim} { return "" }
  expr {-abs([tcl::mathfunc::min {*}$values] - $floor - 0.08)}
}

set delayed {}
set old ""
set early_leaves 0
if {"balance" in $steps} {
  foreach region [lsort [dict keys $gates]] {
    set gate [dict get $gates $region]
    set pins [region_pins $region $before]
    set first [tcl::mathfunc::min {*}[arrivals $pins]]
    if {$first >= $floor} continue
    if {$old eq ""} { set old [start_edit] }

    # below the inverter that the gate drives, where it drives one, so that the gate keeps its output time; the buffer
    # sits beside that inverter's loads, so that the routed wire keeps its parasitics and only a short new net is
    # scored unrouted (a buffer beside the inverter left OUT's wire of 900 um unrouted and 0.23 ns late, base6)
    set targets [list [$gate getName]/CLK]
    set place [location $gate]
    set gate_loads [loads [[$gate findITerm GCLK] getNet]]
    if {[llength $gate_loads] == 1 && [string match *clkinv* [[[[lindex $gate_loads 0] getInst] getMaster] getName]]} {
      set head [[lindex $gate_loads 0] getInst]
      set head_loads [loads [output_net $head]]
      set targets [lmap iterm $head_loads { pin_name $iterm }]
      set place [location [[lindex $head_loads 0] getInst]]
    }
    set others [lmap row $first_regions { expr {[lindex $row 0] ne $region ? [lindex $row 3] : [continue]} }]
    set mean_ceiling [expr {[tcl::mathfunc::max {*}$others] + 0.05}]
    set best [delay_pins $targets $place clock_eco_delay_[string tolower $region] $ceiling \
      [list region_score $pins $targets $ceiling $mean_ceiling]]
    if {$best ne ""} {
      lappend delayed [format "%s clkbuf_%d (first sink %.3f to %.3f ns)" $region [lindex $best 1] $first [lindex $best 0]]
    }
  }

  foreach leaf [leaves] {
    lassign $leaf inst region first
    if {$first >= $floor} continue
    if {$old eq ""} { set old [start_edit] }
    set pins [leaf_sinks $inst]
    if {[delay_pins $pins [location $inst] clock_eco_[$inst getName] $ceiling [list leaf_score $pins $ceiling $floor]] ne ""} {
      incr early_leaves
    }
  }
}

# read clocks: no flop that captures a macro's read data may see its clock after the macro's clk1 pin (late arrivals,
# as the clock report reads them), and the read-hold reliance (flow/read_hold.tcl) must be within the aim at ss; a
# clk1 pin that misses either gets a delay buffer at the pin, of the size that meets both with the least delay, while
# the pin stays inside the insertion bound and under the leaf delays' slew; the clock report holds the reliance to
# 0.10 ns at ss, tt and ff, and the aim leaves room for ff, where the flops' hold times are less negative against the
# skew, and for the unrouted net that the score reads
source $::env(ETR_ROOT)/flow/read_hold.tcl
set read_aim -0.05
# a variant may let a read clock pin end later (CLOCK_ECO_READ_INSERTION), where a region delay has put its capture
# flops so late that no buffer brings the pin after them by 3.5 ns (compact outline, run c43: BANK3's capture flops
# at 3.480 ns, clk1 of u_bank3 at 3.271 ns)
set read_insertion [expr {[info exists ::env(CLOCK_ECO_READ_INSERTION)] && $::env(CLOCK_ECO_READ_INSERTION) ne "" ? $::env(CLOCK_ECO_READ_INSERTION) : 3.5}]
# a clk1 pin within the spread of one leaf's sinks of its latest capture flop is not delayed, since the smallest
# buffer adds about 0.2 ns
set read_tolerance 0.02
proc read_capture_late {captures} {
  tcl::mathfunc::max {*}[lmap data_pin $captures { get_property [get_pins [file dirname $data_pin]/CLK] arrival_max_rise }]
}
proc read_meets {macro captures} {
  set reliance [lindex [read_reliance $macro $captures] 0]
  expr {$reliance <= $::read_aim && [get_property [get_pins $macro/clk1] arrival_max_rise] >= [read_capture_late $captures] - $::read_tolerance}
}
proc read_score {macro captures} {
  set pin [get_pins $macro/clk1]
  if {[get_property $pin arrival_max_rise] > $::read_insertion || [get_property $pin slew_max] > $::slew_aim} { return "" }
  set reliance [lindex [read_reliance $macro $captures] 0]
  expr {[read_meets $macro $captures] ? 10.0 + $reliance : -$reliance}
}
set read_delays {}
set read_before {}
if {"read" in $steps} {
  foreach inst [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
    set captures [read_captures $inst]
    if {![llength $captures]} continue
    dict set read_before $inst [list [lindex [read_reliance $inst $captures] 0] [read_capture_late $captures] \
      [get_property [get_pins $inst/clk1] arrival_max_rise]]
    if {[read_meets $inst $captures]} continue
    if {$old eq ""} { set old [start_edit] }
    set pin [[$block findInst $inst] findITerm clk1]
    set box [$pin getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set best [delay_pins [list $inst/clk1] $place clock_eco_read_[lindex [split $inst .] 0] "" [list read_score $inst $captures]]
    lappend read_delays [format "%s %s" [lindex [split $inst .] 0] [expr {$best eq "" ? "none fits" : "clkbuf_[lindex $best 1]"}]]
  }
}

# a leaf whose input slew is near the limit loads its branch less at a smaller size: the size with the least input
# slew among those that keep each of its sinks 0.1 ns inside the 3.6 ns insertion limit and within 0.27 ns of slew,
# which is the 150 ps that sign-off allows at a clock pin at tt, scaled to ss; sign-off read up to 16% more slew than
# this extraction at the far leaves of long branches, so a leaf input is held to 0.42 ns here
set resized_leaves 0
if {"balance" in $steps} {
  set leaf_slew_limit 0.42
  set leaf_sink_slew 0.27
  set insertion_bound 3.5
  foreach leaf [leaves] {
    set inst [lindex $leaf 0]
    set input [pin_name [$inst findITerm A]]
    if {[get_property [get_pins $input] slew_max] <= $leaf_slew_limit} continue
    if {$old eq ""} { set old [start_edit] }
    set pins [leaf_sinks $inst]
    set original [[$inst getMaster] getName]
    set best [list [get_property [get_pins $input] slew_max] $original]
    unset_dont_touch [$inst getName]
    foreach size {8 4 2} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_$size]
      set slew [get_property [get_pins $input] slew_max]
      set sink_slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]]
      set latest [tcl::mathfunc::max {*}[arrivals $pins]]
      if {$sink_slew <= $leaf_sink_slew && $latest <= max($first_high, $insertion_bound) && $slew < [lindex $best 0]} {
        set best [list $slew sky130_fd_sc_hd__clkinv_$size]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    set_dont_touch [$inst getName]
    if {[lindex $best 1] ne $original} { incr resized_leaves }
  }
}

set touched 0
if {$old ne ""} { set touched [reroute $old] }
set after [leaves]
lassign [span $after] low high
lappend report "regions delayed below their gate's first inverter or ahead of their gate: [expr {[llength $delayed] ? [join $delayed {, }] : {none}}]"
lappend report "leaves delayed ahead of their sinks: $early_leaves"
lappend report "leaves made smaller for the slew at their input: $resized_leaves"
if {"read" in $steps} {
  lappend report "read clock pins delayed: [expr {[llength $read_delays] ? [join $read_delays {, }] : {none}}]"
}
lappend report [format "%d nets rerouted; sinks %.3f to %.3f ns, skew %.3f ns" $touched $low $high [expr {$high - $low}]]

# regions before and after
lappend report [format "%-8s %6s %8s %8s %8s %8s %8s %8s" region sinks min_ns mean_ns max_ns min_ns mean_ns max_ns]
foreach row $first_regions later [regions $after] {
  lappend report [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$row {*}[lrange $later 2 4]]
}

# read-hold reliance of each macro before and after, at ss in functional mode
if {"read" in $steps} {
  lappend report "read-hold reliance, latest capture flop's clock and clk1 of each macro, late arrivals, before and after (ns)"
  lappend report [format "%-24s %9s %8s %8s %9s %8s %8s" macro reliance capture clk1 reliance capture clk1]
  dict for {macro before} $read_before {
    set captures [read_captures $macro]
    lappend report [format "%-24s %9.3f %8.3f %8.3f %9.3f %8.3f %8.3f" $macro {*}$before [lindex [read_reliance $macro $captures] 0] \
      [read_capture_late $captures] [get_property [get_pins $macro/clk1] arrival_max_rise]]
  }
}

drt::check_drc -output_file $::env(CLOCK_ECO_WORK)/drc.rpt
set violations 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} { set violations [$category getMarkerCount] }
}
set antennas [check_antennas]
lappend report "router violations after: $violations; antenna violations after: $antennas; [expr {[clock seconds] - $started}] s"
write_db $::env(CLOCK_ECO_DB_OUT)
set channel [open $::env(CLOCK_ECO_REPORT) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {$violations > 0 || $antennas > 0} { exit 1 }
