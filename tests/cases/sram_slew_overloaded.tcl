read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

# the 32 data inputs of u_bank0's sram moved onto one net behind the weakest buffer, about 0.22 pF
set sram [$block findInst u_bank0.memory.u_sram]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1] case_weak_driver]
lassign [$sram getOrigin] x y
$buffer setLocation $x [expr {$y - 20000}]
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block case_weak_data]
[$buffer findITerm X] connect $net
[$buffer findITerm A] connect [[$sram findITerm {din0[0]}] getNet]
for {set bit 0} {$bit < 32} {incr bit} {
  set iterm [$sram findITerm "din0\[$bit\]"]
  $iterm disconnect
  $iterm connect $net
}
write_db $::env(CASE_DB_OUT)
