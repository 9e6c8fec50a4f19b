Integration notes
=================

Lympstone-ETR is delivered to the chip as one hard block, ``etr``, on sky130hd.
It contains the eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, the power grid up to met5 and the clock trees, and it is placed as one macro in the chip floorplan.
The sample port on the west edge faces the sampler front end, the record stream on the east edge faces the host bridge, and the register port and status outputs leave on the north edge at its west end.
clk_core comes from the chip PLL and enters at the south-west corner, and the test controls and the scan chain ends sit on the south edge.

Each figure below names the run that made it.
For release 1.2 that is run base7, the routed layout built from the files of commit ``c0d36f7`` at eight threads, and run c38 for the compact outline, built from the same files (section Compact outline).
The layout keeps the design limit of 0.5 ns of transition in both modes, each clock pin driving one cell input, the wide rule ``clock_trunk`` on every clock net from the muxes and gates down to the branches, and the ECO stage's clock step on the routed parasitics (run records "r13: the 0.5 ns transition limit, and the stitching loop that stalled it" and "r13: clock balance on the routed layout, clock pin loads and the wide rule").
The ECO stage reads and repairs slew with test_mode free and 10% inside the 0.5 ns limit, and every extraction of the project gives each cut layer the kit's nominal resistance (run record "r14 and r15: gates that keep their load, slew on constant nets, and the recorded sign-off of release 1.0.1").
Release 1.2 puts FRONT's flops beside the SRAM array behind a copy of FRONT's gate, as region FRONT_ARRAY (run record "f1: FRONT's regions by place"), and repairs the placed wires in place of the placement's repeaters (run record "p1: repair on the placed wires in place of the placement's repeaters").
It also adds islands of spare cells (section Spare cells), repairs antennas with diodes alone, and places each region delay of the clock step beside the loads of the inverter that the region's gate drives (run record "c33 to c38 and base3 to base7: compact channels, compact clock and antenna repair").
Figures of the whole layout come from the whole sign-off run of base7 with ``--record``, which ended SIGNOFF PASS with nothing pending.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - outline
     - 2,677.66 by 2,235.84 um (5.987 mm2)
     - base7 abstract
   * - core
     - 2,657.42 by 2,214.08 um, 10.12 um inside the west and east edges and 10.88 um inside the south and north edges
     - base7
   * - cells as placed, spares included
     - 39,242, with 505,310 um2 of standard-cell area
     - base7 sign-off, placement check
   * - utilization of the core by cells, taps and macros
     - 48.3% routed
     - base7 sign-off, placement check

Pins
----

Signal pins lie on all four edges, on met3 on the west and east edges and on met2 on the north and south edges.
Each pin was placed at a planned position and moved to the nearest routing track, so neighbouring pins of a bus are not exactly evenly spaced.
Positions are measured from the south-west corner of the outline.
The tables are generated from the abstract and the routed DEF of base7 by ``make integration-tables RUN=base7``, which runs ``scripts/integration_tables.py``.
The pins of base7 lie at the same positions as those of r15.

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
The loads below are from the clock report's section "clock pins" at ss of base7, with the pin's net extracted with the kit's maximum rules.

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
     - 9.8
     - ``clock_scan_head/A``

At tt and ff the same pins present 4.1 to 9.7 fF and 4.0 to 9.7 fF.

Insertion delay
~~~~~~~~~~~~~~~

The figures below are from the clock reports (``make clock-report``) on the routed layout of base7 at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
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
     - 3.377, 0.399
     - 1.890, 0.227
     - 1.294, 0.165
   * - clk_smp
     - 619
     - 1.675, 0.224
     - 0.942, 0.133
     - 0.654, 0.099
   * - clk_rd
     - 63
     - 1.378, 0.046
     - 0.761, 0.027
     - 0.524, 0.021

