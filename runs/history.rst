Release history
===============

Each release is named by its commit, and the repository holds no tags.
The RTL has been that of the freeze at commit ``e2aff97`` in every release (section RTL freeze), and releases 1.3, 1.5, 1.7, 1.8 and 1.9 change it only as patches applied to a copy.
The README gives the current targets, status and release table.

Open items
----------

These items are open in the current release, and the README names the main ones.

- The low-power revision's en_bank proof had no result on release 1.9's sources after more than 150 minutes; it cuts out the correlator, the one unit that release 1.9 changes, and passed on release 1.8's sources.
- The release runs of release 1.9 miss the mutant bar by one (25 of 30): the survivor that the sweep testbench's span case catches needs a tracking window of 16,384 sets or more, which no program of the locked bench holds, and a release run does not count the extra bench (``tb/README.rst``).
- The compact outline's ECO stage case ends with 8 misses: BANK2's four clock leaf inputs at 0.46 ns in each mode, against the stage's aim of 0.45 ns, on clock nets that its repairs leave alone; base13's and c44's make signoff ran the case before it took the clock step's output, where it failed on the base outline too.
- Tracking moves a skew only on windows of 24 sets or more; slowly changing noise on both channels has fewer independent samples than N and passes the signal test more often than the chi-squared law gives; the levels take in part of a signal slower than about 64 sets (``doc/specification.rst``, section Tracking).
- The base outline's clk_core insertion is 3.595 ns in base13, 5 ps inside the limit, set by BANK1's latest sink after the balance.
- The locked bench's programs complete searches only on short sweeps ended by tag errors and wraps, and its line and branch coverage is 99.8% and 99.1%; whole sweeps are tested by the sweep testbench, which the sign-off command does not run.
- The clock plans of both outlines and of the 90 MHz grade are figures measured on runs base13, c44 and g12, not an element budget.
- In release 1.3's metal-only layouts the three flops of its change join no scan chain, so they cannot be loaded or read by shifting there (they are on chains in the 90 MHz grade and the low-power revision), and no fault count of the new logic was run.
- In the compact ECO layout the old D cone net of ``u_seq.reg_rdata[6]`` reads 0.45 ns of slew in the ECO stage, at the stage's aim and under sign-off's 0.5 ns limit.
- The compact setup slack falls from +1.006 to +0.747 ns with release 1.3, because the old cone of ``u_seq.sts_irq`` passes two gates of the change.
- The compact clk_core insertion leaves 0.197 ns of the 3.6 ns limit, 3 ps short of the 0.2 ns aimed at, and the skew margin is 0.195 ns (0.196 ns before release 1.3). The correlator's farthest leaves set the insertion on both outlines, and the clock step can only delay.
- 43,152 cells are placed on the base outline (42,709 compact, 43,668 in the 90 MHz grade) against the about 35,000 of the requirements, and the 0.5 ns transition limit sets most of the difference (``runs/p1_placement_repair.rst``).
- On the compact outline 25 flops of u_bank0 in the top channel are beyond the reach of every spare island, because that channel has no room for one (``flow/README.rst``, section Spare cells).
- The clock balance accepts gate outputs within 0.15 ns on placement estimates, which routing can move by about 0.12 ns. Its bound on a region's latest sink is read again each round, and region means end up to 0.25 ns apart on placement estimates, so the skew limit rests on the ECO stage's clock step (``doc/design_review.rst``, rows R49 to R51).
- The region largest of the clock plans is a bound, not a sum of the budget, because no element of the budget follows the correlator's latest sinks.
- The compact read-channel congestion swings with the placement. On release 1.1's rows it ranged from 4 to 408 gcell edges short between builds that differed only in the die height or the spare islands (``runs/c33_compact_clock.rst``).
- Sign-off's routing check holds nets with the wide rule to the LEF's spacing only, and no crosstalk analysis is made.
- The clock report agrees with the trunk plan as revised after the freeze, not with the plan committed at the freeze (section RTL freeze).
- The SRAM timing rests on a typical-only model and is an estimate.
- The timing models of release 1.2 were not compared with flat timing, and those of release 1.3 were (``runs/eco1_sat_irq.rst``).
- The 90 MHz grade's SRAM derates (2.2 at ss, 0.55 at ff) are bounds of the kit's cell ratios, not a characterization of the macro. Its half-cycle read fails only if the read at ss exceeds about 3.6 ns (review row R61).
- The 90 MHz grade's clock plan takes the release 1.2 region mean and largest 0.10 ns lower, from the g1 to g2 difference rather than from an element budget (review row R60).
- In the 90 MHz grade the 10 ns reset-pin bound leaves 1.1 ns of a clk_core period (review row R64). ``make reset-assertion``, which ``make signoff`` now runs for every configuration, times the assertion path behind it: rst_core_n reaches its last asynchronous pin at 8.413 ns at ss in g3, within the 11.111 ns period (``runs/reset_assertion.txt``).
- The sat_any checker runs in its own target and CI, not in the sign-off bench, whose design check refuses a bind into the design.
- The read of every SRAM rests on up to 0.10 ns of an output hold that the macro's view does not give, an estimate (``doc/clocking.rst``, section Read hold). Release 1.2's and 1.3's compact layouts stay as released with a read-hold reliance of +0.131 ns at ss, over that limit, which release 1.6's ECO etr-eco2-compact meets.
- In the low-power revision clk0 and clk1 of one macro are up to 0.30 ns apart at ss, and no view relates the two ports' clocks (review row H3). Capture in test_mode is not timed by the clock report (review row H2).
- The low-power saving rests on the SRAM's typical view, which charges the same energy on every clock edge, and the power by phase is an estimate by proportion.

