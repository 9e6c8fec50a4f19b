diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=search",
       "+test=banks",
       "+test=resets +verilator+rand+reset+2",
-      "+test=testmode +test_mode"
+      "+test=testmode +test_mode",
+      "+test=sat_irq +test_mode"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/etr_model.py b/model/etr_model.py
--- a/model/etr_model.py
+++ b/model/etr_model.py
@@ -49,6 +49,8 @@
 SEARCH_DONE = 1 << 3
 READOUT_ABORT = 1 << 4
 CMD_REJECTED = 1 << 5
+SAT_DROP = 1 << 6
+IRQ_BITS = 0x7F
 
 # sequencer states
 IDLE, ACQUIRE, DRAIN, CLEARING, READING = 0, 1, 2, 3, 4
@@ -363,9 +365,9 @@
         elif address == ACQ_SETS:
             self.acq_sets = data & 0xFFFFFF
         elif address == IRQ_STATUS:
-            self.irq_status &= ~data & 0x3F
+            self.irq_status &= ~data & IRQ_BITS
         elif address == IRQ_ENABLE:
-            self.irq_enable = data & 0x3F
+            self.irq_enable = data & IRQ_BITS
         elif address in (SKEW1, SKEW2, SKEW3):
             if self.correlator.mode == CORR_IDLE:
                 pair = address - SKEW1 + 1
@@ -506,6 +508,8 @@
     def update(self, record, bin_, value, increment):
         if self.count[record][bin_] + increment > COUNT_MAX:
             self.sat_drops += 1
+            # set in the cycle in which SAT_DROPS counts up; a W1C write in that cycle loses to it
+            self.irq_status |= SAT_DROP
             return
         self.count[record][bin_] += increment
         self.total[record][bin_] += value
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -896,6 +896,187 @@
     return program
 
 