Every report passes the limits that it checks.
At ss clk_core meets the insertion limit of 3.6 ns (Lympstone-ETR specification, Clock distribution), its gate outputs lie within 0.037 ns of each other, and 92.5% of its flops (5,496 of 5,943) are behind a regional gate.
The ss report also agrees with the revised trunk plan, in its figures of release 1.2, at all 32 of its points (Clock distribution, Budget), while the tt and ff reports are not compared with the plan, whose figures are at ss.
The ECO stage's clock step puts a region's delay beside the loads of the inverter that the region's gate drives, so each gate keeps its load and the routed wire to those loads keeps its parasitics, and every report lists no delay ahead of a gate.
scan_clk reaches each flop through the tree of the flop's functional clock, and the clock reports give no figure for it.

Port budgets count from the mean clock arrival at the block's port registers, so the chip register at the other end of a port path is taken to be clocked at that mean.
For the budgets to hold as they stand, the chip's tree must deliver clk_core and clk_rd to the block's pins earlier than to the chip registers on those interfaces, by the block's mean arrival at its port registers.
On top of the skew of its own tree, the chip must allow for the spread of the block's port registers around that mean, which is the largest deviation in the table below.
At ss that is 0.188 ns for clk_core, 0.033 ns for clk_rd and 0.563 ns for scan_clk in shift mode.
The sample port is timed from the clk_smp pin itself, so the front end needs no such offset.

Sign-off's clock check reports the mean arrival at the port registers of each clock at all three corners, and the register that lies furthest from that mean.
In base7 that register lies below the mean of its clock at ss for every clock, so it is also the earliest there.
At tt and ff the same holds for every clock but clk_smp, whose register furthest from the mean (``u_ingress.set_data[46]``) lies above it.
The figures come from the sign-off timing of base7 and differ from the clock reports' late arrivals, so the two sets should not be mixed.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - ss: mean, largest deviation (ns)
     - tt: mean, largest deviation (ns)
     - ff: mean, largest deviation (ns)
   * - clk_core
     - 80
     - 3.033, 0.188
     - 1.704, 0.104
     - 1.164, 0.078
   * - clk_smp
     - 66
     - 1.537, 0.029
     - 0.866, 0.017
     - 0.602, 0.013
   * - clk_rd
     - 42
     - 1.277, 0.033
     - 0.707, 0.019
     - 0.487, 0.015
   * - scan_clk, shift mode
     - 188
     - 3.437, 0.563
     - 1.930, 0.3165
     - 1.317, 0.210

The earliest port registers at ss are these.

.. list-table::
   :header-rows: 1

   * - clock
     - earliest port register
     - arrival at ss (ns)
   * - clk_core
     - ``u_seq.sts_lock`` (also at tt, ``u_smp_fifo.u_sync_to_r.q[0]`` at ff)
     - 2.845
   * - clk_smp
     - ``u_ingress.set_data[0]``
     - 1.508
   * - clk_rd
     - ``u_rec_fifo.rptr[3]``
     - 1.244
   * - scan_clk, shift mode
     - ``u_ingress.set_data[0]``
     - 2.875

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

Every flop is a scan flop, and six chains are stitched by location after placement.
In release 1.3 the three flops of the metal-only change are on no chain (``flow/README.rst``, section Release 1.3 ECO), so the chains and their lengths are those of release 1.2.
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

The chains below are counted from the routed DEF of base7, and they are the same in c38 but for the place of chain 5's pins (section Compact outline).

.. include:: integration_chains.rst.inc

The chains are used in this order:

#. Raise test_mode and keep it static for the whole test. Hold rst_core_n, rst_smp_n and rst_rd_n high, because in test mode they clear the flops directly. The shift simulation also held the functional clocks at 0.
#. Raise scan_en.
#. Shift all six chains together on scan_clk. A load takes as many cycles as the longest chain has flops (1,486 in base7), and the shorter chains are padded at their scan_in end.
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

The static IR analysis of the base7 sign-off run drew the power of the workload run from the 162 feed points of each net.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - drop, % of 1.8 V
     - place
   * - VPWR
     - 5.87 mV
     - 0.326%
     - clock stem inverter ``clock_stem_bank1_3``, at 1381.38, 1308.32 um
   * - VGND
     - 6.68 mV
     - 0.371%
     - clock branch inverter ``clock_branch_bank1_25``, at 1397.94, 1321.92 um

