Runs lp1 to lp7: the low-power revision
=======================================

The revision adds sixteen SRAM port gates to release 1.3's function (``doc/specification.rst``, section Low-power revision) and is laid out on the base outline with ``VARIANT=etr-lp`` at eight threads.
Each run below changed one thing that the run before it showed to be wrong.
Runs lp1, lp2, lp5 and lp6 were judged on the clock balance, the clock report and the ECO stage's report, and stopped there.
Runs lp3 and lp7 were judged by the whole sign-off run, which gives their power by group, and by the path classes at ss (``make path-classes``).

.. csv-table:: Runs of the revision
   :header: "run", "change", "what it showed"
   :widths: 8, 40, 52

   "lp1", "16 port gates (``lowpower/rtl.patch``), trees by the release 1.2 scripts", "the west-column port gates hung on the west tap and drew it to the bottom of the band, so the west gate outputs came at 2.47 to 2.60 ns against 2.00 ns at the array tap (placement estimates)"
   "lp2", "every port gate at the array tap (``CLOCK_ARRAY_REGIONS``)", "25 gate outputs within 1.850 to 1.933 ns and region means 3.03 to 3.20 ns at placement; after routing BANK0's post net ran on met2 and its two stems read 0.62 ns of slew at ss, the clock step took the insertion to 3.524 ns, and the ECO stage left 2 slew misses"
   "lp3", "the wide clock rule on met2 as well", "clock step 3.010 to 3.397 ns (skew 0.386 ns), no miss after the ECO stage, but its slew repair chained seven buffers onto a 1.3 mm readout net and took u_rec_fifo.wptr[2] to u_readout.index[4] from +1.105 to +0.079 ns; whole sign-off run: 29 passed, failed only rebuilt and record (no hand-off views and no record row yet), 90.65 mW"
   "lp4", "the ECO stage's setup margin at 0.5 ns for the variant", "the same routed layout, and +0.784 ns after the ECO stage; the DEF was identical when built in a second folder"
   "lp5", "trailing edge after every access and port gates open in reset (review row L7)", "61 gcell edges short after global routing, +1.061 ns after the ECO stage, and the clock report failed two branches: UNGATED_WEST's branch 3 (1,619 um) and BANK1's branch 11 (1,466 um)"
   "lp6", "each port region rooted at its macro pins rather than the macro's origin", "global routing with no edge short and the read ports' branches under 400 um, but the two branches still failed (1,620 and 1,726 um): en_bank[2] and [3], which now drive five gates each at the array tap, sit beside the tap under a branch of UNGATED_WEST, and BANK1's branch 11 reached leaves 400 um apart"
   "lp7", "ungated sinks east of 1,200 um on the east tree, whose root is at the tap, and each branch's leaves within 600 um", "clock report passes (longest branch 1,298 um, insertion 3.454 ns, skew 0.404 ns, gate spread 0.030 ns), +0.532 ns after the ECO stage; the release layout"

Power by group
--------------

.. csv-table:: Power of the workload at tt (mW), sign-off's power check
   :header: "group", "release 1.3 (lp0)", "lp3", "lp7"

   "internal", "57.94", "30.24", "32.00"
   "switching", "20.19", "20.27", "20.21"
   "leakage", "0.14", "0.14", "0.14"
   "fixed SRAM figure", "40.00", "40.00", "40.00"
   "clock network", "20.04", "19.99", "20.06"
   "sequential", "20.64", "20.61", "20.61"
   "combinational", "4.86", "4.98", "4.90"
   "macro", "72.72", "45.06", "46.78"
   "total", "118.27", "90.65", "92.35"
   "workload (ns)", "150,942.266", "150,942.266", "150,942.266"
   "energy (nJ)", "17,851", "13,683", "13,940"

lp3 gives each macro port an edge only on its accesses, and lp7 also on the edge after each access and in reset, which costs 1.70 mW.
The register and clock network power are unchanged within 0.1 mW, as planned, since only the macro clock pins moved.

Path classes at ss
------------------

