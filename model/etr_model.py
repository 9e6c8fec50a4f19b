"""Bit-exact model of the block, advanced by register writes and by the sets that the core takes, in order.

No cycle timing is modelled, because every result depends on that order alone.
The one fixed length that the interface gives, that of CLEAR, is a constant here.
"""

TAG_WRAP = 1 << 16
SKEW_LIMIT = 384
BINS = 1024
RECORDS = 4
COUNT_MAX = 255

# register addresses
ID = 0x00
CONTROL = 0x01
COMMAND = 0x02
ACQ_SETS = 0x03
STATUS = 0x04
IRQ_STATUS = 0x05
IRQ_ENABLE = 0x06
LAGS = 0x07
SKEW1 = 0x08
SKEW2 = 0x09
SKEW3 = 0x0A
SETS_TAKEN = 0x10
TAG_ERRORS = 0x11
DISCARDS = 0x12
SAT_DROPS = 0x13
SMP_DROPS = 0x14
FIRST_TAG = 0x15

ID_VALUE = 0x45545201
CONTROL_RESET = 0xA | (1 << 4) | (10 << 8) | (8 << 12)
CONTROL_MASK = 0xFF1F

# command bits
ACQ_START = 1 << 0
ACQ_STOP = 1 << 1
CLEAR = 1 << 2
READOUT = 1 << 3
SEARCH = 1 << 4
TRACK = 1 << 5
CORR_STOP = 1 << 6

# interrupt bits
ACQ_DONE = 1 << 0
CLEAR_DONE = 1 << 1
READOUT_DONE = 1 << 2
SEARCH_DONE = 1 << 3
READOUT_ABORT = 1 << 4
CMD_REJECTED = 1 << 5

# sequencer states
IDLE, ACQUIRE, DRAIN, CLEARING, READING = 0, 1, 2, 3, 4

# correlator modes
CORR_IDLE, CORR_SEARCH, CORR_TRACK = 0, 1, 2

# reg_ack of CLEAR is cycle 0, and sts_busy is low from this cycle while no search runs
CLEAR_CYCLES = 518

# correlator delay lines
LINE = 52
PARTNER_DELAY = 26
GAP_SETS = 8
SEARCH_FIRST_LAG = -25
SEARCH_LAST_LAG = 25


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def interpolate(earlier, later, weight):
    return earlier + (((later - earlier) * weight) >> 4)


class Set:
    __slots__ = ("tag", "samples")

    def __init__(self, tag, samples):
        self.tag = tag & 0xFFFF
        self.samples = tuple(signed(sample, 12) for sample in samples)

    def word(self):
        value = self.tag << 48
        for channel, sample in enumerate(self.samples):
            value |= (sample & 0xFFF) << (12 * channel)
        return value


def follows(previous_tag, tag):
    """'next', 'wrap' or 'error' for a tag after previous_tag."""
    if tag == previous_tag + 16:
        return "next"
    if previous_tag + 16 == TAG_WRAP + tag:
        return "wrap"
    return "error"