Release 1.9
-----------

Release 1.9 tracks the skew on ordinary signals and holds it where the pair shares none (``rev19/``): a window moves the skew only when the correlation of the pair channel and channel 0 at s, each about a running level and clamped to 8 LSB, gives N r^2 >= 32 in log codes, and the early-late difference takes the pair's sample at the middle of its step, which held edges and wide pulses up to 7 tag units off.
The sums take the multiply-accumulates of lags 0 to 3, and synthesis gives 32,356 cells with 6,907 registers, 222 more than release 1.8.
The sweep testbench gains cases of a pulse on a level, an edge, a wave and a wide pulse, of windows without a common signal, and of windows of 2^14 sets at the test's threshold; on release 1.9 all 116 runs pass, and the new tracking cases fail on release 1.8's function, where CI runs them.
The base and compact outlines and the 90 MHz grade were laid out again and ended SIGNOFF PASS with ``--record`` (runs base13, c44 and g12, 30 passed each); their clock plans were measured on the new runs, and the compact outline's read clock pins may end by 3.55 ns.
The low-power revision was laid out again and ended SIGNOFF PASS with ``--record`` (run lp12, 30 passed), with its ECO stage's slew aim at 0.40 ns after run lp11 failed sign-off on one slew of 0.551 ns; its workload draws 93.09 mW at tt, and ``handoff/etr-lp`` holds its views.
The sign-off configurations count the sweep testbench's span case as an extra bench, which catches the one drawn mutant that no program of the locked bench can reach; the release runs count the locked bench alone and fail the mutant bar, 25 of 30.
The ECO stage's case takes its copy after the clock step and ends with misses on clock pins on the compact outline and the low-power revision (``signoff/pending``).

Release 1.9 is commit ``c38f3e5``. In clean clones, ``make signoff`` ended SIGNOFF PASS for all four configurations (30 passed) with every final DEF equal to its record run's, the compact outline's and the low-power revision's target failing on the ECO stage's case alone, and ``--release`` ended SIGNOFF FAIL for each on the mutant bar alone (29 passed; 25 of 30 by the locked bench), the 90 MHz grade's runs in a second round after its routing check was killed for memory (``release_1.9.rst``).

Release 1.8
-----------

Release 1.8 holds a tracked skew where it is on tracking windows without signal (``rev18/``): a window moves the skew only when E + Lt - 2F > floor(P / 8), where F is the pair's correlation at a far point 25 steps off and P the pair channel's energy, summed on the two multiply-accumulates that tracking left idle.
The sweep testbench's absence case (a pulse once per sweep, absent for 600,000 cycles, then back) passes on every configuration's sources at LAGS 24, 16 and 8 and fails on release 1.7's function, and CI runs both.
The base and compact outlines and the 90 MHz grade were laid out again and ended SIGNOFF PASS with ``--record`` (runs base9, c40 and g8, 30 passed each); the 90 MHz grade bounds each clock leaf's span to 300 um, and the clock plans were measured on the new runs.
The low-power revision was laid out again (run lp10 and five attempts) and is not signed off (``r18_revision.rst``); its en_bank proof, which had no result in release 1.7, passed on release 1.8's sources in 3,475 s.
Release 1.7's layouts are built at commit ``b738aa2``.

