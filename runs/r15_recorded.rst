r14 and r15: gates that keep their load, slew on constant nets, and the recorded sign-off of release 1.0.1
=========================================================================================================

r13 (``runs/r13_clock.rst``) passed the whole sign-off run, but two weaknesses of the balance were found on trial builds, and fixing them took two more layouts.

r14
---

A trial build that kept none of the timing-driven placement's repairs had put a ``clkbuf`` ahead of two stems at 0.72 ns of slew, because the balance sized its delay buffers by arrival alone.
The balance now takes a size only where its loads stay under the slew bound.
The same build showed that the balance delayed BANK3 by shrinking the inverter that the BANK3 gate drives, which lightens the gate, so its output came 0.1 to 0.2 ns before the others and outside the plan's gate output figure once the clock step had put its own delay ahead of that gate.
In r14 the balance shrinks the inverters at the top of a region's tree instead, and the clock step puts a region's delay below the inverter that its gate drives, so every gate keeps its load: the gate outputs came within 0.043 ns of each other, against 0.114 ns in r13.

The whole sign-off run of r14 failed one check::

   FAIL  electrical
        fail slew/func/ss_100C_1v60: 4 pins over; worst clock_leaf_out_0/A 0.5851 ns (at most 0.5), clock_branch_out_0/Y 0.5703 ns (at most 0.5)

OUT's tree has no stems, so the shrunk top inverters were its branches, and the placement's estimate had not shown their slew.

r15
---

Three changes followed, each from a miss that was read in the sign-off reports:

#. The balance shrinks a tree's top inverters only as far as their loads stay under 0.4 ns on the placement's estimate, and delay buffers obey the same bound, 0.1 ns inside the design limit for what the routed wires add. The clock step's region delays keep every pin that they drive under 0.45 ns of the routed layout.
#. A build with that fix failed the electrical check on ``load_slew24355/A`` (0.511 ns), a repeater of test_mode's buffer tree, which the ECO stage had not seen. test_mode is held constant by case analysis in both modes, and a constant net shows no slew in the ECO stage's timing (0.100 ns with the case analysis, 0.505 ns without it, on the same extraction). The ECO stage now reads and repairs the slew, capacitance and fanout limits with test_mode free.
#. Sign-off's extraction gives each cut layer the kit's nominal resistance (9.30 ohm for mcon down to 0.38 ohm for via4), and the platform's technology LEF, which the project's own extractions read, gives none. ``flow/via_resistance.tcl`` now sets the same figures before every extraction of the project, and the ECO stage repairs slew 10% inside the limit.

Leaving test_mode free in the flow's own constraints was tried as well and dropped: the balance then read the clock through the muxes' select paths, and the clock step began from 1.26 ns of skew.

On r15 the ECO stage found two slew misses on test_mode's tree and repaired them with 15 added and 9 resized cells.

Recorded run
------------

``signoff run signoff/etr.toml --record`` on the layout of commit ``f715bbf`` (r15) ended::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=1.3178 hold_slack_ns=0.11868 cell_area_um2=4.9914e+05 power_mw=118.4 wire_length_um=2.436e+06
   SIGNOFF PASS etr: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks passed on the same build: the clock report against the requirements and the plan at ss (``clock_report_r15.txt``), tt and ff, the SRAM slew report (worst 0.359 ns), the scan shift simulation, the four-state run, the bench's fault cases, the clock report's, SRAM slew report's and ECO stage's cases, the shift-mode exception check and its case, and the equivalence of the placed netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.0)
     - r15 (release 1.0.1)
   * - cells as placed
     - 34,141
     - 45,678
   * - cell area (um2)
     - 413,363
     - 499,140
   * - utilization, routed
     - 46.7%
     - 48.1%
   * - setup, ss
     - +1.522 ns
     - +1.318 ns
   * - hold, ff
     - +0.173 ns
     - +0.119 ns
   * - worst slew at an SRAM input, ss
     - held to 1.5 ns
     - 0.311 ns, held to 0.5 ns
   * - clock slew at tt
     - 112.6 ps
     - 94.2 ps
   * - clk_core insertion, ss
     - 3.483 ns
     - 3.455 ns
   * - clk_core skew, ss
     - 0.554 ns
     - 0.435 ns
   * - gate output spread
     - 0.185 ns
     - 0.059 ns
   * - clk_smp, clk_rd insertion
     - 1.746, 1.733 ns
     - 1.673, 1.333 ns
   * - clock pin loads
     - 4.5, 21.1, 124.5, 30.3 fF
     - 4.5 to 9.9 fF, one cell input each
   * - static IR drop
     - 0.37%
     - 0.37%
   * - power, workload
     - 116.1 mW
     - 118.4 mW
   * - routed wire length
     - 2.358e6 um
     - 2.436e6 um
   * - global-route overflow
     - 4,123 tracks
     - 3,267 tracks

Cells
-----

The design limit of 0.5 ns costs cells.
With 1.5 ns the timing-driven global placement kept repairs of 6.7% of the cell area, and with 0.5 ns it kept 22.4%, most of them repeaters named ``rebuffer`` (4,294 in r12, 12,419 in r13), and repair after placement found 3,173 slew and 819 capacitance misses on the placed netlist.
A build that kept none of the placement's repairs (``GPL_KEEP_OVERFLOW = 0``) placed 37,885 cells, but its global route ended with 305 gcell edges short of tracks and its ECO stage left three slew misses, so it was not taken.
r15 places 45,678 cells, against about 35,000 in the requirements; the limit of 70,000 of the size check holds.
