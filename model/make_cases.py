#!/usr/bin/env python3
# Palette-EP test case generator
#
# Writes every file in tests/cases. Those files are generated: change this
# script and run it again rather than editing them.

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numerics  # noqa: E402
from palette_ep_model import (  # noqa: E402
    BUILD_MAX,
    DEFAULT_TAPS,
    INGEST_SETTLE,
    IDLE,
    MAP,
    MAP_BASE,
    READ,
    REG_BLOCK_COUNT,
    REG_BLOCK_SKIP_COUNT,
    REG_COMMAND,
    REG_DELAY_WINDOW_START,
    REG_ID,
    REG_INVALID_COUNT,
    REG_IRQ_ENABLE,
    REG_IRQ_STATUS,
    REG_MISSING_COUNT,
    REG_OVERRUN_COUNT,
    REG_PATTERN,
    REG_PATTERN_ERROR_COUNT,
    REG_PILOT_COUNT,
    REG_PILOT_GAIN,
    REG_POSITION_COUNT,
    REG_REPORT_COUNT,
    REG_REPORT_DROP_COUNT,
    REG_STATUS,
    REG_WINDOW_BASE,
    SYMBOL_GAP,
    SYNC,
    WRITE,
    END,
    COUNTERS,
    PaletteModel,
    command,
    pilot_word,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CARRIERS = {"8K": 6913, "16K": 13825, "32K": 27649}
FABRIC_PER_SAMPLE = 18.084 / 8.333
ESTIMATE_SCALE = 9000.0


def fit(fft, dx, base=0):
    return min(1024, (CARRIERS[fft] - 1 - base) // dx + 1)


def gain_for(boost):
    return int(round(32768 / boost))


def round_half_up(value):
    return int(math.floor(value + 0.5))


def clip16(value):
    return max(-32768, min(32767, value))


# Reference bits, a PRBS of x^11 + x^2 + 1 from all ones, indexed by carrier

def reference_bits(length=32768):
    state = 0x7FF
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2)) & 1
        state = (state >> 1) | (feedback << 10)
    return bits


REFERENCE = reference_bits()


# Channels

class Channel:
    """Paths as (delay bin, amplitude, Doppler in cycles per symbol, phase in cycles)."""

    def __init__(self, paths, boost, noise=0.0, seed=1):
        self.paths = paths
        self.boost = boost
        self.noise = noise
        self.random = random.Random(seed)

    def response(self, position, frame):
        total = 0j
        for delay, amplitude, doppler, phase in self.paths:
            turns = doppler * frame + phase - position * delay / numerics.POINTS
            total += amplitude * cmath.exp(2j * math.pi * turns)
        return ESTIMATE_SCALE * total

    def pilot(self, carrier, position, frame):
        ref = REFERENCE[carrier]
        value = self.boost * self.response(position, frame) * (-1 if ref else 1)
        if self.noise:
            value += complex(self.random.gauss(0, self.noise), self.random.gauss(0, self.noise))
        return ref, clip16(round_half_up(value.real)), clip16(round_half_up(value.imag))


class RailChannel(Channel):
    """Every component at +32767 or -32768, by the sign of one path."""

    def pilot(self, carrier, position, frame):
        ref = REFERENCE[carrier]
        value = self.response(position, frame)
        components = []
        for part in (value.real, value.imag):
            high = part >= 0
            if ref:
                high = not high
            components.append(32767 if high else -32768)
        return ref, components[0], components[1]


def static_profile(channel, config):
    """Profile of a symbol whose pilots all come from one unchanging channel."""
    values = []
    for position in range(config["count"]):
        carrier = config["base"] + config["dx"] * position
        ref, i, q = channel.pilot(carrier, position, 0)
        estimate = numerics.estimate_pair(i, q, ref, config["gain"])
        values.append((4 * estimate[0], 4 * estimate[1]))
    points = numerics.points_from_estimates(values, config["count"])
    return numerics.delay_transform(points)


def powers_of(profile):
    return [numerics.power(i, q) for i, q in profile]


