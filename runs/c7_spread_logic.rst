c7 to c11: bank logic spread out of the read channels
=====================================================

These runs thinned the logic in the read channels of c6, either by blocking one column's half of them or by a lower placement density, with routing adjustments of 0.15 (0.1 in c11).
c7a and c7b also narrowed the west band to 560 um, which widened the east band to 314 um.
Each was judged by the global route's overflow and by the region means that ``clock_balance.tcl`` prints at the tree stage, before routing.

.. list-table::
   :header-rows: 1

   * - run
     - change from c6
     - overflow (tracks)
     - tightest area
     - latest region mean before routing (ns)
   * - c7a
     - east column's half of both read channels blocked
     - 345
     - 119%
     - 3.597 (ungated west)
   * - c7b
     - west column's half of both read channels blocked
     - 4,677
     - 134%
     - 3.518 (CSR)
   * - c8
     - placement density 0.35
     - 306
     - 119%
     - 3.725 (FRONT)
   * - c9
     - placement density 0.30
     - 1,080
     - 128%
     - 3.589 (FRONT)
   * - c11
     - as c8, adjustments 0.1
     - 3
     - 120%
     - 3.725 (FRONT)

Every way of moving bank logic out of the read channels spread the bank and FRONT regions over the die.
In each run FRONT left the west tap for the array tap, and the region means before routing rose from about 3.2 ns (c2) to 3.5 to 3.7 ns, against the 3.6 ns insertion limit that the routed layout must meet.
None of these went on to detailed routing.
