read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

# the west ungated tap: the last trunk buffer of its branch
set tap ""
foreach inst [$block getInsts] {
  if {![string match clock_trunk_ungated_west_* [$inst getName]]} continue
  set last 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} { set last 0 }
  }
  if {$last} { set tap [[$inst findITerm X] getNet] }
}
if {$tap eq ""} {
  puts "no west ungated tap in the database"
  exit 1
}

# the correlator's whole tree moved from its gate onto that tap
set gate_net [[[$block findInst u_gate_corr.u_gate] findITerm GCLK] getNet]
foreach iterm [$gate_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm disconnect
  $iterm connect $tap
}
write_db $::env(CASE_DB_OUT)
