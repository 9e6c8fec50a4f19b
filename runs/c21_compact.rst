c20 to c28: the compact outline closed on the 1.0.1 flow
=======================================================

These runs take the compact floorplan of c15 (``flow/variants/compact.mk``) through the flow of release 1.0.1 and then through the corrections that they found.
Each was built with ``make views VARIANT=compact`` on eight to fourteen threads from the synthesized netlist of the frozen RTL, and judged by ``signoff run signoff/etr.toml -D variant=compact`` with ``--only slack,electrical,clocks`` (and routing and antenna where named), and by the clock report against ``doc/clock_plan_compact.csv``.
The runs named e1 to e14 were trials of one change each to c21's settings, built in folders of their own from a copy of ``compact.mk`` with that change; they are not kept as variants.
c28 is the layout of release 1.1's compact variant, and its whole sign-off run is in ``release_1.1.rst``.

c20: the cause of the early sinks
---------------------------------

c20's clock step read clk_core sinks from 2.456 to 3.547 ns (``c19_merged_flow.rst``).
The early ones were the UNGATED sinks east of the array, whose mean the placement's balance left at 2.58 ns while every other region's lay between 2.99 and 3.17 ns.
The balance delays an ungated region with one buffer ahead of its seven branch inverters, whose inputs (0.04 pF each) are 0.29 pF; since release 1.0.1 it takes no size that puts more than 0.4 ns of slew on those inputs, and ``clkbuf_16``, the only size that stayed under it, read 0.452 ns there in the placement's estimate.
So no delay was placed, the inverters were left at their size, and the region was settled 0.59 ns early.

The balance now places such a region's delay ahead of the trunk inverter that feeds its tops alone, whose input is one pin, and a later round may add a second stage there (commit ``6493efc``).
In c21 two stages brought UNGATED east to a mean of 3.158 ns at placement, and the clock step began at a skew of 0.660 ns in place of 1.091 ns.
The base outline has no region that reaches this case: its layout, rebuilt with the change, gave a DEF and GDS identical to r15's.

c21: plan figures and the routing of the east read channels
-----------------------------------------------------------

c21's clock report met every clock target (insertion 3.463 ns, skew 0.451 ns, gate outputs 0.082 ns apart, 92.5% of the flops gated), but read three plan figures outside their bands: the gate clock inputs at 1.26 to 1.34 ns against a plan of 1.38 ns, BANK3's mean at 3.107 ns against 3.30 ns, and, at first, the gate outputs near their lower edge.
The plan's own element budget (``doc/clocking.rst``, Compact outline) sums to 1.28 ns at a gate's clock input (0.60 + 0.35 + 0.30 + 0.03 ns) and 1.83 ns at its output, and to 3.28 ns at the farthest sink, below the plan's region mean of 3.30 ns, which a mean cannot exceed.
The plan figures were therefore set to the budget's sums: gate clock inputs 1.28 ns, gate outputs 1.83 ns, and a region mean of 3.20 ns, the farthest-sink sum less half a branch's wire; the tolerances were kept (commit ``c847624``).

Sign-off's electrical check failed on 22 pins over the 0.5 ns slew limit at ss (worst ``load_slew30016/A`` at 3.25 ns) and one output over its load (``load_slew30015/X``, 406.9 fF against 198.7 fF).
Each lay on a net that the detailed router took about 2 mm round the top or bottom SRAM row, up the middle channel and along the core edge, although its pins lay 140 to 250 um apart in an east read channel: ``net28604`` was routed 2,495 um for a span of 137 um.
The routed layout before the ECO stage held 24 such nets (1.8 to 2.5 mm for spans of 0.3 to 0.8 mm); the ECO stage split them with buffers, and the new nets were again routed round the row.

The congestion map of c21's global route (``c21_congestion.png``) shows the overflow in the read channels between records 0 and 1 and between 2 and 3, at their east ends and at their mouths on the middle channel: 2,267 tracks over on 1,682 gcell edges, 226 edges short of tracks, and a tightest area of 134% at (2,015, 1,463) um.
``scripts/congestion_nets.py`` counted the nets that cross the 1,039 gcells over capacity by the cell that drives them: 63.3% of the crossings are nets driven by ``rebuffer`` cells, the repeaters of timing repair, 17.1% by ``load_slew`` buffers of the slew repair, and 7% by the clock branches of the four banks.
c15, on the 1.0 flow with the same floorplan, had 5 tracks over.

