Runs
====

Each layout run below went from the synthesized netlist to GDS with ``make gds THREADS=8`` (about 1.5 minutes) and was judged by the sign-off command on a copy of its DEF and GDS.
Timing figures are sign-off's, on parasitics that it extracted: setup is the worst slack at ss over both modes, hold the worst at any corner in either mode.
Overflow is the global router's count of tracks over the adjusted capacity (every such edge still had free tracks), and DRC counts the detailed router's markers and, where a whole run was made, the kit's deck.
Area is the standard-cell area without fill and taps, and utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - clock
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2), utilization
   * - `r1 <r1_stock_tree.rst>`_
     - stock tree from the mux
     - GDS, whole sign-off
     - +1.282
     - 0
     - -0.982 (shift, output)
     - 2,011
     - 0, deck 0
     - 395,564, 46.4%
   * - `r2 <r2_first_trunk.rst>`_
     - trunk, regions evened by delay buffers
     - GDS, slack and clocks
     - +1.440
     - 0
     - -0.294 (shift, input)
     - not kept
     - 0
     - not measured
   * - `r3 <r3_skew_bound.rst>`_
     - trunk, gates in the middle of their sinks, 0.1 ns skew bound
     - GDS, slack and clocks
     - +1.582
     - 0
     - -0.329 (shift, input)
     - 958
     - 0
     - not measured
   * - `r4 <r4_scan_chains.rst>`_
     - trunk, scan_clk chains, no skew bound
     - GDS, whole sign-off stopped by the netlist
     - +1.076
     - 0
     - +0.008
     - 833
     - 0
     - not measured
   * - `r5 <r5_whole.rst>`_
     - as r4, net names apart from instance names
     - GDS, whole sign-off
     - +1.075
     - 0
     - +0.165
     - 833
     - 0, deck 0
     - 404,063, 46.5%

   * - `r6 <r6_recorded.rst>`_
     - as r5
     - GDS, whole sign-off, recorded
     - +1.075
     - 0
     - +0.165
     - 833
     - 0, deck 0
     - 404,063, 46.5%
   * - `r6, ECO <eco_r6.rst>`_
     - as r6, with the ECO stage, which found no miss
     - GDS from the routed database of r6, slack and electrical
     - +1.075
     - 0
     - +0.165
     - 833
     - 0
     - 404,063, 46.5%
   * - `r7 <r7_inverter_trunk.rst>`_
     - revised plan: inverter trunk to two taps, array gates at one tap, local trees of two levels
     - GDS, slack, electrical and clocks
     - +1.449
     - 0
     - +0.182
     - not kept
     - not kept
     - not measured
   * - r8 (`r9 <r9_leaf_loads.rst>`_)
     - as r7, leaves of 0.11 pF and split above 0.10 pF
     - GDS, slack, electrical and clocks
     - +1.513
     - 0
     - +0.141
     - not kept
     - not kept
     - not measured
   * - `r9 <r9_leaf_loads.rst>`_
     - as r8, near west gates on the tap's net
     - GDS, clock report
     - not measured
     - not measured
     - not measured
     - not kept
     - not kept
     - not measured
   * - r10, r11 (`r12 <r12_balance.rst>`_)
     - as r9, with the ECO stage; stems in place of the trunk's last inverter
     - GDS, clock report
     - not measured
     - not measured
     - not measured
     - not kept
     - not kept
     - not measured
   * - `r12 <r12_balance.rst>`_
     - as r11, balance to 0.12 ns with a ceiling and smaller inverters
     - GDS, whole sign-off
     - +1.522
     - 0
     - +0.173
     - 4,123
     - 0, deck 0
     - 413,363, 46.7%
   * - r13a (`r13 <r13_slew_limit.rst>`_)
     - as r12, 0.5 ns transition limit, stitching fix
     - GDS, slack and electrical
     - +1.396
     - 0
     - +0.162
     - not kept
     - 0
     - not measured
   * - r13b (`r13 <r13_clock.rst>`_)
     - as r13 without the wide rule on the new nets
     - GDS, clock report
     - not measured
     - not measured
     - not measured
     - 3,079
     - 0
     - not measured
   * - `r13 <r13_clock.rst>`_
     - edge muxes at their pins, wide rule down to the branches, the ECO stage's clock step
     - GDS, whole sign-off
     - +1.314
     - 0
     - +0.152
     - 2,730
     - 0, deck 0
     - 474,763, 47.7%
   * - `r14 <r15_recorded.rst>`_
     - as r13, gates keep their load
     - GDS, whole sign-off failed on slew
     - +1.201
     - 0
     - +0.103
     - 2,673
     - 0, deck 0
     - 472,059, 47.7%
   * - `r15 <r15_recorded.rst>`_
     - as r14, slew bounds in the balance, test_mode's tree and via resistance in the ECO stage
     - GDS, whole sign-off
     - +1.318
     - 0
     - +0.119
     - 3,267
     - 0, deck 0
     - 499,140, 48.1%

