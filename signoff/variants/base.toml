# outline of the release, 2,678 by 2,236 um
[vars]
layout = "build/flow"

# hand-off views kept in handoff/ by make handoff, each against the one that make views has just built
[[rebuilt]]
committed = "handoff/etr.lef"
built = "$layout/etr.lef"

[[rebuilt]]
committed = "handoff/etr_func.sdc"
built = "$layout/etr_func.sdc"

[[rebuilt]]
committed = "handoff/etr_shift.sdc"
built = "$layout/etr_shift.sdc"

[[rebuilt]]
committed = "handoff/etr_ss_100C_1v60.lib"
built = "$layout/etr_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/etr_tt_025C_1v80.lib"
built = "$layout/etr_tt_025C_1v80.lib"

[[rebuilt]]
committed = "handoff/etr_ff_n40C_1v95.lib"
built = "$layout/etr_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "handoff/clock_report.txt"
built = "$layout/clock_report.txt"

[[rebuilt]]
committed = "handoff/clock_report_tt_025C_1v80.txt"
built = "$layout/clock_report_tt_025C_1v80.txt"

[[rebuilt]]
committed = "handoff/clock_report_ff_n40C_1v95.txt"
built = "$layout/clock_report_ff_n40C_1v95.txt"
