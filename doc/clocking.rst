Clock distribution
==================

clk_core enters at the south-west corner and passes its clock mux (``u_mux_core``) beside the pin.
The mux drives two trunks of ``clkinv_16`` inverters, one to the array tap at the south-west corner of the SRAM array and one to the west tap in the west band.
The gates of the six regions over the array (the four record banks, the output region and FRONT_ARRAY) sit together at the array tap, so that they see their clock at one time, and each gated clock is carried on to the middle of its region by inverters of its own.
The gates of the west band (CORR, FRONT and CSR) sit at the middles of their regions and hang on the west trunk.
FRONT_ARRAY holds the FRONT flops that are placed by the SRAM banks that they feed, behind a copy of FRONT's gate that the clock step adds.
Below every gate, and below the two ungated taps, a local tree of two designed levels drives the sinks.
clk_smp and clk_rd get local trees of the same kind at their own edges, each fed by its mux beside its pin and one ``clkbuf_16``.
Every clock pin therefore drives one cell input over a wire of a few micrometres, and scan_clk drives one ``clkbuf_16`` at its pin, which feeds the chains to the three muxes.
The trees are built by ``flow/clock_trunk.tcl`` and ``flow/clock_local.tcl`` before the tree builder runs, which keeps them as built, and ``flow/clock_balance.tcl`` evens out the arrivals after it on placement estimates.
The ECO stage's clock step (``flow/clock_eco.tcl``) balances them again on the routed layout.
Every net from a mux or gate down to the branches carries the rule ``clock_trunk``, twice the width and spacing of met3 and met4.
All three find the gates, muxes and sinks by query.

This plan replaces the trunk plan of the RTL freeze (commit ``e2aff97``).
That plan buffered a star of ``clkbuf_16`` branches from one root buffer and left the local trees to the tree builder, which built binary trees of 6 to 8 levels below each gate.
Its routed layout (run r6) reached the gate outputs at 3.0 to 3.2 ns and the sinks at up to 4.84 ns, against the 3.6 ns that the requirements allow.
The revised structure was introduced at commit ``43e0fd8`` and is described here as built at the commit of the release.
The RTL is unchanged.

Structure
---------

.. list-table::
   :header-rows: 1

   * - element
     - cells
     - placement
   * - root
     - ``u_mux_core`` (``mux2_4``)
     - at the clk_core pin
   * - trunk
     - a head inverter beside the mux for each tap, then one inverter a pitch
     - along the L path that the macros disturb least
   * - array tap
     - the gates of BANK0 to BANK3, OUT and FRONT_ARRAY, and the first inverter of the chain to the east ungated sinks
     - south-west corner of the middles of the regions east of the west SRAM column's middle
   * - west tap
     - the gates of CORR, FRONT and CSR, and the trunk to the west ungated sinks
     - south-west corner of the middles of the west band's regions
   * - post chain
     - a head inverter beside each array gate, then one inverter a pitch to the region's middle
     - along the L path from the tap
   * - local tree
     - branch inverters at the region's middle, leaf inverters at the middles of their sinks
     - leaves placed at the middle of each group of sinks
   * - head and stems
     - a head inverter beside a gate and stem inverters beside it, where a gate drives the tree or more than eight branches are needed; a head for an ungated region whose root net also feeds gates
     - at the region's middle; the head of an ungated region on a shared root net beside that net's driver

A region is the set of sinks behind one gate, or one ungated tap.
The bank region BANKr holds the flops of record r and the four clock pins of its two SRAMs (``u_bank2r`` and ``u_bank2r+1``), and the ungated sinks are split at the middle of the SRAM array into a west and an east tap.
FRONT's flops are split by place at the middle of the west SRAM column, the line beyond which a region is taken to the array tap.
Those west of it stay in FRONT, and those east of it form FRONT_ARRAY; they are mostly the update registers (``u_front.upd_addr`` and the others) of the odd banks, which placement puts by their SRAM pins in the read channels and, on the compact outline, in the east band.
The clock step gives FRONT_ARRAY a second ``sdlclkp_4`` (``u_gate_front_array.u_gate``) on the nets of FRONT's enable and scan enable, so that both gates open in exactly the same cycles, and its enable is timed as every other gate's.
The RTL keeps one FRONT gate, and sign-off's equivalence checks prove the copy as an enable (``runs/f1_front_regions.rst``).
A region's middle is the middle of the span of its sinks, with the outer twentieth of them on each side left out.
A west gate within three quarters of a pitch of the west tap hangs on the tap's net itself, since a repeater there would need a second one for the polarity.
The sinks of a local tree are split in halves along the longer side until every group's estimated load, its wire included, is within the leaf load, and the leaves are grouped under branches the same way, four to six to a branch.
A leaf whose load estimated after placement still exceeds 0.10 pF is split in two.
Every sink sees the polarity of the mux output, because each path from the mux to a gate, and from a gate to a sink, passes an even number of inverters.
Where a chain would end with the wrong polarity, one more inverter is placed at its end.
Where the inverter at a chain's end feeds one region alone and the region needs stems, the stems take its place and are never added to it, so that stems, branches and leaves make three inverters from the opposite polarity or, with a head, four from the same.
An ungated region's chain starts with an inverter at its tap, beside the gates, and an ungated region whose root net also feeds gates (the west ungated sinks where the west trunk's last net reaches them with the right polarity) gets a head inverter beside that net's driver.
The array net then carries no wire towards the east ungated sinks, whose arrival the balance delays in any case: on the compact outline it had carried 530 um towards them, which put the array gates' clock inputs 0.07 ns behind the budget (run c33).
The west ungated chain still starts a quarter pitch from the west tap where the region's middle lies farther than that, as on the base outline (297 um), so there the west net carries 250 um towards it.
An inverted sink would see its rising edge half a period late and fail the clock report's insertion limit.