+# release 1.3: IRQ_STATUS.SAT_DROP. The run keeps every domain on scan_clk (+test_mode), where the sample port, the
+# FIFO crossing and the register port share one clock: with the gaps off, a train of sets pushed at a clock edge
+# reaches the banks a fixed number of cycles later, so that a program can place a register write in a chosen cycle of
+# the stream, which the functional clocks, asynchronous to each other, never allow.
+SAT_BIN = 300
+# sets of the train ahead of its pair, and cycles from the push of the train to the start of the W1C write, with which
+# SAT_DROPS counts up at the edge at which the write takes effect (the edge that begins its reg_ack cycle); found by
+# watching the patched RTL in simulation. One filler less puts the drop one cycle before the write, one more one after.
+SAT_TRAIN_FILLERS = 2
+SAT_TRAIN_WAIT = 14
+
+
+def run_sat_irq(lags):
+    model = Etr(lags)
+    program = Program("sat_irq", model)
+    program.gaps(0, 0)
+    program.ready(100)
+    front = FrontEnd(seed=101)
+    front.configure([lambda tag: 37, lambda tag: -21, lambda tag: 15, lambda tag: -9])
+    base = 64 * SAT_BIN
+    counts = lambda bin_=SAT_BIN: [model.count[record][bin_] for record in range(etr.RECORDS)]
+
+    def sets_at(tags):
+        return [front.set(tag & 0xFFFF) for tag in tags]
+
+    def acquisition(tags):
+        acquire(program, sets_at(tags), check=False)
+        program.counters()
+
+    def irq_state(status, enable):
+        assert model.irq_status == status and model.irq_enable == enable, (model.irq_status, model.irq_enable)
+        program.read(etr.IRQ_STATUS)
+        program.read(etr.IRQ_ENABLE)
+        program.pins()
+
+    def drop_pair():
+        """An acquisition of two sets whose one pair of updates meets the saturated bin in every record."""
+        acquisition([base, base + 16])
+        assert model.sat_drops == etr.RECORDS and counts() == [etr.COUNT_MAX] * etr.RECORDS, model.sat_drops
+
+    def fill(bin_):
+        """Tags that take the bin to a count of exactly 255 in every record, one pair of sets at a time."""
+        low, increments = 64 * bin_, etr.COUNT_MAX - counts(bin_)[0]
+        tags = []
+        if increments % 2:
+            # a pair across the bin's upper edge adds 1 to it and 1 to the next bin
+            tags += [low + 48, low + 64]
+            increments -= 1
+        # each run's first set jumps back, which discards its updates and counts a tag error, and each pair of
+        # consecutive sets inside the bin adds 2
+        while increments >= 6:
+            tags += [low, low + 16, low + 32, low + 48]
+            increments -= 6
+        while increments:
+            tags += [low, low + 16]
+            increments -= 2
+        return tags
+
+    program.step("reset values: IRQ_STATUS and IRQ_ENABLE are zero, bit 6 included, and sts_irq is low")
+    irq_state(0, 0)
+    program.read(etr.SAT_DROPS)
+    program.write(etr.IRQ_ENABLE, etr.SAT_DROP)
+    program.pins()
+    program.clear()
+    program.write(etr.IRQ_ENABLE, 0)
+    irq_state(0, 0)
+
+    program.step("an even and an odd bin driven to a count of exactly 255: no update is dropped and SAT_DROP stays clear")
+    for bin_ in (SAT_BIN, SAT_BIN + 1):
+        acquisition(fill(bin_))
+        assert counts(bin_) == [etr.COUNT_MAX] * etr.RECORDS and model.sat_drops == 0, (counts(bin_), model.sat_drops)
+        irq_state(etr.ACQ_DONE, 0)
+        program.write(etr.IRQ_STATUS, etr.ACQ_DONE)
+
+    program.step("one more pair of updates is dropped at 255: SAT_DROPS counts and SAT_DROP is set, enable 0")
+    drop_pair()
+    irq_state(etr.ACQ_DONE | etr.SAT_DROP, 0)
+
+    program.step("SAT_DROP held without a clearing write: idle time, writes of other bits, other registers, commands")
+    program.write(etr.IRQ_STATUS, etr.ACQ_DONE)
+    program.idle(300)
+    irq_state(etr.SAT_DROP, 0)
+    for data in (0, 0x3F, 0xFFFFFFBF, 0x80, 0xFFFFFF00):
+        program.write(etr.IRQ_STATUS, data)
+        program.read(etr.IRQ_STATUS)
+    program.write(etr.IRQ_ENABLE, etr.IRQ_BITS ^ etr.SAT_DROP)
+    program.write(etr.CONTROL, control(track_enable=0))
+    program.write(etr.ACQ_SETS, 5)
+    program.command(etr.ACQ_STOP)
+    irq_state(etr.SAT_DROP | etr.CMD_REJECTED, etr.IRQ_BITS ^ etr.SAT_DROP)
+    program.write(etr.IRQ_STATUS, etr.CMD_REJECTED)
+    irq_state(etr.SAT_DROP, etr.IRQ_BITS ^ etr.SAT_DROP)
+    program.read(etr.SAT_DROPS)
+
+    program.step("ACQ_START clears SAT_DROPS but neither SAT_DROP nor its enable; an acquisition without drops keeps them")
+    program.write(etr.IRQ_ENABLE, etr.SAT_DROP)
+    irq_state(etr.SAT_DROP, etr.SAT_DROP)
+    sets = front.sweep(64 * 700, 6)
+    program.write(etr.ACQ_SETS, len(sets) - 1)
+    program.command(etr.ACQ_START)
+    program.read(etr.SAT_DROPS)
+    irq_state(etr.SAT_DROP, etr.SAT_DROP)
+    program.send(sets)
+    program.wait_idle()
+    program.counters()
+    assert model.sat_drops == 0
+    irq_state(etr.ACQ_DONE | etr.SAT_DROP, etr.SAT_DROP)
+
+    program.step("the enable gates sts_irq: enable 0 low, enable of the other bits low, enable 1 high, cleared low")
+    program.write(etr.IRQ_STATUS, etr.ACQ_DONE)
+    for enable in (0, etr.IRQ_BITS ^ etr.SAT_DROP, etr.SAT_DROP, etr.IRQ_BITS, 0, etr.SAT_DROP):
+        program.write(etr.IRQ_ENABLE, enable)
+        irq_state(etr.SAT_DROP, enable)
+    program.write(etr.IRQ_STATUS, etr.SAT_DROP)
+    irq_state(0, etr.SAT_DROP)
+    program.read(etr.SAT_DROPS)
+
+    program.step("a drop while enabled raises sts_irq, and a W1C of all bits clears it")
+    drop_pair()
+    irq_state(etr.ACQ_DONE | etr.SAT_DROP, etr.SAT_DROP)
+    program.write(etr.IRQ_STATUS, etr.IRQ_BITS)
+    irq_state(0, etr.SAT_DROP)
+
+    program.step("drops in one bin parity alone, and in the records of one pair alone: each sets SAT_DROP")
+    # SKEW2 and SKEW3 at +128 move the instants of pair 2-3 two bins later, so that a pair of sets meets the
+    # saturated bins in records 0 and 1 alone, or, two bins earlier, in records 2 and 3 alone
+    for skew, offset, records in ((0, 64, 4), (128, 0, 2), (128, 64, 2), (128, -128, 2), (128, -64, 2)):
+        write_skews(program, (0, skew, skew))
+        acquisition([base + offset, base + offset + 16])
+        assert model.sat_drops == records, (skew, offset, model.sat_drops)
+        irq_state(etr.ACQ_DONE | etr.SAT_DROP, etr.SAT_DROP)
+        program.write(etr.IRQ_STATUS, etr.IRQ_BITS)
+        irq_state(0, etr.SAT_DROP)
+    write_skews(program, (0, 0, 0))
+
+    program.step("a W1C write of SAT_DROP in the cycle of a drop, and in the cycles before and after it, bit clear or set before")
+    # a train of sets that each break the tag sequence (no update), then the pair whose updates are dropped; the write
+    # wins only where the drop comes a cycle before it
+    for already, late in ((False, 0), (False, -1), (False, 1), (True, 0), (True, -1), (True, 1)):
+        if already:
+            drop_pair()
+            program.write(etr.IRQ_STATUS, etr.ACQ_DONE)
+        irq_state(etr.SAT_DROP if already else 0, etr.SAT_DROP)
+        fillers = [base + 64 * 8] * (SAT_TRAIN_FILLERS + late)
+        train = sets_at(fillers + [base, base + 16])
+        program.write(etr.ACQ_SETS, len(train) - 1)
+        program.command(etr.ACQ_START)
+        # the train is pushed at a clock edge, and the write starts at a later one
+        program.idle(1)
+        program.send(train, taken=False)
+        program.idle(SAT_TRAIN_WAIT)
+        if late < 0:
+            for one in train:
+                model.take(one)
+            program.write(etr.IRQ_STATUS, etr.SAT_DROP, concurrent=True)
+        else:
+            program.write(etr.IRQ_STATUS, etr.SAT_DROP, concurrent=True)
+            for one in train:
+                model.take(one)
+        program.wait_idle()
+        program.counters()
+        assert model.sat_drops == etr.RECORDS
+        expected = etr.ACQ_DONE | (etr.SAT_DROP if late >= 0 else 0)
+        irq_state(expected, etr.SAT_DROP)
+        program.write(etr.IRQ_STATUS, etr.IRQ_BITS)
+
+    program.step("both bits set, then rst_core_n: IRQ_STATUS and IRQ_ENABLE read zero and sts_irq is low")
+    drop_pair()
+    program.write(etr.IRQ_ENABLE, etr.IRQ_BITS)
+    irq_state(etr.ACQ_DONE | etr.SAT_DROP, etr.IRQ_BITS)
+    program.op(prog.OP_RESET, prog.CORE, prog.ALIGN_NOW, 4)
+    model.reset_core()
+    model.lose_records()
+    program.idle(40)
+    irq_state(0, 0)
+    program.read(etr.SAT_DROPS)
+    program.status(mask=0x7FFF)
+    program.end()
+    return program
+
+
 RUNS = {
     "workload": run_workload,
     "pairs": run_pairs,
@@ -906,6 +1087,7 @@
     "banks": run_banks,
     "resets": run_resets,
     "testmode": run_testmode,
+    "sat_irq": run_sat_irq,
 }
 
 
