r6: timing models against flat timing
=====================================

The three timing models that ``make views`` wrote from the routed database of r6 were compared with flat timing of the same layout, once, by ``make model-check MODEL_VIEWS=<copy of r6's views> THREADS=4`` (half a minute).
The models are ``etr_ss_100C_1v60.lib``, ``etr_tt_025C_1v80.lib`` and ``etr_ff_n40C_1v95.lib``, each written in a session with its corner alone, on parasitics of that corner's rules and from the functional constraints without their input drivers.
Flat timing is the netlist ``etr.v`` with a SPEF of the same corner, the corner's cell Liberty, the SRAM's typical Liberty and ``constraints/etr_func.sdc``.

Inputs
------

r6's ``etr.def``, ``etr.v``, ``etr.spef`` and models were copied from the build folder before it was rebuilt, and its database was then no longer r6's, so every SPEF was extracted from the copied ``etr.def`` (``flow/write_spef.tcl``).
The hand-off holds a SPEF of the nominal rules only.
The comparison extracts one per corner with the kit's rules: maximum for ss, nominal for tt and minimum for ff.
Extracted from the DEF with the nominal rules, r6 gave the hand-off ``etr.spef`` to rounding in the capacitance and within 0.1% in the resistance of each of its 35,459 nets.
Each corner's extraction counted the same pieces of metal as the session that wrote that corner's model (987,207, 965,710 and 960,444), and ``etr.v`` equals the netlist written from the DEF apart from the order of its wire declarations.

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
     - -0.325
     - clk_rd to rec_data[0], late
     - +0.005
     - +0.012
   * - tt_025C_1v80
     - -0.171
     - clk_rd to rec_data[0], late
     - +0.003
     - +0.007
   * - ff_n40C_1v95
     - -0.110
     - clk_rd to rec_data[0], late
     - -0.001
     - +0.005

ss_100C_1v60, values in ns::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core      -1.382  -1.230  -0.152    -1.382  -0.000    -1.221  +0.009
   hold reg_addr[0], clk_core        2.442   2.221  +0.221     2.442  +0.000     2.215  -0.006
   setup reg_wdata[0], clk_core     -1.399  -1.245  -0.154    -1.399  +0.000    -1.237  +0.008
   hold reg_wdata[0], clk_core       2.477   2.253  +0.224     2.477  +0.000     2.248  -0.006
   setup smp_ch0[0], clk_smp         2.762   2.830  -0.068     2.762  +0.000     2.842  +0.012
   hold smp_ch0[0], clk_smp         -0.890  -1.009  +0.119    -0.890  +0.000    -1.017  -0.009
   setup rec_ready, clk_rd           2.487   2.232  +0.255     2.487  +0.000     2.229  -0.003
   hold rec_ready, clk_rd            1.668   1.958  -0.290     1.668  +0.000     1.961  +0.003
   clk_core to reg_rdata[0], late    6.414   6.465  -0.050     6.412  +0.002     6.467  +0.002
   clk_core to reg_rdata[0], early   5.769   5.817  -0.048     5.769  -0.000     5.816  -0.000
   clk_core to reg_ack, late         6.414   6.464  -0.050     6.411  +0.002     6.466  +0.002
   clk_core to reg_ack, early        5.702   5.752  -0.051     5.705  -0.003     5.749  -0.003
   clk_smp to scan_out[4], late      6.183   6.295  -0.112     6.179  +0.004     6.299  +0.004
   clk_smp to scan_out[4], early     5.394   5.504  -0.110     5.399  -0.005     5.499  -0.005
   clk_rd to rec_data[0], late       6.507   6.832  -0.325     6.503  +0.004     6.838  +0.006
   clk_rd to rec_data[0], early      5.608   5.907  -0.300     5.610  -0.003     5.906  -0.001
   clk_rd to rec_valid, late         6.409   6.732  -0.323     6.404  +0.005     6.739  +0.007
   clk_rd to rec_valid, early        5.595   5.895  -0.299     5.597  -0.002     5.894  -0.001

