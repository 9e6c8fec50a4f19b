set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# array geometry: west band for the front end, then two columns of four rows, record 0 at the top
set macro_width 683.1
set macro_height 416.54
set west_band 600.0
set channel 60.0
set column_left [list [expr {$core_left + $west_band + $channel}]]
lappend column_left [expr {[lindex $column_left 0] + $macro_width + $channel}]

# rows from the bottom (record 3) up; the channels shared by two read ports are wider
set row_gaps {80.0 100.0 80.0 100.0}
set row_bottom {}
set y $core_bottom
foreach gap $row_gaps {
  set y [expr {$y + $gap}]
  lappend row_bottom $y
  set y [expr {$y + $macro_height}]
}

# mirrored pairs put the read ports of records 0 and 1, and of 2 and 3, into one channel each, and keep
# the clock pins of the top row off its north-east corner
set row_orientation {R0 MX R0 MX}

# a top edge 0.8 to 1.5 um above the 6.9 um routing grid routes; other offsets overflowed at the pins
proc snap_row {bottom height} {
  set top [expr {$bottom + $height}]
  set grid 6.9
  set top [expr {ceil(($top - 1.1) / $grid) * $grid + 1.1}]
  expr {round(($top - $height) * 200) / 200.0}
}

# origins on the site grid, rounded outwards so that no channel shrinks
proc snap_site {x origin} {
  set site 0.46
  expr {round(($origin + ceil(($x - $origin) / $site) * $site) * 200) / 200.0}
}

# bank 2r holds the even bins of record r and sits west, bank 2r+1 the odd bins east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
  set name [$inst getName]
  if {![regexp {^u_bank(\d)\.} $name -> bank]} {
    error "macro $name does not name its bank"
  }
  set record [expr {$bank / 2}]
  set parity [expr {$bank % 2}]
  set row [expr {3 - $record}]
  set x [snap_site [lindex $column_left $parity] $core_left]
  set y [snap_row [lindex $row_bottom $row] $macro_height]
  set orientation [lindex $row_orientation $row]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-50s record %d %-4s %8.3f %8.3f %s" $name $record [lindex {even odd} $parity] $x $y $orientation]
}
