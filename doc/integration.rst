Integration notes
=================

Lympstone-ETR is delivered to the chip as one hard block, ``etr``, on sky130hd.
It contains the eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, the power grid up to met5 and the clock trees, and it is placed as one macro in the chip floorplan.
The sample port on the west edge faces the sampler front end, the record stream on the east edge faces the host bridge, and the register port and status outputs leave on the north edge at its west end.
clk_core comes from the chip PLL and enters at the south-west corner, and the test controls and the scan chain ends sit on the south edge.

Each figure below names the run that made it.
Today that is run r15, the routed layout of commit ``f715bbf`` (release 1.0.1).
It has a design limit of 0.5 ns of transition in both modes, each clock pin driving one cell input, the wide rule ``clock_trunk`` on every clock net from the muxes and gates down to the branches, and the ECO stage's clock step on the routed parasitics (run records "r13: the 0.5 ns transition limit, and the stitching loop that stalled it" and "r13: clock balance on the routed layout, clock pin loads and the wide rule").
In r14 and r15 the clock balance lets every gate keep its load, with each region's delay placed below the inverter that its gate drives, and the balance and the clock step keep their cells within slew bounds.
The ECO stage reads and repairs slew with test_mode free and 10% inside the 0.5 ns limit, and every extraction of the project gives each cut layer the kit's nominal resistance (run record "r14 and r15: gates that keep their load, slew on constant nets, and the recorded sign-off of release 1.0.1").
Figures of the whole layout come from the whole sign-off run of r15 with ``--record``, which ended SIGNOFF PASS with nothing pending.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - outline
     - 2,677.66 by 2,235.84 um (5.987 mm2)
     - r15 abstract
   * - core
     - 2,657.42 by 2,214.08 um, 10.12 um inside the west and east edges and 10.88 um inside the south and north edges
     - r15
   * - cells as placed
     - 45,678, with 499,140 um2 of standard-cell area
     - r15 sign-off, placement check
   * - utilization of the core by cells, taps and macros
     - 48.1% routed
     - r15 sign-off, placement check

Pins
----

Signal pins lie on all four edges, on met3 on the west and east edges and on met2 on the north and south edges.
Each pin was placed at a planned position and moved to the nearest routing track, so neighbouring pins of a bus are not exactly evenly spaced.
Positions are measured from the south-west corner of the outline.
The tables are generated from the abstract and the routed DEF by ``make integration-tables RUN=r15``, which runs ``scripts/integration_tables.py``.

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
Each functional clock passes a clock mux beside its pin, which selects scan_clk while test_mode is high, and then the tree of its domain.
scan_clk enters through one ``clkbuf_16`` beside its pin, which feeds the chains of buffers to the three muxes.
The chip's tree therefore sees each clock pin as one sink.
The loads below are from the clock report's section "clock pins" at ss of r15, with the pin's net extracted with the kit's maximum rules.

.. list-table::
   :header-rows: 1

   * - pin
     - cell inputs
     - capacitance, wire and pins (fF)
     - drives
   * - clk_core
     - 1
     - 4.5
     - ``u_mux_core.u_mux/A0``
   * - clk_smp
     - 1
     - 4.4
     - ``u_mux_smp.u_mux/A0``
   * - clk_rd
     - 1
     - 4.2
     - ``u_mux_rd.u_mux/A0``
   * - scan_clk
     - 1
     - 9.7
     - ``clock_scan_head/A``

At tt and ff the same pins present 4.1 to 9.6 fF and 3.9 to 9.6 fF.

Insertion delay
~~~~~~~~~~~~~~~

The figures below are from the clock reports (``make clock-report``) on the routed layout of r15 at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
Each report applies 5% derates and extracts the layout with its corner's RC rules of the kit (maximum, nominal and minimum).
The figures are late arrivals of the rising edge at the flop and SRAM clock pins, counted from the block's clock pin.
The earliest arrival is the insertion delay less the skew.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - ss: insertion, skew (ns)
     - tt: insertion, skew (ns)
     - ff: insertion, skew (ns)
   * - clk_core
     - 5,959
     - 3.455, 0.435
     - 1.930, 0.258
     - 1.319, 0.198
   * - clk_smp
     - 619
     - 1.673, 0.230
     - 0.939, 0.137
     - 0.650, 0.101
   * - clk_rd
     - 63
     - 1.333, 0.033
     - 0.731, 0.021
     - 0.501, 0.015

