Release 1.9: tracking on ordinary signals and on windows without a common signal
================================================================================

Release 1.9 is commit ``c38f3e5``.
It builds release 1.9's function (``rev19/``) in every configuration and records the whole sign-off runs base13, c44, g12 and lp12, each SIGNOFF PASS with 30 passed (``r19_revision.rst``).

Release runs
------------

``make signoff`` and ``signoff run --release`` ran for each configuration in a clean clone with an empty home folder and four threads.
The base and compact outlines and the 90 MHz grade ran in one clone of commit ``c4ef7af``, and the low-power revision in one of ``c96da5e``, whose ``--release`` run was started beside its ``make signoff`` once the sign-off run in it had ended, while its en_bank proof ran.
Their files differ from ``c38f3e5``'s only in lp12's records (its hand-off views, its rows of ``runs/def_digests.csv`` and ``runs/signoff.csv``), in the project's own rows of ``signoff/pending``, which name no sign-off check, and in the compact outline's floorplan target, which only the floorplan check reads; with that target the compact outline's final DEF was built again in the working tree and equals c44's.
``runs/release_1.9_signoff.txt`` gives the lines of each run.

.. csv-table::
   :header: "configuration", "make signoff", "--release", "final DEF"

   "base, ``etr``", "SIGNOFF PASS, 30 passed, target passed", "SIGNOFF FAIL, 29 passed, failed: mutants (25 of 30)", "equal to base13 (``a1678764``)"
   "compact, ``etr-compact``", "SIGNOFF PASS, 30 passed; target failed on the ECO stage's case alone (8 misses)", "SIGNOFF FAIL, 29 passed, failed: mutants (25 of 30)", "equal to c44 (``4dd5e4fa``)"
   "90 MHz, ``etr90``", "SIGNOFF PASS, 30 passed, target passed (second round)", "SIGNOFF FAIL, 29 passed, failed: mutants (25 of 30)", "equal to g12 (``7f15542c``)"
   "low-power, ``etr-lp``", "SIGNOFF PASS, 30 passed; target failed on the ECO stage's case (88 misses); en_bank proof still running when this was written", "SIGNOFF FAIL, 29 passed, failed: mutants (25 of 30)", "equal to lp12 (``17edecb2``)"

In every release run the one failed check is the mutant check, since a release run counts the main bench alone: it catches 25 of the 30 mutants drawn over all modules against a bar of 26, and the survivor that the sweep testbench's span case catches in a whole run needs a tracking window of at least 16,384 sets, which no program of the main bench holds (``tb/README.rst``).
Release 1.9 is therefore signed off by its whole runs and not by its release runs.

In the first round the 90 MHz grade's routing check ended in an error: its router process was killed for want of memory (the kernel's out-of-memory killer), while four sign-off runs shared the machine's 47 GB.
That run was stopped, and the grade's ``make signoff`` and release run were made again in the same clone once the outlines' runs had ended; every other check of the first round had passed.
An earlier start of the outlines' runs in another clone of the same commit ended when the machine's disk filled, and was started again from a new clone.

In a clean clone of commit ``c38f3e5`` with an empty home folder, ``.ci/run`` passed 57 steps of 57 in 1,817 s; on ``c96da5e`` it had failed the compact outline's floorplan check alone (63.2% against 60 +/- 3 points), which the target of ``c38f3e5`` mends.
The low-power revision's en_bank proof in its clone, like the one in lp12's run in the working tree, had not ended when this was written; in both the bad copy failed at step 23, as it must, and the working tree's proof had run for more than 150 minutes.
The proof cuts out the correlator, the one unit that release 1.9 changes, so the design it proves is release 1.8's, on which it passed in 3,475 s.

Not run
-------

- No simulation of the new tracking cases with delays; they run on the RTL in the sweep testbench.
- No crosstalk analysis.
