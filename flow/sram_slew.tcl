foreach variable {SRAM_SLEW_DB SRAM_SLEW_OUT SLOW_LIB SRAM_FLOW_LIB PLATFORM_DIR ETR_ROOT} {
  if {![info exists ::env($variable)]} {
    puts "sram slew: $variable is not set"
    exit 2
  }
}

# limit, the default of the sram view
set limit 0.5

# one session at ss, where slews are longest, with the functional constraints
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(SRAM_SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(ETR_ROOT)/constraints/etr_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SRAM_SLEW_SPEF)] && $::env(SRAM_SLEW_SPEF) ne ""} {
  read_spef $::env(SRAM_SLEW_SPEF)
  set parasitics "read from [file tail $::env(SRAM_SLEW_SPEF)]"
} elseif {[info exists ::env(SRAM_SLEW_RULES)] && $::env(SRAM_SLEW_RULES) ne ""} {
  source $::env(ETR_ROOT)/flow/via_resistance.tcl
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(SRAM_SLEW_RULES) -for_timing
  set parasitics "extracted with [file tail $::env(SRAM_SLEW_RULES)]"
} else {
  puts "sram slew: neither SRAM_SLEW_SPEF nor SRAM_SLEW_RULES is set"
  exit 2
}

# every input of every macro, with the cell that drives it
set block [ord::get_db_block]
set slews {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set driver "open"
    if {[$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver "[[$other getInst] getName] [[[$other getInst] getMaster] getName]" }
      }
      foreach bterm [[$iterm getNet] getBTerms] { set driver "port [$bterm getName]" }
    }
    lappend slews [list [get_property [get_pins $name] slew_max] $name $driver]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]

set lines {}
set failures {}
proc note {text} { lappend ::lines $text; puts $text }

note "sram input slew of [file tail $::env(SRAM_SLEW_DB)] at ss_100C_1v60, func mode, parasitics $parasitics"
note [format "limit %.3f ns on %d inputs of %d macros" $limit [llength $slews] $macros]
if {![llength $slews]} { lappend failures "no macro input found" }

# worst of each pin group
note ""
note [format "  %-8s %5s %9s %5s  %s" pins count worst_ns over "worst pin"]
set groups [dict create]
foreach entry $slews {
  regexp {/([a-z_]+)[0-9]*(\[|$)} [lindex $entry 1] -> group
  dict lappend groups $group $entry
}
foreach group [lsort [dict keys $groups]] {
  set entries [dict get $groups $group]
  set over 0
  foreach entry $entries {
    if {[lindex $entry 0] > $limit} { incr over }
  }
  lassign [lindex $entries 0] worst name
  note [format "  %-8s %5d %9.3f %5d  %s" $group [llength $entries] $worst $over $name]
}

note ""
note "ten worst inputs"
foreach entry [lrange $slews 0 9] {
  lassign $entry slew name driver
  note [format "  %7.3f ns  %-36s from %s" $slew $name $driver]
}

foreach entry $slews {
  lassign $entry slew name driver
  if {$slew > $limit} { lappend failures [format "%s %.3f ns over %.3f, from %s" $name $slew $limit $driver] }
}

note ""
if {[llength $failures]} {
  foreach failure $failures { note "FAIL $failure" }
  note "sram slew: [llength $failures] failures"
} else {
  note [format "sram slew: pass, worst %.3f ns" [lindex $slews 0 0]]
}

set channel [open $::env(SRAM_SLEW_OUT) w]
puts $channel [join $lines \n]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
