Release 1.6: the SRAM read hold
===============================

Release 1.6 bounds how long each SRAM's read data must stay valid after the macro's next rising edge, for which the macro's view has no arc, and meets the bound in every configuration.
It is a corrective release of all four configurations: base and compact, each as an ECO of its release 1.3 layout, the 90 MHz grade and the low-power revision.
The function is unchanged, and no RTL or patch changes.

The measure and its check
-------------------------

The read-hold reliance of a macro is its worst capture flop's late clock arrival plus that flop's hold time, less the early arrival at the macro's clk1 pin and the pessimism of the clock path that both share (``doc/clocking.rst``, section Read hold).
It must be 0.10 ns or less for every macro at ss, tt and ff in both modes, so a read rests on no more than 0.10 ns of an output hold that no view gives, an estimate, and the bench model's 0.5 ns covers it with 0.40 ns to spare.
The clock report prints it per macro and corner, reads the read clock pins and capture flops against the read clock plan, and fails above the limit; ``make test-clock-report`` sees it stop on a limit of 0 and fail a plan with a wrong region and a layout whose clk1 pin sits two inverters up its tree.
It runs in ``make signoff`` for every configuration.
The frozen layouts of releases 1.2 and 1.3 give a miss as open and name the ECO that holds it.

Changes
-------

``runs/r16_read_hold.rst`` gives the released figures, the cause and the runs.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - change
   * - base, ``etr-eco2``
     - base7-eco2
     - read clock ECO on release 1.3's layout: 6 ``clkbuf`` at read clock pins, no cell moved, 12 nets routed again
   * - compact, ``etr-eco2-compact``
     - c38-eco2
     - the same on the compact outline: 7 ``clkbuf``, 24 nets
   * - 90 MHz grade, ``etr90``
     - g4
     - the read step in the grade's ECO stage, 5 ``clkbuf``
   * - low-power revision, ``etr-lp``
     - lp8
     - the read step in the revision's ECO stage, 8 ``clkbuf``

.. csv-table:: Worst read-hold reliance at ss, tt and ff, before and after (ns)
   :header: "configuration", "release 1.5", "release 1.6"

   "base", "+0.073, +0.068, +0.066", "-0.121, -0.039, -0.005"
   "compact", "+0.131, +0.108, +0.083", "-0.083, -0.007, +0.007"
   "90 MHz", "+0.051, +0.052, +0.056", "-0.123, -0.043, -0.013"
   "low-power", "+0.136, +0.131, +0.115", "-0.048, +0.028, +0.048"

.. csv-table:: Other figures at ss, release 1.5 against 1.6
   :header: "figure", "base", "compact", "90 MHz", "low-power"

   "clk_core insertion (ns), margin to 3.6", "3.377 to 3.409, 0.191", "3.403 to 3.457, 0.143", "3.341 to 3.414, 0.186", "3.454 to 3.479, 0.121"
   "clk_core skew (ns), margin to 0.6", "0.399 to 0.431, 0.169", "0.405 to 0.459, 0.141", "0.396 to 0.471, 0.129", "0.404 to 0.429, 0.171"
   "SRAM half-cycle read setup (ns)", "+4.509 to +4.312", "+2.751 to +2.501", "+2.740 to +2.599", "+4.238 to +4.046"
   "setup, worst of both modes (ns)", "+1.710 to +1.710", "+0.747 to +0.747", "+1.071 to +1.071", "+0.509 to +0.520"
   "hold, worst corner (ns)", "+0.152 to +0.152", "+0.111 to +0.111", "+0.180 to +0.180", "+0.127 to +0.124"
   "workload power at tt (mW)", "118.27 to 118.28", "119.85 to 119.87", "141.6 to 141.66", "92.35 to 92.36"

The gate outputs, the gated share of 92.4% and the single-cycle gate enables are unchanged, and the SRAM input slew, IR drop, DRC, LVS and antennas pass in every whole run.
Rows H1 to H8 of ``doc/design_review.rst`` are a review of the measure and the fix by a reader who had no part in them; H5 moved the read delays of the frozen outlines out of their ECO stage and into the ECO of their own.

Release runs
------------

