r15: timing models against flat timing
======================================

The three timing models that ``make views`` wrote from the routed database of r15 were compared with flat timing of the same layout by ``make model-check THREADS=4`` (about 10 seconds).
The models are ``etr_ss_100C_1v60.lib``, ``etr_tt_025C_1v80.lib`` and ``etr_ff_n40C_1v95.lib``, each written in a session with its corner alone, on parasitics of that corner's rules and from the functional constraints without their input drivers.
Flat timing is the netlist ``etr.v`` with a SPEF of the same corner, the corner's cell Liberty, the SRAM's typical Liberty and ``constraints/etr_func.sdc``.

Inputs
------

The check read the views in the build folder of a checkout of commit ``39efab0``, whose layout files are those of ``f715bbf``, built from an empty folder with ``make views THREADS=4``.
That ``etr.def`` equals the DEF of the build of ``f715bbf`` and has the SHA-256 that the whole sign-off run of r15 read (``e0f07f65...``), and ``make handoff`` left every committed hand-off view unchanged.
Each SPEF was extracted from ``etr.def`` (``flow/write_spef.tcl``) with the kit's rules, maximum for ss, nominal for tt and minimum for ff, and with the kit's nominal resistance on each cut layer (``flow/via_resistance.tcl``).
Each extraction counted the same pieces of metal as the session that wrote that corner's model (1,031,655, 1,015,026 and 1,009,671).
The hand-off ``etr.spef`` counted 1,015,031 pieces, five more than the nominal extraction of the check.
The per-net comparison of the two that r12's record gives was not repeated, nor was the comparison of ``etr.v`` with a netlist written from the DEF.

Method
------

Each session first times the model as the one cell of a netlist with the block's port names, with the clocks, loads and derates of the functional constraints and propagated clocks.
It then reads the routed netlist and its SPEF with the functional constraints.
Every compared port gets a zero budget at the block's pin, and the clocks no uncertainty, so that a slack gives the arc's value at the pin.
Setup and late clock-to-output come from setup slacks, hold and early clock-to-output from hold slacks, each the worst over rise, fall and every path, and each difference is the model's value less the flat one.

.. list-table::
   :header-rows: 1

   * - column
     - model or flat timing
     - constraints
   * - model
     - model
     - clocks, loads and derates, inputs undriven
   * - flat
     - flat
     - the functional constraints, every input driven by ``sky130_fd_sc_hd__buf_4``
   * - no_driver
     - flat
     - the functional constraints without their drivers, as the models were written
   * - driven
     - model
     - as model, with the functional drivers
   * - written, underated
     - model, flat
     - neither derates nor drivers

Results
-------

.. list-table::
   :header-rows: 1

   * - corner
     - largest difference against flat (ns)
     - arc
     - largest without drivers (ns)
     - largest with drivers on both sides (ns)
   * - ss_100C_1v60
     - +0.109
     - hold smp_ch0[0], clk_smp
     - +0.002
     - +0.003
   * - tt_025C_1v80
     - +0.057
     - hold smp_ch0[0], clk_smp
     - +0.002
     - +0.002
   * - ff_n40C_1v95
     - +0.036
     - hold smp_ch0[0], clk_smp
     - +0.001
     - +0.001

ss_100C_1v60, values in ns::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core       0.292   0.329  -0.037     0.292  -0.000     0.330  +0.001
   hold reg_addr[0], clk_core        0.840   0.792  +0.048     0.840  +0.000     0.791  -0.001
   setup reg_wdata[0], clk_core      0.100   0.100  +0.000     0.100  -0.000     0.100  +0.000
   hold reg_wdata[0], clk_core       0.981   0.980  +0.001     0.981  +0.000     0.980  -0.000
   setup smp_ch0[0], clk_smp         1.486   1.567  -0.081     1.486  +0.000     1.568  +0.001
   hold smp_ch0[0], clk_smp         -0.683  -0.792  +0.109    -0.683  +0.000    -0.794  -0.002
   setup rec_ready, clk_rd           3.355   3.380  -0.025     3.355  +0.000     3.381  +0.001
   hold rec_ready, clk_rd           -0.664  -0.679  +0.015    -0.664  -0.000    -0.680  -0.001
   clk_core to reg_rdata[0], late    4.903   4.946  -0.043     4.901  +0.002     4.948  +0.002
   clk_core to reg_rdata[0], early   4.404   4.445  -0.041     4.405  -0.001     4.445  -0.000
   clk_core to reg_ack, late         4.681   4.725  -0.044     4.680  +0.000     4.726  +0.001
   clk_core to reg_ack, early        4.190   4.233  -0.042     4.192  -0.002     4.231  -0.001
   clk_smp to scan_out[4], late      3.300   3.341  -0.042     3.297  +0.002     3.344  +0.003
   clk_smp to scan_out[4], early     2.922   2.962  -0.040     2.922  +0.000     2.962  +0.000
   clk_rd to rec_data[0], late       3.320   3.362  -0.042     3.319  +0.001     3.363  +0.001
   clk_rd to rec_data[0], early      2.956   2.995  -0.039     2.956  +0.000     2.995  +0.000
   clk_rd to rec_valid, late         2.866   2.910  -0.044     2.867  -0.001     2.909  -0.001
   clk_rd to rec_valid, early        2.587   2.627  -0.040     2.588  -0.001     2.626  -0.001

