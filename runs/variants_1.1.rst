Release 1.1: the base and compact outlines compared
===================================================

Both columns are the figures of the whole sign-off run with ``--record`` of each variant in release 1.1 (``release_1.1.rst``), of the layout that the files of the release commit build: r15 for the base outline, which release 1.1 rebuilds with an identical DEF, and c28 for the compact one (``c21_compact.rst``).
Overflow is the global router's count of tracks over the adjusted capacity, read from each layout's global-route log; insertion and skew are the clock report's at ss.

.. list-table::
   :header-rows: 1

   * - figure
     - base (r15)
     - compact (c28)
     - compact against base
   * - die area (um2)
     - 5,986,820 (2,677.66 by 2,235.84 um)
     - 4,488,048 (2,320.70 by 1,933.92 um)
     - -25.0%
   * - core area (um2)
     - 5,883,740
     - 4,398,848
     - -25.2%
   * - utilization of the core by cells, taps and macros, routed
     - 48.1%
     - 63.5%
     - +15.4 points
   * - cells as placed, cell area (um2)
     - 45,678, 499,140
     - 44,622, 484,476
     - -2.3%, -2.9%
   * - wire length (um)
     - 2,436,000
     - 2,748,000
     - +12.8%
   * - global-route overflow (tracks; edges short of tracks)
     - 3,267; 0
     - 2,267; 226
     - on adjustments of 0.45, 0.35, 0.1, 0.1 (base) and 0.1 on every layer (compact), so not alike
   * - power of the workload run (mW)
     - 118.4
     - 121.2
     - +2.4%
   * - worst setup slack, both modes at ss (ns)
     - +1.318
     - +1.149
     - -0.169
   * - worst hold slack, both modes at ss, tt and ff (ns)
     - +0.119
     - +0.096
     - -0.023
   * - clk_core insertion at ss (ns)
     - 3.455
     - 3.505
     - +0.050
   * - clk_core skew at ss (ns)
     - 0.435
     - 0.493
     - +0.058
   * - clk_smp, clk_rd insertion at ss (ns)
     - 1.673, 1.333
     - 1.657, 1.127
     - -0.016, -0.206
   * - static IR drop, worst rail
     - 0.37% (6.6 mV)
     - 0.28% (5.1 mV)
     - the compact straps are shorter
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN: one clock pin at 0.503 ns against the 0.5 ns slew limit
     -

The compact outline holds the same cells in a quarter less area at 63.5% utilization, with 13% more wire, since its channels between and beside the SRAM rows are narrower.
Its east read channels carry more than they can hold on met1 and met3, which the base outline's do not, and its clock reaches FRONT's flops in the east band over branches of up to 2.1 mm, which set both its insertion and the one slew miss.
