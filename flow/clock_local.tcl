set block [ord::get_db_block]

# loads that one leaf and one branch inverter drive at most, branches that one inverter drives, and the clock wire's capacitance, from the clocking
# document
set ::leaf_load 0.11
set ::split_load 0.10
set ::branch_load 0.30
set ::root_fanout 8
set ::buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::wire_cap 0.000215

set ::pin_caps {}
set ::local_tops {}
proc pin_cap {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::pin_caps $key]} {
    dict set ::pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  dict get $::pin_caps $key
}

proc item_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}

# a group's load: its pins, the wire among them, and the wire from the driver when one is given
proc group_load {items origin} {
  set count [llength $items]
  set caps 0.0
  set xs {}
  set ys {}
  foreach item $items {
    lassign $item x y cap
    set caps [expr {$caps + $cap}]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {max($width + $height, 0.7 * sqrt($count * $width * $height))}]
  if {$origin ne ""} {
    set wire [expr {$wire + [distance $origin [group_middle $items]]}]
  }
  expr {$caps + $wire * $::wire_cap}
}

proc group_middle {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc group_span {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# halves along the longer side until every group is within its load, and its span where one is given
proc split_groups {items limit origin {span 0}} {
  if {[llength $items] == 1 || ([group_load $items $origin] <= $limit && ($span <= 0 || [group_span $items] <= $span))} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 $half-1] $limit $origin $span] [split_groups [lrange $sorted $half end] $limit $origin $span]
}

# two levels below each local root: branch inverters beside it, each driving the leaf inverters of one part of the
# region, and every leaf at the middle of its sinks; a gate drives a pair of inverters beside it, which keep the
# polarity, and where more branches are needed than one inverter drives, the pair's second stage is a set of stems;
# below a trunk inverter that feeds the region alone, the stems take its place
proc build_local {name net point weak} {
  set sinks {}
  foreach iterm [sink_pins $net] {
    set master [[$iterm getInst] getMaster]
    if {!([$master isBlock] || ([$master isSequential] && ![string match *sdlclkp* [$master getName]]))} continue
    lappend sinks [concat [item_location $iterm] [pin_cap $iterm] $iterm]
  }
  set own [expr {[llength [sink_pins $net]] == [llength $sinks]}]
  foreach sink $sinks { [lindex $sink 3] disconnect }

  set input_cap [get_property [lindex [get_lib_pins */sky130_fd_sc_hd__clkinv_16/A] 0] capacitance]
  set leaves {}
  set index 0
  # a variant may bound the span of each leaf's sinks (CLOCK_LEAF_SPAN_UM), since a leaf split later puts its twin at
  # the middle of half its sinks, on its branch's net (run g6: BANK2's leaf 12 spanned 450 um, and its twin took
  # branch 1 to 1,756 um of routed wire)
  set leaf_span [expr {[info exists ::env(CLOCK_LEAF_SPAN_UM)] && $::env(CLOCK_LEAF_SPAN_UM) ne "" ? $::env(CLOCK_LEAF_SPAN_UM) : 0}]
  foreach group [split_groups $sinks $::leaf_load "" $leaf_span] {
    lappend leaves [concat [clear_of_macros [group_middle $group]] $input_cap [list $group] $index]
    incr index
  }
  # a variant may also bound the span of each branch's leaves (CLOCK_BRANCH_SPAN_UM), so that a far group of leaves gets
  # a branch of its own (run lp6: BANK1's branch 11 routed 1.73 mm to leaves 400 um apart)
  set span [expr {[info exists ::env(CLOCK_BRANCH_SPAN_UM)] && $::env(CLOCK_BRANCH_SPAN_UM) ne "" ? $::env(CLOCK_BRANCH_SPAN_UM) : 0}]
  set branches [split_groups $leaves $::branch_load $point $span]

  set stems 0
  set drivers [list $net]
  set tops {}
  # a region whose root net also feeds other regions, such as the ungated sinks on the west trunk, loads it with one
  # head inverter, since its branches there put the gates' clock inputs over the slew limit (compact outline, run c30)
  if {$weak || !$own || [llength $branches] > $::root_fanout} {
    set driver [[$net getFirstOutput] getInst]
    if {!$weak && $own && [regexp {^clock_(trunk|post)_} [$driver getName]]} {
      set first [[$driver findITerm A] getNet]
      unset_dont_touch [$driver getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $first
    } elseif {!$own} {
      # on a root net that feeds other regions too, the head sits beside the net's driver, so that the net carries
      # one inverter input there and no wire towards this region (run c34)
      lassign [$driver getLocation] driver_x driver_y
      set first [add_inverter clock_head_$name [clear_of_macros [list [expr {[microns $driver_x] + 4.0}] [microns $driver_y]]] $net]
      lappend tops clock_head_$name
    } else {
      set first [add_inverter clock_head_$name [clear_of_macros [list [expr {[lindex $point 0] + 4.0}] [lindex $point 1]]] $net]
      lappend tops clock_head_$name
    }
    set stems [expr {int(ceil([llength $branches] / double($::root_fanout)))}]
    set drivers {}
    for {set stem 0} {$stem < $stems} {incr stem} {
      set stem_point [clear_of_macros [list [expr {[lindex $point 0] + 8.0 + 4.0 * $stem}] [lindex $point 1]]]
      lappend drivers [add_inverter clock_stem_${name}_$stem $stem_point $first]
      if {$first eq $net} { lappend tops clock_stem_${name}_$stem }
    }
  }
  set branch_index 0
  foreach branch $branches {
    set driver [lindex $drivers [expr {$branch_index % [llength $drivers]}]]
    set branch_point [clear_of_macros [list [expr {[lindex $point 0] + 4.0 * $branch_index}] [expr {[lindex $point 1] + 3.0}]]]
    set branch_net [add_inverter clock_branch_${name}_$branch_index $branch_point $driver]
    if {$driver eq $net} { lappend tops clock_branch_${name}_$branch_index }
    foreach leaf $branch {
      lassign $leaf x y cap group leaf_index
      set leaf_net [add_inverter clock_leaf_${name}_$leaf_index [list $x $y] $branch_net]
      foreach sink $group { [lindex $sink 3] connect $leaf_net }
    }
    incr branch_index
  }
  dict set ::local_tops $name $tops
  puts [format "clock local: %-14s %5d sinks, %2d stems, %2d branches, %3d leaves" $name [llength $sinks] \
    $stems [llength $branches] [llength $leaves]]
}

dict for {name entry} $::local_roots {
  lassign $entry net point gate
  build_local $name $net $point [expr {[dict get $::inversions [$net getName]] == 0 && $gate ne "" && [$net getName] eq [[driven_net $gate GCLK] getName]}]
}

# the edge clocks: each mux stands at its pin, so that the pin drives one cell input over a short wire, and drives one
# buffer beside it, which carries the clock to a local tree at the middle of its sinks
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set core [$block getCoreArea]
foreach clock {clk_smp clk_rd} {
  set port [$block findBTerm $clock]
  foreach iterm [sink_pins [$port getNet]] {
    if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} { set clock_mux [$iterm getInst] }
  }
  set mux_net [driven_net $clock_mux X]
  set loads [sink_pins $mux_net]
  set point [clear_of_macros [span_middle $loads]]
  set pin_y [microns [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]]
  set mux_width [microns [[$clock_mux getMaster] getWidth]]
  set head_width [microns [$buffer getWidth]]
  if {[microns [[$port getBBox] xMin]] > [microns [$core xMax]]} {
    set x [expr {[microns [$core xMax]] - $mux_width - 1.0}]
    set head_x [expr {$x - $head_width - 1.0}]
  } else {
    set x [expr {[microns [$core xMin]] + 1.0}]
    set head_x [expr {$x + $mux_width + 1.0}]
  }
  place_cell $clock_mux [list $x $pin_y]
  set head [odb::dbInst_create $block $buffer clock_edge_$clock]
  place_cell $head [list $head_x $pin_y]
  foreach iterm $loads { $iterm disconnect }
  [$head findITerm A] connect $mux_net
  set net [odb::dbNet_create $block clock_edge_${clock}_net]
  $net setSigType CLOCK
  [$head findITerm X] connect $net
  connect_loads $loads $net
  dict set ::inversions [$mux_net getName] 0
  dict set ::inversions [$net getName] 0
  build_local $clock $net $point 0
  dict set ::local_roots $clock [list $net $point ""]
}

