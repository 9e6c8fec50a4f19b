read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_db $::env(RESULTS_DIR)/6_final.odb
set stem $::env(VIEW_DIR)/$::env(DESIGN_NAME)

write_abstract_lef -bloat_occupied_layers $stem.lef
write_verilog -remove_cells [get_lib_cells -quiet {*__fill_* *__tapvpwrvgnd_* *__decap_*}] $stem.v

# parasitics by the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(NOMINAL_RC_RULES)
write_spef $stem.spef

# constraints of each mode at ss, with the port budgets resolved against the built tree
# (a mode's mean is found only once it has a scene, so each file is read twice)
set ::clock_tree_built 1
read_spef $stem.spef
foreach mode {func shift} {
  read_sdc -mode $mode $::env(ETR_ROOT)/constraints/etr_$mode.sdc
  define_scene $mode -mode $mode -liberty [list $::env(SLOW_LIB) $::env(SRAM_FLOW_LIB)]
  read_sdc -mode $mode $::env(ETR_ROOT)/constraints/etr_$mode.sdc
  write_sdc -mode $mode ${stem}_$mode.sdc
}