Release 1.8 is commit ``d6dfb8f``. In one clean clone of it, ``make signoff`` and ``--release`` ended SIGNOFF PASS for the base and compact outlines and the 90 MHz grade (30 passed each), the base outline's ``make signoff`` and the grade's runs in a second round after the sign-off command's routing check was killed for memory in the first, and every final DEF equalled its record run's (``release_1.8.rst``).

Release 1.7
-----------

Release 1.7 mends four faults of release 1.6's function in one revision (``rev17/``), which every configuration now builds: search and tracking windows run from wrap to wrap, with a refinement window for a best lag at a window's edge; ACQ_STOP in the cycle that pops the last set is rejected; and the banks and the bank gate enables are reset synchronously, so a core reset can no longer spoil a word that no update touched.
The sweep testbench (``tests/sweep``) and the SRAM reset check (``scripts/sram_reset_check.py``) fail on release 1.6's function and pass on the revision, and CI runs both.
The base and compact outlines and the 90 MHz grade were laid out again and ended SIGNOFF PASS with ``--record`` (runs base8, c39 and g5, 30 passed each); the low-power revision was laid out again (run lp9) and is not signed off (``r17_revision.rst``).
Release 1.2's to 1.6's layouts and the ECOs of releases 1.3 and 1.6 are built at commit ``32c5824`` and left out of ``make signoff`` and CI.

Release 1.7 is commit ``b738aa2``. In one clean clone of it, ``make signoff`` and ``--release`` ended SIGNOFF PASS for the base and compact outlines and the 90 MHz grade (30 passed each), and every final DEF equalled its record run's (``release_1.7.rst``).

Release 1.6
-----------

Release 1.6 bounds how long each SRAM's read data must stay valid after the macro's next rising edge, which no view gives: the read-hold reliance of every macro, its capture flops' late clock and hold time less clk1's early clock and the pessimism of their shared path, is at most 0.10 ns at ss, tt and ff in both modes (review row L10, ``doc/clocking.rst``, section Read hold).
The clock report prints it per macro and fails above the limit, and ``make signoff`` runs it for every configuration.
On the released layouts it was +0.073, +0.131, +0.051 and +0.136 ns at ss on base, compact, the 90 MHz grade and the low-power revision.
The ECO stage's clock step now delays each read clock pin past its capture flops: in the grade's and the revision's own ECO stage (runs g4 and lp8), and on the base and compact outlines as an ECO of release 1.3's layouts (etr-eco2 and etr-eco2-compact, runs base7-eco2 and c38-eco2), so that release 1.2's and 1.3's layouts are still rebuilt byte for byte.
The worst figure is now -0.121, -0.083, -0.123 and -0.048 ns at ss and +0.048 ns at ff (``r16_read_hold.rst``).
A reader who had no part in the fix reviewed it (rows H1 to H8 of ``doc/design_review.rst``).
``make signoff`` also keeps each final DEF's SHA-256 and compares every rebuild with its record run's (``runs/def_digests.csv``), and CI runs the reset assertion itself on the placed layout of each configuration.
Release 1.6 is commit ``32c5824``. In one clean clone of it, ``make signoff`` for each variant and ``--release`` for each of the eight configurations ended SIGNOFF PASS, and every final DEF equalled its record run's; the revision's unchanged en_bank proof ran out of its hour there on the loaded machine and passed when run again (``release_1.6.rst``).

Release 1.5
-----------

