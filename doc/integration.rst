Integration notes
=================

Lympstone-ETR is delivered to the chip as one hard block, ``etr``, on sky130hd.
It contains the eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, the power grid up to met5 and the clock trees, and it is placed as one macro in the chip floorplan.
The sample port on the west edge faces the sampler front end, the record stream on the east edge faces the host bridge, and the register port and status outputs leave on the north edge at its west end.
clk_core comes from the chip PLL and enters at the south-west corner, and the test controls and the scan chain ends sit on the south edge.

Each figure below names the run that made it.
The layouts of release 1.9 are run base13 on the base outline, run c44 on the compact outline (section Compact outline), run g12 for the 90 MHz grade (section 90 MHz speed grade) and run lp12 for the low-power revision (section Low-power revision), each built with release 1.9's function at four threads.
base13, c44 and g12 were built from the files of commit ``fe475a1``, and lp12 from the working tree at commit ``c4ef7af``, which holds the revision's slew aim for the ECO stage.
The layout keeps the design limit of 0.5 ns of transition in both modes, each clock pin driving one cell input, the wide rule ``clock_trunk`` on every clock net from the muxes and gates down to the branches, and the ECO stage's clock step on the routed parasitics (run records "r13: the 0.5 ns transition limit, and the stitching loop that stalled it" and "r13: clock balance on the routed layout, clock pin loads and the wide rule").
The ECO stage reads and repairs slew with test_mode free and 10% inside the 0.5 ns limit, and every extraction of the project gives each cut layer the kit's nominal resistance (run record "r14 and r15: gates that keep their load, slew on constant nets, and the recorded sign-off of release 1.0.1").
FRONT's flops beside the SRAM array hang on a copy of FRONT's gate, as region FRONT_ARRAY (run record "f1: FRONT's regions by place"), and placement repairs the placed wires in place of adding its own repeaters (run record "p1: repair on the placed wires in place of the placement's repeaters").
The block holds islands of spare cells (section Spare cells), its antennas are repaired with diodes alone, and each region delay of the clock step is placed beside the loads of the inverter that the region's gate drives (run record "c33 to c38 and base3 to base7: compact channels, compact clock and antenna repair").
The clock step also sets each SRAM's read clock pin after the flops that capture its read data (section Read hold).
Figures of the whole layout come from the whole sign-off run of base13 with ``--record``, whose sign-off command ended SIGNOFF PASS (section Sign-off status).

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - outline
     - 2,677.66 by 2,235.84 um (5.987 mm2)
     - base13 abstract
   * - core
     - 2,657.42 by 2,214.08 um, 10.12 um inside the west and east edges and 10.88 um inside the south and north edges
     - base13
   * - cells as placed, spares included
     - 43,152, with 527,154 um2 of standard-cell area
     - base13 sign-off, placement check
   * - utilization of the core by cells, taps and macros
     - 48.6% routed
     - base13 sign-off, placement check

Pins
----

Signal pins lie on all four edges, on met3 on the west and east edges and on met2 on the north and south edges.
Each pin was placed at a planned position and moved to the nearest routing track, so neighbouring pins of a bus are not exactly evenly spaced.
Positions are measured from the south-west corner of the outline.
The tables are generated from the abstract and the routed DEF of base13 by ``make integration-tables RUN=base13``, which runs ``scripts/integration_tables.py``.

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
The loads below are from the clock report's section "clock pins" at ss of base13, with the pin's net extracted with the kit's maximum rules.

.. list-table::
   :header-rows: 1

   * - pin
     - cell inputs
     - capacitance, wire and pins (fF)
     - drives
   * - clk_core
     - 1
     - 4.6
     - ``u_mux_core.u_mux/A0``
   * - clk_smp
     - 1
     - 4.5
     - ``u_mux_smp.u_mux/A0``
   * - clk_rd
     - 1
     - 4.2
     - ``u_mux_rd.u_mux/A0``
   * - scan_clk
     - 1
     - 9.7
     - ``clock_scan_head/A``

At tt and ff the same pins present 4.0 to 9.6 fF and 3.9 to 9.6 fF.

Insertion delay
~~~~~~~~~~~~~~~

The figures below are from the clock reports (``make clock-report``) on the routed layout of base13 at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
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
     - 6,178
     - 3.595, 0.396
     - 2.013, 0.256
     - 1.373, 0.184
   * - clk_smp
     - 619
     - 1.666, 0.187
     - 0.933, 0.110
     - 0.645, 0.080
   * - clk_rd
     - 63
     - 1.219, 0.026
     - 0.667, 0.017
     - 0.454, 0.011

