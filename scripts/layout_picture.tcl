# writes a picture of a layout: openroad -exit scripts/layout_picture.tcl, with LAYOUT_DEF and PICTURE set
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(LAYOUT_DEF)

# wires hide the cells at this scale, so only cells, macros and pins are drawn
set hidden {}
foreach layer {li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 640 {*}$hidden $::env(PICTURE)
