r13: the 0.5 ns transition limit, and the stitching loop that stalled it
======================================================================

Release 1.0 set a design limit of 1.5 ns of transition in both SDCs, so that sign-off, which holds each SRAM pin to the SDC's limit, held the SRAM inputs to 1.5 ns and the project's SRAM slew report held them to 0.5 ns in its place.
A clean build with 0.5 ns in both SDCs had been stopped after its global placement with scan stitching ran 37 minutes, against under a minute at 1.5 ns, and its log was not kept.

Cause
-----

The build was repeated with 0.5 ns in both SDCs, on r12's scripts.
The global placement inside ``flow/scan_stitch.tcl`` ended after 2.9 s, and the stage then used one core without printing anything.
With time stamps around each step of the script, the stitching was seen to stop before the first chain was ordered, after the flops had been sorted by domain in 0.3 s.
The end of chain 0 was printed just before the loop that keeps a chain from ending on a synchronizer's first stage::

   TAIL 0: {u_smp_fifo.u_sync_to_r.q[0] 0} {u_smp_fifo.u_sync_to_r.meta[3] 1} {u_smp_fifo.u_sync_to_r.meta[1] 1} {u_smp_fifo.u_sync_to_r.meta[0] 1}

The loop swapped the last two flops while the last one was a first stage.
Where two first stages ended the chain, each swap put the other one last, and the loop never ended.
The netlist synthesized with the 0.5 ns limit placed the first stages of ``u_smp_fifo.u_sync_to_r`` side by side at the end of chain 0, and the netlist with 1.5 ns did not, so only the new limit met the fault.
No net or timing update took the time.

Fix
---

A chain now ends on its last flop that is not a first stage, and the first stages after it keep their order ahead of it (commit ``3493a03``).
Where only the last flop is a first stage this gives the order of the old swap, so r12's chains are unchanged.
With the fix the stage took 3 s, and the whole build to GDS about four minutes on 4 threads.

Result
------

The build with 0.5 ns (r13a: r12's clock scripts, the fix and the new limit) was judged with ``signoff run --only slack,electrical`` and the SRAM slew report.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (1.5 ns)
     - r13a (0.5 ns)
   * - setup, ss
     - +1.522 ns
     - +1.396 ns
   * - hold
     - +0.173 ns
     - +0.162 ns
   * - electrical check
     - pass at 1.5 ns
     - pass at 0.5 ns
   * - worst SRAM input slew, ss
     - 0.359 ns
     - 0.356 ns

Sign-off now holds every SRAM input to 0.5 ns, so the pending row ``sram_pin_slew`` was removed, and the SRAM slew report stays as a cross-check.
The whole run of r13 (``runs/r13_recorded.rst``) confirms these figures on the final layout.
