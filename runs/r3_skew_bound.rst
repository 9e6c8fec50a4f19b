r3: gates in the middle of their sinks, skew bound on the local trees
======================================================================

The gates moved from the centroid of their sinks to the middle of their span, which puts the BANK1 and BANK2 gates in the channel between the SRAM columns, and the trunk got one repeater per 1,000 um.
The local trees were built with ``-max_skew 0.1``, and the gate outputs were evened out after the tree.
The BANK1 and BANK2 trees grew from about 1.6 to 2.2 ns with the skew bound, and sign-off failed shift port skew again::

   fail port_skew/shift/ss_100C_1v60/scan_clk: 1.7456 ns (at most 1.2), u_stream.rec_data[12]$_DFFE_PP0P_/CLK at 6.381, mean 4.635
   fail hold/func/ff_n40C_1v95: -0.080871 ns, u_front.discard_pairs[4]$_DFF_PP0_/Q to u_seq.sets_taken[3]$_DFFE_PP0P_/SCD; 52 endpoints miss

scan_clk reached the clk_rd mux at the east edge through 2.7 mm of unbuffered wire from its port buffer, 1.6 ns after it reached the clk_core mux, so a tree balanced in functional mode trailed in shift mode.
The scan path misses came from the difference between the flow's parasitics and sign-off's, which the 0.1 ns hold margin did not cover.
For r4 scan_clk got three repeater chains of matched delay to the muxes, the local trees were built with no skew on purpose (``-max_skew 0``), and the hold margin went to 0.2 ns.
