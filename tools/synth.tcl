set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
read_liberty $::env(SYNTH_SLOW_LIB)
read_liberty $::env(SYNTH_MACRO_LIBS)
read_lef $::env(SYNTH_TECH_LEF)

# scan flops are swapped in after the floorplan, and enable flops would become the slow sedfxtp there
set_dont_use {*probe* *lpflow* *__sdf* *__sedf* *__edf* *__dlxb* *__dlrb*}

# registers pair by name with the rtl for the rtl equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# margin for what the layout adds: the scan flops' setup is about 0.35 ns longer than the plain flops' at ss,
# and a late derate 5% over the layout's leaves room for wires and repair
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period] + 0.4}] $clock
}
set_timing_derate -late 1.10

# the regional clock gates stay as instantiated
set_dont_touch [get_cells {u_gate_*.u_gate}]

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
write_netlist $out/$top.v