The specification's limit of 3% per rail covers the whole path from the chip's supply to a cell, because the drops of the chip and of the block add.
The block takes at most 0.371 points of it on either rail in base7, which leaves at most 2.629% (47.3 mV at 1.8 V) for the chip grid, the package and the chip's supply up to the ends of the straps.

The power of the block over 150.9 us of the bench run ``workload`` (2,048 sample sets back to back with tracking on, and a full readout) is 118.24 mW at tt_025C_1v80 in the base7 sign-off run.

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
   * - SRAMs
     - 72.72
   * - clock network
     - 20.03
   * - registers
     - 20.63
   * - combinational logic
     - 4.86
   * - total
     - 118.24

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
The figures below were read from the routed DEFs of base7 and c38 by ``scripts/nearest_spares.py --summary``.
The islands were first added in run s1 on the layouts of release 1.1 (``runs/s1_spare_cells.rst``), and c38 has fewer of them than s1's compact layout had.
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
   * - base (base7)
     - 63
     - 1,134
     - 10,641.5
     - 2.11%
     - 6.03
     - 2.65%
   * - compact (c38)
     - 68
     - 1,224
     - 11,486.0
     - 2.23%
     - 6.51
     - 2.82%

At tt the leakage of all standard cells is under 0.25 uW (228.1 nW in base7, 231.3 nW in c38), against the block's 118.24 mW in base7, so the spares' 6.03 nW (6.51 nW in c38) does not show in sign-off's power figure.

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

The committed views are those of the base7 layout, and those in ``handoff/compact/`` are those of c38.
Release 1.3's views, of the metal-only change of base7 and c38 that adds IRQ_STATUS and IRQ_ENABLE bit 6, are in ``handoff/eco1/`` and ``handoff/eco1/compact/``, under the same names, made by ``make eco1-handoff``.
Its pins, supplies, outline and clock entries are those of release 1.2, and its LEF equals release 1.2's, so a chip top takes it in place of release 1.2's by its timing models and constraints alone; the constraints differ from release 1.2's only in the register whose clock pin the port budgets refer to, the one nearest the mean clock arrival (``runs/eco1_sat_irq.rst``).
Sign-off's rebuilt check compares each of them with the view just built from the same files, and requires the Liberty figures to agree within 1% and every other file to be equal.
A change that moves the layout or the constraints therefore fails that check until ``make views handoff`` has been run and the new views have been committed.

The views hold no date, no path of the build folder, no host name and no run time, so a rebuild of the same layout gives the same bytes.
This was shown on r15, where a checkout of commit ``39efab0``, whose layout files are those of ``f715bbf``, built from an empty build folder with ``make views THREADS=4``, gave every committed view byte for byte.
For release 1.2 a clean clone of commit ``c0d36f7`` with an empty build folder rebuilt both layouts with ``make signoff`` and ``make signoff VARIANT=compact``: their routed DEFs equal base7's and c38's byte for byte, and the rebuilt check of each run found every committed view equal to the one just built (``runs/release_1.2.rst``).
The DEF and GDS of each build have the SHA-256 sums that its whole sign-off run read.

``make views`` also builds the large views below from the committed files, and they are not committed.
They are large, and by the requirements of the project netlists, routed databases, GDS, SPEF and logs are kept out of the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 48

   * - view
     - file in ``build/flow``
     - size in base7
     - contents and what it leaves out
   * - layout
     - ``etr.gds``, ``etr.def``
     - 106 MB, 97 MB
     - The whole layout with the kit's SRAM layout merged in, and the pins copied to the drawing datatype of their layers. It has no metal fill for density, and the GDS carries zero dates.
   * - netlist
     - ``etr.v``
     - 25 MB
     - The routed netlist without supply pins. It still holds the 370,455 fill and 45,887 tap instances, because these cells have no Liberty view and so escape the writer's list of cells to leave out.
   * - parasitics
     - ``etr.spef``
     - 60 MB
     - One extraction with the kit's nominal RC rules, including coupling capacitance. The slow and fast corners are not extracted into this view.
   * - database
     - ``results/sky130hd/etr/eco/6_final.odb``
     - 212 MB
     - The routed and filled database of the ECO stage, from which every other view is written.
   * - SRAM slew
     - ``sram_slew.txt``
     - 2 kB
     - The slew at every SRAM input at ss against the SRAM view's default limit of 0.5 ns, on the clock report's extraction. Sign-off holds the same pins to the same limit, so this report is a cross-check of the block rather than a view for the chip.