tt_025C_1v80::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core       0.024   0.047  -0.023     0.024  +0.000     0.048  +0.001
   hold reg_addr[0], clk_core        0.516   0.489  +0.027     0.516  +0.000     0.488  -0.001
   setup reg_wdata[0], clk_core     -0.090  -0.089  -0.001    -0.090  -0.000    -0.089  -0.000
   hold reg_wdata[0], clk_core       0.580   0.580  -0.000     0.580  +0.000     0.580  +0.000
   setup smp_ch0[0], clk_smp         0.658   0.701  -0.043     0.658  +0.000     0.702  +0.001
   hold smp_ch0[0], clk_smp         -0.238  -0.295  +0.057    -0.238  -0.000    -0.296  -0.001
   setup rec_ready, clk_rd           1.718   1.732  -0.015     1.718  -0.000     1.733  +0.001
   hold rec_ready, clk_rd           -0.331  -0.340  +0.009    -0.331  +0.000    -0.340  -0.000
   clk_core to reg_rdata[0], late    2.662   2.684  -0.022     2.660  +0.002     2.685  +0.002
   clk_core to reg_rdata[0], early   2.378   2.399  -0.021     2.378  -0.000     2.399  -0.000
   clk_core to reg_ack, late         2.562   2.584  -0.023     2.561  +0.001     2.585  +0.001
   clk_core to reg_ack, early        2.268   2.291  -0.022     2.270  -0.001     2.290  -0.001
   clk_smp to scan_out[4], late      1.766   1.789  -0.022     1.766  +0.000     1.789  +0.001
   clk_smp to scan_out[4], early     1.568   1.589  -0.021     1.568  -0.000     1.589  -0.000
   clk_rd to rec_data[0], late       1.769   1.790  -0.022     1.769  +0.000     1.791  +0.001
   clk_rd to rec_data[0], early      1.558   1.579  -0.020     1.559  -0.000     1.579  -0.000
   clk_rd to rec_valid, late         1.526   1.547  -0.022     1.526  -0.000     1.548  +0.000
   clk_rd to rec_valid, early        1.370   1.390  -0.020     1.371  -0.000     1.390  -0.000

ff_n40C_1v95::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core      -0.039  -0.021  -0.018    -0.039  +0.000    -0.021  +0.001
   hold reg_addr[0], clk_core        0.360   0.341  +0.019     0.360  +0.000     0.340  -0.001
   setup reg_wdata[0], clk_core     -0.109  -0.107  -0.002    -0.109  +0.000    -0.107  +0.000
   hold reg_wdata[0], clk_core       0.396   0.396  -0.000     0.396  +0.000     0.396  -0.000
   setup smp_ch0[0], clk_smp         0.393   0.424  -0.030     0.393  +0.000     0.424  +0.001
   hold smp_ch0[0], clk_smp         -0.119  -0.155  +0.036    -0.119  -0.000    -0.155  -0.000
   setup rec_ready, clk_rd           1.081   1.092  -0.011     1.081  -0.000     1.092  +0.000
   hold rec_ready, clk_rd           -0.191  -0.198  +0.008    -0.191  +0.000    -0.199  -0.000
   clk_core to reg_rdata[0], late    1.780   1.793  -0.013     1.779  +0.001     1.795  +0.001
   clk_core to reg_rdata[0], early   1.591   1.604  -0.013     1.591  -0.000     1.604  -0.000
   clk_core to reg_ack, late         1.720   1.733  -0.013     1.719  +0.001     1.734  +0.001
   clk_core to reg_ack, early        1.523   1.536  -0.013     1.523  -0.000     1.536  +0.000
   clk_smp to scan_out[4], late      1.180   1.194  -0.014     1.180  +0.000     1.194  +0.000
   clk_smp to scan_out[4], early     1.051   1.064  -0.013     1.052  -0.000     1.064  +0.000
   clk_rd to rec_data[0], late       1.173   1.186  -0.013     1.173  +0.000     1.187  +0.000
   clk_rd to rec_data[0], early      1.038   1.050  -0.012     1.038  -0.000     1.050  -0.000
   clk_rd to rec_valid, late         1.012   1.026  -0.013     1.012  -0.000     1.026  +0.000
   clk_rd to rec_valid, early        0.911   0.924  -0.012     0.911  -0.000     0.923  -0.000

