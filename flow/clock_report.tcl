foreach variable {CLOCK_REPORT_DB CLOCK_REPORT_OUT SLOW_LIB SRAM_FLOW_LIB PLATFORM_DIR ETR_ROOT} {
  if {![info exists ::env($variable)]} {
    puts "clock report: $variable is not set"
    exit 2
  }
}

# limits, from the requirements
set limits [dict create insertion_ns 3.6 skew_core_ns 0.6 skew_edge_ns 0.5 gate_spread_ns 0.25 gated_share_pct 90.0 \
  read_hold_ns 0.10]
foreach name [dict keys $limits] {
  set variable CLOCK_LIMIT_[string toupper $name]
  if {[info exists ::env($variable)]} {
    if {![string is double -strict $::env($variable)] || $::env($variable) <= 0} {
      puts "clock report: $variable is $::env($variable), not a positive number"
      exit 2
    }
    dict set limits $name $::env($variable)
  }
}

# the routed wire that one branch inverter drives at most, from the clocking document
set branch_wire_limit 1400.0
if {[info exists ::env(CLOCK_PLAN_BRANCH_WIRE_UM)]} {
  if {![string is double -strict $::env(CLOCK_PLAN_BRANCH_WIRE_UM)] || $::env(CLOCK_PLAN_BRANCH_WIRE_UM) <= 0} {
    puts "clock report: CLOCK_PLAN_BRANCH_WIRE_UM is $::env(CLOCK_PLAN_BRANCH_WIRE_UM), not a positive number"
    exit 2
  }
  set branch_wire_limit $::env(CLOCK_PLAN_BRANCH_WIRE_UM)
}

# plan figures, one row a point, each with its tolerance
set plan_file $::env(ETR_ROOT)/doc/clock_plan.csv
if {[info exists ::env(CLOCK_REPORT_PLAN)] && $::env(CLOCK_REPORT_PLAN) ne ""} { set plan_file $::env(CLOCK_REPORT_PLAN) }
if {[catch {open $plan_file r} channel]} {
  puts "clock report: plan $plan_file cannot be read"
  exit 2
}
set rows [split [string map {\r ""} [string trim [read $channel]]] \n]
close $channel
if {[lindex $rows 0] ne "point,clock,plan_ns,tolerance_ns,element"} {
  puts "clock report: plan $plan_file does not begin with the header point,clock,plan_ns,tolerance_ns,element"
  exit 2
}
set plan {}
set line 1
foreach row [lrange $rows 1 end] {
  incr line
  lassign [split $row ,] point clock figure tolerance
  if {[llength [split $row ,]] < 5 || $point ni {{mux output} {gate clock inputs} {gate outputs} {region mean} {read region mean} {region largest} insertion}
      || $clock eq "" || ![string is double -strict $figure] || $figure <= 0
      || ![string is double -strict $tolerance] || $tolerance < 0 || [dict exists $plan [list $point $clock]]} {
    puts "clock report: plan line $line not understood: $row"
    exit 2
  }
  dict set plan [list $point $clock] [list $figure $tolerance]
}
foreach key {{{mux output} clk_core} {{gate clock inputs} clk_core} {{gate outputs} clk_core} {{region mean} clk_core}
    {{region largest} clk_core} {insertion clk_smp} {insertion clk_rd}} {
  if {![dict exists $plan $key]} {
    puts "clock report: plan $plan_file has no row for [join $key {, }]"
    exit 2
  }
}

