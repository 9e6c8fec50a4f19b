r6: timing checks under the hand-off constraints
================================================

The routed layout of r6 was judged again by sign-off's timing checks, once with the constraints as recorded and once with the three changes of design review rows R16 to R18.
Every figure below but those of the trial layout at the end is r6's layout under the constraints named.
The runs were ``signoff run signoff/etr.toml --only slack,exceptions,constrained,electrical -j 4`` before the change and the same with ``sdc,crossings`` added and ``--record`` after it, which renewed the exception and endpoint figures in ``signoff.csv``.

Before::

   PASS  slack        45 of 45 items passed, 157 s
   PASS  exceptions   3 of 3 items passed, 246 s
   figures: period_ns=13.333 setup_slack_ns=1.0755 hold_slack_ns=0.16533 timed_endpoints=39195 exceptions=20 excepted_endpoints=13056 max_delays_ns=43.333

After::

   PASS  slack        42 of 42 items passed, 172 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  sdc          23 of 23 items passed, 268 s
   PASS  crossings    5 of 5 items passed, 43 s
   figures: period_ns=13.333 setup_slack_ns=1.0755 hold_slack_ns=0.16533 timed_endpoints=33346 exceptions=19 excepted_endpoints=1358 max_delays_ns=43.333

In shift mode the reset pins had a 20 ns bound and no hold check, and each of those two exceptions covered the 5,849 reset and set pins of the flops.
The specification now has the test procedure hold the reset pins high whenever scan_en is high, and shift mode holds them at 1 by case analysis.
The reset pins are then no longer timed endpoints in shift mode, and the three recovery items of shift mode leave the slack check.
Setup and hold slack are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - recorded constraints
     - hand-off constraints
   * - timed endpoints
     - 39,195
     - 33,346
   * - exceptions, case analysis included
     - 20
     - 19
   * - excepted endpoints
     - 13,056
     - 1,358
   * - slack items
     - 45
     - 42
   * - setup slack, ss (ns)
     - +1.075
     - +1.075
   * - hold slack, ff (ns)
     - +0.165
     - +0.165

The SRAM inputs of r6 were repaired to the design's 1.5 ns, so they miss the 0.5 ns that the flow's copy of the SRAM view now gives them.
Sign-off's electrical check of the whole r6 run reads the worst at ss as ``u_bank2.memory.u_sram/addr1[4] 1.078 ns (at most 1.5)``.
``flow/sram_slew.tcl`` on r6 at ss gave these figures, first on sign-off's parasitics of the run above and then on the layout tool's extraction, as ``make sram-slew`` runs it.

.. list-table::
   :header-rows: 1

   * - parasitics
     - worst input
     - slew (ns)
     - inputs over 0.5 ns
   * - sign-off's SPEF at ss
     - u_bank2.memory.u_sram/addr1[4]
     - 1.082
     - 194 of 472
   * - layout tool's extraction, maximum rules
     - u_bank4.memory.u_sram/addr1[8]
     - 0.925
     - 182 of 472

By pin group on sign-off's parasitics, 63 of the 144 address inputs, 120 of the 256 data inputs and 11 of the 16 chip selects are over 0.5 ns, and the clocks (0.21 ns), write enables and masks are not.
These slews feed setup and hold figures that rest on the SRAM's typical view alone, and every such figure is an estimate.

``flow/check_scan_exceptions.tcl`` passed on the placed and on the routed netlist of r6 under the new shift constraints, with 964 endpoints, and failed on the copy from ``tests/cases/scan_enable_tied.py``::

   FAIL u_rec_fifo.u_sync_to_r.meta[0]$_DFF_PP0_/D: SCE is driven by nothing (net zero_ is tied or open), not by scan_en
   scan exceptions: 1 failures

Under the recorded constraints the same check failed on the 5,849 reset and set pins, which are not D pins of scan flops, so the reset exception could not have rested on the scan enable.

A trial layout was then built with ``make gds THREADS=4`` from the same synthesized netlist (synthesis gave a netlist identical to r6's) with the new SRAM view and constraints and r6's clock scripts.
It was judged by ``make sram-slew`` and by ``signoff run signoff/etr.toml --only slack,electrical -j 4`` and was not kept as a run.
``make check-scan-exceptions`` (964 endpoints), ``make test-scan-exceptions`` and ``make test-sram-slew`` passed on it.

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - trial layout
   * - worst SRAM input slew, ss, sign-off's parasitics (ns)
     - 1.082
     - 0.365 (u_bank2.memory.u_sram/din0[12])
   * - worst SRAM input slew, ss, layout tool's extraction (ns)
     - 0.925
     - 0.350
   * - SRAM inputs over 0.5 ns
     - 194 of 472
     - 0
   * - setup slack, ss (ns)
     - +1.075
     - +0.933
   * - hold slack, ff (ns)
     - +0.165
     - +0.118

The layout's repair met the new limit at every SRAM input, and setup and hold still passed.

Not run: a whole sign-off run under the new constraints, on either layout.
The SRAM slew of r6 stands in ``signoff/pending`` until a layout with the new limit is recorded.
Sign-off's electrical check still holds the SRAM inputs to 1.5 ns, because an SDC cannot name a limit for a macro pin.
Neither mode times a reset released in test mode with scan_clk running, which the test procedure excludes.