Release 1.5 is a low-power revision of the 75 MHz block on the base outline, with release 1.3's function and a workload power of at most 100 mW at tt, locked in ``signoff/etr-lp.limits.toml``.
It is built with ``VARIANT=etr-lp`` from release 1.3's patched RTL and the patch ``lowpower/rtl.patch``, which gives each SRAM port a clock gate of its own.
Run lp0 measured release 1.3 first (``lp0_power.rst``), a reader who had no part in the plan reviewed it (rows L1 to L16 of ``doc/design_review.rst``), and runs lp1 to lp7 closed the layout (``lp_revision.rst``).
The whole sign-off run of lp7 ended SIGNOFF PASS with ``--record`` (30 passed) at 92.35 mW against 118.27 mW, and ``release_1.5.rst`` gives its figures and release runs.
``make signoff`` now also runs the reset assertion for every configuration, and CI its failing case on each outline's placed layout.
After the release commit, ``make en-bank-proof`` proves the en_bank term of the port gate enables, which the release left neither proved nor exercised (review row L9): no port is active while its bank gate's enable is low, so no access falls in a bank gate's last open cycle. ``make signoff VARIANT=etr-lp`` runs it, and CI does not, since it takes more than 20 minutes beside CI's steps (prove PASS and the bad copy FAIL at step 12, 1,336 s with two other proofs on the machine). In the release clone brought to ``9cbef4e``, ``make signoff VARIANT=etr-lp THREADS=8`` with an empty home folder passed the proof in 1,536 s and ended SIGNOFF PASS etr-lp, 31 passed, with the same final DEF (``41cdf4e1...``).
From a clean clone of the release commit ``7e0d695`` with an empty home folder, ``make signoff VARIANT=etr-lp`` and ``--release`` on ``signoff/etr-lp.toml`` each ended SIGNOFF PASS with 31 passed, and ``make signoff`` for the base outline, the compact outline and the 90 MHz grade rebuilt their DEFs byte for byte and ended SIGNOFF PASS.

Release 1.4
-----------

Release 1.4 is a 90 MHz speed grade of the block on the base outline, with release 1.3's function.
Its limits are locked in ``signoff/etr90.limits.toml``.
They are those of the 75 MHz block except for the clocks and the SRAM power.
clk_core runs at 11.111 ns with a setup uncertainty of 0.333 ns, clk_smp at 11.905 ns with 0.357 ns, and each SRAM counts 6 mW for IR analysis.
The grade is built with ``VARIANT=etr90`` from release 1.3's patched RTL with no further RTL change, with the SRAM's typical view scaled by the kit's cell ratios at ss and ff and the wide clock rule also on met2.
Its whole sign-off run g3 ended SIGNOFF PASS with ``--record`` (30 passed), and ``runs/release_1.4.rst`` gives its runs, figures and open items.
Release 1.4 is commit ``2e31a91``. In one clean clone of it, ``make signoff`` and ``--release`` ended SIGNOFF PASS for the grade (31 passed) and for release 1.3 on both outlines (32 passed), and release 1.2's and 1.3's DEFs rebuilt byte for byte (``runs/release_1.4.rst``, section Release runs).

Release 1.3
-----------

Release 1.3 (commit ``bc09774``) adds IRQ_STATUS bit 6 (SAT_DROP), set in each cycle in which SAT_DROPS counts up, and IRQ_ENABLE bit 6, which lets it raise sts_irq (``doc/interface.rst``).
It is a metal-only change of release 1.2's final databases, base7 and c38, with the spare cells that release 1.2 placed.
No cell is added, moved, resized or removed, and only metal and vias change.
The frozen RTL, bench, model, constraints and flow still build release 1.2's database (``make database``).
The RTL, model and bench programs of release 1.3 are patches in ``eco/``, applied to a copy in ``build/eco1/src`` (``make eco-source``).
The change is a script on the frozen database (``make eco1``), whose plan is in ``flow/README.rst``, section Release 1.3 ECO, and whose record is ``eco1_sat_irq.rst``.
Each outline has its own sign-off configuration for it, ``signoff/etr_eco1.toml`` and ``signoff/etr_eco1_compact.toml``, with the same locked limits and goals of no cell added, removed or moved.
Their ``[frozen]`` table starts from release 1.2's database and keeps its base layers, ports, pins, outline and clock tree, the three new flops excepted.
The hand-off views of release 1.3 are in ``handoff/eco1`` and ``handoff/eco1/compact``.

.. image:: eco1_base_eco.png
   :width: 400

