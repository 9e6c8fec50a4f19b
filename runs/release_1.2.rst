Release 1.2
===========

Release 1.2 signs off both outlines.
Its layouts are base7 and c38, built from the files of commit ``c0d36f7``, whose changes against release 1.1 are listed in ``history.rst`` (section Release 1.2) and recorded in ``f1_front_regions.rst``, ``p1_placement_repair.rst``, ``s1_spare_cells.rst`` and ``c33_compact_clock.rst``.

Whole sign-off runs with --record
---------------------------------

Both were run by ``make signoff RECORD=1 THREADS=8`` and ``make signoff VARIANT=compact RECORD=1 THREADS=8``, side by side in two checkouts of the same commit, on the layouts that its files build at eight threads.
The clock report, the ECO stage's case and the SRAM slew report passed in both, ahead of the sign-off command.

Base outline, layout base7::

   figures: ... die_area_um2=5.9868e+06 core_area_um2=5.8837e+06 cell_area_um2=5.0531e+05 wire_length_um=2.4472e+06 power_mw=118.24 period_ns=13.333 setup_slack_ns=1.711 hold_slack_ns=0.15186 ...
   SIGNOFF PASS etr: 30 passed; not applicable: frozen, levels, faults, record

Compact outline, layout c38::

   figures: ... die_area_um2=4.488e+06 core_area_um2=4.3988e+06 cell_area_um2=5.145e+05 wire_length_um=2.6227e+06 power_mw=119.83 period_ns=13.333 setup_slack_ns=1.0059 hold_slack_ns=0.11136 ...
   SIGNOFF PASS etr-compact: 30 passed; not applicable: frozen, levels, faults, record

Their figures were merged into ``runs/signoff.csv``, each run renewing its own name's rows.

Release runs
------------

A clean clone of commit ``c0d36f7`` was made in a folder beside the project's checkout, with an empty build folder, so that the lock check found the locked files; ``signoff/pending`` stood as committed, empty.
In it ``make synth THREADS=8`` ran first, then ``make signoff THREADS=8`` and ``make signoff VARIANT=compact THREADS=8`` side by side (27.1 and 22.7 minutes from the start of synthesis), and then ``--release`` once for each variant with seven threads.
Both layouts came out identical to the recorded ones: the routed DEF of the clone equals base7's and c38's byte for byte.

``make signoff`` (base)::

   clock report: pass
   eco case: pass
   sram slew: pass, worst 0.381 ns
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults

``make signoff VARIANT=compact``::

   clock report: pass
   eco case: pass
   sram slew: pass, worst 0.372 ns
   PASS  record       18 of 18 items passed
   SIGNOFF PASS etr-compact: 31 passed; not applicable: frozen, levels, faults

Both targets passed.

``signoff run signoff/etr.toml -D variant=compact --release -j 7 --out build/signoff/release-compact`` (16.3 minutes)::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS etr-compact: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/etr.toml --release -j 7 --out build/signoff/release-base`` (25.4 minutes)::

   SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults

Both variants of release 1.2 are signed off, with the lock, rebuilt and record checks passing and nothing pending.
The frozen and faults checks have nothing to judge (no ECO configuration and no project fault list), and levels none, since the block is one level.

Checks outside sign-off
-----------------------

``make signoff`` ran the project's own checks ahead of the sign-off command in the clone: the clock reports at ss, tt and ff against each outline's plan, the ECO stage's case (a routed copy with weakened drivers and bypassed hold delays, which it repaired), the SRAM slew report and its case, the scan shift through all six chains, the four-state run, the bench's fault cases, the clock report's cases and the shift-mode exception check with its case, and the equivalence of the placed netlist with the RTL.
The channel report of the outer SRAM channels was run on the recorded layouts, not in the clone (``c33_compact_clock.rst``).
The timing models were not compared with flat timing again.