# where each macro's read clock pin and the flops that capture its read data sit, by clock region
set read_plan_file $::env(ETR_ROOT)/doc/read_clocks.csv
if {[info exists ::env(CLOCK_REPORT_READ_PLAN)] && $::env(CLOCK_REPORT_READ_PLAN) ne ""} { set read_plan_file $::env(CLOCK_REPORT_READ_PLAN) }
if {[catch {open $read_plan_file r} channel]} {
  puts "clock report: read clock plan $read_plan_file cannot be read"
  exit 2
}
set rows [split [string map {\r ""} [string trim [read $channel]]] \n]
close $channel
if {[lindex $rows 0] ne "macro,read_clock_region,capture_region,capture_flops"} {
  puts "clock report: read clock plan $read_plan_file does not begin with the header macro,read_clock_region,capture_region,capture_flops"
  exit 2
}
set read_plan {}
set line 1
foreach row [lrange $rows 1 end] {
  incr line
  lassign [split $row ,] macro clock_region capture_region capture_flops
  if {[llength [split $row ,]] != 4 || $macro eq "" || $clock_region eq "" || $capture_region eq ""
      || ![string is integer -strict $capture_flops] || $capture_flops <= 0 || [dict exists $read_plan $macro]} {
    puts "clock report: read clock plan line $line not understood: $row"
    exit 2
  }
  dict set read_plan $macro [list $clock_region $capture_region $capture_flops]
}
if {![dict size $read_plan]} {
  puts "clock report: read clock plan $read_plan_file names no macro"
  exit 2
}

# one session at ss, with the flow's derates, as sign-off times it
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
set constraints $::env(ETR_ROOT)/constraints/etr_func.sdc
if {[info exists ::env(CLOCK_REPORT_SDC)] && $::env(CLOCK_REPORT_SDC) ne ""} { set constraints $::env(CLOCK_REPORT_SDC) }
read_sdc $constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics "read from [file tail $::env(CLOCK_REPORT_SPEF)]"
} elseif {[info exists ::env(CLOCK_REPORT_RULES)] && $::env(CLOCK_REPORT_RULES) ne ""} {
  source $::env(ETR_ROOT)/flow/via_resistance.tcl
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(CLOCK_REPORT_RULES) -for_timing
  set parasitics "extracted with [file tail $::env(CLOCK_REPORT_RULES)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set block [ord::get_db_block]

proc late_arrival {pin_name} {
  set pin [get_pins $pin_name]
  expr {max([get_property $pin arrival_max_rise], 0.0)}
}

# an inverting stage's rising output follows the clock's falling edge, so a stage is read at the earlier of its two
# edges, which is the one that the rising clock edge launches
proc stage_arrival {pin_name} {
  set pin [get_pins $pin_name]
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc ns_text {value} {
  if {$value eq ""} { return - }
  format %.3f $value
}

proc region_of {gate_name} {
  string toupper [regsub {^u_gate_} [lindex [split $gate_name .] 0] {}]
}

# walk each clock from its mux through buffers and gates, and note which gate every sink sits behind
proc walk {net region} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {[$master isBlock]} {
      lappend ::sinks [list $name/$pin $region macro]
    } elseif {[string match *sdlclkp* [$master getName]]} {
      lappend ::gates [list $name/GCLK [region_of $name] $name]
      walk [[$inst findITerm GCLK] getNet] [region_of $name]
    } elseif {[$master isSequential]} {
      lappend ::sinks [list $name/$pin $region flop]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { walk [$output getNet] $region }
      }
    }
  }
}

set lines {}
set failures {}
set measured {}
proc note {text} { lappend ::lines $text; puts $text }

# the plan and the limits are at ss; another corner's report gives its figures for the integration notes
set corner ss_100C_1v60
if {[info exists ::env(CLOCK_REPORT_CORNER)] && $::env(CLOCK_REPORT_CORNER) ne ""} { set corner $::env(CLOCK_REPORT_CORNER) }
note "clock report of [file tail $::env(CLOCK_REPORT_DB)] at $corner, 5% derates, parasitics $parasitics"
note "arrivals are late arrivals of the rising edge at each pin, from the clock port"

