Lympstone-ETR specification
===========================

Lympstone-ETR is the acquisition block of a four-channel differential sampling oscilloscope.
An equivalent-time sampler front end delivers sample sets, each holding four 12-bit samples and a 16-bit delay tag.
The block measures the skew of channels 1 to 3 against channel 0 with a correlator, tracks it with an early-late loop, and accumulates the differential and common-mode waveforms of the channel pairs 0-1 and 2-3 into four records of 1,024 bins held in eight SRAM banks.
A register port sets the block up, and the records leave on a valid/ready stream.

The block is one flat level, `etr`, on sky130hd, clocked at 75 MHz or, in the 90 MHz grade, at 90 MHz (section Speed grades), with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.
Ports and registers are listed in the interface document, which is part of this specification.

Data and timebase
-----------------

Samples are 12-bit two's complement.
The tag counts equivalent time in sixteenths of a delay step (tag units).
It advances by exactly 16 per trigger and wraps at 2^16, so the delay returns to zero at the wrap.

Set n of the stream carries tag\ :sub:`n` and the samples x\ :sub:`c`\ [n] of channels c = 0 to 3.
Set n continues the history of set n-1 when tag\ :sub:`n` = tag\ :sub:`n-1` + 16 as 17-bit integers.
Any other tag either breaks the sequence (a tag error) or is the wrap, where tag\ :sub:`n-1` + 16 = 2^16 + tag\ :sub:`n`.
A wrap is not an error, but the history restarts there as at a tag error, because the end of the sweep must not be interpolated into its start.

Each channel c has a skew s\ :sub:`c` in tag units, signed, from -384 to +384 (24 delay steps), with s\ :sub:`0` = 0.
The instant of sample x\ :sub:`c`\ [n] is t = tag\ :sub:`n` + s\ :sub:`c`, computed as a signed integer without wrapping.
Its bin is t[15:6], so a bin is four delay steps wide, and an instant outside 0 to 65,535 has no bin.

Correlator
----------

The correlator measures s\ :sub:`1` to s\ :sub:`3`.
It works on 8-bit samples, the top eight bits x[11:4] of each sample.
CONTROL.POLARITY inverts a channel's 8-bit sample by its ones' complement before the correlator, so that the two halves of a differential pair correlate positively.
The reset value inverts channels 1 and 3.
Polarity applies to the correlator only, never to the records.

The correlator takes every set that the core pops, whether an acquisition runs or not.
It advances only on sets, never on idle cycles, so that its results depend on the sample stream alone.
Let y\ :sub:`c`\ [n] be the 8-bit correlator sample.
A delay line holds y\ :sub:`0`\ [n] to y\ :sub:`0`\ [n-51] and a second one holds y\ :sub:`c`\ [n-26] for each of channels 1 to 3.
The run length is the number of sets taken since the correlator started or since the last tag error or wrap, counting the current set.
A set is valid for correlation when the run length is at least 52, so that every tap holds a set of the same run.

Skew search
~~~~~~~~~~~

COMMAND.SEARCH measures the three pairs (channel p against channel 0, p = 1, 2, 3) in turn.
For pair p the correlation at lag L steps is

   C(L) = sum over valid sets n of y\ :sub:`p`\ [n-26] * y\ :sub:`0`\ [n-26+L]

and a channel with skew 16k peaks at L = k.
Lags -25 to +25 are searched: the skew range of ±24 steps plus a guard lag at each end.
LAGS multiply-accumulates (a build parameter from 8 to 24, 24 as built, readable in register LAGS) cover LAGS lags at a time.
The search of one pair takes W = ceil(51 / LAGS) windows, and a refinement window where it is needed.
Window w covers lags L0 to L0 + LAGS - 1 with L0 = min(-25 + w * LAGS, 26 - LAGS), so the last window is moved back to end at +25.

A window accumulates its LAGS correlations over whole sweeps, from wrap to wrap, of at least 2^ACQ_SHIFT valid sets in all (CONTROL.ACQ_SHIFT, read when the window starts), as Windows and results gives.
The window's peak is its largest sum, with the smallest lag winning a tie.
A later window's peak replaces the pair's best only when its sum is strictly larger.
Each window sees other sweeps with their own noise, so where two windows meet, the neighbour of the true lag in one window can beat the true lag in the other.
Within one window all lags share the same sets, so only a best lag at an edge of its window can be wrong.
After the last window, if the best lag L\ :sub:`b` is an edge lag of the window that gave it (its first or last lag) and not -25 or +25, the pair gets a refinement window with L0 = clamp(L\ :sub:`b` - floor(LAGS / 2), -25, 26 - LAGS).
The refinement window's peak is the result L\ :sub:`p`, whatever the sums of the earlier windows, and otherwise L\ :sub:`b` is the result.
A result of -25 or +25 lies on a guard lag, so it sets the pair's RANGE status bit, leaves its LOCK bit clear and leaves its skew unchanged.
Any other result sets s\ :sub:`p` = 16 * L\ :sub:`p`, sets LOCK and clears RANGE.
SEARCH clears LOCK and RANGE of all three pairs when it is accepted.
IRQ_STATUS.SEARCH_DONE is set when the third pair's result is applied.

Tracking
~~~~~~~~

After the search, with CONTROL.TRACK_EN set, or after COMMAND.TRACK, the correlator tracks the pairs whose LOCK bit is set, in the order 1, 2, 3 and around again.
With no pair locked it returns to idle.
A tracking window for pair p takes the pair's skew s at its first set and accumulates over whole sweeps of at least 2^TRACK_SHIFT valid sets in all

   D = sum of (2 * y\ :sub:`p`\ [n-26] + 1) * (Z(s + 16) - Z(s - 16))

