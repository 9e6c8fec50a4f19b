ECO stage on r6 and on a bad routed copy
=============================================

The ECO stage (``flow/eco.tcl``, ``make eco``) was run on a copy of the routed database of r6, and on a copy made bad by ``tests/cases/eco_weak_drivers.tcl`` (``make test-eco``), both with ``THREADS=4``.
Each result was judged by ``signoff run signoff/etr.toml --only slack,electrical -j 4``, with ``-D layout=`` pointing at its DEF and its own ``--out`` folder.

On r6 the stage found no miss in either mode at any corner and wrote the database as it read it.
The final DEF and netlist made from it equal those of r6 byte for byte, and the netlist, abstract, parasitics, constraints and timing models of ``make views`` equal r6's too.
Sign-off read the same figures as r6::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=13.333 setup_slack_ns=1.0755 hold_slack_ns=0.16533

The bad copy has 13 drivers swapped for drive 1 (the gates on the first address bit of seven SRAMs and six datapath inverters with 47 to 51 loads) and 15 hold delay cells bypassed on eight functional hold paths.
Sign-off failed it::

   FAIL  electrical   9 of 19 items passed
         fail slew/func/ss_100C_1v60: 318 pins over; worst _33875_/B 3.308 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 12 pins over; worst rebuffer4676/Y 272.8 fF (at most 115.4)
   FAIL  slack        40 of 45 items passed
         fail setup/func/ss_100C_1v60: -1.1227 ns (at least 0); 35 of 13674 endpoints miss
         fail hold/func/tt_025C_1v80: -0.036454 ns (at least 0); 6 of 13630 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.062395 ns (at least 0); 8 of 13630 endpoints miss

The stage found the same misses and repaired them in one round.
Its excerpt::

   eco of eco_weak.odb, 1 repair rounds, 47 s
   setup and hold: endpoints under 0 ns and the worst slack (ns); slew, capacitance and fanout: pins over their limit
   sram: the slew misses at SRAM pins
   mode   corner           when    setup    worst   hold    worst   slew   sram    cap fanout
   func   ss_100C_1v60     before     38   -1.322      0    0.197    313      7     10      0
   func   ss_100C_1v60     after       0    0.903      0    0.547      0      0      0      0
   func   tt_025C_1v80     before      0    4.911      0    0.010    299      2      6      0
   func   tt_025C_1v80     after       0    4.911      0    0.188      0      0      0      0
   func   ff_n40C_1v95     before      0    5.271      7   -0.035     52      0      1      0
   func   ff_n40C_1v95     after       0    5.271      0    0.081      0      0      0      0
   shift  ss_100C_1v60     before      0    8.602      0    0.197    313      7     10      0
   shift  ss_100C_1v60     after       0    8.602      0    0.359      0      0      0      0
   shift  tt_025C_1v80     before      0   13.758      0    0.010    299      2      6      0
   shift  tt_025C_1v80     after       0   13.758      0    0.150      0      0      0      0
   shift  ff_n40C_1v95     before      0   15.910      7   -0.035     52      0      1      0
   shift  ff_n40C_1v95     after       0   15.910      0    0.081      0      0      0      0
   misses after each round: 0
   cells added 22, resized 16, removed 0, others moved 0; nets rerouted 61
   router violations after: 0; antenna violations after: 0

The repairs resized the 13 weakened drivers and three more cells, added 14 buffers on six nets and eight hold buffers, and moved no other cell.
Of the 61 nets that the stage released, 22 are new and 38 of the others now carry other wires (DEF of the result against DEF of the bad copy).
The detailed router also moved the wires of 15 neighbouring nets to make way.
Sign-off then passed it::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=13.333 setup_slack_ns=1.0753 hold_slack_ns=0.05099

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - r6
     - r6 after the ECO stage
     - bad copy
     - bad copy after the ECO stage
   * - setup slack, ss (ns)
     - +1.075
     - +1.075
     - -1.123
     - +1.075
   * - worst hold (ns)
     - +0.165
     - +0.165
     - -0.062 (ff)
     - +0.051 (ff)
   * - pins over a slew limit, ss
     - 0
     - 0
     - 318
     - 0
   * - pins over a capacitance limit, ss
     - 0
     - 0
     - 12
     - 0

Before the repair the stage read the worst hold paths of the bad copy 27 ps higher than sign-off at ff and 46 ps higher at tt, which is why setup and hold repair aim 50 ps past zero.
On r6 its worst slacks lay from 0.31 ns below sign-off's (hold in shift mode at ss) to 30 ps above them (setup at tt), and its worst setup at ss was 0.17 ns below.

Run times on four threads, on a machine shared with other work: the stage 24 to 26 s on r6 and 36 to 47 s on the bad copy, ``make gds`` after routing 48 to 49 s, ``make test-eco`` 43 to 56 s, ``make views`` 132 s, and each sign-off run about 3 minutes.
``make views`` ended with the clock report's known failure (clk_core insertion 4.840 ns over 3.600, listed in ``signoff/pending``), after every view was written.

Not run: the whole sign-off on either result, so sign-off's routing, antenna, DRC, LVS and equivalence checks did not see the repaired copy, whose GDS was not made.
The router's own check and the antenna check at the end of the stage found no violation on either result.
The stage's failure on a router or antenna violation and on an unreadable limit report was not exercised.
The check of ``make test-eco`` fails on the excerpt of r6, where the stage found nothing to repair.