Every report passes the limits that it checks.
At ss clk_core meets the insertion limit of 3.6 ns (Lympstone-ETR specification, Clock distribution), its gate outputs lie within 0.059 ns of each other, and 92.5% of its flops (5,496 of 5,943) are behind a regional gate.
The ss report also agrees with the revised trunk plan at all 29 of its points (Clock distribution, Budget), while the tt and ff reports are not compared with the plan, whose figures are at ss.
The ECO stage's clock step puts a region's delay below the inverter that the region's gate drives, so each gate keeps its load, and every report lists no delay ahead of a gate.
scan_clk reaches each flop through the tree of the flop's functional clock, and the clock reports give no figure for it.

Port budgets count from the mean clock arrival at the block's port registers, so the chip register at the other end of a port path is taken to be clocked at that mean.
For the budgets to hold as they stand, the chip's tree must deliver clk_core and clk_rd to the block's pins earlier than to the chip registers on those interfaces, by the block's mean arrival at its port registers.
On top of the skew of its own tree, the chip must allow for the spread of the block's port registers around that mean, which is the largest deviation in the table below.
At ss that is 0.163 ns for clk_core, 0.023 ns for clk_rd and 0.411 ns for scan_clk in shift mode.
The sample port is timed from the clk_smp pin itself, so the front end needs no such offset.

Sign-off's clock check reports the mean arrival at the port registers of each clock at all three corners, and the register that lies furthest from that mean.
In r15 that register lies below the mean of its clock at every corner, so it is also the earliest.
The figures come from the sign-off timing of r15 and differ from the clock reports' late arrivals, so the two sets should not be mixed.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - ss: mean, largest deviation (ns)
     - tt: mean, largest deviation (ns)
     - ff: mean, largest deviation (ns)
   * - clk_core
     - 80
     - 3.066, 0.163
     - 1.716, 0.123
     - 1.167, 0.098
   * - clk_smp
     - 66
     - 1.533, 0.030
     - 0.862, 0.017
     - 0.598, 0.013
   * - clk_rd
     - 42
     - 1.242, 0.023
     - 0.685, 0.014
     - 0.471, 0.010
   * - scan_clk, shift mode
     - 188
     - 3.483, 0.411
     - 1.950, 0.228
     - 1.326, 0.147

The earliest port registers at ss are these.

.. list-table::
   :header-rows: 1

   * - clock
     - earliest port register
     - arrival at ss (ns)
   * - clk_core
     - ``u_seq.sts_lock`` (``u_regs.addr[2]`` at tt and ff)
     - 2.903
   * - clk_smp
     - ``u_ingress.set_data[0]``
     - 1.503
   * - clk_rd
     - ``u_rec_fifo.rptr[0]``
     - 1.219
   * - scan_clk, shift mode
     - ``u_ingress.set_data[0]``
     - 3.072

The timing models of the hand-off carry each functional clock's insertion as minimum and maximum clock tree paths, so a chip timer that reads them sees the block's clock delay at each corner.

Port budgets
------------

The block was closed against the budgets below, as input and output delays outside the block.
Register and stream ports count from the mean clock arrival at the port registers, and the sample port from the clk_smp pin.
The budgets assume that each input is driven by ``sky130_fd_sc_hd__buf_4`` at the pin and that each output drives 10 fF.
The maximum transition inside the block is 0.5 ns in both modes.
A chip that drives a pin more weakly, or loads it more heavily, must time that pin with the actual driver and load, which the timing models allow because they were written without input drivers.
Each clock pin drives one cell input beside it, with the loads given under Clocks.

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
In the functional mode the path from each pin is bounded to 10 ns into its reset synchronizer.
In shift mode the reset pins are held high, as the test procedure below requires, so they are not timed there.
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

The chains below are counted from the routed DEF of r15.

.. include:: integration_chains.rst.inc

The chains are used in this order:

#. Raise test_mode and keep it static for the whole test. Hold rst_core_n, rst_smp_n and rst_rd_n high, because in test mode they clear the flops directly. The shift simulation also held the functional clocks at 0.
#. Raise scan_en.
#. Shift all six chains together on scan_clk. A load takes as many cycles as the longest chain has flops (1,486 in r15), and the shorter chains are padded at their scan_in end.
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

