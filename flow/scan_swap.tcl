set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin of the same drive, with the scan input on its own D until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(df|edf)(.*)$} $master -> prefix kind rest]} continue
  set scan_master [$db findMaster ${prefix}s${kind}${rest}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master ([$inst getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [dict get $connections D]
  incr swapped
}
puts "scan swap: $swapped flops"
