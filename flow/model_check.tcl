foreach variable {MODEL_CORNER MODEL_LIB CELL_LIB SRAM_FLOW_LIB NETLIST SPEF CHECK_DIR CHECK_OUT ETR_ROOT} {
  if {![info exists ::env($variable)]} {
    puts "model check: $variable is not set"
    exit 2
  }
}

# port, clock: setup and hold at an input, clock to output at an output
set arcs {
  {reg_addr[0] clk_core}
  {reg_wdata[0] clk_core}
  {smp_ch0[0] clk_smp}
  {rec_ready clk_rd}
  {reg_rdata[0] clk_core}
  {reg_ack clk_core}
  {scan_out[4] clk_smp}
  {rec_data[0] clk_rd}
  {rec_valid clk_rd}
}

# each measured port gets a zero budget at the block's pin and the clocks no uncertainty,
# so that a slack gives the arc's own value
proc zero_budgets {arcs} {
  set_clock_uncertainty 0 [all_clocks]
  foreach arc $arcs {
    lassign $arc port clock
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

proc worst_slack {arc min_max} {
  lassign $arc port clock
  if {[get_property [get_ports $port] direction] eq "input"} {
    set path [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $min_max]
  } else {
    set path [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $min_max]
  }
  if {$path eq "" || [get_property $path slack] eq "INF"} {
    puts "model check: no timed path for $port on $clock ($min_max)"
    exit 1
  }
  return [get_property $path slack]
}

# setup and late clock to output from the setup slack, hold and early clock to output from the hold slack
proc arc_values {arcs} {
  set values {}
  foreach arc $arcs {
    lassign $arc port clock
    set period [get_property [get_clocks $clock] period]
    set late [expr {$period - [worst_slack $arc max]}]
    set early [worst_slack $arc min]
    if {[get_property [get_ports $port] direction] eq "input"} {
      lappend values "setup $port, $clock" $late "hold $port, $clock" [expr {-$early}]
    } else {
      lappend values "$clock to $port, late" $late "$clock to $port, early" $early
    }
  }
  return $values
}

# functional constraints by group: budgets are replaced, drivers and derates added one group at a time
set source [open $::env(ETR_ROOT)/constraints/etr_func.sdc]
set lines [split [read $source] \n]
close $source
set groups [dict create base {} derates {} drivers {}]
foreach line $lines {
  if {[regexp {^\s*set_(input|output)_delay\M} $line]} continue
  if {[regexp {^\s*set_timing_derate\M} $line]} {
    dict lappend groups derates $line
  } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
    dict lappend groups drivers $line
  } else {
    dict lappend groups base $line
  }
}
foreach group {base derates drivers} {
  if {![llength [dict get $groups $group]]} {
    puts "model check: etr_func.sdc has no lines for the $group group"
    exit 2
  }
  set channel [open $::env(CHECK_DIR)/flat_$group.sdc w]
  puts $channel [join [dict get $groups $group] \n]
  close $channel
}

# the model alone, in a netlist of one instance with the block's own port names; it is timed first,
# because once the routed netlist is read its module etr would take the place of the model's cell
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_liberty $::env(MODEL_LIB)
set model_cell [lindex [get_lib_cells */etr] end]
set library [get_name [get_property $model_cell library]]
set buses [dict create]
set directions [dict create]
foreach pin [get_lib_pins $library/etr/*] {
  set name [get_name $pin]
  set base [regsub {\[\d+\]$} $name {}]
  dict set directions $base [get_property $pin direction]
  if {[regexp {\[(\d+)\]$} $name -> index] && (![dict exists $buses $base] || $index > [dict get $buses $base])} {
    dict set buses $base $index
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $directions]] {
  set range [expr {[dict exists $buses $base] ? "\[[dict get $buses $base]:0\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections ".$base\($base\)"
}
set wrapper $::env(CHECK_DIR)/etr_model_top.v
set channel [open $wrapper w]
puts $channel "module etr_model_top ([join [lsort [dict keys $directions]] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  etr u_etr ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design etr_model_top

# the clocks, loads, derates and drivers of the functional constraints, which apply to the model's cell as at the top
foreach line $lines {
  if {[regexp {^\s*(set (grade|core_period|corner|::sram_\w+)|create_clock|set_load)\M} $line]} { eval $line }
}
set_propagated_clock [all_clocks]
zero_budgets $arcs
set model_written [arc_values $arcs]
foreach line [dict get $groups derates] { eval $line }
set model [arc_values $arcs]
foreach line [dict get $groups drivers] { eval $line }
set model_driven [arc_values $arcs]

# flat timing: routed netlist, its parasitics of this corner and the cell views of this corner
read_verilog $::env(NETLIST)
link_design etr
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_DIR)/flat_base.sdc
set_propagated_clock [all_clocks]
zero_budgets $arcs
set flat_bare [arc_values $arcs]
read_sdc $::env(CHECK_DIR)/flat_derates.sdc
set flat_derated [arc_values $arcs]
read_sdc $::env(CHECK_DIR)/flat_drivers.sdc
set flat [arc_values $arcs]

set report [list "$::env(MODEL_CORNER): [file tail $::env(MODEL_LIB)] against flat timing of [file tail $::env(NETLIST)]\
  with [file tail $::env(SPEF)] and [file tail $::env(CELL_LIB)]" \
  "values in ns at the block's pins; each difference is the model's value less the flat one" "" \
  [format "%-31s %7s %7s %7s %9s %7s %9s %7s" arc model flat diff no_driver diff driven diff]]
set largest 0.0
set largest_own 0.0
set largest_driven 0.0
foreach {arc value} $model {- flat_value} $flat {- own_value} $flat_derated {- driven_value} $model_driven {
  set difference [expr {$value - $flat_value}]
  set own_difference [expr {$value - $own_value}]
  set driven_difference [expr {$driven_value - $flat_value}]
  foreach {name figure} [list largest $difference largest_own $own_difference largest_driven $driven_difference] {
    if {abs($figure) > abs([set $name])} { set $name $figure }
  }
  lappend report [format "%-31s %7.3f %7.3f %+7.3f %9.3f %+7.3f %9.3f %+7.3f" $arc $value $flat_value $difference \
    $own_value $own_difference $driven_value $driven_difference]
}
lappend report "" [format "largest difference: %+.3f ns against the functional constraints, %+.3f ns without their drivers,\
  %+.3f ns with the drivers on both sides" $largest $largest_own $largest_driven]

lappend report "" "derates: the model as written and the flat timing, both without derates and drivers" "" \
  [format "%-31s %7s %9s %7s" arc written underated diff]
foreach {arc value} $model_written {- bare_value} $flat_bare {
  lappend report [format "%-31s %7.3f %9.3f %+7.3f" $arc $value $bare_value [expr {$value - $bare_value}]]
}

puts [join $report \n]
set channel [open $::env(CHECK_OUT) w]
puts $channel [join $report \n]
close $channel