The static IR analysis of the r15 sign-off run drew the power of the workload run from the 162 feed points of each net.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - drop, % of 1.8 V
     - place
   * - VPWR
     - 5.88 mV
     - 0.327%
     - clock branch inverter ``clock_branch_bank1_11``, at 1385.52, 1313.76 um
   * - VGND
     - 6.63 mV
     - 0.368%
     - clock branch inverter ``clock_branch_bank1_21``, at 1397.94, 1311.04 um

The specification's limit of 3% per rail covers the whole path from the chip's supply to a cell, because the drops of the chip and of the block add.
The block takes at most 0.368 points of it on either rail in r15, which leaves at most 2.632% (47.4 mV at 1.8 V) for the chip grid, the package and the chip's supply up to the ends of the straps.

The power of the block over 150.9 us of the bench run ``workload`` (2,048 sample sets back to back with tracking on, and a full readout) is 118.40 mW at tt_025C_1v80 in the r15 sign-off run.

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
   * - SRAMs
     - 72.72
   * - clock network
     - 20.22
   * - registers
     - 20.53
   * - combinational logic
     - 4.92
   * - total
     - 118.40

The SRAM power rests on the SRAM's typical Liberty view and on the 5 mW per macro that the specification sets for the IR analysis (Lympstone-ETR specification, Floorplan), so the power and the IR drop are estimates.
The activity comes from a simulation without cell delays, so glitch power is left out.

Routing over the block
----------------------

The chip must route nothing over the block on met1 to met4, because the block uses those layers for its signals throughout.
Over the block met5 carries only the block's supply straps, which the chip grid joins at their ends.
The abstract obstructs li1 and met1 to met5 over the whole outline, so a chip router keeps out of the block by itself.

Spare cells
-----------

The block holds spare gates and flops for a functional change made in metal alone, in islands of one mix spread over its standard-cell area (``flow/README.rst``, section Spare cells).
Every input of a spare is tied low through a ``conb_1`` of its island, and its output is open.
The spares are counted apart from the cells as placed.
The figures below come from run s1 (``runs/s1_spare_cells.rst``), the layouts of release 1.1 with the islands added, and were read from their routed DEFs by ``scripts/nearest_spares.py --summary``.
Leakage is taken from the Liberty of tt_025C_1v80, the corner of sign-off's power figure: each spare at the state of its tied inputs, with the flops held in reset, and the block's other standard cells at their Liberty's average over states, since their states follow the workload.
Fill, decap and tap cells are left out of both.

.. list-table::
   :header-rows: 1

   * - outline
     - islands
     - spare cells
     - spare area (um2)
     - share of the standard-cell area
     - spare leakage at tt (nW)
     - share of the standard-cell leakage
   * - base
     - 63
     - 1,134
     - 10,641.5
     - 2.10%
     - 6.03
     - 2.49%
   * - compact
     - 78
     - 1,404
     - 13,175.1
     - 2.65%
     - 7.47
     - 3.13%

At tt the leakage of all standard cells is under 0.25 uW, against the block's 118.40 mW in r15, so the spares' 6.03 nW (7.47 nW in the compact outline) does not show in sign-off's power figure.
The other figures of this document are those of r15 and c28, without spares.

Hand-off views
--------------

The views that the chip top reads are kept in ``handoff/``.
``make views`` builds them from the routed layout into ``build/flow``, and ``make handoff`` copies them into ``handoff/``.
Each begins with a comment in its own format's syntax that names the make target that generated it, and none is edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - view
     - file in ``handoff/``
     - made by
     - contents and what it leaves out
   * - abstract
     - ``etr.lef``
     - ``make views``
     - Outline, signal pins with their antenna figures, the met5 straps as supply pins, and obstructions over the whole outline on all layers from the wells to met5.
   * - constraints
     - ``etr_func.sdc``, ``etr_shift.sdc``
     - ``make views``
     - The constraints of each mode as written for the chip top, with the port budgets resolved against the built tree at ss.
   * - timing models
     - ``etr_ss_100C_1v60.lib``, ``etr_tt_025C_1v80.lib``, ``etr_ff_n40C_1v95.lib``
     - ``make views``
     - One model per corner, from parasitics extracted with that corner's rules and from the functional constraints without their input drivers. They model the functional mode only. The model writer leaves out exceptions given with -through or -to, which in the functional constraints are the bounds on the synchronizers and FIFO entries inside the block, so a model can be tighter than the block.
   * - clock reports
     - ``clock_report.txt`` (ss), ``clock_report_tt_025C_1v80.txt``, ``clock_report_ff_n40C_1v95.txt``
     - ``make clock-report``, which ``make views`` runs
     - Insertion, skew and arrivals per region, per trunk stage and per regional gate, with the enable slack of each gate. Only the ss report is read against the trunk plan. The gate table of each report is timed and headed at its own corner.

