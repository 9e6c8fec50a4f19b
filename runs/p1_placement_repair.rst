p1: repair on the placed wires in place of the placement's repeaters
===================================================================

Release 1.1 places 45,678 cells on the base outline and 44,622 on the compact one, against the requirements' figure of about 35,000 as placed (28,834 synthesized).
Of these, 14,204 (base) and 12,723 (compact) are ``rebuffer`` repeaters that the timing-driven global placement adds and keeps.
This record finds what they buy, replaces them by repair on the placed wires, and judges both outlines.
The before figures are those of the release 1.1 builds, the after figures those of commit ``f427d6a`` built with ``make gds THREADS=4`` on each outline, and the after columns' sign-off figures come from ``signoff run signoff/etr.toml [-D variant=compact] --only slack,electrical,power,placement -j 4``.
The release columns take timing and the electrical verdict from release 1.1's recorded runs (``release_1.1.rst``), and cells, area, power and leakage from ``--only power,placement`` on copies of the release builds (``-D layout=...``).
The trials named below were built to global route in folders of their own, from a copy of a variant's file with the one change, and are not kept as variants.
The sessions on saved databases were scratch scripts outside the repository.

What the repeaters buy
----------------------

The timing-driven placement repairs the netlist at overflows of 0.3 and 0.18, while its cells still lie close together, and keeps those repairs as the cells spread (base log of 3_3_place_gp)::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 81454.372 um^2 (+22.39%)
   [INFO GPL-1013] Total timing-driven delta area: 82711.83 (+22.73%)

On the base outline they are 8,317 buffers and 5,897 inverters in 8,017 trees, and after the spreading they no longer stand where the wires need them: the placed database still has 2,023 pins over the 0.5 ns limit, which the resize stage mends with 794 more buffers.
In a separate session on the release's final placement (``3_place.odb``), every repeater was removed by name and its tree's loads joined to the tree's root net (one inverter was kept in each of the 1,279 trees that inverted some of its loads), and the placement's estimate was timed at ss:

.. list-table::
   :header-rows: 1

   * - base, final placement of release 1.1
     - with the repeaters
     - without them
     - without them, after repair_design
   * - standard cells
     - 43,667
     - 30,732
     - 36,415
   * - pins over the slew limit, over the load limit
     - 2, 0
     - 38,455, 529
     - 0, 0
   * - nets over a limit
     - 2
     - 4,255
     - 0
   * - worst setup slack, ideal clocks (ns)
     - -0.433
     - -63.65
     - +0.181

Without them 4,255 nets miss a limit, and 2,227 of these are roots of repeater trees, so 5,790 of the 8,017 trees (72%) serve nets that meet 0.5 ns and their loads on their own.
repair_design on the placed wires mends every miss with 5,683 buffers and 1,174 resized cells, and the worst setup slack comes out better than with the repeaters.
Sizing first was tried in the same session: each driver of the 4,255 nets was given its largest size, which cleared 3,136 of them but put 754 nets before those drivers over the limit, and repair_design then needed 4,243 buffers with a worst slack of -0.796 ns.
The repair's own sizing was therefore kept.

Why the build without kept repairs crowded
------------------------------------------

With ``GPL_KEEP_OVERFLOW = 0`` (rebuilt on the base outline for this record) the placement spreads 363,864 um2 of cells to the target density, without the 22.7% that its repairs add, and the resize stage then adds 6,442 buffers into the finished placement.
Counted in bins of 27.6 um, that placement holds its cells in 1,215 bins (release 1,508) and has 534 bins over 50% density (release 345), and 46% of the repair's buffer area went into those full bins (release 22%).
Its global route ended with 4,304 tracks over on 2,725 gcell edges, 305 edges short of tracks, all in the array's channels.
The repeaters' area is what spreads the release's placement, and what they lack is only their place on the wires.

Fix
---

``flow/place_repair.tcl`` (``PRE_RESIZE_TCL``) keeps the placement with its repairs and takes the repeaters out before the resize stage:

