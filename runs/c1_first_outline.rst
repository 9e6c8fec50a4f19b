c1: first compact outline
=========================

The first compact floorplan kept the data flow and the array of the release and shrank every band and channel to fit a die of 2,320.70 by 1,933.92 um (``flow/README.rst``, section Compact outline).
The west band was 620 um wide and the east band 254 um, and the five horizontal channels came to 29.08, 66.46, 52.66, 66.46 and 31.34 um from the bottom up, with the base's routing adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to met4).
Global placement read 61.1% and the floorplan check passed.

Global routing ended with overflow on 7,114 gcell edges::

   [INFO GRT-9038] Overflow: 12163 tracks on 7114 gcell edges, 2394 edges short of tracks.
   [INFO GRT-9011] Tightest area (731.4, 979.8) (759.0, 1007.4) um: 137% of what detailed routing can fill; 2.4% of the die is above 100%.

The congestion map (``c1_congestion.png``, from the router's last congestion report) shows the overflow in the write channel between records 1 and 2 and in both read channels, and the placement (``c1_place_units.png``) shows the bank logic packed into the read channels.
The tightest area is the mouth of the write channel at the west column's ``din0`` pins.
Its report names the branch nets of the FRONT clock tree, whose region middle fell into that channel, beside the write data and address of banks 2 and 4.
The channel carries 152 write port pins and had logic in it as well, so the next runs kept logic out of it.

.. list-table::
   :header-rows: 1

   * - figure
     - c1
   * - global placement utilization
     - 61.1%
   * - overflow (tracks, gcell edges)
     - 12,163 on 7,114
   * - tightest area
     - 137%

The clock was not judged on this run, and it went no further than global routing.
