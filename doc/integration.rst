Integration notes
=================

Lympstone-ETR is delivered to the chip as one hard block, ``etr``, on sky130hd.
It contains the eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, the power grid up to met5 and the clock trees, and it is placed as one macro in the chip floorplan.
The sample port on the west edge faces the sampler front end, the record stream on the east edge faces the host bridge, and the register port and status outputs leave on the north edge at its west end.
clk_core comes from the chip PLL and enters at the south-west corner, and the test controls and the scan chain ends sit on the south edge.

Each figure below names the run that made it.
Today that is run r6, the recorded whole sign-off run of the routed layout (run record "r6: recorded sign-off"), and each figure is to be replaced from the release run.
The block is not signed off, as the last section explains.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - outline
     - 2,677.66 by 2,235.84 um (5.987 mm2)
     - r6 abstract
   * - core
     - 2,657.42 by 2,214.08 um, 10.12 um inside the west and east edges and 10.88 um inside the south and north edges
     - r6
   * - cells as placed
     - 34,178, with 404,063 um2 of standard-cell area
     - r6
   * - utilization of the core by cells, taps and macros
     - 46.5% routed
     - r6

Pins
----

Signal pins lie on all four edges, on met3 on the west and east edges and on met2 on the north and south edges.
Each pin was placed at a planned position and moved to the nearest routing track, so neighbouring pins of a bus are not exactly evenly spaced.
Positions are measured from the south-west corner of the outline.
The tables are generated from the abstract and the routed DEF by ``make integration-tables RUN=r6``, which runs ``scripts/integration_tables.py``.

.. include:: integration_pins.rst.inc

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - source
     - pin
   * - clk_core
     - 13.333
     - chip PLL
     - south edge, at the south-west corner
   * - clk_smp
     - 14.285
     - forwarded by the sampler front end with the samples
     - west edge, in the middle of the sample bus
   * - clk_rd
     - 20.0
     - host bridge
     - east edge, in the middle of the record bus
   * - scan_clk
     - 40.0
     - test controller, scan shift only
     - south edge

The three functional clocks are asynchronous to each other, and the block crosses between them in its FIFOs and synchronizers.
Each clock passes a clock mux next to its pin, which selects scan_clk while test_mode is high, and then the tree of its domain.
The chip's tree sees each clock pin as one sink.

Insertion delay
~~~~~~~~~~~~~~~

The figures below are from the clock report (``make clock-report``) on the routed layout of r6 at ss_100C_1v60, with 5% derates and parasitics extracted with the kit's maximum RC rules.
They are late arrivals of the rising edge at the flop and SRAM clock pins, counted from the block's clock pin.
The earliest arrival is the insertion delay less the skew.
The clock report runs at ss only, so no tt or ff figure exists yet.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion, ss (ns)
     - earliest, ss (ns)
     - skew, ss (ns)
     - tt
     - ff
   * - clk_core
     - 5,959
     - 4.840
     - 4.433
     - 0.407
     - not yet measured
     - not yet measured
   * - clk_smp
     - 619
     - 4.572
     - 4.485
     - 0.087
     - not yet measured
     - not yet measured
   * - clk_rd
     - 63
     - 4.485
     - 4.464
     - 0.021
     - not yet measured
     - not yet measured

clk_core misses its insertion limit of 3.6 ns (Clock distribution, Insertion delay), so these figures will change with the release run.
scan_clk reaches each flop through the tree of the flop's functional clock, and the clock report gives no figure for it.

Port budgets count from the mean clock arrival at the block's port registers, so the chip register at the other end of a port path is taken to be clocked at that mean.
For the budgets to hold as they stand, the chip's tree must deliver clk_core and clk_rd to the block's pins earlier than to the chip registers on those interfaces, by the block's mean arrival at its port registers.
On top of the skew of its tree, the chip must allow for the spread of the block's port registers around that mean.
The sample port is timed from the clk_smp pin itself, so the front end needs no such offset.

Sign-off's clock check reports the mean arrival at the port registers of each clock at all three corners.
They come from the sign-off timing of r6 and differ from the clock report's late arrivals, so the two sets should not be mixed.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - ss: mean, largest deviation (ns)
     - tt: mean, largest deviation (ns)
     - ff: mean, largest deviation (ns)
   * - clk_core
     - 80
     - 4.324, 0.059
     - 2.381, 0.048
     - 1.597, 0.042
   * - clk_smp
     - 66
     - 4.300, 0.042
     - 2.388, 0.021
     - 1.620, 0.015
   * - clk_rd
     - 42
     - 4.258, 0.007
     - 2.361, 0.007
     - 1.597, 0.008
   * - scan_clk, shift mode
     - 188
     - 6.341, 0.531
     - 3.502, 0.272
     - 2.343, 0.178

The timing models of the hand-off carry each functional clock's insertion as minimum and maximum clock tree paths, so a chip timer that reads them sees the block's clock delay at each corner.

Port budgets
------------

