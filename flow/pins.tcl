set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# one row of pins along an edge, from start in steps of pitch
proc place_row {edge names start pitch} {
  set layer [expr {$edge in {west east} ? "met3" : "met2"}]
  set offset $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $offset] }
      east  { set location [list $::die_width $offset] }
      south { set location [list $offset 0] }
      north { set location [list $offset $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}

# west edge: sample port beside the ingress registers, clock and reset in the middle of the bus
set samples [port_names smp_*]
set middle [expr {[llength $samples] / 2}]
set west [concat [lrange $samples 0 $middle-1] clk_smp rst_smp_n [lrange $samples $middle end]]
place_row west $west 220 8

# north edge, west part: register port and status
place_row north [concat [port_names reg_*] [port_names sts_*]] 60 8

# east edge: record stream beside the readout
set records [port_names rec_*]
set middle [expr {[llength $records] / 2}]
set east [concat [lrange $records 0 $middle-1] clk_rd rst_rd_n [lrange $records $middle end]]
place_row east $east 300 10

# south edge: clk_core and rst_core_n at the west end, then test controls and the chain ends by domain
place_row south {clk_core rst_core_n test_mode scan_clk scan_en} 30 10
place_row south {scan_in[4] scan_out[4]} 200 10
place_row south {scan_in[0] scan_out[0]} 800 10
place_row south {scan_in[1] scan_out[1]} 1100 10
place_row south {scan_in[2] scan_out[2]} 1400 10
place_row south {scan_in[3] scan_out[3]} 1700 10
place_row south {scan_in[5] scan_out[5]} [expr {$::die_width - 300}] 10