Loads and pitch
---------------

The figures come from the ss Liberty (``ss_100C_1v60``) at an input slew of 0.22 ns.
``clkinv_16`` has 0.041 pF of input capacitance, 0.10 ns of delay unloaded and 0.69 ns/pF of drive, against 0.26 ns and 1.08 ns/pF for ``clkbuf_16``, so an inverter chain takes about half the time of a buffer chain over the same wire.
A clock wire on met3 or met4 has about 0.215 pF/mm.
One inverter a millimetre drives about 0.26 pF, which takes about 0.3 ns and gives a slew under 0.35 ns at ss.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - trunk pitch
     - 1,000 um
     - about 0.3 ns a stage and a slew under 0.35 ns at ss
   * - leaf load
     - 0.11 pF, split above 0.10 pF after placement
     - the routed load is up to 40% above the estimate, and sign-off holds every clock pin to 150 ps of slew at tt
   * - branch load
     - 0.30 pF
     - about 0.3 ns a stage at ss
   * - branches below one inverter
     - 8
     - 0.33 pF of inputs
   * - branch wire
     - 1,400 um routed
     - the branch load of 0.30 pF taken as wire alone at 0.215 pF/mm, so that the leaves' inputs and the routing's detours come out of it; the clock report fails any longer branch

Balancing
---------

The gate outputs are brought within 0.15 ns of each other first, because routing adds about 0.1 ns to their spread.
An early gate gets a ``clkbuf`` at its clock input, of the size that brings it nearest to the latest gate without passing it.
The mean arrival of every clk_core region, the two ungated taps included, is then brought within 0.12 ns of the latest, by a delay buffer ahead of the gate where the gate outputs stay together, else by one below the gate after its head inverter, so that the gate keeps its load.
No delay may take a region's latest sink more than 20 ps past the latest sink of every other region, since a region whose sinks spread more than the others' would otherwise set the insertion delay: on the compact outline of run c31 the west ungated region, whose sinks spread 0.33 ns, got four delay buffers and its latest sink 0.22 ns past its mean.
The bound is read again in every round, so a region delayed after another may end up to 20 ps past that one's latest sink.
Where a delay would break the bound, a region's mean stays more than 0.12 ns early: on the placement's estimates the means of runs c33 to c38 ended 0.22 to 0.25 ns apart, and the routed skew before the ECO stage's clock step was 0.54 to 0.62 ns, so the skew limit rests on that step.
An ungated tap whose branch inverters are too heavy a load for a delay within the balance's slew bound of 0.4 ns is delayed ahead of the trunk inverter that feeds it alone, one or more stages, which only the compact outline's east tap needed (run c21).
Where every buffer adds too much, the inverters at the top of the region's tree are made smaller, as far as their loads stay under 0.4 ns of slew on the placement's estimate.
The inverter that a gate drives keeps its size, so that every gate keeps its load and the gate outputs stay together.
Routing spreads the regions again by up to 0.2 ns, because the placement's estimates leave out detours and the coupling of the routed wires.

The ECO stage's clock step therefore repeats the balance on the routed layout, extracted with the kit's maximum rules and timed at ss as the clock report times it.
Every clk_core sink should lie within 0.40 ns of the latest one, which leaves 0.2 ns of the skew limit for the difference between this extraction and sign-off's.
A region whose first sink is earlier gets a ``clkbuf`` below the inverter that its gate drives, of the size that brings its first sink latest while its last sink stays 30 ps inside the latest one and every pin that it drives stays under 0.45 ns of slew.
A region delay is refused where it would take the region's mean more than 50 ps past the latest mean of the other regions, because even a ``clkbuf_16`` adds about 0.22 ns and overshoots a small region, whose early leaves are then delayed one by one.
The region delay sits beside the loads of the inverter that the gate drives, so that the routed wire to them keeps its extracted parasitics and only a short new net is timed before it is routed.
Placed beside that inverter, it left the whole wire to OUT's region (900 um on the base outline) to be timed unrouted, and OUT's sinks came 0.23 ns later than scored, with 0.561 ns of slew at the next inverter (run base6).
A leaf whose sinks are still too early, typically one that drives only the clock pins of an SRAM, gets a ``clkbuf`` between it and its sinks, of the size that brings them nearest 80 ps past the bound with a slew under 0.22 ns at ss.
The step can only delay, so it does not lower the insertion delay, which the correlator's farthest leaves set.