The whole sign-off run of c21 under the name ``etr-compact``, with the electrical check listed as pending, ended ``SIGNOFF OPEN etr-compact (not signed off): 29 passed; open: electrical``: DRC, LVS, antennas, IR, power and every other check passed.

Trials against the crowded read channels
----------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change to c21
     - global route (tracks over, edges short)
     - detoured nets (route, ECO)
     - clk_core insertion, skew (ns)
     - what it left
   * - e1
     - west band 520 um, east band 40 um wider
     - 1,661, 107
     - not routed
     - not measured
     - judged at global route
   * - e2
     - placement density 0.40
     - 1,325, 16
     - not routed
     - not measured
     - judged at global route
   * - e3
     - read channels 78 um, write channel 35 um, bottom gap 20 um
     - 528, 0
     - not counted
     - 3.794, 0.676
     - FRONT's latest sink at 3.757 ns before the clock step; region delays of ``clkbuf_1`` and ``clkbuf_2`` came out up to 0.35 ns later than the step foresaw
   * - e4
     - timing-driven placement off
     - 362, 0
     - 0, 0
     - 3.634, 0.545
     - 9 clock leaf inputs over the slew limit (worst 0.671 ns), FRONT's flops in the east band
   * - e5
     - e3 and e4
     - not kept
     - 10, 0
     - 3.617, 0.532
     - 11 clock leaf inputs over the slew limit (worst 0.750 ns); OUT's region delay 0.4 ns later than foreseen
   * - e6
     - global-route adjustments 0.45, 0.35, 0.1, 0.1, as the base outline's
     - 19,602 against the lower capacity, 418
     - 29, 3
     - 3.508, 0.448
     - 10 ECO misses
   * - e7
     - adjustments 0.3, 0.25, 0.1, 0.1
     - 10,463, 527
     - not counted
     - 3.540, 0.527
     - 12 ECO misses
   * - e8
     - e4, and a ``clkbuf_16`` half way along each branch that reaches beyond 1,000 um (22 branches)
     - as e4
     - not counted
     - 3.810, 0.779
     - no ECO miss, insertion over the limit
   * - e10, e11
     - FRONT's 845 flops in a placement region over the west band (c21 and e4)
     - 125,241 and 120,661
     - not routed
     - not measured
     - the placer set the rest of the core to a density of 0.54 and the global route failed, 1,871% at the region's edge
   * - e14
     - placement repairs not kept (``GPL_KEEP_OVERFLOW = 0``)
     - 2,080, 129, stopped (GRT-0232)
     - not routed
     - not measured
     - global route stopped
   * - c24
     - c23, and a rule of double spacing on the 19 branches that reach beyond 1,200 um
     - 2,424, 218
     - not counted
     - 3.486, 0.450
     - 4 leaf inputs over the limit (worst 0.605 ns), setup +0.568 ns, the clock report failed on one figure

The wider read channels and the placement without kept repairs cleared the channels, and e4 routed without a single detour, but both moved FRONT's flops that feed the odd banks and their 2 mm branches, and with them the insertion and the slew at the far leaves.
None of these changes was kept.

c22 and c23: the ECO stage judged on fresh parasitics, and buffers along a detour
--------------------------------------------------------------------------------

Reading the ECO stage's figures beside sign-off's showed that every round after the first had been judged, and repaired, on the parasitics of the first extraction: a SPEF read again under a name that the scenes already use changes no timing (seen in a probe that read the fast corner's file under the slow corner's name and found the slew unchanged).
The ECO stage now reads each later extraction into the scenes of its corner (commit ``1150f1a``).
On c21's routed layout its rounds then read 114, 54 and 20 misses where they had read 12, 4 and 4.

What the repairs leave on a net whose wire is more than twice its pins' span and 200 um longer is then mended along the route itself: the stage reads the net's wire from the database, finds the path to its farthest load, and places a buffer each 450 um along that path, on points off the macros, so that each new net follows the route that the router found and carries a part of its load; the repairs then go on, for up to eight rounds in all.
The base outline's ECO stage ends in its first round with no miss, so neither change reaches it, and its DEF was identical to r15's.

