Release 1.0.1
=============

Release 1.0.1 is commit ``39efab0``, whose layout is that of r15 (``runs/r15_recorded.rst``).
A clean clone of it was made in a folder beside the project's checkout, so that the sign-off lock was found, and ran ``make signoff THREADS=8`` (22 minutes), which rebuilt synthesis, the layout through the ECO stage, the hand-off views and the project's own checks, and then the whole sign-off run.
The routed DEF came out identical to that of r15, and every own check passed::

   clock report: pass
   sram slew: pass, worst 0.359 ns
   scan shift passed on build/flow/etr_place.v
   four-state run +test=regs passed on rtl: no control output unknown after reset
   scan exceptions: pass, 964 endpoints
   eco case: pass
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults

The lock check compared the locked limits and the locked testbench with the clone's copies and passed, the rebuilt check found every committed hand-off view equal to the one just built, and the record check found every figure within 2% of those that the whole run of r15 with ``--record`` had written.
The pending list of the release commit is empty, and the run read it as it stands.

``signoff run signoff/etr.toml --release`` ran once in the same clone (18 minutes) and ended::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS etr: 31 passed; not applicable: frozen, levels, faults

After the release commit, the integration notes were brought to r15's figures and the timing models of r15 compared with flat timing (``models_r15.rst``), in commits that change documents alone.
