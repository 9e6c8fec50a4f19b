# the platform's technology lef gives the cut layers no resistance, so each takes the kit's nominal figure per cut,
# as the sign-off extraction does
if {![info exists ::env(PDK_ROOT)]} { error "via resistance: PDK_ROOT is not set" }
set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set channel [open $tech_lef]
set layer ""
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} continue
  if {$layer ne "" && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
      $cut setResistance $ohms
      incr cuts
    }
  }
}
close $channel
if {$cuts != 5} { error "via resistance: $cuts cut layers with a resistance in $tech_lef, not 5" }