The edge trees of clk_smp and clk_rd are kept short, so that the sample port's capture flops sit near the root of their forwarded clock.
The sample data may change 1.0 ns after clk_smp at the pin, so the layout still pads each sample input to the tree's 1.75 ns, with a third of the buffers that the frozen plan's 4.5 ns tree needed.
In shift mode every flop runs on scan_clk through its own functional tree, and the sign-off port skew (3% of 40 ns) is measured against the mean of all of them.
scan_clk therefore reaches the three muxes through ``clkbuf_16`` chains, and the chains to the clk_smp and clk_rd muxes are delayed until the three trees' sinks meet within 0.3 ns of one mean in shift mode.

Budget
------

The farthest clk_core sink is the second clock pin of ``u_bank1``'s SRAM (``clk1``), 3,665 um from the clk_core pin.
Its path runs through the array tap, the BANK0 gate and its post chain.
The table gives each element's share of its late arrival at ss with the 5% derates, as planned and as routed in r12, extracted with the kit's maximum rules; the path is built the same way in r15, and its routed figures were not measured again.

.. list-table::
   :header-rows: 1

   * - element
     - plan (ns)
     - routed (ns)
   * - pin and mux, driving two heads
     - 0.60
     - 0.61
   * - trunk head, 1,000 um
     - 0.35
     - 0.34
   * - trunk inverter, 750 um and the array tap's loads
     - 0.35
     - 0.36
   * - wire to the gate
     - 0.05
     - 0.05
   * - gate
     - 0.55
     - 0.58
   * - post head, 1,000 um and the stems
     - 0.40
     - 0.40
   * - stem
     - 0.40
     - 0.46
   * - branch
     - 0.35
     - 0.35
   * - leaf
     - 0.25
     - 0.20
   * - sum at the farthest sink
     - 3.30
     - 3.35

The slowest sink is not the farthest one.
The correlator's 2,608 flops need a head and stems below their gate, and the slowest of them (``u_corr.accumulator[11][14]`` in r12) arrives at 3.48 ns, about 0.14 ns after the SRAM's pin.
Each gate sees its clock about 1.9 ns before its flops, which its enable path, timed in a single cycle with no exception, keeps out of 13.333 ns.

FRONT_ARRAY shares the array gates' path up to its gate output, and its gated clock then runs as every array region's does.
The table gives its budget on both outlines, planned from the figures above, and the routed stage outputs and largest arrival of run f1 from the clock report.
On the base outline its middle lies 680 um from the tap, within a pitch, so the post head drives the one inverter that restores the polarity, and that inverter drives its eight branches.
On the compact outline its middle lies 1,008 um from the tap and its 14 branches need two stems, which take the place of that inverter.

.. list-table::
   :header-rows: 1

   * - element
     - base plan (ns)
     - base f1 (ns)
     - compact plan (ns)
     - compact f1 (ns)
   * - gate output, as every array gate
     - 1.90
     - 1.918
     - 1.83
     - 1.814
   * - post head
     - 0.30 (680 um and one inverter)
     - 2.171 at its output
     - 0.45 (1,008 um and two stems)
     - 2.134 at its output
   * - polarity inverter or stem
     - 0.35 (eight branches)
     - 2.532 at its output
     - 0.40 (seven branches each)
     - not read
   * - branch and leaf
     - 0.60
     - 
     - 0.60
     - 
   * - largest arrival
     - 3.15
     - 3.159
     - 3.28
     - 3.206

The plan's figures below, with their tolerances, are what the clock report reads a layout against.
Up to release 1.6 the mux output, the gates' clock inputs and outputs and the region mean were the budget's sums: 0.60 ns at the mux, 1.35 ns at a clock input (0.60 + 0.35 + 0.35 + 0.05 ns), 1.90 ns at a gate's output and 3.25 ns for a region's mean, the farthest sink's 3.30 ns less half a branch's wire.
Up to release 1.1 the plan gave 0.61, 1.38 and 1.92 ns at the first three points, r12's routed figures rather than the sums.
The region largest bounds the correlator's latest sinks, which the budget does not follow, 0.15 ns under the limit.
In release 1.2 the array net carries the first inverter of the east ungated chain at the tap, among the tap's loads, and no wire towards that region.
Since release 1.7 the plans give figures measured on the released layouts, rounded.
On the base outline (run base13) they are 1.82 ns at a gate's output, 3.40 +/- 0.12 ns for a region's mean, 3.52 +/- 0.10 ns for the latest sink, BANK1's at 3.595 ns, and 1.25 ns for clk_rd's insertion, whose edge buffer drives 0.6 mm to its local tree.
On the compact outline (run c44) they are 1.31, 1.80, 3.24 +/- 0.15 and 1.10 ns at the clock inputs, gate outputs, region mean and clk_rd, and 3.50 +/- 0.08 ns for the latest sink, BANK2's at 3.553 ns.
Release 1.9's correlator has some 220 more flops than release 1.8's and fills more of the west band, so its tree reaches farther and every region is balanced to a later mean: 3.29 to 3.50 ns on the base outline in base13, against 3.05 to 3.25 ns in base9.
On the compact outline the balance puts BANK3's capture flops at 3.48 ns, so the ECO stage may take a read clock pin up to 3.55 ns there (``CLOCK_ECO_READ_INSERTION``), where 3.5 ns left u_bank3's pin without a buffer that fits and its read-hold reliance at 0.147 ns (run c43).
On the compact outline of run c39 the west tap lay 1,011 um from the root, just short of the 1,020 um at which the west chain gets an inverter, so the west head drove the whole trunk and three chains at 0.56 ns of slew; the compact variant puts an inverter at the west tap (``CLOCK_TAP_INVERTERS``).

