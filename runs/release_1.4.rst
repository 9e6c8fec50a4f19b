Release 1.4: the 90 MHz speed grade
===================================

Release 1.4 adds a 90 MHz grade of the block on the base outline, with release 1.3's function: clk_core at 11.111 ns and clk_smp at 11.905 ns, every other limit as at 75 MHz, and 6 mW per SRAM for the IR analysis (``signoff/etr90.limits.toml``).
The 75 MHz releases are built as before from the same files.

Sources and build
-----------------

The grade's RTL is release 1.3's patched copy: ``scripts/eco_source.sh`` applies the patches of ``eco/`` and then ``grade90/design.patch``, which changes only the clock periods of design.json and makes the bench the wrapper ``grade90/etr90_tb.sv``.
The wrapper instantiates the locked testbench unchanged and runs clk_smp at 11.905 ns, which the testbench itself fixes at 14.285 ns.
The constraints are the 75 MHz files, whose periods, uncertainties and SRAM derates follow ``ETR_GRADE`` (``constraints/README.rst``, section 90 MHz grade).
This keeps one copy of every constraint, and the test that the 75 MHz files are unchanged in effect is the rebuild: after every change of this release, ``make database`` and ``make database VARIANT=compact`` at eight threads rebuilt release 1.2's final DEFs byte for byte (sha256 ``5e56d340...`` and ``2ddf8e41...``).
``VARIANT=etr90`` builds the grade in ``build/etr90`` and ``build/flow-etr90``, and its layout differs from the base outline's only in the wide clock rule, which also covers met2.

Runs
----

.. csv-table::
   :header: "run", "change", "setup at ss (ns)", "hold (ns)", "result"

   "g1", "release 1.3's RTL and flow at 90 MHz, SRAM derates 2.145 and 0.558", "+0.923", "+0.088", "bench (clk_smp at 14.285 ns) and electrical (two stems at 0.5995 ns) failed (``runs/g1_90mhz.rst``)"
   "g2", "wide clock rule on met2, bench wrapper", "+0.899", "+0.131", "electrical, slack, clocks and rebuilt passed; two clock plan points early (review row R60)"
   "g3", "SRAM derates 2.2 at ss and 0.55 at ff (review row R61)", "+1.071", "+0.180", "SIGNOFF PASS, 30 passed, recorded"

No path class missed in any run, so no RTL change was made.
The path classes at ss of g1's routed database and of g3's final database are in ``runs/g1_path_classes.txt`` and ``runs/g3_path_classes.txt``.

.. csv-table:: Functional setup at ss by class, worst slack in ns (``make path-classes``; the flow's extraction, which reads about 0.12 ns below sign-off's)
   :header: "class", "g1 routed", "g3 final"

   "correlator multiply", "+0.872", "+0.958"
   "front", "+0.987", "+0.946"
   "bank add, compare, forward", "+0.927", "+1.029"
   "correlator other", "+1.017", "+1.071"
   "sequencer", "+1.126", "+1.275"
   "readout and stream", "+1.058", "+1.294"
   "bank busy to sequencer", "+1.527", "+1.734"
   "register inputs", "+2.210", "+1.602"
   "SRAM half-cycle read", "+2.757", "+2.740"
   "register and status outputs", "+2.472", "+3.112"
   "gate enables", "+5.835", "+4.758"
   "SRAM inputs", "+8.005", "+7.961"

The register inputs lose 0.6 ns after the ECO stage, to the hold buffers that the layout's input minimum of -0.4 ns brings (review row R63).
g3's SRAM half-cycle read carries the raised derate, 2.42 on the clock-to-output at ss, and has 2.74 ns left, so it fails only if the macro's read at ss exceeds about 3.6 ns.

Sign-off of g3
--------------

``make signoff VARIANT=etr90 RECORD=1 THREADS=8`` on commit ``4946ccb`` ended SIGNOFF PASS etr90 with 30 checks passed and frozen, levels, faults and record not applicable (``runs/g3_signoff.txt``).
Its clock report, SRAM slew report, ECO case, scan shift and four-state run passed.
``make model-check VARIANT=etr90`` compared each corner's timing model of ``handoff/etr90`` with flat timing of the routed netlist: with drivers on both sides they agree within 0.003 ns at ss, tt and ff (``runs/g3_model_check.txt``).
The model check reads the grade's clock and derate settings from the constraints, which needed ``flow/model_check.tcl`` to evaluate their ``set`` lines as well.

