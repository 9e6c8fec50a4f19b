Release 1.8: tracking on windows without signal
===============================================

Release 1.8 is commit ``d6dfb8f``.
It builds release 1.8's function (``rev18/``) in every configuration and signs off the base and compact outlines and the 90 MHz grade; the low-power revision is laid out with it but not signed off (``r18_revision.rst``).

Release runs
------------

In one clean clone of ``d6dfb8f`` with an empty home folder and four threads, ``make signoff`` ran for the base outline, the compact outline and the 90 MHz grade side by side, each followed by ``signoff run --release`` on its configuration.
In that first round the sign-off command's routing check ended in an error on the base outline and the grade: its router process was killed for want of memory (the kernel's out-of-memory killer, twice), while the three sign-off runs, CI and a layout of the low-power revision shared the machine's 47 GB.
Both runs ended SIGNOFF FAIL with 29 passed and routing failed, and every other check and project check passed.
The grade's run and its release run were stopped, and the base outline's ``make signoff`` and the grade's whole procedure were run again in the same clone with at most two sign-off runs at a time.
Every final DEF equalled its record run's SHA-256 (``runs/def_digests.csv``) in every run.
The lock check was not applicable there, since the clone has no copy of the locked limits beside it, and the working tree's runs compared the lock.
``runs/release_1.8_signoff.txt`` gives the lines of each run.

.. csv-table::
   :header: "configuration", "make signoff", "--release", "final DEF"

   "base, ``etr``", "SIGNOFF PASS, 30 passed, target passed (second round)", "SIGNOFF PASS, 30 passed", "equal to base9 (``3ed94ba9``)"
   "compact, ``etr-compact``", "SIGNOFF PASS, 30 passed, target passed", "SIGNOFF PASS, 30 passed", "equal to c40 (``c81e9210``)"
   "90 MHz, ``etr90``", "SIGNOFF PASS, 30 passed, target passed (second round)", "SIGNOFF PASS, 30 passed (second round)", "equal to g8 (``267f0768``)"

``make signoff VARIANT=etr-lp`` was not run, since the revision's clock report fails and its hand-off views are not rebuilt.

In a second clean clone of ``d6dfb8f`` with an empty home folder, ``.ci/run`` passed 54 steps of 54 in 1,317 s of steps and about 22 minutes in all, beside the three release runs.

Not run
-------

- The low-power revision's whole sign-off run and release runs (above).
- No simulation of the absence case with delays; it runs on the RTL in the sweep testbench.