The block was closed against the budgets below, as input and output delays outside the block.
Register and stream ports count from the mean clock arrival at the port registers, and the sample port from the clk_smp pin.
The budgets assume that each input is driven by ``sky130_fd_sc_hd__buf_4`` at the pin and that each output drives 10 fF.
The maximum transition inside the block is 1.5 ns.
A chip that drives a pin more weakly, or loads it more heavily, must time that pin with the actual driver and load, which the timing models allow because they were written without input drivers.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock, reference
     - input min / max (ns)
     - output min / max (ns)
   * - smp_*
     - func
     - clk_smp, at the pin
     - 1.0 / 6.0
     -
   * - reg_req, reg_we, reg_addr, reg_wdata
     - func
     - clk_core, mean at the port registers
     - 0.0 / 5.3
     -
   * - reg_ack, reg_rdata, sts_*
     - func
     - clk_core, mean at the port registers
     -
     - 0.0 / 6.0
   * - rec_ready
     - func
     - clk_rd, mean at the port registers
     - 0.0 / 8.0
     -
   * - rec_valid, rec_data, rec_last
     - func
     - clk_rd, mean at the port registers
     -
     - 0.0 / 9.0
   * - scan_in and scan_out 0 to 3
     - func
     - clk_core, mean at the port registers
     - 0.0 / 5.0
     - 0.0 / 5.0
   * - scan_in and scan_out 4
     - func
     - clk_smp, mean at the port registers
     - 0.0 / 5.0
     - 0.0 / 5.0
   * - scan_in and scan_out 5
     - func
     - clk_rd, mean at the port registers
     - 0.0 / 5.0
     - 0.0 / 5.0
   * - scan_in, scan_out and the functional ports
     - shift
     - scan_clk, mean at the port registers
     - 0.0 / 10.0
     - 0.0 / 10.0

The reset pins are asynchronous and have no port budget.
The path from each pin is bounded to 10 ns into its reset synchronizer in the functional mode, and to 20 ns into each flop in shift mode.
test_mode and scan_en are held constant in each mode, so neither has a budget, and the change of scan_en between shift and capture is not timed.

Resets
------

Each domain has its own active-low reset pin.
A reset is asserted asynchronously and released through a two-stage synchronizer of the domain's clock, so the chip needs no reset synchronizer for the block.
The minimum lengths below count cycles of the domain's clock, which must be running while the pin is low.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - minimum low time
   * - rst_core_n
     - clk_core
     - 4 cycles, 53.3 ns
   * - rst_smp_n
     - clk_smp
     - 4 cycles, 57.1 ns
   * - rst_rd_n
     - clk_rd
     - 4 cycles, 80 ns

The resets may come in any order and may overlap in any way.
A reset of either side of a FIFO stops both sides, and the FIFO exchange that follows assumes that both clocks keep running, so the chip must keep all three functional clocks running through each reset and until the exchange ends.
Both FIFOs run again within 16 cycles of the slower of their two clocks after the last reset pin is released.
A register request held across the end of rst_core_n is acknowledged within 6 clk_core cycles of the release, and rec_valid stays low while clk_rd is in reset and until the record FIFO's exchange has finished.
The SRAMs are not cleared by any reset, and COMMAND.CLEAR clears them in 512 clk_core cycles.
What each reset does alone is given in the specification (Lympstone-ETR specification, Resets).

While test_mode is high the synchronized resets follow the pins directly.

Test mode and scan
------------------

Every flop is a scan flop, and six chains are stitched by location after placement.
No chain crosses a clock domain, so no chain needs a lockup latch, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - test_mode
     - When high, the clock muxes select scan_clk and the reset pins reach the flops without synchronization.
   * - scan_en
     - When high, each scan flop takes its scan input and the regional clock gates are held open.
   * - scan_clk
     - Clocks each flop through the tree of its functional clock, at up to 25 MHz.

The chains below are counted from the routed DEF of r6.

.. include:: integration_chains.rst.inc

The chains are used in this order:

#. Raise test_mode and keep it static for the whole test. Hold rst_core_n, rst_smp_n and rst_rd_n high, because in test mode they clear the flops directly. The shift simulation also held the functional clocks at 0.
#. Raise scan_en.
#. Shift all six chains together on scan_clk. A load takes as many cycles as the longest chain has flops (1,486 in r6), and the shorter chains are padded at their scan_in end.
#. Lower scan_en for each capture cycle, then raise it to unload the chains while the next pattern is loaded.

Capture cycles across the FIFOs and synchronizers are not timed in shift mode, so test patterns must treat the capture registers of the FIFOs and synchronizers as unknown.
In the functional mode test_mode and scan_en must be held low.

Supplies and power grid
-----------------------

The block has one power domain, with VPWR and VGND.
The SRAMs' vccd1 and vssd1 are joined to them inside the block.
The block was timed with VPWR at 1.60 V (ss), 1.80 V (tt) and 1.95 V (ff).

The grid has met1 rails along the rows, met4 straps at a pitch of 27.14 um and met5 straps at a pitch of 27.2 um.
The block's supply pins are its met5 straps, which run the width of the core.

.. include:: integration_supplies.rst.inc

