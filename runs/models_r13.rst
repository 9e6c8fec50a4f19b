r13: timing models against flat timing
======================================

The three timing models that ``make views`` wrote from the routed database of r13 were compared with flat timing of the same layout by ``make model-check THREADS=4`` (14 seconds).
The models are ``etr_ss_100C_1v60.lib``, ``etr_tt_025C_1v80.lib`` and ``etr_ff_n40C_1v95.lib``, each written in a session with its corner alone, on parasitics of that corner's rules and from the functional constraints without their input drivers.
Flat timing is the netlist ``etr.v`` with a SPEF of the same corner, the corner's cell Liberty, the SRAM's typical Liberty and ``constraints/etr_func.sdc``.

Inputs
------

The check read the views in the build folder of a checkout of commit ``e1a5d2c``, built from an empty folder with ``make views THREADS=4``.
That ``etr.def`` has the SHA-256 that the whole sign-off run of r13 read (``83af7bd7...``), and the build gave every committed hand-off view byte for byte.
Each SPEF was extracted from ``etr.def`` (``flow/write_spef.tcl``) with the kit's rules, maximum for ss, nominal for tt and minimum for ff.
Each extraction counted the same pieces of metal as the session that wrote that corner's model (1,011,831, 993,543 and 988,239).
The hand-off ``etr.spef`` counted 993,546 pieces, three more than the nominal extraction of the check.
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
     - +0.107
     - hold smp_ch0[0], clk_smp
     - +0.003
     - +0.004
   * - tt_025C_1v80
     - +0.055
     - hold smp_ch0[0], clk_smp
     - +0.001
     - +0.001
   * - ff_n40C_1v95
     - +0.035
     - hold smp_ch0[0], clk_smp
     - -0.001
     - +0.001

ss_100C_1v60, values in ns::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core      -0.471  -0.441  -0.029    -0.471  +0.000    -0.440  +0.001
   hold reg_addr[0], clk_core        1.308   1.271  +0.037     1.308  +0.000     1.270  -0.001
   setup reg_wdata[0], clk_core      0.059   0.065  -0.006     0.059  -0.000     0.065  +0.000
   hold reg_wdata[0], clk_core       0.947   0.940  +0.007     0.947  -0.000     0.940  -0.000
   setup smp_ch0[0], clk_smp         1.518   1.597  -0.079     1.518  +0.000     1.599  +0.001
   hold smp_ch0[0], clk_smp         -0.566  -0.672  +0.107    -0.566  +0.000    -0.674  -0.002
   setup rec_ready, clk_rd           3.226   3.257  -0.031     3.226  -0.000     3.258  +0.001
   hold rec_ready, clk_rd           -0.648  -0.668  +0.020    -0.648  -0.000    -0.669  -0.001
   clk_core to reg_rdata[0], late    4.933   4.975  -0.042     4.930  +0.003     4.979  +0.004
   clk_core to reg_rdata[0], early   4.314   4.355  -0.041     4.314  -0.000     4.355  +0.000
   clk_core to reg_ack, late         4.705   4.748  -0.043     4.703  +0.002     4.750  +0.003
   clk_core to reg_ack, early        4.185   4.228  -0.043     4.187  -0.002     4.226  -0.002
   clk_smp to scan_out[4], late      3.247   3.290  -0.043     3.245  +0.002     3.292  +0.003
   clk_smp to scan_out[4], early     2.880   2.921  -0.041     2.880  +0.000     2.921  +0.000
   clk_rd to rec_data[0], late       3.475   3.518  -0.043     3.475  +0.000     3.518  +0.001
   clk_rd to rec_data[0], early      3.098   3.140  -0.042     3.101  -0.003     3.138  -0.002
   clk_rd to rec_valid, late         2.788   2.831  -0.043     2.788  +0.000     2.831  +0.001
   clk_rd to rec_valid, early        2.437   2.476  -0.039     2.437  +0.000     2.476  +0.000

