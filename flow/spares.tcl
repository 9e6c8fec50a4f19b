set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} { expr {$value / double($::dbu)} }
proc units {value} { expr {round($value * $::dbu)} }
proc lookup {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}
}

# one island: the cell of each spare and how many of it; the flops are drawn at drive 1 because they must stay free
# of dont_touch for the tree builder, and the setup repair sizes every free cell for area, which took flops of drive
# 2 with nothing on their outputs down to drive 1
set island_mix {
  nand2_2 2 nand2_4 1 nor2_2 2 nor2_4 1 and2_2 1 or2_2 1
  inv_2 2 inv_4 1 mux2_2 1 buf_2 1 buf_4 1 sdfrtp_1 2
}

# flops count as covered within these Manhattan distances of an island, closer in the units that hold most logic
set reach 200.0
set dense_reach 140.0
set dense_units {u_corr u_front u_bank* u_rec_fifo u_stream u_readout}

# an island goes only where its bin has rows for four islands and keeps this share of them free once it is in
set ::bin 40.0
set max_fill 0.75

set masters {}
set island_area 0.0
foreach {kind count} $island_mix {
  set master [$db findMaster sky130_fd_sc_hd__$kind]
  if {$master eq "NULL"} { error "spares: no cell sky130_fd_sc_hd__$kind" }
  dict set masters $kind $master
  set island_area [expr {$island_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set tie [$db findMaster sky130_fd_sc_hd__conb_1]
set island_area [expr {$island_area + 2 * [microns [$tie getWidth]] * [microns [$tie getHeight]]}]

# bins over the core: row area, and the cell area placed in each
set core [$block getCoreArea]
set ::core_left [microns [$core xMin]]
set ::core_bottom [microns [$core yMin]]

proc bin_of {x y} {
  list [expr {int(($x - $::core_left) / $::bin)}] [expr {int(($y - $::core_bottom) / $::bin)}]
}

# blockages over rows take their area out, so that no island lies in the channel kept for the macros' side pins
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set row_area [dict create]
set cell_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  set pieces [list [list [microns [$box xMin]] [microns [$box xMax]]]]
  foreach cut $blocked {
    lassign $cut cut_left cut_bottom cut_right cut_top
    if {$cut_top <= $bottom || $cut_bottom >= $top} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$cut_left > $left} { lappend kept [list $left [expr {min($right, $cut_left)}]] }
      if {$cut_right < $right} { lappend kept [list [expr {max($left, $cut_right)}] $right] }
    }
    set pieces {}
    foreach piece $kept {
      if {[lindex $piece 1] > [lindex $piece 0]} { lappend pieces $piece }
    }
  }
  foreach piece $pieces {
    lassign $piece left right
    lassign [bin_of $left $bottom] first line
    lassign [bin_of [expr {$right - 0.001}] $bottom] last
    for {set column $first} {$column <= $last} {incr column} {
      set from [expr {max($left, $::core_left + $column * $::bin)}]
      set to [expr {min($right, $::core_left + ($column + 1) * $::bin)}]
      dict set row_area "$column $line" [expr {[lookup $row_area "$column $line"] + ($to - $from) * ($top - $bottom)}]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [centre $inst] x y
  set key [bin_of $x $y]
  dict set cell_area $key [expr {[lookup $cell_area $key] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
  set unit [lindex [split [$inst getName] .] 0]
  set limit $reach
  foreach pattern $dense_units {
    if {[string match $pattern $unit]} { set limit $dense_reach }
  }
  lappend flops [list $x $y $limit $unit]
}
if {![llength $flops]} { error "spares: no flop found" }

# candidates: the middle of each bin with room for an island
set candidates {}
dict for {key area} $row_area {
  if {$area < 4 * $island_area} continue
  set used [lookup $cell_area $key]
  if {($used + $island_area) / $area > $max_fill} continue
  lassign $key column line
  lappend candidates [list [expr {$::core_left + ($column + 0.5) * $::bin}] [expr {$::core_bottom + ($line + 0.5) * $::bin}] \
    [expr {($used + $island_area) / $area}]]
}
set candidates [lsort -real -index 1 [lsort -real -index 0 $candidates]]

# greedy cover: the candidate that reaches most uncovered flops becomes an island, until every flop is reached
set by_bin [dict create]
set index 0
foreach candidate $candidates {
  dict lappend by_bin [bin_of [lindex $candidate 0] [lindex $candidate 1]] $index
  incr index
}
set span [expr {int(ceil($reach / $::bin)) + 1}]
set gain [lrepeat [llength $candidates] 0]
set reached_by {}
set flop_index 0
foreach flop $flops {
  lassign $flop x y limit
  lassign [bin_of $x $y] column line
  set near {}
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    for {set j [expr {$line - $span}]} {$j <= $line + $span} {incr j} {
      if {![dict exists $by_bin "$i $j"]} continue
      foreach candidate [dict get $by_bin "$i $j"] {
        lassign [lindex $candidates $candidate] cx cy
        if {abs($cx - $x) + abs($cy - $y) > $limit} continue
        lappend near $candidate
        lset gain $candidate [expr {[lindex $gain $candidate] + 1}]
        dict lappend reaches $candidate $flop_index
      }
    }
  }
  lappend reached_by $near
  incr flop_index
}

set covered [lrepeat [llength $flops] 0]
set islands {}
while 1 {
  set best -1
  set best_gain 0
  set index 0
  foreach value $gain {
    if {$value > $best_gain} {
      set best $index
      set best_gain $value
    }
    incr index
  }
  if {$best < 0} break
  lappend islands [lindex $candidates $best]
  foreach flop [dict get $reaches $best] {
    if {[lindex $covered $flop]} continue
    lset covered $flop 1
    foreach candidate [lindex $reached_by $flop] {
      lset gain $candidate [expr {[lindex $gain $candidate] - 1}]
    }
  }
}
set uncovered 0
set beyond [dict create]
foreach value $covered flop $flops {
  if {$value} continue
  incr uncovered
  dict incr beyond [lindex $flop 3]
}

# islands numbered from the south-west, each laid out in three rows from the row that holds its middle
set islands [lsort -real -index 0 [lsort -real -index 1 $islands]]
set ::rows [$block getRows]
proc row_at {x y} {
  set best ""
  set best_distance 1e9
  foreach row $::rows {
    set box [$row getBBox]
    if {[units $x] < [$box xMin] || [units $x] > [$box xMax]} continue
    set distance [expr {abs([microns [$box yMin]] - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

set created 0
set number 0
set report {}
foreach island $islands {
  lassign $island x y fill
  set name [format i%02d $number]
  incr number
  set row [row_at $x $y]
  if {$row eq ""} { error "spares: no row near island $name at $x $y" }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set start [expr {[$row_box xMin] + (([units [expr {$x - 11.0}]] - [$row_box xMin]) / $site) * $site}]
  set start [expr {max($start, [$row_box xMin])}]
  set cursor $start
  set line 0
  set bottom [$row_box yMin]

  set low_gates [odb::dbNet_create $block spare_${name}_low_0]
  set low_flops [odb::dbNet_create $block spare_${name}_low_1]
  set cells {}
  foreach {kind count} $island_mix {
    for {set n 0} {$n < $count} {incr n} { lappend cells [list $kind [dict get $masters $kind] spare_${name}_${kind}_$n] }
  }
  lappend cells [list tie $tie spare_${name}_tie_0] [list tie $tie spare_${name}_tie_1]
  foreach cell $cells {
    lassign $cell kind master cell_name
    set inst [odb::dbInst_create $block $master $cell_name]
    if {$cursor + [$master getWidth] > $start + [units 22.0]} {
      set cursor $start
      incr line
    }
    set orient [expr {(([$row getOrient] eq "R0") + $line) % 2 ? "R0" : "MX"}]
    $inst setOrient $orient
    $inst setLocation $cursor [expr {$bottom + $line * $row_height}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth] + ($kind eq "tie" ? 2 * $site : 0)}]
    incr created

    # every input low: the flops are held in reset with their clock, data and scan pins low
    if {$kind eq "tie"} {
      set net [expr {$cell_name eq "spare_${name}_tie_0" ? $low_gates : $low_flops}]
      [$inst findITerm LO] connect $net
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [expr {[string match sdf* $kind] ? $low_flops : $low_gates}]
    }
    if {![string match sdf* $kind]} { $inst setDoNotTouch 1 }
  }
  $low_gates setDoNotTouch 1
  $low_flops setDoNotTouch 1

  set reached 0
  set units_near [dict create]
  foreach flop $flops {
    lassign $flop fx fy limit unit
    if {abs($fx - $x) + abs($fy - $y) <= $limit} {
      incr reached
      dict incr units_near $unit
    }
  }
  set main [lindex [lsort -integer -decreasing -stride 2 -index 1 $units_near] 0]
  lappend report [format "  %s %8.1f %8.1f  fill %4.2f  flops %4d  %s" $name $x $y $fill $reached $main]
}
global_connect

puts "spares: [llength $islands] islands of [expr {$created / [llength $islands]}] cells, $created cells,\
  [format %.1f [expr {[llength $islands] * $island_area}]] um2, [llength $flops] flops, $uncovered beyond reach"
puts "  island        x        y  bin fill      flops  main unit"
foreach line $report { puts $line }
# a flop with no room for an island within its reach is listed by unit, and the flow goes on
dict for {unit count} $beyond { puts "  $count flops of $unit beyond the reach of every island" }