.. csv-table:: Setup slack at ss, functional mode, by class of the worst path (ns)
   :header: "class", "lp3", "lp7", "worst path of lp7"

   "correlator multiply", "+1.213", "+1.106", "u_corr.pair_sample[2] to u_corr.product[19][14]"
   "correlator other", "+1.105", "+1.013", "u_corr.search_add to u_corr.accumulator[2][23]"
   "bank add, compare, forward", "+1.317", "+1.110", "u_bank5.stored[0] to u_bank5.write_data[23]"
   "front", "+1.366", "+1.034", "weight_a[2] of pair 0 to u_front.differential_a[0][12]"
   "sequencer", "+1.793", "+0.532", "u_readout.rd_en[6] to u_seq.en_bank[3]"
   "bank busy to sequencer", "+2.581", "+1.161", "u_bank4.busy to u_seq.en_bank[3]"
   "readout and stream", "+0.079", "+1.584", "u_rec_fifo.wptr[3] to u_readout.address[2]"
   "gate enables", "+5.679", "+2.212", "u_rst_core.released to u_gate_sram1_rd's GATE"
   "ingress", "+3.904", "+3.812", "drop_gray[14] to itself"
   "register inputs", "+4.206", "+4.229", "reg_wdata[2] to u_regs.wdata[2]"
   "SRAM half-cycle read", "+4.318", "+4.238", "u_bank1's dout1[0] to u_bank1.stored[0]"
   "registers", "+4.586", "+4.474", "u_regs.wdata[2] to u_regs.acq_limit[2]"
   "register and status outputs", "+5.237", "+4.986", "u_seq.reg_rdata[4] to reg_rdata[4]"
   "SRAM inputs", "+10.316", "+10.155", "u_bank7.write_data[13] to din0[13]"

The two classes that lost most in lp7 end at the en_bank registers or start at the reset synchronizer, because both now also feed the port gates at the array tap.
en_bank[2] and [3] moved beside the tap, so the readout's rd_en and the banks' busy flags travel to them, and core_rst_n reaches the sixteen port gate enables through its buffer tree, at +2.212 ns.
The correlator and front classes moved by about 0.1 to 0.3 ns with the new placement.
Shift mode has at least +16.7 ns at ss in both runs.

What is open
------------

- The skew between a bank's ``stored`` flops and its macro's clk1 pin now comes from two trees, and the clock report does not bound it (review row L10).
- At the release commit the en_bank term of the port gate enables was neither proved nor exercised by a case, and the gate checker does not see an access in the last open cycle of a bank gate, because it expects port edges only with a bank edge (review row L9). A later commit closes both with ``make en-bank-proof``: no port is active while its bank gate's enable is low, in any state after a reset, so no access falls in such a cycle (prove PASS and the bad copy FAIL at step 12, 1,336 s with two other proofs on the machine).
- The saving rests on the SRAM's typical view, which charges the same energy on every clock edge.

Sign-off of lp7
---------------

``make signoff VARIANT=etr-lp RECORD=1 THREADS=8`` on the files of commit ``e5a1d3a`` ended ``SIGNOFF PASS etr-lp: 30 passed; not applicable: frozen, levels, faults, record``, and the record run wrote 16 figures to ``runs/signoff.csv``.
The target's own checks passed first: clock report and its cases, ECO case, SRAM slew (0.367 ns), reset assertion, scan shift, four-state run, scan exceptions, the SRAM gate check and the port trace.

.. csv-table:: Sign-off figures of lp7
   :header: "figure", "value"

   "power of the workload at tt", "92.35 mW (118.27 mW for release 1.3), 13,940 nJ over 150,942.266 ns"
   "setup at ss", "+0.509 ns functional, +16.785 ns shift"
   "hold", "+0.127 ns at ff in both modes, +0.242 ns at tt, +0.623 ns at ss"
   "cells", "28,882 synthesized, 39,561 placed with spares and antenna diodes"
   "static IR drop", "0.30% (5.3 mV) with 5 mW per SRAM"
   "DRC, LVS, antennas, router markers", "0, pass, 0, 0"
   "coverage", "100% of 819 lines and 314 branches"
   "mutants", "26 of 30 and 17 of 20 caught"

The ECO stage's own extraction read +0.532 ns at ss, and sign-off +0.509 ns on the same path, u_readout.rd_en[6] to u_seq.en_bank[3].