where Z(l) is sixteen times channel 0 interpolated at a lag of l tag units, without rounding.
With k = floor(l / 16) and f = l - 16k,

   Z(l) = 16 * y\ :sub:`0`\ [n-26+k] + (y\ :sub:`0`\ [n-25+k] - y\ :sub:`0`\ [n-26+k]) * f.

D is the late sum less the early sum, Lt - E, of the pair channel against channel 0 a delay step after and before s.
The correlator's sample y = x[11:4] lies half a step below the sample on average, so the pair's sample enters at the middle of its step, as 2y + 1: an offset there would weight the two flanks of an edge or of a wide pulse unequally and hold the loop several tag units off the skew.
Each product lies within 2^20, and D within 36 bits with sign.
The same window tests whether the pair shares a signal with channel 0 at the skew.
Each channel c has a level register a\ :sub:`c` of 19 bits with sign.
The first set that the correlator takes after SEARCH or TRACK from idle loads a\ :sub:`c` = 1024 * y\ :sub:`c`\ [n], and each later set that it takes while it searches or tracks updates it to

   a\ :sub:`c` + 16 * y\ :sub:`c`\ [n] - m\ :sub:`c`,     where     m\ :sub:`c` = (a\ :sub:`c` + 32) >>> 6,

(>>> is an arithmetic shift, rounding towards minus infinity), so that m\ :sub:`c` follows sixteen times the channel's mean over about the last 64 sets.
For each valid set n of the window, with the levels as they stand after set n is taken, the window takes

   u = clamp(16 * y\ :sub:`p`\ [n-26] - m\ :sub:`p`, -128, 127)     and     v = clamp(Z(s) - m\ :sub:`0`, -128, 127),

both clamped to within 8 LSB of the correlator's 8-bit samples (128 LSB at the sample port) from the level; the levels carry the samples' offset of half a step as well, so u and v need no correction for it.
It sums

   C = sum of u * v,     U = sum of u * u     and     V = sum of v * v

and counts its sets in N, in the multiply-accumulates of lags 0 to 3, which a tracking window has to itself at every LAGS.
Each product lies within 2^14, so C, U, V and N stay within 31 bits with sign.

For x >= 1, the log code Λ(x) is 8 * floor(log2 x) plus the three bits of x that follow its leading one, with zeros past bit 0.
It is never above 8 * log2 x and never more than 1.7 below it.
The window holds signal when C > 0 and

   Λ(N) + 2 * Λ(C) >= Λ(U) + Λ(V) + 40.

This is N * r\ :sup:`2` >= 32 for the correlation coefficient r = C / sqrt(U * V) of the two channels about their levels, where the codes' rounding moves the point at which the test switches to between 24 and 50.
Only a window that holds signal moves the skew: if D > 0 the skew rises by 1 tag unit, if D < 0 it falls by 1, and at D = 0 it stays.
A window without signal leaves the skew where it is.
The result is clamped to ±384.

u and v are taken about each channel's own level, so a constant level on either channel adds nothing to the test, and r is scaled by both channels' own spread, so it does not depend on their amplitudes.
The clamp keeps a signal's sign and timing beyond 8 LSB, so a signal that the pair shares stays correlated, and noise that the channels do not share stays uncorrelated.
A signal that the pair shares, such as a pulse or an edge once per sweep, a wave, or a pulse wider than the delay line, gives r near 1 while s lies within a few delay steps of the skew, and the window then moves the skew as D says.
In a window where either channel carries only noise that the other does not share, including a window in which channel 0 alone carries a signal, N * r\ :sup:`2` has a chi-squared spread of one degree of freedom and a mean near 1, whatever the channels' amplitudes, so it reaches 24 in fewer than one window in 10\ :sup:`6`.
Noise that changes slowly on both channels has fewer independent samples than N and passes more often.
A window of fewer than 24 sets never moves the skew.
The levels follow a mean over about 64 sets, so they take in part of a signal that changes more slowly; a Gaussian pulse with a sigma of 1,200 tag units (75 sets) still gives r above 0.9.

Windows and results
~~~~~~~~~~~~~~~~~~~

Search and tracking windows follow each other in the same way, and each covers whole sweeps, so that a signal that repeats once per sweep lies in every window alike.
Only a wrap marks the start of a sweep, since a tag error, such as a set dropped at the sample port, can fall anywhere in it.
A window starts, once it is due, at the first valid set after a wrap.
A tag error between the wrap and that set restarts the run and only delays the start.
The window accumulates every valid set until a wrap is taken after at least 2^SHIFT valid sets, where SHIFT is ACQ_SHIFT for a search window and TRACK_SHIFT for a tracking window.
An earlier wrap, and any tag error, leaves the window running.
The wrap that ends the window is the first of a gap of eight sets taken (valid or not), in which no window accumulates and the result is formed.
The result is applied when the eighth set of the gap is taken, and the next window is due from the following set.
The 51 sets after a wrap are never valid, so the next window starts at the first valid set of the new sweep.
The front uses, for each set, the skews applied before that set was taken, so a result of a window whose last set before the wrap is n first affects set n+9.

