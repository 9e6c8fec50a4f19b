#!/usr/bin/env python3
"""Writes the bench programs of every run into tests/cases/, with their expected results."""

import argparse
import copy
import random
from pathlib import Path

import etr_model as etr
from etr_model import Etr, Set
from program import Program
import program as prog

GENERATOR = "model/make_cases.py"


# waveforms over the instant in tag units

class Knots:
    """Piecewise linear through random knots one delay step apart."""

    def __init__(self, seed, amplitude):
        draw = random.Random(seed)
        self.first = -64
        self.values = [draw.randint(-amplitude, amplitude) for _ in range(4096 + 160)]

    def __call__(self, instant):
        step, fraction = divmod(instant, 16)
        earlier = self.values[step - self.first]
        later = self.values[step + 1 - self.first]
        return earlier + (later - earlier) * fraction // 16


class MaximalLength:
    """Knots of +-amplitude from a 63-step maximal-length sequence, whose correlation has one peak per period."""

    def __init__(self, amplitude, seed=1):
        state, bits = seed & 0x3F or 1, []
        for _ in range(63):
            bits.append(state & 1)
            state = state >> 1 | ((state ^ state >> 1) & 1) << 5
        self.knots = [amplitude if bit else -amplitude for bit in bits]

    def __call__(self, instant):
        step, fraction = divmod(instant, 16)
        earlier = self.knots[step % 63]
        later = self.knots[(step + 1) % 63]
        return earlier + (later - earlier) * fraction // 16


def triangle(instant, phase=0):
    """Ramps of 500 LSB per delay step between -2,000 and +2,000."""
    position = (instant + phase) % 256
    rise = position if position < 128 else 256 - position
    return -2000 + rise * 125 // 4


def clip(value):
    return max(-2048, min(2047, value))


class FrontEnd:
    """Sample sets of four channels, each a waveform seen at its own true skew."""

    def __init__(self, seed=1, noise=0):
        self.draw = random.Random(seed)
        self.noise = noise
        self.channels = [lambda instant: 0] * 4

    def configure(self, channels):
        self.channels = list(channels)

    def set(self, tag):
        samples = []
        for channel in self.channels:
            jitter = self.draw.randint(-self.noise, self.noise) if self.noise else 0
            samples.append(clip(channel(tag) + jitter))
        return Set(tag, samples)

    def sweep(self, first_tag, count):
        return [self.set((first_tag + 16 * index) & 0xFFFF) for index in range(count)]


def seen(wave, skew, inverted=False):
    """A channel that sees wave at its true skew, optionally inverted (ones' complement)."""
    if inverted:
        return lambda tag: -clip(wave(tag + skew)) - 1
    return lambda tag: wave(tag + skew)


def control(polarity=0xA, track_enable=1, acq_shift=10, track_shift=8):
    return polarity | track_enable << 4 | acq_shift << 8 | track_shift << 12


def preamble(program, interrupts=0x3F):
    program.step("identity, lag count and a first clear of the banks")
    program.read(etr.ID)
    program.read(etr.LAGS)
    program.write(etr.IRQ_ENABLE, interrupts)
    program.clear()


def acquire(program, sets, check=True):
    """One acquisition of exactly the given sets, ended by count."""
    program.write(etr.ACQ_SETS, len(sets) - 1)
    program.command(etr.ACQ_START)
    program.send(sets)
    program.wait_idle()
    if check:
        program.counters()
        program.pins()
        program.irq(etr.ACQ_DONE)
        program.pins()


def write_skews(program, skews):
    for address, skew in zip((etr.SKEW1, etr.SKEW2, etr.SKEW3), skews):
        program.write(address, skew & 0x3FF)


# runs

def run_workload(lags):
    model = Etr(lags)
    program = Program("workload", model)
    program.gaps(0, 0)
    program.ready(75)
    preamble(program)

    program.step("skews written and tracking started")
    wave = Knots(11, 1400)
    front = FrontEnd(seed=12, noise=6)
    front.configure([seen(wave, 0), seen(wave, 6, True), seen(wave, -40), seen(wave, -27, True)])
    program.write(etr.CONTROL, control(track_shift=5))
    write_skews(program, (6, -40, -29))
    program.command(etr.TRACK)
    program.status()

    program.step("2,048 sets back to back, throughput measured")
    sets = front.sweep(4096 + 3, 2048)
    program.write(etr.ACQ_SETS, len(sets) - 1)
    program.command(etr.ACQ_START)
    program.op(prog.OP_FIGURE_BEGIN, 0, len(sets))
    program.send(sets)
    program.op(prog.OP_FIGURE_END)
    program.wait_idle()
    program.counters()
    program.skews()
    program.status()
    program.irq(etr.ACQ_DONE)

    program.step("records read out and checked")
    program.readout()
    program.irq(etr.READOUT_DONE)
    program.end()
    return program