.. csv-table:: Plan figures (``doc/clock_plan.csv``), late arrivals at ss with the 5% derates
   :file: clock_plan.csv
   :header-rows: 1

Results
-------

``make clock-report`` writes ``build/flow/clock_report.txt`` from the routed database and fails on any miss of the requirements, on a regional gate whose enable is not timed as a single-cycle path, and on any measured point outside the plan figure and tolerance above.
The plan's mean is read in every clk_core region, the ungated sinks included, and its largest arrival in the slowest region.
``make test-clock-report`` checks that the report refuses a bad limit or plan and fails a layout with the correlator's flops moved onto an ungated clock net, two gate enables under exceptions, and a layout whose clk_rd tree is late against the plan while every requirement holds (2.245 ns against 1.75 ns on a copy of r12).
It also fails a layout with OUT's gate taken off the trunk, since every clock gate of the layout, a copy included, must be found on the clk_core tree, and it fails the built layout against a branch bound of 400 um, well under the layout's own branches, and refuses a bound that is not a positive number.
Each attempt at the insertion delay is recorded in ``runs/``, and the table below gives the clock report of each routed layout.

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - insertion (ns)
     - skew (ns)
     - gate spread (ns)
   * - r6
     - trunk plan of the freeze, ``clkbuf_16`` star and the tree builder's local trees
     - 4.84
     - 0.41
     - 0.23
   * - r7
     - inverter trunk, array gates at one tap, local trees of two levels, leaves of 0.28 pF
     - 3.53
     - 0.41
     - 0.18
   * - r9
     - as r7, leaves of 0.11 pF, near west gates on the tap's net
     - 3.53
     - 0.50
     - 0.21
   * - r12
     - as r9, stems in place of the trunk's last inverter, finer balance
     - 3.48
     - 0.55
     - 0.19
   * - r13
     - as r12, edge muxes at their pins, the wide rule down to the branches, the ECO stage's clock step
     - 3.44
     - 0.44
     - 0.11
   * - r15
     - as r13, every gate keeps its load, region delays below the gate's inverter, slew held in the balance
     - 3.46
     - 0.44
     - 0.06
   * - f1
     - as r15, FRONT's flops east of the middle of the west SRAM column on a copy of its gate at the array tap, the clock step's skew aim at 0.40 ns
     - 3.37
     - 0.39
     - 0.06

Compact outline
---------------

The compact outline (``flow/README.rst``, section Compact outline) is clocked by the same scripts with the same settings, and only the places of the taps and region middles follow its placement.
The array tap lies at (1,359, 396) um in the middle channel beside record 3, and the west tap at (286, 1,110) um (run c38).
FRONT stays on the west tap with its gate at the median of its flops west of the middle of the west SRAM column, (486, 1,121) um in run f1, and the 93 flops east of that line, in the east read channels and the east band, form FRONT_ARRAY at the array tap.
The middle channel there is 31 um wide between the keep-outs, so a gate slot that the keep-out would clamp onto the slots before it is taken as far west of the tap instead.
A placement that moves FRONT's own middle east of the line would take FRONT to the array tap, which cost about 0.3 ns of insertion in runs c10 and c12, so a change to the compact floorplan must be read against the clock report.
The farthest clk_core sink is ``u_bank1.write_data[18]``, a BANK0 flop in the east band 3,888 um from the clk_core pin, because the odd banks' logic that the read channels cannot hold sits there.
Its path runs through the array tap, the BANK0 gate, the post head, a stem, a branch and a leaf, and the table gives each element's share of its late arrival at ss with the 5% derates, as planned from the figures of the ss Liberty above and as routed in run c15.

.. list-table::
   :header-rows: 1

   * - element
     - load
     - plan (ns)
     - routed (ns)
   * - pin and mux, driving two heads
     - two heads and their wires
     - 0.60
     - 0.61
   * - trunk head
     - 1,000 um and one inverter, 0.26 pF
     - 0.35
     - 0.38
   * - trunk inverter
     - 450 um, six array gates and the first inverter of the east ungated chain, 0.16 pF
     - 0.31
     - 0.35
   * - wire to the gate
     - 
     - 0.03
     - 0.03
   * - gate
     - one inverter beside it
     - 0.55
     - 0.52
   * - post head
     - 1,330 um to four stems, 0.45 pF
     - 0.45
     - 0.38
   * - stem
     - eight branches and their wire, 0.40 pF
     - 0.40
     - 0.46
   * - branch
     - 920 um to its leaf, at the branch load of 0.30 pF
     - 0.35
     - 0.36
   * - leaf
     - 0.11 pF
     - 0.25
     - 0.25
   * - sum at the farthest sink
     - 
     - 3.29
     - 3.33

