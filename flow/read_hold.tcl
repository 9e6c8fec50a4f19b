# read-hold reliance of a macro (the clocking document, section Read hold), sourced by the clock report and the ECO stage's
# clock step on a loaded, timed layout: the macro's read data go invalid after the next rising edge at its clk1 pin,
# for which its view has no arc, while the flops that capture them load at their own rising edge; the figure is a
# capture flop's late clock arrival plus its hold time, less the early arrival at clk1 and the pessimism of the clock
# path that both share, which one edge passes once and which a hold check removes in the same way; the macro's figure
# is that of its worst capture flop

# the output pins from a clock sink ("instance/pin", as the database names it) up to its clock mux, each with whether
# its cell inverts
proc clock_path {pin_name} {
  set split [string last / $pin_name]
  set iterm [[$::block findInst [string range $pin_name 0 $split-1]] findITerm [string range $pin_name $split+1 end]]
  set path {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path [list [$inst getName]/[[$driver getMTerm] getName] [string match *inv* $master]]
    if {[string match *mux2* $master]} break
    set iterm [$inst findITerm [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]]
  }
  return $path
}

# the last pin that two clock paths share, and the difference of its late and early arrivals for the edge that
# reaches the sinks rising
proc common_pessimism {first second} {
  set second_pins [lmap step $second { lindex $step 0 }]
  set inverted 0
  foreach step $first {
    lassign $step pin inverting
    if {$pin in $second_pins} {
      set edge [expr {$inverted % 2 ? "fall" : "rise"}]
      set pin [get_pins $pin]
      return [list [get_full_name $pin] [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]]
    }
    incr inverted $inverting
  }
  return [list none 0.0]
}

# the hold time of a data pin from its worst hold path, or "" where this mode checks none
proc data_hold {pin_name} {
  set ends [find_timing_paths -to [get_pins $pin_name] -path_delay min]
  if {![llength $ends] || ![[lindex $ends 0] is_check]} { return "" }
  expr {[[lindex $ends 0] margin] * 1e9}
}

# the data pins of the flops that the macro's read port feeds, as timing names
proc read_captures {macro} {
  set captures {}
  foreach pin [get_fanout -from [get_pins $macro/dout1*] -endpoints_only -flat] {
    set inst [$::block findInst [file dirname [get_full_name $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} { lappend captures [get_full_name $pin] }
  }
  lsort -unique $captures
}

# the macro's worst capture flop: {reliance flop clock_late hold clk1_early pessimism common}, or "" with no capture
# flop; holds gives hold times to take where this mode checks none
proc read_reliance {macro captures {holds {}}} {
  set clock_path [clock_path $macro/clk1]
  set clock_early [get_property [get_pins $macro/clk1] arrival_min_rise]
  set worst ""
  foreach data_pin $captures {
    set flop [file dirname $data_pin]
    set hold [data_hold $data_pin]
    if {$hold eq "" && [dict exists $holds $data_pin]} { set hold [dict get $holds $data_pin] }
    if {$hold eq ""} { error "no hold time at $data_pin" }
    set late [get_property [get_pins $flop/CLK] arrival_max_rise]
    lassign [common_pessimism [clock_path [[$::block findInst $flop] getName]/CLK] $clock_path] common pessimism
    set reliance [expr {$late + $hold - $clock_early - $pessimism}]
    if {$worst eq "" || $reliance > [lindex $worst 0]} {
      set worst [list $reliance $flop $late $hold $clock_early $pessimism $common]
    }
  }
  return $worst
}
