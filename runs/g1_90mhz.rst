g1: release 1.3's function at 90 MHz
====================================

Run g1 built release 1.3's RTL (``build/etr90/src``, the patches of ``eco/`` with the grade's ``grade90/design.patch``) at the 90 MHz grade's clocks, with no change to the RTL, the base floorplan or the flow.
``make synth VARIANT=etr90`` synthesized to the 11.111 ns period, and ``make database VARIANT=etr90 THREADS=8`` placed, routed and ran the ECO stage in ``build/flow-etr90``.
Synthesis gave 29,844 cells (28,842 at 75 MHz) and estimated the period met with 0.14 ns to spare.
The stages took about 1.5 minutes to routing and 2 more for the ECO stage and final database.

Path classes
------------

``make path-classes VARIANT=etr90 PATHS_DB=.../base/5_route.odb`` classifies every setup end at ss by its worst path, with g1's SRAM derates of 2.145 late at ss and 0.558 early at ff, which run g3 raised to 2.42 and 0.495 (``doc/clocking.rst``, section 90 MHz speed grade).
The routed database before the ECO stage gives these figures in functional mode.

.. csv-table::
   :header: "class", "ends", "missed", "worst (ns)", "worst path"

   "correlator multiply", "732", "0", "+0.872", "u_corr.pair_sample[3] to u_corr.product[18][14]"
   "bank add, compare, forward", "3,036", "0", "+0.927", "u_bank6.write_en to u_bank6.write_data[23]"
   "front", "2,599", "0", "+0.987", "u_front.pair_path[1].ok_b to u_front.upd_value[94]"
   "correlator other", "3,319", "0", "+1.017", "u_corr.search_add to u_corr.accumulator[19][30]"
   "readout and stream", "1,077", "0", "+1.058", "u_rec_fifo.rptr_at_w[2] to u_readout.in_flight[3]"
   "sequencer", "408", "0", "+1.126", "u_corr.skew[2][0] to u_seq.reg_rdata[12]"
   "bank busy to sequencer", "", "", "+1.527", "u_bank6.busy to u_seq.en_bank[1]"
   "other", "6,157", "0", "+1.738", "u_smp_fifo.rptr[3] to u_corr.expected_tag[15]"
   "register inputs", "33", "0", "+2.210", "reg_addr[6] to u_regs.addr[6]"
   "ingress", "1,411", "0", "+2.259", "scan_in[1] to u_smp_fifo.u_sync_to_r.q[5]"
   "register and status outputs", "36", "0", "+2.472", "u_seq.reg_rdata[0] to reg_rdata[0]"
   "SRAM half-cycle read", "256", "0", "+2.757", "u_bank2.memory.u_sram/dout1[11] to u_bank2.stored[11]"
   "registers", "267", "0", "+3.094", "u_regs.addr[4] to u_regs.acq_limit[20]"
   "gate enables", "9", "0", "+5.835", "u_seq.en_front to u_gate_front_array.u_gate/GATE"
   "SRAM inputs", "416", "0", "+8.005", "u_bank7.write_data[19] to din0[19]"

Bank busy to the sequencer is the worst path from any bank's busy register to the sequencer, which is the worst path of no end.
In shift mode the worst end has +16.306 ns, an SRAM read into a bank register.
The multiply path that the 75 MHz layout gave +1.711 ns was expected near -0.44 ns at 90 MHz, but synthesis to the shorter period built it faster, so no path is architectural and the RTL is unchanged.

Sign-off of g1
--------------

The whole sign-off run of g1's final database (``make signoff VARIANT=etr90 THREADS=8``, before the grade's hand-off views existed) gave setup +0.923 ns and hold +0.088 ns, and 27 checks passed.
Its 142.41 mW for the workload was made with clk_smp at 14.285 ns, since the bench ran the sample clock of the 75 MHz grade, so it is not the grade's power.
It failed four checks:

- bench: the locked testbench drives clk_smp at 14.285 ns whatever the grade (``tb/etr_tb.sv``), and sign-off compares the applied period with design.json's 11.905 ns.
- electrical: two clock pins over the 0.5 ns slew limit at ss in both modes, ``clock_stem_bank0_0/A`` and ``clock_stem_bank0_1/A`` at 0.5995 ns.
- rebuilt and record: no hand-off views and no recorded row existed yet.

The two stems hang on ``clock_post_bank0_head_net``, which runs about 1 mm from the array tap to BANK0's middle.
In the 75 MHz layout base7 it is routed with 826 um on met4 and reads 0.41 ns at its loads.
In g1 the detailed router took 665 um of it on met2, where the wide rule ``clock_trunk`` did not apply, and it read 0.51 ns in the flow's extraction.
The global route guides keep it on met3 and met4 with or without a clock layer range, so the fix is taken in the wide rule, not in the router's layers (run g2).
The flow setting ``MIN_CLK_ROUTING_LAYER`` is read by no step of the installed flow scripts.

g2: the wide rule on met2
-------------------------

Run g2 gave the rule ``clock_trunk`` twice the width and spacing on met2 as well, for the grade alone (``CLOCK_TRUNK_LAYERS`` in ``flow/variants/etr90.mk``).
The same net then routed 974 um on met4, 161 um on met3 and 46 um on met2, and the ECO stage ended with no pin over its aim.
A sign-off run of the checks that had failed (``--only electrical,slack,clocks,rebuilt``, with the hand-off views of g2 in ``handoff/etr90``) passed them all, with setup +0.899 ns and hold +0.131 ns.
Its clock report failed two points of the release 1.2 plan on the early side, BANK2's mean at 3.032 ns and the largest arrival at 3.328 ns, which led to the grade's own plan (review row R60).
The grade's bench is now the wrapper ``grade90/etr90_tb.sv`` around the locked testbench, which sets clk_smp to 11.905 ns, and sign-off's bench check passed with it (a first version bound into the testbench, which sign-off's design check refuses).
