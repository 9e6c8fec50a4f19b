r12: timing models against flat timing
======================================

The three timing models that ``make views`` wrote from the routed database of r12 were compared with flat timing of the same layout by ``make model-check MODEL_VIEWS=<copy of r12's views> MODEL_CHECK_DIR=<folder of its own> THREADS=4`` (20 seconds).
The models are ``etr_ss_100C_1v60.lib``, ``etr_tt_025C_1v80.lib`` and ``etr_ff_n40C_1v95.lib``, each written in a session with its corner alone, on parasitics of that corner's rules and from the functional constraints without their input drivers.
Flat timing is the netlist ``etr.v`` with a SPEF of the same corner, the corner's cell Liberty, the SRAM's typical Liberty and ``constraints/etr_func.sdc``.

Inputs
------

r12's ``etr.def``, ``etr.v``, ``etr.spef`` and models were copied out of the build folder into a folder of their own before the comparison.
The DEF is the one that the sign-off run of r12 read, with the same SHA-256.
Each SPEF was extracted from the copied ``etr.def`` (``flow/write_spef.tcl``) with the kit's rules, maximum for ss, nominal for tt and minimum for ff, because the hand-off holds a SPEF of the nominal rules only.
Each extraction counted the same pieces of metal as the session that wrote that corner's model (1,038,370, 1,013,460 and 1,006,326).
The nominal extraction gives each of the 35,450 nets of the hand-off ``etr.spef`` its capacitance to rounding and its resistance within 0.02%.
``etr.v`` equals the netlist written from the DEF apart from the order of its wire declarations.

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
     - -0.635
     - clk_rd to rec_data[0] and to rec_valid, late
     - +0.003
     - +0.010
   * - tt_025C_1v80
     - -0.334
     - clk_rd to rec_data[0] and to rec_valid, late
     - +0.002
     - +0.007
   * - ff_n40C_1v95
     - -0.198
     - clk_rd to rec_data[0] and to rec_valid, late
     - +0.001
     - +0.004

ss_100C_1v60, values in ns::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core      -0.213  -0.069  -0.144    -0.213  +0.000    -0.060  +0.009
   hold reg_addr[0], clk_core        1.289   1.081  +0.208     1.289  -0.000     1.075  -0.006
   setup reg_wdata[0], clk_core      0.416   0.580  -0.164     0.416  +0.000     0.589  +0.009
   hold reg_wdata[0], clk_core       0.732   0.496  +0.236     0.732  +0.000     0.490  -0.007
   setup smp_ch0[0], clk_smp         1.572   1.657  -0.085     1.572  +0.000     1.659  +0.002
   hold smp_ch0[0], clk_smp         -0.569  -0.720  +0.151    -0.569  +0.000    -0.722  -0.002
   setup rec_ready, clk_rd           4.221   3.709  +0.512     4.221  +0.000     3.702  -0.007
   hold rec_ready, clk_rd           -1.036  -0.457  -0.579    -1.036  +0.000    -0.449  +0.008
   clk_core to reg_rdata[0], late    4.748   4.791  -0.043     4.746  +0.002     4.793  +0.002
   clk_core to reg_rdata[0], early   4.253   4.294  -0.040     4.254  -0.000     4.294  -0.000
   clk_core to reg_ack, late         5.045   5.086  -0.041     5.041  +0.003     5.089  +0.003
   clk_core to reg_ack, early        4.516   4.556  -0.040     4.516  -0.000     4.556  -0.000
   clk_smp to scan_out[4], late      3.369   3.501  -0.132     3.366  +0.002     3.504  +0.002
   clk_smp to scan_out[4], early     2.851   2.973  -0.122     2.851  -0.000     2.973  -0.000
   clk_rd to rec_data[0], late       2.939   3.575  -0.635     2.939  +0.000     3.584  +0.010
   clk_rd to rec_data[0], early      2.567   3.144  -0.577     2.569  -0.002     3.151  +0.007
   clk_rd to rec_valid, late         2.916   3.551  -0.635     2.915  +0.000     3.561  +0.010
   clk_rd to rec_valid, early        2.559   3.134  -0.575     2.559  -0.000     3.143  +0.008