.. image:: eco1_compact_eco.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - compact
   * - layout run
     - eco1 base on base7
     - eco1 compact on c38
   * - ECO sign-off, ``make signoff`` in a clean clone of ``bc09774``
     - SIGNOFF PASS etr-eco1: 32 passed; not applicable: levels, faults
     - SIGNOFF PASS etr-eco1-compact: 32 passed; not applicable: levels, faults
   * - ECO release run (``--release``)
     - SIGNOFF PASS etr-eco1: 32 passed; not applicable: levels, faults (``signoff/etr_eco1.toml``)
     - SIGNOFF PASS etr-eco1-compact: 32 passed; not applicable: levels, faults (``signoff/etr_eco1_compact.toml``)
   * - spares used, of them flops
     - 27, 3
     - 28, 3
   * - nets rerouted, by the stage and by sign-off
     - 53 and 53
     - 54 and 59
   * - setup at ss, before and after (ns)
     - +1.711, +1.710
     - +1.006, +0.747
   * - hold, before and after (ns)
     - +0.152, +0.152
     - +0.111, +0.111
   * - clk_core insertion and skew at ss, after (ns)
     - 3.377 and 0.399 (margins 0.223 and 0.201)
     - 3.403 and 0.405 (margins 0.197 and 0.195)
   * - clk_core flops behind a gate
     - 92.4%
     - 92.4%
   * - bench, coverage and mutants on the patched RTL
     - 10 runs pass, 100% of lines and branches, 26 of 30 and 17 of 20
     - the same RTL and bench

In ``make signoff`` the frozen design also passed again on each outline (SIGNOFF PASS etr: 31 passed, and SIGNOFF PASS etr-compact: 31 passed), and the target passed on both.
The bench run ``sat_irq`` fails on the frozen RTL, on the new bit alone, and passes on the patched copy (``make eco-bench-check``, ``tb/README.rst``).
A reviewer who had not seen the work read the plan, and the findings and what was done about each are rows R55 to R59 of ``doc/design_review.rst``.
The three new flops, among them the one that registers any bank's drop, are clocked by leaves of the ungated region that clocks IRQ_STATUS and join no scan chain, so the chains are those of release 1.2.
The metal-only change is closed on both outlines at the figures above, with the plan reviewed and its findings answered.

Release 1.3 was run as section Release runs describes, with ``make signoff`` now going on to the ECO and its sign-off and ``--release`` run on the ECO configurations.
Both outlines are signed off, and the clone rebuilt release 1.2's layouts and both ECO layouts byte for byte (``release_1.3.rst``).

Release 1.2
-----------

Release 1.2 (commit ``c0d36f7``) signs off both outlines.
The whole sign-off runs of the base layout base7 and of the compact layout c38 both ended SIGNOFF PASS with nothing pending, as did ``make signoff`` and the release runs from a clean clone.
The release changes the flow and the clock scripts, and the RTL is that of the freeze.
It puts FRONT's flops by the SRAM array on a copy of FRONT's clock gate, buffers the placed wires in place of the placement's repeaters, and adds spare-cell islands for metal-only changes.
It sizes the compact outline's outer SRAM channels from what they carry, so that its read channels get 80 um, brings the compact clock back on its plan, and repairs antennas with diodes and metal bridges alone.
Each change was built on both outlines at eight threads.

.. list-table::
   :header-rows: 1

   * - change
     - what it gained
     - run record
   * - FRONT's flops east of the middle of the west SRAM column hang on a copy of FRONT's gate at the array tap (FRONT_ARRAY), and the clock report holds every routed branch to 1,400 um
     - the far FRONT leaves of release 1.1, one of which missed the slew limit by 3 ps on the compact outline, are gone
     - ``f1_front_regions.rst``
   * - the placement's repeaters are removed by name, the resize stage buffers the placed wires, and setup repair after the tree only sizes and swaps
     - 37,674 cells as placed on the base outline in run p1 against 45,678 (compact 38,254 against 44,622), before the spares
     - ``p1_placement_repair.rst``
   * - islands of 16 spare cells and 2 ties, every flop within 200 um of one, and ``scripts/nearest_spares.py`` finds the nearest spares
     - 63 islands on the base outline, 68 on the compact one, where 25 flops in the top channel, which has no room for an island, lie beyond their reach
     - ``s1_spare_cells.rst``
   * - the floorplan check holds a pinned SRAM edge that faces the core boundary to 15.44 um, derived from its escape tracks, keep-out and rows, the compact rows give the read channels 80.26 um, and ``make channel-report`` reads the routed outer channels
     - no gcell edge short of tracks on the compact outline, against 437 on release 1.1's rows
     - ``c33_compact_clock.rst``
   * - the balance keeps a region's latest sink within 20 ps of every other region's, an ungated chain starts at its tap, a head on a shared root net sits beside the net's driver, and the ECO stage's clock step puts a region delay beside the loads it drives
     - compact insertion 3.560 ns to 3.403 ns with every plan point within its band, and the plans were derived again from their budgets
     - ``c33_compact_clock.rst``, ``doc/clocking.rst``
   * - antennas are repaired with diodes alone after global and detailed routing, and the router cures the rest with metal bridges alone
     - sign-off's antenna check failed two SRAM data pins of the earlier base layout r16, whose nets had an open-output buffer in place of a diode, and both release layouts pass it
     - ``c33_compact_clock.rst``