A sweep holds at most 4,096 sets from wrap to wrap, of which at most 4,045 are valid.
A window therefore accumulates fewer than 2^SHIFT + 4,045 sets, so that a search window's sums and a tracking window's C, U, V and N stay within 31 bits with sign, and D within 36 bits.
With a steady sweep and SHIFT up to 11, each window is exactly one sweep.

A write of SKEW1 to SKEW3 is accepted only while the correlator is idle.
It sets the skew, clamped to ±384, sets LOCK and clears RANGE, and the front uses it from the next set taken.
COMMAND.CORR_STOP ends a search or tracking at once and leaves the applied skews as they are.
SEARCH or TRACK from idle restarts the run length at zero and forgets earlier wraps, so the first window waits for the next wrap.
SEARCH during tracking abandons the tracking window and any tracking result still in its gap, keeps the run, and starts with pair 1 at the next window start.
A set taken in the same cycle as a command counts as taken before the command.
From idle, such a set is not part of the new run, and during tracking it counts in the run but opens no window of the new search.
A result due on that set is still applied before CORR_STOP or SEARCH takes effect.
POLARITY applies to a set as it is taken, ACQ_SHIFT and TRACK_SHIFT are read when a window takes its first set, and TRACK_EN is read when the third pair's result is applied.
Tracking starts with the lowest locked pair, after a search and after TRACK alike.

Front: binning and interpolation
--------------------------------

The front takes sets during an acquisition only.
Every set taken by the core while no acquisition is running is discarded, so an acquisition never starts with old samples.

Effective skews
~~~~~~~~~~~~~~~

A differential pair must lie within one delay step.
The front first clamps the applied skews: e\ :sub:`0` = 0, e\ :sub:`1` = clamp(s\ :sub:`1`, -16, +16), e\ :sub:`2` = s\ :sub:`2`, e\ :sub:`3` = clamp(s\ :sub:`3`, s\ :sub:`2` - 16, s\ :sub:`2` + 16).
Channel 1 is moved towards channel 0 and channel 3 towards channel 2.
STATUS.CLAMP shows at any time, for each pair, whether the present skews are clamped.
Bins, order and weights all use the effective skews.

Updates of one set
~~~~~~~~~~~~~~~~~~

For pair (a, b), which is (0, 1) or (2, 3), the earlier channel E is a when e\ :sub:`a` <= e\ :sub:`b` and b otherwise, and the other channel is the later one, L.
In the cycle of set n, with a valid set n-1, the pair makes two updates.
The partner is always interpolated between its samples of sets n-1 and n, never extrapolated.
Both updates use the effective skews of set n, including the later channel's instant and weight.

.. list-table::
   :header-rows: 1

   * - update of
     - own sample
     - instant
     - partner value p
     - weight w
   * - E
     - x\ :sub:`E`\ [n]
     - tag\ :sub:`n` + e\ :sub:`E`
     - x\ :sub:`L`\ [n-1] + (((x\ :sub:`L`\ [n] - x\ :sub:`L`\ [n-1]) * w) >>> 4)
     - 16 + e\ :sub:`E` - e\ :sub:`L`
   * - L
     - x\ :sub:`L`\ [n-1]
     - tag\ :sub:`n-1` + e\ :sub:`L`
     - x\ :sub:`E`\ [n-1] + (((x\ :sub:`E`\ [n] - x\ :sub:`E`\ [n-1]) * w) >>> 4)
     - e\ :sub:`L` - e\ :sub:`E`

The weight runs from 0 to 16 and is five bits wide, so a weight of 16 gives exactly the partner's later sample.
Each update gives two values.
The differential value, always channel a minus channel b, is own - p when the own channel is a and p - own when it is b (13 bits).
The common-mode value is (own + p) >>> 1 (12 bits).
Pair 0-1 writes record 0 (differential) and record 1 (common mode), and pair 2-3 writes records 2 and 3.
So each set makes up to eight updates, two in each record.

Discards
~~~~~~~~

An update is discarded, and counted in DISCARDS, in these cases.

* The set has no valid set n-1: it is the first set of an acquisition, it breaks the tag sequence, or it is the wrap. All eight updates of its cycle are discarded. A tag error also counts in TAG_ERRORS.
* The pair's order (whether a is earlier) differs from its order in the previous set taken, which is kept for every set, discarded or not. Both channels' updates of that pair, four in all, are discarded. Otherwise one sample would be used twice and one never.
* The update's instant lies outside 0 to 65,535. Its two values are discarded.
* The acquisition is stopped by command. The later channels' samples of the last set taken would have been binned with the next set, and these four updates are counted as discarded. A stop before set 0 is taken discards nothing.

Merge and dispatch
~~~~~~~~~~~~~~~~~~

The two instants of a pair differ by 16 + e\ :sub:`E` - e\ :sub:`L`, from 0 to 16 tag units, so their bins are equal or adjacent.
Equal bins merge into one update of the record, whose value is the sum of the two and whose count increment is 2.
Adjacent bins have opposite parity, so each record's even bank and odd bank each take at most one update per cycle, and no stall is ever needed.

Banks
-----

Record r (0 to 3) is held in two banks, the even bins and the odd bins, and bin b is word b >> 1 of bank (r, b & 1).
A bin word is {count[7:0], sum[23:0]}, with a two's complement sum.
An update adds its value to the sum and its increment to the count by read-modify-write.
An update that would take the count past 255 is dropped whole, and counts one in SAT_DROPS, so the sum can never overflow (255 * 8,190 < 2^23).
From release 1.3, IRQ_STATUS.SAT_DROP (bit 6) is set in each cycle in which SAT_DROPS counts up, so software learns of saturated bins without reading SAT_DROPS.
It is cleared by a write of one and by rst_core_n, and not by ACQ_START, and an event in the cycle of a clearing write sets it, as for the other bits.