# a leaf whose estimated load still exceeds its limit is split in two along its longer side, because the tree's
# estimate leaves out part of the wire and the typical corner holds clock pins to 150 ps
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set splits 0
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} continue
  set output [driven_net $inst Y]
  if {[get_property [get_nets [$output getName]] capacitance] <= $::split_load} continue
  set sinks [lmap iterm [sink_pins $output] { concat [item_location $iterm] 0 $iterm }]
  if {[llength $sinks] < 2} continue
  set xs [lmap item $sinks { lindex $item 0 }]
  set ys [lmap item $sinks { lindex $item 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
  lassign $halves first second
  place_cell $inst [clear_of_macros [group_middle $first]]
  set twin [add_inverter [$inst getName]_split [clear_of_macros [group_middle $second]] [[$inst findITerm A] getNet]]
  foreach item $second {
    [lindex $item 3] disconnect
    [lindex $item 3] connect $twin
  }
  incr splits
}
puts "clock local: $splits leaves split"

foreach inst [$block getInsts] {
  if {[regexp {^clock_(branch|leaf|head|stem|edge)_} [$inst getName]]} { set_dont_touch [$inst getName] }
}

# the trunk's wide rule from every gate and edge mux down to the branches
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^clock_(head|stem)_} [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[driven_net $inst Y] getName]
  } elseif {[string match clock_edge_* [$inst getName]] || [string match *sdlclkp* $master] || [string match *__mux2_* $master]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} { assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName] }
    }
  }
}
detailed_placement
