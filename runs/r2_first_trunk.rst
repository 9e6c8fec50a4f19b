r2: first trunk
===============

The planned trunk replaced the stock tree: one chain of ``clkbuf_16`` from the clk_core mux to each regional gate and to a west and an east ungated tap, with the local trees below them built by the tree builder on the listed nets alone.
All groups were then brought to one mean arrival by buffers at the roots of their local trees.
The clock report of the routed layout (flow parasitics) read::

   clk_core: 5959 sinks, insertion 4.864 ns, skew 0.365 ns
   gate outputs: 8 gates, 2.694 to 2.928 ns, spread 0.234 ns
   flops behind a gate: 5496 of 5943, 92.5%

The trunk met its plan (gate outputs at about 2.9 ns against 2.95), but the local trees took 1.1 to 1.7 ns at ss against the 0.35 ns planned.
Trials on the placed design with other cell lists (``clkbuf_4`` to ``clkbuf_16`` only, no inverters), wider sink clusters, a longer buffer distance and a looser slew aim all gave trees as slow or slower, so the insertion target was recorded as missed with its cause (``doc/clocking.rst``).

Sign-off passed the shift port skew and output hold that r1 failed, and found a new hold miss on inputs in shift mode::

   fail hold/shift/ss_100C_1v60: -0.29372 ns, rec_ready to u_stream.rec_valid$_DFFE_PP0P_/D; 4 of 13630 endpoints miss

The clk_rd tree trailed the mean of all trees by about 0.3 ns, while the functional budget for rec_ready holds against clk_rd's own mean.
The flow constraints now ask for 0.4 ns more input hold than the functional ones (``constraints/etr_flow.sdc``), which the inputs' setup budgets can spare.