The same bin can be updated in consecutive cycles.
Every update is applied exactly once, in any order, since additions commute, including a write at the same edge as a read of that address, where the SRAM result is undefined and the bank forwards its own write data instead.

SRAM contents are not cleared by any reset.
COMMAND.CLEAR writes zero to every word of every bank in 512 cycles.

Sequencer
---------

The sequencer accepts commands from the COMMAND register and runs one operation at a time.

.. list-table::
   :header-rows: 1

   * - state (STATUS.STATE)
     - code
     - leaves when
   * - IDLE
     - 0
     - ACQ_START, CLEAR or READOUT is accepted
   * - ACQUIRE
     - 1
     - N + 1 sets are taken, or ACQ_STOP is accepted
   * - DRAIN
     - 2
     - no update is left in the front or the banks
   * - CLEAR
     - 3
     - the 512 words of every bank are written
   * - READOUT
     - 4
     - 4,096 beats have left the record FIFO, or the clk_rd side is reset

An acquisition of N sets (ACQ_SETS, latched by ACQ_START) takes N + 1 sets, numbered 0 to N.
Set 0 only opens the history, so its eight updates are discarded and counted.
ACQ_START clears SETS_TAKEN, TAG_ERRORS, DISCARDS and SAT_DROPS, and FIRST_TAG takes the tag of set 0.
SETS_TAKEN counts set 0, so it ends at N + 1, and set 0 is never a tag error, whatever tag it carries.
Set 0 is the first set popped after the cycle in which ACQ_START is acknowledged, and a set popped in the cycle in which ACQ_STOP is acknowledged is no longer taken.
ACQ_STOP is rejected in the cycle in which set N is popped, because that set is taken and ends the acquisition.
Every update that a taken set makes is written to its bank within 12 cycles of that set's pop, and the sequencer leaves DRAIN only when the front and the banks hold nothing, then sets IRQ_STATUS.ACQ_DONE.
An acquisition waits for sets as long as it takes, since records depend on the stream alone.

CLEAR has the fixed length that the interface document gives under Status outputs, so that a driver can wait for it instead of polling.
It is made of the 512 bank writes, three cycles of the clear pipeline into the banks, and the three cycles in which the banks and the readout must report idle before the sequencer returns to IDLE.
The ends of DRAIN and READOUT follow the sample stream and the clk_rd side, so no fixed cycle is given for them.

A readout sends records 0 to 3, each in bin order 0 to 1,023, through the record FIFO to the stream.
It reads without clearing and runs only while no acquisition runs.
READOUT_DONE is set when the last beat has left the record FIFO for the clk_rd side.

The correlator runs beside the sequencer: a search and tracking can run during an acquisition.

Command rules
~~~~~~~~~~~~~

A COMMAND write must set exactly one of bits 6:0 (bits 31:7 are ignored).
A write with no bit or several bits set, or a command not accepted in the present state, changes nothing but IRQ_STATUS.CMD_REJECTED.

.. list-table::
   :header-rows: 1

   * - command
     - accepted in
   * - ACQ_START, CLEAR, READOUT
     - IDLE
   * - ACQ_STOP
     - ACQUIRE, except in the cycle in which set N is popped
   * - SEARCH
     - correlator idle or tracking
   * - TRACK
     - correlator idle
   * - CORR_STOP
     - always

Register port
-------------

The register port is a four-phase handshake on clk_core, given in the interface document (Register port).
Reads of a write-only or unused address return zero, and writes there are acknowledged and have no effect.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - clk_core
     - 13.333 ns
     - FIFO read side of the samples and write side of the records, correlator, front, banks, readout, registers, sequencer
   * - clk_smp
     - 14.285 ns
     - sample input register, sample FIFO write side, drop counter
   * - clk_rd
     - 20 ns
     - record FIFO read side, stream output register
   * - scan_clk
     - 40 ns
     - every flop, in scan shift only

The three functional clocks are asynchronous to each other.
Each passes a clock mux at its root that selects scan_clk while test_mode is high.
Two 8-entry FIFOs with Gray-coded pointers cross between them: the sample FIFO (64 bits, clk_smp to clk_core) and the record FIFO (33 bits, clk_core to clk_rd).
Both FIFOs' clk_core sides, their synchronizers and their reset exchange run on the ungated clock, so that they keep working while the regions are stopped.
The core pops a set whenever the sample FIFO holds one, so the sample FIFO never fills while clk_core runs.

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades with the same RTL function, that of release 1.3.
The 90 MHz grade runs the sampler 20% faster and so delivers 20% more sample sets per second, and it is placed on the base outline only.

.. list-table::
   :header-rows: 1

   * - grade
     - clk_core
     - clk_smp
     - setup uncertainty
     - power per SRAM for IR analysis
   * - 75 MHz (releases 1.0 to 1.3)
     - 13.333 ns
     - 14.285 ns
     - 0.4 and 0.429 ns
     - 5 mW
   * - 90 MHz (release 1.4)
     - 11.111 ns
     - 11.905 ns
     - 0.333 and 0.357 ns
     - 6 mW

