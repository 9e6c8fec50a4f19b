read_db $::env(PORT_BUFFERS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffers and delay cells between each input port and the cells that it feeds
proc chain_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(buf|dlygate|dlymetal|clkdlybuf|clkbuf)} [[$inst getMaster] getName]]} continue
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[chain_cells [$output getNet]] }
    }
  }
  return $found
}

set total_cells 0
set total_area 0.0
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match $::env(PORT_BUFFERS_PATTERN) [$bterm getName]]} continue
  set cells [chain_cells [$bterm getNet]]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  incr ports
  incr total_cells [llength $cells]
  set total_area [expr {$total_area + $area}]
}
puts [format "port buffers: %d ports matching %s, %d buffer and delay cells, %.1f um2" $ports $::env(PORT_BUFFERS_PATTERN) $total_cells $total_area]