The routed column is run c15's, with the trunk inverter of release 1.1, which drove 540 um and five gates (0.14 pF, 0.30 ns in the plan).
Each figure is the ss Liberty's delay at the element's load, rounded up to allow for the slew that the element before it passes on and for its wire, which the lookup at 0.22 ns leaves out.
The lookups with the 5% derate give 0.58 ns for the mux, 0.39 for the trunk head at 1,285 um, 0.25 for the trunk inverter, 0.50 for the gate, 0.47 for the post head, 0.36 for the stem, 0.38 for the branch and 0.22 for the leaf, 3.15 ns in all, which the routed layouts exceed by 0.1 to 0.25 ns at the latest sinks.

The latest sink is not the farthest one either.
Up to release 1.1, FRONT's flops that feed the odd banks hung on FRONT's own tree over branches of 1.6 to 2.1 mm from FRONT's middle, and the latest of them set the insertion (3.505 ns in c28).
On FRONT_ARRAY's gate their longest branch is 1,162 um, and the latest sink is the correlator's, as on the base outline (3.434 ns in f1).
The distances are shorter than in the release only for the west band, and the tree's stages, not its wires, set most of the insertion, so the compact plan keeps the release's largest arrival of 3.45 ns with a tolerance of 0.10 ns in place of 0.12 ns, which bounds it 0.05 ns under the limit.
The skew of the routed layout is 0.482 ns, 0.07 ns under the release's.
The clk_rd tree is shorter than in the release, because the record stream's flops sit near the clk_rd pin in the narrower east band.

.. csv-table:: Plan figures of the compact outline (``doc/clock_plan_compact.csv``), late arrivals at ss with the 5% derates
   :file: clock_plan_compact.csv
   :header-rows: 1

``make clock-report VARIANT=compact`` reads the layout against this plan.
The plan figures at the mux output, the gates' clock inputs and outputs and the region mean are the sums of the element budget above: 0.60 ns at the mux, 1.29 ns at a clock input (0.60 + 0.35 + 0.31 + 0.03 ns), 1.84 ns at a gate's output, and 3.21 ns for a region's mean, the farthest sink's 3.29 ns less half a branch's wire.
The region largest is no sum of the budget: it bounds the latest sink 0.05 ns under the limit, since the correlator's latest sinks, which no element of the budget follows, have set it on both outlines.
They were set so in run c21, where the plan still gave 1.38, 1.90 and 3.30 ns, figures taken from c15's routed layout that lay above the budget's own sums, the mean even above the farthest sink's (``runs/c21_compact.rst``).
In run c15 the clock report read an insertion of 3.485 ns and a skew of 0.482 ns, gate outputs 1.814 to 1.982 ns apart by 0.168 ns, 92.5% of the clk_core flops behind a gate, and clk_smp and clk_rd insertions of 1.679 and 1.264 ns (``runs/clock_report_c15.txt``).

In run c28, the compact layout of release 1.1, the clock report reads an insertion of 3.505 ns and a skew of 0.493 ns, gate outputs 0.082 ns apart, 92.5% of the clk_core flops behind a gate, clk_smp and clk_rd insertions of 1.657 and 1.127 ns, and every plan figure within its band (``handoff/compact/clock_report.txt``).
Two steps reach the compact outline alone.
The placement's balance delays the ungated sinks east of the array ahead of the trunk inverter that feeds them, since a delay ahead of their seven branch inverters could not keep their slew within its bound.
The clock step makes eight leaves of FRONT smaller, those at the far ends of the branches that reach FRONT's flops in the east band, 1.6 to 2.1 mm from FRONT's middle, so that they load their branches less; this took the insertion from 3.462 to 3.505 ns and left one of these leaf inputs at 0.503 ns against the 0.5 ns slew limit, which stays open for the compact variant (``signoff/pending``).
Its insertion leaves 0.095 ns to the limit, less than the base outline's 0.145 ns, so the plan's aim of more margin than the release is not met on the routed layout.

In run f1, with FRONT's flops split by place into FRONT and FRONT_ARRAY, the clock report reads an insertion of 3.434 ns and a skew of 0.405 ns, gate outputs 1.790 to 1.889 ns apart by 0.098 ns, 92.5% of the clk_core flops behind a gate, the longest branch 1,306 um (clk_smp) and every plan figure within its band (``runs/f1_front_regions.rst``).
The clock step resizes no leaf, and the far leaves of FRONT, whose slew was open in c28, are gone.
The insertion leaves 0.166 ns to the limit, still less than the base outline's 0.230 ns, because the correlator's farthest leaves set it on both outlines and the compact outline's stages are no fewer, and the bank regions' flops in its east band come within 26 ps of it (BANK2 at 3.408 ns).