def run_pairs(lags):
    model = Etr(lags)
    program = Program("pairs", model)
    program.gaps(20, 5)
    program.ready(60)
    preamble(program)
    front = FrontEnd(seed=21)

    ramp01 = triangle
    ramp23 = lambda instant: triangle(instant, 77) // 2 + 300
    cases = [
        ("ramps at equal skews", (0, 0, 0)),
        ("ramps with pairs at +16 and -16", (16, 0, -16)),
        ("ramps with pairs at -16 and +16", (-16, 30, 46)),
        ("ramps with both pairs clamped", (40, -100, -60)),
        ("ramps with both pairs clamped the other way", (-200, 200, 150)),
    ]
    first_tag = 2048
    for text, skews in cases:
        program.step(text)
        front.configure([seen(ramp01, 0), seen(ramp01, skews[0]), seen(ramp23, skews[1]), seen(ramp23, skews[2])])
        write_skews(program, skews)
        program.status()
        acquire(program, front.sweep(first_tag, 96))
        first_tag += 96 * 16 + 640

    program.step("constant differential input on both pairs")
    constants = [lambda tag: 100, lambda tag: -100, lambda tag: 300, lambda tag: -250]
    front.configure(constants)
    write_skews(program, (5, -7, 3))
    acquire(program, front.sweep(first_tag, 64))
    first_tag += 64 * 16 + 640

    program.step("pair order reversed by skew writes within an acquisition")
    front.configure([seen(ramp01, 0), seen(ramp01, 5), seen(ramp23, 20), seen(ramp23, 10)])
    write_skews(program, (5, 20, 10))
    sets = front.sweep(first_tag, 64)
    program.write(etr.ACQ_SETS, len(sets) - 1)
    program.command(etr.ACQ_START)
    program.send(sets[:32])
    write_skews(program, (-5, 20, 30))
    program.status()
    program.send(sets[32:])
    program.wait_idle()
    program.counters()
    program.irq(etr.ACQ_DONE)

    program.step("records read out and checked")
    program.readout()
    program.irq(etr.READOUT_DONE)
    program.end()
    return program


def tag_runs(front, first_tag, runs):
    """Sets in runs of consecutive tags, each run starting at a given offset from the previous tag."""
    sets, tag = [], first_tag
    for jump, count in runs:
        tag = (tag + jump) & 0xFFFF
        for _ in range(count):
            sets.append(front.set(tag))
            tag = (tag + 16) & 0xFFFF
        tag = (tag - 16) & 0xFFFF
    return sets


def run_tags(lags):
    model = Etr(lags)
    program = Program("tags", model)
    program.gaps(25, 4)
    program.ready(50)
    preamble(program)
    front = FrontEnd(seed=31, noise=40)
    wave = Knots(32, 1500)
    front.configure([seen(wave, 0), seen(wave, 8), seen(wave, -100), seen(wave, -90)])
    write_skews(program, (8, -100, -90))

    program.step("drops of 1, 3 and 7 sets, a repeated tag and a jump back")
    sets = tag_runs(front, 20000 + 5, [(0, 20), (32, 12), (64, 12), (128, 12), (0, 6), (-1000, 8)])
    acquire(program, sets)

    program.step("the end of the sweep, the wrap and instants outside the sweep")
    sets = tag_runs(front, 65536 - 16 * 24 + 12, [(0, 60)])
    acquire(program, sets)

    program.step("a jump across the wrap and a wrap from tag 65,520 to 0")
    sets = tag_runs(front, 65536 - 16 * 10, [(0, 8), (48, 8), (65360, 12)])
    acquire(program, sets)

    program.step("records read out and checked")
    program.readout()
    program.irq(etr.READOUT_DONE)
    program.end()
    return program


