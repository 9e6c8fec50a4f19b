set db [ord::get_db]
set block [ord::get_db_block]

# a first placement gives the chain order; the pins are fixed, so the flow made none
global_placement -density $::env(PLACE_DENSITY)

# the clock port of a flop, back from its clock pin through buffers, inverters, gates and the functional mux input
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      *sdlclkp* - *dlclkp* { set input CLK }
      *mux2_* { set input A0 }
      *buf* - *inv* { set input A }
      default { return "" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# synchronizer first stages, which may not end a chain
proc first_stage {inst} {
  regexp {\.meta(\\?\[\d+\\?\])?\$} [$inst getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# rows of 40 um walked in alternate directions, upwards or downwards
proc serpentine {entries upwards} {
  set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upwards ? $row : -$row}] $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  $q getNet
}

# flops by domain
set chains_of {clk_core {0 1 2 3} clk_smp {4} clk_rd {5}}
set flops [dict create clk_core {} clk_smp {} clk_rd {}]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(df|edf)} [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend flops $port [list $inst {*}[center $inst]]
}

set leftovers {}

# each chain takes a strip of its domain, up its west half and down its east half to the south edge
dict for {domain members} $flops {
  set chains [dict get $chains_of $domain]
  set members [lsort -integer -index 1 $members]
  set count [llength $chains]
  set total [llength $members]
  foreach chain $chains part [lsearch -all $chains *] {
    set strip [lrange $members [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 $half-1] 1] [serpentine [lrange $strip $half end] 0]]

    # the last flop that is no first stage ends the chain; the flops after it, synchronizer stages side by side, keep
    # their order ahead of it (swapping the last two alone never ends where both are first stages)
    set last [llength $order]
    while {$last > 0 && [first_stage [lindex $order $last-1]]} { incr last -1 }
    if {$last == 0} {
      error "scan chain $chain holds synchronizer first stages only"
    }
    if {$last < [llength $order]} {
      set order [concat [lreplace $order $last-1 $last-1] [list [lindex $order $last-1]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      attach [$inst findITerm SCD] $net
      set net [output_net $inst]
    }

    # the port buffer that held scan_out low now takes the last flop
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$scan_out getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match *__buf_* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set tie_net [[$buffer findITerm A] getNet]
      if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
          if {[$iterm isOutputSignal]} { lappend leftovers [[$iterm getInst] getName] }
        }
      }
    } else {
      if {$driver ne ""} {
        lappend leftovers [[$driver getInst] getName]
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
      [$buffer findITerm X] connect $scan_out
    }
    attach [$buffer findITerm A] $net
    puts [format "scan chain %d: %-8s %5d flops, from %s to %s" $chain $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# tie cells left without loads
foreach name [lsort -unique $leftovers] {
  set inst [$block findInst $name]
  set used 0
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      set used 1
    } else {
      $output disconnect
      odb::dbNet_destroy $net
    }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}