.. list-table::
   :header-rows: 1

   * - run
     - ECO stage
     - misses after each round (ECO stage, 0.45 ns aim)
     - pins over the slew limit at ss (sign-off), worst
   * - c21
     - as release 1.0.1
     - 12, 4, 4
     - 22, 3.252 ns (``load_slew30016/A``), and one output over its load
   * - c22
     - fresh parasitics, buffers each 700 um along a detour, one such round
     - 114, 54, 20, 12
     - 8, 0.619 ns (``route_buffer_net28737_330171/A``)
   * - c23
     - buffers each 450 um, repairs go on after them, eight rounds
     - 114, 54, 20, 14, 14, 10, 4, 4
     - 5, 0.514 ns (``clock_leaf_front_85/A``)

c25 to c28: the far leaves of FRONT
-----------------------------------

What c23 left were clock leaf inputs at the far ends of FRONT's branches that reach its flops in the east band, 1.6 to 2.1 mm from the branch inverters at FRONT's middle.
There the branch's wire is almost all of its load: ``clock_branch_front_47`` drives 2,055 um of wire and one leaf, with 0.36 ns of slew at its input, 0.43 ns at its output and 0.47 ns at the leaf, by the ECO stage's extraction, and 0.514 ns by sign-off's.
A repeater on such a branch ends its slew but adds a stage to the latest sinks of the block (e8), so the clock step instead makes the leaf smaller, which takes up to half of its input capacitance off the branch (commit ``1787726``): a leaf whose input slew passes 0.42 ns takes the size with the least input slew among those that keep each of its flops 0.1 ns inside the 3.6 ns insertion limit and within 0.27 ns of slew, the 150 ps that sign-off allows at a clock pin at tt scaled to ss.
The bound of 0.42 ns allows for sign-off's extraction, which read 8 to 16% more slew than the step's at these leaves.

.. list-table::
   :header-rows: 1

   * - run
     - leaf step
     - leaves resized
     - pins over the slew limit at ss (sign-off), worst
     - clk_core insertion, skew (ns)
   * - c25
     - leaves over 0.45 ns, none past the latest sink
     - 0
     - not judged: no leaf changed, so the layout is c23's
     - 3.462, 0.450
   * - c26
     - leaves over 0.42 ns, flops within 3.5 ns
     - 8
     - 1, 0.5029 ns (``clock_leaf_front_85/A``)
     - 3.505, 0.493
   * - c27
     - as c26, flops within 3.55 ns
     - 8
     - 2, 0.534 ns, and clock slew at tt 162 ps at ``u_front.upd_addr[36]``
     - 3.514, 0.502
   * - c28
     - as c26, and sinks within 0.27 ns of slew
     - 8
     - 1, 0.5029 ns (``clock_leaf_front_85/A``)
     - 3.505, 0.493

c28 is c26 rebuilt with the sink bound, and its layout is the same.
Its ECO stage ended with no miss at its aim of 0.45 ns (110, 38, 14, 6 and 0 after each round, one net buffered along its route with 5 buffers), its clock report passed every target and plan figure, and sign-off's slack and clocks checks passed (setup +1.149 ns, hold +0.096 ns).
The one pin left, ``clock_leaf_front_85/A`` at 0.5029 ns against 0.5 ns at ss in both modes, is listed as pending for the compact variant in ``signoff/pending``: making that leaf smaller still put its flops past 3.5 ns and over the clock slew limit at tt (c27), a repeater put the insertion over its limit (e8), and a wider spacing rule lengthened the branches' routes (c24).

What stays open
---------------

- The one clock pin 3 ps over the slew limit (above).
- The east read channels stay crowded: c28's global route is c21's (2,267 tracks over, 226 edges short of tracks), the detailed router ends without violations by routing about two dozen nets round an SRAM row, and the ECO stage mends them after routing.
- The ECO stage's case (``make test-eco VARIANT=compact``), which weakens the drivers of the SRAM address pins and of six loaded inverters on the routed layout before the clock step, ends with 4 misses left on the compact outline (102, 72, 18, 12, 18, 14, 8 and 4 after each round, three nets buffered along their routes): the planted setup, hold, load and SRAM slew misses were all repaired, and the two slew misses left in each mode lie on nets routed round an SRAM row.
  It passes on the base outline.
- Release 1.1's insertion margin on the compact outline is 0.095 ns (3.505 ns), less than the base outline's 0.145 ns.