The committed views are those of the r15 layout.
Sign-off's rebuilt check compares each of them with the view just built from the same files, and requires the Liberty figures to agree within 1% and every other file to be equal.
A change that moves the layout or the constraints therefore fails that check until ``make views handoff`` has been run and the new views have been committed.

The views hold no date, no path of the build folder, no host name and no run time, so a rebuild of the same layout gives the same bytes.
A checkout of commit ``39efab0``, whose layout files are those of ``f715bbf``, with an empty build folder, built with ``make views THREADS=4``, gave every committed view byte for byte, so ``make handoff`` left the checkout unchanged.
Its DEF and GDS have the SHA-256 sums that the whole sign-off run of r15 read.

``make views`` also builds the large views below from the committed files, and they are not committed.
They are large, and by the requirements of the project netlists, routed databases, GDS, SPEF and logs are kept out of the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 48

   * - view
     - file in ``build/flow``
     - size in r15
     - contents and what it leaves out
   * - layout
     - ``etr.gds``, ``etr.def``
     - 109 MB, 100 MB
     - The whole layout with the kit's SRAM layout merged in, and the pins copied to the drawing datatype of their layers. It has no metal fill for density, and the GDS carries zero dates.
   * - netlist
     - ``etr.v``
     - 26 MB
     - The routed netlist without supply pins. It still holds the 375,388 fill and 45,887 tap instances, because these cells have no Liberty view and so escape the writer's list of cells to leave out.
   * - parasitics
     - ``etr.spef``
     - 61 MB
     - One extraction with the kit's nominal RC rules, including coupling capacitance. The slow and fast corners are not extracted into this view.
   * - database
     - ``results/sky130hd/etr/eco/6_final.odb``
     - 220 MB
     - The routed and filled database of the ECO stage, from which every other view is written.
   * - SRAM slew
     - ``sram_slew.txt``
     - 2 kB
     - The slew at every SRAM input at ss against the SRAM view's default limit of 0.5 ns, on the clock report's extraction. Sign-off holds the same pins to the same limit, so this report is a cross-check of the block rather than a view for the chip.

The last steps of ``make views`` are the clock reports at the three corners and the SRAM slew report, and it ends in an error if any of them finds a miss.
On r15 every report passes, the SRAM inputs with at most 0.359 ns of slew at ss against 0.5 ns (``u_bank4.memory.u_sram/din0[29]``).

Against flat timing of r15 the timing models agree within 2 ps when neither side has input drivers, and within 3 ps when both have them (run record "r15: timing models against flat timing", ``runs/models_r15.rst``).
None of the views carries signal integrity, and no crosstalk analysis was run on the block.
The SRAM has a typical timing view only, and the block was timed at ss and ff with that view and 10% derates on the SRAM delays, so any figure on a path through an SRAM is an estimate.

Compact outline
---------------

A chip floorplan that needs a smaller block can take the compact variant of the same netlist, release 1.1's layout c28 (run record "c20 to c28: the compact outline closed on the 1.0.1 flow").
``make views VARIANT=compact`` builds its hand-off views under the same names in ``build/flow-compact``, and ``make handoff VARIANT=compact`` copies the abstract, the timing models, both modes' constraints and the three clock reports into ``handoff/compact/``.
Figures of the base variant are those of r15 (release 1.0.1, rebuilt unchanged in release 1.1), those of the compact variant those of c28.