def run_gaps(lags):
    model = Etr(lags)
    program = Program("gaps", model)
    program.ready(80)
    preamble(program)
    front = FrontEnd(seed=41, noise=20)
    wave = Knots(42, 1500)
    front.configure([seen(wave, 0), seen(wave, -7), seen(wave, 50), seen(wave, 61)])
    write_skews(program, (-7, 50, 61))

    # both acquisitions end just after the wrap, so that their last updates fall in the first bin read out
    program.step("gaps in the stream and a long wait for the last set")
    program.gaps(30, 25)
    sets = front.sweep(65536 - 16 * 60, 64)
    program.write(etr.ACQ_SETS, len(sets) - 1)
    program.command(etr.ACQ_START)
    program.send(sets[:-1])
    program.idle(40)
    program.status()
    program.read(etr.SETS_TAKEN)

    program.step("readout started at once after the last set")
    program.send(sets[-1:])
    program.readout(eager=True)
    program.counters()
    program.irq(etr.ACQ_DONE | etr.READOUT_DONE)

    program.step("an acquisition stopped by command, then a readout at once")
    sets = front.sweep(65536 - 16 * 46, 50)
    program.write(etr.ACQ_SETS, 1000)
    program.command(etr.ACQ_START)
    program.send(sets)
    program.command(etr.ACQ_STOP)
    program.readout(eager=True)
    program.counters()
    program.irq(etr.ACQ_DONE | etr.READOUT_DONE)

    program.step("an acquisition started while the front end keeps sending")
    program.gaps(0, 0)
    sets = front.sweep(3000 + 16 * 160, 240)
    program.write(etr.ACQ_SETS, 31)
    program.op(prog.OP_MARK)
    base = copy.deepcopy(model)
    program.send(sets, taken=False)
    program.op(prog.OP_SENT, 0, 0, 100)
    program.op(prog.OP_WRITE, etr.COMMAND, 0, etr.ACQ_START)
    program.flush()
    program.poll(etr.STATUS, etr.IDLE, 0x7)
    program.op(prog.OP_LEARN)
    program.expect_image()
    candidates = []
    for first in range(86, 118):
        model = copy.deepcopy(base)
        for index, one in enumerate(sets):
            if index == first:
                model.command(etr.ACQ_START)
            model.take(one)
        model.settle()
        block = Program("gaps", model)
        block.image = list(program.image)
        block.counters()
        block.irq(etr.ACQ_DONE)
        block.expect_image()
        candidates.append((sets[first].tag, block.lines))
    end = len(program.lines) + sum(len(lines) + 2 for _, lines in candidates) + 1
    for tag, lines in candidates:
        program.op(prog.OP_CASE, 0, tag, len(lines) + 1)
        program.lines.extend(lines)
        program.op(prog.OP_JUMP, 0, 0, end - len(program.lines) - 1)
    program.op(prog.OP_NO_CASE)
    assert len(program.lines) == end

    program.step("records read out and checked")
    program.op(prog.OP_READOUT)
    program.op(prog.OP_READOUT_WAIT)
    program.poll(etr.STATUS, etr.IDLE, 0x7)
    program.read(etr.IRQ_STATUS, etr.READOUT_DONE, 0x3F)
    program.end()
    return program