The synthesis and first placement are recorded in ``synthesis.rst``, and the timing models of r6 are compared with flat timing in ``models_r6.rst``.
The timing models of r12, r13 and r15 are compared the same way in ``models_r12.rst``, ``models_r13.rst`` and ``models_r15.rst``.
``r6_constraints.rst`` records sign-off's timing checks of the r6 layout under the constraints of design review rows R16 to R18, with no new layout.
``release_1.0.rst`` records the release runs of commit ``aa4ca5b`` from a clean clone.
``release_1.0.1.rst`` records the release runs of commit ``39efab0`` from a clean clone beside the checkout.
``clock_report_r15.txt`` is the clock report of r15 at ss, and ``r15_layout_*.png`` are its pictures.
Runs r7 to r12 are the attempts at the clk_core insertion delay under the revised trunk plan (``doc/clocking.rst``), each judged by the clock report on its routed layout, and the runs in brackets are recorded in the record named.
``routed_layout.png`` shows the routed block of r5.

Pictures
--------

``make pictures`` draws a routed DEF (``build/flow/etr.def`` unless ``PICTURE_DEF`` names another) in four pictures.
``scripts/layout_pictures.py`` reads the layout in OpenROAD's Python session and ImageMagick renders its drawings.
Units come from the top-level instance names, and a cell named by synthesis or repair takes the unit of the registers that it feeds.
Clock cells, regions and sinks are found by tracing the clock nets from the clock ports through buffers, inverters, muxes and gates.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``r6_layout_units.png``
     - standard cells coloured by unit, with the SRAMs and pin groups labelled
   * - ``r6_layout_clock_regions.png``
     - flops and SRAM clock pins coloured by the regional gate or clock that drives them
   * - ``r6_layout_clock_trunk.png``
     - clock ports, muxes, trunk, gates and local trees, each net drawn from its driver to every load
   * - ``r6_layout_small.png``
     - the unit picture at 320 pixels, without a legend
   * - ``r12_layout_units.png``
     - as for r6, on the routed layout of r12
   * - ``r12_layout_clock_regions.png``
     - as for r6, on the routed layout of r12
   * - ``r12_layout_clock_trunk.png``
     - the inverter trunk, the array and west taps, gates, post and head inverters and stems in full, with branches, leaves and their nets drawn faint
   * - ``r12_layout_small.png``
     - as for r6, on the routed layout of r12

The r6 pictures were drawn from the routed DEF of r6 with ``make pictures PICTURE_DEF=<r6 DEF> PICTURE_STEM=runs/r6_layout PICTURE_TITLE="r6, routed"``.
The r12 pictures were drawn the same way from the routed DEF of r12 (``PICTURE_STEM=runs/r12_layout PICTURE_TITLE="r12, routed"``), after the clock cells were classed by the names that the r12 trunk and local trees give them.
The r6 pictures are as drawn before that change.

Compact outline
---------------

