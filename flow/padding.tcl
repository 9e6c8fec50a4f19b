# conb_1 against some neighbours breaks npc.2, so it keeps one site clear on each side at every legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
