r7: inverter trunk and local trees of two levels
================================================

The clock report of r6 put the cause of the 4.84 ns insertion in two places.
The ``clkbuf_16`` star took 0.5 to 0.6 ns a stage, so the gate inputs, evened to the slowest branch, sat at 2.5 to 2.7 ns, and the tree builder's local trees of 6 to 8 levels took another 1.1 to 1.7 ns below the gates.
The ss Liberty gives ``clkinv_16`` 0.10 ns of delay unloaded and 0.69 ns/pF against 0.26 ns and 1.08 ns/pF for ``clkbuf_16``, so r7 rebuilt the whole tree from inverters in the project's own scripts.
The mux drives one head inverter per tap, the five array gates sit together at the array tap with their gated clocks carried on by inverters, and every region gets a local tree of branch and leaf inverters, with a head and stems below a gate.
The tree builder only keeps the tree.

.. list-table::
   :header-rows: 1

   * - point (ns, routed, ss with OCV)
     - r6
     - r7
   * - mux output, root
     - 0.66
     - 0.61
   * - gate clock inputs
     - 2.51 to 2.67
     - 1.25 to 1.43
   * - gate outputs
     - 2.96 to 3.18
     - 2.01 to 2.19
   * - below the gates, to the latest sink
     - 1.1 to 1.7
     - 1.1 to 1.5
   * - insertion
     - 4.84
     - 3.53
   * - skew
     - 0.41
     - 0.41

The clock report passed.
Sign-off's slack, electrical and clocks checks (``--only``) passed slack (setup +1.449 ns, hold +0.182 ns) and electrical, and failed clocks on slew at tt::

   fail slew/func/tt_025C_1v80: 249.67 ps (at most 150), u_bank3.stored[18]$_DFFE_PP0P_/CLK; 1949 of 6625 pins over

The leaves had been sized to 0.28 pF of estimated load, which gives about 0.3 ns of slew at ss and 0.25 ns at tt, and the routed loads came out up to 40% above the estimate.
Leaves of 0.17 pF (r7b, not kept) left 14 pins over, up to 193 ps, and raised the insertion to 3.65 ns, because the extra leaves loaded the branches; the next run took the leaf load down further and split the heavy ones.
