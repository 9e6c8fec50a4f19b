source $::env(ETR_ROOT)/flow/padding.tcl

# lower capacity on the crowded lower layers shortens detailed routing
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
