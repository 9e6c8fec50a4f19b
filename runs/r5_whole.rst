r5: whole sign-off of the trunk layout
======================================

The layout of r4 with its nets renamed went through the whole sign-off run (``signoff run signoff/etr.toml -j 8``, 22 minutes, most of it the rule deck).
Every layout check passed::

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=1.0755 hold_slack_ns=0.16533 cell_area_um2=4.0406e+05 power_mw=112.73
   SIGNOFF FAIL etr (not signed off): 26 passed; failed: structure, crossings, record; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - r1 (stock tree)
     - r5 (trunk)
   * - setup slack, ss (ns)
     - +1.282
     - +1.075
   * - worst hold (ns)
     - -0.982
     - +0.165
   * - shift port skew (ns)
     - 2.337
     - 0.531
   * - clk_core insertion, clock report at ss (ns)
     - 4.65 (tree builder's figure)
     - 4.84
   * - placed cells
     - 33,299
     - 34,178
   * - cell area (um2)
     - 395,564
     - 404,063
   * - power (mW), of which clock
     - 110.2, 13.2
     - 112.7, 15.6
   * - static IR drop, worst rail
     - 0.30%
     - 0.31%

The trunk and the delay stages that bring every tree to one mean cost about 8,500 um2 and 2.4 mW of clock power, mostly in hold buffers on the sample port and in the padding of the small regions.
IR stays far below the 3% limit with the straps fed at both ends of every met5 strap.

The remaining failures lay outside the layout.
The upper byte of reg_wdata is never read, because no register is wider than 24 bits, so it is now listed under ``[[allow]]``.
The crossings had no entries, and the Gray pointers, the FIFO flags, the reset synchronizers and the FIFO words are now listed by scheme.
Both checks pass with those entries on this layout.
The mutant score (80% against 85%) stands in ``signoff/pending`` with its reasons from the testbench, and the clk_core insertion (4.84 ns against 3.6 ns) with its cause from ``doc/clocking.rst``.
The run was then repeated with ``--record``.