class Correlator:
    def __init__(self, lags):
        self.lags = lags
        self.windows = -(-(SEARCH_LAST_LAG - SEARCH_FIRST_LAG + 1) // lags)
        self.reset()

    def reset(self):
        self.mode = CORR_IDLE
        self.run = 0
        self.line0 = [0] * LINE
        self.history = [[0] * (PARTNER_DELAY + 1) for _ in range(4)]
        self.previous_tag = None
        self.phase = "due"
        self.pair = 1
        self.window = 0
        self.best = None
        self.accumulated = 0
        self.target = 0
        self.gap = 0

    def first_lag(self, window):
        return min(SEARCH_FIRST_LAG + window * self.lags, SEARCH_LAST_LAG + 1 - self.lags)

    def start_search(self):
        self.mode = CORR_SEARCH
        self.pair = 1
        self.window = 0
        self.best = None
        self.phase = "due"

    def start_track(self, block):
        self.mode = CORR_TRACK
        self.phase = "due"
        self.pair = self.next_locked(block, 0)
        if self.pair is None:
            self.mode = CORR_IDLE

    @staticmethod
    def next_locked(block, after):
        for step in range(1, 4):
            pair = (after + step - 1) % 3 + 1
            if block.lock[pair]:
                return pair
        return None

    def shift_in(self, block, taken):
        polarity = block.control & 0xF
        samples = []
        for channel in range(4):
            sample = signed(taken.samples[channel] >> 4, 8)
            if polarity >> channel & 1:
                sample = -sample - 1
            samples.append(sample)
        self.line0 = [samples[0]] + self.line0[:-1]
        for channel in range(4):
            self.history[channel] = [samples[channel]] + self.history[channel][:-1]

    def step(self, block, taken):
        """One set taken by the core; returns nothing, applies results to block."""
        if self.previous_tag is not None and follows(self.previous_tag, taken.tag) == "next":
            self.run += 1
        else:
            self.run = 1
        self.previous_tag = taken.tag
        self.shift_in(block, taken)
        if self.mode == CORR_IDLE:
            return
        valid = self.run >= LINE

        if self.phase == "due" and valid:
            self.open_window(block)
        if self.phase == "window":
            if valid:
                self.accumulate()
                self.accumulated += 1
                if self.accumulated == self.target:
                    self.phase = "gap"
                    self.gap = 0
            return
        if self.phase == "gap":
            self.gap += 1
            if self.gap == GAP_SETS:
                self.close_window(block)

    def open_window(self, block):
        self.phase = "window"
        self.accumulated = 0
        if self.mode == CORR_SEARCH:
            self.target = 1 << (block.control >> 8 & 0xF)
            self.lag0 = self.first_lag(self.window)
            self.sums = [0] * self.lags
        else:
            self.target = 1 << (block.control >> 12 & 0xF)
            self.skew = block.skew[self.pair]
            self.early = 0
            self.late = 0

    def y0(self, offset):
        """y0[n - offset]."""
        return self.line0[offset]

    def accumulate(self):
        own = self.history[self.pair][PARTNER_DELAY]
        if self.mode == CORR_SEARCH:
            for index in range(self.lags):
                lag = self.lag0 + index
                self.sums[index] += own * self.y0(PARTNER_DELAY - lag)
        else:
            self.early += own * self.z(self.skew - 16)
            self.late += own * self.z(self.skew + 16)

    def z(self, lag):
        steps = lag // 16
        fraction = lag - 16 * steps
        earlier = self.y0(PARTNER_DELAY - steps)
        later = self.y0(PARTNER_DELAY - 1 - steps)
        return interpolate(earlier, later, fraction)

    def close_window(self, block):
        self.phase = "due"
        if self.mode == CORR_SEARCH:
            peak = max(range(self.lags), key=lambda index: (self.sums[index], -index))
            result = (self.sums[peak], self.lag0 + peak)
            if self.best is None or result[0] > self.best[0]:
                self.best = result
            self.window += 1
            if self.window < self.windows:
                return
            lag = self.best[1]
            if lag in (SEARCH_FIRST_LAG, SEARCH_LAST_LAG):
                block.range_[self.pair] = True
                block.lock[self.pair] = False
            else:
                block.skew[self.pair] = 16 * lag
                block.lock[self.pair] = True
                block.range_[self.pair] = False
            self.window = 0
            self.best = None
            if self.pair < 3:
                self.pair += 1
                return
            block.irq_status |= SEARCH_DONE
            if block.control >> 4 & 1:
                self.start_track(block)
            else:
                self.mode = CORR_IDLE
            return
        skew = self.skew
        if self.late > self.early:
            skew += 1
        elif self.early > self.late:
            skew -= 1
        block.skew[self.pair] = clamp(skew, -SKEW_LIMIT, SKEW_LIMIT)
        self.pair = self.next_locked(block, self.pair)
        if self.pair is None:
            self.mode = CORR_IDLE


class Etr:
    def __init__(self, lags=16):
        self.lags = lags
        self.correlator = Correlator(lags)
        # records stay unknown until the first CLEAR, as the SRAMs do
        self.count = [[0] * BINS for _ in range(RECORDS)]
        self.total = [[0] * BINS for _ in range(RECORDS)]
        self.image_known = False
        self.reset_core()

    def reset_core(self):
        self.control = CONTROL_RESET
        self.acq_sets = 1024
        self.irq_status = 0
        self.irq_enable = 0
        self.skew = [0, 0, 0, 0]
        self.lock = [False] * 4
        self.range_ = [False] * 4
        self.state = IDLE
        self.sets_taken = 0
        self.tag_errors = 0
        self.discards = 0
        self.sat_drops = 0
        self.first_tag = None
        self.previous = None
        self.previous_order = None
        self.rec_abort = False
        self.correlator.reset()

    # effective skews and pair order

    def effective(self):
        s1, s2, s3 = self.skew[1], self.skew[2], self.skew[3]
        return [0, clamp(s1, -16, 16), s2, clamp(s3, s2 - 16, s2 + 16)]

    def clamps(self):
        return [abs(self.skew[1]) > 16, abs(self.skew[3] - self.skew[2]) > 16]

    @staticmethod
    def orders(effective):
        return [effective[0] <= effective[1], effective[2] <= effective[3]]

    # registers

    def status(self):
        value = self.state | self.correlator.mode << 3
        for pair in (1, 2, 3):
            value |= self.lock[pair] << (4 + pair)
            value |= self.range_[pair] << (7 + pair)
        clamp01, clamp23 = self.clamps()
        value |= clamp01 << 11 | clamp23 << 12
        value |= self.rec_abort << 15
        return value

    def forget_counters(self):
        """After sets that the model did not see, the counters are the bench's to check."""
        self.sets_taken = self.tag_errors = self.discards = self.sat_drops = None
        self.first_tag = None

    def lose_records(self):
        """A core reset may lose a bank write in flight, so the image is unknown until CLEAR."""
        self.image_known = False

    def read(self, address):
        """Expected read data, or None where the model cannot know it."""
        table = {
            ID: ID_VALUE,
            CONTROL: self.control,
            COMMAND: 0,
            ACQ_SETS: self.acq_sets,
            STATUS: self.status(),
            IRQ_STATUS: self.irq_status,
            IRQ_ENABLE: self.irq_enable,
            LAGS: self.lags,
            SKEW1: self.skew[1] & 0xFFFFFFFF,
            SKEW2: self.skew[2] & 0xFFFFFFFF,
            SKEW3: self.skew[3] & 0xFFFFFFFF,
            SETS_TAKEN: self.sets_taken,
            TAG_ERRORS: self.tag_errors,
            DISCARDS: self.discards,
            SAT_DROPS: self.sat_drops,
            SMP_DROPS: None,
            FIRST_TAG: self.first_tag,
        }
        value = table.get(address, 0)
        return None if value is None else value & 0xFFFFFFFF

    def irq_line(self):
        return bool(self.irq_status & self.irq_enable)

    def busy(self):
        return self.state != IDLE or self.correlator.mode == CORR_SEARCH

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & CONTROL_MASK
        elif address == COMMAND:
            return self.command(data)
        elif address == ACQ_SETS:
            self.acq_sets = data & 0xFFFFFF
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 0x3F
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x3F
        elif address in (SKEW1, SKEW2, SKEW3):
            if self.correlator.mode == CORR_IDLE:
                pair = address - SKEW1 + 1
                self.skew[pair] = clamp(signed(data, 10), -SKEW_LIMIT, SKEW_LIMIT)
                self.lock[pair] = True
                self.range_[pair] = False
        return True

    def accepts(self, bits):
        if bits == 0 or bits & (bits - 1) or bits >> 7:
            return False
        mode = self.correlator.mode
        return {
            ACQ_START: self.state == IDLE,
            CLEAR: self.state == IDLE,
            READOUT: self.state == IDLE,
            ACQ_STOP: self.state == ACQUIRE,
            SEARCH: mode in (CORR_IDLE, CORR_TRACK),
            TRACK: mode == CORR_IDLE,
            CORR_STOP: True,
        }[bits]

    def command(self, bits):
        """Apply a COMMAND write; returns whether it was accepted."""
        if not self.accepts(bits):
            self.irq_status |= CMD_REJECTED
            return False
        correlator = self.correlator
        if bits == ACQ_START:
            self.state = ACQUIRE
            self.target = self.acq_sets + 1
            self.sets_taken = 0
            self.tag_errors = 0
            self.discards = 0
            self.sat_drops = 0
            self.first_tag = None
            self.previous = None
        elif bits == ACQ_STOP:
            if self.sets_taken:
                self.discards += 4
            self.state = DRAIN
        elif bits == CLEAR:
            self.state = CLEARING
            self.count = [[0] * BINS for _ in range(RECORDS)]
            self.total = [[0] * BINS for _ in range(RECORDS)]
            self.image_known = True
        elif bits == READOUT:
            self.state = READING
        elif bits == SEARCH:
            if correlator.mode == CORR_IDLE:
                correlator.run = 0
            for pair in (1, 2, 3):
                self.lock[pair] = False
                self.range_[pair] = False
            correlator.start_search()
        elif bits == TRACK:
            correlator.run = 0
            correlator.start_track(self)
        elif bits == CORR_STOP:
            correlator.mode = CORR_IDLE
        return True

    def settle(self):
        """Let the running operation finish, as the bench waits for it."""
        if self.state == DRAIN:
            self.state = IDLE
            self.irq_status |= ACQ_DONE
        elif self.state == CLEARING:
            self.state = IDLE
            self.irq_status |= CLEAR_DONE
        elif self.state == READING:
            self.state = IDLE
            self.irq_status |= READOUT_DONE
            self.rec_abort = False

    # sets

    def take(self, taken):
        """The core takes one set from the sample FIFO."""
        if self.state == ACQUIRE:
            self.front(taken)
        self.correlator.step(self, taken)

    def front(self, taken):
        effective = self.effective()
        order = self.orders(effective)
        index = self.sets_taken
        self.sets_taken += 1
        previous, previous_order = self.previous, self.previous_order
        self.previous, self.previous_order = taken, order
        if self.sets_taken == self.target:
            self.state = DRAIN
        if index == 0:
            self.first_tag = taken.tag
            self.discards += 8
            return
        link = follows(previous.tag, taken.tag)
        if link != "next":
            self.discards += 8
            if link == "error":
                self.tag_errors += 1
            return
        for pair, (a, b) in enumerate(((0, 1), (2, 3))):
            if order[pair] != previous_order[pair]:
                self.discards += 4
                continue
            self.pair_updates(pair, a, b, order[pair], effective, previous, taken)

    def pair_updates(self, pair, a, b, a_earlier, effective, previous, taken):
        early, late = (a, b) if a_earlier else (b, a)
        gap = effective[late] - effective[early]
        x_early = (previous.samples[early], taken.samples[early])
        x_late = (previous.samples[late], taken.samples[late])
        updates = []
        # earlier channel, own sample of set n
        own = x_early[1]
        partner = interpolate(x_late[0], x_late[1], 16 - gap)
        updates.append((taken.tag + effective[early], early, own, partner))
        # later channel, own sample of set n-1
        own = x_late[0]
        partner = interpolate(x_early[0], x_early[1], gap)
        updates.append((previous.tag + effective[late], late, own, partner))

        writes = {}
        for instant, channel, own, partner in updates:
            if not 0 <= instant < TAG_WRAP:
                self.discards += 2
                continue
            difference = own - partner if channel == a else partner - own
            common = (own + partner) >> 1
            bin_ = instant >> 6
            value = writes.get(bin_, (0, 0, 0))
            writes[bin_] = (value[0] + difference, value[1] + common, value[2] + 1)
        for bin_, (difference, common, increment) in writes.items():
            self.update(2 * pair, bin_, difference, increment)
            self.update(2 * pair + 1, bin_, common, increment)

    def update(self, record, bin_, value, increment):
        if self.count[record][bin_] + increment > COUNT_MAX:
            self.sat_drops += 1
            return
        self.count[record][bin_] += increment
        self.total[record][bin_] += value

    def word(self, record, bin_):
        return (self.count[record][bin_] << 24) | (self.total[record][bin_] & 0xFFFFFF)

    def image(self):
        """The 4,096 beats of a readout."""
        if not self.image_known:
            raise RuntimeError("the records are unknown until the next CLEAR")
        return [self.word(record, bin_) for record in range(RECORDS) for bin_ in range(BINS)]