Every report passes the limits that it checks.
At ss the latest clk_core sink, in BANK1, lies 5 ps inside the insertion limit of 3.6 ns (Lympstone-ETR specification, Clock distribution), the gate outputs lie within 0.149 ns of each other, and 92.7% of the clk_core flops (5,710 of 6,162) are behind a regional gate.
The ss report also agrees with the trunk plan at all 32 of its points (Clock distribution, Budget), whose figures are measured on the released layouts, while the tt and ff reports are not compared with the plan, whose figures are at ss.
The ECO stage's clock step puts a region's delay beside the loads of the inverter that the region's gate drives, so each gate keeps its load and the routed wire to those loads keeps its parasitics, and every report lists no delay ahead of a gate.
scan_clk reaches each flop through the tree of the flop's functional clock, and the clock reports give no figure for it.

Port budgets count from the mean clock arrival at the block's port registers, so the chip register at the other end of a port path is taken to be clocked at that mean.
For the budgets to hold as they stand, the chip's tree must deliver clk_core and clk_rd to the block's pins earlier than to the chip registers on those interfaces, by the block's mean arrival at its port registers.
On top of the skew of its own tree, the chip must allow for the spread of the block's port registers around that mean, which is the largest deviation in the table below.
At ss that is 0.123 ns for clk_core, 0.015 ns for clk_rd and 0.561 ns for scan_clk in shift mode.
The sample port is timed from the clk_smp pin itself, so the front end needs no such offset.

Sign-off's clock check reports the mean arrival at the port registers of each clock at all three corners, and the register that lies furthest from that mean.
The figures come from the sign-off timing of base13 and differ from the clock reports' late arrivals, so the two sets should not be mixed.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - ss: mean, largest deviation (ns)
     - tt: mean, largest deviation (ns)
     - ff: mean, largest deviation (ns)
   * - clk_core
     - 80
     - 3.193, 0.123
     - 1.786, 0.080
     - 1.216, 0.075
   * - clk_smp
     - 66
     - 1.484, 0.078
     - 0.834, 0.046
     - 0.577, 0.033
   * - clk_rd
     - 42
     - 1.119, 0.015
     - 0.617, 0.009
     - 0.421, 0.006
   * - scan_clk, shift mode
     - 188
     - 3.594, 0.561
     - 2.011, 0.313
     - 1.368, 0.206

The registers furthest from the mean are these.
For clk_core, clk_rd and scan_clk in shift mode that register lies below the mean at every corner, so it is also the earliest port register.
For clk_smp it lies above the mean, and the check does not name the earliest register, whose arrival lies no more than the largest deviation below the mean.

.. list-table::
   :header-rows: 1

   * - clock
     - port register furthest from the mean
     - arrival at ss (ns)
     - against the mean
   * - clk_core
     - ``u_seq.reg_rdata[21]`` (``u_regs.wdata[10]`` at tt and ff)
     - 3.070
     - below
   * - clk_smp
     - ``u_ingress.set_data[3]``
     - 1.563
     - above
   * - clk_rd
     - ``u_rec_fifo.rptr[2]``
     - 1.104
     - below
   * - scan_clk, shift mode
     - ``u_smp_fifo.store[7][37]``
     - 3.033
     - below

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
     - 4 cycles, 53.3 ns (44.4 ns at 90 MHz)
   * - rst_smp_n
     - clk_smp
     - 4 cycles, 57.1 ns (47.6 ns at 90 MHz)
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

Every flop is a scan flop, and six chains are stitched by location after placement, which together hold all 6,844 flops.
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

The chains below are counted from the routed DEF of base13, and they are the same in c44 but for the place of chain 5's pins (section Compact outline) and the same in g12.

.. include:: integration_chains.rst.inc

The chains are used in this order:

#. Raise test_mode and keep it static for the whole test. Hold rst_core_n, rst_smp_n and rst_rd_n high, because in test mode they clear the flops directly. The shift simulation also held the functional clocks at 0.
#. Raise scan_en.
#. Shift all six chains together on scan_clk. A load takes as many cycles as the longest chain has flops (1,541 in base13), and the shorter chains are padded at their scan_in end.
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

