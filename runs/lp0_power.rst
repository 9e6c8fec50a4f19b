Run lp0: where the power of release 1.3 goes
============================================

Run lp0 is sign-off's power check alone on release 1.3's base layout at 75 MHz, as released (``signoff run signoff/etr_eco1.toml --only power``, DEF d9f766eb).
The workload run lasts 150,942.266 ns and reads 118.27 mW at tt, 17,851 nJ.
``scripts/power_breakdown.py`` (``make power-breakdown``) splits sign-off's ``power/instances.tsv`` by unit and by clock region, tracing each region from its gate through the routed DEF, and ``tools/workload_phases.sh`` (``make workload-phases``) splits the workload into its phases with a monitor bound into the design.
The tables below are their output for lp0.
The units and the regions each add up to sign-off's total, and the traced clock network (20.041 mW) and the flops (20.644 mW) equal sign-off's clock and sequential groups.
``instances.tsv`` holds 78.27 mW, since the fixed 5 mW per SRAM is added by sign-off alone.

Findings
--------

Each point of the reading of release 1.2's figures holds.

- The SRAMs take 72.72 mW: 40 mW fixed, 32.54 mW on their 16 clock pins (2.033 mW each, 147.26 M transitions per second at 13.81 pJ) and 0.19 mW of leakage and output switching.
- The four bank gates are open for all 8,375 READOUT cycles and for 11,113 of the run's 11,320 cycles, and in READOUT about 6,280 of those cycles change no register behind each bank gate.
- READOUT is 74.0% of the run (111.67 us).
- The clock network takes 20.04 mW and the registers 20.64 mW, of which 19.43 mW is charged on the flops' clock pins.

The 16 ports see 26,612 accesses in the run against 177,808 clocked port cycles, so 85% of the SRAM clock-pin power falls on deselected edges.
The correlator's gate is open through READOUT, since the skew loop keeps tracking, while no correlator register changes there.

Estimates of the candidates, and the reasoning for each, are in ``doc/specification.rst``, section Low-power revision.

Power by unit and clock region
------------------------------

.. include:: lp0_power_tables.rst.inc

Phases and gates
----------------

Both versions run the same phases, cycle for cycle.
The revision's tables come from its RTL as released, with the trailing edge after each access (review row L7).

.. include:: lp0_phases.rst.inc

What was not measured
---------------------

The activity comes from a zero-delay run, so glitch power is left out.
The SRAM's power rests on its typical view, which charges the same energy on every clock edge whatever csb says.
Flop clock-pin power in the region table is charged at a clock slew of 0.1 ns, where the Liberty varies by about 5% over its range.
