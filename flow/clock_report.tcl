foreach variable {CLOCK_REPORT_DB CLOCK_REPORT_OUT SLOW_LIB SRAM_FLOW_LIB PLATFORM_DIR ETR_ROOT} {
  if {![info exists ::env($variable)]} {
    puts "clock report: $variable is not set"
    exit 2
  }
}

# limits, from the requirements
set limits [dict create insertion_ns 3.6 skew_core_ns 0.6 skew_edge_ns 0.5 gate_spread_ns 0.25 gated_share_pct 90.0]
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

# one session at ss, with the flow's derates, as sign-off times it
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(ETR_ROOT)/constraints/etr_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics "read from [file tail $::env(CLOCK_REPORT_SPEF)]"
} elseif {[info exists ::env(CLOCK_REPORT_RULES)] && $::env(CLOCK_REPORT_RULES) ne ""} {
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
      lappend ::gates [list $name/GCLK [region_of $name]]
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
proc note {text} { lappend ::lines $text; puts $text }

note "clock report of [file tail $::env(CLOCK_REPORT_DB)] at ss_100C_1v60, 5% derates, parasitics $parasitics"
note "arrivals are late arrivals of the rising edge at each pin, from the clock port"

foreach clock {clk_core clk_smp clk_rd} {
  set port [$block findBTerm $clock]
  set mux ""
  foreach iterm [[$port getNet] getITerms] {
    if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} { set mux [$iterm getInst] }
  }
  set ::sinks {}
  set ::gates {}
  walk [[$mux findITerm X] getNet] UNGATED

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

  if {$clock eq "clk_core"} {
    if {$insertion > [dict get $limits insertion_ns]} {
      lappend failures [format "clk_core insertion %.3f ns over %.3f" $insertion [dict get $limits insertion_ns]]
    }
    if {$skew > [dict get $limits skew_core_ns]} {
      lappend failures [format "clk_core skew %.3f ns over %.3f" $skew [dict get $limits skew_core_ns]]
    }

    note [format "  %-8s %6s %6s %8s %8s %8s %8s" region flops macros gate_ns min_ns mean_ns max_ns]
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
      set gate_text [expr {[dict exists $gate_arrivals $region] ? [format %.3f [dict get $gate_arrivals $region]] : "-"}]
      note [format "  %-8s %6d %6d %8s %8.3f %8.3f %8.3f" $region [dict get $counts flop] [dict get $counts macro] \
        $gate_text [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
      incr flops [dict get $counts flop]
      if {$region ne "UNGATED"} { incr gated [dict get $counts flop] }
    }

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
    if {[llength $gate_values] != 8} {
      lappend failures "[llength $gate_values] regional gates found, 8 expected"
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

note ""
if {[llength $failures]} {
  foreach failure $failures { note "FAIL $failure" }
  note "clock report: [llength $failures] failures"
} else {
  note "clock report: pass"
}

set channel [open $::env(CLOCK_REPORT_OUT) w]
puts $channel [join $lines \n]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
