read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# every query in the constraints must find something
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query _$query
  proc $query {args} [string map [list QUERY $query] {
    set found [_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
foreach mode {func shift} {
  set unmatched {}
  read_sdc -mode $mode $::env(ETR_ROOT)/constraints/etr_$mode.sdc
  foreach query $unmatched { lappend failures "$mode: nothing matches $query" }
  define_scene $mode -mode $mode -liberty [list $::env(SLOW_LIB) $::env(SRAM_FLOW_LIB)]
}

# every endpoint timed in both modes
estimate_parasitics -placement
foreach mode {func shift} {
  set_mode $mode
  check_setup
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  if {[string trim $report] ne ""} {
    puts $report
    lappend failures "$mode: unconstrained endpoints"
  }
}

# setup at the slow corner, by capture clock
set_mode func
foreach clock {clk_core clk_smp clk_rd} {
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts [format "setup %-8s wns %7.3f ns  tns %9.3f ns" $clock $worst $total]
}

# macros fixed, inside the core, on the manufacturing grid, in the R0 family, apart
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "macro $name is turned [$inst getOrient]" }
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach {other left bottom right top} $boxes {
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# every supply pin on a supply net, and both nets one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VPWR VGND} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} {
    lappend failures "$net: $message"
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "placement check: [llength $failures] failures"
  exit 1
}
puts "placement check: pass"