Release 1.2 changes three things on this outline: the read channels are 78 um wide and the outer channels 22.18 and 24.44 um (``flow/README.rst``, section Channels that face the core boundary), the balance keeps a region's latest sink within 20 ps of every other region's, and the trunk nets carry no wire towards an ungated region.
The third changes the structure of the array net, so the element budget above was derived again for it: the trunk inverter's load rises from 0.14 to 0.16 pF, which adds 0.014 ns at 0.69 ns/pF and moves the sums at the gate input, the gate output and the region mean by 0.01 ns each.
The west trunk's last net loses the wire to the west ungated region's head, which the budget's farthest path does not pass.
On c31's layout, before these two clock changes, the stage arrivals showed the west ungated region two stages early, not late: four delay buffers (1.09 ns) between its head and its stem brought its mean to the latest mean, and its latest sink 0.22 ns past its mean then set the insertion at 3.560 ns; the ECO stage's clock step then delayed BANK1 by 0.43 ns to bring its first sink within 0.40 ns of that sink.
In run c33 the balance bound took the insertion to 3.476 ns, and BANK0's mean, 3.367 ns against 3.20 +/- 0.15 ns, was the one plan point outside its band; the array net still carried 530 um of wire to the east ungated chain's first inverter, which put every array gate's clock input at 1.35 ns.
In run c34 that inverter sits at the tap: the array gates' clock inputs read 1.260 ns, the insertion 3.399 ns (0.201 ns under the limit) and the skew 0.408 ns (0.192 ns under it), with every plan figure within its band (``runs/c33_compact_clock.rst``).

90 MHz speed grade
------------------

The 90 MHz grade of release 1.4 runs clk_core at 11.111 ns and clk_smp at 11.905 ns, with setup uncertainties of 0.333 and 0.357 ns, and leaves clk_rd at 20 ns and scan_clk at 40 ns.
Its trees are built by the same scripts on the same base outline, with one change: the wide rule ``clock_trunk`` also covers met2 (``CLOCK_TRUNK_LAYERS`` in ``flow/variants/etr90.mk``), because the router took 665 um of BANK0's post net onto met2 in run g1 and its two stems read 0.60 ns of slew.
Each leaf's sinks span at most 300 um (``CLOCK_LEAF_SPAN_UM``), since a leaf that the tree builder splits after the branches are formed hangs its twin on its branch's net at the middle of half its sinks, and in run g6 BANK2's branch 1 routed 1,756 um that way.
The grade's clock report reads ``doc/clock_plan_etr90.csv``, which is the release 1.2 plan with the region mean and region largest measured on run g8, 3.25 +/- 0.20 and 3.45 +/- 0.12 ns, and the gate outputs on run g12, 1.81 +/- 0.10 ns.
The limits of insertion (3.6 ns), skew (0.6, 0.5 and 0.5 ns) and gate output spread (0.25 ns) are unchanged.
The skew limit is now 5.4% of the clk_core period in place of 4.5%, and a gate sees its clock about 1.9 ns before its flops, so its enable path has about 9.2 ns before wire and logic.

SRAM timing
~~~~~~~~~~~

The SRAM has a typical view only, and at 90 MHz a half-cycle read has 5.556 ns in place of 6.667 ns.
The grade therefore times the SRAM's arcs at each corner by a bound of the kit's own delay ratio of that corner to tt, on top of the 10% that every typical-only view carries.
``scripts/sram_derate.py`` reads the ratios from the sky130hd Liberty files at equal input slew and load, for the flops, muxes and buffers that the design uses around the SRAM (``python3 scripts/sram_derate.py`` prints the whole table).

.. csv-table:: Extremes of the delay ratios to tt, mean of rise and fall
   :header: "arc", "slew (ns)", "load (pF)", "ss/tt", "ff/tt"

   "mux2_1 to X", "0.05", "0.002", "2.135", "0.562"
   "mux2_1 to X", "0.10", "0.005", "2.033", "0.596"
   "sdfrtp_2 CLK to Q", "0.05", "0.002", "2.029", "0.636"
   "sdfrtp_1 CLK to Q", "0.10", "0.005", "1.965", "0.638"
   "dfxtp_1 CLK to Q", "0.10", "0.005", "1.933", "0.646"
   "buf_8 A to X", "0.30", "0.050", "1.563", "0.691"

The grade takes 2.2 at ss, above the largest ratio read (2.135), and 0.55 at ff, below the smallest (0.562).
With the typical view's own 10%, the SRAM's clock-to-output arcs are derated late by 2.42 at ss and early by 0.495 at ff, and its setup checks are scaled by 2.2 at ss.
The constraints apply them by corner when the sign-off command or a single-corner report names one, and apply both in a layout session that holds the slow and fast corners together.
The early derate protects little: read data leave on the falling edge, so their hold at ff has more than 5 ns to spare.

These derates are an estimate.
The kit holds corner views of the smaller macro ``sram_1rw1r_32_256_8`` of the same family, whose ss and ff views differ from tt by exactly +10% and -10% and whose 100 C view is 13.2 times its 25 C view.
Those views are not used: the even 10% steps look like a scaled model rather than a characterization, and the 100 C view disagrees with every cell of the kit by a factor of six.
The margin of the read is therefore stated instead: at ss the half-cycle read fails once the macro's clock-to-output exceeds about 3.6 ns, 8.8 times its typical value (review row R61).

