read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
write_def $::env(VIEW_STEM).def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(VIEW_STEM).v
