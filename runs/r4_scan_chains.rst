r4: scan_clk chains
===================

With scan_clk delivered to the three muxes by matched chains, every slack, clock and electrical check passed::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=13.333 setup_slack_ns=1.0755 hold_slack_ns=0.008154

.. list-table::
   :header-rows: 1

   * - figure
     - r3
     - r4
   * - setup slack, ss (ns)
     - +1.582
     - +1.076
   * - worst hold (ns)
     - -0.329
     - +0.008
   * - shift port skew (ns)
     - 1.746
     - 0.478
   * - clk_core insertion, report (ns)
     - 5.06
     - 4.84
   * - gate output spread (ns)
     - 0.238
     - 0.228

The whole sign-off run then stopped at the netlist: every trunk buffer had a net of its own name, which DEF allows and the netlist reader of the rtl, structure, crossings, equiv, power and gatesim checks refused::

   ERROR: Cannot add cell `\clock_scan_u_mux_core_0' because a signal with the same name was already created

The same names made the parasitics check miss 57 nets.
The trunk's nets now end in ``_net`` and the inserted delay buffers' nets in ``_net_N``, and the run was stopped and repeated as r5 on the same placement.