Path classes
~~~~~~~~~~~~

Run g1 built release 1.3's function at 90 MHz with no change to the RTL, the floorplan or the flow (``runs/g1_90mhz.rst``).
Synthesis to the shorter period sized the correlator's multiplies and adders for it, and no path class missed at ss after routing.
The plan for the grade is therefore the release 1.2 plan with its trees unchanged, and the physical flow of release 1.2 with the grade's constraints, and no RTL change is made.
The classes and their slack at g1's routed database, before the ECO stage and with g1's derates of 2.145 and 0.558, are these (``make path-classes``, setup at ss). ``runs/release_1.4.rst`` gives them again on the final database of the release layout.

.. csv-table:: Setup path classes of run g1 at ss, functional mode, worst slack of the ends whose worst path is in the class
   :header: "class", "ends", "worst (ns)", "cause of the worst path"

   "correlator multiply", "732", "+0.872", "8 by 8 multiply from a delay-line tap into the product register, on one cycle"
   "bank add, compare and forward", "3,036", "+0.927", "write enable to the write-data mux of one bank"
   "front", "2,599", "+0.987", "pair comparison to the update value"
   "correlator accumulate and search", "3,319", "+1.017", "search control to the 31-bit accumulator"
   "readout and stream", "1,077", "+1.058", "read pointer compare to the in-flight count"
   "sequencer", "408", "+1.126", "skew register to the read data mux"
   "bank busy to sequencer", "", "+1.527", "busy of one bank to a gate enable register"
   "register inputs", "33", "+2.210", "reg_addr with its 5.3 ns budget to the address register"
   "register and status outputs", "36", "+2.472", "read data register to reg_rdata with its 6.0 ns budget"
   "SRAM half-cycle read", "256", "+2.757", "read data after the falling edge to the stored register"
   "gate enables", "9", "+5.835", "enable register to the gate's GATE pin"
   "SRAM inputs", "416", "+8.005", "write data register to din0"

In shift mode every class has more than 16 ns of slack.

Low-power revision
------------------

The revision of release 1.5 adds sixteen SRAM port gates to clk_core (``doc/specification.rst``, section Low-power revision), one for each clock pin of the eight macros.
They are regional gates in the sense of this plan: each hangs on the array trunk at the array tap, in the slots after the nine gates of release 1.3, and its gated clock is carried by its own post chain to a local tree of one branch and one leaf at the macro's clock pin.
The bank regions keep their flops and lose their macro pins.
The port gates' regions are named after their gates (SRAM0_WR to SRAM7_RD), and the clock report reads them as regions with one macro sink and no flop, so the gated share of flops is unchanged.

A port gate of a west-column macro would by the usual rule hang on the west tap, because the macro's clock pins lie west of the middle of that column.
In run lp1 that drew the west tap to the bottom of the band, lengthened every west chain and put the west gate outputs at 2.47 to 2.60 ns against 2.00 ns at the array tap.
``CLOCK_ARRAY_REGIONS`` (``flow/variants/etr-lp.mk``) therefore puts every port gate at the array tap and leaves the tap where the other regions place it.
The wide rule also covers met2 (``CLOCK_TRUNK_LAYERS``), because in run lp2 the router took BANK0's post net onto met2 and its two stems read 0.62 ns of slew at ss, as in the 90 MHz grade's run g1.

The plan is ``doc/clock_plan_etr-lp.csv``, release 1.2's plan with 25 gate outputs in place of nine.
A macro's clock now arrives through its port gate and tree, not through a leaf of the bank's tree, so the half-cycle read from the macro's falling edge to the bank's ``stored`` register spans two regions, whose means the balance keeps within 0.12 ns on placement estimates and the ECO stage's clock step brings in line after routing.
Each port gate's enable starts at the bank gate's enable register and at the bank's registers, which are clocked about 1.9 ns after the port gate's clock input, so the enable path has about 11.4 ns before wire and logic, as for the other gates.
The read data go invalid after the macro's next rising edge, for which the view has no arc, while ``stored`` takes them at its own rising edge. The skew between a bank's latest ``stored`` flop and its macro's clk1 pin is set by two trees, and section Read hold bounds it in every configuration (review row L10).

Read hold
---------

Each macro returns dout1 after the falling edge of clk1, and the bank's ``stored`` register takes it at the next rising edge.
That edge also starts the macro's next cycle, and dout1 is valid only until some time after it.
The macro's view gives no arc for that output hold, the kit's Verilog model makes dout1 unknown one time unit after every rising edge, and the bench model (``tb/sram_model.sv``) makes it unknown 0.5 ns after the edge.
The read therefore rests on how far the capture flops' clock trails the macro's clk1 pin, which neither sign-off's timing, with no arc to time, nor the bench, with ideal clocks, can see.

