# gate outputs, region means and the shift-mode means brought together
source $::env(ETR_ROOT)/flow/clock_balance.tcl

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(ETR_SDC)
set_propagated_clock [all_clocks]

# setup, then hold at both corners with the flow's margin
estimate_parasitics -placement
repair_timing_helper

source $::env(ETR_ROOT)/flow/padding.tcl
detailed_placement
check_placement -verbose
