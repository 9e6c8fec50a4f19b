set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# origins on the site grid, rounded outwards so that no channel shrinks
proc snap_site {x origin} {
  set site 0.46
  expr {round(($origin + ceil(($x - $origin) / $site) * $site) * 200) / 200.0}
}

# a top edge 0.8 to 1.5 um above the 6.9 um routing grid routes; other offsets overflowed at the pins
proc snap_row {bottom height} {
  set top [expr {$bottom + $height}]
  set grid 6.9
  set top [expr {ceil(($top - 1.1) / $grid) * $grid + 1.1}]
  expr {round(($top - $height) * 200) / 200.0}
}

# array geometry: west band for the front end, then two columns of four rows, record 0 at the top; the variant sets
# the band and channels
set macro_width 683.1
set macro_height 416.54
set west_band $::env(ARRAY_WEST_BAND)
set channel $::env(ARRAY_CHANNEL)
set west_column [snap_site [expr {$core_left + $west_band + $channel}] $core_left]
set east_column [snap_site [expr {$west_column + $macro_width + $channel}] $core_left]

# rows from the bottom (record 3) up; the channels shared by two read ports are wider
set row_gaps $::env(ARRAY_ROW_GAPS)
set row_bottom {}
set y $core_bottom
foreach gap $row_gaps {
  set y [snap_row [expr {$y + $gap}] $macro_height]
  lappend row_bottom $y
  set y [expr {$y + $macro_height}]
}

# mirrored pairs put the read ports of records 0 and 1, and of 2 and 3, into one channel each, and keep
# the clock pins of the top row off its north-east corner
set row_orientation $::env(ARRAY_ORIENTATIONS)

# bank 2r holds the even bins of record r and sits west, bank 2r+1 the odd bins east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
  set name [$inst getName]
  if {![regexp {^u_bank(\d)\.} $name -> bank]} {
    error "macro $name does not name its bank"
  }
  set record [expr {$bank / 2}]
  set row [expr {3 - $record}]
  set x [expr {$bank % 2 ? $east_column : $west_column}]
  set y [lindex $row_bottom $row]
  set orientation [lindex $row_orientation $row]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name $name -halo {10 10}
  puts [format "macro %-24s record %d %-4s %8.3f %8.3f %s" $name $record [expr {$bank % 2 ? "odd" : "even"}] $x $y $orientation]
}

# the channel between the columns carries the side pins of both columns; only buffers may sit in it
set blockage [odb::dbBlockage_create $block \
  [expr {round(($west_column + $macro_width) * $dbu)}] [expr {round([lindex $row_bottom 0] * $dbu)}] \
  [expr {round($east_column * $dbu)}] [expr {round(([lindex $row_bottom end] + $macro_height) * $dbu)}]]
$blockage setSoft

# channels between rows that carry only the write ports' wires, counted from the bottom row, are kept free of logic
foreach gap $::env(ARRAY_BLOCKED_CHANNELS) {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($west_column * $dbu)}] [expr {round(([lindex $row_bottom $gap-1] + $macro_height) * $dbu)}] \
    [expr {round(($east_column + $macro_width) * $dbu)}] [expr {round([lindex $row_bottom $gap] * $dbu)}]]
  $blockage setSoft
}
