Runs base7-eco2, c38-eco2, g4 and lp8: the SRAM read hold
==========================================================

Each macro returns dout1 after the falling edge of clk1, and the bank's ``stored`` flops take it at their next rising edge, which is also the macro's next rising edge.
The macro's view has no arc for how long dout1 stays valid after that edge, so the read rested on an output hold that neither sign-off nor the bench could see.
Release 1.6 measures it as each macro's read-hold reliance, holds it to 0.10 ns at ss, tt and ff in both modes, and meets it in every configuration (``doc/clocking.rst``, section Read hold).
Every run here was made at eight threads.

Released layouts
----------------

The clock report of commit ``b0d8e89`` read the final databases of the release 1.5 clean clone, whose DEFs equal the released ones byte for byte.
The frozen layouts base7 and c38 give the same figures as their release 1.3 ECOs within 1 ps.
The compact layout was over the limit at ss and tt, and the low-power revision at every corner; ``r16_read_hold_released_ss.txt`` keeps the report lines at ss.

.. include:: r16_read_hold_before.rst.inc

The cause is the same in all four.
A leaf that drives SRAM clock pins alone sees its edge before the flops of its region, and the ECO stage's clock step brought such leaves only to within 0.40 ns of the latest sink of all, while the bank's ``stored`` flops sit among the region's later sinks.
In lp7 clk1 hangs on its port gate's tree and ``stored`` on the bank gate's, which the balance kept together only by region means, and banks 2 and 3 were the furthest apart.

Fix
---

The ECO stage's clock step got a read step: a clk1 pin whose latest capture flop sees its edge more than 20 ps later, or whose reliance at ss is above -0.05 ns, gets a ``clkbuf`` at the pin, of the size that meets both with the least delay, within 3.5 ns and 0.22 ns of slew.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - fix and reason
   * - base, ``etr-eco2``
     - base7-eco2
     - The read step alone on release 1.3's final database (``make eco2``), since the frozen design's scripts stay as they are and ``make database`` must rebuild release 1.2's DEF. Release 1.2's and 1.3's layouts stay as released. The ECO adds 6 ``clkbuf_2``, moves no cell and routes 12 nets again.
   * - compact, ``etr-eco2-compact``
     - c38-eco2
     - The same ECO on release 1.3's compact database: a ``clkbuf_4`` and 6 ``clkbuf_2``, 24 nets routed again.
   * - 90 MHz grade, ``etr90``
     - g4
     - The read step in the grade's own ECO stage, after its balance, on g3's routed database (``CLOCK_ECO_STEPS``), with the stage's repairs after it; 5 ``clkbuf_2``. No RTL change.
   * - low-power revision, ``etr-lp``
     - lp8
     - The same in the revision's ECO stage on lp7's routed database; a ``clkbuf_16``, a ``clkbuf_8`` and 6 ``clkbuf_2``. No RTL change: ``stored`` stays on the bank gate, and each port region's leaf is delayed at its macro pin.

A first version put the read step into every layout's ECO stage, the frozen ones included, and met the limit there too, but it changed release 1.2's layouts and left release 1.3's change metal-only only against the new ones (review row H5).
That version is not released.

Each fix was judged on the clock step's database, before the stage's repairs, with the clock report at ss: every report passed, with the worst reliance at -0.121, -0.089, -0.123 and -0.052 ns and the insertion at 3.409, 3.448, 3.411 and 3.475 ns.

.. csv-table:: The clock step's read step at ss, functional mode: reliance, latest capture flop's late clock arrival and clk1's, before and after (ns), on the macro that was worst before
   :header: "run", "macro", "reliance", "capture", "clk1", "reliance after", "capture after", "clk1 after"

   "base7-eco2", "u_bank6", "+0.073", "3.284", "3.090", "-0.121", "3.284", "3.303"
   "c38-eco2", "u_bank0", "+0.131", "3.275", "3.034", "-0.083", "3.275", "3.269"
   "lp8", "u_bank2", "+0.129", "3.409", "3.271", "-0.056", "3.409", "3.475"

Release 1.6 layouts
-------------------

The figures are the clock reports of the hand-off views that the record runs below rebuilt.

.. include:: r16_read_hold_after.rst.inc

.. csv-table:: clk_core at ss from the clock reports, against the limits of 3.6 ns insertion and 0.6 ns skew (ns)
   :header: "configuration", "insertion before", "after", "margin", "skew before", "after", "margin"

   "base (etr-eco2)", "3.377", "3.409", "0.191", "0.399", "0.431", "0.169"
   "compact (etr-eco2-compact)", "3.403", "3.457", "0.143", "0.405", "0.459", "0.141"
   "90 MHz (etr90)", "3.341", "3.414", "0.186", "0.396", "0.471", "0.129"
   "low-power (etr-lp)", "3.454", "3.479", "0.121", "0.404", "0.429", "0.171"

