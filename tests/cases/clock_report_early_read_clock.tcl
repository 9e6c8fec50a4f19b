read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

# the clk1 pin of u_bank2's macro, moved up its clock tree past two inverters, the leaf and the branch, so that it
# keeps its polarity and sees its edge some 0.4 ns at ss before the flops that capture its read data
set macro [$block findInst u_bank2.memory.u_sram]
if {$macro eq "NULL"} {
  puts "no u_bank2.memory.u_sram in the database"
  exit 1
}
set pin [$macro findITerm clk1]
set net [$pin getNet]
set inverters 0
while {$inverters < 2} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "the clk1 tree of u_bank2 ends after $inverters inverters"
    exit 1
  }
  set inst [$driver getInst]
  if {[string match *clkinv* [[$inst getMaster] getName]]} { incr inverters }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    puts "[$inst getName] has no input net"
    exit 1
  }
}
$pin disconnect
$pin connect $net
puts "u_bank2.memory.u_sram/clk1 now on [$net getName], the input of [$inst getName]"
write_db $::env(CASE_DB_OUT)