The compact variant (``make ... VARIANT=compact``) places the same netlist in a die of at most 4.5e6 um2 (``flow/README.rst``, section Compact outline).
Its runs were judged at global routing, by the router's overflow against the adjusted capacity and by the clock report on parasitics estimated from placement, and only c15 to c18 went on to detailed routing.
Timing figures of c15 are sign-off's (slack and electrical checks), setup figures of c17 and c18 the flow's at global routing, and their clock figures the clock report's on the routed database.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2), utilization
   * - `c1 <c1_first_outline.rst>`_
     - first compact outline, no channel blocked
     - global route
     - not measured
     - not measured
     - not measured
     - 12,163
     - not routed
     - not measured, 61.1% placed
   * - `c2 <c2_channel_blockages.rst>`_
     - write channel blocked, east column mirrored
     - global route
     - not measured
     - not measured
     - not measured
     - 15,120
     - not routed
     - not measured
   * - `c3 <c2_channel_blockages.rst>`_
     - all channels between rows blocked
     - global route, clock 4.13 ns estimated
     - not measured
     - not measured
     - not measured
     - 3,870
     - not routed
     - not measured
   * - `c4 <c2_channel_blockages.rst>`_
     - read channels at 25% density
     - detailed placement, failed
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not measured
   * - `c5, c6, c10 <c5_wider_read_channels.rst>`_
     - wider read channels; adjustments 0.45, 0.15, 0.1
     - global route
     - not measured
     - not measured
     - not measured
     - 12,585, 1,305, 501
     - not routed
     - not measured
   * - `c7 to c11 <c7_spread_logic.rst>`_
     - half channels blocked or lower placement density
     - global route
     - not measured
     - not measured
     - not measured
     - 3 to 4,677
     - not routed
     - not measured
   * - `c12 to c14 <c12_unmirrored.rst>`_
     - east column as base, or c1's channels mirrored
     - global route
     - not measured
     - not measured
     - not measured
     - 5, 610, 2,110
     - not routed
     - not measured
   * - `c15 <c15_compact.rst>`_
     - c1's channels, write channel blocked, adjustments 0.1
     - GDS and views, slack and electrical
     - +1.222
     - 0
     - +0.176
     - 5
     - 0
     - 408,756, 61.8%
   * - `c16 <c15_compact.rst>`_
     - as c15, west band 640 um
     - detailed route, clock report
     - not measured
     - not measured
     - not measured
     - 151
     - 0
     - not measured
   * - `c17, c18 <c15_compact.rst>`_
     - as c15, placement density 0.50 and 0.55
     - detailed route, clock report
     - +0.760, +1.310 at global route
     - 0
     - not measured
     - 991, 1,639
     - 0
     - not measured
   * - `c19 <c19_merged_flow.rst>`_
     - as c15 on the 1.0.1 flow, FRONT and CSR on the west tap
     - GDS and views, clock report
     - +0.948 (ECO stage)
     - 0
     - +0.093 (ECO stage)
     - 2,260
     - 0
     - not measured

   * - `c20, c21 <c21_compact.rst>`_
     - as c19; c21 with the ungated east tap delayed ahead of its trunk inverter
     - c21: GDS and views, whole sign-off
     - +1.149
     - 0
     - +0.097
     - 2,267
     - 0, deck 0
     - 484,252, 63.4% placed
   * - `e1 to e14 <c21_compact.rst>`_
     - one change each to c21 against the crowded read channels
     - global route to GDS
     - not measured
     - not measured
     - not measured
     - 362 to 125,241
     - 0 where routed
     - not measured
   * - `c22 to c28 <c21_compact.rst>`_
     - as c21; ECO stage on fresh parasitics with buffers along detours, smaller far leaves
     - c28: GDS and views, whole sign-off
     - +1.149
     - 0
     - +0.096
     - 2,267
     - 0, deck 0
     - see ``release_1.1.rst``
   * - `p1, base <p1_placement_repair.rst>`_
     - release 1.1; placement's repeaters replaced by repair on the placed wires, setup repair by sizing
     - GDS, slack, electrical, power and placement
     - +1.033
     - 0
     - +0.105
     - 2,260
     - 0
     - 491,997, 48.0%
   * - `p1, compact <p1_placement_repair.rst>`_
     - as p1, base
     - GDS, slack, electrical, power and placement
     - +0.485
     - 0
     - +0.088
     - 2,557
     - 0
     - 514,315, 64.2%
   * - `f1, base <f1_front_regions.rst>`_
     - as r15, FRONT's flops by the array on a copy of its gate at the array tap
     - GDS, clock report, slack, electrical and clocks
     - +1.033
     - 0
     - +0.122
     - not read
     - 0
     - not measured
   * - `f1, compact <f1_front_regions.rst>`_
     - as c28, FRONT's flops by the array on a copy of its gate at the array tap
     - GDS, clock report, slack, electrical and clocks
     - +0.141
     - 0
     - +0.105
     - not read
     - 0
     - not measured

