c5, c6 and c10: wider read channels and the routing adjustments
===============================================================

c2 showed the read channels as the crowded part once the write channel was blocked.
c5 moved height from the outer and write channels into the read channels: 22.18 um at the bottom, 80.26 um between records 3 and 2, 45.76 um between records 2 and 1, 73.36 um between records 1 and 0 and 24.44 um at the top, with the east column mirrored and the write channel blocked as in c2.

.. list-table::
   :header-rows: 1

   * - figure (global route)
     - c5
     - c6
     - c10
   * - routing adjustments, met1 to met4
     - 0.45, 0.35, 0.1, 0.1
     - 0.15, 0.15, 0.1, 0.1
     - 0.1 on each
   * - overflow (tracks)
     - 12,585
     - 1,305
     - 501
   * - tightest area
     - 132%
     - 128%
     - 127%
   * - share of the die above 100%
     - 2.7%
     - 3.0%
     - 2.9%
   * - clk_core insertion, skew (estimated, ns)
     - not measured
     - not measured
     - 3.713, 0.567

The wider read channels hardly changed the overflow (``c5_congestion.png``), which stayed over the east column's read channels and at the mouths beside the middle channel.
Lowering the adjustments (c6, c10) removed most of the overflow, because that is counted against the adjusted capacity, but the tightest area and the share of the die above what detailed routing can fill did not move, so the cause lay in the placement.
In c10 the FRONT region's middle moved east of the west column's middle, FRONT became an array region behind a post chain, and every region was balanced to its later mean.

The routing adjustments of the release keep 45% of met1 and 35% of met2 back so that the detailed router has less to do.
The router took 7 s for the base layout, so the compact outline keeps 10% back on every layer (``ROUTING_ADJUSTMENTS`` in ``flow/variants/compact.mk``), and its detailed route must still end without violations (c15).
