# the trunk to the gates and taps, and two levels below each; the tree builder then keeps the tree as built
source $::env(ETR_ROOT)/flow/clock_trunk.tcl
source $::env(ETR_ROOT)/flow/clock_local.tcl