``c1_congestion.png``, ``c2_congestion.png``, ``c5_congestion.png`` and ``c15_congestion.png`` draw each run's last congestion report of the global router over its die and SRAMs (``scripts/congestion_picture.py``), ``c1_place_units.png`` and ``c15_place_units.png`` the placed cells by unit, and ``c15_layout_*.png`` the routed layout of c15 as for r12 (``make pictures VARIANT=compact PICTURE_STEM=runs/c15_layout PICTURE_TITLE="c15, routed"``).
The placed pictures were drawn the same way from ``build/flow-compact/etr_place.def``.
``clock_report_c15.txt`` is the clock report of c15.
``c21_congestion.png`` draws the global route of c21, which c22 to c28 share (``python3 scripts/congestion_picture.py --def build/flow-compact/etr_place.def --report build/flow-compact/reports/sky130hd/etr/base/congestion.rpt``), ``c21_place_units.png`` its placed cells by unit, and ``c28_layout_*.png`` the routed layout of c28, release 1.1's compact layout (``make pictures VARIANT=compact PICTURE_STEM=runs/c28_layout PICTURE_TITLE="c28, routed"``).

Spare cells
-----------

Run s1 builds both outlines of release 1.1 with the spare islands of ``flow/spares.tcl`` (``s1_spare_cells.rst``), and was judged by partial sign-off runs.
``s1_spares.png`` and ``s1_spares_compact.png`` draw its islands over the units of each routed layout (``make pictures``, as named in the record).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `s1 base <s1_spare_cells.rst>`_
     - r15 with 63 spare islands
     - GDS, partial sign-off
     - +0.985
     - 0
     - +0.109
     - 2,101
     - 0, deck 0
     - 507,050 in sign-off, of which 10,641.5 spares
   * - `s1 compact <s1_spare_cells.rst>`_
     - c28 with 78 spare islands
     - GDS, partial sign-off
     - +0.795
     - 0
     - +0.076
     - 1,716
     - 0, deck 0
     - 497,550 in sign-off, of which 13,175.1 spares

Release 1.2 runs, from c31's rows on (``c33_compact_clock.rst``).
Setup and hold are sign-off's where a sign-off run was made, else the ECO stage's own figures at ss after its last round (marked ECO); hold is the worst at any corner.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `c33 <c33_compact_clock.rst>`_
     - compact, c31's rows, balance bound
     - GDS, partial sign-off (slack, electrical, clocks)
     - +1.285
     - 0
     - +0.104
     - 465
     - 0
     - not read
   * - `c34 <c33_compact_clock.rst>`_
     - ungated chain at its tap, shared-net head beside its driver
     - GDS, sign-off antenna check
     - +1.197 (ECO)
     - 0
     - +0.099 (ECO)
     - 477
     - 0
     - not read
   * - `c37 <c33_compact_clock.rst>`_
     - diodes alone, bridges alone in the router
     - GDS
     - +1.049 (ECO)
     - 0
     - +0.100 (ECO)
     - 477
     - 0
     - not read
   * - `c38 <c33_compact_clock.rst>`_
     - ECO region delay beside its loads; release 1.2 compact
     - GDS, whole sign-off, release
     - +1.006
     - 0
     - +0.111
     - 477
     - 0, deck 0
     - 514,502
   * - `base6 <c33_compact_clock.rst>`_
     - base outline on c37's flow
     - GDS, sign-off electrical check (failed)
     - +1.569 (ECO)
     - 0
     - +0.085 (ECO)
     - 4,309
     - 0
     - not read
   * - `base7 <c33_compact_clock.rst>`_
     - base outline on c38's flow; release 1.2 base
     - GDS, whole sign-off, release
     - +1.711
     - 0
     - +0.152
     - 4,309
     - 0, deck 0
     - 505,310
   * - `L0 to L2 <c33_compact_clock.rst>`_
     - compact on release 1.1's rows: as is, one row taller, no islands between SRAM rows
     - global route
     - not read
     - not read
     - not read
     - 2,637, 1,117, 1,273 (408, 4 and 2 edges short)
     - not routed
     - not read