clk_rd (20 ns), scan_clk (40 ns), the hold uncertainty (0.05 ns), the port budgets in ns and the other limits of the requirements are the same in both grades, while figures counted in cycles follow the period (table below).
The ratio of clk_core to clk_smp is unchanged, so the sample FIFO drains as before and the sustained rate stays one set per clk_core cycle.
At 90 MHz a register or status output has 4.78 ns from the mean arrival of the port registers (11.111 less the 6.0 ns budget and the 0.333 ns uncertainty), and a register input 5.48 ns, less the capture flop's setup (about 0.66 ns at ss) and its offset from the mean arrival.
The figures that follow the period are these.

.. list-table::
   :header-rows: 1

   * - figure
     - 75 MHz
     - 90 MHz
   * - shortest reset pulse, rst_core_n and rst_smp_n (4 cycles)
     - 53.3 and 57.1 ns
     - 44.4 and 47.6 ns
   * - gate enable path before wire and logic
     - about 11.4 ns
     - about 9.2 ns
   * - bound on a sample FIFO entry into clk_core
     - 13.333 ns
     - 11.111 ns
   * - reset and synchronizer bounds of 10 ns, left of a clk_core period
     - 3.3 ns
     - 1.1 ns

The grade's constraints also scale the SRAM's typical view to the ss and ff corners by the kit's delay ratios (``doc/clocking.rst``, section 90 MHz speed grade).

Clock gating
~~~~~~~~~~~~

Each region of clk_core has one clock gate, enabled directly from a sequencer register.

.. list-table::
   :header-rows: 1

   * - region
     - contains
     - enabled while
   * - CORR
     - correlator
     - a correlator command or SKEW write, and while the correlator searches or tracks
   * - FRONT
     - set register, history, binner, interpolator, merge and dispatch, front counters
     - ACQUIRE or DRAIN
   * - CSR
     - configuration and status registers, read mux
     - a register access
   * - OUT
     - readout address and pipeline
     - CLEAR or READOUT
   * - BANK0 to BANK3
     - the two banks of record 0 to 3
     - ACQUIRE, DRAIN, CLEAR or READOUT

The sequencer, the FIFOs' clk_core sides and the reset synchronizers are ungated.
The sequencer also holds IRQ_STATUS, SETS_TAKEN and the synchronizers of SMP_DROPS and REC_ABORT, because their events can come at any time.
From release 1.3 it holds bit 6 of IRQ_ENABLE too, which the metal-only change of that release placed beside IRQ_STATUS bit 6 on the same clock. A register write comes only in the commit cycle of an access, while the CSR gate is open, so the bit loads at the same edge as bits 5 to 0.
The sequencer also registers the OR of the banks' drop pulses at the edge at which FRONT takes them, and sets IRQ_STATUS bit 6 from that register, which is high exactly when FRONT's pulses are, because FRONT's gate is open whenever a bank reports a drop.
A gate is opened one cycle before its region is needed and closed at least one cycle after the region reports idle, so that a one-cycle pulse of the region sees a further edge to clear it.
Every gate is open while clk_core is in reset, the bank gates from the second edge of the reset (section Bank reset), so each region takes its reset values and sees one edge after the reset ends.
The enables are ordinary single-cycle paths.
The SRAM port gates of the low-power revision follow these rules except the first: their enables are the AND of a bank gate's enable register and registers of the bank (section Low-power revision).

Low-power revision
~~~~~~~~~~~~~~~~~~

Release 1.5 (configuration ``etr-lp``) is a new implementation of the 75 MHz block on the base outline with the function of release 1.3.
Its goal is at most 100.0 mW on the bench run ``workload`` at tt, including the 5 mW per SRAM that the limits add, against 118.27 mW for release 1.3 on the base outline.
Every other target of the 75 MHz grade stands, and the revision is cycle for cycle the same as release 1.3 at every port, so its workload ends at the same time (150,942 ns).

Run lp0 measured release 1.3's base layout with the sign-off power check (``runs/lp0_power.rst``).

.. csv-table:: Power of the workload at tt, release 1.3 on the base outline (run lp0)
   :header: "group", "mW", "group", "mW"

   "internal", "57.94", "clock network", "20.04"
   "switching", "20.19", "sequential", "20.64"
   "leakage", "0.14", "combinational", "4.86"
   "fixed SRAM figure (8 x 5 mW)", "40.00", "macro", "72.72"
   "total", "118.27", "total", "118.27"

The SRAM macros take 72.72 mW, of which 40 mW is the fixed figure and 32.7 mW is internal power on their clock pins.
The macro's view charges 13.8 pJ on every edge of clk0 and of clk1 whatever csb says, and both pins hung on the bank gates, which stay open through CLEAR, acquisition, DRAIN and the whole readout (11,113 of the run's 11,320 clk_core cycles), so each pin drew 2.03 mW.
A port is selected in only 15% of those cycles, so most of that power is charged on deselected edges. The saving below exists because the typical view charges 13.8 pJ on such an edge, and like every SRAM power figure here it is an estimate that rests on that view.

The revision therefore gives each macro port a clock gate of its own.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enabled while
   * - SRAM0_WR to SRAM7_WR
     - clk0 of the SRAM of bank 0 to 7
     - the bank's gate is enabled, and the write register holds a write (csb0 low) or held one in the cycle before, or the sequencer's reset flag is set
   * - SRAM0_RD to SRAM7_RD
     - clk1 of the SRAM of bank 0 to 7
     - the bank's gate is enabled, and a lookup or a read is issued (csb1 low) or was issued in the cycle before, or the sequencer's reset flag is set

