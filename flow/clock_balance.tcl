set block [ord::get_db_block]

proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_sinks [$output getNet]]
      }
    }
  }
  return $found
}

proc root_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# tree roots: each regional gate, the ungated taps, and the muxes of clk_smp and clk_rd
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    dict set roots $name $inst
  } elseif {[string match clock_trunk_ungated_* $name] && [root_net $inst] ne "NULL"} {
    set tap 1
    foreach iterm [[root_net $inst] getITerms] {
      if {![$iterm isOutputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} { set tap 0 }
    }
    if {$tap} { dict set roots $name $inst }
  }
}
foreach clock {clk_smp clk_rd} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} { dict set roots $clock [$iterm getInst] }
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
  expr {$total / [llength $pins]}
}

proc gate_outputs {gates} {
  estimate_parasitics -placement
  set arrivals {}
  foreach name $gates {
    lappend arrivals [list [get_property [get_pins $name/GCLK] arrival_max_rise] $name]
  }
  lsort -real -index 0 $arrivals
}

proc spread {arrivals} { expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]} }

proc next_size {inst sizes} {
  set size [lsearch $sizes [[$inst getMaster] getName]]
  if {$size < 0 || $size == [llength $sizes] - 1} { return "" }
  lindex $sizes $size+1
}

# gate outputs: the earliest gate is made smaller, then the trunk buffer ahead of it, each step kept only where it
# narrows the spread; a gate far ahead gets one more buffer at its clock input
proc balance_gates {gates} {
  set block [ord::get_db_block]
  set gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
  set buffer_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
  set dbu [$block getDbUnitsPerMicron]
  set settled {}
  set arrivals [gate_outputs $gates]
  for {set round 0} {$round < 40 && [spread $arrivals] >= 0.12} {incr round} {
    set name ""
    foreach entry $arrivals {
      if {[lindex $entry 1] ni $settled} { set name [lindex $entry 1]; break }
    }
    if {$name eq ""} break
    set gate [$block findInst $name]
    set driver [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]

    set changed 0
    foreach {inst sizes} [list $gate $gate_sizes $driver $buffer_sizes] {
      set smaller [next_size $inst $sizes]
      if {$smaller eq ""} continue
      set master [$inst getMaster]
      unset_dont_touch [$inst getName]
      $inst swapMaster [[ord::get_db] findMaster $smaller]
      set trial [gate_outputs $gates]
      if {[spread $trial] < [spread $arrivals]} {
        set arrivals $trial
        set changed 1
        break
      }
      $inst swapMaster $master
    }
    if {[string match clock_trunk_* [$driver getName]]} { set_dont_touch [$driver getName] }
    if {$changed} continue

    set lag [expr {[lindex $arrivals end 0] - [lindex [lsearch -inline -index 1 $arrivals $name] 0]}]
    if {$lag > 0.3} {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list $name/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_gate_delay -net_name clock_gate_delay_net
      set arrivals [gate_outputs $gates]
    } else {
      lappend settled $name
    }
  }
  return $arrivals
}

set gates [dict keys [dict filter $roots key *u_gate*]]
balance_gates $gates


# every group is brought up to the latest clk_core group by buffers at its root, so that registers of all clocks meet
# near one mean in shift mode as well
set step 0
for {set round 0} {$round < 80} {incr round} {
  estimate_parasitics -placement
  set means {}
  set latest 0.0
  dict for {name inst} $roots {
    set mean [mean_arrival [tree_sinks [root_net $inst]]]
    dict set means $name $mean
    if {$name ni {clk_smp clk_rd}} { set latest [expr {max($latest, $mean)}] }
  }
  lassign [lsort -real -stride 2 -index 1 $means] name earliest
  if {$latest - $earliest < 0.25} break

  set inst [dict get $roots $name]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[root_net $inst] getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_delay_$step -net_name clock_delay_net_$step]
  dict set roots $name [$block findInst [get_full_name $buffer]]
  incr step
}
# the buffers behind the gates change their loads, so the gate outputs are evened out once more
foreach entry [balance_gates $gates] {
  puts [format "clock balance: %-24s gate output %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}
dict for {name mean} $means { puts [format "clock balance: %-24s mean %.3f ns" $name $mean] }
puts "clock balance: $step delay buffers"
detailed_placement
