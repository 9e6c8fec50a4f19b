source $::env(ETR_ROOT)/flow/padding.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# repeater pitch at ss, derived in the clocking document
set pitch 1000.0
set macro_clearance 15.0

proc microns {value} { expr {$value / double($::dbu)} }
proc units {value} { expr {round($value * $::dbu)} }

proc driven_net {inst pin} { [$inst findITerm $pin] getNet }

proc sink_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

# middle of the span of a group of sinks, ignoring the outer twentieth on each side, which the farthest sinks sit at
# equal distances from
proc span_middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * [llength $xs])}]
  list [microns [expr {([lindex $xs $low] + [lindex $xs $high]) / 2.0}]] [microns [expr {([lindex $ys $low] + [lindex $ys $high]) / 2.0}]]
}

# macro outlines grown by their keep-out, to keep trunk cells on rows
set ::keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::keepouts [list \
    [expr {[microns [$box xMin]] - $macro_clearance}] [expr {[microns [$box yMin]] - $macro_clearance}] \
    [expr {[microns [$box xMax]] + $macro_clearance}] [expr {[microns [$box yMax]] + $macro_clearance}]]
}

proc clear_of_macros {point} {
  lassign $point x y
  foreach box $::keepouts {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list \
      [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# point at a distance along an L path from the root: first along one axis, then the other
proc along {root target order distance} {
  lassign $root x0 y0
  lassign $target x1 y1
  if {$order eq "vertical"} {
    set first [expr {abs($y1 - $y0)}]
    if {$distance <= $first} { return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]] }
    set rest [expr {$distance - $first}]
    return [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
  }
  set first [expr {abs($x1 - $x0)}]
  if {$distance <= $first} { return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0] }
  set rest [expr {$distance - $first}]
  list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
}

# buffer places for one branch, on the L path that the macros disturb least
proc stage_points {root target stages} {
  lassign $root x0 y0
  lassign $target x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set best {}
  foreach order {vertical horizontal} {
    set points {}
    set displacement 0.0
    for {set stage 0} {$stage < $stages} {incr stage} {
      set ideal [along $root $target $order [expr {$length * $stage / $stages}]]
      set point [clear_of_macros $ideal]
      set displacement [expr {$displacement + abs([lindex $point 0] - [lindex $ideal 0]) + abs([lindex $point 1] - [lindex $ideal 1])}]
      lappend points $point
    }
    if {$best eq "" || $displacement < [lindex $best 0]} { set best [list $displacement $points] }
  }
  lindex $best 1
}

proc place_cell {inst point} {
  lassign $point x y
  $inst setLocation [units $x] [units $y]
  $inst setPlacementStatus PLACED
}

# root: the functional clock mux of clk_core, moved to its pin
set port [$block findBTerm clk_core]
foreach iterm [sink_pins [$port getNet]] {
  if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} { set mux [$iterm getInst] }
}
set pin_box [$port getBBox]
set core [$block getCoreArea]
set root [list [microns [expr {max([$pin_box xMin], [$core xMin])}]] [expr {[microns [$core yMin]] + 5.0}]]
place_cell $mux $root

# the mux is a weak driver at ss, so it drives one root buffer beside it
set root_buffer [odb::dbInst_create $block $buffer_master clock_trunk_root]
place_cell $root_buffer [list [expr {[lindex $root 0] + 10.0}] [lindex $root 1]]
set mux_net [driven_net $mux X]
set clock_sinks [sink_pins $mux_net]
foreach iterm $clock_sinks {
  $iterm disconnect
}
[$root_buffer findITerm A] connect $mux_net
set root_net [odb::dbNet_create $block clock_trunk_root_net]
$root_net setSigType CLOCK
[$root_buffer findITerm X] connect $root_net

# branches: each regional gate in the middle of its sinks, and the ungated sinks west and east of the macros
set macro_west 1e9
set macro_east 0.0
foreach box $::keepouts {
  set macro_west [expr {min($macro_west, [lindex $box 0])}]
  set macro_east [expr {max($macro_east, [lindex $box 2])}]
}
set middle [expr {($macro_west + $macro_east) / 2}]
set branches {}
set ungated {west {} east {}}
foreach iterm $clock_sinks {
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set target [clear_of_macros [span_middle [sink_pins [driven_net $inst GCLK]]]]
    lappend branches [list [$inst getName] $target [list $iterm] $inst]
  } else {
    set side [expr {[microns [lindex [$inst getLocation] 0]] > $middle ? "east" : "west"}]
    dict lappend ungated $side $iterm
  }
}
dict for {side iterms} $ungated {
  if {![llength $iterms]} continue
  lappend branches [list ungated_$side [clear_of_macros [span_middle $iterms]] $iterms ""]
}

create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}

