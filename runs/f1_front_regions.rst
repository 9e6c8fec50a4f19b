f1: FRONT's regions by place
============================

In release 1.1 FRONT's regional gate sat on the west tap at the median of FRONT's flops, and every FRONT flop hung on its tree.
About a tenth of those flops are the update registers of the odd banks (``u_front.upd_addr`` and the others), which placement rightly puts by the SRAM pins that they feed.
On the compact outline they lie in the east read channels and the east band, and FRONT's branches crossed the SRAM array to reach them over 1.6 to 2.1 mm of wire.
Those branches set the compact outline's insertion (3.505 ns at ``u_front.upd_valid[7]``) and its one open slew item (``clock_leaf_front_85/A`` at 0.503 ns, ``runs/c21_compact.rst``).
The attempts of c24 to c28 and e8 worked on the far leaf; this run changes the region.

Change
------

``flow/clock_trunk.tcl`` now splits FRONT's sinks at the middle of the west SRAM column, the line beyond which a region is taken to the array tap, using each flop's placed location.
The flops east of the line get a copy of FRONT's gate, ``u_gate_front_array.u_gate`` (``sdlclkp_4``, on the nets of FRONT's enable and scan enable), which joins the array gates at the array tap with a post chain and a local tree of its own, region FRONT_ARRAY.
The RTL is unchanged.
The same rule takes 91 flops on the base outline and 93 on the compact one:

.. code-block:: text

   base     clock trunk: 91 of FRONT's 845 flops east of 1012 um moved to u_gate_front_array
   compact  clock trunk: 93 of FRONT's 845 flops east of 972 um moved to u_gate_front_array

Three follow-up changes came from reading the first builds.