foreach clock {clk_core clk_smp clk_rd} {
  set port [$block findBTerm $clock]
  set mux ""
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} { set mux [$iterm getInst] }
    }
  }
  if {$mux eq "" || [[$mux findITerm X] getNet] eq "NULL"} {
    puts "clock report: no clock mux behind the $clock pin"
    exit 2
  }
  set ::sinks {}
  set ::gates {}
  walk [[$mux findITerm X] getNet] UNGATED
  dict set measured [list "mux output" $clock] [list [list "mux output $clock" [late_arrival [$mux getName]/X]]]

  set arrivals {}
  foreach sink $::sinks {
    lassign $sink pin region kind
    dict lappend arrivals $region [late_arrival $pin]
  }
  set all [concat {*}[dict values $arrivals]]
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  note ""
  note [format "%s: %d sinks, insertion %.3f ns, skew %.3f ns" $clock [llength $all] $insertion $skew]
  dict set measured [list insertion $clock] [list [list "insertion $clock" $insertion]]

  if {$clock eq "clk_core"} {
    set core_sinks $::sinks
    if {$insertion > [dict get $limits insertion_ns]} {
      lappend failures [format "clk_core insertion %.3f ns over %.3f" $insertion [dict get $limits insertion_ns]]
    }
    if {$skew > [dict get $limits skew_core_ns]} {
      lappend failures [format "clk_core skew %.3f ns over %.3f" $skew [dict get $limits skew_core_ns]]
    }

    note [format "  %-11s %6s %6s %8s %8s %8s %8s" region flops macros gate_ns min_ns mean_ns max_ns]
    set core_gates $::gates
    if {![llength $core_gates]} {
      puts "clock report: no regional gate on clk_core"
      exit 2
    }
    set gate_arrivals {}
    foreach gate $::gates {
      lassign $gate pin region
      dict set gate_arrivals $region [late_arrival $pin]
    }
    set gated 0
    set flops 0
    foreach region [lsort [dict keys $arrivals]] {
      set counts [dict create flop 0 macro 0]
      foreach sink $::sinks {
        if {[lindex $sink 1] eq $region} { dict incr counts [lindex $sink 2] }
      }
      set values [dict get $arrivals $region]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set gate_text [expr {[dict exists $gate_arrivals $region] ? [dict get $gate_arrivals $region] : ""}]
      set largest [tcl::mathfunc::max {*}$values]
      note [format "  %-11s %6d %6d %8s %8.3f %8.3f %8.3f" $region [dict get $counts flop] [dict get $counts macro] \
        [ns_text $gate_text] [tcl::mathfunc::min {*}$values] $mean $largest]
      # a region of read clock pins alone follows its bank's capture flops, where the plan gives such regions a row
      set read_region [expr {[dict exists $plan [list "read region mean" $clock]]}]
      foreach sink $::sinks {
        if {[lindex $sink 1] eq $region && ([lindex $sink 2] ne "macro" || ![string match */clk1 [lindex $sink 0]])} { set read_region 0 }
      }
      set point [expr {$read_region ? "read region mean" : "region mean"}]
      dict lappend measured [list $point $clock] [list "$point $region" $mean]
      if {![info exists slowest] || $largest > [lindex $slowest 1]} { set slowest [list "region largest $region" $largest] }
      incr flops [dict get $counts flop]
      if {$region ne "UNGATED"} { incr gated [dict get $counts flop] }
    }

    # the plan's largest arrival is that of the slowest region's farthest leaf
    dict set measured [list "region largest" $clock] [list $slowest]
    set gate_values [dict values $gate_arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$gate_values] - [tcl::mathfunc::min {*}$gate_values]}]
    set share [expr {100.0 * $gated / $flops}]
    note [format "  gate outputs: %d gates, %.3f to %.3f ns, spread %.3f ns" [llength $gate_values] \
      [tcl::mathfunc::min {*}$gate_values] [tcl::mathfunc::max {*}$gate_values] $spread]
    note [format "  flops behind a gate: %d of %d, %.1f%%" $gated $flops $share]
    if {$spread > [dict get $limits gate_spread_ns]} {
      lappend failures [format "gate output spread %.3f ns over %.3f" $spread [dict get $limits gate_spread_ns]]
    }
    if {$share < [dict get $limits gated_share_pct]} {
      lappend failures [format "gated share %.1f%% under %.1f%%" $share [dict get $limits gated_share_pct]]
    }
    # the flow may clone a gate, so every clock gate of the layout must be found on the tree, and at least the eight
    # of the rtl
    set layout_gates 0
    foreach inst [$block getInsts] {
      if {[string match *sdlclkp* [[$inst getMaster] getName]]} { incr layout_gates }
    }
    if {[llength $::gates] != $layout_gates || $layout_gates < 8} {
      lappend failures "[llength $::gates] regional gates found on clk_core, $layout_gates in the layout, at least 8 expected"
    }
  } elseif {$skew > [dict get $limits skew_edge_ns]} {
    lappend failures [format "%s skew %.3f ns over %.3f" $clock $skew [dict get $limits skew_edge_ns]]
  }
}

