r12: stems in place of the trunk's last inverter, and a finer balance
=====================================================================

Below the array gates, r9 still ran six inverters: the post chain's head and its last inverter at the region's middle, then a head, stems, branches and leaves.
Where a region needs stems, its stems now take the place of the chain's last inverter, which keeps the polarity and saves two stages (0.35 ns on BANK0 and BANK1).
The first version of this (r10) left the pair in place, because it counted the region's loads after moving them, and its insertion and skew came to 3.581 and 0.589 ns.
With the count fixed (r11), the insertion fell to 3.481 ns, but the regions spread after routing to a skew of 0.672 ns (BANK3's earliest sink at 2.810 ns against CORR's latest at 3.481 ns).

The balancing was then tightened.
A delay buffer is now sized only under a ceiling at the latest region, the region means are brought within 0.12 ns of each other, and where every buffer adds too much, the inverter ahead of the region's tree is made smaller.

.. list-table::
   :header-rows: 1

   * - figure (ns, routed)
     - r9
     - r11
     - r12
   * - insertion
     - 3.527
     - 3.481
     - 3.483
   * - skew
     - 0.495
     - 0.672
     - 0.554
   * - gate output spread
     - 0.209
     - 0.103
     - 0.185
   * - clk_smp, clk_rd insertion
     - 1.743, 1.684
     - 1.746, 1.700
     - 1.746, 1.733

The farthest sink, ``u_bank1.memory.u_sram/clk1`` 3,665 um from the pin, arrives at 3.35 ns or less, and the latest is a CORR flop at 3.483 ns behind a head, a stem, a branch and a leaf (``doc/clocking.rst`` gives the budget).
Sign-off's slack, electrical and clocks checks passed: setup +1.522 ns, hold +0.173 ns, and every clock pin within 150 ps at tt.
The ECO stage found no miss and wrote the database unchanged.
