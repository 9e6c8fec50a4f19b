r9: leaves held for the tt slew limit
=====================================

r7 met the insertion but left 1,949 clock pins over sign-off's 150 ps slew limit at tt.
r8 held the leaves to 0.11 pF of estimated load and split any leaf whose load, estimated after placement, exceeded 0.10 pF (25 of them).
Sign-off's clocks check then passed all 16 items, with setup +1.513 ns and hold +0.141 ns, but the clock report failed the gate output spread (0.259 ns against 0.25).
The FRONT gate, reached from the west tap through a repeater and a polarity inverter, put its output 0.26 ns after the array gates, and the balancing then delayed CORR's gate to follow it, which made a CORR flop the latest sink (3.594 ns).

r9 hangs every west gate within three quarters of a pitch of the tap on the tap's net itself, so FRONT and CSR lose two inverters each.

.. list-table::
   :header-rows: 1

   * - point (ns, routed)
     - r8
     - r9
   * - FRONT gate output
     - 2.157
     - 1.852
   * - gate outputs
     - 1.898 to 2.157
     - 1.852 to 2.061
   * - insertion
     - 3.594
     - 3.527
   * - skew
     - 0.576
     - 0.495

The clock report passed on r9.
Its latest sink was a FRONT flop behind a region delay buffer that the balancing had chosen with an overshoot, which the next run removed.
