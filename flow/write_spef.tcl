read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_FLOW_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_FLOW_LIB)
read_def $::env(SPEF_DEF)

source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(ETR_ROOT)/flow/via_resistance.tcl
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)