At tt and ff the insertion is 1.898 and 1.294, 1.924 and 1.305, 1.900 and 1.289, and 1.937 and 1.313 ns.
clk_smp and clk_rd are unchanged, and the gate outputs keep their spread (0.036, 0.130, 0.102 and 0.030 ns).
The read pins are now among the latest clk_core sinks, and the skew exceeds the clock step's own aim of 0.40 ns (review row H6).

.. csv-table:: SRAM half-cycle read, setup at ss in the functional mode (``make path-classes``), worst of 256 ends (ns)
   :header: "configuration", "before", "after", "lost"

   "base", "+4.509", "+4.312", "0.197"
   "compact", "+2.751", "+2.501", "0.250"
   "90 MHz", "+2.740", "+2.599", "0.141"
   "low-power", "+4.238", "+4.046", "0.192"

Sign-off
--------

Each changed configuration was signed off by its whole run with ``--record`` on the files of commit ``c95cb9b``, from ``make eco2-signoff RECORD=1 RUN=base7`` (``VARIANT=compact RUN=c38``) and ``make signoff VARIANT=etr90 RECORD=1 RUN=g4`` (``VARIANT=etr-lp RUN=lp8``); the lp8 run was made on the files of ``74aba04``, whose ECO stage gives the same DEF, rebuilt again at ``c95cb9b``.
Each run kept its final DEF's SHA-256 in ``runs/def_digests.csv``, against which every later ``make signoff`` holds its rebuild.

.. csv-table:: Record runs
   :header: "configuration", "run", "verdict", "setup ss", "hold ss, tt, ff", "power (mW)", "cells placed", "SRAM input slew", "IR drop", "final DEF SHA-256"

   "etr-eco2", "base7-eco2", "SIGNOFF PASS, 31 passed", "+1.710", "+0.567, +0.271, +0.152", "118.28", "39,248", "0.381", "0.37%", "a48d03b7..."
   "etr-eco2-compact", "c38-eco2", "SIGNOFF PASS, 31 passed", "+0.747", "+0.531, +0.226, +0.111", "119.87", "39,234", "0.372", "0.31%", "efcb8674..."
   "etr90", "g4", "SIGNOFF PASS, 30 passed", "+1.071", "+0.652, +0.326, +0.180", "141.66", "40,268", "0.356", "0.44%", "4f98a28d..."
   "etr-lp", "lp8", "SIGNOFF PASS, 30 passed", "+0.520", "+0.499, +0.239, +0.124", "92.36", "39,570", "0.323", "0.30%", "dbcb9460..."

Setup in shift mode is +16.814, +14.961, +16.180 and +16.597 ns, and hold is the same in both modes.
The record check was not applicable, since these runs wrote their rows, and the runs of g4 and lp8 had no [frozen] table.
The two ECOs passed frozen (5 of 5: ports, logic, placement, pins and outline kept against release 1.3's DEF) and their goals: 6 and 7 cells added, none removed, moved or resized, and 12 and 24 nets rerouted.
The clock report, SRAM slew report, reset assertion and scan shift passed in each, and lp8 also passed the SRAM port gate checker, the port trace against release 1.3 and the en_bank proof.
The revision's workload power rose by 0.01 mW to 92.36 mW against its goal of 100 mW, and the grade's 141.66 mW has no goal.
Release 1.2's and 1.3's DEFs, which ``make database`` and ``make eco1`` rebuild byte for byte again, keep their digests: 5e56d340 (base7), d9f766eb (its ECO), 2ddf8e41 (c38) and fe5ea9ee (its ECO).
g3 and lp7 are built by the commits of releases 1.4 and 1.5 (``2e31a91``, ``7e0d695``); the head builds g4 and lp8 in their place, because the read step is part of their ECO stage.

Open
----

- The read rests on up to 0.10 ns of an output hold that no view of the macro gives, which is an estimate, and the half-cycle read and the SRAM input hold rest on the macro's typical view.
- Release 1.2's and 1.3's compact layouts stay as released with +0.131 ns at ss and +0.108 ns at tt, which their clock reports give as open and held by ``etr-eco2-compact``. The base layouts of those releases meet the limit (+0.073 ns at ss).
- clk0 and clk1 of one macro are now up to 0.30 ns apart at ss in the low-power revision, and no view relates the two ports' clocks (review row H3).
- Capture in test_mode is not timed by the report; the review timed it once on the first layouts (review row H2).