The read-hold reliance of a macro at one corner is the late clock arrival at a flop that captures its read data plus that flop's hold time from its Liberty at that corner and slew, less the early arrival at the macro's clk1 pin.
Both arrivals carry the 5% derates of sign-off.
The clock path that the flop and the pin share, from the clock pin down to the last cell they have in common (the array tap's trunk, or a bank gate's tree), is passed once by any one edge, so its late and early delays cannot both occur; its difference is removed as a hold check removes it.
The macro's figure is that of its worst capture flop, and it must be 0.10 ns or less for every macro at ss, tt and ff in both modes.
The figure leaves out the delay of the dout1 wire and the gate ahead of D (about 0.06 ns at ff), so it overstates what the read asks of the macro, and it does not add sign-off's hold uncertainty of 0.05 ns, because the limit is itself the margin that the read may take.
Below the clock muxes the functional, shift and capture edges pass the same trees, so the figure is the same in every mode.
Today the 32 ``stored`` flops of each bank are its only capture flops, and dout0 is unconnected.

The limit bounds what the design asks of the macro.
A read rests on no more than 0.10 ns of an output hold that no view gives, which is an estimate: nothing in the kit states that the macro holds dout1 that long.
The bench model's 0.5 ns of hold is 0.40 ns more than the layout can need, so a bench run with ideal clocks, in which the reliance is zero, would still pass with a layout that used the whole limit.

The clock report (``make clock-report``) prints each macro's figure with its worst flop, late arrival, hold time, clk1 arrival and the pessimism removed, in both modes at each corner, and fails above the limit.
Shift mode is read in the same session, on the shift constraints, and takes the functional hold time of a data pin that scan_en leaves unchecked.
The report also reads where each macro's clk1 pin and capture flops sit against the read clock plan (``doc/read_clocks.csv``, and ``doc/read_clocks_etr-lp.csv`` for the low-power revision), by region, and fails a macro that the plan does not name.

.. list-table::
   :header-rows: 1

   * - layout
     - clk1 of ``u_bankN``
     - capture flops
   * - release 1.6's read clock ECO of the base and compact outlines, the 90 MHz grade
     - a leaf of BANKr (r = N / 2), through a read delay at the pin where the clock step adds one
     - ``u_bankN.stored``, 32 flops in BANKr
   * - the low-power revision
     - the one leaf of SRAMN_RD, through a read delay at the pin where the clock step adds one
     - ``u_bankN.stored``, 32 flops in BANKr
   * - release 1.2's and 1.3's layouts of the base and compact outlines
     - a leaf of BANKr, as released
     - ``u_bankN.stored``, 32 flops in BANKr

In the low-power revision a region of read clock pins alone is read against a plan row of its own, the read region mean of 3.40 +/- 0.12 ns, because each such pin now follows its bank's latest ``stored`` flop (3.17 to 3.44 ns at ss) by up to the smallest delay buffer.

The macro clock pins were early sinks of their trees.
A leaf that drives SRAM clock pins alone sees its sinks before the flops of its region, and the ECO stage's clock step brought such leaves only to within 0.40 ns of the latest sink of all.
In the low-power revision clk1 hangs on its port gate's tree and ``stored`` on the bank gate's, so only the region means were held together.
On the released layouts the worst reliance was +0.073, +0.131, +0.051 and +0.136 ns at ss for the base, compact, 90 MHz and low-power layouts, and the compact and low-power layouts were over the limit at ss and tt, the low-power one also at ff (``runs/r16_read_hold.rst``).

Each read clock pin is therefore set after its capture flops by the clock step, in a read step after its balance.
No capture flop may see its late clock arrival more than 20 ps after the late arrival at its macro's clk1 pin, and the reliance must be -0.05 ns or less at ss.
A clk1 pin that misses either gets a ``clkbuf`` at the pin, of the size that meets both with the least delay, as long as the pin stays within 3.5 ns and 0.22 ns of slew.
The delay sits at the pin, so that the leaf keeps its routed wire and only clk1 moves, and clk0, whose write has no such hazard, keeps its edge.
The smallest buffer adds about 0.2 ns at ss, so a pin within 20 ps of its latest flop is left as it is.
The aim at ss leaves room for ff, where the flops' hold times (about -0.05 ns against -0.19 ns at ss) offset less of the skew, and for the delay of the new nets, which the step reads before they are routed.
The pins stay within the insertion limit of 3.6 ns, which counts the SRAM clock pins.

The 90 MHz grade and the low-power revision run the read step in their own ECO stage (``CLOCK_ECO_STEPS``), whose repairs then time the half-cycle read and the SRAM inputs against the moved pins at every corner.
The frozen layouts of the base and compact outlines keep release 1.2's ECO stage, so that ``make database`` still rebuilds release 1.2's DEFs, and release 1.3's change stays metal-only against them.
Release 1.6 applies the read step to release 1.3's final databases instead, as an ECO of its own (``make eco2``, configurations ``etr-eco2`` and ``etr-eco2-compact``), which adds one buffer at each delayed pin, moves no cell and routes the touched nets again.
The clock reports of the frozen layouts give their read-hold misses as open and name that ECO, so the compact outline's release 1.2 and 1.3 layouts stay as released with +0.131 ns at ss and +0.108 ns at tt.