def run_regs(lags):
    model = Etr(lags)
    program = Program("regs", model)
    program.op(prog.OP_SCAN_CLOCK, 0, 1)
    program.ready(100)

    program.step("reset values of every address")
    for address in range(0x20):
        if address == etr.FIRST_TAG:
            continue
        program.read(address, expected=0 if address == etr.SMP_DROPS else None)
    program.pins()

    program.step("back-to-back writes and reads from a host that drops its request late")
    for hold, spacing in ((0, 0), (1, 0), (2, 1), (0, 3)):
        program.op(prog.OP_HOST, 0, hold, spacing)
        program.write(etr.CONTROL, 0xFFFFFFFF)
        program.read(etr.CONTROL)
        program.write(etr.CONTROL, 0x1234 + hold)
        program.read(etr.CONTROL)
        program.write(etr.ACQ_SETS, 0xFFFFFFFF)
        program.read(etr.ACQ_SETS)
        program.write(etr.IRQ_ENABLE, 0xFFFFFFFF)
        program.read(etr.IRQ_ENABLE)
        program.write(etr.IRQ_ENABLE, 0)
        program.read(etr.IRQ_ENABLE)
    program.op(prog.OP_HOST, 0, 0, 0)
    program.write(etr.CONTROL, control())
    program.write(etr.ACQ_SETS, 1024)

    program.step("read-only and unused addresses ignore writes")
    for address in (etr.ID, etr.STATUS, etr.LAGS, etr.SETS_TAKEN, etr.DISCARDS, etr.SMP_DROPS, 0x0B, 0x0F, 0x16, 0x3F, 0x80, 0xFF):
        program.write(address, 0xFFFFFFFF)
        program.read(address, expected=0 if address == etr.SMP_DROPS else None)
    program.read(etr.COMMAND)

    program.step("skew writes, clamping, sign extension and LOCK")
    for skews in ((0x3FF, 0x200, 0x17F), (0x180, 0x181, 0x27F), (16, -16, 0)):
        write_skews(program, skews)
        program.skews()
        program.status()
        program.pins()

    program.step("rejected commands set CMD_REJECTED and change nothing else")
    for bits in (0, etr.ACQ_START | etr.CLEAR, 0x80, 0x7F, etr.ACQ_STOP):
        program.command(bits)
        program.status()
        program.irq(0x3F, clear=False)
        program.write(etr.IRQ_STATUS, 0)
        program.read(etr.IRQ_STATUS)
        program.write(etr.IRQ_STATUS, etr.CMD_REJECTED)
        program.read(etr.IRQ_STATUS)

    program.step("interrupt line follows the enabled events")
    program.write(etr.IRQ_ENABLE, etr.ACQ_DONE)
    program.command(0)
    program.pins()
    program.write(etr.IRQ_ENABLE, etr.CMD_REJECTED)
    program.pins()
    program.write(etr.IRQ_STATUS, etr.CMD_REJECTED)
    program.pins()

    program.step("commands in each sequencer state")
    program.command(etr.ACQ_START)
    program.status()
    program.pins()
    for bits in (etr.ACQ_START, etr.CLEAR, etr.READOUT):
        program.command(bits)
        program.status()
        program.irq()
    program.write(etr.ACQ_SETS, 77)
    program.command(etr.ACQ_STOP)
    program.wait_idle()
    program.counters(first_tag=False)
    program.irq()
    program.read(etr.ACQ_SETS)
    program.write(etr.ACQ_SETS, 1024)
    program.command(etr.CLEAR)
    program.command(etr.CLEAR)
    program.command(etr.ACQ_START)
    program.status(mask=0x7)
    program.wait_idle()
    program.irq()
    program.op(prog.OP_EXPECT_CLEAR)
    program.image = [0] * (etr.RECORDS * etr.BINS)
    program.ready(40)
    program.op(prog.OP_READOUT)
    model.command(etr.READOUT)
    for bits in (etr.READOUT, etr.ACQ_START, etr.CLEAR, etr.ACQ_STOP):
        program.command(bits)
        program.status(mask=0x7)
        program.irq(clear=False)
        program.write(etr.IRQ_STATUS, 0x3F)
    program.op(prog.OP_READOUT_WAIT)
    program.wait_idle()
    program.irq()

    program.step("correlator commands without sets")
    write_skews(program, (0, 0, 0))
    program.command(etr.SEARCH)
    program.status()
    program.pins()
    for bits in (etr.SEARCH, etr.TRACK):
        program.command(bits)
        program.status()
        program.irq()
    write_skews(program, (100, 100, 100))
    program.skews()
    program.command(etr.CORR_STOP)
    program.status()
    program.pins()
    program.command(etr.TRACK)
    program.status()
    program.command(etr.CORR_STOP)
    write_skews(program, (-3, 7, 12))
    program.command(etr.TRACK)
    program.status()
    write_skews(program, (50, 50, 50))
    program.skews()
    program.command(etr.TRACK)
    program.irq()
    program.command(etr.SEARCH)
    program.status()
    program.pins()
    program.command(etr.CORR_STOP)
    program.command(etr.CORR_STOP)
    program.status()
    program.irq()
    program.pins()

    program.step("counters cleared by ACQ_START after a short acquisition")
    front = FrontEnd(seed=51)
    front.configure([lambda tag: 10, lambda tag: 20, lambda tag: -30, lambda tag: 40])
    program.clear()
    acquire(program, front.sweep(800, 6) + front.sweep(800 + 16 * 9, 4))
    program.write(etr.ACQ_SETS, 4)
    program.command(etr.ACQ_START)
    program.counters(first_tag=False)
    program.send(front.sweep(1600, 5))
    program.wait_idle()
    program.counters()
    program.irq()
    program.op(prog.OP_SCAN_CLOCK, 0, 0)
    program.end()
    return program


def search_sets(front, tag, count):
    sets = front.sweep(tag, count)
    return sets, (tag + 16 * count) & 0xFFFF