tt_025C_1v80::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core      -0.279  -0.202  -0.077    -0.279  +0.000    -0.197  +0.005
   hold reg_addr[0], clk_core        0.758   0.655  +0.103     0.758  +0.000     0.653  -0.002
   setup reg_wdata[0], clk_core      0.032   0.118  -0.086     0.032  -0.000     0.125  +0.007
   hold reg_wdata[0], clk_core       0.472   0.355  +0.117     0.472  -0.000     0.353  -0.002
   setup smp_ch0[0], clk_smp         0.631   0.677  -0.046     0.631  -0.000     0.679  +0.002
   hold smp_ch0[0], clk_smp         -0.201  -0.280  +0.078    -0.201  +0.000    -0.280  -0.000
   setup rec_ready, clk_rd           2.139   1.872  +0.267     2.139  -0.000     1.869  -0.003
   hold rec_ready, clk_rd           -0.471  -0.168  -0.302    -0.471  +0.000    -0.165  +0.004
   clk_core to reg_rdata[0], late    2.600   2.623  -0.023     2.599  +0.000     2.623  +0.000
   clk_core to reg_rdata[0], early   2.303   2.324  -0.021     2.303  -0.000     2.324  -0.000
   clk_core to reg_ack, late         2.754   2.775  -0.021     2.752  +0.002     2.777  +0.002
   clk_core to reg_ack, early        2.432   2.455  -0.023     2.434  -0.002     2.453  -0.002
   clk_smp to scan_out[4], late      1.801   1.871  -0.070     1.801  +0.000     1.872  +0.001
   clk_smp to scan_out[4], early     1.539   1.603  -0.064     1.540  -0.001     1.604  +0.000
   clk_rd to rec_data[0], late       1.546   1.880  -0.334     1.546  +0.000     1.884  +0.004
   clk_rd to rec_data[0], early      1.336   1.639  -0.303     1.337  -0.001     1.642  +0.003
   clk_rd to rec_valid, late         1.534   1.868  -0.334     1.534  +0.000     1.872  +0.004
   clk_rd to rec_valid, early        1.368   1.670  -0.303     1.368  -0.000     1.674  +0.003

ff_n40C_1v95::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core      -0.237  -0.185  -0.052    -0.237  -0.000    -0.181  +0.003
   hold reg_addr[0], clk_core        0.512   0.450  +0.062     0.512  +0.000     0.450  -0.001
   setup reg_wdata[0], clk_core     -0.025   0.033  -0.058    -0.025  +0.000     0.036  +0.004
   hold reg_wdata[0], clk_core       0.302   0.232  +0.070     0.302  -0.000     0.231  -0.000
   setup smp_ch0[0], clk_smp         0.359   0.390  -0.031     0.359  -0.000     0.391  +0.001
   hold smp_ch0[0], clk_smp         -0.128  -0.176  +0.047    -0.128  +0.000    -0.176  -0.000
   setup rec_ready, clk_rd           1.326   1.171  +0.156     1.326  -0.000     1.170  -0.001
   hold rec_ready, clk_rd           -0.285  -0.108  -0.177    -0.285  +0.000    -0.107  +0.001
   clk_core to reg_rdata[0], late    1.739   1.753  -0.014     1.739  +0.000     1.753  +0.000
   clk_core to reg_rdata[0], early   1.537   1.550  -0.013     1.537  -0.000     1.550  -0.000
   clk_core to reg_ack, late         1.825   1.839  -0.014     1.825  +0.000     1.839  +0.000
   clk_core to reg_ack, early        1.614   1.627  -0.013     1.614  +0.000     1.627  +0.000
   clk_smp to scan_out[4], late      1.197   1.240  -0.043     1.196  +0.000     1.241  +0.001
   clk_smp to scan_out[4], early     1.036   1.076  -0.040     1.037  -0.000     1.076  +0.000
   clk_rd to rec_data[0], late       1.007   1.205  -0.198     1.006  +0.001     1.208  +0.003
   clk_rd to rec_data[0], early      0.877   1.058  -0.181     0.877  -0.001     1.059  +0.001
   clk_rd to rec_valid, late         1.002   1.201  -0.198     1.002  +0.001     1.204  +0.003
   clk_rd to rec_valid, early        0.903   1.084  -0.180     0.904  -0.000     1.085  +0.002