The chip grid must meet every strap at both ends, at the west and at the east edge of the core.
The IR analysis fed each strap at two points, 0.5 um inside each end, with ideal supplies there.
The straps stop at the core boundary, 10.12 um inside the west and east edges of the outline, and the abstract's met5 obstruction covers the whole outline, margin included.
No chip-level connection to the straps has been tried.

IR drop and power
~~~~~~~~~~~~~~~~~

The static IR analysis of r6 drew the power of the workload run from the 162 feed points of each net.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - drop, % of 1.8 V
     - place
   * - VPWR
     - 5.47 mV
     - 0.30%
     - SRAM of ``u_bank4``, at 1011.77, 820.93 um
   * - VGND
     - 5.51 mV
     - 0.31%
     - SRAM of ``u_bank4``, at 1011.77, 820.93 um

The specification's limit of 3% per rail covers the whole path from the chip's supply to a cell, because the drops of the chip and of the block add.
The block takes at most 0.31 points of it on either rail in r6, which leaves at most 2.69% (48.4 mV at 1.8 V) for the chip grid, the package and the chip's supply up to the ends of the straps.

The power of the block over 151.3 us of the bench run ``workload`` (2,048 sample sets back to back with tracking on, and a full readout) is 112.7 mW at tt_025C_1v80 in r6.

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
   * - SRAMs
     - 72.7
   * - clock network
     - 15.6
   * - registers
     - 20.9
   * - combinational logic
     - 3.5
   * - total
     - 112.7

The SRAM power rests on the SRAM's typical Liberty view and on the 5 mW per macro that the specification sets for the IR analysis (Lympstone-ETR specification, Floorplan), so the power and the IR drop are estimates.
The activity comes from a simulation without cell delays, so glitch power is left out.

Routing over the block
----------------------

The chip must route nothing over the block on met1 to met4, because the block uses those layers for its signals throughout.
Over the block met5 carries only the block's supply straps, which the chip grid joins at their ends.
The abstract obstructs li1 and met1 to met5 over the whole outline, so a chip router keeps out of the block by itself.

Hand-off views
--------------

``make views`` builds the views from the routed database into ``build/flow``.
The clock report is its last step, and while the clk_core insertion miss stands the report ends with a failure, so the command ends in an error after the other views are written.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - file
     - contents and what it leaves out
   * - layout
     - ``etr.gds``, ``etr.def``
     - The whole layout with the kit's SRAM layout merged in, and the pins copied to the drawing datatype of their layers. It has no metal fill for density.
   * - abstract
     - ``etr.lef``
     - Outline, signal pins with their antenna figures, the met5 straps as supply pins, and obstructions over the whole outline on all layers from the wells to met5.
   * - netlist
     - ``etr.v``
     - The routed netlist without fill, tap and decap cells and without supply pins.
   * - parasitics
     - ``etr.spef``
     - One extraction with the kit's nominal RC rules, including coupling capacitance. The slow and fast corners are not extracted into this view.
   * - constraints
     - ``etr_func.sdc``, ``etr_shift.sdc``
     - The constraints of each mode with the port budgets resolved against the built tree at ss.
   * - timing models
     - ``etr_ss_100C_1v60.lib``, ``etr_tt_025C_1v80.lib``, ``etr_ff_n40C_1v95.lib``
     - One model per corner, from parasitics extracted with that corner's rules and from the functional constraints without their input drivers. They model the functional mode only. The model writer leaves out exceptions given with -through or -to, which in the functional constraints are the bounds on the synchronizers and FIFO entries inside the block, so a model can be tighter than the block.
   * - clock report
     - ``clock_report.txt``
     - Insertion, skew and arrivals per region and per regional gate at ss only.

None of the views carries signal integrity, and no crosstalk analysis was run on the block.
The SRAM has a typical timing view only, and the block was timed at ss and ff with that view and 10% derates on the SRAM delays, so any figure on a path through an SRAM is an estimate.

Not signed off
--------------

Run r6 ended SIGNOFF OPEN, with all checks of the sign-off command passing except the mutant score.
The block also misses one of the specification's clock targets, and several items were not checked at all.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - figure
     - source
   * - mutants caught by the testbench
     - 24 of 30 (80%) against a bar of 85%, while the draw in control logic passes with 17 of 20
     - r6 sign-off, listed as pending
   * - clk_core insertion
     - 4.84 ns against 3.6 ns at ss
     - r6 clock report, listed as pending
   * - clock report at tt and ff
     - not yet measured
     -
   * - signal integrity
     - not analysed
     -
   * - metal density
     - not checked, and the layout has no metal fill
     - r6 sign-off
   * - SRAM layout
     - DRC and LVS treat the kit's SRAM as a black box
     - r6 sign-off
   * - SRAM timing
     - estimates from the typical view at ss and ff
     - r6 sign-off
   * - power and IR drop
     - estimates, with glitch power left out
     - r6 sign-off
   * - RTL against the routed netlist
     - 406 of 20,421 compare points rest on 20,000 random cycles rather than a proof, with scan_en and test_mode held at 0 and the scan outputs not compared
     - r6 sign-off
   * - capture cycles in shift mode across the FIFOs and synchronizers
     - not timed
     - shift constraints
   * - electromigration on the power grid
     - not judged
     -