Each enable is the AND of the bank gate's enable register and a term of the bank's own registers (write_en or prior_en for the write port, take_update, take_read, look_update or look_read for the read port), and it is latched by the port gate in the same half cycle as the bank gate latches its own.
A port therefore sees every edge that release 1.3 gave it with the port selected, and the deselected edge after each access, which ends the access inside the macro: its control registers csb at the rising edge and turns the wordline and the write driver or sense amplifier off with the clock's low phase gated by that registered select, so a clock stopped low straight after an access would leave them on.
It loses only the other deselected edges, which neither read nor write the array.
The gates are sdlclkp cells like the regional gates, with scan_en on SCE, so in scan shift every macro clock runs as before, and with test_mode high they follow scan_clk through the clock mux and gate on the same selects.
In reset the port gates are open like the bank gates, through the sequencer's reset flag that opens those, a register, so that their enables change only at a clock edge.
The macro's read data are valid only until its next rising edge, which the trailing edge provides, so the bench model makes them unknown there as it did in release 1.3, and ``stored`` loads them in the cycle after the access, as before.
The gate-safety checker (``lowpower/sram_gate_check.sv``) is bound into a copy of every bench run in both simulators by ``make sram-gate-check``, which CI and ``make signoff VARIANT=etr-lp`` run, since the sign-off bench takes no bind. Outside scan shift it fails on any port edge that is not an access edge or the trailing edge after one, and on any such edge that is missing. It fires on a copy whose read enables close one cycle early, without the trailing edge, and on a copy with one port always enabled, and the bench fails a copy whose banks take read data one cycle late.
``formal/en_bank.sby`` proves, for every input sequence from reset, that no port's active signal is high while its bank gate's enable is low, so the en_bank term never removes an edge that the port needs (``make en-bank-proof``, which ``make signoff VARIANT=etr-lp`` runs and CI does not, for its length). It fails on a copy whose bank gates leave out the readout's busy term.
``make port-trace`` compares every output of the revision with release 1.3's in every bench run, cycle for cycle.

.. csv-table:: Candidate changes, estimated from run lp0 before building (``runs/lp0_power.rst``)
   :header: "change", "estimated saving (mW)", "cost", "status"
   :widths: 30, 20, 34, 16

   "SRAM port gates", "27.3 (the 26,612 accesses of the run in place of 16 x 11,113 clocked cycles, less about 0.3 for the gates and their post chains); 25.6 with the trailing edges (about 9,300 more)", "16 gates, 16 enable ANDs and 16 one-sink trees at the array tap, a second clock region in the half-cycle read", "built"
   "bank gates open during READOUT only for the record being read", "8.7 after the port gates (27.1 without them)", "a per-record enable from the readout address, a pipeline tail of three cycles at each record change, the abort cases and a proof", "not built, the goal is met without it"
   "correlator gate closed when no set is in its pipeline", "12.0, of which 11.8 in READOUT", "an enable from the correlator's pipeline state, which the sequencer must see one cycle ahead, and a proof", "not built"
   "ungated trunk and tree buffering", "about 0.5", "fewer leaves move the ungated sinks against the 0.6 ns skew limit", "not built"
   "cell sizing at slack", "about 1.2 (leaf inverters of small load made clkinv_8)", "the clock step rebalances the skew; flops of every size draw the same clock energy", "not built"

The port gates alone bring the estimate to about 92.3 mW, 7.7 mW inside the goal, so the other changes, each with a new enable function to prove, are left for a later revision.

Resets
------

Each domain has its own active-low reset pin: rst_core_n, rst_smp_n and rst_rd_n.
Each is asserted asynchronously and released through a two-stage reset synchronizer of its own clock.
The assertion reaches every asynchronous pin of the domain within one period of its clock at ss (Constraints, Reset assertion).
In test_mode the synchronized resets follow the pins.
Every reset pin must be held low for at least 4 cycles of its own clock, with that clock running: 53.3 ns for rst_core_n, 57.1 ns for rst_smp_n and 80 ns for rst_rd_n in the 75 MHz grade (section Speed grades for the 90 MHz grade).
Nothing else limits the order or overlap of the resets.

The front end may stop clk_smp, held low, while rst_smp_n is low, because a forwarded clock can stop while its source is reset.
The reset then still acts at once on the sample side, and the core sees it as with the clock running (SMP_HOLD set, no further sets).
The 4 cycles of clk_smp that rst_smp_n needs may all come after the clock restarts, and the FIFO exchange finishes after the release as usual.

FIFO reset exchange
~~~~~~~~~~~~~~~~~~~

