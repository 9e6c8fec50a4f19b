# compact outline for the chip's floorplan, 2,321 by 1,934 um
name = "etr-compact"
[vars]
layout = "build/flow-compact"

# the compact outline binds this variant beside the outline of the limits
[[goal]]
figure = "die_area_um2"
max = 4.5e6

# hand-off views kept in handoff/compact/ by make handoff VARIANT=compact, each against the one that make views has just built
[[rebuilt]]
committed = "handoff/compact/etr.lef"
built = "$layout/etr.lef"

[[rebuilt]]
committed = "handoff/compact/etr_func.sdc"
built = "$layout/etr_func.sdc"

[[rebuilt]]
committed = "handoff/compact/etr_shift.sdc"
built = "$layout/etr_shift.sdc"

[[rebuilt]]
committed = "handoff/compact/etr_ss_100C_1v60.lib"
built = "$layout/etr_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/compact/etr_tt_025C_1v80.lib"
built = "$layout/etr_tt_025C_1v80.lib"

[[rebuilt]]
committed = "handoff/compact/etr_ff_n40C_1v95.lib"
built = "$layout/etr_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "handoff/compact/clock_report.txt"
built = "$layout/clock_report.txt"

[[rebuilt]]
committed = "handoff/compact/clock_report_tt_025C_1v80.txt"
built = "$layout/clock_report_tt_025C_1v80.txt"

[[rebuilt]]
committed = "handoff/compact/clock_report_ff_n40C_1v95.txt"
built = "$layout/clock_report_ff_n40C_1v95.txt"