# trunk stages, from the mux to each gate and region
note ""
note "clk_core trunk, late arrival at each stage output (ns)"
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|trunk_[a-z_]+?|tap_[a-z]+|post_[a-z0-9_]+?)(_head|_\d+|_polarity)?$} [$inst getName] -> branch]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { dict lappend stages $branch [stage_arrival [$inst getName]/[[$iterm getMTerm] getName]] }
    }
  }
}
foreach branch [lsort [dict keys $stages]] {
  set text [lmap arrival [lsort -real [dict get $stages $branch]] { format %.3f $arrival }]
  note [format "  %-20s %s" $branch [join $text " "]]
}

# routed wire of each branch net, from a branch inverter to its leaves, against the plan's bound
note ""
note [format "longest clock branch of each region, routed wire (um), at most %.0f um" $branch_wire_limit]
set longest {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_branch_(.+)_\d+$} [$inst getName] -> region]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend failures "clock branch [$inst getName] has no routed wire"
    continue
  }
  set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  set region [string toupper $region]
  if {![dict exists $longest $region] || $length > [lindex [dict get $longest $region] 1]} {
    dict set longest $region [list [$inst getName] $length]
  }
  if {$length > $branch_wire_limit} {
    lappend failures [format "clock branch %s routed %.0f um, over %.0f um" [$inst getName] $length $branch_wire_limit]
  }
}
if {![dict size $longest]} { lappend failures "no clock branch found" }
foreach region [lsort [dict keys $longest]] {
  note [format "  %-11s %6.0f  %s" $region [lindex [dict get $longest $region] 1] [lindex [dict get $longest $region] 0]]
}

# regional gates and their enables, which must be single-cycle paths of clk_core with no exception; the layout tool
# lists no exceptions, so each enable path is judged by how its setup and hold checks are timed
note ""
note "clk_core regional gates, functional mode at $corner (ns)"
note [format "  %-11s %8s %8s %12s %9s %8s  %s" region clock_in output enable_slack setup_at hold_at exception]
set period [get_property [get_clocks clk_core] period]
set clock_inputs {}
set eco_delays {}
set plan_outputs {}
foreach gate [lsort -index 1 $core_gates] {
  lassign $gate pin region name
  set clock_in [late_arrival $name/CLK]
  set output [late_arrival $name/GCLK]

  # the plan's trunk and gate figures leave out the delay that the ECO stage's clock step may put before a gate
  set trunk_in $clock_in
  set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clock_eco_delay_* [[$driver getInst] getName]]} {
    set trunk_in [late_arrival [[$driver getInst] getName]/A]
    lappend eco_delays [format "%s %.3f ns" $region [expr {$clock_in - $trunk_in}]]
  }
  lappend clock_inputs [list "gate clock input $region" $trunk_in]
  lappend plan_outputs [list "gate output $region" [expr {$output - ($clock_in - $trunk_in)}]]

  set enable [get_pins $name/GATE]
  set findings {}
  set worst ""
  set setup_at ""
  set hold_at ""
  set starts [get_fanin -to $enable -startpoints_only -flat]
  if {![llength $starts]} { lappend findings "no startpoint" }
  foreach start $starts {
    foreach delay {max min} {
      set role [expr {$delay eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -from $start -to $enable -path_delay $delay -unconstrained]
      if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
        lappend findings "$role untimed from [get_full_name $start]"
        continue
      }
      set end [lindex $ends 0]
      set edge [expr {[$end target_clk_time] * 1e9}]
      if {[$end is_path_delay]} {
        lappend findings "$delay delay from [get_full_name $start]"
      } elseif {![$end is_check] || [$end check_role] ne $role} {
        lappend findings "no $role check from [get_full_name $start]"
      } elseif {[get_name [$end startpoint_clock]] ne "clk_core"} {
        lappend findings "launched by [get_name [$end startpoint_clock]]"
      } elseif {$role eq "setup" && abs($edge - $period) > 0.001} {
        lappend findings [format "setup at %.3f from [get_full_name $start]" $edge]
      } elseif {$role eq "hold" && abs($edge) > 0.001} {
        lappend findings [format "hold at %.3f from [get_full_name $start]" $edge]
      }
      if {$role eq "setup" && ($worst eq "" || [get_property $end slack] < $worst)} {
        set worst [get_property $end slack]
        set setup_at $edge
      }
      if {$role eq "hold" && $hold_at eq ""} { set hold_at $edge }
    }
  }
  set exception [expr {[llength $findings] ? [join $findings "; "] : "none seen"}]
  note [format "  %-11s %8.3f %8.3f %12s %9s %8s  %s" $region $clock_in $output [ns_text $worst] [ns_text $setup_at] \
    [ns_text $hold_at] $exception]
  foreach finding $findings { lappend failures "gate enable $region not a single-cycle path: $finding" }
}
note "  exceptions are seen only by their effect on each startpoint's worst setup and hold path to GATE (a false path"
note "  leaves it untimed, a max or min delay makes it a path delay, a multicycle path moves its edge), not on other paths"
note "  delays ahead of a gate from the ECO stage's clock step: [expr {[llength $eco_delays] ? [join $eco_delays {, }] : {none}}]"
dict set measured [list "gate clock inputs" clk_core] $clock_inputs
dict set measured [list "gate outputs" clk_core] $plan_outputs