.. list-table::
   :header-rows: 1

   * - item
     - base variant (r15)
     - compact variant (c28)
   * - outline
     - 2,677.66 by 2,235.84 um (5.987 mm2)
     - 2,320.70 by 1,933.92 um (4.488 mm2)
   * - core
     - 2,657.42 by 2,214.08 um
     - 2,300.46 by 1,912.16 um, with the same margins
   * - utilization of the core by cells, taps and macros
     - 48.1% routed
     - 63.5% routed
   * - pins
     - as listed under Pins
     - the same groups on the same edges, layers and pitches, at the same distance from the west or south end of their edge; chain 5's pins, 300 um from the east end, move with the narrower outline
   * - met5 straps
     - ends at x = 10.62 um and 2,667.04 um
     - same pitch and offset, ends at x = 10.62 um and 2,310.08 um
   * - clock pin loads (clk_core, clk_smp, clk_rd, scan_clk)
     - 4.5, 4.4, 4.2, 9.7 fF, one cell input each
     - 4.5, 4.5, 4.3, 9.8 fF, one cell input each
   * - clk_core insertion, skew at ss, tt, ff (ns)
     - 3.455, 0.435; 1.930, 0.258; 1.319, 0.198
     - 3.505, 0.493; 1.971, 0.290; 1.337, 0.200
   * - clk_smp insertion, skew at ss, tt, ff (ns)
     - 1.673, 0.230; 0.939, 0.137; 0.650, 0.101
     - 1.657, 0.299; 0.936, 0.180; 0.650, 0.132
   * - clk_rd insertion, skew at ss, tt, ff (ns)
     - 1.333, 0.033; 0.731, 0.021; 0.501, 0.015
     - 1.127, 0.017; 0.614, 0.011; 0.419, 0.008
   * - hand-off views
     - ``handoff/``
     - ``handoff/compact/``
   * - sign-off
     - SIGNOFF PASS, nothing pending
     - SIGNOFF OPEN: one clock pin at 0.503 ns against the 0.5 ns slew limit at ss is pending

The clock entries are the same pins with the same muxes at them, so the chip's clock trees meet the block as in the base variant; its clk_core insertion is 0.05 ns longer and its clk_rd insertion about 0.2 ns shorter at ss, which the chip's trees must allow for.
The sign-off runs of both variants and the release commit are in the README's release table (README, Release) and in ``runs/release_1.1.rst``.

Sign-off status
---------------

The whole sign-off runs of release 1.1 with ``--record`` ended with these lines, the base outline's on its layout r15 as rebuilt and the compact outline's on c28 (``runs/release_1.1.rst``)::

   SIGNOFF PASS etr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN etr-compact (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The record check was not applicable because those runs wrote their 16 figures each to ``runs/signoff.csv`` rather than comparing them.
In each run the lock check passed on 3 of 3 items and the rebuilt check found each of the 9 committed hand-off views of its variant equal to the one just built.
Nothing is pending for the base outline; for the compact outline the electrical check's slew items at ss in both modes are pending for one clock pin, ``clock_leaf_front_85/A`` at 0.503 ns against 0.5 ns (``signoff/pending``).
Sign-off now holds every SRAM input to the SDC's design limit of 0.5 ns, at each corner and in both modes, with at most 0.311 ns at ss (``u_bank2.memory.u_sram/addr0[7]``).
Releases, with the commit and runs of each, are listed in the README's release table (README, Release).
The items below stand open or were not checked at all.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - figure
     - source
   * - trunk plan
     - the clock report agrees with the plan as revised after the RTL freeze, not with the plan committed at the freeze (Lympstone-ETR specification, RTL freeze)
     - r15 clock report
   * - signal integrity
     - not analysed
     -
   * - metal density
     - not checked, and the layout has no metal fill
     - r15 sign-off
   * - SRAM layout
     - DRC and LVS treat the kit's SRAM as a black box
     - r15 sign-off
   * - SRAM timing
     - estimates from the typical view at ss and ff
     - r15 sign-off
   * - power and IR drop
     - estimates, with glitch power left out
     - r15 sign-off
   * - RTL against the routed netlist
     - 407 of 20,421 compare points rest on 20,000 random cycles rather than a proof, with scan_en and test_mode held at 0 and the scan outputs not compared
     - r15 sign-off
   * - capture cycles in shift mode across the FIFOs and synchronizers
     - not timed
     - shift constraints
   * - electromigration on the power grid
     - not judged
     -