The project's equivalence run on the routed netlist is gone, since sign-off's equiv and rtl checks compare the final netlist with the RTL, and CI keeps the equivalence run on the placed netlist.
A reviewer who had not seen the work read the clock changes against the requirements and the plan.
The findings and what was done about each are rows R46 to R54 of ``doc/design_review.rst``, and rows R40 to R45 cover the release's changes.

The targets table of the README gives release 1.2's figures wherever release 1.3 left them unchanged.
Both outlines' figures are those of each whole sign-off run with ``--record``, and ``release_1.2.rst`` gives the release runs.
Before release 1.3 the compact setup slack was +1.006 ns, the compact clk_core skew 0.404 ns (margin 0.196 ns) and the gated share 92.5% (5,496 of 5,943 flops) on both outlines.
The power of the workload run is 118.2 mW on the base outline and 119.8 mW on the compact one, of which 72.7 mW is the SRAMs'.
Each clock pin drives one cell input, 4.2 fF (clk_rd) to 9.8 fF (scan_clk) at ss on the base outline and 4.3 to 9.9 fF on the compact one (clock reports).
The insertion margins are 0.223 ns (base) and 0.197 ns (compact) against the 0.2 ns aimed at, and the skew margins 0.201 and 0.196 ns.
The correlator's farthest leaves set the insertion on both outlines.

.. list-table::
   :header-rows: 1

   * - outline
     - layout run
     - ``make signoff``
     - ``signoff run signoff/etr.toml --release``
   * - base
     - base7
     - SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults (target passed)
     - SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults
   * - compact
     - c38
     - SIGNOFF PASS etr-compact: 31 passed; not applicable: frozen, levels, faults (target passed)
     - SIGNOFF PASS etr-compact: 31 passed; not applicable: frozen, levels, faults

Release 1.2 was run as for release 1.1 on eight threads each, with an empty pending list, and both variants are signed off.
The clone rebuilt both layouts byte for byte (``release_1.2.rst``).

Release 1.1
-----------

Release 1.1 (commit ``0fa82e5``) adds a compact outline of the same block, 4.488e6 um2 in place of 5.99e6 um2 (section Compact outline).
The base outline is signed off again with a layout identical to release 1.0.1's.
The compact outline passes every sign-off check but one, a clock pin 3 ps over the 0.5 ns slew limit, which stays pending, so it is not signed off.

