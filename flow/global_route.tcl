source $::env(ETR_ROOT)/flow/padding.tcl

# lower capacity on the crowded lower layers shortens detailed routing; the variant gives the figures of met1 to met4
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