As in r6, r12 and r13, every difference over 50 ps is the input driver.
The functional constraints drive every input from ``buf_4``, and the models are written without that driver, because the chip's own driver takes its place.
Without drivers on either side, every arc agrees within 2 ps at all three corners, and with the same drivers on both sides within 3 ps.

The largest difference is 0.109 ns, against 0.107 ns in r13, and it stays on the hold arc of smp_ch0[0], the heaviest of the compared data pins.
The input pins of the compared arcs, as the ss models give them:

.. list-table::
   :header-rows: 1

   * - pin
     - r13 (fF)
     - r15 (fF)
   * - clk_core
     - 4.6
     - 4.5
   * - clk_smp
     - 4.6
     - 4.4
   * - clk_rd
     - 4.3
     - 4.2
   * - reg_addr[0]
     - 13.0
     - 15.2
   * - reg_wdata[0]
     - 6.3
     - 5.1
   * - smp_ch0[0]
     - 26.4
     - 26.6
   * - rec_ready
     - 11.7
     - 10.0

The setup arc of reg_addr[0] moved from -0.471 to +0.292 ns in the ss model against r13, and flat timing moved with it (-0.441 to +0.329 ns), so the two still differ by 0.037 ns with drivers and by less than 1 ps without them.
Why that arc moved between the layouts was not traced.

Derates
-------

The models hold the block's 5% derates in their setup and hold arcs, but write the clock-to-output arcs without them.
Timed with neither derates nor drivers, the setup and hold arcs stand 0.15 to 0.26 ns (ss), 0.08 to 0.14 ns (tt) and 0.06 to 0.09 ns (ff) above flat timing, while every clock-to-output arc agrees within 2 ps.
These are close to r13's figures (0.15 to 0.25, 0.08 to 0.13 and 0.06 to 0.09 ns).

::

   arc                             written underated    diff
   setup reg_addr[0], clk_core       0.292     0.030  +0.262
   hold reg_addr[0], clk_core        0.840     0.586  +0.254
   setup reg_wdata[0], clk_core      0.100    -0.154  +0.254
   hold reg_wdata[0], clk_core       0.981     0.733  +0.248
   setup smp_ch0[0], clk_smp         1.486     1.305  +0.181
   hold smp_ch0[0], clk_smp         -0.683    -0.865  +0.181
   setup rec_ready, clk_rd           3.355     3.110  +0.245
   hold rec_ready, clk_rd           -0.664    -0.818  +0.154
   clk_core to reg_rdata[0], late    4.669     4.667  +0.002
   clk_core to reg_rdata[0], early   4.636     4.637  -0.001
   clk_core to reg_ack, late         4.458     4.458  +0.000
   clk_core to reg_ack, early        4.411     4.413  -0.002
   clk_smp to scan_out[4], late      3.143     3.140  +0.002
   clk_smp to scan_out[4], early     3.076     3.076  +0.000
   clk_rd to rec_data[0], late       3.162     3.161  +0.000
   clk_rd to rec_data[0], early      3.112     3.112  +0.000
   clk_rd to rec_valid, late         2.729     2.730  -0.001
   clk_rd to rec_valid, early        2.723     2.724  -0.001

The comparison above applies the functional derates to the model's cell, as a top applies ``set_timing_derate`` to every cell.
A top that leaves the block's cell out of its derates sees each clock-to-output arc 0.14 to 0.23 ns early on late paths, and as much late on early paths, at ss (the model column of the first table against the written column above).

Not covered
-----------

- Signal integrity: coupling capacitance counts to ground on both sides, and no crosstalk delay is in the models or in the flat timing.
- SRAM timing: the SRAM has a typical view only, read at every corner with 10% derates on its own delays. In r12 no compared arc passed an SRAM, as a session on the flat netlist listed the start and end flops of every compared path. That listing was not repeated on r13 or r15. Every model arc whose path passes an SRAM is an estimate.
- Shift mode: the models are written from the functional constraints, with test_mode and scan_en held at 0, so scan shift across the boundary is not modelled.
- Path exceptions with ``-through`` or ``-to`` are left out of the models, as each writing session warns. In ``etr_func.sdc`` these are the synchronizer bounds and the FIFO entry bounds, all inside the block. Their effect on the models' minimum periods was not checked.
- Ports and operating points: nine of the 199 port bits were compared, at the input slews that the constraints give and a 10 fF output load. Other points of the model tables and the reset ports were not compared.
- Ideal clocks: each clock pin of a model carries clock tree path arcs (2.83 and 3.25 ns early and late for a rising clk_core at ss, at zero slew), which the timer takes out of the arcs when the clocks are ideal. The comparison times propagated clocks only, and the session with ideal clocks that r12 ran was not repeated.
