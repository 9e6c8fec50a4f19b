# The timing-driven placement buffers the nets at its first passes, while the cells still lie in a heap, and keeps those
# repeaters (rebuffer*) when they spread. They are taken out here by name, and repair_design then buffers the placed wires.
# remove_buffers with an empty or unmatched list strips every buffer of the design, so an empty list stops the stage.

set block [ord::get_db_block]

proc place_repair_output {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc place_repair_input {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
  return ""
}

# repeaters by name, never a spare cell
set buffers {}
set inverters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match rebuffer* $name] || [string match spare_* $name] || [$inst isDoNotTouch]} continue
  set cell [get_lib_cells -of_objects [get_cells $name]]
  if {[get_property $cell is_buffer]} {
    lappend buffers $name
  } elseif {[get_property $cell is_inverter]} {
    lappend inverters $name
  }
}
if {![llength $buffers]} {
  error "place_repair: no buffer named rebuffer* in the placement, none removed"
}
puts "place_repair: [llength $buffers] buffers and [llength $inverters] inverters of the placement"

# buffers
remove_buffers [get_cells $buffers]
set left 0
foreach name $buffers { if {[$block findInst $name] ne "NULL"} { incr left } }
puts "place_repair: [expr {[llength $buffers] - $left}] buffers removed, $left left"

# inverter trees: each load goes back to the tree's root net, or to one inverter of the tree where it took an odd count
set ::place_repair_inverters [dict create]
foreach name $inverters { dict set ::place_repair_inverters $name 1 }

proc place_repair_loads {net parity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::place_repair_inverters [$inst getName]]} {
      lappend loads {*}[place_repair_loads [[place_repair_output $inst] getNet] [expr {!$parity}]]
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] { lappend loads [list $bterm $parity] }
  return $loads
}

set roots [dict create]
foreach name $inverters {
  set net [[place_repair_input [$block findInst $name]] getNet]
  set root 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $::place_repair_inverters [[$iterm getInst] getName]]} { set root 0 }
  }
  if {$root} { dict lappend roots [$net getName] $name }
}

set kept {}
set moved 0
dict for {root_name heads} $roots {
  set root [$block findNet $root_name]
  set loads [place_repair_loads $root 0]
  set inverted ""
  foreach load $loads {
    lassign $load term parity
    if {!$parity} {
      set target $root
    } else {
      if {$inverted eq ""} {
        set head [lindex $heads 0]
        lappend kept $head
        set inverted [[place_repair_output [$block findInst $head]] getNet]
      }
      set target $inverted
    }
    if {[$term getNet] eq $target} continue
    $term disconnect
    $term connect $target
    incr moved
  }
}
foreach name $kept { dict unset ::place_repair_inverters $name }

# inverters that drive nothing now, from the leaves up
set removed 0
set pending [dict keys $::place_repair_inverters]
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    set inst [$block findInst $name]
    set net [[place_repair_output $inst] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads} {
      lappend next $name
      continue
    }
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  if {[llength $next] == [llength $pending]} {
    error "place_repair: [llength $next] inverters still drive loads, first [lindex $next 0]"
  }
  set pending $next
}
puts "place_repair: $removed inverters removed, [llength $kept] kept for the polarity of their loads, $moved loads moved"

# repair_design on the placed wires takes buffers of drive 4 and up, because chains of the weaker sizes along long wires
# set the cell count: on the compact outline 6,793 buffers with every size, 5,491 without drives 1 and 2
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