The static IR analysis of the base13 sign-off run drew the power of the workload run from the 162 feed points of each net.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - drop, % of 1.8 V
     - place
   * - VPWR
     - 5.81 mV
     - 0.323%
     - clock branch inverter ``clock_branch_bank2_19``, at 1386.90, 818.72 um
   * - VGND
     - 6.63 mV
     - 0.368%
     - clock branch inverter ``clock_branch_bank1_10``, at 1397.94, 1289.28 um

The specification's limit of 3% per rail covers the whole path from the chip's supply to a cell, because the drops of the chip and of the block add.
The block takes at most 0.368 points of it on either rail in base13, which leaves at most 2.632% (47.4 mV at 1.8 V) for the chip grid, the package and the chip's supply up to the ends of the straps.

The power of the block over 150.9 us of the bench run ``workload`` (2,048 sample sets back to back with tracking on, and a full readout) is 119.36 mW at tt_025C_1v80 in the base13 sign-off run.

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
   * - SRAMs
     - 72.72
   * - clock network
     - 20.23
   * - registers
     - 20.41
   * - combinational logic
     - 6.00
   * - total
     - 119.36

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
The spares are part of the cells as placed, so sign-off's cell count, cell area and utilization include them.
The figures below were read from the routed DEFs of base13 and c44 by ``scripts/nearest_spares.py --summary``.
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
   * - base (base13)
     - 73
     - 1,314
     - 12,330.6
     - 2.34%
     - 6.99
     - 3.00%
   * - compact (c44)
     - 77
     - 1,386
     - 13,006.2
     - 2.41%
     - 7.38
     - 3.11%

At tt the leakage of all standard cells is under 0.25 uW (232.7 nW in base13, 237.4 nW in c44), against the block's 119.36 mW in base13, so the spares' 6.99 and 7.38 nW do not show in sign-off's power figure.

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

The committed views are those of base13 in ``handoff/``, of c44 in ``handoff/compact/``, of g12 in ``handoff/etr90/`` and of lp12 in ``handoff/etr-lp/``, under the same names.
Sign-off's rebuilt check compares each of them with the view just built from the same files, and requires the Liberty figures to agree within 1% and every other file to be equal.
A change that moves the layout or the constraints therefore fails that check until ``make views handoff`` has been run and the new views have been committed.
``handoff/eco1/`` and ``handoff/eco2/`` hold the views of releases 1.3 and 1.6, ECOs of release 1.2's layouts with release 1.3's function, which commit ``32c5824`` builds, and they are not views of release 1.9.

The views hold no date, no path of the build folder, no host name and no run time, so a rebuild of the same layout gives the same bytes.
The DEF and GDS of each build have the SHA-256 sums that its whole sign-off run read, and ``make signoff`` holds each final DEF to its record run's sum in ``runs/def_digests.csv`` (``a1678764...`` for base13, ``4dd5e4fa...`` for c44, ``7f15542c...`` for g12 and ``17edecb2...`` for lp12).

``make views`` also builds the large views below from the committed files, and they are not committed.
They are large, and by the requirements of the project netlists, routed databases, GDS, SPEF and logs are kept out of the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 48

   * - view
     - file in ``build/flow``
     - size in base13
     - contents and what it leaves out
   * - layout
     - ``etr.gds``, ``etr.def``
     - 109 MB, 100 MB
     - The whole layout with the kit's SRAM layout merged in, and the pins copied to the drawing datatype of their layers. It has no metal fill for density, and the GDS carries zero dates.
   * - netlist
     - ``etr.v``
     - 25 MB
     - The routed netlist without supply pins. It still holds the 369,766 fill and 45,887 tap instances, because these cells have no Liberty view and so escape the writer's list of cells to leave out.
   * - parasitics
     - ``etr.spef``
     - 65 MB
     - One extraction with the kit's nominal RC rules, including coupling capacitance. The slow and fast corners are not extracted into this view.
   * - database
     - ``results/sky130hd/etr/eco/6_final.odb``
     - 218 MB
     - The routed and filled database of the ECO stage, from which every other view is written.
   * - SRAM slew
     - ``sram_slew.txt``
     - 2 kB
     - The slew at every SRAM input at ss against the SRAM view's default limit of 0.5 ns, on the clock report's extraction. Sign-off holds the same pins to the same limit, so this report is a cross-check of the block rather than a view for the chip.

