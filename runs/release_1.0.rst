Release 1.0
===========

Release 1.0 is commit ``aa4ca5b``, whose layout is that of r12.
A clean clone of it, with an empty home folder and nothing built, ran ``make signoff THREADS=8``, which rebuilt synthesis, the layout through the ECO stage, the hand-off views and the project's own checks, and then the whole sign-off run (28 minutes in all).
The routed DEF came out identical to that of r12, and every own check passed::

   clock report: pass
   sram slew: pass, worst 0.359 ns
   scan shift passed on build/flow/etr_place.v
   four-state run +test=regs passed on rtl: no control output unknown after reset
   scan exceptions: pass, 964 endpoints
   eco case: pass
   SIGNOFF PASS etr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed, so every figure lay within 2% of ``signoff.csv``, which the whole run of r12 with ``--record`` had written.

``signoff run signoff/etr.toml --release`` ran once in the same clone (24 minutes) and ended::

   PASS  clocks       16 of 16 items passed
   PASS  record       18 of 18 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS etr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

What the two runs did not judge
-------------------------------

Both release runs read an empty pending list.
The one item now listed, ``sram_pin_slew``, was added to ``signoff/pending`` only after both runs had ended (commit ``ca8e29e``), so neither run had it listed.
The item is a limitation of the sign-off command rather than a miss: sign-off holds the SRAM inputs to the SDC's design limit of 1.5 ns, because an SDC can set no limit on a macro pin, and the SRAM slew report holds them to 0.5 ns in its place (worst 0.359 ns in r12).

The lock check had nothing to judge in either run and was reported as not applicable.
The clone was made in a folder that had no locked files beside it, so the check found nothing to compare the project's copies of the testbench, the test programs and the limits with.
The release therefore carries no lock verdict of its own.
The locked files have not changed since ``aa4ca5b``, and ``signoff run signoff/etr.toml --only lock`` in a later checkout that has them beside it passes (``PASS  lock  3 of 3 items passed``), but that run is not part of the release.

At ``aa4ca5b`` the configuration named no view under ``[[rebuilt]]`` and no view was committed, so the rebuilt check was not applicable either.