# what each clock pin drives, for the chip's tree
note ""
note "clock pins: cell inputs on the pin's net and its capacitance, wire and pins (fF)"
foreach port {clk_core clk_smp clk_rd scan_clk} {
  set net [[$block findBTerm $port] getNet]
  set inputs [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
  note [format "  %-9s %2d %8.1f  %s" $port [llength $inputs] [expr {1000.0 * [get_property [get_nets [$net getName]] capacitance]}] [join $inputs " "]]
}

# every plan figure against its measured points
note ""
if {$corner ne "ss_100C_1v60"} {
  note "trunk plan: not compared, since its figures are at ss_100C_1v60"
  set plan {}
} else {
  note "trunk plan ([file tail $plan_file]) against the layout, late arrivals (ns)"
  note [format "  %-28s %8s %6s %9s" point measured plan tolerance]
}
foreach key [dict keys $plan] {
  if {![dict exists $measured $key]} {
    puts "clock report: plan point [lindex $key 0] of [lindex $key 1] not found in the layout"
    exit 2
  }
  lassign [dict get $plan $key] figure tolerance
  foreach item [dict get $measured $key] {
    lassign $item label value
    set agrees [expr {abs($value - $figure) <= $tolerance}]
    note [string trimright [format "  %-28s %8.3f %6.2f %9.2f  %s" $label $value $figure $tolerance [expr {$agrees ? "" : "outside"}]]]
    if {!$agrees} { lappend failures [format "plan %s %.3f ns, plan %.2f +/- %.2f" $label $value $figure $tolerance] }
  }
}

# read-hold reliance of each macro
source $::env(ETR_ROOT)/flow/read_hold.tcl

# a frozen layout that a later ECO of its outline takes over reports its read-hold misses as open, naming that ECO
set read_hold_held_by [expr {[info exists ::env(CLOCK_REPORT_READ_HOLD_HELD_BY)] ? $::env(CLOCK_REPORT_READ_HOLD_HELD_BY) : ""}]
set open {}

set sink_regions {}
foreach sink $core_sinks { dict set sink_regions [lindex $sink 0] [lindex $sink 1] }
set hold_times {}

proc read_hold {mode} {
  set rows {}
  foreach macro [lsort [dict keys $::read_plan]] {
    set memory [$::block findInst $macro]
    if {$memory eq "NULL" || ![[$memory getMaster] isBlock]} {
      lappend ::failures "read clock plan names $macro, which is no macro of the layout"
      continue
    }
    lassign [dict get $::read_plan $macro] clock_region capture_region capture_count
    set captures [read_captures $macro]
    if {[catch {read_reliance $macro $captures $::hold_times} worst]} {
      lappend ::failures "$mode read hold of $macro: $worst"
      continue
    }
    # the database escapes the brackets that timing names carry plain
    set regions {}
    foreach data_pin $captures {
      if {$mode eq "func"} { dict set ::hold_times $data_pin [data_hold $data_pin] }
      set sink [[$::block findInst [file dirname $data_pin]] getName]/CLK
      dict set regions [expr {[dict exists $::sink_regions $sink] ? [dict get $::sink_regions $sink] : "none"}] 1
    }
    set clock_region_found [expr {[dict exists $::sink_regions $macro/clk1] ? [dict get $::sink_regions $macro/clk1] : "none"}]
    set plan_text ""
    if {$clock_region_found ne $clock_region || [dict keys $regions] ne [list $capture_region] || [llength $captures] != $capture_count} {
      lappend ::failures "$mode read clock plan of $macro: clk1 in $clock_region_found, [llength $captures] capture flops in [join [dict keys $regions] {, }], plan $clock_region, $capture_count in $capture_region"
      set plan_text outside
    }
    if {$worst eq ""} {
      lappend ::failures "$mode read hold of $macro: no capture flop"
      continue
    }
    lassign $worst reliance flop late hold clock_early pessimism
    note [string trimright [format "  %-22s %-9s %-9s %3d %-31s %6.3f %6.3f %6.3f %6.3f %8.3f %8.3f  %s" $macro $clock_region_found \
      [join [dict keys $regions] ,] [llength $captures] $flop $late $hold $clock_early $pessimism \
      [expr {$reliance + $pessimism}] $reliance $plan_text]]
    if {$reliance > [dict get $::limits read_hold_ns]} {
      set miss [format "%s read hold of %s %.3f ns over %.3f" $mode $macro $reliance [dict get $::limits read_hold_ns]]
      if {$::read_hold_held_by ne ""} {
        lappend ::open "$miss, held by $::read_hold_held_by"
      } else {
        lappend ::failures $miss
      }
    }
    lappend rows $reliance
  }
  if {[llength $rows]} { note [format "  worst %.3f ns" [tcl::mathfunc::max {*}$rows]] }
}

note ""
note "read-hold reliance of each macro at $corner, at most [format %.2f [dict get $limits read_hold_ns]] ns (doc/clocking.rst, section Read hold):"
note "the worst capture flop's late clock arrival and hold time, less the early arrival at clk1 (gross) and less the"
note "pessimism of their common clock path (reliance), in ns"
set read_header [format "  %-22s %-9s %-9s %3s %-31s %6s %6s %6s %6s %8s %8s" macro clk1_in flops_in n "worst capture flop" clock hold clk1 common gross reliance]
note "functional mode"
note $read_header
read_hold func
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $read_plan [$inst getName]]} {
    lappend failures "macro [$inst getName] is not in the read clock plan [file tail $read_plan_file]"
  }
}

# shift mode in the same session: the functional clocks and cases give way to the shift constraints
set shift_constraints $::env(ETR_ROOT)/constraints/etr_shift.sdc
if {[info exists ::env(CLOCK_REPORT_SHIFT_SDC)] && $::env(CLOCK_REPORT_SHIFT_SDC) ne ""} { set shift_constraints $::env(CLOCK_REPORT_SHIFT_SDC) }
delete_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]
read_sdc $shift_constraints
set_propagated_clock [all_clocks]
note "shift mode, on scan_clk ([file tail $shift_constraints]); a data pin that scan_en leaves unchecked keeps its functional hold time"
note $read_header
read_hold shift

note ""
foreach item $open { note "OPEN $item" }
if {[llength $failures]} {
  foreach failure $failures { note "FAIL $failure" }
  note "clock report: [llength $failures] failures"
} elseif {[llength $open]} {
  note "clock report: pass but for [llength $open] read-hold misses, open on this layout and held by $read_hold_held_by"
} else {
  note "clock report: pass"
}

set channel [open $::env(CLOCK_REPORT_OUT) w]
puts $channel [join $lines \n]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