tt_025C_1v80::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core      -0.285  -0.266  -0.019    -0.285  -0.000    -0.266  +0.001
   hold reg_addr[0], clk_core        0.702   0.680  +0.022     0.702  +0.000     0.680  -0.001
   setup reg_wdata[0], clk_core     -0.111  -0.107  -0.004    -0.111  -0.000    -0.107  +0.000
   hold reg_wdata[0], clk_core       0.553   0.550  +0.003     0.553  -0.000     0.550  -0.000
   setup smp_ch0[0], clk_smp         0.630   0.672  -0.042     0.630  +0.000     0.673  +0.001
   hold smp_ch0[0], clk_smp         -0.209  -0.265  +0.055    -0.209  +0.000    -0.265  -0.001
   setup rec_ready, clk_rd           1.674   1.691  -0.018     1.674  +0.000     1.692  +0.000
   hold rec_ready, clk_rd           -0.327  -0.339  +0.012    -0.327  -0.000    -0.340  -0.000
   clk_core to reg_rdata[0], late    2.656   2.678  -0.022     2.655  +0.001     2.680  +0.001
   clk_core to reg_rdata[0], early   2.345   2.366  -0.021     2.345  -0.000     2.366  -0.000
   clk_core to reg_ack, late         2.537   2.560  -0.023     2.537  +0.001     2.561  +0.001
   clk_core to reg_ack, early        2.284   2.306  -0.022     2.285  -0.001     2.305  -0.001
   clk_smp to scan_out[4], late      1.740   1.763  -0.023     1.740  +0.000     1.764  +0.001
   clk_smp to scan_out[4], early     1.549   1.570  -0.021     1.549  -0.000     1.570  +0.000
   clk_rd to rec_data[0], late       1.832   1.854  -0.022     1.832  -0.000     1.854  +0.000
   clk_rd to rec_data[0], early      1.653   1.674  -0.021     1.654  -0.001     1.673  -0.001
   clk_rd to rec_valid, late         1.484   1.506  -0.022     1.484  -0.000     1.506  +0.000
   clk_rd to rec_valid, early        1.293   1.313  -0.020     1.293  -0.000     1.313  -0.000

ff_n40C_1v95::

   arc                               model    flat    diff no_driver    diff    driven    diff
   setup reg_addr[0], clk_core      -0.242  -0.228  -0.015    -0.242  -0.000    -0.227  +0.000
   hold reg_addr[0], clk_core        0.495   0.479  +0.016     0.495  +0.000     0.479  -0.000
   setup reg_wdata[0], clk_core     -0.122  -0.118  -0.004    -0.122  -0.000    -0.118  +0.000
   hold reg_wdata[0], clk_core       0.382   0.380  +0.002     0.382  +0.000     0.380  -0.000
   setup smp_ch0[0], clk_smp         0.357   0.387  -0.030     0.357  -0.000     0.387  +0.001
   hold smp_ch0[0], clk_smp         -0.117  -0.152  +0.035    -0.117  -0.000    -0.152  -0.000
   setup rec_ready, clk_rd           1.021   1.034  -0.013     1.021  -0.000     1.034  +0.000
   hold rec_ready, clk_rd           -0.194  -0.203  +0.009    -0.194  -0.000    -0.203  -0.000
   clk_core to reg_rdata[0], late    1.774   1.788  -0.014     1.774  +0.000     1.788  +0.000
   clk_core to reg_rdata[0], early   1.567   1.580  -0.013     1.568  -0.000     1.580  -0.000
   clk_core to reg_ack, late         1.702   1.715  -0.013     1.701  +0.001     1.716  +0.001
   clk_core to reg_ack, early        1.533   1.546  -0.014     1.533  -0.001     1.545  -0.001
   clk_smp to scan_out[4], late      1.164   1.178  -0.014     1.164  +0.000     1.178  +0.000
   clk_smp to scan_out[4], early     1.040   1.053  -0.013     1.040  -0.000     1.053  +0.000
   clk_rd to rec_data[0], late       1.206   1.219  -0.014     1.206  -0.000     1.219  +0.000
   clk_rd to rec_data[0], early      1.084   1.097  -0.013     1.085  -0.001     1.096  -0.001
   clk_rd to rec_valid, late         0.990   1.004  -0.014     0.990  -0.000     1.004  +0.000
   clk_rd to rec_valid, early        0.861   0.873  -0.012     0.861  -0.000     0.873  +0.000

As in r6 and r12, every difference over 50 ps is the input driver.
The functional constraints drive every input from ``buf_4``, and the models are written without that driver, because the chip's own driver takes its place.
Without drivers on either side, every arc agrees within 3 ps at all three corners, and with the same drivers on both sides within 4 ps.

The largest difference fell from 0.635 ns in r12 to 0.107 ns, because the pins that the driver sees are lighter.
In r12 the clk_rd arcs differed by 0.635 ns at ss, because the clk_rd pin presented 124.5 fF through a ``buf_4``.
In r13 the clk_rd mux stands beside its pin (run record "r13: clock balance on the routed layout, clock pin loads and the wide rule", Clock pins), and those arcs differ by 0.039 to 0.043 ns.
The input pins of the compared arcs are lighter in r13 as well, as the ss models give them:

