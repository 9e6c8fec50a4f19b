c12 to c15: the east column unmirrored
======================================

The mirrored east column of c2 to c11 turned its write ports to the east band, which drew the odd banks' logic and the FRONT flops that feed it to the east, and the FRONT region's middle with them.
These runs placed both columns in the release's orientations (R0 and MX by row), blocked the write channel, and took routing adjustments of 0.1.
c12 and c13 kept c5's channels, and c14 and c15 went back to those of c1 and c2 (29.08, 66.46, 52.66, 66.46 and 31.34 um).

.. list-table::
   :header-rows: 1

   * - figure (global route)
     - c12
     - c13
     - c14
     - c15
   * - channels
     - c5's
     - c5's
     - c1's
     - c1's
   * - east column
     - as base
     - as base
     - mirrored
     - as base
   * - write channel blocked
     - yes
     - no
     - yes
     - yes
   * - overflow (tracks)
     - 5
     - 610
     - 2,110
     - 5
   * - tightest area
     - 119%
     - 133%
     - 135%
     - 119%
   * - FRONT fed from
     - array tap
     - array tap
     - west tap
     - west tap
   * - clk_core insertion, skew (estimated, ns)
     - 3.639, 0.429
     - not measured
     - 3.327, 0.452
     - 3.369, 0.497

c15 kept FRONT on the west tap and routed globally with 5 tracks over the adjusted capacity on 5 gcell edges, all of which had free tracks (``c15_congestion.png``, ``c15_place_units.png``)::

   [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (1973.4, 1462.8) (2001.0, 1490.4) um: 119% of what detailed routing can fill; 3.0% of the die is above 100%.

Setup repair at global routing ended at +1.214 ns (r12: +1.280 ns), so c15 went on to detailed routing, which ended with no violations in 8 s.
c14 estimated 0.04 ns less insertion, but with 2,110 tracks of overflow.
The placement estimate reads about 0.13 ns of insertion and 0.10 ns of skew below the routed and extracted figures, as r12's global route read 3.348 and 0.451 ns against its routed 3.483 and 0.554 ns.
