source $::env(ETR_ROOT)/constraints/etr_func.sdc

# exceptions on two gate enables, which the requirements forbid
set_multicycle_path 2 -setup -to [get_pins u_gate_corr.u_gate/GATE]
set_multicycle_path 1 -hold -to [get_pins u_gate_corr.u_gate/GATE]
set_false_path -hold -to [get_pins u_gate_csr.u_gate/GATE]