The last steps of ``make views`` are the clock reports at the three corners and the SRAM slew report, and it ends in an error if any of them finds a miss.
On base13 every report passes, the SRAM inputs with at most 0.358 ns of slew at ss against 0.5 ns (``u_bank4.memory.u_sram/din0[30]``), and so does every report on c44, with at most 0.323 ns (``u_bank3.memory.u_sram/addr0[1]``), on g12, with at most 0.332 ns (``u_bank4.memory.u_sram/din0[31]``), and on lp12, with at most 0.344 ns (``u_bank5.memory.u_sram/din0[4]``).

The timing models of base13, c44, g12 and lp12 have not been compared with flat timing (``make model-check``).
None of the views carries signal integrity, and no crosstalk analysis was run on the block.
The SRAM has a typical timing view only, and the block was timed at ss and ff with that view and 10% derates on the SRAM delays (larger ones in the 90 MHz grade), so any figure on a path through an SRAM is an estimate.

Compact outline
---------------

A chip floorplan that needs a smaller block can take the compact variant of the same netlist, run c44 (``runs/r19_revision.rst``, section Layouts).
``make views VARIANT=compact`` builds its hand-off views under the same names in ``build/flow-compact``, and ``make handoff VARIANT=compact`` copies the abstract, the timing models, both modes' constraints and the three clock reports into ``handoff/compact/``.
Figures of the base variant are those of base13, those of the compact variant those of c44, each from its clock reports and its whole sign-off run with ``--record``.

.. list-table::
   :header-rows: 1

   * - item
     - base variant (base13)
     - compact variant (c44)
   * - outline
     - 2,677.66 by 2,235.84 um (5.987 mm2)
     - 2,320.70 by 1,933.92 um (4.488 mm2)
   * - core
     - 2,657.42 by 2,214.08 um
     - 2,300.46 by 1,912.16 um, with the same margins
   * - cells as placed, spares included
     - 43,152, with 527,154 um2 of standard-cell area
     - 42,709, with 539,804 um2 of standard-cell area
   * - utilization of the core by cells, taps and macros
     - 48.6% routed
     - 64.7% routed
   * - pins
     - as listed under Pins
     - the same groups on the same edges, layers and pitches, at the same distance from the west or south end of their edge; chain 5's pins, 300 um from the east end, move with the narrower outline
   * - met5 straps of each net
     - 81, from x = 10.12 um to 2,667.54 um
     - 70, at the same pitch and offset, from x = 10.12 um to 2,310.58 um
   * - clock pin loads at ss (clk_core, clk_smp, clk_rd, scan_clk)
     - 4.6, 4.5, 4.2, 9.7 fF, one cell input each
     - 4.6, 4.7, 4.9, 9.9 fF, one cell input each
   * - clk_core insertion, skew at ss, tt, ff (ns)
     - 3.595, 0.396; 2.013, 0.256; 1.373, 0.184
     - 3.553, 0.464; 1.979, 0.275; 1.340, 0.193
   * - clk_smp insertion, skew at ss, tt, ff (ns)
     - 1.666, 0.187; 0.933, 0.110; 0.645, 0.080
     - 1.573, 0.188; 0.884, 0.111; 0.613, 0.080
   * - clk_rd insertion, skew at ss, tt, ff (ns)
     - 1.219, 0.026; 0.667, 0.017; 0.454, 0.011
     - 1.135, 0.013; 0.617, 0.008; 0.421, 0.006
   * - clk_core gate outputs at ss, spread
     - 0.149 ns
     - 0.090 ns
   * - power of the workload run at tt
     - 119.36 mW
     - 119.94 mW
   * - worst static IR drop, % of 1.8 V
     - 0.368% (VGND), 0.323% (VPWR)
     - 0.261% (VGND), 0.316% (VPWR)
   * - hand-off views
     - ``handoff/``
     - ``handoff/compact/``
   * - sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS

The clock entries are the same pins with the same muxes at them, so the chip's clock trees meet the block as in the base variant.
At ss its clk_core insertion is 0.04 ns and its clk_rd insertion 0.08 ns shorter than the base variant's, which the chip's trees must allow for.
Its functional constraints differ from the base variant's only in the reference pins that the layout chose, and its shift constraints also list the spare flops of its four further islands (section Spare cells).
The port budgets count from the mean arrivals below, from sign-off's clock check of c44.