The last steps of ``make views`` are the clock reports at the three corners and the SRAM slew report, and it ends in an error if any of them finds a miss.
On base7 every report passes, the SRAM inputs with at most 0.381 ns of slew at ss against 0.5 ns (``u_bank2.memory.u_sram/addr1[7]``), and so does every report on c38, with at most 0.372 ns (``u_bank6.memory.u_sram/addr1[0]``).

No comparison of the timing models with flat timing was run for release 1.2, so the models of base7 and c38 have not been checked that way.
The last such check was made on r15, whose models agreed with flat timing of r15 within 2 ps when neither side had input drivers, and within 3 ps when both had them (run record "r15: timing models against flat timing", ``runs/models_r15.rst``).
None of the views carries signal integrity, and no crosstalk analysis was run on the block.
The SRAM has a typical timing view only, and the block was timed at ss and ff with that view and 10% derates on the SRAM delays, so any figure on a path through an SRAM is an estimate.

Compact outline
---------------

A chip floorplan that needs a smaller block can take the compact variant of the same netlist, release 1.2's layout c38 (run record "c33 to c38 and base3 to base7: compact channels, compact clock and antenna repair").
``make views VARIANT=compact`` builds its hand-off views under the same names in ``build/flow-compact``, and ``make handoff VARIANT=compact`` copies the abstract, the timing models, both modes' constraints and the three clock reports into ``handoff/compact/``.
Figures of the base variant are those of base7, those of the compact variant those of c38, each from its clock reports and its whole sign-off run with ``--record``.

.. list-table::
   :header-rows: 1

   * - item
     - base variant (base7)
     - compact variant (c38)
   * - outline
     - 2,677.66 by 2,235.84 um (5.987 mm2)
     - 2,320.70 by 1,933.92 um (4.488 mm2)
   * - core
     - 2,657.42 by 2,214.08 um
     - 2,300.46 by 1,912.16 um, with the same margins
   * - cells as placed, spares included
     - 39,242, with 505,310 um2 of standard-cell area
     - 39,227, with 514,502 um2 of standard-cell area
   * - utilization of the core by cells, taps and macros
     - 48.3% routed
     - 64.2% routed
   * - pins
     - as listed under Pins
     - the same groups on the same edges, layers and pitches, at the same distance from the west or south end of their edge; chain 5's pins, 300 um from the east end, move with the narrower outline
   * - met5 straps
     - ends at x = 10.62 um and 2,667.04 um
     - same pitch and offset, ends at x = 10.62 um and 2,310.08 um
   * - clock pin loads at ss (clk_core, clk_smp, clk_rd, scan_clk)
     - 4.5, 4.4, 4.2, 9.8 fF, one cell input each
     - 4.6, 4.3, 4.9, 9.9 fF, one cell input each
   * - clk_core insertion, skew at ss, tt, ff (ns)
     - 3.377, 0.399; 1.890, 0.227; 1.294, 0.165
     - 3.403, 0.404; 1.896, 0.226; 1.295, 0.157
   * - clk_smp insertion, skew at ss, tt, ff (ns)
     - 1.675, 0.224; 0.942, 0.133; 0.654, 0.099
     - 1.690, 0.304; 0.952, 0.181; 0.654, 0.126
   * - clk_rd insertion, skew at ss, tt, ff (ns)
     - 1.378, 0.046; 0.761, 0.027; 0.524, 0.021
     - 1.132, 0.015; 0.616, 0.009; 0.419, 0.006
   * - clk_core gate outputs at ss, spread
     - 0.037 ns
     - 0.129 ns
   * - power of the workload run at tt
     - 118.24 mW
     - 119.83 mW
   * - worst static IR drop, % of 1.8 V
     - 0.371% (VGND), 0.326% (VPWR)
     - 0.263% (VGND), 0.305% (VPWR)
   * - hand-off views
     - ``handoff/``
     - ``handoff/compact/``
   * - sign-off
     - SIGNOFF PASS, nothing pending
     - SIGNOFF PASS, nothing pending