def run_search(lags):
    model = Etr(lags)
    program = Program("search", model)
    program.gaps(10, 3)
    program.ready(90)
    preamble(program)
    wave = MaximalLength(1200, seed=0x2B)
    front = FrontEnd(seed=62, noise=24)
    correlator = model.correlator
    tag = 1024

    program.step("search of a complementary pair at 0, and of +384 and +376")
    front.configure([seen(wave, 0), seen(wave, 0, True), seen(wave, 384), seen(wave, 376, True)])
    program.write(etr.CONTROL, control(polarity=0xA, acq_shift=6, track_shift=4))
    program.command(etr.SEARCH)
    program.status()
    program.pins()
    sets, tag = search_sets(front, tag, 1000)
    acquire(program, sets)
    assert model.lock[1:] == [True] * 3 and model.skew[1] in (-1, 0, 1) and abs(model.skew[2] - 384) <= 2, model.skew
    program.skews()
    program.status()
    program.irq(etr.SEARCH_DONE)
    program.pins()

    program.step("search of -384, -376 and a skew on the guard lag")
    program.command(etr.CORR_STOP)
    program.write(etr.CONTROL, control(polarity=0x8, acq_shift=6, track_shift=4))
    front.configure([seen(wave, 0), seen(wave, -384), seen(wave, -376), seen(wave, 400, True)])
    program.command(etr.SEARCH)
    sets, tag = search_sets(front, tag, 960)
    acquire(program, sets)
    assert model.lock[1:3] == [True, True] and model.range_[3] and not model.lock[3], (model.lock, model.range_)
    assert model.skew[1] in (-385, -384, -383) or abs(model.skew[1] + 384) <= 2, model.skew
    program.skews()
    program.status()
    program.irq(etr.SEARCH_DONE)

    program.step("a skew write while tracking is ignored")
    write_skews(program, (0, 0, 0))
    program.skews()

    program.step("search restarted during a tracking window, guard lag at -25")
    front.configure([seen(wave, 0), seen(wave, -400), seen(wave, 376), seen(wave, 0, True)])
    program.write(etr.CONTROL, control(polarity=0x8, acq_shift=6, track_shift=4))
    program.write(etr.ACQ_SETS, 10000)
    program.command(etr.ACQ_START)
    sent = 0
    while not (correlator.mode == etr.CORR_TRACK and correlator.phase == "window" and correlator.accumulated == 7):
        one = front.set(tag)
        tag = (tag + 16) & 0xFFFF
        program.send([one])
        sent += 1
        assert sent < 200
    program.status()
    program.command(etr.SEARCH)
    program.status()
    sets, tag = search_sets(front, tag, 900)
    program.send(sets)
    program.command(etr.ACQ_STOP)
    program.wait_idle()
    program.counters()
    assert model.range_[1] and model.lock[2] and model.lock[3], (model.lock, model.range_)
    program.skews()
    program.status()
    program.irq(etr.ACQ_DONE | etr.SEARCH_DONE)

    program.step("CONTROL written in mid-window: polarity from the next set, shifts at the next window")
    program.write(etr.ACQ_SETS, 300)
    program.command(etr.ACQ_START)
    sent = 0
    while not (correlator.mode == etr.CORR_TRACK and correlator.phase == "window" and correlator.accumulated == 5):
        one = front.set(tag)
        tag = (tag + 16) & 0xFFFF
        program.send([one])
        sent += 1
        assert sent < 200
    program.write(etr.CONTROL, control(polarity=0xC, acq_shift=6, track_shift=3))
    sets, tag = search_sets(front, tag, 301 - sent)
    program.send(sets)
    program.wait_idle()
    program.counters()
    program.skews()
    program.status()
    program.irq()

    program.step("equal peaks in two windows: the earlier window wins, and the smaller lag within one")
    program.command(etr.CORR_STOP)
    program.write(etr.CONTROL, control(polarity=0, track_enable=0, acq_shift=5, track_shift=4))
    periodic = Knots(63, 1500)
    period = lambda instant: periodic(instant % (32 * 16))
    quiet = FrontEnd()
    quiet.configure([seen(period, 0), seen(period, -12 * 16), seen(period, 3 * 16), seen(period, -9 * 16)])
    program.command(etr.SEARCH)
    sets, tag = search_sets(quiet, tag, 540)
    acquire(program, sets)
    if lags == 16:
        assert model.skew[1:] == [-192, 48, -144], model.skew
    program.skews()
    program.status()
    program.irq(etr.SEARCH_DONE)

    program.step("CORR_STOP in mid-search keeps the applied skews")
    program.command(etr.SEARCH)
    program.write(etr.ACQ_SETS, 200)
    program.command(etr.ACQ_START)
    sets, tag = search_sets(front, tag, 201)
    program.send(sets[:150])
    program.command(etr.CORR_STOP)
    program.status()
    program.send(sets[150:])
    program.wait_idle()
    program.counters()
    program.skews()
    program.status()
    program.irq()

    program.step("tracking with one or two pairs locked: the rotation skips the others")
    program.write(etr.CONTROL, control(polarity=0x8, track_enable=0, acq_shift=5, track_shift=0))
    for written in ({etr.SKEW1: -380}, {etr.SKEW2: 370}, {etr.SKEW3: 5}, {etr.SKEW1: -380, etr.SKEW3: -6}):
        program.command(etr.CORR_STOP)
        program.command(etr.SEARCH)
        program.command(etr.CORR_STOP)
        for address, skew in written.items():
            program.write(address, skew & 0x3FF)
        program.command(etr.TRACK)
        program.status()
        sets, tag = search_sets(front, tag, 90)
        program.send(sets)
        program.skews()
        program.status()
    program.command(etr.CORR_STOP)
    program.irq()

    program.step("records read out and checked")
    program.readout()
    program.irq(etr.READOUT_DONE)
    program.end()
    return program


