source $::env(ETR_ROOT)/constraints/etr_func.sdc

# the layout leaves scan_en free, so that the chain paths get hold repair on the functional clock trees
unset_case_analysis [get_ports scan_en]

# shift mode times every input from the mean scan_clk arrival over all trees, which the clk_rd and clk_smp trees and some
# regions trail by up to 0.3 ns; the layout repairs input hold with 0.4 ns more than the functional budget, which the
# inputs' setup budgets can spare
set_input_delay {*}$core_outside -min -0.4 $register_inputs
set_input_delay {*}$core_outside -min -0.4 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$read_outside -min -0.4 [get_ports {rec_ready scan_in[5]}]
set_input_delay {*}$sample_outside -min -0.4 [get_ports {scan_in[4]}]
set_input_delay -clock clk_smp -min 0.6 $sample_inputs
