Release 1.9: tracking on ordinary signals and on windows without a common signal
================================================================================

Release 1.9 changes the correlator's tracking in a revision of its own (``rev19/``, on top of ``eco/``, ``rev17/`` and ``rev18/``), which every configuration builds: the base and compact outlines, the 90 MHz grade and the low-power revision, each laid out again.
Release 1.8's layouts (base9, c40 and g8) are built at commit ``d6dfb8f``.

Fault and mend
--------------

Release 1.8 moved a skew only on a window with E + Lt - 2F > floor(P / 8), F being the pair's correlation 25 steps from s and P the pair channel's energy.
P counts a constant level on the pair channel in full, and F lies near the peak of any signal that changes little over 25 steps or repeats within them, so a pulse on a level, an edge, a wave of about 400 tag units and a wide pulse never passed, and skews written 10 to 16 tag units off stayed there.
E + Lt - 2F spreads with channel 0's energy on a window without a common signal, while P / 8 counts the pair channel's alone, so when channel 0 carried a signal of its own or more noise than the pair channel, windows passed on noise and the skews wandered 3 to 10 tag units.

A window now holds signal when the correlation coefficient r of the pair channel and channel 0 at s, each taken about a running level and clamped to within 8 LSB of the correlator's samples, gives N r^2 >= 32 (``doc/specification.rst``, section Tracking).
The levels follow each channel's mean over about 64 sets, so a constant level adds nothing, and r does not depend on the channels' amplitudes.
On a window where either channel carries noise that the other does not share, N r^2 has a chi-squared spread of one degree of freedom; a shared signal gives r near 1.
The sums C, U and V and the set count N take the multiply-accumulates of lags 0 to 3, and the test compares log codes of 8 log2, three bits of mantissa each, so the RTL adds four level registers, two clamped operands and four priority encoders, at every LAGS from 8 to 24.

The early-late difference had a fault of its own, which the new cases showed once the windows moved the skew: the correlator's sample x[11:4] lies half a step below the sample on average, and that offset weighted the two flanks of an edge unequally.
On noise-free edges the loop settled 6 tag units off the truth, and with exact interpolation alone 5 to 7 off; on wide pulses the interpolation's rounding held it up to 6 off.
D = Lt - E now takes the pair's sample as 2y + 1 and channel 0 interpolated without rounding, in one 36-bit sum, and on the same edges the loop settles within 1 tag unit.
The correlator's clock stops while it is idle, so the levels are loaded by the first set of each run rather than followed through idle times.

Checks
------

Sweep testbench, four draws of each case at LAGS 24, 16 and 8 (the same outcome at every LAGS), distances from the true skew in tag units:

.. csv-table::
   :header: "case", "release 1.7's function", "release 1.8's function", "release 1.9"

   "level: pulse on a level, written 10 to 16 off", "12 of 12 pass, final 0 to 2", "12 of 12 fail, 46 of 48 skews never moved", "12 of 12 pass, final 0 or 1"
   "edge", "9 of 12 pass; seed 1 steps once to 7", "12 of 12 fail, no skew moved", "12 of 12 pass, final 0 to 2"
   "sine, period 380 to 420 tag units", "12 of 12 pass", "12 of 12 fail, no skew moved", "12 of 12 pass, final 0 or 1"
   "wide: pulse of sigma 900 to 1,200 tag units", "9 of 12 pass; seed 4 steps once to 7", "12 of 12 fail, no skew moved", "12 of 12 pass, final 0 or 1"
   "alone: pulse on channel 0 only for 600,000 cycles", "12 of 12 fail, 128 or 129 of 342 reads changed", "12 of 12 fail, 27 to 39 changed, up to 14 off", "12 of 12 pass, 0 changed, within 1"
   "unequal: +-128 LSB on channel 0, +-16 on the others", "12 of 12 fail, 129 or 130 changed", "12 of 12 fail, 16 to 29 changed", "12 of 12 pass, 0 changed, within 1"
   "absence (release 1.8's case)", "12 of 12 fail", "12 of 12 pass", "12 of 12 pass, within 2"
   "span: two windows of 20,225 sets at -9 and +5 codes", "not run", "not run", "3 of 3 pass"

The other cases (search, drops, track, stop: 41 runs) pass on release 1.9's sources, and all 116 runs pass on the base sources; CI runs the six new cases on the 90 MHz grade's and the low-power revision's sources as well, and ``make rev18-source`` with ``tests/sweep/fails_on.sh`` sees every run of the six fail with the bench's message on release 1.8's function.
The locked bench passes 16 of 16 on the revision's programs.
Its search program gains twelve tracking windows whose gain puts the test one or two codes either side of its threshold, which catch a code's error in any log code or sum.