.. list-table::
   :header-rows: 1

   * - clock
     - ss: mean, largest deviation (ns)
     - tt: mean, largest deviation (ns)
     - ff: mean, largest deviation (ns)
   * - clk_core (80 port registers)
     - 3.080, 0.177
     - 1.725, 0.105
     - 1.175, 0.082
   * - clk_smp (66)
     - 1.419, 0.056
     - 0.799, 0.034
     - 0.554, 0.024
   * - clk_rd (42)
     - 1.086, 0.008
     - 0.595, 0.005
     - 0.406, 0.004
   * - scan_clk, shift mode (188)
     - 3.493, 0.663
     - 1.956, 0.364
     - 1.332, 0.221

In c44 the register furthest from the mean lies below it at every corner for clk_rd (``u_stream.rec_abort``), so it is clk_rd's earliest port register, and above it at every corner for clk_smp (``u_ingress.set_data[55]``) and for scan_clk in shift mode (``u_rst_rd.released``).
For clk_core it lies above the mean at ss (``u_bank7.prior_data[3]``) and below it at tt (``u_front.pair_path[1].total_a[2]``) and ff (``u_regs.wdata[10]``).
The IR analysis of c44 fed each net at the 140 ends of its 70 straps, and its largest drop leaves the chip 2.684% of the supply.
The sign-off runs of both variants are recorded in ``runs/signoff.csv``.

Sign-off status
---------------

The whole sign-off runs of release 1.9 with ``--record``, on the four builds named at the top of these notes, ended with these lines::

   SIGNOFF PASS etr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS etr-compact: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS etr90: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS etr-lp: 30 passed; not applicable: frozen, levels, faults, record

The record check was not applicable because those runs wrote their 16 figures each to ``runs/signoff.csv`` rather than comparing them.
In each run the lock check passed on 3 of 3 items and the rebuilt check found each of the 9 committed hand-off views of its configuration equal to the one just built.
All four configurations are therefore signed off.
``signoff/pending`` holds three rows of the project's own: the ECO stage's case on the compact outline and on the low-power revision (below), and the release runs' mutant check, which counts the main bench alone and catches 25 of 30 (README, section Status).
Sign-off holds every SRAM input to the SDC's design limit of 0.5 ns, at each corner and in both modes, with at most 0.328 ns at ss in base13 (``u_bank7.memory.u_sram/addr1[1]``), 0.355 ns in c44 (``u_bank3.memory.u_sram/addr0[1]``), 0.332 ns in g12 (``u_bank0.memory.u_sram/addr1[1]``) and 0.318 ns in lp12 (``u_bank5.memory.u_sram/addr0[2]``).

``make signoff`` also runs the project's own checks.
The clock reports, the SRAM slew report and the reset assertion check passed in all four runs, and the SRAM gate check and the port trace in lp12.
The ECO stage's test case passed in g12's run, and ``make signoff`` ended with an error for base13, c44 and lp12 on that case alone; on base13's layout the case passes since it takes the clock step's output, and the table below gives the outcome of each run.
After lp12's sign-off command, ``make signoff`` runs the revision's en_bank proof, whose result is given in the README (section Status).
Releases, with the commit and runs of each, are listed in the README's release table (README, Release).
The items below stand open or were not checked at all.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - figure
     - source
   * - trunk plan
     - the clock report agrees with the plan as revised after the RTL freeze, whose figures are measured on the released layouts, not with the plan committed at the freeze (Lympstone-ETR specification, RTL freeze)
     - base13, c44, g12 and lp12 clock reports
   * - signal integrity
     - not analysed
     -
   * - metal density
     - not checked, and the layout has no metal fill
     - base13, c44, g12 and lp12 sign-off
   * - SRAM layout
     - DRC and LVS treat the kit's SRAM as a black box
     - base13, c44, g12 and lp12 sign-off
   * - SRAM timing
     - estimates from the typical view at ss and ff
     - base13, c44, g12 and lp12 sign-off
   * - power and IR drop
     - estimates, with glitch power left out
     - base13, c44, g12 and lp12 sign-off
   * - RTL against the routed netlist
     - 431 of 21,090 compare points (435 in c44, 436 in g12, 429 of 21,102 in lp12) rest on 20,000 random cycles rather than a proof, with scan_en and test_mode held at 0 and the scan outputs not compared
     - base13, c44, g12 and lp12 sign-off
   * - ECO stage on a copy of the clock step's output with weakened drivers and bypassed hold delays (``make test-eco``)
     - The case ends with no misses in base13 and 8 in c44, BANK2's four clock leaf inputs at 0.46 ns at ss in each mode against the stage's aim of 0.45 ns, on clock nets that its repairs leave alone. In lp12 it ends with 88, 44 pins at ss in each mode over the revision's aim of 0.40 ns, with setup and hold met at every corner. On a copy taken before the clock step, base13's ``make signoff`` ended with 22 misses and g12's with none.
     - ``make signoff`` of each run, and base13's case run again after it
   * - timing models against flat timing
     - not compared
     - 
   * - capture cycles in shift mode across the FIFOs and synchronizers
     - not timed
     - shift constraints
   * - electromigration on the power grid
     - not judged
     -