.. csv-table::
   :header: "figure", "g3"

   "setup, functional, ss", "+1.071 ns (``u_corr.pair_sample[1]`` to ``u_corr.product[11][14]``)"
   "setup, shift, ss", "+16.292 ns"
   "hold, ss, tt, ff (both modes)", "+0.725, +0.336, +0.180 ns"
   "register and status outputs at ss", "+3.367 ns (``reg_rdata[14]``)"
   "clk_core insertion and skew at ss", "3.341 ns (margin 0.259 ns), 0.396 ns (margin 0.204 ns)"
   "clk_smp and clk_rd skew at ss", "0.319 and 0.021 ns"
   "gate outputs", "within 0.102 ns, enables single-cycle with 4.76 to 7.78 ns of slack"
   "flops behind a gate", "92.4% (5,496 of 5,946)"
   "power of the workload run at tt", "141.6 mW, with clk_smp at 11.906 ns"
   "IR drop at 6 mW per SRAM", "0.44% VGND, 0.39% VPWR"
   "cells", "29,814 synthesized; 40,271 placed without fill, tap and decap cells (base7 38,744)"
   "SRAM input slew at ss", "0.356 ns (``make sram-slew``), 0.361 ns in sign-off"
   "coverage, mutants", "100% of lines and branches, 26 of 30 and 17 of 20"
   "DRC, LVS, antennas", "0, pass, 0"

Release runs
------------

Release 1.4 is commit ``2e31a91``.
All of its release runs were made in one clean clone of that commit, beside the project's checkout so that the lock check compared the locked files, at eight threads and with the session's home folder.
The commits after ``2e31a91`` change documents and add the reset assertion check and the grade's integration tables, and change no input of a build or of a sign-off run.
The base and compact outlines ran side by side on cores 0 to 7 and 8 to 14, then the grade and the ``--release`` runs, two at a time on the same cores.

- ``make signoff THREADS=8`` (base outline): SIGNOFF PASS etr, 31 passed. Release 1.2's final DEF rebuilt byte for byte (``5e56d340...``). The same target then built release 1.3's ECO, whose DEF equals the recorded one (``d9f766eb...``), and ended SIGNOFF PASS etr-eco1, 32 passed, with its checks, case, clock report and SRAM slew report passing, 66 minutes in all.
- ``make signoff VARIANT=compact THREADS=8``: SIGNOFF PASS etr-compact, 31 passed, with release 1.2's compact DEF byte for byte (``2ddf8e41...``), then SIGNOFF PASS etr-eco1-compact, 32 passed, with release 1.3's compact ECO DEF byte for byte (``fe5ea9ee...``), 52 minutes in all.
- ``make signoff VARIANT=etr90 THREADS=8``: SIGNOFF PASS etr90, 31 passed (record compared with g3's row, 18 of 18), with the clock report, ECO case, SRAM slew (0.356 ns), scan shift and four-state run passing, in 33 minutes. Its final DEF equals g3's byte for byte (``d1b34237...``).
- ``signoff run signoff/etr90.toml --release -j 8``: SIGNOFF PASS etr90, 31 passed, with frozen, levels and faults not applicable, in 26 minutes (``runs/release_1.4_signoff.txt``).
- ``signoff run signoff/etr_eco1.toml --release -j 8``: SIGNOFF PASS etr-eco1, 32 passed, in 28 minutes.
- ``signoff run signoff/etr_eco1_compact.toml --release -j 8``: SIGNOFF PASS etr-eco1-compact, 32 passed, in 19 minutes.

The first release runs of the grade, from a clean clone of ``7f1b0c9`` in the same session as g3, ended the same way: ``make signoff VARIANT=etr90`` and ``--release`` on ``signoff/etr90.toml`` each SIGNOFF PASS etr90, 31 passed, and the base ``make signoff`` from a clone of ``c5d77bb`` SIGNOFF PASS etr and etr-eco1.

Still open
----------

- The SRAM derates are bounds of the kit's cell ratios, not a characterization of the macro at ss or ff, so every SRAM figure is an estimate (review row R61).
- The grade's clock plan lowers the release 1.2 region mean and largest by 0.10 ns from the g1 to g2 difference, not from an element budget (review row R60).
- The 10 ns bound on the reset pins leaves 1.1 ns of a clk_core period at 90 MHz (review row R64). The assertion path behind it is timed by ``make reset-assertion`` outside sign-off: 8.413 ns of 11.111 at ss for rst_core_n (``runs/reset_assertion.txt``).
- The three flops of release 1.3's change are on no scan chain in the 75 MHz layouts; in the grade they are ordinary flops of the new layout and on the chains.