The clock entries are the same pins with the same muxes at them, so the chip's clock trees meet the block as in the base variant.
At ss its clk_core insertion is 0.03 ns longer and its clk_rd insertion 0.25 ns shorter, which the chip's trees must allow for.
The IR analysis of c38 fed each net at the 140 ends of its 70 straps, and its largest drop leaves the chip 2.695% of the supply.
The sign-off runs of both variants are recorded in ``runs/signoff.csv`` and in the run record "c33 to c38 and base3 to base7: compact channels, compact clock and antenna repair".

Sign-off status
---------------

The whole sign-off runs of release 1.2 with ``--record``, on the builds of base7 and c38 from the files of commit ``c0d36f7`` at eight threads, ended with these lines::

   SIGNOFF PASS etr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS etr-compact: 30 passed; not applicable: frozen, levels, faults, record

The record check was not applicable because those runs wrote their 16 figures each to ``runs/signoff.csv`` rather than comparing them.
In each run the lock check passed on 3 of 3 items and the rebuilt check found each of the 9 committed hand-off views of its variant equal to the one just built.
Nothing is pending for either outline, and ``signoff/pending`` is empty.
Sign-off holds every SRAM input to the SDC's design limit of 0.5 ns, at each corner and in both modes, with at most 0.363 ns at ss in base7 (``u_bank2.memory.u_sram/addr1[7]``) and 0.383 ns in c38 (``u_bank6.memory.u_sram/addr1[0]``).
The release runs from a clean clone of the same commit passed on both outlines (``runs/release_1.2.rst``).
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
     - base7 and c38 clock reports
   * - signal integrity
     - not analysed
     -
   * - metal density
     - not checked, and the layout has no metal fill
     - base7 and c38 sign-off
   * - SRAM layout
     - DRC and LVS treat the kit's SRAM as a black box
     - base7 and c38 sign-off
   * - SRAM timing
     - estimates from the typical view at ss and ff
     - base7 and c38 sign-off
   * - power and IR drop
     - estimates, with glitch power left out
     - base7 and c38 sign-off
   * - RTL against the routed netlist
     - 408 of 20,421 compare points (406 in c38) rest on 20,000 random cycles rather than a proof, with scan_en and test_mode held at 0 and the scan outputs not compared
     - base7 and c38 sign-off
   * - timing models against flat timing
     - not compared for base7 and c38, and within 3 ps on r15
     - r15 model check
   * - capture cycles in shift mode across the FIFOs and synchronizers
     - not timed
     - shift constraints
   * - electromigration on the power grid
     - not judged
     -

Low-power revision
------------------

Release 1.5 adds a low-power revision of the 75 MHz block, configuration ``etr-lp``, on the base outline and with release 1.3's function.
Every output is the same as release 1.3's in every cycle (``make port-trace``), and the workload run ends at the same time.
Its views are in ``handoff/etr-lp/`` (``make handoff VARIANT=etr-lp``).
Its layout is a new implementation, run lp7, with sixteen SRAM port gates added to clk_core (``doc/specification.rst``, section Low-power revision).

