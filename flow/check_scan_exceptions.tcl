foreach variable {SCAN_NETLIST ETR_ROOT PLATFORM_DIR SLOW_LIB SRAM_FLOW_LIB SRAM_FLOW_LEF} {
  if {![info exists ::env($variable)]} {
    puts "scan exceptions: $variable is not set"
    exit 2
  }
}
foreach file [list $::env(SCAN_NETLIST) $::env(SLOW_LIB) $::env(SRAM_FLOW_LIB) $::env(SRAM_FLOW_LEF)] {
  if {![file readable $file]} {
    puts "scan exceptions: $file is missing"
    exit 2
  }
}

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_FLOW_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_verilog $::env(SCAN_NETLIST)
link_design etr
set block [ord::get_db_block]

# every false path of shift mode that cuts hold, with its objects as the constraints find them
set sdc $::env(ETR_ROOT)/constraints/etr_shift.sdc
set cuts {}
rename set_false_path _set_false_path
proc set_false_path {args} {
  if {"-setup" ni $args} { lappend ::cuts $args }
  _set_false_path {*}$args
}
read_sdc $sdc
rename set_false_path {}
rename _set_false_path set_false_path

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

# endpoints reached from the nets given, through combinational cells
proc fanout_endpoints {nets} {
  set seen [dict create]
  set endpoints [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set endpoints [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  dict keys $endpoints
}

# what drives a scan enable, followed back through buffers and inverters; empty when that is scan_en itself
set kinds [dict create]
proc enable_fault {net} {
  set inversions 0
  while 1 {
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {$ports eq "scan_en"} {
      if {$inversions % 2} { return "scan_en inverted ($inversions inverters)" }
      return ""
    }
    if {[llength $ports]} { return "port [join $ports]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "nothing (net [$net getName] is tied or open)" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $::kinds $master]} {
      set cell [get_lib_cells */$master]
      set kind other
      if {[get_property $cell is_buffer]} { set kind buffer }
      if {[get_property $cell is_inverter]} { set kind inverter }
      dict set ::kinds $master $kind
    }
    switch [dict get $::kinds $master] {
      buffer {}
      inverter { incr inversions }
      default { return "[$inst getName] ($master)" }
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "[$inst getName] ($master) with its input open" }
  }
}

set failures {}
set judged [dict create]
puts "hold false paths of [file tail $sdc] on [file tail $::env(SCAN_NETLIST)]"
if {![llength $cuts]} { lappend failures "no false path of [file tail $sdc] cuts hold" }
foreach cut $cuts {
  set options [dict create]
  set text {}
  for {set index 0} {$index < [llength $cut]} {incr index} {
    set word [lindex $cut $index]
    if {$word in {-from -to -through}} {
      incr index
      dict set options $word [lindex $cut $index]
      lappend text "$word [llength [lindex $cut $index]]"
    } else {
      lappend text $word
    }
  }
  if {[dict exists $options -through]} {
    lappend failures "[join $text]: -through is not followed here"
    continue
  }

  # endpoints: the -to pins, or those of them in the fan-out of the -from objects
  if {[dict exists $options -from]} {
    set nets {}
    foreach name [names [dict get $options -from]] {
      set inst [$block findInst $name]
      set bterm [$block findBTerm $name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
      } elseif {$bterm ne "NULL"} {
        lappend nets [$bterm getNet]
      } else {
        lappend failures "[join $text]: -from object $name is neither a cell nor a port"
      }
    }
    set endpoints [fanout_endpoints $nets]
    if {[dict exists $options -to]} {
      set targets [dict create]
      foreach name [names [dict get $options -to]] { dict set targets $name 1 }
      set reached $endpoints
      set endpoints {}
      foreach name $reached {
        if {[dict exists $targets $name]} { lappend endpoints $name }
      }
    }
  } else {
    set endpoints [names [dict get $options -to]]
  }
  puts "  [join $text]: [llength $endpoints] endpoints"
  if {![llength $endpoints]} { lappend failures "[join $text]: no endpoint" }

  # each must be the D pin of a scan flop whose SCE follows scan_en
  foreach endpoint $endpoints {
    dict set judged $endpoint 1
    set split [string last / $endpoint]
    set pin [string range $endpoint [expr {$split + 1}] end]
    set inst [$block findInst [string range $endpoint 0 [expr {$split - 1}]]]
    set master [$inst getMaster]
    if {$pin ne "D" || [$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL"} {
      lappend failures "$endpoint ([$master getName]) is not the D pin of a scan flop"
      continue
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL"} {
      lappend failures "$endpoint: SCE is unconnected"
      continue
    }
    set fault [enable_fault $enable]
    if {$fault ne ""} { lappend failures "$endpoint: SCE is driven by $fault, not by scan_en" }
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "scan exceptions: [llength $failures] failures"
  exit 1
}
puts "scan exceptions: pass, [dict size $judged] endpoints, each the D pin of a scan flop whose SCE scan_en drives through buffers and an even number of inverters"