Low-power revision
------------------

The revision, configuration ``etr-lp``, is the 75 MHz block on the base outline with sixteen SRAM port gates added to clk_core (``doc/specification.rst``, section Low-power revision).
Its layout is run lp12, whose sign-off is given in section Sign-off status.
Its ECO stage aims slew repairs at 0.40 ns, further inside the 0.5 ns limit than the other configurations' 0.45 ns.
Its views are in ``handoff/etr-lp/`` (``make handoff VARIANT=etr-lp``).
In lp12 every output is the same as that of the base configuration in every cycle of every bench run (``make port-trace``), so the workload run ends at the same time.
The workload draws 93.09 mW at tt in lp12's sign-off run, against the revision's goal of 100 mW.
The SRAMs take 46.73 mW of it, and the clock network, the registers and the combinational logic 19.96, 20.43 and 5.97 mW.
Its worst static IR drop is 0.295% of 1.8 V on VGND and 0.249% on VPWR.

The chip sees these differences from the base outline and no others:

- The pins, their edges and positions, the supplies and the scan chains equal those of sections Pins, Supplies and power grid, and Test mode and scan line for line. The revision's tables were generated from run lp12 (``make integration-tables VARIANT=etr-lp RUN=lp12``).
- The port budgets are those of section Port budgets. The functional constraints differ from the base outline's only in the reference pins that the layout chose, and the shift constraints also in the netlist's names of the pins that their exceptions list.
- The pin loads are the layout's own, as its timing models give them.
- The clock entries are those of the base outline, and the insertion is below.

.. list-table:: Clock insertion and skew of run lp12, from the clock reports in ``handoff/etr-lp/``
   :header-rows: 1

   * - clock
     - ss: insertion, skew (ns)
     - tt: insertion, skew (ns)
     - ff: insertion, skew (ns)
   * - clk_core
     - 3.502, 0.397
     - 1.954, 0.257
     - 1.331, 0.189
   * - clk_smp
     - 1.689, 0.219
     - 0.946, 0.131
     - 0.656, 0.098
   * - clk_rd
     - 1.336, 0.033
     - 0.737, 0.021
     - 0.505, 0.014

At ss its 25 gate outputs lie within 0.063 ns of each other, 92.7% of the clk_core flops are behind a gate, and the report agrees with the revision's plan at all 80 of its points.


90 MHz speed grade
------------------

The 90 MHz grade runs clk_core at 11.111 ns and clk_smp at 11.905 ns, on the base outline and with release 1.9's function.
Its views are in ``handoff/etr90/`` (``make handoff VARIANT=etr90``), and its layout is run g12, whose pins, supplies, outline and scan chains are those of base13 (section Pins, supplies and scan chains of the grade), while its loads and timing are its own.

.. list-table:: Clock insertion and skew of run g12, from the clock reports in ``handoff/etr90/``
   :header-rows: 1

   * - clock
     - sinks
     - ss: insertion, skew (ns)
     - tt: insertion, skew (ns)
     - ff: insertion, skew (ns)
   * - clk_core
     - 6,178
     - 3.479, 0.399
     - 1.948, 0.279
     - 1.338, 0.219
   * - clk_smp
     - 619
     - 1.620, 0.177
     - 0.907, 0.103
     - 0.627, 0.074
   * - clk_rd
     - 63
     - 1.336, 0.013
     - 0.732, 0.008
     - 0.498, 0.005

At ss the gate outputs lie within 0.076 ns of each other, 92.7% of the clk_core flops are behind a gate, and the report agrees with the grade's plan at all 32 of its points (``doc/clocking.rst``, section 90 MHz speed grade).
Each clock pin drives one cell input and presents 4.2 to 4.5 fF at ss (scan_clk 9.7 fF).
The mean arrivals at the port registers, which the port budgets count from, are given below from sign-off's clock check of run g12, with the deviation of the register furthest from the mean.
For clk_core (``u_regs.wdata[10]``), clk_rd (``u_rec_fifo.rptr[3]``) and scan_clk in shift mode (``u_smp_fifo.store[2][19]``) that register lies below the mean at every corner, so it is the earliest, and for clk_smp (``u_ingress.set_data[54]``) it lies above.