# Case builder

class Case:
    def __init__(self, name, taps):
        self.name = name
        self.model = PaletteModel(taps)
        self.taps = taps
        self.stim = []
        self.frame = 0
        self.commands = 0
        self.map_reads = 0

    def emit(self, word):
        self.stim.append(word)

    # host

    def write(self, address, data, error=False):
        got = self.model.write(address, data)
        if got != error:
            raise AssertionError(f"{self.name}: write 0x{address:04x} error {got}, case expects {error}")
        self.emit(command(WRITE, (data & 0xFFFF_FFFF) | (address << 32) | (int(error) << 48)))
        self.commands += 1

    def read(self, address, expect=None, compare=True):
        data, error, known = self.model.read(address)
        if compare and not known:
            raise AssertionError(f"{self.name}: read 0x{address:04x} is not determined here")
        if expect is not None and compare and data != expect:
            raise AssertionError(f"{self.name}: read 0x{address:04x} gives 0x{data:08x}, case expects 0x{expect:08x}")
        compare = compare and not error
        word = (data if compare else 0) | (address << 32) | (int(error) << 48) | (int(compare) << 49)
        self.emit(command(READ, word))
        self.commands += 1
        return data

    def read_error(self, address):
        self.read(address, compare=False)
        self.write(address, 0, error=True)

    def configure(self, dx, dy, count, base=0, gain=0x8000):
        self.quiet()
        self.write(REG_PATTERN, dx | (dy << 8))
        self.write(REG_WINDOW_BASE, base)
        self.write(REG_POSITION_COUNT, count)
        self.write(REG_PILOT_GAIN, gain)

    # stream

    def idle(self, cycles):
        self.model.idle(cycles)
        self.emit(command(IDLE, cycles))

    def quiet(self):
        elapsed = self.model.now.low - self.model.last_pilot.low
        if elapsed < INGEST_SETTLE:
            self.idle(INGEST_SETTLE - elapsed)

    def wait_since_end(self, cycles):
        elapsed = self.model.now.low - self.model.last_end.low
        if elapsed < cycles:
            self.idle(cycles - elapsed)

    def settle(self):
        self.wait_since_end(SYMBOL_GAP)
        self.model.sync()
        self.emit(command(SYNC))

    def snapshot(self):
        self.model.snapshot()
        self.emit(command(MAP))
        self.map_reads += 1

    def finish(self):
        self.settle()
        self.emit(command(END))

    def stray(self, carriers, channel):
        for carrier in carriers:
            ref, i, q = channel.pilot(carrier, 0, self.frame)
            self.model.pilot(carrier, ref, i, q, False)
            self.emit(pilot_word(carrier, ref, i, q, False, False))

    def symbol(self, channel, skip=(), extra=None, tail=(), start_position=None, omit_last=False, action=None):
        """Send one symbol of the current pattern; extra and skip count the symbol's own pilots from 0."""
        config = self.model.config()
        dx, dy, base, count = config["dx"], config["dy"], config["base"], config["count"]
        assert base % dx == 0
        phase = (self.frame - base // dx) % dy
        positions = list(range(phase, count, dy))
        extra = extra or {}

        # build the pilot list
        pilots = []
        end_index = None
        for index, position in enumerate(positions):
            carrier = base + dx * position
            if index in skip or (omit_last and index == len(positions) - 1):
                continue
            if index == 0 and start_position is not None:
                carrier = base + dx * start_position
            if index == len(positions) - 1 and start_position is None:
                end_index = len(pilots)
            pilots.append((carrier,) + channel.pilot(carrier, position, self.frame))
            for offset in extra.get(index, ()):
                pilots.append((carrier + offset,) + channel.pilot(carrier + offset, position, self.frame))
        last_carrier = base + dx * positions[-1]
        for offset in tail:
            pilots.append((last_carrier + offset,) + channel.pilot(last_carrier + offset, positions[-1], self.frame))

        # place the symbol end at least one symbol gap after the last one
        elapsed = self.model.now.low - self.model.last_end.low
        closes = self.model.open is not None and not self.model.open.ended
        pad = 0
        if closes:
            pad = SYMBOL_GAP - elapsed
        elif end_index is not None:
            pad = SYMBOL_GAP - elapsed - end_index
        else:
            pad = SYMBOL_GAP - elapsed - len(pilots)
        if pad > 0:
            self.idle(pad)

        # send the pilots
        for index, (carrier, ref, i, q) in enumerate(pilots):
            start = index == 0
            closing, ending = self.model.classify(carrier, start)
            if closing or ending:
                self.wait_since_end(SYMBOL_GAP)
            ends = self.model.pilot(carrier, ref, i, q, start)
            self.emit(pilot_word(carrier, ref, i, q, start, ends))
            if action is not None and index == len(pilots) // 2:
                action()
        self.frame += 1

    def symbols(self, channel, count):
        for _ in range(count):
            self.symbol(channel)

    # figures

    def fabric_cycles(self):
        stream = self.model.now.low * FABRIC_PER_SAMPLE
        return int(stream + 4 * self.commands + 4 * 2048 * self.map_reads)


# Runs

WORKLOAD_PATHS = [
    (2.0, 1.0, 1 / 32, 0.10),
    (37.4, 0.45, -2 / 32, 0.30),
    (150.6, 0.22, 0.5 / 32, 0.70),
    (610.0, 0.08, 0.0, 0.20),
]

WORKLOAD_CONFIGS = [
    # FFT size, Dx, Dy, boost, window base
    ("8K", 3, 4, 1.45, 0),
    ("8K", 32, 2, 1.80, 0),
    ("8K", 12, 4, 1.60, 0),
    ("16K", 16, 4, 1.70, 0),
    ("32K", 32, 2, 1.90, 0),
    ("32K", 24, 4, 1.85, 0),
    ("32K", 6, 2, 1.50, 1200),
]


def irq_baseline(case):
    # clear the interrupt bits left by the clear after reset
    case.settle()
    case.write(REG_IRQ_STATUS, 0x7F)


def run_workload(case):
    channel = Channel(WORKLOAD_PATHS, boost=1.5, noise=40, seed=11)
    irq_baseline(case)

    # two Doppler blocks at 16K, Dx = 4, Dy = 2
    case.configure(4, 2, fit("16K", 4), gain=gain_for(1.5))
    case.symbols(channel, 2 + 32)
    case.settle()
    case.snapshot()
    for cell in (2 * 32 + 1, 37 * 32 + 30, 0, 2047):
        case.read(MAP_BASE + 4 * cell)
    case.read(REG_BLOCK_COUNT, 1)
    case.symbols(channel, 32)
    case.settle()
    case.snapshot()
    case.read(REG_BLOCK_COUNT, 2)

    # one short subframe in each other pattern
    for fft, dx, dy, boost, base in WORKLOAD_CONFIGS:
        channel.boost = boost
        case.configure(dx, dy, fit(fft, dx, base), base=base, gain=gain_for(boost))
        case.symbols(channel, 2 * dy - 2 + 2)
    case.settle()
    for address in (REG_REPORT_COUNT, REG_INVALID_COUNT, REG_BLOCK_COUNT, REG_BLOCK_SKIP_COUNT,
                    REG_MISSING_COUNT, REG_PATTERN_ERROR_COUNT, REG_OVERRUN_COUNT, REG_REPORT_DROP_COUNT):
        case.read(address)
    case.finish()


def run_pattern(case):
    channel = Channel(WORKLOAD_PATHS, boost=1.6, noise=40, seed=12)
    irq_baseline(case)
    case.configure(8, 2, fit("16K", 8), gain=gain_for(1.6))
    case.symbols(channel, 4)

    # rewrite the same pattern in the middle of a symbol, which still ends under it
    case.symbol(channel, action=lambda: (case.quiet(), case.write(REG_PATTERN, 8 | (2 << 8))))
    case.symbols(channel, 3)

    # change to Dy = 4 after a symbol ends and before its report is built
    case.quiet()
    case.write(REG_PATTERN, 8 | (4 << 8))
    case.symbols(channel, 8)

    # skip one symbol, which breaks the phase
    case.frame += 1
    case.symbols(channel, 7)

    # back to Dy = 2 with another window base, between symbols
    case.settle()
    case.configure(8, 2, fit("16K", 8, 800), base=800, gain=gain_for(1.6))
    case.symbols(channel, 3)
    case.settle()
    case.read(REG_INVALID_COUNT)
    case.read(REG_REPORT_COUNT)
    case.read(REG_PATTERN, 8 | (2 << 8))
    case.finish()


def run_errors(case):
    channel = Channel(WORKLOAD_PATHS, boost=1.4, noise=40, seed=13)
    irq_baseline(case)
    case.configure(3, 4, 1000, gain=gain_for(1.4))
    case.symbols(channel, 7)

    # off-grid, wrong-phase and repeated pilots, then pilots after the end and between symbols
    case.symbol(channel, extra={40: (1,), 80: (3,), 120: (0,)}, tail=(12,))
    case.stray((4000, 4012), channel)
    case.symbols(channel, 1)

    # a pilot on the phase at position 1,000 plus the phase, beyond the window, inside a symbol at the full rate
    case.symbol(channel, extra={40: (3 * (1000 - 160),)})
    case.symbols(channel, 1)

    # a missing pilot inside a symbol
    case.symbol(channel, skip={100})
    case.symbols(channel, 7)

    # a missing last pilot, a pilot past the window, and the next start back to back
    case.symbol(channel, omit_last=True, tail=(12,))
    case.symbols(channel, 7)

    # a start pilot off the phase grid leaves the symbol without a phase
    case.symbol(channel, start_position=4)
    case.symbols(channel, 7)

    case.settle()
    for address in (REG_PILOT_COUNT, REG_PATTERN_ERROR_COUNT, REG_MISSING_COUNT, REG_REPORT_COUNT,
                    REG_INVALID_COUNT, REG_BLOCK_SKIP_COUNT, REG_BLOCK_COUNT, REG_IRQ_STATUS, REG_STATUS):
        case.read(address)
    case.finish()


# With the Hann taper the echo at bin 300, 25 dB down, is the fourth tap. With
# a flat window 16 sidelobe maxima of the other paths would stand above it and
# push it out of the report. The generator checks both and prints the count.
WINDOW_PATHS = [
    (100.0, 1.0, 0.0, 0.10),
    (300.0, 10 ** (-25 / 20), 0.0, 0.40),
    (1010.0, 0.35, 2 / 32, 0.20),
    (20.0, 0.25, -1 / 32, 0.60),
]


def untapered_taps(values, taps):
    points = [numerics.engine_point(v, 32768) for v in values]
    points += [(0, 0)] * (numerics.POINTS - len(points))
    return numerics.taps(powers_of(numerics.delay_transform(points)), taps)


def run_window(case):
    channel = Channel(WINDOW_PATHS, boost=1.6, noise=15, seed=14)
    irq_baseline(case)
    case.configure(32, 2, 216, gain=gain_for(1.6))
    case.symbols(channel, 3)

    # check the taper claim on the first valid report
    tapered = [b for _, b in numerics.taps(powers_of(case.model.last_profile), case.taps)]
    if 300 not in tapered:
        raise AssertionError(f"window: echo at bin 300 not among the taps {tapered}")
    untapered = untapered_taps(case.model.last_values, 64)
    echo_power = dict((b, p) for p, b in untapered).get(300)
    louder = sum(1 for p, b in untapered if echo_power is None or p > echo_power)
    if louder < case.taps:
        raise AssertionError(f"window: without the taper only {louder} taps are above the echo")
    print(f"  window: echo is tap {tapered.index(300) + 1} with the taper; "
          f"{louder} local maxima are above it without the taper")

    # a window start written inside a block skips it
    case.settle()
    case.read(REG_STATUS, 1 << 3)
    case.write(REG_DELAY_WINDOW_START, 1000)
    case.read(REG_BLOCK_SKIP_COUNT, 1)
    case.read(REG_STATUS, 0)

    # a full block through a window that wraps past bin 1023
    case.symbols(channel, 32)
    case.settle()
    case.snapshot()
    case.read(REG_BLOCK_COUNT, 1)
    case.read(REG_DELAY_WINDOW_START, 1000)
    case.read(REG_IRQ_STATUS, 0x3)
    case.finish()


def find_path(config, build, check, trials=5000):
    """Return the first channel of a fixed sequence of path phases and offsets that passes check."""
    for trial in range(trials):
        phase = (trial * 0.6180339887) % 1.0
        offset = ((trial * 0.7548776662) % 1.0 - 0.5) * 0.04
        channel = build(phase, offset)
        if check(powers_of(static_profile(channel, config))):
            return channel, trial
    raise AssertionError("no path in the search gives the tie")


def tie_at(powers, taps, low, high):
    """Equal powers at low and high, where low is a tap and high is not."""
    found = [b for _, b in numerics.taps(powers, taps)]
    return powers[low] == powers[high] and low in found and high not in found


def run_fullscale(case):
    irq_baseline(case)
    case.configure(3, 2, fit("8K", 3))
    config = case.model.config()

    # find paths between two bins whose powers come out exactly equal
    ties = []
    for low, high, amplitude in ((200, 201, 0.8), (511, 512, 1.0), (1023, 0, 0.1)):
        delay = low + 0.5
        channel, trial = find_path(
            config,
            lambda phase, offset: Channel([(delay + offset, amplitude, 0.0, phase)], boost=1.0),
            lambda powers: tie_at(powers, case.taps, low, high),
        )
        ties.append((low, high, channel))
        print(f"  fullscale: tie at bins {low}/{high} found at trial {trial}")

    # full-scale pilots with no delay
    case.symbols(RailChannel([(0.0, 1.0, 0.0, 0.125)], boost=1.0), 2 + 3)

    # each tie holds for the whole symbol once three symbols share the channel
    for low, high, channel in ties:
        case.symbols(channel, 3)
        if not tie_at(powers_of(case.model.last_profile), case.taps, low, high):
            raise AssertionError(f"fullscale: the tie at {low}/{high} did not reach the report")

    # saturate the estimates with the largest gain, and drive a delayed path on the rails
    case.settle()
    case.write(REG_PILOT_GAIN, 0xFFFF)
    case.symbols(RailChannel([(60.0, 1.0, 0.0, 0.3)], boost=1.0), 2 + 3)
    case.settle()
    case.read(REG_INVALID_COUNT, 4)
    case.finish()


def run_map(case):
    channel = Channel(WORKLOAD_PATHS, boost=1.5, noise=40, seed=15)
    irq_baseline(case)
    case.configure(8, 2, fit("16K", 8), gain=gain_for(1.5))
    case.write(REG_DELAY_WINDOW_START, 1020)
    case.symbols(channel, 2 + 32)

    # read and clear during the pass of the first block
    case.wait_since_end(BUILD_MAX + 200)
    case.read(MAP_BASE + 4 * (6 * 32 + 3), compare=False)
    case.write(REG_COMMAND, 1)
    case.read(MAP_BASE + 4 * (6 * 32 + 3), 0)
    case.read(REG_STATUS, 0x3)
    case.settle()
    case.snapshot()
    case.read(REG_BLOCK_COUNT, 1)
    case.read(REG_IRQ_STATUS, 0x21)

    # a clear with the engine idle, and reads during it
    case.write(REG_IRQ_STATUS, 0x21)
    case.write(REG_COMMAND, 1)
    case.read(REG_STATUS, 0x1)
    case.read(MAP_BASE + 4 * (41 * 32 + 27), 0)
    case.settle()
    case.read(REG_STATUS, 0)
    case.read(REG_IRQ_STATUS, 0x20)
    case.read(MAP_BASE, 0)
    case.finish()


def run_echo(case):
    # The testbench holds echo_ready low after the first report for two symbol ends, so the
    # reports of symbols 1 and 2 meet a full buffer. The case itself is a plain stream.
    channel = Channel(WORKLOAD_PATHS, boost=1.5, noise=40, seed=16)
    irq_baseline(case)
    case.configure(6, 2, fit("8K", 6), gain=gain_for(1.5))
    case.symbols(channel, 8)
    case.settle()
    case.read(REG_INVALID_COUNT, 2)
    case.read(REG_PILOT_COUNT)
    case.finish()


def run_reset(case, symbols, fft, dx, seed):
    # The testbench resets inside symbol 1, so symbol 1 starts with a long run of back-to-back
    # pilots. The first symbols run under the reset values of the registers.
    channel = Channel(WORKLOAD_PATHS, boost=1.0, noise=40, seed=seed)
    irq_baseline(case)
    case.read(REG_PATTERN, 0x0403)
    case.symbols(channel, 7)
    case.settle()
    case.read(REG_INVALID_COUNT, 6)

    # then a short pattern at Dy = 2
    channel.boost = 1.5
    case.configure(dx, 2, fit(fft, dx), gain=gain_for(1.5))
    case.symbols(channel, symbols - 7)
    case.settle()
    for address in (REG_PILOT_COUNT, REG_REPORT_COUNT, REG_INVALID_COUNT, REG_BLOCK_SKIP_COUNT):
        case.read(address)
    case.finish()


def run_registers(case):
    channel = Channel(WORKLOAD_PATHS, boost=1.5, noise=40, seed=20)
    case.settle()

    # reset values
    case.read(REG_ID, 0x5045_0100)
    case.read(REG_PATTERN, 0x0403)
    case.read(REG_WINDOW_BASE, 0)
    case.read(REG_POSITION_COUNT, 1024)
    case.read(REG_DELAY_WINDOW_START, 0)
    case.read(REG_PILOT_GAIN, 0x8000)
    case.read(REG_COMMAND, 0)
    case.read(REG_STATUS, 0)
    case.read(REG_IRQ_ENABLE, 0)
    for address in COUNTERS:
        case.read(address, 0)
    case.read(MAP_BASE, 0)
    case.read(MAP_BASE + 4 * 2047, 0)
    case.read(REG_IRQ_STATUS, compare=False)
    case.write(REG_IRQ_STATUS, 0x7F)
    case.read(REG_IRQ_STATUS, 0)

    # legal and illegal values
    for value, error in ((0x0220, False), (0x0402, True), (0x0421, True), (0x0303, True), (0x0003, True),
                         (0x0200, True), (0x0203, False)):
        case.write(REG_PATTERN, value, error)
        case.read(REG_PATTERN)
    for value, error in ((7, True), (1025, True), (0, True), (8, False), (1024, False)):
        case.write(REG_POSITION_COUNT, value, error)
        case.read(REG_POSITION_COUNT)
    for address, value in ((REG_WINDOW_BASE, 0x7FFF), (REG_DELAY_WINDOW_START, 0x3FF), (REG_PILOT_GAIN, 0xFFFF),
                           (REG_IRQ_ENABLE, 0x7F), (REG_WINDOW_BASE, 0), (REG_DELAY_WINDOW_START, 0),
                           (REG_PILOT_GAIN, 0x8000), (REG_IRQ_ENABLE, 0)):
        case.write(address, value)
        case.read(address, value)

    # read-only registers, the map and unmapped addresses
    for address in (REG_ID, REG_STATUS) + tuple(COUNTERS):
        case.write(address, 0xFFFF_FFFF, error=True)
    case.write(MAP_BASE, 1, error=True)
    case.write(MAP_BASE + 4 * 2047, 1, error=True)
    for address in (0x0028, 0x003C, 0x0064, 0x7FFC, 0xA000, 0xFFFC):
        case.read_error(address)
    case.read(REG_PATTERN, 0x0203)

    # events: a short subframe with one missing pilot and stray pilots
    case.configure(12, 2, 64, gain=gain_for(1.5))
    case.symbols(channel, 3)
    case.symbol(channel, skip={10})
    case.symbols(channel, 3)
    case.stray((3000, 3012, 3024), channel)
    case.settle()
    for address in COUNTERS:
        case.read(address)
    case.read(REG_IRQ_STATUS, 0x0A)
    case.write(REG_IRQ_ENABLE, 0x08)
    case.write(REG_IRQ_STATUS, 0x08)
    case.read(REG_IRQ_STATUS, 0x02)
    case.write(REG_IRQ_STATUS, 0x02)
    case.read(REG_IRQ_STATUS, 0)
    case.write(REG_COMMAND, 2)
    for address in COUNTERS:
        case.read(address, 0)

    case.write(REG_IRQ_ENABLE, 0)
    case.finish()


def run_positions(case):
    channel = Channel(WORKLOAD_PATHS, boost=1.5, noise=40, seed=21)
    irq_baseline(case)

    # fill both halves of every position at the full window
    case.configure(6, 2, fit("8K", 6), gain=gain_for(1.5))
    case.symbols(channel, 4)

    # shrink POSITION_COUNT in the middle of a symbol, which still ends under the old count
    case.symbol(channel, action=lambda: (case.quiet(), case.write(REG_POSITION_COUNT, 12)))
    case.settle()
    for address in (REG_PILOT_COUNT, REG_PATTERN_ERROR_COUNT, REG_MISSING_COUNT, REG_INVALID_COUNT):
        case.read(address)

    # windows that end inside a group of eight positions, over old estimates beyond them
    for count in (12, 20):
        case.settle()
        case.write(REG_POSITION_COUNT, count)
        case.symbols(channel, 2 + 3)
    case.settle()
    for address in (REG_PILOT_COUNT, REG_PATTERN_ERROR_COUNT, REG_MISSING_COUNT, REG_REPORT_COUNT,
                    REG_INVALID_COUNT):
        case.read(address)
    case.finish()


RUNS = [
    ("workload", run_workload),
    ("pattern", run_pattern),
    ("errors", run_errors),
    ("window", run_window),
    ("fullscale", run_fullscale),
    ("map", run_map),
    ("echo", run_echo),
    ("reset_fabric", lambda case: run_reset(case, 10, "8K", 6, 17)),
    ("reset_sample", lambda case: run_reset(case, 17, "16K", 12, 18)),
    ("reset_both", lambda case: run_reset(case, 10, "32K", 24, 19)),
    ("registers", run_registers),
    ("positions", run_positions),
]


def build(name, taps):
    runner = dict(RUNS)[name]
    case = Case(name, taps)
    runner(case)
    return case


def write_case(case, directory):
    directory.mkdir(parents=True, exist_ok=True)
    (directory / f"{case.name}.stim.hex").write_text("".join(f"{word:016x}\n" for word in case.stim))
    (directory / f"{case.name}.reports.hex").write_text("".join(f"{word:016x}\n" for word in case.model.words))
    cells = [cell for snapshot in case.model.maps for cell in snapshot]
    (directory / f"{case.name}.map.hex").write_text("".join(f"{cell:08x}\n" for cell in cells))


def main():
    parser = argparse.ArgumentParser(description="Write the Palette-EP test cases.")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS, help="tap count of the tracker (4 to 16)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="output directory")
    parser.add_argument("runs", nargs="*", help="runs to write (all by default)")
    args = parser.parse_args()
    if not 4 <= args.taps <= 16:
        parser.error("TAPS must be 4 to 16")

    names = args.runs or [name for name, _ in RUNS]
    directory = pathlib.Path(args.out)
    total = 0
    for name in names:
        case = build(name, args.taps)
        write_case(case, directory)
        reports = len(case.model.words) // (args.taps + 1)
        cycles = case.fabric_cycles()
        total += cycles
        print(f"{name}: {len(case.stim)} commands, {reports} reports, {len(case.model.maps)} maps, "
              f"about {cycles:,} fabric cycles")
    print(f"all runs: about {total:,} fabric cycles, TAPS = {args.taps}, written to {directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
