read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

# cells and signal wires, without the supply straps that would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