.. list-table::
   :header-rows: 1

   * - clock
     - ss: mean, furthest (ns)
     - tt: mean, furthest (ns)
     - ff: mean, furthest (ns)
   * - clk_core (80 port registers)
     - 3.114, 0.181
     - 1.741, 0.149
     - 1.189, 0.121
   * - clk_smp (66)
     - 1.483, 0.055
     - 0.834, 0.032
     - 0.577, 0.023
   * - clk_rd (42)
     - 1.246, 0.007
     - 0.689, 0.004
     - 0.471, 0.003
   * - scan_clk, shift mode (188)
     - 3.524, 0.487
     - 1.971, 0.271
     - 1.344, 0.181

The port budgets in ns are those of the 75 MHz grade, so the chip keeps the same delays outside the block, and the period left for the block's own logic shrinks.

.. list-table:: Port budgets at 90 MHz, as the chip sees them
   :header-rows: 1

   * - ports
     - clock
     - chip side (ns, min and max)
     - left to the block (ns)
   * - reg_req, reg_we, reg_addr, reg_wdata
     - clk_core, 11.111 ns
     - input 0.0 and 5.3
     - 5.81 less the 0.333 ns uncertainty
   * - reg_ack, reg_rdata, sts_busy, sts_lock, sts_irq
     - clk_core
     - output 0.0 and 6.0
     - 5.11 less the uncertainty, 4.78 ns
   * - smp_valid, smp_ch0 to smp_ch3, smp_tag
     - clk_smp pin, 11.905 ns
     - input 1.0 and 6.0
     - 5.91 less the 0.357 ns uncertainty
   * - rec_ready
     - clk_rd, 20 ns
     - input 0.0 and 8.0
     - unchanged
   * - rec_valid, rec_data, rec_last
     - clk_rd
     - output 0.0 and 9.0
     - unchanged

At ss in functional mode the output with least setup slack is reg_ack (+2.997 ns), and every path meets hold at ff, the least on an output being reg_rdata[22] at +0.328 ns (run g12, ``make signoff VARIANT=etr90``).
The workload run draws 142.13 mW at tt with both clocks of the grade, and the static IR drop at 6 mW per SRAM is 0.44% on VGND and 0.39% on VPWR.
Each timing model of the grade is written with its own corner's SRAM derate (``doc/clocking.rst``, section 90 MHz speed grade).
``handoff/etr90/etr_func.sdc`` names no corner, so it carries both derates: 2.42 late and 0.495 early on the SRAM cells' delays (2.2 and 0.55 with the 1.10 and 0.90 of every cell delay), and 2.2 on their checks.
A chip timer that reads it for flat timing applies both at every corner, which is pessimistic at tt.

Pins, supplies and scan chains of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make integration-tables VARIANT=etr90 RUN=g12`` writes the grade's tables from the abstract and routed DEF of g12 to ``doc/*_etr90.rst.inc``.
Its pin, supply and scan chain tables equal base13's line for line, apart from the heading comment, so the tables of sections Pins, Test mode and scan, and Supplies and power grid above hold for the grade.


Read hold
---------

Each SRAM's read clock pin is set after the flops that capture its read data (Clock distribution, section Read hold), so that a read rests on no more than 0.10 ns of an output hold that the macro's view does not give, an estimate.
In every configuration the ECO stage's clock step does this, and the chip sees it only as part of clk_core's insertion, which the tables above include.
The clock reports give each macro's read-hold reliance with its worst capture flop in both modes, and the worst of each run at each corner is below.

.. list-table:: Worst read-hold reliance, from the clock reports of each run (ns)
   :header-rows: 1

   * - configuration
     - run
     - ss
     - tt
     - ff
   * - base
     - base13
     - -0.033
     - +0.011
     - +0.019
   * - compact
     - c44
     - -0.065
     - +0.006
     - +0.011
   * - 90 MHz
     - g12
     - -0.106
     - -0.029
     - -0.005
   * - low-power
     - lp12
     - +0.025
     - +0.054
     - +0.062