Release 1.3 runs, metal-only changes of base7 and c38 (``eco1_sat_irq.rst``).
Overflow does not apply, because only the touched nets are routed again; area is the cell area, unchanged by the change.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `eco1 first plan <eco1_sat_irq.rst>`_
     - base7 and c38, event from FRONT's pulse flops, nearest spares
     - ECO stage, partial sign-off on base (frozen, equiv, structure, crossings, placement, antenna, routing)
     - +1.569, +0.758 (ECO)
     - 0
     - +0.089, +0.100 (ECO)
     - not applicable
     - 0
     - not read; 8 and 7 nets over 0.5 ns of slew
   * - `eco1 base <eco1_sat_irq.rst>`_
     - base7, event from the banks' drop nets through ``sat_any``; release 1.3 base
     - whole sign-off (SIGNOFF PASS), release
     - +1.710
     - 0
     - +0.152
     - not applicable
     - 0, deck 0
     - 505,310
   * - `eco1 compact <eco1_sat_irq.rst>`_
     - c38, the same plan; release 1.3 compact
     - whole sign-off (goal nets_rerouted failed, bound since set to sign-off's count), release
     - +0.747
     - 0
     - +0.111
     - not applicable
     - 0, deck 0
     - 514,502

Release 1.4 runs, the 90 MHz grade on the base outline (``release_1.4.rst``).
Setup is the worst at ss in the functional mode and hold the worst at any corner, both from sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup WNS (ns)
     - hold (ns)
     - result
   * - `g1 <g1_90mhz.rst>`_
     - release 1.3's RTL and flow at 90 MHz
     - whole sign-off
     - +0.923
     - +0.088
     - bench (clk_smp at 70 MHz) and electrical (two clock stems at 0.5995 ns) failed
   * - `g2 <g1_90mhz.rst>`_
     - wide clock rule on met2, bench wrapper at 84 MHz
     - sign-off of electrical, slack, clocks and rebuilt
     - +0.899
     - +0.131
     - those checks passed; two clock plan points early
   * - `g3 <release_1.4.rst>`_
     - SRAM derates 2.2 at ss and 0.55 at ff
     - whole sign-off with ``--record``
     - +1.071
     - +0.180
     - SIGNOFF PASS, 30 passed

Release 1.6 runs, the read hold of every configuration (``r16_read_hold.rst``).
Setup is the worst at ss in the functional mode and hold the worst at any corner, both from sign-off, and the read hold is the worst reliance of the clock reports at any corner.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup WNS (ns)
     - hold (ns)
     - read hold (ns)
     - result
   * - `base7-eco2 <r16_read_hold.rst>`_
     - read clock ECO on release 1.3's base layout, 6 buffers
     - whole sign-off with ``--record``
     - +1.710
     - +0.152
     - -0.005 (ff)
     - SIGNOFF PASS, 31 passed
   * - `c38-eco2 <r16_read_hold.rst>`_
     - read clock ECO on release 1.3's compact layout, 7 buffers
     - whole sign-off with ``--record``
     - +0.747
     - +0.111
     - +0.007 (ff)
     - SIGNOFF PASS, 31 passed
   * - `g4 <r16_read_hold.rst>`_
     - g3's routed layout with the read step in its ECO stage
     - whole sign-off with ``--record``
     - +1.071
     - +0.180
     - -0.013 (ff)
     - SIGNOFF PASS, 30 passed
   * - `lp8 <r16_read_hold.rst>`_
     - lp7's routed layout with the read step in its ECO stage
     - whole sign-off with ``--record``
     - +0.520
     - +0.124
     - +0.048 (ff)
     - SIGNOFF PASS, 30 passed

Release 1.7's layouts, each from release 1.7's function with ``THREADS=4`` (``r17_revision.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup WNS (ns)
     - hold (ns)
     - read hold (ns)
     - result
   * - `base8 <r17_revision.rst>`_
     - the base outline, plan measured again
     - whole sign-off with ``--record``
     - +0.949
     - +0.175
     - +0.029 (ff)
     - SIGNOFF PASS, 30 passed
   * - `c39 <r17_revision.rst>`_
     - the compact outline, an inverter at the west tap, plan measured again
     - whole sign-off with ``--record``
     - +0.908
     - +0.096
     - +0.002 (ff)
     - SIGNOFF PASS, 30 passed
   * - `g5 <r17_revision.rst>`_
     - the 90 MHz grade
     - whole sign-off with ``--record``
     - +0.805
     - +0.129
     - +0.029 (ff)
     - SIGNOFF PASS, 30 passed
   * - `lp9 <r17_revision.rst>`_
     - the low-power revision, no chain inverter within 150 um of a region's middle
     - GDS and clock report
     - not run
     - not run
     - +0.050 (ss)
     - clock report FAIL, one branch of 1,649 um over 1,400 um; not signed off

Release 1.8's layouts, each from release 1.8's function with ``THREADS=4`` (``r18_revision.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup WNS (ns)
     - hold (ns)
     - read hold (ns)
     - result
   * - `base9 <r18_revision.rst>`_
     - the base outline, clk_rd's plan measured again
     - whole sign-off with ``--record``
     - +1.333
     - +0.127
     - +0.035 (ff)
     - SIGNOFF PASS, 30 passed
   * - `c40 <r18_revision.rst>`_
     - the compact outline, the gate outputs' plan measured again
     - whole sign-off with ``--record``
     - +0.770
     - +0.099
     - +0.009 (ff)
     - SIGNOFF PASS, 30 passed
   * - `g8 <r18_revision.rst>`_
     - the 90 MHz grade, leaves of at most 300 um, region plan measured again
     - whole sign-off with ``--record``
     - +0.872
     - +0.082
     - -0.001 (ff)
     - SIGNOFF PASS, 30 passed
   * - `lp10 <r18_revision.rst>`_
     - the low-power revision as in release 1.7
     - GDS and clock report
     - not run
     - not run
     - +0.293 (ss)
     - clock report FAIL, 51 failures (insertion 3.646 ns); not signed off
   * - `lpA to lpE <r18_revision.rst>`_
     - the wide rule on met1, leaf span, west hang and gate balance bounds
     - GDS and clock report (lpB: ECO stage)
     - not run
     - not run
     - +0.066 to +0.235
     - clock report FAIL in each; not signed off

Release 1.9's layouts, each from release 1.9's function with ``THREADS=4`` (``r19_revision.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup WNS (ns)
     - hold (ns)
     - read hold (ns)
     - result
   * - `base10 to base12 <r19_revision.rst>`_
     - the test's first forms: 13-bit operands in multipliers of their own (base10), operands clamped to 8 bits in the idle multiply-accumulates (base11), with the early and late sums widened (base12)
     - GDS and clock report
     - not run
     - not run
     - not run
     - clock report FAIL: insertion 3.653 ns (base10), plan figures (base11, base12)
   * - `base13 <r19_revision.rst>`_
     - the base outline, region mean and latest sink of the plan measured again
     - whole sign-off with ``--record``
     - +0.091
     - +0.087
     - +0.019 (ff)
     - SIGNOFF PASS, 30 passed
   * - `c41 to c43 <r19_revision.rst>`_
     - the compact outline with the first forms (c41, c42) and with release 1.9's (c43)
     - GDS and clock report
     - not run
     - not run
     - +0.147 (c43, ss)
     - clock report FAIL: read hold of u_bank3 and plan figures (c43)
   * - `c44 <r19_revision.rst>`_
     - read clock pins may end by 3.55 ns, plan measured again
     - whole sign-off with ``--record``
     - +0.622
     - +0.097
     - +0.011 (ff)
     - SIGNOFF PASS, 30 passed
   * - `g9 to g11 <r19_revision.rst>`_
     - the 90 MHz grade with the first forms
     - GDS and clock report
     - not run
     - not run
     - not run
     - clock report FAIL: insertion 3.917 ns (g9) and 3.652 ns (g11); g10 passed with the form of base11
   * - `g12 <r19_revision.rst>`_
     - the 90 MHz grade, gate outputs of the plan measured again
     - whole sign-off with ``--record``
     - +0.512
     - +0.102
     - -0.005 (ff)
     - SIGNOFF PASS, 30 passed
   * - `lp11 <r19_revision.rst>`_
     - the low-power revision as in release 1.8
     - whole sign-off with ``--record``
     - +0.685
     - +0.115
     - +0.062 (ff)
     - SIGNOFF FAIL, 29 passed: slew of 0.551 ns at the SCE pin of u_gate_sram0_rd's gate
   * - `lp12 <r19_revision.rst>`_
     - the low-power revision, the ECO stage's slew aim at 0.40 ns
     - whole sign-off with ``--record``
     - +0.686
     - +0.115
     - +0.062 (ff)
     - SIGNOFF PASS, 30 passed
