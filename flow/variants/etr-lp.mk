# the low-power revision of release 1.5 on the base outline, whose floorplan it keeps
# 45% of the core is standard cells, taps and macros, at a width of 1.2 times the height
export DIE_AREA = 0 0 2677.66 2235.84
export CORE_AREA = 10.12 10.88 2667.54 2224.96
export FLOORPLAN_UTILIZATION = 45.0

# sram array: west band and channels in um, row gaps from the core bottom up, orientations from the bottom row up
export ARRAY_WEST_BAND = 600.0
export ARRAY_CHANNEL = 60.0
export ARRAY_ROW_GAPS = 80.0 100.0 80.0 100.0
export ARRAY_ORIENTATIONS = R0 MX R0 MX
export ARRAY_BLOCKED_CHANNELS =
export ARRAY_MIN_CHANNEL = 60.0
# a pinned sram edge facing the core boundary: the keep-out and two rows (flow/README.rst, section SRAM array)
export ARRAY_MIN_OUTER_CHANNEL = 15.44

export PLACE_DENSITY = 0.45

# global routing capacity taken off met1 to met4
export ROUTING_ADJUSTMENTS = 0.45 0.35 0.1 0.1

# the SRAM port gates sit at the array tap beside the bank gates, whichever column their macro is in
export CLOCK_ARRAY_REGIONS = sram*

# the wide clock rule on met2 as well, where the router took BANK0's post net onto met2 and its two stems read 0.62 ns
# of slew at ss in run lp2, as in the 90 MHz grade's run g1
export CLOCK_TRUNK_LAYERS = met2 met3 met4

# the ECO stage's slew repair chained seven buffers onto a 1.3 mm net of the readout in run lp3 and took its path from
# +1.105 to +0.079 ns at ss, under the 0.05 ns past which setup repair acts; here it acts on ends under 0.5 ns
export ECO_SETUP_MARGIN = 0.5

# the registers that enable the gates at the array tap are placed beside it, so the ungated sinks east of 1,200 um
# hang on the east tree, whose root is at the tap, and each clock branch's leaves span at most 600 um (run lp6)
export CLOCK_UNGATED_SPLIT_UM = 1200
export CLOCK_BRANCH_SPAN_UM = 600

# no chain inverter within 150 um of a region's middle: BANK0's middle lay 1,030 um from its gate, just over a pitch,
# and its post chain took an inverter 30 um short of it and a second for the polarity, 0.35 ns more (lp9)
export CLOCK_CHAIN_END_UM = 150

# sign-off read 0.551 ns at the SCE pin of u_gate_sram0_rd's gate, on a net that a slew repair's buffer drives along a
# meandering route of about 180 um and that the ECO stage's extraction put under its 0.45 ns aim (run lp11), so the
# revision's repairs aim at 0.40 ns
export ECO_SLEW_AIM = 0.40