.. list-table::
   :header-rows: 1

   * - outline
     - layout run
     - ``make signoff``
     - ``signoff run signoff/etr.toml --release``
   * - base
     - r15, rebuilt with an identical DEF
     - SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults (target passed)
     - SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults
   * - compact
     - c28
     - SIGNOFF OPEN etr-compact (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, faults (target failed on the ECO stage's case)
     - SIGNOFF FAIL etr-compact (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

Release 1.1 was run for each variant, ``make signoff`` and ``make signoff VARIANT=compact`` side by side on seven threads each, then ``--release`` once for each with the pending list as it stood (``release_1.1.rst``).
The base variant is signed off, and the compact variant is not, with one clock pin 3 ps over the slew limit pending.

Compact outline
~~~~~~~~~~~~~~~

``compact`` places the same netlist in a die of 2,320.70 by 1,933.92 um (4.488e6 um2, at most 4.5e6 um2), with the pins on the same edges (``flow/README.rst``, section Compact outline).
``make ... VARIANT=compact`` builds it in ``build/flow-compact``, and ``make handoff VARIANT=compact`` copies its views into ``handoff/compact/``.
``signoff run signoff/etr.toml -D variant=compact`` judges it under the name ``etr-compact``, with its own outline goal beside the locked one.
Its clock trunk plan is the compact section of ``doc/clocking.rst``, and ``variants_1.1.rst`` compares the two outlines figure by figure.
Since release 1.2 its read channels are 80.26 um wide and its outer channels 22.18 and 24.44 um, against the 15.44 um that a write-port edge facing the core boundary needs (``flow/README.rst``, section Channels that face the core boundary).
The whole sign-off run of c38 ended SIGNOFF PASS with nothing pending, so release 1.2 signs it off, while release 1.1's compact layout c28 was not signed off.

Release 1.0.1
-------------

Release 1.0.1 (commit ``39efab0``) corrects what the reading of release 1.0 as a block hand-off found.
Sign-off now holds every SRAM input to 0.5 ns, the hand-off views are committed in ``handoff/`` and compared by sign-off, and each clock pin drives one cell input.
The clock is balanced again on the routed layout, and the clock nets down to the branches carry a wide rule.
The whole sign-off run of its layout r15 ended SIGNOFF PASS with an empty pending list.
``make signoff`` and the release run from a clean clone of commit ``39efab0`` both ended SIGNOFF PASS with the lock check passing, so release 1.0.1 is signed off.

.. list-table::
   :header-rows: 1

   * - layout run
     - ``make signoff``
     - ``signoff run signoff/etr.toml --release``
   * - r15
     - SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults
     - SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults

Release 1.0.1 was run from a clean clone beside the checkout with an empty pending list, and its lock check passed (``release_1.0.1.rst``).

Release 1.0
-----------

Release 1.0 (commit ``aa4ca5b``) was signed off on the layout r12.

.. list-table::
   :header-rows: 1

   * - layout run
     - ``make signoff``
     - ``signoff run signoff/etr.toml --release``
   * - r12
     - SIGNOFF PASS etr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     - SIGNOFF PASS etr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both runs of release 1.0 were made in a clean clone whose folder had no locked files beside it, so the lock check had nothing to judge.
They also read an empty pending list, because the one known item, ``sram_pin_slew``, was listed only after them.
``release_1.0.rst`` records both runs.

RTL freeze
----------

The RTL was frozen at commit ``e2aff97``, with 24 lags, and it has not changed since.
The trunk plan committed with the freeze missed the insertion limit by 1.24 ns on its routed layout (r6), so it was revised after the freeze, at commit ``43e0fd8``, with the RTL unchanged.
The revised plan is ``doc/clocking.rst``, and the hand-off clock report is read against it.
A change to the RTL needs a reason from a report, a review or a failing test, and coverage is part of every CI run.

Release runs
------------

A release is run as follows:

#. Make a clean clone of the release commit in a folder beside the project's checkout, so that the lock check finds the locked files and passes rather than being not applicable.
#. Leave ``signoff/pending`` as it stands at that commit, with every open item listed.
#. Run ``make signoff THREADS=8`` in the clone, and ``make signoff VARIANT=compact THREADS=8`` for the compact variant. From release 1.4 on, also ``make signoff VARIANT=etr90 THREADS=8`` for the 90 MHz grade, and from release 1.5 on ``make signoff VARIANT=etr-lp THREADS=8`` for the low-power revision. From release 1.5 on, every release run has an empty home folder, as CI has.
#. Run ``signoff run signoff/etr.toml --release`` once, in the same clone, and ``signoff run signoff/etr.toml -D variant=compact --release`` for the compact variant. From release 1.3 on, run it on ``signoff/etr_eco1.toml`` and ``signoff/etr_eco1_compact.toml``, from release 1.4 on ``signoff/etr90.toml`` as well, and from release 1.5 on ``signoff/etr-lp.toml``, while the configurations that the release leaves unchanged may keep their earlier release's ``--release`` verdicts. From release 1.6 on, every configuration gets its ``--release`` run, ``signoff/etr_eco2.toml`` and ``signoff/etr_eco2_compact.toml`` included, and ``make signoff`` holds each final DEF to its record run's digest in ``runs/def_digests.csv``.
#. Run ``.ci/run`` on a second clean clone of the commit.

The release then gets a row in the README's release table with both verdicts, and a record in ``runs/``.
The open items are those of section Open items.
