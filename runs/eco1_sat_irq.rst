eco1: the saturation-drop interrupt as a metal-only change of release 1.2
=========================================================================

Release 1.3 adds IRQ_STATUS bit 6 (SAT_DROP) and IRQ_ENABLE bit 6 to release 1.2's layouts base7 and c38 with spare cells alone (``flow/README.rst``, section Release 1.3 ECO).
``make database`` rebuilt both frozen databases byte for byte against release 1.2's DEFs, and every ECO build below started from them.
The plan and the stage ran at four to eight threads while the plan was changed; the figures of the final builds are from ``make eco1-signoff RECORD=1 THREADS=7`` on commit ``749ef39`` with the goals of the next commit.

First plan
----------

The first plan tapped FRONT's eight ``sat_pulse`` flops for the event, took the nearest spare of each function whatever its drive, and took strobes and decodes by distance alone.
It placed 23 spares and rerouted 48 nets on the base outline with no cell added, moved or resized, no router or antenna violation and positive slack in every scene, and sign-off's frozen, equiv, structure, crossings, placement, antenna and routing checks passed on it.
The stage read no slew, and a reading of the layout showed eight nets over the 0.5 ns limit at ss, among them::

   u_seq.acq_start          1.013 ns   sdfrtp_1 Q, new branch of 322 um
   eco1_pulse_none          0.933 ns   nor2_2 over 245 um
   eco1_sat_enable          0.87 ns    spare flop Q to a nand2_4 165 um away
   u_front.sat_pulse[3]     0.57 ns    sdfrtp_1 Q, branch to an island 114 um away

The nearest spare island lies 80 to 130 um from the eight pulse flops, so any branch on a flop of drive 1 with its own loads went over 0.45 ns.
Taking the adder's sum and carry nets in place of three pulses each, or the flops' load buffers, moved the worst of these nets only from 0.57 to 0.55 ns.

Changes
-------

- The RTL patch registers the OR of the banks' ``sat_drop`` pulses in the sequencer (``sat_any``), from which bit 6 is set. The banks' drop nets reach FRONT through buffers of drive 4 to 16, and the plan takes the net of each bank that passes nearest the IRQ_STATUS flops, driven by a buffer, an inverter or a flop of drive 2 or more.
- A register is taken from the flop or one of its load buffers, a driver of drive 1 counting 300 um farther; a write strobe that only a cell of drive 1 gives is made again from the write commit and the address decode with a spare and2.
- Gates that take a spare flop's output stand in its island, IRQ_ENABLE bit 6 reaches the read path through the island's ``buf_4``, and a spare of drive 4 is preferred to a nearer one of drive 2 within 100 um, except in the OR tree, which stands round ``sat_any``.
- The stage reads slew, capacitance and fanout in every scene, states pins over 0.45 ns and fails on a pin over 0.5 ns or a Liberty limit, reports the worst slack through the new gates' data inputs, and restores each spare's dont_touch mark.

On the compact outline an earlier build of these changes took bank 3's drop from a ``clkbuf_16`` whose net runs 650 um before its next buffer, which went to 0.63 ns; ``bufbuf`` cells were then counted among the strong drivers, and bank 3 is taken from the last buffer before FRONT.
The bench, coverage and mutants were run again on the RTL with ``sat_any`` (below), and ``make eco-bench-check`` passed on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.2 (base7)
     - base, release 1.3
     - compact, release 1.2 (c38)
     - compact, release 1.3
   * - spares used
     - 0
     - 27 (3 flops)
     - 0
     - 28 (3 flops)
   * - nets rerouted, by the stage and by sign-off
     - 
     - 53 and 53
     - 
     - 54 and 59
   * - cells added, removed, moved
     - 
     - 0, 0, 0
     - 
     - 0, 0, 0
   * - setup at ss, sign-off (ns)
     - +1.711
     - +1.710
     - +1.006
     - +0.747
   * - hold, sign-off (ns)
     - +0.152 (ff)
     - +0.152 (ff)
     - +0.111 (ff)
     - +0.111 (ff)
   * - clk_core insertion and skew, clock report at ss (ns)
     - 3.377, 0.399
     - 3.377, 0.399
     - 3.403, 0.404
     - 3.403, 0.405
   * - pins over 0.45 ns of slew, ECO stage
     - 
     - 0
     - 
     - 2, on one net at 0.45 ns
   * - power, IR drop
     - 118.24 mW, 0.37%
     - 118.27 mW, 0.37%
     - 119.83 mW, 0.30%
     - 119.85 mW, 0.30%

Setup on the compact outline falls to +0.747 ns because the old cone of ``u_seq.sts_irq`` now passes an inverter and a nand2 of the change, and it is the block's worst setup path there.
The compact ECO stage reads the a2111oi that drives the old D net of ``u_seq.reg_rdata[6]`` at 0.45 ns, its inputs being slower since the read decodes gained a branch; sign-off's electrical check passes it.
Sign-off counted five more nets rerouted than the stage released on the compact outline, the neighbours that the detailed router moved to make way, and the goal ``nets_rerouted`` holds each outline to the count of its release layout.

The three new sinks arrive with the other sinks of their leaves: the ECO stage reads them within 3 ps of the leaf's others at ss, inside the ungated region's spread (3.074 to 3.347 ns on the compact clock report), so the insertion, which the correlator's farthest leaves set, stays at 3.403 ns, and the skew moves by 1 ps.
The gated share falls from 5,496 of 5,943 to 5,496 of 5,946 flops (92.4%).

On the patched RTL (``signoff run signoff/etr_eco1.toml --only lock,design,bench,coverage,mutants``), all 10 bench runs pass, line and branch coverage are 100%, and the mutants caught are 26 of 30 and 17 of 20, the limits being 26 and 14.
The workload still measures 1,000 sets per 1,000 cycles.

Timing models
-------------

``make model-check THREADS=4`` on the ECO views of each outline (``FLOW_DIR=build/flow-eco1``, ``build/flow-compact-eco1``) compared each corner's model with flat timing of the ECO netlist on parasitics of that corner's rules.
The models were written without the functional constraints' input drivers, and with the drivers on both sides they lie within 0.003 ns of flat timing at every corner; against the functional constraints the difference is the drivers', largest at hold of ``smp_ch0[0]`` at ss, as in r15's comparison (``runs/models_r15.rst``):

.. list-table::
   :header-rows: 1

   * - corner
     - base: functional, without drivers, drivers on both sides (ns)
     - compact: the same (ns)
   * - ss_100C_1v60
     - +0.178, -0.003, +0.003
     - +0.196, -0.002, +0.003
   * - tt_025C_1v80
     - +0.093, -0.002, -0.001
     - +0.101, +0.001, +0.001
   * - ff_n40C_1v95
     - +0.057, -0.001, +0.001
     - +0.061, +0.001, +0.001

Not checked
-----------

No fault count of the new logic was run, and the three new flops are on no scan chain.
The first plan's slews come from a reading of its layout, not from sign-off.
