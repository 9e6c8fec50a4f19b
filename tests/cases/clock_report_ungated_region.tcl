read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

# an ungated clock net: the one at the clock pin of a sequencer flop, which runs on the free clock
set tap ""
foreach inst [$block getInsts] {
  if {![string match u_seq.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set tap [$clock getNet]
    break
  }
}
if {$tap eq ""} {
  puts "no ungated sequencer flop in the database"
  exit 1
}

# the correlator's whole tree moved from its gate onto that net
set gate_net [[[$block findInst u_gate_corr.u_gate] findITerm GCLK] getNet]
foreach iterm [$gate_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  unset_dont_touch [[$iterm getInst] getName]
  $iterm disconnect
  $iterm connect $tap
}
write_db $::env(CASE_DB_OUT)
