read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc weakest {master} {
  set name [regsub {_[0-9]+$} [$master getName] _1]
  set weak [$::db findMaster $name]
  if {$weak eq "NULL" || [$weak getWidth] > [$master getWidth]} { return "" }
  return $weak
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set weakened {}
proc weaken {inst master} {
  if {[dict exists $::weakened [$inst getName]]} return
  dict set ::weakened [$inst getName] [list $inst $master]
}

# drivers of the first address bit of each sram, so that the long nets into the macros break the slew limit
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {addr0[0] addr1[0]} {
    set driver [driver_of [[$inst findITerm $pin] getNet]]
    if {$driver eq "" || [[$driver getMaster] isSequential]} continue
    set weak [weakest [$driver getMaster]]
    if {$weak ne "" && $weak ne [$driver getMaster]} { weaken $driver $weak }
  }
}

# the six strong datapath inverters with the most loads, for setup and capacitance misses
set loaded {}
foreach inst [$block getInsts] {
  if {![regexp {__inv_(8|12|16)$} [[$inst getMaster] getName]]} continue
  if {[string match clk* [$inst getName]] || [string match clock_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  lappend loaded [list [llength [$net getITerms]] [$inst getName] $inst]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 [lsort -index 1 $loaded]] 0 5] {
  set inst [lindex $entry 2]
  set weak [weakest [$inst getMaster]]
  if {$weak ne ""} { weaken $inst $weak }
}

# the delay cells of the eight functional hold paths at ff that keep the least slack without them, to be bypassed
read_liberty $::env(FAST_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
set ::clock_tree_built 1
read_sdc $::env(ETR_ROOT)/constraints/etr_func.sdc
set_propagated_clock [all_clocks]
source $::env(ETR_ROOT)/flow/via_resistance.tcl
define_process_corner -ext_model_index 0 ff
extract_parasitics -ext_model_file $::env(FAST_RC_RULES) -for_timing
set delayed {}
foreach path [find_timing_paths -path_delay min -slack_max 1.0 -group_path_count 100000 -endpoint_path_count 1] {
  set cells {}
  set left [get_property $path slack]
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [$block findInst [file dirname $pin]]
    if {$inst ne "NULL" && [string match *dly* [[$inst getMaster] getName]] && [file tail $pin] eq "X"} {
      set left [expr {$left - ($arrival - $previous)}]
      lappend cells $inst
    }
    set previous $arrival
  }
  if {[llength $cells]} { lappend delayed [list $left $cells] }
}
set bypassed {}
foreach entry [lrange [lsort -real -index 0 $delayed] 0 7] {
  foreach inst [lindex $entry 1] {
    if {$inst ni $bypassed} { lappend bypassed $inst }
  }
}

# swap the masters, bypass the delay cells, and route the nets that they touch again
global_route -start_incremental
set nets {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::nets [$net getName] $net }
}
dict for {name entry} $weakened {
  lassign $entry inst master
  puts "case: $name [[$inst getMaster] getName] -> [$master getName]"
  $inst swapMaster $master
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
foreach inst $bypassed {
  puts "case: [$inst getName] [[$inst getMaster] getName] bypassed"
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  touch $input
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route
puts "case: [dict size $weakened] cells weakened, [llength $bypassed] bypassed, [dict size $nets] nets routed again"
write_db $::env(CASE_DB_OUT)
