r6: recorded sign-off
=====================

The layout of r5, with the unread upper byte of reg_wdata allowed and the crossings listed, went through the whole sign-off run again with ``--record`` (21 minutes).
Its figures are in ``signoff.csv``::

   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=1.0755 hold_slack_ns=0.16533 cell_area_um2=4.0406e+05 power_mw=112.73
   SIGNOFF OPEN etr (not signed off): 28 passed; open: mutants

Every sign-off check passed but the mutant score, which stands in ``signoff/pending``.
The design is not signed off: the project's own clock target on clk_core insertion (4.84 ns against 3.6 ns) is still missed, as ``doc/clocking.rst`` explains.

``make signoff THREADS=8`` from a clean clone of commit ``c464f23`` rebuilt the layout from the RTL and gave the same verdict, SIGNOFF OPEN with 28 checks passing, and its record check found every main figure within 2% of ``signoff.csv``.
The scan shift and four-state checks passed in that run, and the clock report failed on the insertion miss alone (4.840 ns over 3.600 ns).
