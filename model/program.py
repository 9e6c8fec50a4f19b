"""Bench programs: the lines that tb/etr_tb.sv reads with $readmemh.

A line is 80 bits, {op[7:0], aux[7:0], a[31:0], b[31:0]}, written as 20 hex
digits.  Sets, register accesses and checks are emitted in the order in which
the bench performs them, and the model follows the same order.
"""

import etr_model as etr

# opcodes, shared with tb/etr_tb.sv
OP_SET = 0x01
OP_GAPS = 0x02
OP_READY = 0x03
OP_FLUSH = 0x04
OP_WRITE = 0x05
OP_READ = 0x06
OP_POLL = 0x07
OP_IDLE = 0x08
OP_EXPECT = 0x09
OP_EXPECT_CLEAR = 0x0A
OP_READOUT = 0x0B
OP_SENT = 0x0C
OP_MARK = 0x0D
OP_LEARN = 0x0E
OP_CASE = 0x0F
OP_JUMP = 0x10
OP_FIGURE_BEGIN = 0x11
OP_FIGURE_END = 0x12
OP_STEP = 0x13
OP_SCAN_CLOCK = 0x14
OP_HOST = 0x15
OP_PINS = 0x16
OP_NO_CASE = 0x17
OP_READOUT_WAIT = 0x18
OP_BEATS = 0x19
OP_RESET = 0x20
OP_LOSS_CHECK = 0x21
OP_DROPS_BASE = 0x22
OP_DROPS_CHECK = 0x23
OP_ABORT_CHECK = 0x24
OP_TIMED_WRITE = 0x25
OP_NEXT_ACCESS = 0x26
OP_BUSY_CHECK = 0x27
OP_END = 0xFF

# OP_READOUT flags
READOUT_EAGER = 1

# OP_RESET domains
CORE, SAMPLE, READ = 1, 2, 4

# OP_RESET alignment
ALIGN_NOW, ALIGN_SET, ALIGN_BEAT = 0, 1, 2

# OP_RESET access in the first cycle after the core or read reset, or a STATUS read during a FIFO stop;
# ACCESS_WRITE_HELD makes the write of the last OP_NEXT_ACCESS
ACCESS_NONE, ACCESS_ID, ACCESS_ID_HELD, ACCESS_READOUT, ACCESS_READOUT_HELD, ACCESS_HOLD, ACCESS_WRITE_HELD = range(7)

# OP_RESET flag: clk_smp is stopped from before rst_smp_n falls until 16 clk_core cycles later
RESET_SAMPLE_CLOCK_STOP = 1 << 26

# OP_PINS bits
PIN_BUSY, PIN_LOCK, PIN_IRQ = 1, 2, 4

FULL = 0xFFFFFFFF


class Program:
    def __init__(self, name, model):
        self.name = name
        self.model = model
        self.lines = []
        self.steps = []
        self.pending_sets = False

    def op(self, code, aux=0, a=0, b=0):
        self.lines.append((code & 0xFF, aux & 0xFF, a & FULL, b & FULL))

    def step(self, text):
        self.steps.append(text)
        self.op(OP_STEP, 0, 0, len(self.steps))

    # stream

    def gaps(self, percent, longest):
        self.op(OP_GAPS, 0, percent, longest)

    def ready(self, percent):
        self.op(OP_READY, 0, percent, 0)

    def send(self, sets, taken=True):
        """Queue sets at the source; the model takes them in order."""
        for one in sets:
            self.op(OP_SET, 0, one.word() >> 32, one.word())
            if taken:
                self.model.take(one)
        self.pending_sets = True

    def flush(self, cycles=24):
        self.op(OP_FLUSH, 0, 0, cycles)
        self.pending_sets = False

    def quiet(self):
        if self.pending_sets:
            self.flush()

    # register port

    def write(self, address, data, concurrent=False):
        if not concurrent:
            self.quiet()
        self.op(OP_WRITE, address, 0, data)
        return self.model.write(address, data)

    def command(self, bits, concurrent=False):
        return self.write(etr.COMMAND, bits, concurrent)

    def read(self, address, expected=None, mask=FULL):
        self.quiet()
        if expected is None:
            expected = self.model.read(address)
        if expected is None:
            raise ValueError(f"{self.name}: no expected value for register {address:#x}")
        self.op(OP_READ, address, expected, mask)

    def poll(self, address, expected, mask):
        self.quiet()
        self.op(OP_POLL, address, expected, mask)

    def wait_idle(self):
        self.poll(etr.STATUS, etr.IDLE, 0x7)
        self.model.settle()

    def counters(self, first_tag=True):
        for address in (etr.SETS_TAKEN, etr.TAG_ERRORS, etr.DISCARDS, etr.SAT_DROPS):
            self.read(address)
        if first_tag:
            self.read(etr.FIRST_TAG, mask=0xFFFF)

    def status(self, mask=0x1FFF):
        self.read(etr.STATUS, mask=mask)

    def skews(self):
        for address in (etr.SKEW1, etr.SKEW2, etr.SKEW3):
            self.read(address)

    def irq(self, mask=0x3F, clear=True):
        self.read(etr.IRQ_STATUS, mask=mask)
        if clear:
            self.write(etr.IRQ_STATUS, 0x3F)

    def pins(self):
        model = self.model
        value = model.busy() * PIN_BUSY | all(model.lock[1:]) * PIN_LOCK | model.irq_line() * PIN_IRQ
        self.quiet()
        self.op(OP_PINS, 7, value, 0)

    def idle(self, cycles):
        self.op(OP_IDLE, 0, 0, cycles)

    # records

    def clear(self):
        if self.model.correlator.mode == etr.CORR_SEARCH:
            self.command(etr.CLEAR)
        else:
            # sts_busy then follows the sequencer alone, so its fall is timed
            self.quiet()
            self.op(OP_TIMED_WRITE, etr.COMMAND, etr.CLEAR_CYCLES, etr.CLEAR)
            self.model.command(etr.CLEAR)
        self.wait_idle()
        self.irq(etr.CLEAR_DONE)
        self.op(OP_EXPECT_CLEAR)
        self.image = [0] * (etr.RECORDS * etr.BINS)

    def expect_image(self):
        """Send the entries of the expected image that changed since the last call."""
        new = self.model.image()
        for index, (old, value) in enumerate(zip(self.image, new)):
            if old != value:
                self.op(OP_EXPECT, 0, index, value)
        self.image = new

    def readout(self, eager=False, ready=None):
        self.expect_image()
        if ready is not None:
            self.ready(ready)
        if eager:
            # attempts are rejected until the acquisition has drained
            self.model.settle()
        else:
            self.quiet()
        self.op(OP_READOUT, READOUT_EAGER if eager else 0)
        self.pending_sets = False
        self.model.command(etr.READOUT)
        self.op(OP_READOUT_WAIT)
        self.wait_idle()

    def end(self):
        self.quiet()
        self.op(OP_END)

    def text(self, generator):
        head = [f"// generated by {generator} for the run +test={self.name}; do not edit"]
        head += [f"// step {number}: {text}" for number, text in enumerate(self.steps, 1)]
        body = [f"{code:02x}{aux:02x}{a:08x}{b:08x}" for code, aux, a, b in self.lines]
        return "\n".join(head + body) + "\n"
