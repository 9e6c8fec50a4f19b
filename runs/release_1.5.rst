Release 1.5: the low-power revision
===================================

Release 1.5 adds a low-power revision of the 75 MHz block on the base outline, configuration ``etr-lp``, with release 1.3's function and a workload power of at most 100 mW at tt (``signoff/etr-lp.limits.toml``).
The layouts of releases 1.2 to 1.4 are built as before from the same files.

Sources and build
-----------------

The revision's RTL is release 1.3's patched copy with one more patch: ``scripts/eco_source.sh`` applies ``eco/`` and then ``lowpower/rtl.patch`` into ``build/etr-lp/src``, as the 90 MHz grade applies ``grade90/``.
A patch folder of its own keeps the frozen RTL and release 1.3's copy unchanged, so the older layouts rebuild from the same files, and the revision's difference from release 1.3 is one reviewable patch.
``VARIANT=etr-lp`` synthesizes it in ``build/etr-lp/synth`` and lays it out in ``build/flow-etr-lp`` with the base outline's floorplan and five settings of its own in ``flow/variants/etr-lp.mk``: the port gates at the array tap, the wide clock rule on met2, the ECO stage's setup margin of 0.5 ns, the ungated split at 1,200 um and clock branches of at most 600 um span.
Each setting is read only where a variant gives it, so the other layouts take the same steps as before, and the release runs below rebuilt their DEFs byte for byte.

The change
----------

Run lp0 found that 32.5 mW of release 1.3's 118.27 mW was charged on the SRAM clock pins, 85% of it on edges at which the port was deselected (``lp0_power.rst``).
Sixteen SRAM port gates clock each macro port only when its bank gate is open and the port is selected or was selected in the cycle before, and in reset (``doc/specification.rst``, section Low-power revision).
The trailing edge came from the plan's review (row L7): the macro ends an access on the deselected edge after it.

.. csv-table:: Measured effect of the change (sign-off power check at tt)
   :header: "run", "change", "mW", "saved against release 1.3"

   "lp0", "release 1.3 on the base outline, as released", "118.27", ""
   "lp3", "port gates on accesses only", "90.65", "27.62"
   "lp7", "port gates with the trailing edge and open in reset", "92.35", "25.91"

The other candidates of the plan were estimated from lp0 and not built, since the port gates alone meet the goal with 7.65 mW to spare.
The workload ends at 150,942.266 ns in every run, as in release 1.3, and every output is the same as release 1.3's in every bench run (``make port-trace``).

Figures of lp7
--------------

``runs/lp_revision.rst`` gives the runs lp1 to lp7, their power by group, path classes and worst paths, and lp7's sign-off figures.

.. csv-table::
   :header: "figure", "lp7", "release 1.3 (base)"

   "power of the workload at tt", "92.35 mW, 13,940 nJ", "118.27 mW, 17,851 nJ"
   "workload", "150,942.266 ns", "150,942.266 ns"
   "setup at ss, functional and shift", "+0.509, +16.785 ns", "+1.710 ns (worst of both)"
   "hold at ff, functional and shift", "+0.127, +0.127 ns", "+0.152 ns"
   "clk_core insertion at ss, margin to 3.6 ns", "3.454 ns, 0.146 ns", "3.377 ns, 0.223 ns"
   "clk_core skew at ss, margin to 0.6 ns", "0.404 ns, 0.196 ns", "0.399 ns, 0.201 ns"
   "gate outputs", "25 gates within 0.030 ns", "9 gates within 0.037 ns"
   "clk_core flops behind a gate", "92.4% (5,496 of 5,946)", "92.4%"
   "SRAM half-cycle read at ss (path classes)", "+4.238 ns", "+4.509 ns"
   "cells", "28,882 synthesized, 39,561 placed", "28,834, 39,242"
   "static IR drop", "0.30%", "0.37%"

The scan chains of lp7 take every flop, release 1.3's three included, and equal the 90 MHz grade's (``doc/integration.rst``, section Low-power revision).
``make model-check VARIANT=etr-lp`` compared each corner's timing model with flat timing (``lp7_model_check.txt``).

Review
------

A reader who had no part in the plan worked the requested cases through the plan, the RTL, lp0's figures and the first layout lp3.
The findings are rows L1 to L16 of ``doc/design_review.rst``: six cases hold as planned, three medium findings changed the design or its checks (L7 the trailing edge, L8 the stated read-data hold, L9 the checker made exact), and the low ones changed documents or are open (L10).

Release runs
------------

The release commit is ``7e0d695``.
Its runs were made in one clean clone of it beside the project's checkout, at eight threads and with an empty home folder, the revision's runs on one half of the machine's cores and the older configurations' on the other (``release_1.5_signoff.txt`` holds excerpts).

- Whole run with ``--record`` (``make signoff VARIANT=etr-lp RECORD=1``, files of ``e5a1d3a``): SIGNOFF PASS etr-lp, 30 passed, which wrote lp7's row of ``runs/signoff.csv``.
- ``make signoff VARIANT=etr-lp THREADS=8``: SIGNOFF PASS etr-lp, 31 passed, with rebuilt (9 of 9: the views of ``handoff/etr-lp`` equal those just built), goals (3 of 3) and record (18 of 18 figures equal to lp7's row), in 36 minutes. Its clock report, ECO case, SRAM slew (worst 0.367 ns), reset assertion, SRAM port gate check and port trace passed. It read 92.35 mW, 150,942.266 ns and 13,940 nJ, as lp7 did. Its final DEF has the SHA-256 ``41cdf4e1...``, which later rebuilds can compare with; lp7's own DEF has no recorded digest, so the rebuild is held to lp7 by its views and figures.
- ``signoff run signoff/etr-lp.toml --release -j 8``: SIGNOFF PASS etr-lp, 31 passed, with frozen, levels and faults not applicable, in 26 minutes.
- ``make signoff THREADS=8`` (base outline): SIGNOFF PASS etr, 31 passed, with release 1.2's DEF byte for byte (``5e56d340...``), then SIGNOFF PASS etr-eco1, 32 passed, with release 1.3's ECO DEF byte for byte (``d9f766eb...``), 62 minutes in all. Both reset assertions passed.
- ``make signoff VARIANT=compact THREADS=8``: SIGNOFF PASS etr-compact, 31 passed, with release 1.2's compact DEF byte for byte (``2ddf8e41...``), then SIGNOFF PASS etr-eco1-compact, 32 passed, with release 1.3's compact ECO DEF byte for byte (``fe5ea9ee...``), 50 minutes in all.
- ``make signoff VARIANT=etr90 THREADS=8``: SIGNOFF PASS etr90, 31 passed, with run g3's DEF byte for byte (``d1b34237...``), in 34 minutes.
- The ``--release`` verdicts of the three configurations that release 1.5 leaves unchanged are release 1.4's (``release_1.4.rst``).
- CI (``.ci/run``) on a clean clone of ``7e0d695`` with an empty home folder: 40 steps passed, 0 failed, 1,001 s of steps and 17 minutes in all, while two of the runs above shared the machine.

What is open
------------

- The bank and correlator gate changes of the plan were not built (``doc/specification.rst``, section Low-power revision).
- The skew between a bank's ``stored`` flops and its macro's clk1 pin is not bounded by the clock report (L10).
- At the release commit the en_bank term of the port gate enables is neither proved nor exercised by a case (L9). A later commit proves it (``make en-bank-proof``, ``history.rst``, section Release 1.5), and ``make signoff VARIANT=etr-lp`` at ``9cbef4e`` passed the proof and ended SIGNOFF PASS etr-lp, 31 passed.
- The saving rests on the SRAM's typical view.