def run_banks(lags):
    model = Etr(lags)
    program = Program("banks", model)
    program.gaps(0, 0)
    program.ready(100)
    preamble(program)
    front = FrontEnd(seed=71)
    write_skews(program, (8, 0, 8))

    program.step("one bin hammered to a count of 255 and past it, full-scale values")
    front.configure([lambda tag: 2047, lambda tag: -2048, lambda tag: -2048, lambda tag: 2047])
    first = 64 * 300 + 16
    sets = tag_runs(front, first, [(0, 4)] + [(-48, 4)] * 59)
    acquire(program, sets)
    assert model.count[0][300] == 255 and model.sat_drops > 0

    program.step("same-bin updates at every distance, random values")
    program.gaps(35, 4)
    front = FrontEnd(seed=72, noise=2047)
    front.configure([lambda tag: 0] * 4)
    first = 64 * 500 + 16
    sets = tag_runs(front, first, [(0, 4)] + [(-48, 4)] * 40)
    write_skews(program, (-3, 5, -11))
    acquire(program, sets)

    program.step("records read out and checked")
    program.readout()
    program.irq(etr.READOUT_DONE)

    program.step("clear, a short acquisition and a second readout")
    program.clear()
    program.gaps(0, 0)
    front.configure([lambda tag: 5, lambda tag: -5, lambda tag: 7, lambda tag: -7])
    acquire(program, front.sweep(64 * 1023, 4))
    program.readout(ready=15)
    program.irq(etr.READOUT_DONE)
    program.end()
    return program


