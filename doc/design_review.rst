Design review
=============

The block plan was reviewed before any design work by reading it against the requirements and working concrete cases through it.
Each row gives a case that broke the plan, its severity, the change made to the plan or the specification, and the bench run or layout run that covers it.
Rows R1 to R13 come from the first review of the plan and rows S1 to S5 from a second review.
Rows R16 to R18 come from the review of the constraints at hand-off, rows R19 to R29 from the review of the revised trunk plan (``doc/clocking.rst``), which was read against the requirements alone, rows R30 to R39 from the reading of release 1.0 as a chip team reads a block hand-off, rows R40 to R45 from the changes of release 1.2, rows R46 to R54 from a review of release 1.2's clock changes by a reader who had not seen the work, which was read against the requirements and the plan, rows R55 to R59 from a review of release 1.3's ECO plan by a reader who had not seen the work, who worked cases through the plan, its first script and its first layouts, rows L1 to L16 from a review of release 1.5's low-power plan by a reader who had no part in it, who worked cases through the plan, the RTL change, run lp0's figures and the first layout lp3, and rows H1 to H8 from a review of release 1.6's read-hold measure and fix by a reader who had no part in them, who worked five cases through the changed plan, its scripts and the first layouts of the fix.
Those first layouts put the read delays into the ECO stage of every layout, the frozen ones included, and H5 moved them out of the frozen layouts into an ECO of their own; the figures of H1 to H4 were measured on the first layouts, whose read delays equal those of the release.
Bench runs are named by their ``+test`` argument (see ``tb/README.rst``, section Runs).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With equal skews, or a pair at its limit of 16 tag units, a four-bit weight wraps 16 to 0 and takes the partner one delay step off, so an edge of 500 LSB per step reads about 250 LSB wrong.
     - high
     - The weight is five bits, 0 to 16, and 16 gives the partner's later sample.
     - bench run ``pairs`` (ramps at pair skews 0, +16, -16 and a clamped skew against the model)
   * - R2
     - Taking own minus partner for both channels of a pair puts x0 - x1 and x1 - x0 into one record, so a constant differential input sums to zero.
     - high
     - The differential value is always channel a minus channel b.
     - bench run ``pairs`` (constant differential input on both pairs)
   * - R3
     - Macros flush with the north or east core edge leave their top-edge and east-edge pins unreachable, because met1 to met4 are blocked over the macro.
     - high
     - Every macro edge faces a channel of at least 60 um, and the array sits inside the core.
     - floorplan check in CI, seen to fail on a macro moved to the boundary; global route without overflow at the macros
   * - R4
     - The north-east macro's clock pin is 4.9 mm from the southwest clock pin, which gives 3.85 ns of insertion with OCV against 3.6 ns.
     - high
     - The array moves west and low, the free area lies in the north-east, far macros are oriented to keep clock pins off that corner, and the budget is derived from the slow Liberty.
     - clock report after the first placed trunk, per region and per gate
   * - R5
     - Enable flops clocked at a trunk tap arrive about 1.15 ns before the flops around them, beyond the 0.6 ns skew limit.
     - high
     - No flop hangs ahead of its gate, and each enable comes from a sequencer register at the common mean arrival.
     - clock report (skew over all clk_core sinks); sign-off timing of every gate enable
   * - R6
     - After a tag break the two updates of one record can fall in bins of the same parity, so one bank gets two updates in one cycle.
     - high
     - Every update formed in the cycle of a set without a valid previous set is discarded and counted.
     - bench run ``tags`` (drops of 1, 3 and 7 sets, a tag jump across the wrap)
   * - R7
     - A reset of the sample side clears its Gray pointer from 1011 to 0000 while the core samples it, so the core can read 0011 and pop seven stale sets.
     - medium
     - A reset halts both sides through synchronized flags, and the pointers cross behind one more register than the flags, so a side sees the halt before any torn pointer and never uses one.
     - bench run ``resets``; crossings check
   * - R8
     - The later channel's sample waits for the next set, so after a gap a sequencer that trusts a fixed latency reads out while updates are still pending.
     - medium
     - Records depend on the stream alone, an acquisition of N sets takes N + 1, the sequencer drains the front and the banks, and a stop command discards and counts the pending updates.
     - bench run ``gaps``
   * - R9
     - A clear on read with a reset in mid-readout loses bins and resumes the stream mid-record with a rec_last that ends a short record.
     - medium
     - No clear on read, clear is its own command, a reset aborts a readout, and a status bit reports the abort.
     - bench run ``resets`` (each reset in mid-readout, a readout right after each reset)
   * - R10
     - A host registered on clk_core still holds reg_req in the cycle after reg_ack, so a two-phase block serves the request twice.
     - medium
     - The register port is four-phase and waits for reg_req low.
     - bench run ``regs`` (registered host, back-to-back accesses, W1C and commands)
   * - R11
     - A search over 48 positions cannot acquire a skew of +384 tag units, which needs lag +25 for tracking.
     - medium
     - The search covers lags -25 to +25 in ceil(51 / LAGS) windows, and a peak on a guard lag is out of range.
     - bench run ``search`` (skews of ±384 and ±376 tag units and a guard case)
   * - R12
     - The plan's cell estimates add up to about 30,000 as placed even at 24 lags, short of the planned 35,000.
     - medium
     - The correlator is counted at 8, 16 and 24 lags and a bank at the first synthesis, and the lag count is set nearest the planned size without padding.
     - cell counts in the first synthesis run record
   * - R13
     - In shift mode every flop runs on scan_clk, and the kit's scan flops check D whatever SCE holds, so the clock crossings become same-clock paths with about 2 ns of hold.
     - medium
     - The shift constraints treat those paths as the constraints document states, with the choice and its cost written there.
     - sign-off run in shift mode at ff; scan shift simulation through every chain
   * - S1
     - Channel 1 of a true differential pair is the complement of channel 0, so the correlation at lag 0 is the most negative and the search finds a false peak 16 steps away.
     - high
     - A polarity bit per channel inverts the correlator's samples only, with channels 1 and 3 inverted at reset.
     - bench run ``search`` (complementary pairs)
   * - S2
     - At the tag wrap the delay returns to zero, but the tag passes the sequence check, so the end of the sweep is interpolated into its start and low bins mix with high ones.
     - high
     - The wrap restarts the history without a tag error, and updates whose instant lies outside 0 to 65,535 are discarded and counted.
     - bench run ``tags``
   * - S3
     - With the sample FIFO's read side on a gated clock, the FIFO fills while no acquisition runs, and the next acquisition starts with eight old sets. A reset exchange also needs clock edges on both sides.
     - high
     - Both FIFOs' clk_core sides are on the ungated clock, and sets popped while no acquisition runs are discarded.
     - bench run ``gaps`` (acquisition started after a pause with the front end sending)
   * - S4
     - An asynchronous stop flag changing inside the running domain's setup window splits a pop across flops and can pass a mixed set into the records.
     - high
     - The stop request passes a two-stage synchronizer in the running domain, and the exchange is part of the reset rules.
     - bench run ``resets``; crossings check
   * - S5
     - A skew clamped for interpolation only still bins with the measured skew, so both updates of a pair can fall in bins of one parity.
     - high
     - The skews are clamped once, ahead of the binner, moving channel 1 towards 0 and channel 3 towards 2, and bins, order and weights use the clamped values.
     - bench run ``pairs`` (clamped skews)
   * - R14
     - In shift mode every flop runs on scan_clk, and with clk_smp and clk_rd on short trees at their edges the sample and record registers clock about 3 ns before the clk_core flops, so the port skew reads 2.34 ns against 1.2 ns and output hold misses by 0.98 ns (layout run r1).
     - medium
     - In the frozen plan, clk_smp and clk_rd were delayed to the clk_core mean, which put the sample registers 4.5 ns down their forwarded clock behind 342 hold buffers and delay cells (3,347 um2, r6). The revised plan keeps the edge trees short (1.75 ns) and gives the scan_clk chains to the clk_smp and clk_rd muxes the delay difference instead, which leaves 147 such cells (1,359 um2, r12).
     - whole sign-off runs r4 to r6 and r12 (port skew and hold in both modes); ``flow/port_buffers.tcl`` for the cell counts
   * - R15
     - The local trees below the regional gates take 1.1 to 1.7 ns at the slow corner against the 0.35 ns planned, so clk_core insertion reaches 4.84 ns against the limit of 3.6 ns.
     - high
     - The trunk plan was revised after the freeze: inverter trunks to two taps, the array gates together at one tap, and local trees of two designed levels built by the project's own scripts (``doc/clocking.rst``).
     - clock report on layout runs r7, r9 and r12 (3.53, 3.53 and 3.48 ns)
   * - R16
     - The SRAM's address and mask pins were held to the design's 1.5 ns maximum transition, but its Liberty is characterized to 0.04 ns of input slew and gives 0.5 ns as its default limit, so setup and hold at those pins were extrapolated far beyond the tables. On layout run r6, 194 of the 472 SRAM inputs exceed 0.5 ns at ss, the worst u_bank2.memory.u_sram/addr1[4] at 1.082 ns.
     - medium
     - The flow's copy of the SRAM view holds every SRAM input to 0.5 ns, so the layout's repair works to it. The SDC cannot name a limit for a macro pin, so sign-off still holds these pins to 1.5 ns, and a report of the routed layout holds them to 0.5 ns. The SRAM timing stays an estimate from its typical view.
     - SRAM slew report (``make sram-slew``), which failed on r6 and passes on r12 (0.359 ns), and stands in for sign-off under a pending item whose reason starts with 'tool:'; ``make test-sram-slew``
   * - R17
     - In shift mode the reset pins reach every flop through the synchronizers' bypass, and the 5,849 asynchronous reset and set pins of the flops had a 20 ns bound with the hold check dropped, so a release near a scan_clk edge had no removal check. These two exceptions made 11,698 of the 13,056 excepted endpoints of r6.
     - low
     - A reset pin low while shifting would clear the chains, so the specification states that the test procedure holds the reset pins high while scan_en is high and changes them only with scan_en low and scan_clk stopped. Shift mode holds them at 1 by case analysis.
     - sign-off's timing checks of r6 under the new constraints (``runs/r6_constraints.rst``, 1,358 excepted endpoints); scan shift simulation, which holds the resets high
   * - R18
     - The shift-mode hold false paths into the synchronizers' first stages and from the FIFO entries lie inside scan_clk, and rested on scan_en deselecting D at every flop that they end on, which nothing checked endpoint by endpoint.
     - medium
     - A check of the stitched netlist finds every endpoint of these false paths as the SDC does, and fails unless each is the D pin of a scan flop whose SCE scan_en drives through buffers and an even number of inverters.
     - ``make check-scan-exceptions`` in CI (964 endpoints on the r6 netlists); ``make test-scan-exceptions``, whose synchronizer stage with SCE tied low fails
   * - R19
     - The sample inputs change 1.0 ns after clk_smp at the pin, and the capture flops sit 1.75 ns down the clk_smp tree, so every sample input needs about 1 ns of hold delay although the plan says the port is captured near the root of its clock.
     - medium
     - The plan states the hold padding: the layout pads each sample input to the tree's arrival, and the edge tree is kept short so that the padding is a third of the frozen plan's.
     - hold at ss, tt and ff in sign-off's timing checks of r12; 147 buffer and delay cells on the sample inputs (``flow/port_buffers.tcl``)
   * - R20
     - The plan accepted gate outputs from 1.80 to 2.10 ns (1.95 plus or minus 0.15), a spread of 0.30 ns against the 0.25 ns target, and a clock buffer adds about 0.26 ns at least, so a gate less than 0.2 ns early could not be trimmed.
     - medium
     - The plan's tolerance on the gate outputs is 0.12 ns around 1.92 ns, the balancing sizes buffers only under the latest gate, and an early region is trimmed by a smaller inverter ahead of its tree where every buffer adds too much.
     - clock report on r12 (gate outputs 1.820 to 2.005 ns, spread 0.185 ns), which fails any gate outside the plan
   * - R21
     - An array gate sees its clock about 1.9 ns before its flops, twice the known risk of the requirements, which comes out of the enable path's cycle.
     - low
     - Every gate enable stays a single-cycle path with no exception, and the clock report lists each gate's enable slack.
     - sign-off's timing checks of r12 (enable slack 7.9 to 9.9 ns at ss), clock report
   * - R22
     - The plan gave no earliest arrival per region, so its skew could not be derived from it, and with the tolerances the sinks could spread 0.70 ns against the 0.6 ns limit.
     - medium
     - The regions are balanced to 0.12 ns because routing spreads them by up to 0.2 ns again, and the clock report gives each region's earliest and latest sink beside its mean and fails the skew limit. The plan gives no earliest arrival of its own.
     - clock report on r12 (skew 0.554 ns)
   * - R23
     - The ungated sinks have no gate and no post chain, so they arrive about 0.9 ns early unless delayed, and the plan gave them no figure.
     - medium
     - The two ungated taps are regions of the balancing like the gated ones, and the clock report gives them a row of their own and the count of flops behind a gate (5,496 of 5,943).
     - clock report on r12 (ungated sinks 3.107 to 3.421 ns)
   * - R24
     - The plan's largest arrival of 3.40 plus 0.20 ns reached the 3.6 ns limit itself, and its slowest sink was given both as 0.14 ns after the farthest and as 3.40 ns.
     - low
     - The plan's largest arrival is 3.45 ns with 0.12 ns of tolerance, and the slowest sink (a CORR flop) and the farthest (an SRAM clock pin of record 0) are named with their figures. The static IR drop of 0.3% is taken as too small to move the delays.
     - clock report on r12 (3.483 ns), IR check of the whole sign-off run
   * - R25
     - A region whose trunk ends with two inverters and that needs stems would take five inverters, which would invert its clock.
     - low
     - Stems replace the trunk's last inverter, never join it, so the path from a region's root to its sinks always passes the trunk's parity and then three or four inverters as the rule needs. An inverted sink would arrive half a period late and fail the clock report's insertion limit.
     - clock report, which times the rising edge at every sink
   * - R26
     - The SRAMs return read data after the falling edge, and the plan gave no figure for the skew between a bank's SRAM clock pins and its capture flops, nor for the falling edge.
     - low
     - The read paths are timed at every corner with the falling edge as sign-off times it, and the SRAM's timing is an estimate from its typical view.
     - sign-off's timing checks of r12 (setup +1.522 ns at ss)
   * - R27
     - In shift mode the three trees are brought within 0.3 ns of one mean, and the clk_core tree alone spreads 0.55 ns.
     - low
     - The port skew of shift mode is sign-off's measure against 3% of the 40 ns scan_clk period (1.2 ns), the gates are held open by scan_en while shifting, and each scan chain stays within one clock domain.
     - sign-off's clocks check of r12 in both modes; scan shift simulation
   * - R28
     - Every plan figure is at ss, and regions balanced with buffers and with wire spread differently at ff, where hold is checked.
     - low
     - Hold is met at ff in sign-off's timing, and the integration notes give the insertion at ss, tt and ff from the clock report run with each corner's Liberty and extraction rules.
     - sign-off's timing checks of r12 (hold +0.173 ns), clock report at tt and ff
   * - R29
     - A branch load of 0.30 pF leaves room for seven leaf inputs and almost no wire, and the plan did not say how many leaves a branch drives.
     - low
     - The plan states that leaves are grouped under branches by estimated load, wire included, so that a branch drives four to six leaves.
     - layout runs r9 and r12 (branch loads 0.26 to 0.42 pF extracted)
   * - R30
     - Sign-off held the SRAM inputs to the SDC's design limit of 1.5 ns, because an SDC can set no limit on a macro pin, so the 0.5 ns that the SRAM's view allows was held by the project's own report alone, under a pending row that wrongly blamed the sign-off command.
     - high
     - Both SDCs set 0.5 ns for the whole design, so sign-off holds every SRAM input to it, and the pending row is removed. The SRAM slew report stays as a cross-check.
     - whole sign-off run of r15 (electrical check, worst SRAM input 0.311 ns at ss)
   * - R31
     - A clean build with the 0.5 ns limit never left its scan stitching: two synchronizer first stages ended chain 0, and the loop that kept a chain from ending on one swapped them for ever.
     - high
     - A chain ends on its last flop that is not a first stage, and the first stages behind it keep their order ahead of it.
     - run record "r13: the 0.5 ns transition limit, and the stitching loop that stalled it", layout r15
   * - R32
     - The release 1.0 runs read an empty pending list, because the known item was listed after them, and the lock check had nothing to judge, because the clone had no locked files beside it; the README cited a tag that the repository does not hold.
     - medium
     - The release record says so, a release is run from a clean clone beside the checkout with the pending list as it stands, and the README names each release by its commit in a release table.
     - release 1.0.1 (lock check passing in the release clone)
   * - R33
     - No hand-off view was committed, so the sign-off check ``rebuilt`` had nothing to judge and the chip team had nothing to take.
     - medium
     - ``handoff/`` holds the abstract, the timing models at ss, tt and ff, the SDC of both modes and the clock reports, each naming the make target that writes it, and each is listed under ``[[rebuilt]]``.
     - whole sign-off run of r15 (rebuilt check, 9 of 9 views equal)
   * - R34
     - The r12 clock report left 0.046 ns of the skew limit and 0.117 ns of the insertion limit, because the balance reads placement estimates that routing moves by up to 0.2 ns.
     - medium
     - The ECO stage's clock step balances the regions and leaves again on the routed layout, and the balance keeps each gate's load. The skew margin reached 0.165 ns. The insertion margin stays at 0.145 ns, short of the 0.2 ns aimed at, because the correlator's farthest leaves set it and the step can only delay.
     - clock report of r15 (insertion 3.455 ns, skew 0.435 ns, gate spread 0.059 ns), run record "r13: clock balance on the routed layout"
   * - R35
     - The stems, heads, gate outputs and scan_clk chains ran at minimum width and spacing beside signal wires.
     - low
     - Every net from a mux or gate down to the branches carries the trunk's rule of twice the width and spacing of met3 and met4. Against a build without the new assignments it cost 6 ps of insertion and no overflow or wire length beyond the router's spread.
     - run record "r13: clock balance on the routed layout" (r13 against r13b)
   * - R36
     - The clk_rd pin presented 124.5 fF, because its mux stood 720 um inside the east edge, and the scan_clk pin drove four cell inputs.
     - medium
     - The clk_smp and clk_rd muxes stand beside their pins and one buffer at the scan_clk pin drives its chains, so each clock pin drives one cell input (4.2 to 9.7 fF in r15). The unloaded input buffer of scan_clk is removed.
     - clock report of r15 (section "clock pins"), integration notes
   * - R37
     - Synthesis warns at about 420 flops that one clk_core edge both clocks them and releases their reset, and the documents did not say why or how the release is timed.
     - low
     - The specification and the constraints notes explain the release by the reset synchronizers, name sign-off's recovery and removal checks in the functional mode at ss, tt and ff, and state that the zero-delay runs do not depend on the order of the two events because the release is a nonblocking update.
     - sign-off's slack check of r15 (recovery and removal items), reset release probe in the constraints notes
   * - R38
     - The balance chose its delay buffers by arrival alone, so a build could put a weak buffer ahead of two stems at 0.72 ns of slew, over the design limit.
     - low
     - A delay buffer size is taken only where its loads stay within 0.5 ns.
     - layout r15 (electrical check), run record "r14 and r15"
   * - R39
     - test_mode is constant in both modes, so the ECO stage saw no slew on its buffer tree while sign-off read 0.511 ns there, and the project's extractions gave the vias no resistance while sign-off's gives them the kit's.
     - medium
     - The ECO stage reads and repairs the electrical limits with test_mode free and slew 10% inside the limit, and every extraction of the project gives each cut the kit's nominal resistance.
     - whole sign-off run of r15 (electrical check), run record "r14 and r15"
   * - R40
     - FRONT's flops that feed the odd banks sat by their SRAM pins, 1.6 to 2.1 mm from FRONT's gate in the west band, and one leaf input of the compact outline read 0.503 ns against the 0.5 ns slew limit.
     - medium
     - The clock step moves FRONT's flops east of the middle of the west SRAM column onto a copy of FRONT's gate at the array tap (FRONT_ARRAY), and the clock report holds every routed branch to 1,400 um and every gate to the tree.
     - run record "f1: FRONT regions", clock reports and whole sign-off runs of base7 and c38 (electrical check)
   * - R41
     - The timing-driven placement kept repeaters that, once the cells had spread, no longer served their wires: 72% of release 1.1's 8,017 repeater trees drove nets that met the limits without them, and 45,678 cells were placed against about 35,000.
     - medium
     - The repeaters are removed by name before the resize stage, which buffers the placed wires with drives of 4 and up, and setup repair after the tree only sizes and swaps.
     - run record "p1: placement repair", cell counts of base7 and c38 (``runs/signoff.csv``)
   * - R42
     - The compact outline's read channels crowded (437 gcell edges short on release 1.1's rows), and the floorplan check held the outer channels to 29 um, a figure never derived, which refused wider read channels.
     - high
     - The minimum for a pinned edge that faces the core boundary is derived from its escape tracks, keep-out and rows (15.44 um), and the compact rows give the read channels 80.26 um; ``make channel-report`` reads the routed outer channels.
     - run record "c33 to c38" (global route of c38 with no edge short, channel report, levers L0 to L2), ``tests/cases/macro_on_boundary.py``
   * - R43
     - A metal-only change had no spare cells to use.
     - medium
     - Islands of 16 spare cells and two ties place every flop within 200 um of spares, 140 um in the dense units, and ``scripts/nearest_spares.py`` finds them.
     - run record "s1: spare cells", CI step with bad inputs, placement check of the whole sign-off runs
   * - R44
     - On the compact outline the balance brought the west ungated region's mean to the latest mean with four delay buffers, and its latest sink, 0.22 ns past its mean, set the insertion at 3.560 ns; the array net carried 530 um towards the east ungated chain, which put the array gates' clock inputs 0.07 ns behind the budget.
     - high
     - No balance delay takes a region's latest sink more than 20 ps past every other region's, an ungated chain starts at its tap, and a head on a shared root net sits beside the net's driver.
     - clock report of c38 (insertion 3.403 ns, skew 0.404 ns, every plan point within its band), run record "c33 to c38"
   * - R45
     - The router's antenna cure gave two SRAM data pins of base r16 an open-output buffer in place of a diode, which sign-off does not count at the pin (met4 ratios of 5,829 and 3,053 against 400), and its repeaters left a slew miss and a padding fault in later builds.
     - high
     - Antennas are repaired with diodes alone after global and detailed routing, and the router cures what remains with metal bridges alone.
     - whole sign-off runs of base7 and c38 (antenna check), run record "c33 to c38"
   * - R46
     - The plan's sums no longer followed from the budget once the array net took the east ungated chain's first inverter and lost its wire: the trunk inverter's load rises from 0.14 to 0.16 pF.
     - medium
     - The compact plan was derived again (gate input 1.29 ns, gate output 1.84 ns, region mean 3.21 ns).
     - clock report of c38 against ``doc/clock_plan_compact.csv``
   * - R47
     - The ECO stage's clock step timed a region delay's new net unrouted, so a delay beside OUT's gate inverter left 900 um of wire out of its score and undid the balance's bound (base6: OUT's first sink at 3.393 ns against 3.160 ns scored, 0.561 ns of slew).
     - medium
     - The delay sits beside the inverter's loads, where only a short net is new.
     - clock report of base7 (OUT's first sink scored at 3.183 ns and routed at 3.189 ns), run record "c33 to c38"
   * - R48
     - The clock rules also change the base outline, which had not been rebuilt or recorded with them.
     - medium
     - The base outline was rebuilt on the same scripts and recorded by a whole sign-off run.
     - whole sign-off run of base7
   * - R49
     - The balance accepts gate outputs within 0.15 ns on placement estimates, which routing moved by up to 0.12 ns in c34, so an estimate with the array gates 0.15 ns early could route past the 0.25 ns limit.
     - medium
     - Not changed in release 1.2. The routed gate spread is 0.037 ns on base7 and 0.129 ns on c38, and the clock report fails a layout over 0.25 ns.
     - clock reports of base7 and c38; open
   * - R50
     - The balance reads its 20 ps bound again in each round, so a region delayed after another may end up to 20 ps past that one.
     - low
     - Stated in ``doc/clocking.rst``; not changed.
     - open
   * - R51
     - Region means ended 0.22 to 0.25 ns apart on the placement's estimates, not within 0.12 ns, and the routed skew before the ECO stage's clock step was 0.54 to 0.62 ns.
     - low
     - ``doc/clocking.rst`` says that the skew limit rests on the ECO stage's clock step.
     - clock reports of base7 and c38 (skew 0.399 and 0.404 ns)
   * - R52
     - The clocking document disagreed with the scripts and runs on the west ungated chain's start, on which run showed which case, on the compact tap places and on the compact channels.
     - low
     - Corrected in ``doc/clocking.rst`` and ``flow/README.rst``.
     - this release's documents
   * - R53
     - Some plan figures were routed figures rather than sums: 0.61 ns at the mux on both outlines, and 1.38 and 1.92 ns at the base gates (r12's 1.370 and 1.930 ns); the region largest follows no element of the budget.
     - low
     - The mux and gate figures are now the budgets' sums (0.60, 1.35 and 1.90 ns on the base outline), and the region largest is stated as a bound on the correlator's latest sinks, which no budget element follows.
     - clock reports of base7 and c38
   * - R54
     - The west ungated region's routed mean fell from 3.302 to 3.162 ns while the gated means held, so the sequencer and reset synchronizers launch earlier into the gated regions, and the compact worst hold at ff fell from 0.122 to 0.099 ns.
     - low
     - Hold at every corner is part of sign-off's slack check, which passes on both layouts.
     - whole sign-off runs of base7 and c38 (slack check)
   * - R55
     - The first ECO plan tapped FRONT's eight ``sat_pulse`` flops, cells of drive 1 about 110 um from the nearest spare island, took the nearest spare whatever its drive, and took strobes driven by ``inv_1``, so eight nets of the base ECO layout were over the 0.5 ns slew limit at ss (``u_seq.acq_start`` 1.013 ns, ``eco1_pulse_none`` 0.933 ns) and seven of the compact one.
     - high
     - The RTL patch registers the OR of the banks' ``sat_drop`` pulses in the sequencer (``sat_any``), whose nets reach FRONT through buffers of drive 4 to 16. Register outputs are taken from their load buffers, a strobe that only a cell of drive 1 gives is made again from the write commit and the decode, gates on a spare flop's output stand in its island, and drive 4 is preferred for long nets.
     - ECO stage excerpts of both outlines (no pin over 0.5 ns; ``runs/eco1_sat_irq.rst``), sign-off's electrical check on both ECO layouts, bench run ``sat_irq`` and the other runs on the patched RTL
   * - R56
     - The ECO stage read no slew, capacitance or fanout, so it passed the layout of R55 with exit status 0.
     - medium
     - The stage reads them in every scene with test_mode free, states each pin over 0.45 ns with its net, and fails on a pin over a Liberty limit or over 0.5 ns.
     - ``make test-eco1`` (a plan whose spare flop of drive 1 drives a dozen far inputs must fail on that net)
   * - R57
     - The plan said that the new flops hold their data in shift mode and that the new gates can be tested in one capture cycle at ``u_seq.sts_irq``, but with SCE tied low and scan_clk on their leaf the flops load D at every shift edge, and seeing the event there needs writes of two addresses in one cycle. The specification still said that every flop is on a chain.
     - medium
     - The plan (``flow/README.rst``, section Release 1.3 ECO), the specification's Scan section and the integration notes now say that the three flops join no chain, load their inputs while shifting, and need two capture cycles or the functional bench. No fault count was run.
     - open: no fault count
   * - R58
     - The plan budgeted the event path as six gates of 0.2 to 0.6 ns, but the binding path is the old cone of ``u_seq.sts_irq`` lengthened by two gates (1.670 ns of slack at ss on the base outline, and the block's worst path on the compact one), and the stage's slack through the change showed the reset pins' paths.
     - low
     - The budget names the ``sts_irq`` cone as the binding path, and the stage reports the worst slack over every path through the new gates' data inputs.
     - ECO stage excerpts and sign-off's slack check on both ECO layouts
   * - R59
     - The stage set dont_touch on every spare that it used, the two flops included, while release 1.2 keeps spare flops free of it because a dont_touch flop stops the tree builder.
     - low
     - The stage records each spare's and tie net's mark before the change and restores it as it was.
     - a query of both ECO databases: the three spare flops in use carry no dont_touch, and the other spare gates still do
   * - R60
     - The 90 MHz grade's clock report failed two points of the release 1.2 plan on the early side once the wide rule covered met2 (BANK2 mean 3.032 ns against 3.25 +/- 0.20, BANK1 largest 3.328 ns against 3.45 +/- 0.12), and the grade's plan ``doc/clock_plan_etr90.csv`` then lowered the region mean and largest by 0.10 ns from the layout, not from a budget element.
     - medium
     - The grade's plan is named in ``doc/clocking.rst`` with the reason for the shift: the post nets of g1 and g2 differ only in the rule on met2, which lowered the latest sink from 3.436 to 3.328 ns. No element budget of the post nets on met2 was derived, so the two figures stay a measured adjustment.
     - open: no element budget for the grade's post nets; ``make clock-report VARIANT=etr90`` against ``doc/clock_plan_etr90.csv``
   * - R61
     - The SRAM ratios of the plan (1.95 and 0.62) bounded only the four cells sampled; the design's own flops and ``mux2_1`` reach 2.0 to 2.14 at ss and 0.54 to 0.56 at ff. The kit's corner views of the smaller ``sram_1rw1r_32_256_8`` macro were not cited, and the SDC comment claimed a hold scaling that is not applied.
     - high
     - The ratios are 2.2 and 0.55, above and below every ratio that ``scripts/sram_derate.py`` reads over nine cells of the design at four slew and load points (2.135 and 0.562). The clocking document cites the sibling views, gives the read margin as the SRAM delay at which the half-cycle read fails, and the comment names setup checks alone.
     - whole sign-off run of g3 (slack), ``python3 scripts/sram_derate.py``; open: no SRAM characterization at ss or ff
   * - R62
     - Sign-off of g1 ran the bench with clk_smp at 14.285 ns, since the locked testbench fixes that period, so its power, IR activity and crossing runs were made at the 75 MHz grade's sample clock.
     - high
     - The grade's bench is the wrapper ``grade90/etr90_tb.sv``, which instantiates the locked testbench unchanged and sets its clk_smp period to 11.905 ns once its settings are read. g1's power figure is marked as made at 70 MHz.
     - sign-off bench check (clk_smp applied at 11.905 ns) and power check of g3
   * - R63
     - The path-class table came from g1's routed database before the ECO stage, and overstated the register-input margin: after hold repair for the layout's -0.4 ns input minimum, ``reg_req`` to ``u_seq.en_csr`` has +1.595 ns at ss, about 1.9 ns of it hold buffers.
     - medium
     - The release record gives the classes of the final database beside g1's, and the constraints document gives the 90 MHz figure beside the reason for the input minimum.
     - ``make path-classes VARIANT=etr90`` on the final database of g3
   * - R64
     - 75 MHz figures stood in the grade's documents: the enable budget of 13.333 - 1.9 ns, the minimum reset lengths of 53.3 and 57.1 ns (four cycles), the FIFO entry bound of 13.333 ns, and clock tables that name no grade. The 10 ns reset-pin bound leaves 1.1 ns of a clk_core period at 90 MHz, and the assertion path behind it is not timed.
     - low
     - The specification's Speed grades section gives each of them per grade, and the constraints document describes ETR_GRADE and the derates. The assertion path through each synchronizer's clear arc and the reset tree is timed at ss by ``make reset-assertion``, which fails unless every asynchronous pin of the clock is reached within one period: rst_core_n reaches its last pin at 8.413 ns of 11.111 in g3.
     - ``make reset-assertion`` and ``make test-reset-assertion`` on g3, base7 and c38 (``runs/reset_assertion.txt``); the pin bound of 10 ns still leaves 1.1 ns of a period to the chip
   * - L1
     - READOUT crossing from one record to the next: the last read of bank (r, odd) at word 511 is followed by the first read of bank (r+1, even) at word 0, with the tails of reads still in the banks' pipelines.
     - none
     - No change. The port gates depend only on each bank's own select (take_read, take_update, write_en) and on en_bank, whose four bits are one signal that stays high through READOUT and while readout_busy (rd_en, reads in flight, flushing) is high. So every read keeps its port edge, and its stored load one cycle later, whichever record it belongs to.
     - bench runs ``regs``, ``workload``, ``banks`` with the gate checker in both simulators (no hit); port trace equal to release 1.3 in all ten runs (``build/lp-trace/run.txt``)
   * - L2
     - A readout aborted by rst_rd_n or by rst_core_n, including the aborted reads still in flight.
     - none (function); see L7 for the state the macro is left in
     - No change for function. After rst_rd_n, en_bank stays high through readout_busy until the flushed reads return, so their port edges come as in release 1.3 and their data are dropped by flushing. rst_core_n clears the selects asynchronously, so a pending access loses its edge. In release 1.3 it lost its effect instead, because csb was high at the edge. The write in flight is lost and the contents are kept in both cases. A reset asserted inside the port gate's latch window can shorten the macro's clock pulse. This is the same kind of hazard as release 1.3's csb, address and data changing inside the macro's setup window.
     - bench run ``resets`` (read and core resets in each cycle of a record transfer and in mid-readout, then a readout in the first cycle after) with the gate checker in both simulators; port trace equal
   * - L3
     - CLEAR, and ACQ_START or CLEAR written during a readout.
     - none
     - No change. clr_en reaches write_en, so each write-port gate opens in exactly 512 of the 518 CLEAR cycles, and the CLEAR length is unchanged. Commands written during a readout are rejected in the sequencer (CMD_REJECTED) before any enable changes.
     - bench run ``regs`` (commands in each sequencer state); phase tables in ``build/lp-phases/phases.rst`` (512 of 518 on every write port)
   * - L4
     - Scan shift and test_mode with the sixteen new gates: does every macro see the clocks that release 1.3 gave it, and can a capture cycle differ?
     - none
     - No change. In shift the port gates are held open by SCE, like the bank gates that clocked the macros before. In the routed netlist all 25 gates' SCE pins trace to scan_en through buffers only (9 to 32 stages, no inversion). A capture edge with en_bank high and the port deselected no longer reaches the macro. The first capture is still identical, because stored takes dout from before the edge. Only the macro's own state after that edge differs: dout unknown against held in the model, and the registered chip select (L7). No scan flop observes that within one capture.
     - bench runs ``testmode``, ``sat_irq`` (test_mode); ``make scan-shift`` (not rerun); query of ``build/flow-etr-lp/etr.v``
   * - L5
     - The half-cycle read with a port gate in the macro's clock path: dout leaves after the falling edge of the port region's clock and is taken by stored at the bank region's next rising edge. Also the SRAM inputs (din, addr, csb from bank registers) against the moved macro clock, at ss and at ff.
     - none
     - No change. On lp3 the half-cycle read has 4.318 to 4.627 ns at ss, against 4.509 to 4.786 ns on release 1.3's base layout (the worst bank loses 0.47 ns because the common clock path now ends at the array tap). At ff it has 5.385 to 5.473 ns. SRAM input hold at ff is 0.242 to 0.403 ns against 0.203 to 0.420 ns, and input setup at ss is at least 10.316 ns. All rest on the typical view and are estimates.
     - timing of lp3 by the layout tool and release 1.3's final database at ss (max RC) and ff (min RC), ``build/lp-review/sta/*.txt``; sign-off slack check of etr-lp
   * - L6
     - The enable budget from en_bank and from the bank's select registers to each port gate's GATE pin.
     - none
     - No change to the design. Both sources are clocked about 1.9 ns after the port gate's clock input, and the latch closes at the next rising edge, so each path has about 11.4 ns before wire and logic. Worst on lp3: +5.679 ns (u_bank1.take_read to u_gate_sram1_rd). No exception is seen on any of the 25 gates. The clocking document now says so.
     - clock report of lp3 (gate table), path class "gate enables"
   * - L7
     - The edges that the revision removes were not idle for the macro. In the kit's netlist of the macro (control_logic_rw and control_logic_r in sky130_sram_macros/spice), cs is registered at the rising edge, and wl_en, w_en and s_en are all gated by clk_bar AND cs. The deselected edge after an access is the one that turns them off. Each port gate now stops its clock low directly after every access, so the port stays in the second half of that access, with one wordline and its write driver or sense amplifier on, until its next access. In the workload the write ports hold their last DRAIN write through all of READOUT (8,375 cycles), the read ports hold word 511 after the readout indefinitely, and a core reset leaves a port held. Release 1.3 never stopped a macro clock there, because the bank gates close only after three idle cycles and stay open in reset. No failure was shown, but the state is outside the macro's view and outside release 1.3's use.
     - medium
     - Each port gate also gives the edge after an access and is open in reset like the other gates. The write enable is en_bank[r] & (write_en | prior_en | ~core_rst_n), the read enable en_bank[r] & (take_update | take_read | look_update | look_read | ~core_rst_n), from registers the bank already has (run lp5). The estimate rises by about 1.7 mW, to about 92.3 mW. The specification states the rule and its reason.
     - ``make sram-gate-check`` with the exact checker of L9 and its copy without the trailing edge; sign-off power check of lp5
   * - L8
     - The specification says that the macro's read data now hold from one access to the next. That is a property of ``tb/sram_model.sv`` only. The macro's view has no such arc, its maker's model sets dout unknown after every rising edge ("value is arbitrary"), and the maker states that dout is valid only for its read cycle, also with the clock gated (VLSIDA/OpenRAM issue 135). As a result the bench lost a check: a copy whose banks load stored one cycle late (rd_data_valid and the stored enable from look_read delayed one cycle) passes ``regs``, ``workload`` and ``banks`` in both simulators on the revision. It fails all six on release 1.3 (unknown rec_data in the four-state simulator, wrong bins in Verilator). In READOUT a bank is never read in two consecutive cycles, so no run of the revision can see this fault.
     - medium
     - The sentence is removed. With L7's trailing edge the model makes dout unknown at that edge again, as with release 1.3, and the copy with the late load joins the bad copies of ``make sram-gate-check``, where the bench must fail on it.
     - ``make sram-gate-check`` (bad copy with the late stored load)
   * - L9
     - The gate checker only checks one direction. It fails when a selected port misses its edge, but not when a port gets an edge with csb high. A copy whose u_gate_sram0_rd takes en_bank[0] alone (release 1.3's edges back on that port, about 1.7 mW) passes all ten runs in both simulators with no hit. Only the unchecked FIGURE sram0_rd_closed_cycles (0) shows it, and sign-off sets the equivalent mutant aside by rule (mutant 8). Its second half ("a port sees an edge that its bank gate did not give") can never fire: a copy with en_bank dropped from all sixteen enables also passes all ten runs silently, because no select is ever high while its bank gate is closed. The plan's claim that a port sees an edge "in exactly the cycles" of release 1.3's selected edges is therefore untested in one direction and unexercised in the other.
     - medium
     - The checker now fails on any port edge that is neither an access edge nor the trailing edge after one, outside scan shift, and on any such edge that is missing, so a port's edges equal its accesses and their trailing edges. Bad copies with the trailing edge removed and with one port always enabled must fail. The en_bank term is kept so that a port never runs while its bank gate is closed, also in scan capture; no select is high while its en_bank bit is low in any bench run, so a copy without the term passes, and no proof covers it.
     - ``make sram-gate-check`` (both bad copies); after release 1.5, ``make en-bank-proof``: an unbounded proof that no port is active while its bank gate's enable is low, which fails a copy whose bank gates leave out the readout's busy term (an aborted readout with a read in flight)
   * - L10
     - The half-cycle read has an untimed second edge. dout goes invalid after the macro's next rising edge (the view has no arc for it), while stored takes it at its own rising edge. The skew that matters, the latest stored flop against the earliest clk1 pin of the same macro, is now set by two trees, which the balance keeps apart only by region means. On lp3 it is 0.281 to 0.512 ns at ss (bank 2 over the bench model's 0.5 ns hold) and 0.116 to 0.235 ns at ff, against 0.307 to 0.489 and 0.117 to 0.198 ns on release 1.3. It matters for back-to-back updates of one bank.
     - low, closed in release 1.6
     - Release 1.6 bounds the read-hold reliance of every macro at 0.10 ns at ss, tt and ff in both modes (``doc/clocking.rst``, section Read hold). On lp7 it was +0.136 ns at ss, and run lp8 delays each read clock pin past its bank's ``stored`` flops (-0.048, +0.028 and +0.048 ns at ss, tt and ff). Rows H1 to H8 review the fix.
     - ``make clock-report VARIANT=etr-lp`` and its read-hold cases in ``make test-clock-report``; whole sign-off run of lp8
   * - L11
     - The specification says that the gate-safety checker "runs in every bench run". It runs only in ``make sram-gate-check`` (its own copies of the runs, in CI), not in the sign-off bench, which refuses a bind, and not in ``make signoff VARIANT=etr-lp``. The port trace that backs "cycle for cycle the same as release 1.3 at every port" is in neither CI nor ``make signoff``.
     - low
     - The specification names where the checker runs. ``make sram-gate-check`` and ``make port-trace`` run in CI and in ``make signoff VARIANT=etr-lp``.
     - ``scripts/ci_check.sh``; ``make signoff VARIANT=etr-lp``
   * - L12
     - The specification's Clock gating section still says that each gate is enabled directly from a sequencer register, is open while clk_core is in reset, and is closed at least one cycle after its region reports idle so that a one-cycle pulse sees a further edge. The port gates break all three, and the Low-power revision section does not say so.
     - low
     - The Clock gating section states the port gates' own rule and reason. With L7 they are open in reset and give one edge after every access, so only the first rule differs: their enables are the AND of a sequencer register and bank registers.
     - document review
   * - L13
     - Saving estimate of 27.3 mW for the port gates.
     - none (figure); low (wording)
     - No change to the figure. The sign-off run of lp3 read 90.65 mW against the estimated 91 mW. The specification marks the saving as an estimate that rests on the typical view, which charges 13.8 pJ on a deselected edge, and gives the run's 11,320 cycles.
     - sign-off power check of etr-lp (``build/signoff/etr-lp/power/instances.tsv``)
   * - L14
     - Reset values and the four-state run with the new gates.
     - none
     - No change. en_bank is set by rst_core_n, and with L7 every port enable is high in reset and known after it. The four-state run of the revision passes with no control output unknown after reset.
     - ``tools/four_state.sh`` on ``build/etr-lp/src/rtl`` (+test=regs), pass
   * - L15
     - Equivalence and the sign-off command's checks: clock tree, gated share, single-cycle enables.
     - none (design); low (open items)
     - No change to the design. In the etr-lp run every design, timing, layout and power check passes: equivalence of all 6,644 registers and 472 macro inputs, clocks, 92.4% of the flops behind a gate, 25 gates 0.072 ns apart, no gate-enable exception, power 90.65 mW. The run fails only on rebuilt (``handoff/etr-lp`` not committed) and record (no ``runs/signoff.csv`` row).
     - whole sign-off run of etr-lp; ``make clock-report VARIANT=etr-lp``
   * - L16
     - On lp3 the ECO stage's slew repair chained buffers onto a 1.3 mm readout net, taking u_rec_fifo.wptr[2] to u_readout.index[4] from +1.105 to +0.079 ns at ss (+0.334 ns in sign-off's extraction).
     - low
     - The variant raises the ECO stage's setup margin to 0.5 ns (ECO_SETUP_MARGIN). Run lp4 ended the stage at +0.784 ns on the same routed layout.
     - ``runs/lp_revision.rst`` (lp3 and lp4)
   * - H1
     - Back-to-back reads of one bank at ff: the reliance at ff, where the flops' hold times (about -0.05 ns) offset less of the skew than at ss (-0.19 ns), and the SRAM input hold of addr1 and csb1, launched at the same edge, now that clk1 is later.
     - none
     - No change. The worst reliance at ff is -0.005, +0.007, -0.013 and +0.048 ns on base, compact, the 90 MHz grade and the low-power revision, against +0.066, +0.083, +0.056 and +0.115 ns before. The worst addr1 hold at ff falls from 0.249 to 0.166 ns (base), 0.253 to 0.163 (compact), 0.296 to 0.223 (90 MHz) and 0.246 to 0.174 (low-power), with csb1 at 0.204 ns or more, by the clk1 shift of 0.055 to 0.079 ns at ff. The half-cycle read at ss falls by 0.19 to 0.24 ns. All of it rests on the macro's typical view.
     - clock reports at ff; sign-off hold at ff in the whole runs of the release 1.6 layouts; ``runs/r16_read_hold.rst``
   * - H2
     - Scan shift and capture through the clock muxes in test_mode: do the figure and the clk1 delay hold on scan_clk, and does capture (test_mode high, scan_en low), which the report does not time, see the same trees?
     - low
     - No change to the design. The delay sits below u_mux_core, so it is on scan_clk too, and the shift rows equal the functional rows in every report, the common path's pessimism aside (0.210 against 0.256 ns on base at ss), which cancels. In shift ``stored`` takes SCD, so capture is the case that matters: with scan_en at 0 under the shift constraints the reliance per bank equals the functional figure at ff (-0.005 ns base, +0.048 ns low-power). The clocking document states that the figure is the same in every mode below the mux.
     - capture-mode timing of the review on the first layouts, not repeated by ``make``; shift rows of every clock report
   * - H3
     - The low-power revision's trailing edge with clk1 moved later: does the edge after each access still come where the plan says, and what does ``stored`` see?
     - low
     - No change. The delay lies between the port gate's leaf and clk1, so the 25 gates' clock inputs, outputs and enable slacks are unchanged within 0.01 ns, and the trailing edge comes 0.17 to 0.19 ns later at ss in the cycle after the access, the edge at which ``stored`` loads, whose reliance the report holds. clk0 and clk1 of one macro are now up to 0.30 ns apart at ss (SRAM2_WR 3.173, SRAM2_RD 3.475 ns), and no view relates the two ports' clocks, so their offset is an estimate. The step's aim of -0.05 ns at ss ends at -0.048 ns on lp8's u_bank3 after routing; the limit of the report is 0.10 ns.
     - clock report of lp8; ``make sram-gate-check`` and ``make port-trace`` (ideal clocks, unaffected)
   * - H4
     - A macro whose clk1 pin and ``stored`` flops are far apart.
     - low
     - No change. The farthest capture flop lies 623 um (Manhattan) from its clk1 pin (90 MHz, u_bank2.stored[0]), and none of the farthest flops is its macro's worst. Each flop is read with its own common point, slew and hold time, and the hold time taken equals that of the flop's dout1 path within 1 ps. On u_bank6.stored[19] at ff the timer's own pessimism removal is 0.080 ns, the same as the report's. The figure leaves out the dout1 wire and the gate ahead of D (0.057 ns at ff), so it overstates what the read asks of the macro; the clocking document says so.
     - clock reports; the review's path timing on the first base layout
   * - H5
     - The fix against release 1.3's metal-only claim: the first layouts put the read delays into the frozen outlines' ECO stage, so ``make database`` no longer rebuilt release 1.2's DEFs (6 and 7 clkbufs added, 21 and 76 fill cells changed), release 1.3's change was metal-only only against that new start, and the [frozen] table pinned to release 1.2's DEF failed on base layers and the clock tree. The frozen design's scripts must stay as they are.
     - high
     - The read step runs only where ``CLOCK_ECO_STEPS`` asks for it, in the 90 MHz grade and the low-power revision, and the frozen layouts' ECO stage again rebuilds release 1.2's DEFs byte for byte (5e56d340 and 2ddf8e41), with release 1.3's ECO on them (d9f766eb and fe5ea9ee). The read delays are release 1.6's ECO on release 1.3's final databases (``make eco2``), with configurations of their own, the same limits and a [frozen] table that keeps ports, logic, placement, pins and the outline: 6 and 7 buffers added, none moved, resized or removed, 12 and 24 nets rerouted.
     - DEF digests of ``make signoff`` against ``runs/def_digests.csv``; frozen and goals checks of etr-eco2 and etr-eco2-compact
   * - H6
     - Insertion and skew: the read pins are now the latest clk_core sinks, the skew exceeds the clock step's own aim of 0.40 ns, and the read step's 3.5 ns bound lies above the 90 MHz plan's band for the region largest (3.35 +/- 0.12 ns).
     - low
     - No change. At ss the insertion is 3.409, 3.457, 3.414 and 3.479 ns and the skew 0.431, 0.459, 0.471 and 0.429 ns, within 3.6 and 0.6 ns. A read pin past a plan band fails the clock report, which reads every layout against its plan.
     - clock reports of the release 1.6 layouts
   * - H7
     - The ordering rule delays pins whose reliance already met the aim: compact u_bank1 went from -0.064 to -0.287 ns at ss, at a cost of 0.25 ns of addr1 hold at ss and 0.24 ns of the half-cycle read.
     - low
     - Kept. The rule holds the plan's aim that no capture flop sees its clock after its macro's read clock pin, and addr1 keeps 0.5 ns of hold at ss and the read keeps its margin. The cost is stated.
     - ECO reports of etr-eco2-compact; sign-off slack of the release 1.6 layouts
   * - H8
     - The figure leaves out the 0.05 ns hold uncertainty that every hold check of sign-off carries.
     - low
     - No change to the limit. The limit is itself the margin that the read may take from the macro, so the uncertainty is not added, and the clocking document says so. With it the worst figure is +0.098 ns (lp8 at ff), still within 0.10 ns.
     - clock report of lp8 at ff