A reset of either side of a FIFO stops both sides.
Each side has a halt flag and a request flag, which its own reset sets asynchronously together with clearing its own pointer.
The flags reach the other side through two-stage synchronizers, and the pointers through two-stage synchronizers and one more register, so a side always sees a halt or a request before it can see a pointer that a reset has torn.
A running side stops its pushes or pops on an edge of its own clock as soon as it sees the other side's halt or request, so its logic is never disturbed asynchronously.
On seeing a request it also halts and clears its own pointer on the same edge.
The side in reset keeps its request up until it has seen the other side halted with a zero pointer for three of its own cycles, so a reset of the minimum length still completes the exchange.
A halted side resumes once its own request is down and it no longer sees the other side's request, within 16 cycles of the slower clock after the last reset pin is released.
Entries already in the FIFO can still be delivered for up to three cycles after the other side's reset asserts, until the halt has crossed, and every other entry is discarded.
The exchange assumes that both clocks keep running, apart from a stop of clk_smp while rst_smp_n is low.
STATUS.SMP_HOLD and STATUS.RD_HOLD show the sample and record FIFOs stopped, from the clk_core side's own halt or the other side's halt or request as seen there.
The other side's request reaches the clk_core side through a two-stage synchronizer, so a STATUS read requested two or more clk_core cycles after rst_smp_n or rst_rd_n falls shows the hold.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - rst_core_n
     - All clk_core logic takes its reset values: registers, counters, skews (zero), LOCK, sequencer and correlator idle. A bank write in flight may be lost or leave its own word wrong, but every other SRAM word is kept (section Bank reset). Both FIFOs are emptied through the exchange. The sample side drops, and counts in SMP_DROPS, every set offered while its FIFO is stopped. The stream completes the beat it is offering under the valid/ready rule, may deliver up to two more beats that were already in the record FIFO before the stop reached the clk_rd side, and then offers nothing more. If the reset leaves a record incomplete (the beat on offer, or else the last beat taken, does not carry rec_last), STATUS.REC_ABORT reads 1 until the next beat is taken.
   * - rst_smp_n
     - The sample side and SMP_DROPS reset. Sets offered while the sample side is in reset are lost, and sets offered while its FIFO is still stopped afterwards are dropped and counted. The core sees no sets meanwhile. An acquisition or search waits, and the next set normally breaks the tag sequence.
   * - rst_rd_n
     - rec_valid falls at once and the record FIFO is emptied. A readout in progress is aborted: the sequencer returns to IDLE and sets IRQ_STATUS.READOUT_ABORT. STATUS.REC_ABORT is cleared.

No port accepts a transfer while the logic behind it is in reset.
reg_ack is not raised while clk_core is in reset; a request held across the end of a reset is acknowledged once the synchronized reset has ended, within 6 cycles.
rec_valid stays low while clk_rd is in reset, and until the FIFO exchange has finished.

Bank reset
~~~~~~~~~~

The banks are reset synchronously, so that no input of an SRAM's write port changes between clock edges when rst_core_n asserts.
An input that changed at a random time could otherwise meet a macro clock edge with a cleared address and a write still enabled, and spoil a word that no update touched.
Each bank has a two-stage reset flag on its own clock.
The synchronized core reset sets the first stage asynchronously, so the bound on the reset's assertion covers it (Constraints, Reset assertion), and the second stage, a plain flop, clears the bank's valid and enable registers at each edge while it is set.
Addresses, values and write data have no reset, because every use of them waits for its valid bit.
An update that the assertion tears upstream of the bank needs three edges, through take, look and add, to reach the write register, and the flag clears it before then.
The bank's write register takes the clear's address only when no update is in add, and the clear's address has no reset, so a clear enable that the reset drops can only drop a clear write.
A write in flight can still be written, or be written with a wrong value, but only to its own word.

The bank gates' enables have no asynchronous set either.
A two-stage reset flag of the sequencer opens every bank gate from the second edge of the reset until the second edge after its release, and a gate that is open when the reset asserts stays open, so each bank sees the edges that clear it.
The minimum reset of 4 cycles covers these edges.

``scripts/sram_reset_check.py`` holds the synthesized netlist to this rule (``make sram-reset-check``).
Each input of every macro's write port, the D input of each register that drives an address or data input, and the enable of every gate that clocks a macro must trace back, through any logic, to flops without an asynchronous set or reset or to constants.
It fails on release 1.6's netlist and on small netlists that each break one rule (``make test-sram-reset-check``).

Release within a domain
~~~~~~~~~~~~~~~~~~~~~~~

The second stage of each reset synchronizer drives the asynchronous reset or set pin of every flop of its own domain, apart from the synchronizer's own two stages, which the reset pin clears directly, and the flops of the banks and the bank gates' enables, which are reset synchronously (section Bank reset).
The edge of the domain's clock that releases the synchronizer therefore also clocks each of those flops, gated regions included.
The release must reach every such pin later than the flop's removal time after that edge and earlier than its recovery time before the next edge, so that each flop keeps its reset value at the releasing edge and leaves reset on the next one.
This is timed as recovery and removal against the domain's clock at every asynchronous set and reset pin, in the functional mode at ss, tt and ff, and sign-off's timing includes these checks (Constraints, Reset release).
In shift mode the reset pins are held high (Scan), so no release takes place there and nothing is timed.

In the RTL the second stage is updated by a nonblocking assignment, and every flop of the domain waits on the rising edge of its clock or the falling edge of its reset.
In a simulation without delays the releasing edge reaches every flop, through the clock mux and the clock gates, whose cell models pass the edge without delay, before the nonblocking update of the second stage takes effect, so each flop still sees its reset asserted at that edge, whatever order the simulator runs the flops in.
The rising reset that follows wakes no flop, and every flop of the domain leaves reset on the next edge.
The testbench's runs without delays therefore do not depend on the order of the two events.

Pipeline and latency
--------------------

Counting the pop of a set as cycle 0, an update of the earlier channel is written as below.
The later channel's sample of set n is binned in the cycle of set n+1, and its update follows the same table from that set's pop.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - set registered, history shifted, skews taken
   * - 2
     - instants, bins, weights, own sample selection, tag checks
   * - 3
     - interpolation, differential and common-mode values
   * - 4
     - merge and dispatch by parity
   * - 5
     - update registered at the bank
   * - 6
     - read address on port 1
   * - 7
     - read data captured, after the SRAM's falling-edge read
   * - 8
     - forward, add, saturate, write register
   * - 9
     - write on port 0