As in r6, every difference over 50 ps is the input driver.
The functional constraints drive every input, the clock ports among them, from ``buf_4``, and the models are written without that driver, because the chip's own driver takes its place.
The largest falls again on the clk_rd arcs and is about twice r6's (-0.325 ns at ss).
In r12 the clock mux of clk_rd (``u_mux_rd``) sits about 720 um inside the east edge, against 430 um in r6, and the ss extraction gives the pin's net 121 fF.
The model gives that pin 124.5 fF (clk_smp 21.1 fF, clk_core 4.5 fF).
At ss the driver adds 0.41 ns at the pin, and its 0.54 ns slew makes the mux 0.23 ns slower (0.525 against 0.298 ns without the driver), as a report of the flat path to rec_data[0] in a session with the same inputs shows::

        Cap     Slew    Delay     Time   Description
      0.125    0.542    0.407    0.407 ^ clk_rd (in)
      0.008    0.095    0.525    0.932 ^ u_mux_rd.u_mux/X (sky130_fd_sc_hd__mux2_4)

With the same drivers on both sides the models stay within 10 ps of flat timing, so their pin capacitances and slew tables carry the effect to a top that times its own drivers.
Without drivers on either side, every arc agrees within 3 ps at all three corners.

Derates
-------

The models hold the block's 5% derates in their setup and hold arcs, but write the clock-to-output arcs without them.
Timed with neither derates nor drivers, the setup and hold arcs stand 0.15 to 0.27 ns (ss), 0.08 to 0.14 ns (tt) and 0.05 to 0.09 ns (ff) above flat timing, while every clock-to-output arc agrees within 3 ps.
These figures are about half of r6's, and the clock paths that the derates scale are shorter in r12 (clk_smp insertion 1.746 ns at ss against 4.572 ns).

::

   arc                             written underated    diff
   setup reg_addr[0], clk_core      -0.213    -0.453  +0.240
   hold reg_addr[0], clk_core        1.289     1.056  +0.233
   setup reg_wdata[0], clk_core      0.416     0.147  +0.270
   hold reg_wdata[0], clk_core       0.732     0.470  +0.262
   setup smp_ch0[0], clk_smp         1.572     1.384  +0.188
   hold smp_ch0[0], clk_smp         -0.569    -0.749  +0.179
   setup rec_ready, clk_rd           4.221     3.953  +0.268
   hold rec_ready, clk_rd           -1.036    -1.187  +0.151
   clk_core to reg_rdata[0], late    4.522     4.520  +0.002
   clk_core to reg_rdata[0], early   4.477     4.477  -0.000
   clk_core to reg_ack, late         4.804     4.801  +0.003
   clk_core to reg_ack, early        4.753     4.753  -0.000
   clk_smp to scan_out[4], late      3.209     3.206  +0.002
   clk_smp to scan_out[4], early     3.001     3.001  -0.000
   clk_rd to rec_data[0], late       2.799     2.799  +0.000
   clk_rd to rec_data[0], early      2.702     2.704  -0.002
   clk_rd to rec_valid, late         2.777     2.776  +0.000
   clk_rd to rec_valid, early        2.694     2.694  -0.000

The comparison above applies the functional derates to the model's cell, as a top applies ``set_timing_derate`` to every cell.
A top that leaves the block's cell out of its derates sees each clock-to-output arc 0.13 to 0.24 ns early on late paths, and as much late on early paths, at ss.

Not covered
-----------

- Signal integrity: coupling capacitance counts to ground on both sides, and no crosstalk delay is in the models or in the flat timing.
- SRAM timing: the SRAM has a typical view only, read at every corner with 10% derates on its own delays. No compared arc passes an SRAM. At ss every path from a compared input ends, and every path to a compared output starts, at a flop of u_regs, u_ingress, u_stream, u_rec_fifo, u_seq or u_smp_fifo, as a session on the flat netlist listed them. Every model arc whose path passes an SRAM is an estimate.
- Shift mode: the models are written from the functional constraints, with test_mode and scan_en held at 0, so scan shift across the boundary is not modelled.
- Path exceptions with ``-through`` or ``-to`` are left out of the models, as each writing session warns. In ``etr_func.sdc`` these are the synchronizer bounds and the FIFO entry bounds, all inside the block. No compared arc depends on them, and their effect on the models' minimum periods was not checked.
- Ports and operating points: nine of the 199 port bits were compared, at the input slews that the constraints give and a 10 fF output load. Other points of the model tables and the reset ports were not compared.
- Ideal clocks: each clock pin of a model carries clock tree path arcs (2.75 and 3.27 ns early and late for a rising clk_core at ss, at zero slew), which the timer takes out of the arcs when the clocks are ideal. A session with the ss model alone gave clk_core to reg_rdata[0] 1.248 ns with ideal clocks and 4.522 ns with propagated ones, 3.274 ns apart. The comparison times propagated clocks only.