- In the compact outline's middle channel (31 um between the keep-outs) the gate slots east of the tap were clamped onto one place, and with a ninth gate there the legalizer put BANK2's post head 215 um from its gate (gate output 1.931 ns against the plan's 1.83 +/- 0.10 ns).
  A slot that the keep-out would clamp is now taken as far west of the tap instead; the base outline's slots are never clamped and did not move.
  A first attempt that moved every slot (alternating sides, or up the channel) put the array trunk's head net on a slower route and the gate clock inputs 0.13 ns late, and was not kept.
- The ECO stage's clock step aims every clk_core sink at 0.40 ns of the latest in place of 0.45 ns; at 0.45 ns the base outline's OUT region (first sink 2.919 ns, 1 ps inside the bound) was left with a mean of 3.018 ns, under the plan's 3.05 ns.
- A region delay there may take the region's mean at most 50 ps past the latest mean of the other regions, as scored before its nets are routed.
  On the first compact build a ``clkbuf_16`` below the gates of OUT and FRONT_ARRAY had put their means at 3.361 and 3.355 ns, over the compact plan's 3.35 ns; a bound at the latest mean itself left the base outline's OUT at 3.034 ns, so the 50 ps were kept.

Builds and checks
-----------------

Each outline was built with ``make gds THREADS=4`` (``VARIANT=compact``) from the synthesized netlist of the frozen RTL, and read with ``make clock-report`` and ``signoff run signoff/etr.toml [-D variant=compact] --only slack,electrical,clocks -j 4 -v --out build/signoff-front[-compact]``.
The release figures are those of r15 and c28 (``runs/r15_recorded.rst``, ``runs/c21_compact.rst``, ``handoff/``).

.. list-table::
   :header-rows: 1

   * - figure
     - base r15
     - base f1
     - compact c28
     - compact f1
   * - clk_core insertion, ss (ns)
     - 3.455 (CORR)
     - 3.370 (CORR)
     - 3.505 (FRONT)
     - 3.434 (CORR)
   * - clk_core skew, ss (ns)
     - 0.435
     - 0.387
     - 0.493
     - 0.405
   * - gate outputs, spread (ns)
     - 1.887 to 1.946, 0.059
     - 1.856 to 1.918, 0.061
     - 1.798 to 1.880, 0.082
     - 1.790 to 1.889, 0.098
   * - regional gates, flops behind a gate
     - 8, 92.5%
     - 9, 92.5%
     - 8, 92.5%
     - 9, 92.5%
   * - longest clock branch, routed (um)
     - not measured
     - 1,203 (BANK1)
     - 2,154 (FRONT)
     - 1,306 (clk_smp)
   * - worst slew at ss (sign-off), clock slew at tt
     - 0.311 ns, 94.2 ps
     - 0.312 ns (``u_bank3.memory.u_sram/addr0[1]``), 93.5 ps
     - 0.503 ns (``clock_leaf_front_85/A``), 140.9 ps
     - 0.335 ns (``u_bank2.memory.u_sram/addr1[1]``), 102.4 ps
   * - setup, ss (ns)
     - +1.318
     - +1.033
     - +1.149
     - +0.141
   * - hold, ff (ns)
     - +0.119
     - +0.122
     - +0.096
     - +0.105
   * - ECO stage misses after its rounds
     - 0
     - 0
     - 0
     - 0
   * - clock report against the plan
     - pass
     - pass
     - pass
     - pass

The clock report's plan points of f1 all lie in their bands.
On the base outline the gate clock inputs read 1.323 to 1.360 ns (plan 1.38 +/- 0.15), the gate outputs 1.856 to 1.918 ns (1.92 +/- 0.12), the region means 3.102 (FRONT_ARRAY) to 3.325 ns (OUT) (3.25 +/- 0.20), and the largest arrival 3.370 ns in CORR (3.45 +/- 0.12).
On the compact outline the gate clock inputs read 1.264 to 1.348 ns (1.28 +/- 0.10), the gate outputs 1.790 to 1.889 ns (1.83 +/- 0.10), the region means 3.142 (FRONT_ARRAY) to 3.284 ns (BANK2) (3.20 +/- 0.15), and the largest arrival 3.434 ns in CORR (3.45 +/- 0.10).
FRONT_ARRAY's own gate output is 1.918 ns on the base outline and 1.814 ns on the compact one, its enable slack at ss 7.830 ns and 5.233 ns, with setup at 13.333 ns, hold at 0 and no exception seen.

With FRONT's far flops on their own gate the slowest sinks on both outlines are the correlator's farthest leaves, and on the compact outline BANK2 and BANK1 follow 26 and 83 ps behind them with their flops in the east band.
Base insertion fell by 85 ps because FRONT's middle moved west with the far flops gone, the west tap moved north with it (from (305, 1,094) to (305, 1,289) um), and CORR's gate output came 80 ps earlier.
The clock step's compact report begins at a skew of 0.601 ns before its delays and ends at 0.399 ns; it resized no leaf.

Sign-off's slack, electrical and clocks checks pass on the base outline.
On the compact outline slack and clocks pass, and electrical passes every limit but fails its two pending rows, because nothing fails under them any more; the rows were removed from ``signoff/pending``.

Equivalence
-----------

Sign-off's equivalence checks passed on layouts with the copy:

.. code-block:: text

   signoff run signoff/etr.toml --only equiv,rtl -j 4 --out build/signoff-eq                        base f1
   PASS  equiv        6 of 6 items passed, 24 s
   PASS  rtl          7 of 7 items passed, 282 s
         note: not a full proof: 409 of 20421 compare points rest on 20000 random cycles
   signoff run signoff/etr.toml -D variant=compact --only equiv,rtl -j 4 --out build/signoff-eq-compact   compact f1
   PASS  equiv        6 of 6 items passed, 22 s
   PASS  rtl          7 of 7 items passed, 274 s
         note: not a full proof: 411 of 20421 compare points rest on 20000 random cycles

The same checks had passed on the first base build with the copy (equiv in 26 s, rtl in 282 s), before the two later changes to the clock step.
Both notes name correlator registers (``u_corr.early_point``), as in release 1.1, none of FRONT's.
The project's own equivalence run now also covers the routed netlist, which holds the clock trees and the copy (``make equivalence-routed``, beside ``make equivalence`` on the placed netlist, which CI keeps).
On the base outline's f1 netlist it was stopped after 1,380 s of its 3,600 s budget without a verdict (its report reads INCONCLUSIVE, ended from outside), so it has not yet shown the copy equal; it was not run on the compact outline.

``make test-clock-report`` passed on both outlines' f1 layouts. On the base layout the report finds ``8 regional gates found on clk_core, 9 in the layout`` with OUT's gate off the trunk, fails 141 branches against a bound of 400 um (the first ``clock_branch_front_0 routed 712 um``), and refuses a bound given as ``short``.

What changed in each layout
---------------------------

Both layouts differ from release 1.1 from the clock stage on: one more ``sdlclkp_4`` and its post chain and local tree, FRONT's tree rebuilt over 752 to 754 flops with 3 stems in place of 6, and the delays of the two balance steps.
The stages up to placement were rebuilt by the same scripts and placed FRONT's flops at exactly the same places as the release's build, so the split is made on the release's placement.

What failed or was not checked
------------------------------

- The aim of 3.4 ns of insertion is met on the base outline (3.370 ns) and missed on the compact one (3.434 ns, 0.166 ns of margin, under the base outline's 0.230 ns). The correlator's farthest leaves set it on both, and on the compact outline the banks' flops in the east band follow within 30 ps; neither was changed in this run.
- The compact outline's setup margin fell from +1.149 to +0.141 ns. The worst path (``u_bank3.busy`` to ``u_seq.en_bank[3]``) crosses a net that the detailed router took round an SRAM row and the ECO stage buffered along its route (``route_buffer_net28362_*``, five buffers), 11.76 ns from the launching clock pin to the capturing flop's D. The launch clock arrives at 3.245 ns (BANK1) and the capture clock at 2.813 ns (the ungated west tap). The path was not compared with c28's worst path, so how much of the drop the detour and how much the clock tree took is not known. The base outline's setup margin fell from +1.318 to +1.033 ns, on a path inside the correlator.
- The branch bound of the clock report is seen to fail only against a lowered bound on a built layout (``CLOCK_PLAN_BRANCH_WIRE_UM=400``), not on a layout edited to have a longer branch.
- The project's equivalence run of the routed netlist gave no verdict (stopped at 1,380 s on the base outline, not run on the compact outline).
- No whole sign-off run, no ``make views`` or ``make handoff``, and no pictures were made, so the hand-off views and ``handoff/`` still hold release 1.1's and will not match these layouts.
