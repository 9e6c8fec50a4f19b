c29 to c32: the compact outline on the release 1.2 flow
=========================================================

Runs c29 to c32 build the compact outline with the three changes of release 1.2 together: FRONT's flops by the array on a copy of FRONT's gate (``f1_front_regions.rst``), repair on the placed wires in place of the placement's repeaters (``p1_placement_repair.rst``) and the spare-cell islands (``s1_spare_cells.rst``).
Each was built with ``make gds VARIANT=compact THREADS=8`` and judged with ``make clock-report VARIANT=compact`` and ``signoff run signoff/etr.toml -D variant=compact --only slack,electrical,clocks``.
An earlier build with the first two changes and no spares, at four threads, ended its global route with no gcell edge short of tracks, but one clock pin of OUT's post chain at 0.503 ns (``clock_post_out_0/A``), and is not counted among these runs.

c29: the three changes on release 1.1's floorplan
--------------------------------------------------

With the spares in the east band and the bank channels, the global route ended with 2,521 tracks over on 1,877 gcell edges, 437 of them short of tracks, in the read channels between records 0 and 1 and between 2 and 3, as in c21.
The ECO stage ended with 10 setup misses at ss, worst -1.281 ns, after six rounds::

   misses after each round: 126, 90, 49, 22, 10, 10
   nets routed round a block and buffered along the route: 3, with 16 buffers

Sign-off's worst path runs from ``u_bank5.write_en`` to ``u_bank5.write_data[23]`` through the net ``net30327``, which the ECO stage's incremental routing had taken round an SRAM row and then buffered along its route, 20 buffers in all (-1.156 ns).
The cause is the crowding of the read channels, which the repairs cannot remove, so the channels were widened as in run e3 of release 1.1, which had cleared them at global route and failed only on FRONT's far flops, which the gate copy now serves.

c30: read channels of 78 um
----------------------------

The row gaps from the core bottom up became 20, 78, 35 and 78 um (25, 66, 50 and 66 um before), so the read channels are 78 um wide, the blocked write channel 35 um, and the top channel takes 4 um less.
The global route ended with 492 tracks over on 488 gcell edges and none short of tracks.
The clock failed instead: the ungated sinks of the west band needed seven branches, no more than one inverter drives, so the local tree hung them on the root net, which is the west trunk's last net and also feeds the gates of CORR, FRONT and CSR.
With seven ``clkinv_16`` inputs more on it, the three gates' clock inputs read 0.588 ns of slew at ss, their outputs came 0.36 ns after the array gates', and the clock report read an insertion of 3.692 ns and a skew of 1.286 ns.
In c29, as in every base build, the same region needed 13 or 14 branches and so had a head inverter and stems.

c31: one head inverter on a shared root net
--------------------------------------------

The local tree now gives a region whose root net also feeds other regions a head inverter and stems, whatever the number of its branches (``flow/clock_local.tcl``).
No base build is changed by the rule, since the base outline's ungated west region has 13 branches.

c32, a trial that was not kept, gave the ungated west region an inverter of its own beside the trunk's last one in place of the head and stem, which keeps its arrival.
Its clock report read 3.545 ns and 0.400 ns, but the balance then delayed CSR, FRONT and OUT by about 0.25 ns against the plan's region mean, and the clock pin ``clock_post_out_0/A`` read 0.538 ns at ss, so c31's rule was kept.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - c28 (release 1.1)
     - c29
     - c30
     - c31
     - c32
   * - global route: tracks over, edges short
     - 2,267, 226
     - 2,521, 437
     - 492, 0
     - 441, 0
     - 457, 0
   * - ECO stage: misses after each round
     - see ``c21_compact.rst``
     - 126, 90, 49, 22, 10, 10
     - 36, 22, 22
     - 4, 0
     - 18, 2, 2
   * - clk_core insertion, skew (ns)
     - 3.505, 0.493
     - 3.460, 0.444
     - 3.692, 1.286
     - 3.560, 0.400
     - 3.545, 0.400
   * - gate output spread (ns)
     - 0.082
     - 0.061
     - 0.362
     - 0.052
     - not read
   * - setup, hold (ns)
     - +1.149, +0.096
     - -1.156, +0.097
     - +0.803, +0.110
     - +0.457, +0.090
     - +0.479, +0.105
   * - sign-off electrical check
     - open: one clock pin at 0.503 ns
     - pass
     - fail: 11 pins, worst 0.588 ns
     - pass
     - fail: one clock pin at 0.538 ns
   * - clock report
     - pass
     - fail: a branch of 1,409 um
     - fail: four items
     - fail: three plan points
     - fail: four plan points

c31 is not kept either: its rows put the pins of four SRAMs 22.2 and 24.4 um from the core boundary, which the floorplan check of ``make place`` refuses, so the compact rows are back at release 1.1's and the compact outline has no passing layout yet.
Its clock report fails on three points of the compact trunk plan, each within the requirements: the gate clock input of CSR at 1.382 ns against 1.28 +/- 0.10 ns, BANK1's region mean at 3.357 ns against 3.20 +/- 0.15 ns, and the largest arrival, in the ungated region, at 3.560 ns against 3.45 +/- 0.10 ns.
The head and stem of the ungated west region put its sinks two stages later, and the balance brings the other regions after them, so the insertion leaves only 0.04 ns of the 3.6 ns limit.
The plan figures were not changed to match the layout, so the clock report's failure stands, and with it ``make signoff VARIANT=compact``.
No whole or release run was made on c31.