Mutants.
The draw holds a mutant in which the log code of V ignores bit 28 of V (mutant 27: ``accumulator[679] stuck at 0`` as the condition in ``reference_code``).
V is a sum of squares of at most 2^14, so it reaches 2^28 only in a window of at least 16,384 sets, and no program of the locked bench, whose memory holds 16,384 lines, can hold one.
The sweep testbench's span case runs two such windows with the decision predicted from the specification inside the bench, and ``tests/sweep/span_mutant.sh`` sees a copy with that bit cleared fail all three span runs.
The sign-off configurations take the span case as an extra bench, and with it the mutant check catches 26 of 30 and 17 of 20; without it, 25 of 30.
Sign-off counts an extra bench in a whole run but not at a release, so the release runs miss the mutant bar, 25 of 30 against 26 (section Release runs).
The other four survivors are those of release 1.8: the two clock gate enables stuck at 1, and two registers that are loaded before any read (``set_skew1``, ``pair_delay``).

Layouts
-------

Every configuration was laid out again from release 1.9's netlist with ``THREADS=4``.
The first form of the test summed 13-bit operands in multipliers and 41-bit sums of their own: 33,605 cells in synthesis, against 30,393 for release 1.8, and the base outline's clk_core insertion came to 3.653 ns (run base10), since the correlator filled more of the west band and its tree reached farther.
The form that takes the idle multiply-accumulates has 32,356 cells and 6,907 registers, 222 more than release 1.8.

.. csv-table::
   :header: "configuration", "run", "clk_core insertion", "what changed"

   "base", "base13", "3.595 ns", "region mean and latest sink of the plan measured again (3.40 +/- 0.12 and 3.52 +/- 0.10 ns)"
   "compact", "c44", "3.553 ns", "a read clock pin may end by 3.55 ns (CLOCK_ECO_READ_INSERTION): in c43 u_bank3's pin found no buffer under 3.5 ns and its read-hold reliance was 0.147 ns; plan measured again"
   "90 MHz", "g12", "3.479 ns", "gate outputs of the plan measured again (1.81 +/- 0.10 ns)"
   "low-power", "lp12", "3.502 ns", "the ECO stage aims at 0.40 ns of slew (ECO_SLEW_AIM); lp11, laid out as in release 1.8, passed its clock report with the read-hold reliance at 0.026 ns and failed sign-off on slew"

The base outline's insertion is 5 ps inside the limit, set by BANK1's latest sink after the balance brought every region to within 0.12 ns of the latest mean.

Low-power revision.
Run lp11 met every clock limit that release 1.8's layouts of the revision had missed, and its sign-off run ended SIGNOFF FAIL with 29 passed: the SCE pin of u_gate_sram0_rd's gate and the buffer that drives it read 0.551 ns of slew at ss against 0.5 ns.
That buffer, which a slew repair had added, drives about 180 um of a meandering route, which the ECO stage's extraction had put under its aim of 0.45 ns.
The revision's repairs now aim at 0.40 ns, and run lp12 ended SIGNOFF PASS.

Sign-off runs
-------------

The whole sign-off runs with ``--record`` ended with these lines (``make signoff RECORD=1``, each configuration's working tree at four threads)::

   SIGNOFF PASS etr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS etr-compact: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS etr90: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS etr-lp: 30 passed; not applicable: frozen, levels, faults, record

.. csv-table::
   :header: "run", "setup at ss", "hold", "power at tt", "cells placed", "IR drop", "mutants with the span case"

   "base13", "+0.091 ns", "+0.087 ns", "119.36 mW", "43,152", "0.37%", "26 of 30, 17 of 20"
   "c44", "+0.622 ns", "+0.097 ns", "119.94 mW", "42,709", "0.32%", "26 of 30, 17 of 20"
   "g12", "+0.512 ns", "+0.102 ns", "142.13 mW", "43,668", "0.44%", "26 of 30, 17 of 20"
   "lp12", "+0.686 ns", "+0.115 ns", "93.09 mW", "43,222", "0.29%", "26 of 30, 17 of 20"

The project's own checks in ``make signoff`` passed in every run (clock reports, SRAM slew, reset assertion, and for lp12 the SRAM gate check and the port trace) but for the ECO stage's case, which failed in base13, c44 and lp12 and passed in g12.
base13 and g12 ran the case on a weakened copy of the routed database before the clock step; on base13's, ten correlator leaves read 0.45 to 0.47 ns at ss, clock nets that the repairs leave alone, and it ended with 22 misses.
The case now takes the clock step's output, as the stage does (``tools/flow.mk``), and passes on base13's layout; on c44's it ends with 8 misses, BANK2's four clock leaf inputs at 0.46 ns in each mode, and on lp12's with 88, clock branch, leaf, stem and port gate clock pins between the revision's aim of 0.40 ns and 0.45 ns (``signoff/pending``).
In every case run the setup and hold ends were met at every corner.

Release runs
------------

``runs/release_1.9.rst`` gives the release runs from clean clones: ``make signoff`` ended SIGNOFF PASS for every configuration with every final DEF equal to its record run's, and ``--release`` ended SIGNOFF FAIL for each on the mutant check alone, 25 of 30 by the locked bench.