The release commit is ``32c5824``.
Its runs were made in one clean clone of it beside the project's checkout, at eight threads and with an empty home folder, up to four of them at a time on the machine's 15 cores (``release_1.6_signoff.txt`` holds excerpts).
Each final DEF was compared with its record run's SHA-256 in ``runs/def_digests.csv`` by ``make signoff`` itself.

.. csv-table:: ``make signoff`` for each variant
   :header: "variant", "configuration", "verdict", "final DEF", "time"

   "base", "etr", "SIGNOFF PASS, 31 passed", "base7, 5e56d340...", "71 min for the three"
   "", "etr-eco1", "SIGNOFF PASS, 32 passed", "eco1, d9f766eb...", ""
   "", "etr-eco2", "SIGNOFF PASS, 32 passed", "base7-eco2, a48d03b7...", ""
   "compact", "etr-compact", "SIGNOFF PASS, 31 passed", "c38, 2ddf8e41...", "55 min for the three"
   "", "etr-eco1-compact", "SIGNOFF PASS, 32 passed", "eco1-compact, fe5ea9ee...", ""
   "", "etr-eco2-compact", "SIGNOFF PASS, 32 passed", "c38-eco2, efcb8674...", ""
   "etr90", "etr90", "SIGNOFF PASS, 31 passed", "g4, 4f98a28d...", "27 min"
   "etr-lp", "etr-lp", "SIGNOFF PASS, 31 passed; the en_bank proof timed out", "lp8, dbcb9460...", "91 min"

Every whole run passed rebuilt (9 of 9 views equal to those just built) and record (18 of 18 figures equal to the record run's row), each ECO passed frozen and its goals, and every final DEF equals its record run's byte for byte.
The project's checks of every variant passed: the clock report with its cases at ss, tt and ff, the ECO stage's case, the SRAM slew report, the reset assertion, the scan shift of each ECO, and for the revision the SRAM port gate checker and the port trace.
The clock reports of release 1.2's and 1.3's compact layouts gave their two read-hold misses at ss and tt as open, held by ``etr-eco2-compact``.
``make signoff VARIANT=etr-lp`` failed on one check of its own: the en_bank proof, unchanged since release 1.5, ran out of its 3,600 s while three other runs shared the machine, where it had taken 1,336 and 1,536 s before, so the target ended with an error after SIGNOFF PASS.
``make en-bank-proof`` run again in the same clone, beside three release runs, proved it in 1,591 s and saw its bad copy fail.

.. csv-table:: ``signoff run ... --release -j 8`` for each configuration
   :header: "configuration", "verdict", "time"

   "etr", "SIGNOFF PASS, 31 passed", "21 min"
   "etr-eco1", "SIGNOFF PASS, 32 passed", "24 min"
   "etr-eco2", "SIGNOFF PASS, 32 passed", "19 min"
   "etr-compact (``signoff/etr.toml -D variant=compact``)", "SIGNOFF PASS, 31 passed", "18 min"
   "etr-eco1-compact", "SIGNOFF PASS, 32 passed", "18 min"
   "etr-eco2-compact", "SIGNOFF PASS, 32 passed", "18 min"
   "etr90", "SIGNOFF PASS, 31 passed", "25 min"
   "etr-lp", "SIGNOFF PASS, 31 passed", "24 min"

CI (``.ci/run``) on a second clean clone of ``32c5824`` with an empty home folder passed 45 steps of 45 in 765 s of steps and 13 minutes in all, while two of the runs above shared the machine.
Releases 1.2 and 1.3 are still rebuilt by the head byte for byte; releases 1.4 and 1.5 were last rebuilt byte for byte from the release 1.5 commit (``release_1.5.rst``), and the head builds g4 and lp8 in place of g3 and lp7, because the read step is part of their ECO stage.

What is open
------------

- The read rests on up to 0.10 ns of an output hold that the macro's view does not give; the half-cycle read and the SRAM input hold rest on its typical view.
- Release 1.2's and 1.3's compact layouts stay as released with +0.131 ns at ss and +0.108 ns at tt, over the limit; their clock reports give it as open, held by ``etr-eco2-compact``.
- In the low-power revision clk0 and clk1 of one macro are up to 0.30 ns apart at ss, and no view relates the two ports' clocks (H3). Capture in test_mode is not timed by the clock report (H2).
- The head builds g4 and lp8 in place of g3 and lp7, whose DEFs the commits of releases 1.4 and 1.5 build (``release_1.5.rst``, Release runs).
