c19: the compact outline on the 1.0.1 flow
==========================================

c19 is the compact floorplan built on the flow of release 1.0.1 (the 0.5 ns transition limit, the edge muxes at their pins, the wide rule down to the branches and the ECO stage's clock step), with ``make views handoff VARIANT=compact THREADS=4`` from the synthesized netlist of the merged branch.
The layout is in ``build/flow-compact``.

As merged, the clock report failed the compact outline.
The placement drew about a tenth of FRONT's 845 flops, those that feed the odd banks, into the east band, so the middle of FRONT's span moved from 953 to 1,239 um, east of the middle of the west SRAM column, and ``clock_trunk.tcl`` hung FRONT's gate on the array tap behind a post chain.
The west tap moved north with it, CSR's gate lay 842 um from it and got two inverters of its own, and the balance delayed every other region to CSR and to FRONT::

   clk_core: 5959 sinks, insertion 3.938 ns, skew 0.448 ns
   gate outputs: 8 gates, 1.745 to 2.060 ns, spread 0.314 ns
   FAIL clk_core insertion 3.938 ns over 3.600

FRONT was then kept on the west tap at the middle of its span (4.157 ns) and at the median of its flops (3.823 ns, gate spread 0.190 ns), and both still failed, with CSR 0.2 ns behind the other gates.
The committed fix keeps FRONT on the west tap at the median of its flops and hangs CSR's gate on the tap's net within a pitch, both set in ``flow/variants/compact.mk`` (``CLOCK_WEST_REGIONS``, ``CLOCK_WEST_HANG``), so that the base outline's trunk is built as before.

.. list-table::
   :header-rows: 1

   * - figure
     - c15 (1.0 flow)
     - c19 as merged
     - c19 committed
   * - global-route overflow (tracks)
     - 5
     - 1,665
     - 2,260 (226 edges short of tracks)
   * - detailed router violations
     - 0
     - 0
     - 0
   * - clk_core insertion, skew (ns)
     - 3.485, 0.482
     - 3.938, 0.448
     - 3.576, 0.448
   * - gate output spread (ns), gated flops
     - 0.168, 92.5%
     - 0.314, 92.5%
     - 0.066, 92.5%
   * - clk_smp, clk_rd insertion (ns)
     - 1.679, 1.264
     - 1.656, 1.127
     - 1.655, 1.126
   * - worst SRAM input slew at ss (ns)
     - 0.339
     - not read
     - 0.358
   * - ECO stage misses left
     - 0
     - not read
     - 116 (58 slew misses at ss in each mode)

The committed layout meets the clock targets of the requirements, with 0.024 ns of insertion to spare, and the clock report fails two plan figures, OUT's mean of 3.475 ns (plan 3.30 +/- 0.15) and FRONT's latest sink at 3.576 ns (plan 3.45 +/- 0.10).
clk_rd's plan figure was revised from the structure, as the base plan's was: the edge buffer at the pin drives 0.25 mm to the branch in place of the base outline's 0.7 mm, which is about 0.11 pF less at the trunk head's 0.24 fF/um and about 0.05 ns at the inverter slopes of the compact budget, so the plan is 1.25 +/- 0.15 ns.

Open
----

The global route is no longer clean, which c15 was kept for, and the router dropped the wide rule on six clock nets to ease it.
The ECO stage left 58 pins over the 0.5 ns transition limit at ss in each mode.
Because the clock report fails, ``make handoff VARIANT=compact`` did not copy the views, and handoff/compact is not committed.
``signoff run signoff/etr.toml -D variant=compact --only slack,electrical,clocks,routing,antenna,placement,rebuilt -j 4 --out build/signoff-c19`` ended::

   PASS  slack        42 of 42 items passed, 123 s
   FAIL  electrical   11 of 19 items passed, 123 s
   PASS  routing      6 of 6 items passed, 161 s
   PASS  clocks       16 of 16 items passed, 223 s
   figures: ... setup_slack_ns=0.88936 hold_slack_ns=0.10994
   SIGNOFF FAIL etr (not signed off): 5 passed; failed: electrical, rebuilt

Electrical fails on 86 pins over the slew limit at ss (worst ``load_slew29932/A`` at 2.583 ns) and 6 over their capacitance (worst ``load_slew29931/X`` at 474.8 fF against 353.4 fF), and rebuilt fails because handoff/compact holds no views.
Placement and antenna passed.

c20
---

c20 is the compact outline built on the flow of release 1.0.1's layout r15, after main was merged again (commit ``37b12d2``: slew bounds in the balance, region delays below the gate's inverter, test_mode's tree and the via resistance in the ECO stage).
Its clock step read clk_core sinks from 2.456 to 3.547 ns (1.091 ns of skew), delayed BANK2, BANK3 and OUT and 55 leaves, and ended at 2.673 to 3.547 ns, 0.874 ns against the 0.6 ns limit::

   clock eco of 5_route.odb: clk_core sinks 2.456 to 3.547 ns at ss, skew 1.091 ns
   116 nets rerouted; sinks 2.673 to 3.547 ns, skew 0.874 ns
   misses remain: 14

The clock report failed, so no compact hand-off view was written, and the cause of the early sinks was not read before the work stopped.
