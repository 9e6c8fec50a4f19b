r1: stock clock tree
====================

The first routed layout used the tree builder on the whole of clk_core from its mux, with timing repaired after the tree against the tree's own port budgets, so that routing and sign-off could start before the planned trunk existed.
The tree builder reported::

   Clock net "clk_core" has 5959 sinks.
   Latency 4532.0 - 4647.7 ps, skew 115.7 ps
   Clock net "clk_smp": Latency 1741.6 - 1764.1 ps
   Clock net "clk_rd": Latency 1385.9 - 1394.8 ps

Routing, antennas, DRC, LVS, the grid and IR passed (IR 0.30% at the 162 feed points of each rail).
Sign-off failed in shift mode::

   fail output_hold/shift/ss_100C_1v60: -0.98196 ns, u_smp_fifo.store[5][21]$_DFFE_PP_/Q to scan_out[4]; 36 of 76 endpoints miss
   fail port_skew/shift/ss_100C_1v60/scan_clk: 2.3374 ns (at most 1.2), u_ingress.set_data[42]$_DFF_PP0_/CLK at 2.12, mean 4.457

In shift mode every flop runs on scan_clk through the tree of its own functional clock, and the port budgets count from the mean arrival over all of them.
The clk_smp and clk_rd trees were about 3 ns shorter than clk_core's, so their port registers clocked far ahead of that mean, and the record stream and chain 4 and 5 outputs changed before the mean edge.
The fix was to bring every tree to the clk_core mean arrival (``flow/clock_balance.tcl``), at the cost of hold buffers on the sample port, whose registers now sit far down the clk_smp tree.
The other failures of this run (mutants, unread register bits, unlisted crossings, the missing record row) lie outside the layout and stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
   * - clk_core insertion at ss, flow estimate (ns)
     - 4.65
     - 4.86
   * - clk_smp and clk_rd insertion (ns)
     - 1.76, 1.39
     - 4.85, 4.56
   * - shift port skew (ns)
     - 2.337
     - within 1.2
   * - shift output hold (ns)
     - -0.982
     - met