.. csv-table:: Power of the workload at tt, sign-off's power check (mW)
   :header: "group", "release 1.3 (base, lp0)", "revision (lp7)"

   "internal", "57.94", "32.00"
   "switching", "20.19", "20.21"
   "leakage", "0.14", "0.14"
   "fixed SRAM figure (8 x 5 mW)", "40.00", "40.00"
   "clock network", "20.04", "20.06"
   "sequential", "20.64", "20.61"
   "combinational", "4.86", "4.90"
   "macro", "72.72", "46.78"
   "total", "118.27", "92.35"
   "energy of the run (nJ)", "17,851", "13,940"

The power by phase below shares each clock region's power over the phases by the cycles in which its clock runs (``make phase-power``), so it is an estimate by proportion, not a power analysis of each phase.

.. include:: integration_power_etr-lp.rst.inc

The chip sees these changes and no others:

- The pins, their edges and positions, the supplies and the scan chains equal those of the 90 MHz grade line for line (``make integration-tables VARIANT=etr-lp RUN=lp7``), so release 1.3's three flops are on chains 0, 1 and 3, as in the grade.
- The port budgets are release 1.3's. The SDC files differ only in the reference pins that the layout chose.
- The pin loads are the new layout's own. The largest input is 0.062 pF at tt (0.061 pF in release 1.3), and no pin moved by more than 0.074 pF.
- The clock entries are those of release 1.3, and the insertion is below.

.. list-table:: Clock insertion and skew of run lp7, from the clock reports in ``handoff/etr-lp/`` (release 1.3 base in brackets)
   :header-rows: 1

   * - clock
     - ss: insertion, skew (ns)
     - tt: insertion, skew (ns)
     - ff: insertion, skew (ns)
   * - clk_core
     - 3.454, 0.404 (3.377, 0.399)
     - 1.935, 0.246 (1.890, 0.227)
     - 1.311, 0.178 (1.294, 0.165)
   * - clk_smp
     - 1.699, 0.267 (1.675, 0.224)
     - 0.956, 0.160 (0.942, 0.133)
     - 0.662, 0.117 (0.654, 0.099)
   * - clk_rd
     - 1.388, 0.087 (1.378, 0.046)
     - 0.767, 0.050 (0.761, 0.027)
     - 0.521, 0.040 (0.524, 0.021)


90 MHz speed grade
------------------

Release 1.4 adds a speed grade of the block with clk_core at 11.111 ns and clk_smp at 11.905 ns, on the base outline and with release 1.3's function.
Its views are in ``handoff/etr90/`` (``make handoff VARIANT=etr90``), and its pins, supplies, outline and pin edges are those of the base outline, placed by the same script.
Its layout is a new implementation, run g3, so its pin positions, loads and timing are its own (``runs/release_1.4.rst``).

.. list-table:: Clock insertion and skew of run g3, from the clock reports in ``handoff/etr90/``
   :header-rows: 1

   * - clock
     - sinks
     - ss: insertion, skew (ns)
     - tt: insertion, skew (ns)
     - ff: insertion, skew (ns)
   * - clk_core
     - 5,962
     - 3.341, 0.396
     - 1.859, 0.223
     - 1.272, 0.171
   * - clk_smp
     - 619
     - 1.775, 0.319
     - 0.992, 0.182
     - 0.681, 0.126
   * - clk_rd
     - 63
     - 1.308, 0.021
     - 0.716, 0.014
     - 0.487, 0.010

Each clock pin drives one cell input and presents 4.4 to 4.7 fF at ss (scan_clk 9.8 fF).
The mean arrivals at the port registers, which the port budgets count from, are given below from sign-off's clock check of run g3, with the register furthest from the mean.

.. list-table::
   :header-rows: 1

   * - clock
     - ss: mean, furthest (ns)
     - tt: mean, furthest (ns)
     - ff: mean, furthest (ns)
   * - clk_core (80 port registers)
     - 3.018, 0.164
     - 1.686, 0.101
     - 1.148, 0.084
   * - clk_smp (66)
     - 1.589, 0.028
     - 0.896, 0.017
     - 0.622, 0.013
   * - clk_rd (42)
     - 1.212, 0.013
     - 0.668, 0.009
     - 0.456, 0.006
   * - scan_clk, shift mode (188)
     - 3.427, 0.488
     - 1.916, 0.264
     - 1.304, 0.171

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