def run_resets(lags):
    model = Etr(lags)
    program = Program("resets", model)
    program.gaps(0, 0)
    program.ready(70)
    preamble(program)
    front = FrontEnd(seed=81)
    wave = Knots(82, 1200)
    front.configure([seen(wave, 0), seen(wave, 3), seen(wave, -20), seen(wave, -12)])
    state = {"tag": 512}
    write_skews(program, (3, -20, -12))

    def sweep(count):
        sets = front.sweep(state["tag"], count)
        state["tag"] = (state["tag"] + 16 * count + 16 * 40) & 0xFFFF
        return sets

    def recover():
        program.idle(40)
        program.status(mask=0x7FFF)
        acquire(program, sweep(8))

    def reset(domains, align, offset, access=prog.ACCESS_NONE, stagger=0, length=4, stopped=False):
        settings = align | offset << 8 | access << 16 | stagger << 20 | stopped * prog.RESET_SAMPLE_CLOCK_STOP
        program.op(prog.OP_RESET, domains, settings, length)
        if domains & prog.CORE:
            model.reset_core()
        model.lose_records()

    program.step("sample reset alone in each cycle of a FIFO transfer, acquisition waiting")
    for cycle in range(7):
        program.write(etr.ACQ_SETS, 100000)
        program.quiet()
        program.op(prog.OP_MARK)
        program.command(etr.ACQ_START)
        program.send(sweep(48), taken=False)
        program.op(prog.OP_SENT, 0, 0, 24)
        reset(prog.SAMPLE, prog.ALIGN_SET, 4 * cycle + cycle % 4, prog.ACCESS_HOLD if cycle % 2 else prog.ACCESS_NONE)
        program.flush()
        program.idle(40)
        program.op(prog.OP_LOSS_CHECK)
        for address in (etr.CONTROL, etr.ACQ_SETS, etr.SKEW1, etr.SKEW2, etr.SKEW3):
            program.read(address)
        model.forget_counters()
        program.command(etr.ACQ_STOP)
        program.wait_idle()
        program.irq(etr.ACQ_DONE)
        recover()

    program.step("sample reset with clk_smp stopped, SMP_HOLD read while the clock is stopped")
    for offset in (1, 6):
        program.write(etr.ACQ_SETS, 100000)
        program.quiet()
        program.op(prog.OP_MARK)
        program.command(etr.ACQ_START)
        program.send(sweep(48), taken=False)
        program.op(prog.OP_SENT, 0, 0, 24)
        reset(prog.SAMPLE, prog.ALIGN_SET, offset, prog.ACCESS_HOLD, stopped=True)
        program.flush()
        program.idle(40)
        program.op(prog.OP_LOSS_CHECK)
        model.forget_counters()
        program.command(etr.ACQ_STOP)
        program.wait_idle()
        program.irq(etr.ACQ_DONE)
        recover()

    program.step("core reset alone in each cycle of a FIFO transfer, with an access right after")
    for cycle in range(7):
        access = prog.ACCESS_ID_HELD if cycle % 2 else prog.ACCESS_ID
        program.quiet()
        program.op(prog.OP_DROPS_BASE)
        program.write(etr.ACQ_SETS, 100000)
        program.command(etr.ACQ_START)
        program.send(sweep(48), taken=False)
        program.op(prog.OP_SENT, 0, 0, 24)
        reset(prog.CORE, prog.ALIGN_SET, 4 * cycle + (cycle + 2) % 4, access)
        program.flush()
        program.idle(40)
        program.op(prog.OP_DROPS_CHECK, 1)
        for address in (etr.CONTROL, etr.ACQ_SETS, etr.IRQ_STATUS, etr.SKEW1):
            program.read(address)
        program.counters(first_tag=False)
        recover()

    program.step("sample and core resets together and overlapping")
    for stagger in (0, 1, 2, 0):
        program.write(etr.ACQ_SETS, 100000)
        program.command(etr.ACQ_START)
        program.send(sweep(48), taken=False)
        program.op(prog.OP_SENT, 0, 0, 20)
        reset(prog.CORE | prog.SAMPLE, prog.ALIGN_SET, 5 + stagger, prog.ACCESS_ID, stagger)
        program.flush()
        program.idle(40)
        program.op(prog.OP_DROPS_CHECK, 2)
        program.counters(first_tag=False)
        recover()

    program.step("core reset in mid-acquisition, then CLEAR held across its end, tracking from a skew write and a readout")
    write_skews(program, (-9, -20, -31))
    program.write(etr.ACQ_SETS, 100000)
    program.command(etr.ACQ_START)
    program.send(sweep(48), taken=False)
    program.op(prog.OP_SENT, 0, 0, 24)
    program.op(prog.OP_NEXT_ACCESS, etr.COMMAND, 0, etr.CLEAR)
    reset(prog.CORE, prog.ALIGN_SET, 7, prog.ACCESS_WRITE_HELD)
    model.command(etr.CLEAR)
    program.op(prog.OP_BUSY_CHECK, 0, etr.CLEAR_CYCLES)
    program.flush()
    program.wait_idle()
    program.irq(etr.CLEAR_DONE)
    program.op(prog.OP_EXPECT_CLEAR)
    program.image = [0] * (etr.RECORDS * etr.BINS)
    program.status(mask=0x7FFF)
    program.skews()
    program.write(etr.SKEW1, 3)
    program.command(etr.TRACK)
    acquire(program, sweep(400))
    program.skews()
    program.status()
    program.readout()
    program.irq()

    program.step("core reset during tracking, then a skew write held across its end and tracking from idle")
    program.write(etr.ACQ_SETS, 100000)
    program.command(etr.ACQ_START)
    program.send(sweep(48), taken=False)
    program.op(prog.OP_SENT, 0, 0, 24)
    program.op(prog.OP_NEXT_ACCESS, etr.SKEW2, 0, -20 & 0x3FF)
    reset(prog.CORE, prog.ALIGN_SET, 10, prog.ACCESS_WRITE_HELD)
    model.write(etr.SKEW2, -20 & 0x3FF)
    program.flush()
    program.status(mask=0x7FFF)
    program.skews()
    program.command(etr.TRACK)
    program.send(sweep(400))
    program.skews()
    program.status()
    program.command(etr.CORR_STOP)
    write_skews(program, (3, -20, -12))

    program.step("known records for the readout cases")
    program.clear()
    acquire(program, sweep(300))
    program.expect_image()

    program.step("read reset alone in each cycle of a record transfer")
    for cycle in range(5):
        program.op(prog.OP_READOUT)
        program.op(prog.OP_BEATS, 0, 0, 40 + 151 * cycle)
        access = prog.ACCESS_HOLD if cycle % 2 else prog.ACCESS_NONE
        program.op(prog.OP_RESET, prog.READ, prog.ALIGN_BEAT | (4 * cycle + cycle % 4) << 8 | access << 16 | 1 << 24, 4)
        program.op(prog.OP_ABORT_CHECK, prog.READ)
        model.irq_status |= etr.READOUT_ABORT
        program.idle(20)
        program.status(mask=0x7FFF)
        program.irq()
        program.counters()
        program.skews()

    program.step("read reset in mid-readout, then a readout in the first cycle after it")
    program.expect_image()
    program.op(prog.OP_READOUT)
    program.op(prog.OP_BEATS, 0, 0, 1500)
    program.op(prog.OP_RESET, prog.READ, prog.ALIGN_BEAT | 2 << 8 | prog.ACCESS_READOUT << 16 | 1 << 24, 4)
    model.irq_status |= etr.READOUT_ABORT
    model.command(etr.READOUT)
    program.op(prog.OP_READOUT_WAIT)
    program.wait_idle()
    program.irq()

    program.step("core reset alone in each cycle of a record transfer")
    for cycle in range(5):
        program.op(prog.OP_READOUT)
        program.op(prog.OP_BEATS, 0, 0, 900 + 211 * cycle)
        access = prog.ACCESS_ID_HELD if cycle % 2 else prog.ACCESS_ID
        ready = 1 << 25 if cycle % 2 else 1 << 24
        program.op(prog.OP_RESET, prog.CORE, prog.ALIGN_BEAT | (4 * cycle + (cycle + 1) % 4) << 8 | access << 16 | ready, 4)
        model.reset_core()
        program.op(prog.OP_ABORT_CHECK, prog.CORE)
        program.idle(20)
        program.status(mask=0x7FFF)
        program.irq()
        for address in (etr.CONTROL, etr.SKEW1, etr.SETS_TAKEN):
            program.read(address)

    program.step("core reset in mid-readout, then a readout in the first cycle after it")
    program.op(prog.OP_READOUT)
    program.op(prog.OP_BEATS, 0, 0, 2100)
    program.op(prog.OP_RESET, prog.CORE, prog.ALIGN_BEAT | 1 << 8 | prog.ACCESS_READOUT_HELD << 16 | 1 << 24, 4)
    model.reset_core()
    model.command(etr.READOUT)
    program.op(prog.OP_READOUT_WAIT)
    program.wait_idle()
    program.status(mask=0xFFFF)
    program.irq()

    program.step("all three resets together in mid-readout, then a readout")
    program.op(prog.OP_READOUT)
    program.op(prog.OP_BEATS, 0, 0, 3000)
    program.op(prog.OP_RESET, prog.CORE | prog.SAMPLE | prog.READ, prog.ALIGN_BEAT | 3 << 8 | prog.ACCESS_ID << 16 | 1 << 24, 4)
    model.reset_core()
    program.idle(40)
    program.status(mask=0x7FFF)
    program.readout()
    program.irq(mask=0x2F)
    program.end()
    return program


