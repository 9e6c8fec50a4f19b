Release 1.1
===========

Release 1.1 adds the compact variant of the block (``runs/c21_compact.rst``) beside the base outline of release 1.0.1, and carries the corrections that the compact outline found into both: the balance's delay ahead of an ungated tap's trunk inverter, the ECO stage's reading of each extraction into its scenes and its buffers along detoured routes, and the clock step's smaller far leaves.
None of them changes the base layout: rebuilt with them, its DEF and GDS are identical to r15's.

Whole sign-off runs with --record
---------------------------------

Both were run in the project's checkout at the files of commit ``be4ae7f`` and later documentation commits, on the layouts that those files build, with 14 threads.

``signoff run signoff/etr.toml --record -j 14 --out build/signoff/etr`` (base outline, layout r15 as rebuilt)::

   figures: ... die_area_um2=5.9868e+06 core_area_um2=5.8837e+06 cell_area_um2=4.9914e+05 wire_length_um=2.436e+06 power_mw=118.4 period_ns=13.333 setup_slack_ns=1.3178 hold_slack_ns=0.11868 ...
   SIGNOFF PASS etr: 30 passed; not applicable: frozen, levels, faults, record

``signoff run signoff/etr.toml -D variant=compact --record -j 9 --out build/signoff/etr-compact`` (compact outline, layout c28)::

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst clock_leaf_front_85/A 0.5029 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst clock_leaf_front_85/A 0.5029 ns (at most 0.5)
   figures: ... die_area_um2=4.488e+06 core_area_um2=4.3988e+06 cell_area_um2=4.8448e+05 wire_length_um=2.748e+06 power_mw=121.24 period_ns=13.333 setup_slack_ns=1.1488 hold_slack_ns=0.096306 ...
   SIGNOFF OPEN etr-compact (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The compact variant runs under its own name, ``etr-compact`` (``signoff/variants/compact.toml``), so that its recorded figures and its pending rows stand apart from the base variant's; an earlier record run under the shared name had overwritten the base rows of ``runs/signoff.csv``.
In the compact run DRC (236 rules of the deck), LVS (268,450 instances, 46,287 nets), antennas, routing, IR drop (0.28%, 5.07 mV), power (121.2 mW), placement, macros, clocks (port skew 0.160 ns for clk_core at ss, clock slew 140.9 ps at tt) and every function and logic check passed; the figures of both runs are compared in ``variants_1.1.rst``.

Release runs
------------

A clean clone of commit ``0fa82e5`` was made in a folder beside the project's checkout, so that the lock check found the locked files; ``signoff/pending`` stood as committed, with the compact variant's two rows.
In it ``make synth`` ran first, then ``make signoff THREADS=7`` and ``make signoff VARIANT=compact THREADS=7`` side by side (26.5 and 27.2 minutes), and then ``--release`` once for each variant.
Both layouts came out identical to the recorded ones: the base DEF to r15's and the compact DEF to c28's.

``make signoff`` (base)::

   clock report: pass
   eco case: pass
   sram slew: pass, worst 0.359 ns
   PASS  record       18 of 18 items passed
   SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults

and the target passed.

``make signoff VARIANT=compact``::

   clock report: pass
   eco case: FAIL
   sram slew: pass, worst 0.351 ns
   SIGNOFF OPEN etr-compact (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, faults

and the target failed on the ECO stage's case, which left 4 misses on nets routed round an SRAM row (``c21_compact.rst``, What stays open).

``signoff run signoff/etr.toml -D variant=compact --release -j 7`` (16.1 minutes)::

   SIGNOFF FAIL etr-compact (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

The release bars admit nothing open, so the pending slew item counts as a failure there: the compact variant of release 1.1 is not signed off.

``signoff run signoff/etr.toml --release -j 7`` (base, 23.1 minutes)::

   SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults

The base variant of release 1.1 is signed off; its lock, rebuilt and record checks passed.
