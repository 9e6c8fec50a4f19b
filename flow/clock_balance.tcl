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

# every group is brought up to the latest clk_core group by buffers at its root, so that registers of all clocks meet
# near one mean in shift mode as well
set step 0
for {set round 0} {$round < 60} {incr round} {
  estimate_parasitics -placement
  set means {}
  set latest 0.0
  dict for {name inst} $roots {
    set mean [mean_arrival [tree_sinks [root_net $inst]]]
    dict set means $name $mean
    if {$name ni {clk_smp clk_rd}} { set latest [expr {max($latest, $mean)}] }
  }
  lassign [lsort -real -stride 2 -index 1 $means] name earliest
  if {$latest - $earliest < 0.2} break

  set inst [dict get $roots $name]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[root_net $inst] getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_delay_$step -net_name clock_delay_$step]
  dict set roots $name [$block findInst [get_full_name $buffer]]
  incr step
}
dict for {name mean} $means { puts [format "clock balance: %-24s mean %.3f ns" $name $mean] }
puts "clock balance: $step delay buffers"
detailed_placement
