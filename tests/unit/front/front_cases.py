#!/usr/bin/env python3
# Front-end unit test cases

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numerics  # noqa: E402

# stimulus commands, bits 63:60
END, PILOT, IDLE, CONFIG, SAMPLE_RESET, FABRIC_RESET, BOTH_RESET, COUNTS = range(8)

# expected events, bits 63:60
EVENT_END, EVENT_INVALIDATE = 1, 2

# Fabric cycles for one interpolation, in sample cycles with some margin
INTERPOLATION_GAP = 560


class Symbol:
    def __init__(self, number, phase, count, config):
        self.number = number
        self.phase = phase
        self.count = count
        self.config = config
        self.expected = None if phase is None else phase + config["dy"]
        self.bad = False
        self.ended = False


class FrontReference:
    """The ingest and interpolation rules of the interface, one pilot at a time."""

    def __init__(self, case):
        self.case = case
        self.config = {"dx": 3, "dy": 4, "base": 0, "count": 1024, "gain": 0x8000}
        self.history = {}
        self.overflow_pending = False
        self.fabric_reset()

    def fabric_reset(self):
        self.open = None
        self.previous_phase = None
        self.restart = True
        self.next_number = 0
        self.subframe_start = 0
        self.bad = set()
        self.overflow_pending = False
        self.counts = {"pilot": 0, "error": 0, "missing": 0, "overflow": 0}

    def sample_reset(self):
        self.overflow_pending = False
        self.invalidate()

    def invalidate(self):
        self.restart = True
        self.case.events.append(EVENT_INVALIDATE << 60)

    def write_pattern(self, config):
        self.config = dict(config)
        self.invalidate()

    def _position(self, config, index):
        offset = index - config["base"]
        if offset < 0 or offset % config["dx"]:
            return None
        return offset // config["dx"]

    def pilot(self, index, ref, i, q, start, lost, interpolate):
        if lost:
            self.overflow_pending = True
            return
        if self.overflow_pending:
            self.overflow_pending = False
            self.counts["overflow"] += 1
            if not start and self.open is not None and not self.open.ended:
                self.open.bad = True
        if start:
            self._open(index, ref, i, q)
        else:
            self._continue(index, ref, i, q, interpolate)

    def _open(self, index, ref, i, q):
        if self.open is not None and not self.open.ended:
            self._end(self.open, closed=True, interpolate=False)
        config = dict(self.config)
        position = self._position(config, index)
        phase = position if position is not None and position < config["dy"] else None
        number = self.next_number
        self.next_number += 1
        follows = (
            phase is not None
            and self.previous_phase is not None
            and phase == (self.previous_phase + 1) % config["dy"]
        )
        if self.restart or not follows:
            self.subframe_start = number
            self.bad = set()
            self.restart = False
            self.case.events.append(EVENT_INVALIDATE << 60)
        self.previous_phase = phase
        symbol = Symbol(number, phase, number - self.subframe_start, config)
        self.open = symbol
        if phase is None:
            self.counts["error"] += 1
        else:
            self._accept(symbol, phase, ref, i, q)

    def _continue(self, index, ref, i, q, interpolate):
        symbol = self.open
        if symbol is None or symbol.ended or symbol.phase is None:
            self.counts["error"] += 1
            return
        config = symbol.config
        dy = config["dy"]
        position = self._position(config, index)
        if (
            position is None
            or position % dy != symbol.phase
            or position < symbol.expected
            or position >= config["count"]
        ):
            self.counts["error"] += 1
            return
        skipped = (position - symbol.expected) // dy
        self.counts["missing"] += skipped
        if skipped:
            symbol.bad = True
        self._accept(symbol, position, ref, i, q)
        symbol.expected = position + dy
        if position >= config["count"] - dy:
            self._end(symbol, closed=False, interpolate=interpolate)

    def _accept(self, symbol, position, ref, i, q):
        estimate = numerics.estimate_pair(i, q, ref, symbol.config["gain"])
        half = numerics.write_half(symbol.count, symbol.config["dy"])
        self.history.setdefault(position, [None, None])[half] = estimate
        self.counts["pilot"] += 1

    def _end(self, symbol, closed, interpolate):
        symbol.ended = True
        if closed or symbol.bad:
            self.bad.add(symbol.number)
        dy = symbol.config["dy"]
        first = max(self.subframe_start, symbol.number - 2 * dy + 2)
        recent_bad = any(m in self.bad for m in range(first, symbol.number + 1))
        ok = symbol.phase is not None and not closed and symbol.count >= 2 * dy - 2 and not recent_bad
        if interpolate and not ok:
            raise ValueError(f"symbol {symbol.number} is to be interpolated but is not valid")
        word = (symbol.number & 0xFFFF) | (((symbol.number - dy + 1) & 0xFFFF) << 16)
        word |= (int(ok) << 32) | (int(closed) << 33) | (int(interpolate) << 34)
        self.case.events.append((EVENT_END << 60) | word)
        self.case.ends.append((symbol.number, ok, closed))
        if interpolate:
            self.case.points.extend(self._points(symbol))

    def _points(self, symbol):
        config = symbol.config
        dy = config["dy"]
        step = numerics.taper_step(config["count"])
        packed = []
        for position in range(numerics.POINTS):
            if position >= config["count"]:
                packed.append(0)
                continue
            distance = (symbol.phase - position) % dy
            half = numerics.latest_half(symbol.count, symbol.phase, position, dy)
            latest, previous = self.history[position][half], self.history[position][1 - half]
            if previous is None:
                if numerics.weight(distance, dy) != 4:
                    raise ValueError(f"symbol {symbol.number} position {position} has no previous estimate")
                previous = (0, 0)
            value = numerics.interpolate(latest, previous, distance, dy)
            packed.append(numerics.pack(numerics.engine_point(value, numerics.taper(position, step))))
        return [packed[2 * word] | (packed[2 * word + 1] << 32) for word in range(numerics.POINTS // 2)]


class Case:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.stim = []
        self.events = []
        self.points = []
        self.ends = []
        self.reference = FrontReference(self)
        self.phase = 0

    # stimulus

    def idle(self, cycles):
        self.stim.append((IDLE << 60) | cycles)

    def config(self, dx, dy, base, count, gain):
        config = {"dx": dx, "dy": dy, "base": base, "count": count, "gain": gain}
        word = dx | (int(dy == 4) << 6) | (base << 7) | (count << 22) | (gain << 33)
        self.stim.append((CONFIG << 60) | word)
        self.reference.write_pattern(config)

    def reset(self, which, loose):
        self.stim.append((which << 60) | int(loose))
        if which in (FABRIC_RESET, BOTH_RESET):
            self.reference.fabric_reset()
        if which == SAMPLE_RESET:
            self.reference.sample_reset()

    def counts(self):
        counts = self.reference.counts
        word = counts["pilot"] | (counts["error"] << 16) | (counts["missing"] << 32) | (counts["overflow"] << 48)
        self.stim.append((COUNTS << 60) | word)

    def sample(self):
        # mostly moderate values, with full scale and -32768 now and then
        choice = self.random.random()
        if choice < 0.05:
            return -32768
        if choice < 0.10:
            return 32767
        return self.random.randint(-20000, 20000)

    def pilot(self, index, start=False, lost=False, interpolate=False, ref=None, i=None, q=None):
        ref = self.random.getrandbits(1) if ref is None else ref
        i = self.sample() if i is None else i
        q = self.sample() if q is None else q
        word = (i & 0xFFFF) | ((q & 0xFFFF) << 16) | (index << 32) | (ref << 47) | (int(start) << 48)
        self.stim.append((PILOT << 60) | word)
        self.reference.pilot(index, ref, i, q, start, lost, interpolate)

    def index(self, position):
        config = self.reference.config
        return config["base"] + position * config["dx"]

    def symbol(self, skip=(), extra=None, interpolate=False, drop_last=False):
        """Send one symbol; skip and the keys of extra count the symbol's pilots from 0."""
        config = self.reference.config
        positions = list(range(self.phase, config["count"], config["dy"]))
        if drop_last:
            positions = positions[:-1]
        for number, position in enumerate(positions):
            for index in (extra or {}).get(number, ()):
                self.pilot(index)
            if number in skip:
                continue
            last = number == len(positions) - 1 and not drop_last
            self.pilot(self.index(position), start=number == 0, interpolate=interpolate and last)
        self.phase = (self.phase + 1) % config["dy"]

    def symbols(self, count, gap=20):
        for _ in range(count):
            self.symbol()
            self.idle(gap)

    def interpolated(self):
        self.symbol(interpolate=True)
        self.idle(INTERPOLATION_GAP)

    def finish(self):
        self.idle(INTERPOLATION_GAP)
        self.counts()
        self.stim.append(END << 60)


def build(seed):
    case = Case(seed)

    # a stray pilot before any symbol
    case.pilot(500)
    case.idle(10)

    # full window at Dy = 4, with the next symbol racing the interpolation
    case.config(dx=3, dy=4, base=100, count=1024, gain=0x5A82)
    case.phase = 0
    case.symbols(6)
    case.symbol(interpolate=True)
    case.symbol()
    case.idle(INTERPOLATION_GAP)
    case.interpolated()
    case.counts()

    # small window at Dy = 4 with pattern errors that leave the symbol valid
    case.config(dx=5, dy=4, base=37, count=30, gain=0xFFFF)
    case.phase = 1
    case.symbols(6)
    case.interpolated()
    phase = case.phase
    off_grid = case.index(phase + 9) + 2
    below = case.index(phase + 8)
    beyond = case.index(phase + 32)
    window_end = case.index(30)
    last_carrier = case.index(29) + 1
    case.symbol(extra={3: [off_grid], 4: [below, beyond], 5: [window_end, last_carrier]}, interpolate=True)
    case.pilot(case.index(29))
    case.idle(INTERPOLATION_GAP)
    case.counts()

    # a missing pilot, then three in a row, then a missing last pilot
    case.symbol(skip=(3,))
    case.idle(20)
    case.symbols(5)
    case.symbol()
    case.idle(20)
    case.interpolated()
    case.symbol(skip=(2, 3, 4))
    case.idle(20)
    case.symbols(6)
    case.interpolated()
    case.symbol(drop_last=True)
    case.idle(20)
    case.symbols(6)
    case.interpolated()
    case.counts()

    # a start pilot off its phase positions, then a phase break
    case.pilot(case.index(5), start=True)
    case.pilot(case.index(9))
    case.idle(20)
    case.phase = 2
    case.symbols(6)
    case.interpolated()
    case.phase = 0
    case.symbols(6)
    case.interpolated()
    case.counts()

    # Dy = 2, and a rewrite of the same pattern
    case.config(dx=7, dy=2, base=0, count=200, gain=0x8000)
    case.phase = 1
    case.symbols(2)
    case.interpolated()
    case.config(dx=7, dy=2, base=0, count=200, gain=0x8000)
    case.symbols(2)
    case.interpolated()
    case.counts()

    # sample reset with a symbol open, then a start in the first cycle after it
    case.pilot(case.index(case.phase), start=True)
    case.pilot(case.index(case.phase + 2))
    case.idle(20)
    case.reset(SAMPLE_RESET, loose=True)
    case.phase = 0
    case.symbols(2)
    case.interpolated()
    case.counts()

    # FIFO overflow behind a long run of missing positions
    case.config(dx=3, dy=2, base=0, count=1024, gain=0x8000)
    case.phase = 0
    case.symbols(2)
    case.interpolated()
    phase = case.phase
    case.pilot(case.index(phase), start=True)
    case.pilot(case.index(phase + 1000))
    for position in range(phase + 1002, 1024, 2):
        case.pilot(case.index(position), lost=position > phase + 1016)
    case.idle(600)
    case.phase = (phase + 1) % 2
    case.symbols(2)
    case.interpolated()
    case.counts()

    # fabric reset in mid-traffic, then both resets
    case.pilot(case.index(case.phase), start=True)
    case.idle(20)
    case.reset(FABRIC_RESET, loose=True)
    case.symbols(2)
    case.interpolated()
    case.counts()
    case.reset(BOTH_RESET, loose=True)
    case.symbols(2)
    case.interpolated()

    case.finish()
    return case


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description="Write the front-end unit test case.")
    parser.add_argument("out", help="output directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    case = build(args.seed)
    write_hex(out / "front.stim.hex", case.stim, 16)
    write_hex(out / "front.events.hex", case.events + [0], 16)
    write_hex(out / "front.points.hex", case.points or [0], 16)
    valid = sum(1 for _, ok, _ in case.ends if ok)
    closed = sum(1 for _, _, was_closed in case.ends if was_closed)
    interpolations = len(case.points) // (numerics.POINTS // 2)
    print(f"case: {len(case.stim)} commands, {len(case.ends)} symbol ends ({valid} valid, {closed} closed), "
          f"{interpolations} interpolations")


if __name__ == "__main__":
    main()
