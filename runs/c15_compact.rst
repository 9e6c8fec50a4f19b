c15: the compact outline routed, repaired and timed
===================================================

c15 is the compact floorplan of ``flow/variants/compact.mk`` as committed, built from the netlist of the release with ``make route``, ``make gds``, ``make views`` and ``make clock-report``, each with ``VARIANT=compact THREADS=4`` (about 3 minutes in all).
The layout is in ``build/flow-compact``.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (base)
     - c15 (compact)
   * - die (um), area (um2)
     - 2,677.66 by 2,235.84, 5,986,819
     - 2,320.70 by 1,933.92, 4,488,048
   * - utilization at global placement, routed
     - 46.1%, 47%
     - 61.1%, 62%
   * - standard cells, area without taps and fill (um2)
     - 413,363
     - 408,756
   * - global route overflow (tracks)
     - 4,123
     - 5
   * - detailed router violations
     - 0
     - 0
   * - wire length (um)
     - 2,357,700
     - 2,574,843
   * - setup WNS, hold (ns, sign-off)
     - +1.522, +0.173
     - +1.222, +0.176
   * - clk_core insertion, skew (ns)
     - 3.483, 0.554
     - 3.485, 0.482
   * - gate output spread (ns), gated flops
     - 0.185, 92.5%
     - 0.168, 92.5%
   * - clk_smp, clk_rd insertion (ns)
     - 1.746, 1.733
     - 1.679, 1.264
   * - worst SRAM input slew at ss (ns)
     - 0.359
     - 0.339

The ECO stage found no miss in either mode at any corner and wrote the database unchanged (worst setup +1.045 ns at ss, worst hold +0.092 ns in shift mode at ff, by its own extraction).
``signoff run signoff/etr.toml -D variant=compact --only slack,electrical -j 4 --out build/signoff-compact-slack`` ended::

   PASS  electrical   19 of 19 items passed, 97 s
   PASS  slack        42 of 42 items passed, 97 s
   figures: period_ns=13.333 setup_slack_ns=1.2217 hold_slack_ns=0.17596
   SIGNOFF PARTIAL etr (not signed off): 2 passed; ...

The clock report (``clock_report_c15.txt``) passed against the requirements and against the compact plan (``doc/clock_plan_compact.csv``), and so did the reports at tt and ff (insertion 1.949 and 1.321 ns, skew 0.307 and 0.223 ns).
``make test-clock-report VARIANT=compact`` and ``make sram-slew VARIANT=compact`` passed.
The placed netlist was proved equal to the RTL, and the shift-mode exception check, its case and the floorplan check's case passed on the compact build, as did the early sign-off run on its placed DEF.
The whole sign-off run of the compact variant was not made here.

Clock margin
------------

The compact plan aimed at more margin than r12 left.
Skew came to 0.482 ns, 0.118 ns under its limit against 0.046 ns in r12, but the insertion of 3.485 ns leaves 0.115 ns, as r12 did.
The latest sink is ``u_front.upd_valid[7]`` at 3.485 ns, one of the FRONT flops that feed the odd banks from the east band, 1.4 mm from the branch inverter at FRONT's middle.
The farthest sink is ``u_bank1.write_data[18]`` at 3,888 um from the clk_core pin, which is farther than r12's 3,665 um, because the odd banks' logic that does not fit the read channels sits in the east band.
Three layouts were tried against it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion, skew (ns)
   * - c14
     - east column mirrored, write ports at the bands
     - 3.327, 0.452 estimated at global route, with 2,110 tracks of overflow
   * - c15
     - as committed
     - 3.485, 0.482 routed
   * - c16
     - west band 640 um, east band 174 um, to keep the odd banks' logic nearer the middle
     - 3.600, 0.500 routed (151 tracks of overflow at global route)
   * - c17
     - placement density 0.50, to hold more of each record's logic in its read channel
     - 3.374, 0.582 routed (991 tracks of overflow, setup +0.760 ns at global route)
   * - c18
     - placement density 0.55
     - 3.440, 0.452 routed (1,639 tracks of overflow, setup +1.310 ns at global route)

c16 to c18 went on to detailed routing without a clean global route, to read the clock on the routed database, and each ended with no router violations.
c18 leaves more margin on both clock figures, but with 1,639 tracks over the adjusted capacity, and c17, between c15 and c18 in density, has a skew of 0.582 ns, so the clock figures move by about 0.1 ns from one placement to the next and a higher density is no reliable cure.
c15 was kept, since it alone meets the rule of a clean global route.

The insertion is set by the stages of the tree rather than by distance: the mux, two trunk stages, the gate, a head or post inverter, a stem, a branch and a leaf take 3.3 ns at ss wherever the sink lies, and the balance brings every region near the latest one.
A larger insertion margin on this outline would need a change of the clock structure, which was not made.