def run_testmode(lags):
    model = Etr(lags)
    program = Program("testmode", model)
    program.gaps(10, 2)
    program.ready(60)
    preamble(program)
    front = FrontEnd(seed=91, noise=30)
    front.configure([triangle, lambda tag: triangle(tag + 5), lambda tag: -triangle(tag, 40), lambda tag: -triangle(tag + 11, 40)])

    program.step("an acquisition and a readout with every domain on scan_clk")
    write_skews(program, (5, -30, -19))
    acquire(program, front.sweep(9000, 200))
    program.skews()
    program.status()
    program.readout()
    program.irq(etr.READOUT_DONE)
    program.end()
    return program


RUNS = {
    "workload": run_workload,
    "pairs": run_pairs,
    "tags": run_tags,
    "gaps": run_gaps,
    "regs": run_regs,
    "search": run_search,
    "banks": run_banks,
    "resets": run_resets,
    "testmode": run_testmode,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lags", type=int, default=24, help="lag count of the correlator as built")
    parser.add_argument("--out", default="tests/cases", help="folder of the programs")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs to write")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        program = RUNS[name](arguments.lags)
        path = folder / f"{name}.hex"
        path.write_text(program.text(GENERATOR))
        print(f"{path}: {len(program.lines)} lines")


if __name__ == "__main__":
    main()
