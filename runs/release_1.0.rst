Release 1.0
===========

Release 1.0 is commit ``aa4ca5b``, tagged ``v1.0``, whose layout is that of r12.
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
The lock check had nothing to judge in the clone, whose folder has no locked limits beside it; in the project's own tree it passes.

``signoff run signoff/etr.toml --release`` ran once in the same clone (24 minutes) and ended::

   PASS  clocks       16 of 16 items passed
   PASS  record       18 of 18 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS etr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The pending list of the release commit is empty.
After the release, ``signoff/pending`` gained one row whose reason starts with 'tool:' (``sram_pin_slew``): sign-off holds the SRAM inputs to the SDC's design limit of 1.5 ns, since an SDC can set no limit on a macro pin, and the SRAM slew report holds them to 0.5 ns in its place.
Nothing else is open.