tt_025C_1v80::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core      -0.841  -0.759  -0.082    -0.841  +0.000    -0.754  +0.005
   hold reg_addr[0], clk_core        1.334   1.235  +0.099     1.334  -0.000     1.230  -0.005
   setup reg_wdata[0], clk_core     -0.850  -0.767  -0.083    -0.850  -0.000    -0.762  +0.005
   hold reg_wdata[0], clk_core       1.352   1.251  +0.101     1.352  +0.000     1.247  -0.004
   setup smp_ch0[0], clk_smp         1.032   1.069  -0.037     1.032  -0.000     1.076  +0.007
   hold smp_ch0[0], clk_smp         -0.259  -0.321  +0.062    -0.259  -0.000    -0.325  -0.005
   setup rec_ready, clk_rd           1.142   1.009  +0.133     1.142  -0.000     1.007  -0.001
   hold rec_ready, clk_rd            1.045   1.198  -0.153     1.045  -0.000     1.200  +0.002
   clk_core to reg_rdata[0], late    3.479   3.504  -0.025     3.477  +0.002     3.506  +0.002
   clk_core to reg_rdata[0], early   3.114   3.139  -0.025     3.115  -0.000     3.139  -0.000
   clk_core to reg_ack, late         3.464   3.487  -0.024     3.460  +0.003     3.490  +0.003
   clk_core to reg_ack, early        3.086   3.112  -0.026     3.088  -0.001     3.111  -0.001
   clk_smp to scan_out[4], late      3.353   3.410  -0.057     3.351  +0.003     3.412  +0.002
   clk_smp to scan_out[4], early     2.940   2.996  -0.057     2.943  -0.003     2.993  -0.003
   clk_rd to rec_data[0], late       3.501   3.672  -0.171     3.498  +0.003     3.675  +0.003
   clk_rd to rec_data[0], early      3.011   3.170  -0.159     3.013  -0.002     3.168  -0.002
   clk_rd to rec_valid, late         3.479   3.650  -0.171     3.476  +0.003     3.653  +0.003
   clk_rd to rec_valid, early        3.015   3.174  -0.159     3.017  -0.001     3.173  -0.001

ff_n40C_1v95::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core      -0.599  -0.545  -0.054    -0.599  +0.000    -0.541  +0.004
   hold reg_addr[0], clk_core        0.883   0.837  +0.046     0.883  -0.000     0.834  -0.003
   setup reg_wdata[0], clk_core     -0.605  -0.551  -0.055    -0.605  +0.000    -0.547  +0.003
   hold reg_wdata[0], clk_core       0.895   0.849  +0.046     0.895  -0.000     0.846  -0.003
   setup smp_ch0[0], clk_smp         0.608   0.634  -0.026     0.608  +0.000     0.640  +0.005
   hold smp_ch0[0], clk_smp         -0.201  -0.230  +0.029    -0.201  -0.000    -0.234  -0.005
   setup rec_ready, clk_rd           0.628   0.544  +0.084     0.628  -0.000     0.543  -0.001
   hold rec_ready, clk_rd            0.748   0.844  -0.096     0.748  -0.000     0.845  +0.001
   clk_core to reg_rdata[0], late    2.328   2.345  -0.017     2.328  -0.000     2.345  +0.000
   clk_core to reg_rdata[0], early   2.079   2.094  -0.016     2.079  -0.000     2.094  -0.000
   clk_core to reg_ack, late         2.301   2.316  -0.016     2.299  +0.001     2.318  +0.002
   clk_core to reg_ack, early        2.058   2.074  -0.016     2.058  -0.001     2.073  -0.001
   clk_smp to scan_out[4], late      2.236   2.273  -0.036     2.236  +0.000     2.273  +0.001
   clk_smp to scan_out[4], early     1.974   2.009  -0.035     1.976  -0.001     2.008  -0.001
   clk_rd to rec_data[0], late       2.307   2.417  -0.110     2.307  +0.000     2.418  +0.001
   clk_rd to rec_data[0], early      2.006   2.107  -0.101     2.008  -0.001     2.107  -0.001
   clk_rd to rec_valid, late         2.310   2.420  -0.110     2.310  +0.000     2.422  +0.001
   clk_rd to rec_valid, early        2.017   2.117  -0.101     2.018  -0.001     2.117  -0.000