- the buffers named ``rebuffer*`` go by ``remove_buffers`` with the list of their names, and the stage stops when that list is empty, since remove_buffers with no instance strips every buffer of the design (seen to stop on p1's resized base database, which has none left: ``place_repair: no buffer named rebuffer* in the placement, none removed``);
- the inverter trees are removed by name as in the session above, with one inverter kept per tree for the loads that it inverted;
- spare cells (``spare_*``) and cells under dont-touch are never in a list;
- repair_design then buffers the placed wires with buffers of drive 4 and up. On the compact outline it took 6,793 buffers with every size, 5,491 without drives 1 and 2, and 4,620 with drive 6 and up, for 1.7%, 1.9% and 2.2% more area.

On the compact outline the setup repair behind the tree then inserted 4,910 buffers after its sizing pass had met every end (-0.760 ns at the start, +0.418 ns after sizing, then 4,910 buffers inserted and 1,278 removed), which put the cell count back at 42,696 at global route.
Setup repair behind the tree and after global routing now sizes cells and swaps pins only (``SETUP_MOVE_SEQUENCE = size,swap`` in ``flow/config.mk``).
A first trial with ``size,swap,remap`` rebuilt cones of logic and added 674 logic cells on the base outline, so the rebuilding was left out.

The final netlists of both outlines were proved equal to the synthesized one by ``signoff run signoff/etr.toml [-D variant=compact] --only equiv`` (6 of 6 items passed on each), and ``make place`` still passes its checks, since the global placement is unchanged.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.1
     - base, p1
     - compact, release 1.1
     - compact, p1
   * - cells after the resize stage (``3_place.odb``)
     - 43,667
     - 35,532
     - 44,500
     - 35,186
   * - cells after routing (``5_route.odb``)
     - 45,656
     - 37,636
     - 44,430
     - 37,666
   * - cells as placed, final (sign-off)
     - 45,678
     - 37,674
     - 44,622
     - 38,254
   * - cell area (um2)
     - 499,140
     - 491,997
     - 484,476
     - 514,315
   * - power of the workload run (mW)
     - 118.4
     - 118.5
     - 121.24
     - 125.44
   * - standard-cell leakage at tt (uW), SRAMs apart (141.8 uW)
     - 0.234
     - 0.219
     - 0.228
     - 0.228
   * - routed wire length (um), detailed router
     - 2,435,652
     - 2,446,704
     - 2,777,497
     - 2,743,636
   * - global route: tracks over, gcell edges short
     - 3,267, 0
     - 2,260, 0
     - 2,267, 226
     - 2,557, 271
   * - nets routed more than twice their pins' span and 200 um longer
     - 2
     - 0
     - 24
     - 25
   * - worst setup slack at ss, worst hold slack (ns)
     - +1.318, +0.119
     - +1.033, +0.105
     - +1.149, +0.096
     - +0.485, +0.088
   * - sign-off electrical check
     - pass
     - fail: 3 clock pins, worst 0.513 ns
     - open: 1 clock pin at 0.503 ns
     - fail: 5 clock pins at ss, worst 0.873 ns
   * - ``make test-eco``
     - pass
     - fail, 8 misses left
     - fail, 4 misses left
     - fail, 26 misses left

Both outlines meet the aim of 38,500 cells as placed: 37,674 on the base outline and 38,254 on the compact one.
The cell area stays within 1.5% on the base outline, since the setup repair behind the tree now sizes the drivers that the repeaters had helped, and grows 6.2% on the compact one, whose setup repair sizes 11,239 cells.

The compact outline at global route
-----------------------------------

The compact outline's east read channels stay short of tracks.
Each east half of a read channel held 740 to 780 repair buffers in release 1.1 and holds 340 to 360 now, but ``scripts/congestion_nets.py`` and a count of the nets' pins over the 770 gcells whose usage passes their capacity show that 62% of their crossings lie on nets with no pin in that channel, mostly buffered nets from the banks' logic (even banks as well as odd ones) to the east band, which the channel carries whatever their repeaters::

   920 gcells over capacity, 2386 nets cross them, 27488 crossings
      19085  69.4%  load_slew
       2723   9.9%  max_cap
       1260   4.6%  (other driver)

The count of edges short also follows the router's convergence more than the placement: a trial with every buffer size and rebuilt logic ended at 1,305 tracks over and 2 edges short after 45 passes of the router, and the committed settings end at 271 after 25 passes, with the same overflow (about 330 edges short) after the first 24 passes of both.
A trial that legalized the placement with its repeaters in, took them out and legalized only the repair's new and resized cells around the held ones ended its global route at 2,017 tracks over and 61 edges short on the base outline and 2,685 and 342 on the compact one, so it was not kept.
An earlier build of that trial, which by a fault also released the taps, had ended at 0 edges short on both outlines, with 38,973 cells on the compact one: the edges short swing by hundreds between builds that differ by small moves of the placement.
The wider read channels of e3 and the placement without timing of e4 (``c21_compact.rst``) cleared the channels; both change the floorplan or FRONT's flops, and neither was tried on this flow.

What is open
------------

- The electrical check fails on both outlines on clock leaf inputs of FRONT. The clock report (``make build/flow/clock_report.txt``) passes on the base outline, and fails on the compact one with 15 failures: clk_core insertion 3.781 ns against 3.6 ns, skew 0.590 ns, and region means and FRONT's latest sink outside the plan, since the clock step delayed 351 leaves towards FRONT's latest sink (3.750 ns before the step). On the compact outline ``clock_branch_front_38`` reaches a leaf at (2,157, 469) um in the east band over 2,281 um, with 0.873 ns of slew at the leaf at ss, where release 1.1's farthest FRONT leaf stood at x = 2,120 um over 2,154 um. The global placement is the release's (the same database), and the resize stage's buffers moved FRONT's flops on the compact outline by 3.5 um on average and 18 um at most in legalization, which changed how ``clock_local.tcl`` groups the far ones: on the base outline ``clock_branch_front_37`` now drives 1,788 um of wire to a leaf in the read channel at y = 587 um and its twin in the write channel at y = 1,066 um, where the release's longest FRONT branch was 1,355 um. The earlier build of the trial above failed the electrical check on other clock pins instead (``clock_stem_bank0_0/A`` at 0.569 ns), so the clock's slew and insertion margins on these outlines are smaller than the moves that any change of the placement brings. The clock scripts were not changed here.
- ``--only routing,antenna,clocks`` passes on the base outline; on the compact one routing and antennas pass and the clocks check fails on clock slew at tt (21 of 6,625 clock pins over 150 ps, worst ``u_front.upd_valid[5]$_DFF_PP0_/CLK`` at 166.61 ps), behind the same far FRONT leaves.
- ``make test-eco`` fails on both outlines: the misses left are slew misses (4 a mode at ss on the base outline, 12 a mode at ss and 1 at tt on the compact one), where the layout's own ECO stage also left 3 (base) and 6 and 1 (compact) pins a mode over its 0.45 ns aim.
- The compact outline's global route is no better than release 1.1's (above), and its cell area and workload power are 6.2% and 3.5% higher.
- Returning the compact variant to release 1.1's flow would need ``PRE_RESIZE_TCL`` and ``SETUP_MOVE_SEQUENCE`` cleared in ``compact.mk``; that was not built.
- Not run: the whole sign-off, the clock report at tt and ff, DRC and LVS decks, ``make views``, and the project's scan and bench checks. The removal of repeaters by name has no test case in ``tests/cases``.
