Clock distribution
==================

clk_core enters at the south-west corner and passes its clock mux (``u_mux_core``) beside the pin.
The mux drives one root buffer, and the root buffer drives one trunk branch to each of the eight regional clock gates and two branches to the ungated sinks.
Every branch is a chain of ``clkbuf_16`` on met3 and met4 at twice the width and twice the spacing of the layers' own rule.
Below each gate, and below each ungated tap, the tree builder makes a local tree with no skew on purpose.
clk_smp and clk_rd get local trees at their own edges.
``flow/clock_trunk.tcl`` builds the trunk before the tree builder runs, and ``flow/clock_balance.tcl`` evens out the arrivals after it.
Both find the gates, muxes and sinks by query.

Regions and taps
----------------

Each gate is placed in the middle of the span of its sinks (flops and SRAM clock pins), ignoring the outer twentieth of them on each side.
Where that point falls on a macro or its keep-out, the gate moves to the nearest macro edge, which for BANK1 and BANK2 is the channel between the two SRAM columns.
The ungated sinks (``u_seq``, the clk_core sides of both FIFOs and ``u_rst_core``) are split at the middle of the SRAM array into a west and an east tap.

.. list-table::
   :header-rows: 1

   * - region
     - gate
     - flops
     - SRAM clock pins
     - tap (um)
     - trunk length (um)
     - trunk stages
   * - CORR
     - u_gate_corr
     - 2,608
     - 0
     - 282, 1262
     - 1,499
     - 2
   * - FRONT
     - u_gate_front
     - 845
     - 0
     - 880, 1094
     - 1,929
     - 2
   * - CSR
     - u_gate_csr
     - 100
     - 0
     - 409, 1695
     - 2,058
     - 3
   * - OUT
     - u_gate_out
     - 87
     - 0
     - 1562, 1070
     - 2,587
     - 3
   * - BANK0
     - u_gate_bank0
     - 464
     - 4
     - 1237, 1580
     - 2,772
     - 3
   * - BANK1
     - u_gate_bank1
     - 464
     - 4
     - 1368, 1316
     - 2,639
     - 3
   * - BANK2
     - u_gate_bank2
     - 464
     - 4
     - 1368, 824
     - 2,147
     - 3
   * - BANK3
     - u_gate_bank3
     - 464
     - 4
     - 1257, 558
     - 1,768
     - 2
   * - ungated, west
     - none
     - 251
     - 0
     - 518, 1281
     - 1,753
     - 2
   * - ungated, east
     - none
     - 196
     - 0
     - 2170, 993
     - 3,117
     - 4

The gated regions hold 5,496 of the 5,943 clk_core flops (92.5%).
Tap positions and stage counts follow the placement, so the script prints them at every run, and the clock report lists the stages that were built.

Trunk pitch
-----------

The repeater pitch comes from the ss Liberty (``ss_100C_1v60``) and the met4 figures of the platform.
``clkbuf_16`` has 7.45 fF of input capacitance, about 0.165 ns of delay unloaded and about 1.03 kOhm of drive (0.63 ns over the 0.61 pF between the Liberty's load points of 0.18 and 0.79 pF).
A met4 wire at twice the width has about 0.078 Ohm/um and 0.16 fF/um.
The wire's own RC is small against the buffer, so the pitch is set by the slew at the next buffer's input.
At 1,000 um the load is about 0.17 pF, which gives about 0.27 ns of slew at ss, within the 0.3 ns aimed at for the trunk.
The first placed trunk measured 0.2 ns per stage plus 0.31 ns/mm, so that a branch of 2.8 mm takes about 1.5 ns.

Balancing
---------

The trunk first gets the fewest stages that keep every segment under the pitch.
The timer then brings the gate clock inputs within 0.1 ns of each other, by a smaller first buffer on an early branch or by one more stage at the root.
After the tree builder, the gate outputs are evened out by smaller gates (``sdlclkp_2``, ``sdlclkp_1``) or a smaller last trunk buffer, each step kept only where it narrows the spread.
Every group of sinks (each region, each ungated tap, clk_smp and clk_rd) is then brought within 0.25 ns of the latest clk_core region by ``clkbuf_16`` stages at the root of its local tree.

clk_smp and clk_rd are brought to the clk_core mean on purpose.
In shift mode every flop runs on scan_clk through its own functional tree, and the sign-off port skew (3% of 40 ns, with macros) is measured against the mean of all of them.
For the same reason scan_clk reaches the three muxes through repeater chains of matched delay, at about 1.8 ns each at ss.
The sample port's input registers therefore sit about 4.5 ns down the clk_smp tree, and the layout pads their 1.0 ns minimum input delay with hold buffers.

Target latencies
----------------

All figures are late arrivals of the rising edge at ss_100C_1v60 with the 5% derates, on the routed layout extracted with the kit's maximum RC rules, as sign-off extracts it at ss.

.. list-table::
   :header-rows: 1

   * - point
     - plan (ns)
     - routed (ns)
   * - root buffer output
     - 0.7
     - 0.66
   * - last trunk stage, ahead of each gate
     - 2.55, within 0.15
     - 2.51 to 2.67
   * - gate outputs
     - 3.05, within 0.25
     - 2.96 to 3.18 (0.23)
   * - flops and SRAM pins of every region, mean
     - 4.6, within 0.35
     - 4.47 to 4.80
   * - largest insertion
     - 3.6 (requirement)
     - 4.84
   * - skew within clk_core
     - 0.6
     - 0.41
   * - clk_smp and clk_rd, largest insertion
     - 4.6, within 0.35
     - 4.57 and 4.49
   * - clk_smp and clk_rd, skew
     - 0.5
     - 0.09 and 0.02

``make clock-report`` writes ``build/flow/clock_report.txt`` from the routed database and fails on any miss of the requirements.
``make test-clock-report`` checks that the report refuses a bad limit and fails a layout with the correlator's flops moved onto an ungated tap.

Insertion delay
---------------

The insertion delay misses the 3.6 ns requirement by about 1 ns.
The trunk and gates come to 3.0 to 3.2 ns, near the plan's 2.95 ns at the gate outputs, but the local trees do not.
The plan allowed 0.35 ns below a gate, and the tree builder's local trees take 1.1 to 1.7 ns at ss, because each region spreads over 0.6 to 1.2 mm and the builder uses a binary tree of 6 to 8 levels.
The slowest, BANK1 and BANK2, reach sinks on both sides of an SRAM row and its SRAM clock pins at opposite corners.
Every other group is padded to the slowest one, so the slowest local tree sets the insertion.
Other positions of the bank gates, other cell lists, sink clusters and slew aims of the tree builder did not shorten those trees.
The miss is listed in ``signoff/pending``.
