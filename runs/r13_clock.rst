r13: clock balance on the routed layout, clock pin loads and the wide rule
=========================================================================

The r12 clock report left 0.046 ns of the 0.6 ns skew limit and 0.117 ns of the 3.6 ns insertion limit at ss.
``flow/clock_balance.tcl`` balances the regions on placement estimates, and routing moved the region means of r12 by 0.04 ns (BANK3) to 0.16 ns (BANK0), so the regions that the estimates put late came out on time and those they put on time came out early.
The clk_rd pin presented 124.5 fF, because its mux stood about 720 um inside the east edge, and the scan_clk pin drove four cell inputs.

Balance on the routed layout
----------------------------

The arrivals were read per leaf inverter on the routed database of r13a (the 0.5 ns limit on r12's clock scripts, ``runs/r13_slew_limit.rst``), extracted with the kit's maximum rules and timed at ss.
Each leaf's sinks lie within 10 ps of each other, so the skew lies between leaves.
The earliest sinks were in BANK3 (2.882 ns) and BANK2, where leaves that drive only the SRAM clock pins carry 0.01 to 0.03 pF, and the latest in the north of CORR (3.444 ns), under branches at the region's middle that drive 0.32 pF over 500 um of wire to their leaves.

Four edits were tried on that database, each followed by legalization of the new cells, rerouting of the touched nets and a fresh extraction.

.. list-table::
   :header-rows: 1

   * - attempt
     - sinks (ns)
     - skew (ns)
     - outcome
   * - r13a as routed
     - 2.882 to 3.444
     - 0.562
     -
   * - late branches split, each half's inverter moved halfway to its leaves
     - 2.882 to 3.522
     - 0.640
     - the stems, already at 0.32 to 0.37 pF, took the twins' inputs and the longer wires, and every branch below them came later
   * - then, on that result, early leaves made smaller (31 leaves)
     - 2.888 to 3.522
     - 0.634
     - a smaller leaf unloads its branch, so its neighbours came earlier by as much as it came later
   * - delay buffer ahead of an early region's gate, then below each early leaf
     - 3.013 to 3.444
     - 0.431
     - kept (``flow/clock_eco.tcl``)
   * - on r13: late branches split in place before the kept step
     - 3.019 to 3.459
     - 0.440
     - the stem load again outweighed the halved branch load

The kept step runs first in the ECO stage.
On r13 it put a ``clkbuf_1`` ahead of BANK3's gate and ``clkbuf`` cells below four leaves of BANK2, and rerouted ten nets, in 9 s::

   clock eco of 5_route.odb: clk_core sinks 2.870 to 3.443 ns at ss, skew 0.573 ns
   regions delayed ahead of their gate: BANK3 clkbuf_1 (first sink 2.870 to 3.159 ns)
   leaves delayed ahead of their sinks: 4
   10 nets rerouted; sinks 3.004 to 3.443 ns, skew 0.439 ns

.. list-table:: Regions of r13 before and after the clock step, ss (ns)
   :header-rows: 1

   * - region
     - first, before
     - mean, before
     - last, before
     - first, after
     - mean, after
     - last, after
   * - BANK0
     - 3.026
     - 3.178
     - 3.243
     - 3.025
     - 3.177
     - 3.242
   * - BANK1
     - 3.027
     - 3.210
     - 3.293
     - 3.026
     - 3.209
     - 3.292
   * - BANK2
     - 2.906
     - 3.126
     - 3.264
     - 3.004
     - 3.128
     - 3.263
   * - BANK3
     - 2.870
     - 2.997
     - 3.068
     - 3.089
     - 3.216
     - 3.287
   * - CORR
     - 3.117
     - 3.251
     - 3.443
     - 3.117
     - 3.251
     - 3.443
   * - CSR
     - 3.085
     - 3.112
     - 3.152
     - 3.085
     - 3.112
     - 3.152
   * - FRONT
     - 3.023
     - 3.244
     - 3.372
     - 3.023
     - 3.244
     - 3.372
   * - OUT
     - 3.020
     - 3.122
     - 3.143
     - 3.019
     - 3.121
     - 3.141
   * - UNGATED
     - 3.044
     - 3.130
     - 3.311
     - 3.043
     - 3.129
     - 3.311

The skew margin is 0.161 ns against an aim of 0.1 ns.
The insertion margin is 0.157 ns against an aim of 0.2 ns, and is not met.
It is set by the correlator's northern leaves, five inverters below the CORR gate, whose stems drive seven or eight branches each and whose branches stand at the region's middle.
The step can only delay, and both ways of unloading the late branches made them later, because the load moves to the stems.
A shorter CORR tree needs a different structure below its gate, such as non-inverting leaves in place of the head inverter, and was not tried.

Clock pins
----------

The clk_smp and clk_rd muxes now stand beside their pins, as the clk_core mux does, and their edge buffers drive the wire to the local trees.
One ``clkbuf_16`` at the scan_clk pin drives the three scan_clk chains, and the input buffer that the flow had put on scan_clk, whose repeaters fed the mux inputs before the chains took them, is removed with its 11 unloaded cells.
The clock report lists what each pin drives (ss, maximum rules):

.. list-table::
   :header-rows: 1

   * - pin
     - r12 cell inputs
     - r12 load (fF)
     - r13 cell inputs
     - r13 load (fF)
   * - clk_core
     - 1
     - 4.5
     - 1
     - 4.6
   * - clk_smp
     - 1
     - 21.1
     - 1
     - 4.6
   * - clk_rd
     - 1 and a diode
     - 124.5
     - 1
     - 4.3
   * - scan_clk
     - 4
     - 30.3
     - 1
     - 9.9

clk_rd's insertion fell from 1.733 ns (r12) to 1.331 ns, because the pin no longer drives the 720 um wire through the chip's driver, and its plan figure is now 1.30 +/- 0.15 ns.

Wide rule
---------

The tree builder's own rule was turned off in r12 (``-apply_ndr none``), but ``flow/clock_trunk.tcl`` already gave the trunk, the tap chains and the post heads the rule ``clock_trunk`` (twice the width and spacing of met3 and met4), 20 nets in r12.
The stems, heads, gate outputs, edge heads and scan_clk chains had none.
r13 gives them the same rule.
Its cost was measured against r13b, a build of the same files without the new assignments:

.. list-table::
   :header-rows: 1

   * - figure
     - r13b, trunk rule only
     - r13, rule down to the branches
   * - global-route overflow (tracks)
     - 3,079
     - 2,730
   * - routed wire length (um)
     - 2,436,685
     - 2,414,683
   * - clk_core insertion after the clock step (ns)
     - 3.437
     - 3.443
   * - clk_core skew after the clock step (ns)
     - 0.438
     - 0.439

The rule cost 6 ps of insertion, and overflow and wire length moved by less than the router's spread between builds.
The router reported one place where metal lies inside the rule's spacing, on ``clock_trunk_array_0_net``, and sign-off's routing check holds nets with a rule to the LEF's spacing only, so the rule's spacing is not checked beyond the router.
No crosstalk analysis is made.
