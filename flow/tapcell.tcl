# rows stop 10 um short of each macro, and every row keeps a tap within 14 um
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 10 -halo_width_y 10
