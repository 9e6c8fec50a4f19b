First synthesis and placement: lag count
========================================

The plan's cell estimates added up to about 30,000 as placed even at 24 lags, short of the planned 35,000.
The correlator was therefore synthesized at 8, 16 and 24 lags, with one bank, before the lag count was chosen.
Synthesis ran at ss_100C_1v60 with registers kept and the regional clock gates instantiated (``make synth``), from the RTL of commit ``0b70805`` (16 lags) and ``69c7d62`` (24 lags).

.. list-table::
   :header-rows: 1

   * - LAGS
     - corr cells
     - whole block, cells with the 8 SRAMs
     - skew search windows a pair
   * - 8
     - 7,425
     - 19,833
     - 7
   * - 16
     - 10,829
     - 23,943
     - 4
   * - 24
     - 14,427
     - 27,585
     - 3

One bank is 566 cells besides its SRAM.
Each lag adds about 440 cells (multiplier, product register, accumulator and one node of the peak search), on a fixed part of about 3,900 cells that is mostly the 1,040 delay-line flops.

Only 24 lags comes near the planned size, so the lag count was set to 24, the top of its accepted range.
Global placement of that netlist (``make place``, eight threads, commit ``69c7d62``) gives 31,631 standard cells besides the 45,887 taps, with port and timing-driven buffers added.
Clock tree, hold and repair buffers will add to that, but the count is expected to stay below 35,000.
As the plan provides, no logic is added to reach the planned size, and the figure as placed will be recorded against it.

Placement at 24 lags
--------------------

The outline was sized from the 16-lag synthesis (``flow/README.rst``), and the floorplan reads 44.0% utilization at 24 lags against 45%.
After global placement at the slow corner with ideal clocks, the worst clk_core path misses by 0.34 ns, within the 0.67 ns (5% of the period) allowed at this stage.

.. code-block:: text

   setup clk_core wns  -0.341 ns  tns    -2.570 ns
   setup clk_smp  wns   0.000 ns  tns     0.000 ns
   setup clk_rd   wns   0.000 ns  tns     0.000 ns
   placement check: pass

The layout picture ``runs/etr_layout.png`` shows this placement (``scripts/layout_picture.tcl``), with wires hidden.
The correlator and front fill the west band, each bank's pipeline sits in the channel beside its SRAM row, and the readout sits at the east end of the lower channel.

Not checked at this stage: clock tree, hold, routing and parasitics.