set tree_nets {}
set gate_inputs {}
set branch_ends {}
foreach branch $branches {
  lassign $branch name target loads gate
  set length [expr {abs([lindex $target 0] - [lindex $root 0]) + abs([lindex $target 1] - [lindex $root 1])}]
  set stages [expr {max(1, int(ceil($length / $pitch)))}]

  set points [stage_points $root $target $stages]
  set driver_net $root_net
  set stage 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $buffer_master clock_trunk_${name}_$stage]
    place_cell $buffer $point
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block clock_trunk_${name}_${stage}_net]
    $driver_net setSigType CLOCK
    [$buffer findITerm X] connect $driver_net
    incr stage
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $driver_net
  }

  # the last trunk net feeds the gate or the ungated sinks; the tree builder takes over below the gate
  if {$gate ne ""} {
    place_cell $gate $target
    lappend tree_nets [[driven_net $gate GCLK] getName]
    lappend gate_inputs [$driver_net getName]
    dict set branch_ends $name [$gate getName]/CLK
  } else {
    lappend tree_nets [$driver_net getName]
  }
  dict set branch_stages $name $stages
  dict set branch_heads $name 0
  puts [format "clock trunk: %-16s %2d stages to (%.0f, %.0f), %.0f um" $name $stages {*}$target $length]
}

detailed_placement

# the timer brings the gate inputs together: an early branch gets a smaller first buffer, or one more stage at the root;
# the ungated taps are evened out after the tree, with the rest of the sinks
set_propagated_clock [all_clocks]
set sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
for {set round 0} {$round < 100} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {name pin} $branch_ends {
    lappend arrivals [list [get_property [get_pins $pin] arrival_max_rise] $name]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest name
  set latest [lindex $arrivals end 0]
  if {$latest - $earliest < 0.1} break

  set first [$block findInst clock_trunk_${name}_0]
  set size [lsearch $sizes [[$first getMaster] getName]]
  if {$latest - $earliest < 0.25} {
    if {$size == [llength $sizes] - 1} break
    $first swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
    continue
  }
  set stage [dict get $branch_stages $name]
  set head [$block findInst clock_trunk_${name}_[dict get $branch_heads $name]]
  set buffer [odb::dbInst_create $block $buffer_master clock_trunk_${name}_$stage]
  place_cell $buffer [list [expr {[lindex $root 0] + 20.0}] [lindex $root 1]]
  set net [odb::dbNet_create $block clock_trunk_${name}_${stage}_net]
  $net setSigType CLOCK
  set input [$head findITerm A]
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  $first swapMaster $buffer_master
  dict set branch_heads $name $stage
  dict incr branch_stages $name
  detailed_placement
}
foreach entry $arrivals {
  puts [format "clock trunk: %-16s ends at %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}

# later repair keeps the trunk as built
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] && [[[$inst findITerm X] getNet] getName] ni $tree_nets} {
    set_dont_touch [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] && [$net getName] ni $tree_nets} {
    if {[$net getName] ni $gate_inputs} { set_dont_touch [$net getName] }
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
assign_ndr -ndr clock_trunk -net [$root_net getName]
assign_ndr -ndr clock_trunk -net [$mux_net getName]

# the other functional clocks get their own trees at their edges
set muxes [list $mux]
foreach clock {clk_smp clk_rd} {
  foreach iterm [sink_pins [[$block findBTerm $clock] getNet]] {
    if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} { set clock_mux [$iterm getInst] }
  }
  lappend tree_nets [[driven_net $clock_mux X] getName]
  lappend muxes $clock_mux
}

# scan_clk reaches the three muxes at about one time, so that the trees keep their balance in shift mode; scan_clk is no
# clock in the functional constraints, so the stage counts come from the trunk's own figures (0.2 ns a stage and
# 0.31 ns/mm at ss), and shift mode's 1.2 ns of port skew covers their error
set scan_net [[[lindex $muxes 0] findITerm A1] getNet]
set scan_box [[$block findBTerm scan_clk] getBBox]
set scan_root [list [microns [$scan_box xMin]] [microns [$scan_box yMin]]]
foreach iterm [$scan_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    set scan_root [list [microns $x] [microns $y]]
  }
}
set scan_loads {}
foreach clock_mux $muxes {
  set pin [$clock_mux findITerm A1]
  lassign [$clock_mux getLocation] x y
  set target [list [microns $x] [microns $y]]
  dict set scan_loads [$clock_mux getName] [list $pin $target [expr {abs([lindex $target 0] - [lindex $scan_root 0]) + abs([lindex $target 1] - [lindex $scan_root 1])}]]
}
set scan_longest [tcl::mathfunc::max {*}[lmap {name load} $scan_loads { lindex $load 2 }]]
set scan_time [expr {max(1, int(ceil($scan_longest / $pitch))) * 0.2 + 0.00031 * $scan_longest}]
dict for {name load} $scan_loads {
  lassign $load pin target length
  set stages [expr {max(1, round(($scan_time - 0.00031 * $length) / 0.2))}]
  set branch [lindex [split $name .] 0]
  set driver_net $scan_net
  set stage 0
  foreach point [stage_points $scan_root $target $stages] {
    set buffer [odb::dbInst_create $block $buffer_master clock_scan_${branch}_$stage]
    place_cell $buffer $point
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block clock_scan_${branch}_${stage}_net]
    $driver_net setSigType CLOCK
    [$buffer findITerm X] connect $driver_net
    set_dont_touch [$buffer getName]
    incr stage
  }
  $pin disconnect
  $pin connect $driver_net
  puts [format "clock trunk: scan_clk to %-16s %2d stages, %.0f um" $name $stages $length]
}
detailed_placement

set ::env(CTS_ARGS) [list -clk_nets $tree_nets -max_skew 0 -apply_ndr none]