At ss in functional mode the output with least setup slack is reg_rdata[14] (+3.367 ns), and every port path meets hold at ff, the least being reg_rdata[30] at +0.254 ns (run g3, ``make signoff VARIANT=etr90``).
The workload run draws 141.6 mW at tt with both clocks of the grade, and the static IR drop at 6 mW per SRAM is 0.44% on VGND and 0.39% on VPWR.
Each timing model of the grade is written with its own corner's SRAM derate (``doc/clocking.rst``, section 90 MHz speed grade).
``handoff/etr90/etr_func.sdc`` names no corner, so it carries both derates: 2.42 late and 0.495 early on the SRAM cells' delays (2.2 and 0.55 with the 1.10 and 0.90 of every cell delay), and 2.2 on their checks.
A chip timer that reads it for flat timing applies both at every corner, which is pessimistic at tt.

Pins, supplies and scan chains of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make integration-tables VARIANT=etr90 RUN=g3`` writes the grade's tables from the abstract and routed DEF of g3 to ``doc/*_etr90.rst.inc``.
Its pin and supply tables equal base7's line for line, apart from the heading comment, so the tables of sections Pins and Supplies and power grid above hold for the grade.
Its scan chains have the same ports as base7's. Chains 0, 1 and 3 have one flop more each, three in all: the three flops of release 1.3's change (``u_seq.sat_any``, ``u_seq.irq_enable_sat`` and ``u_seq.irq_status[6]``), which join no chain in the 75 MHz layouts, take their scan input from a neighbouring flop in g3's netlist like every other flop:

.. include:: integration_chains_etr90.rst.inc


Release 1.6: read hold
----------------------

Release 1.6 sets each SRAM's read clock pin after the flops that capture its read data (Clock distribution, section Read hold), so that a read rests on no more than 0.10 ns of an output hold that the macro's view does not give, an estimate.
On the base and compact outlines it is an ECO of release 1.3's layouts, ``etr-eco2`` and ``etr-eco2-compact``, whose views are in ``handoff/eco2/`` and ``handoff/eco2/compact/``; the views of releases 1.2 and 1.3 stay as released.
The 90 MHz grade and the low-power revision are new layouts of the same designs, with their views in ``handoff/etr90/`` and ``handoff/etr-lp/`` as before.
Pins, supplies, scan chains, the port budgets and the clock entries do not change, and clk_smp and clk_rd keep their insertion.
clk_core gets later read clock pins, which the chip sees only as a longer insertion:

.. list-table:: clk_core insertion and skew from the clock reports of the hand-off views (release 1.5 in brackets)
   :header-rows: 1

   * - configuration
     - ss: insertion, skew (ns)
     - tt: insertion, skew (ns)
     - ff: insertion, skew (ns)
   * - base, ``etr-eco2``
     - 3.409, 0.431 (3.377, 0.399)
     - 1.898, 0.239 (1.890, 0.227)
     - 1.294, 0.167 (1.294, 0.165)
   * - compact, ``etr-eco2-compact``
     - 3.457, 0.459 (3.403, 0.404)
     - 1.924, 0.254 (1.896, 0.226)
     - 1.305, 0.167 (1.295, 0.157)
   * - 90 MHz, ``etr90``
     - 3.414, 0.471 (3.341, 0.396)
     - 1.900, 0.264 (1.859, 0.223)
     - 1.289, 0.188 (1.272, 0.171)
   * - low-power, ``etr-lp``
     - 3.479, 0.429 (3.454, 0.404)
     - 1.937, 0.247 (1.935, 0.246)
     - 1.313, 0.180 (1.311, 0.178)

The timing models carry the new insertion. The SDC files of the two ECOs equal release 1.3's, and those of the grade and the revision differ from release 1.5's only in the reference pins that the layouts chose.
The read-hold reliance of each macro is in the clock reports of the views, and ``runs/r16_read_hold.rst`` gives it by corner.
