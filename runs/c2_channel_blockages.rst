c2 to c4: logic kept out of the channels
========================================

c1 overflowed in the channels between the SRAM rows, where the bank logic and the FRONT clock tree sat among the SRAM pins.
These runs kept logic out of some or all of those channels with soft blockages, as the release does for the channel between the columns.

c2 blocked the write channel between records 1 and 2, and mirrored the east column about its vertical axis so that its write ports faced the east band and the west column's faced the west band.
The write channel then ran clear, but the bank logic crowded further into the read channels, above all over the east column (``c2_congestion.png``)::

   [INFO GRT-9038] Overflow: 15120 tracks on 8228 gcell edges, 2872 edges short of tracks.
   [INFO GRT-9011] Tightest area (1918.2, 510.6) (1945.8, 538.2) um: 133% of what detailed routing can fill; 1.9% of the die is above 100%.

c3 blocked all three channels between the rows.
Its overflow fell to 3,870 tracks, but each record's logic moved into both bands, so that a bank region spanned the die and FRONT joined the array tap.
The clock report on its global route, with parasitics estimated from placement, read 4.132 ns of insertion and 0.696 ns of skew, against 3.327 and 0.452 ns for c2, and the run was dropped.
It also showed that ``clock_balance.tcl`` stopped where it had to delay an early gate, because its delay count was not global when the flow sources the script inside a proc; the script was corrected and c3 was run again with the fix.

c4 gave the read channels a partial blockage of 25% in place of a soft one, to thin the logic there without moving it out.
The detailed placer treats such a blockage as a hard one and failed on the taps under it::

   [WARNING DPL-9532] 1892 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_168_4333. Make the blockage -soft, or leave these cells out of it.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

.. list-table::
   :header-rows: 1

   * - figure (global route)
     - c1
     - c2
     - c3
     - c4
   * - blocked channels
     - none
     - write
     - all three
     - write, read at 25%
   * - east column
     - R0 family as base
     - mirrored
     - mirrored
     - mirrored
   * - overflow (tracks)
     - 12,163
     - 15,120
     - 3,870
     - not reached
   * - clk_core insertion, skew (estimated, ns)
     - not measured
     - 3.327, 0.452
     - 4.132, 0.696
     - not reached

The runs showed that each record's logic must stay beside its own SRAMs for the clock, so the read channels must hold it and the write channel need not.