.. list-table::
   :header-rows: 1

   * - pin
     - r12 (fF)
     - r13 (fF)
   * - clk_core
     - 4.5
     - 4.6
   * - clk_smp
     - 21.1
     - 4.6
   * - clk_rd
     - 124.5
     - 4.3
   * - reg_addr[0]
     - 52.0
     - 13.0
   * - reg_wdata[0]
     - 59.3
     - 6.3
   * - smp_ch0[0]
     - 58.9
     - 26.4
   * - rec_ready
     - 10.4
     - 11.7

The register port arcs moved most with these loads (setup reg_addr[0] -0.144 to -0.029 ns, hold reg_wdata[0] +0.236 to +0.007 ns at ss).
smp_ch0[0] keeps the heaviest of the compared data pins, and its hold arc now carries the largest difference at each corner.
Why the data pins of r13 present less capacitance than those of r12 was not traced.

Derates
-------

The models hold the block's 5% derates in their setup and hold arcs, but write the clock-to-output arcs without them.
Timed with neither derates nor drivers, the setup and hold arcs stand 0.15 to 0.25 ns (ss), 0.08 to 0.13 ns (tt) and 0.06 to 0.09 ns (ff) above flat timing, while every clock-to-output arc agrees within 3 ps.
These are close to r12's figures (0.15 to 0.27, 0.08 to 0.14 and 0.05 to 0.09 ns).

::

   arc                             written underated    diff
   setup reg_addr[0], clk_core      -0.471    -0.696  +0.225
   hold reg_addr[0], clk_core        1.308     1.079  +0.229
   setup reg_wdata[0], clk_core      0.059    -0.191  +0.250
   hold reg_wdata[0], clk_core       0.947     0.701  +0.247
   setup smp_ch0[0], clk_smp         1.518     1.337  +0.181
   hold smp_ch0[0], clk_smp         -0.566    -0.740  +0.174
   setup rec_ready, clk_rd           3.226     2.987  +0.239
   hold rec_ready, clk_rd           -0.648    -0.800  +0.152
   clk_core to reg_rdata[0], late    4.699     4.695  +0.003
   clk_core to reg_rdata[0], early   4.541     4.541  -0.000
   clk_core to reg_ack, late         4.481     4.479  +0.002
   clk_core to reg_ack, early        4.405     4.407  -0.002
   clk_smp to scan_out[4], late      3.092     3.090  +0.002
   clk_smp to scan_out[4], early     3.031     3.031  +0.000
   clk_rd to rec_data[0], late       3.309     3.309  +0.000
   clk_rd to rec_data[0], early      3.261     3.264  -0.003
   clk_rd to rec_valid, late         2.655     2.655  +0.000
   clk_rd to rec_valid, early        2.565     2.565  +0.000

The comparison above applies the functional derates to the model's cell, as a top applies ``set_timing_derate`` to every cell.
A top that leaves the block's cell out of its derates sees each clock-to-output arc 0.13 to 0.23 ns early on late paths, and as much late on early paths, at ss (the model column of the first table against the written column above).

Not covered
-----------

- Signal integrity: coupling capacitance counts to ground on both sides, and no crosstalk delay is in the models or in the flat timing.
- SRAM timing: the SRAM has a typical view only, read at every corner with 10% derates on its own delays. In r12 no compared arc passed an SRAM, as a session on the flat netlist listed the start and end flops of every compared path. That listing was not repeated on r13. Every model arc whose path passes an SRAM is an estimate.
- Shift mode: the models are written from the functional constraints, with test_mode and scan_en held at 0, so scan shift across the boundary is not modelled.
- Path exceptions with ``-through`` or ``-to`` are left out of the models, as each writing session warns. In ``etr_func.sdc`` these are the synchronizer bounds and the FIFO entry bounds, all inside the block. Their effect on the models' minimum periods was not checked.
- Ports and operating points: nine of the 199 port bits were compared, at the input slews that the constraints give and a 10 fF output load. Other points of the model tables and the reset ports were not compared.
- Ideal clocks: each clock pin of a model carries clock tree path arcs (2.82 and 3.24 ns early and late for a rising clk_core at ss, at zero slew), which the timer takes out of the arcs when the clocks are ideal. The comparison times propagated clocks only, and the session with ideal clocks that r12 ran was not repeated.
