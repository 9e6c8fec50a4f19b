# the 90 MHz grade on the base outline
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

# the wide clock rule on met2 as well, where the router took 665 um of BANK0's post net in run g1
export CLOCK_TRUNK_LAYERS = met2 met3 met4

# each clock leaf's sinks span at most 300 um, so that a leaf split after the tree is built stays beside its branch's
# other leaves (run g6, flow/clock_local.tcl)
export CLOCK_LEAF_SPAN_UM = 300