The bin compares that select forwarding are made one cycle early, so the loop closed in one cycle is the forward mux and the 24-bit add.
The sustained rate is one set and eight bin updates per clk_core cycle, with no stall anywhere after the sample FIFO.

Record stream
-------------

The stream is ordinary valid/ready on clk_rd.
A beat is transferred in a cycle in which rec_valid and rec_ready are both high.
Once raised, rec_valid stays high and rec_data and rec_last stay unchanged until the beat is taken.
A readout sends 4,096 beats: records 0 to 3 in order, each in bin order, with rec_last on bin 1,023 of each record.

Scan
----

Every flop is a scan flop.
The three flops that the metal-only change of release 1.3 takes from the spare cells (IRQ_STATUS bit 6, IRQ_ENABLE bit 6 and the registered drop of any bank) join no chain, and in shift mode they load their functional inputs at every scan_clk edge.
Six chains are stitched by location after placement: four in clk_core, one in clk_smp and one in clk_rd, so no chain crosses a clock domain and no lockup latch is needed.
No chain ends on a synchronizer's first stage.
In shift mode (test_mode and scan_en high) every flop is clocked by scan_clk, and the regional clock gates are held open by scan_en on their test enables.

In test_mode the reset pins bypass their synchronizers and reach the flops directly, so a reset pin held low stops its domain's chains from shifting.
The test procedure therefore holds rst_core_n, rst_smp_n and rst_rd_n high whenever scan_en is high.
A reset in test mode is applied only with scan_en low, and is asserted and released while scan_clk is stopped low, because neither timed mode checks the reset pins against scan_clk.

Floorplan
---------

The floorplan follows the data flow from west to east.
The sample port and its input registers sit on the west edge beside the front end, then the correlator and the front, then the eight banks in two columns of four rows (one record a row, even banks west), and the readout and record stream on the east edge.
The register port and status outputs leave on the north edge at its west end, near the registers and the sequencer.
clk_core and rst_core_n enter at the southwest corner, and the scan ports sit on the south edge.

The macros are 683.1 by 416.54 um.
Two columns and four rows need 1,366 by 1,666 um, and a channel of at least 60 um on every macro edge makes the array about 1,550 by 1,970 um.
Every macro edge has pins and met1 to met4 are blocked over the macro, so no macro edge may lie on the core boundary.
Utilization counts standard cells, taps and macros over the core area.
At 45% with 2.28 mm\ :sup:`2` of macros and about 0.45 mm\ :sup:`2` of cells, the core is about 6.0 mm\ :sup:`2`, which is about 2,690 by 2,240 um at a width of 1.2 times the height.
The outline is fixed from the synthesized area at RTL freeze.

Signals use met1 to met4.
met5 carries power only.
The grid has met1 rails and met4 and met5 straps, and is fed from the block's met5 pins.
Each SRAM counts 5 mW for the static IR-drop analysis, whose limit is 3% of the supply on each rail.

Clock distribution
------------------

clk_core is distributed by two trunks of inverters from the southwest pin, one to the array tap at the south-west corner of the SRAM array and one to the west tap in the west band.
The gates of the regions over the array sit together at the array tap and carry their gated clocks on to their regions, and the gates of the west band sit at the middles of their regions.
Below each gate, and below the two ungated taps, a local tree of two designed levels drives the sinks, and the gate outputs arrive within 0.25 ns of each other.
No flop is clocked from a point ahead of its gate.
clk_smp and clk_rd have short local trees at their edges, so that the sample port is captured near the root of its forwarded clock.

The farthest sink lies 3,665 um (Manhattan) from the clock pin.
At the slow corner with the 5% late derate, the budget to it is 0.6 ns for the pin and clock mux, 0.75 ns for two trunk stages, 0.55 ns for a gate with its load, and 1.4 ns for the post chain and the local tree below the gate, 3.3 ns in all against the limit of 3.6 ns.
``doc/clocking.rst`` gives the structure, the loads and the budget by element.
A gate sees its clock about 1.9 ns before its flops, so its enable path has about 13.333 - 1.9 ns (11.111 - 1.9 ns in the 90 MHz grade) before wire and logic, and it is timed as a single-cycle path with no exception.

Each macro's read clock pin (clk1) must see its edge no earlier than the flops that capture its read data, because the read data go invalid after that edge and the macro's view gives no arc for their hold.
The read-hold reliance of a macro, the capture flops' late clock arrival and hold time less clk1's early arrival and the pessimism of their common clock path, is held to 0.10 ns at ss, tt and ff in both modes, and the read rests on no more than that much of an output hold that no view gives (an estimate).
The clocking document, section Read hold, gives the measure, the plan and the clock step that meets it.

RTL freeze
----------

The RTL was frozen at commit ``e2aff97`` with LAGS 24, and the outline of 2,657.42 by 2,214.08 um gives 45.7% utilization at the floorplan (cells, scan flops, taps and macros over the core).
The trunk plan of the clocking document was committed with the freeze.
A later change to the RTL needs a reason from a report, a review or a failing test.

The trunk plan was revised after the freeze, at commit ``43e0fd8``, because the routed layout of the frozen plan (run r6) missed the insertion limit by 1.24 ns: its buffer star and the tree builder's local trees of 6 to 8 levels reached the sinks at up to 4.84 ns.
The revised plan is in ``doc/clocking.rst``, and the RTL did not change.