Every difference over 50 ps is the input driver.
The functional constraints drive every input, the clock ports among them, from ``buf_4``, and the models are written without that driver, because the chip's own driver takes its place.
The largest falls on the clk_rd arcs, because the clock mux of clk_rd (``u_mux_rd``) sits 430 um inside the east edge, and the pin's net holds 58 fF of wire.
The model gives that pin 60.6 fF (clk_smp 17.5 fF, clk_core 5.7 fF).
At ss the driver adds 0.21 ns at the pin, and its 0.27 ns slew makes the mux 0.12 ns slower (0.41 against 0.29 ns without the driver), as a report of the flat path to rec_data[0] in a session with the same inputs shows::

        Cap     Slew    Delay     Time   Description
      0.061    0.274    0.210    0.210 ^ clk_rd (in)
      0.010    0.097    0.410    0.620 ^ u_mux_rd.u_mux/X (sky130_fd_sc_hd__mux2_4)

With the same drivers on both sides the models stay within 12 ps of flat timing, so their pin capacitances and slew tables carry the effect to a top that times its own drivers.
Without drivers on either side, every arc agrees within 5 ps at all three corners.

Derates
-------

The models hold the block's 5% derates in their setup and hold arcs, but write the clock-to-output arcs without them.
Timed with neither derates nor drivers, the setup and hold arcs stand 0.32 to 0.50 ns (ss), 0.17 to 0.26 ns (tt) and 0.11 to 0.17 ns (ff) above flat timing, while every clock-to-output arc agrees within 5 ps:

::

   arc                             written underated    diff
   setup reg_addr[0], clk_core      -1.382    -1.704  +0.323
   hold reg_addr[0], clk_core        2.442     2.117  +0.325
   setup reg_wdata[0], clk_core     -1.399    -1.720  +0.321
   hold reg_wdata[0], clk_core       2.477     2.155  +0.323
   setup smp_ch0[0], clk_smp         2.762     2.265  +0.497
   hold smp_ch0[0], clk_smp         -0.890    -1.365  +0.475
   setup rec_ready, clk_rd           2.487     2.023  +0.464
   hold rec_ready, clk_rd            1.668     1.350  +0.317
   clk_core to reg_rdata[0], late    6.109     6.107  +0.002
   clk_core to reg_rdata[0], early   6.073     6.073  -0.000
   clk_core to reg_ack, late         6.108     6.106  +0.002
   clk_core to reg_ack, early        6.002     6.005  -0.003
   clk_smp to scan_out[4], late      5.889     5.885  +0.004
   clk_smp to scan_out[4], early     5.678     5.683  -0.005
   clk_rd to rec_data[0], late       6.197     6.194  +0.004
   clk_rd to rec_data[0], early      5.903     5.906  -0.003
   clk_rd to rec_valid, late         6.104     6.099  +0.005
   clk_rd to rec_valid, early        5.890     5.892  -0.002

The comparison above applies the functional derates to the model's cell, as a top applies ``set_timing_derate`` to every cell.
A top that leaves the block's cell out of its derates sees each clock-to-output arc about 0.3 ns early on late paths and 0.3 ns late on early paths at ss.

Not covered
-----------

- Signal integrity: coupling capacitance counts to ground on both sides, and no crosstalk delay is in the models or in the flat timing.
- SRAM timing: the SRAM has a typical view only, read at every corner with 10% derates on its own delays. No compared arc passes an SRAM (each starts or ends at a flop of u_regs, u_ingress, u_stream, u_seq or u_smp_fifo), but every model arc whose path does is an estimate.
- Shift mode: the models are written from the functional constraints, with test_mode and scan_en held at 0, so scan shift across the boundary is not modelled.
- Path exceptions with ``-through`` or ``-to`` are left out of the models, as the writing session warns. In ``etr_func.sdc`` these are the synchronizer bounds and the FIFO entry bounds, all inside the block. No compared arc depends on them, and their effect on the models' minimum periods was not checked.
- Ports and operating points: nine of the 199 port bits were compared, at the input slews that the constraints give and a 10 fF output load. Other points of the model tables and the reset ports were not compared.
- Ideal clocks: each clock pin of a model carries clock tree path arcs (4.17 and 4.56 ns early and late for a rising clk_core at ss, at zero slew), which the timer takes out of the arcs when the clocks are ideal, as a session with the ss model showed. The comparison times propagated clocks only.
