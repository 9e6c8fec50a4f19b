read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

# the output region's gate taken off the trunk onto a net of its own, which nothing drives
set gate [$block findInst u_gate_out.u_gate]
if {$gate eq "NULL"} {
  puts "no u_gate_out.u_gate in the database"
  exit 1
}
set clock [$gate findITerm CLK]
$clock disconnect
set net [odb::dbNet_create $block case_gate_off_tree]
$net setSigType CLOCK
$clock connect $net
write_db $::env(CASE_DB_OUT)
