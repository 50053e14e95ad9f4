#!/usr/bin/env python3
"""Write the commands and expected results of the pe_core unit test."""

import argparse
import cmath
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import numerics  # noqa: E402

# command codes, bits 63:60
END = 0x0
SYMBOL = 0x1
WINDOW = 0x2
INVALIDATE = 0x3
WAIT_TAP = 0x4
CLEAR = 0x5
WAIT_IDLE = 0x6
MAP_CHECK = 0x7
PROBE = 0x8
ZERO_READ = 0x9
WAIT_CYCLES = 0xA
WAIT_REPORTS = 0xB
EXPECT_ROWS = 0xC

MAP_CELLS = 64 * 32
SUM_LIMIT = (1 << 32) - 1


class Scenario:
    """Commands for the bench and the results that the numerics predict."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.commands = []
        self.points = []
        self.taps = []
        self.reports = []
        self.maps = []
        self.map = [0] * MAP_CELLS
        self.window_register = 0
        self.block_window = 0
        self.rows = []
        self.number = 0
        self.tone_bin = 0
        self.full_scale = False
        self.events = {"overrun": 0, "skipped": 0, "summed": 0, "clear_done": 1}

    def command(self, code, value=0):
        self.commands.append((code << 60) | value)

    def header(self, valid, closed, overrun):
        n = self.number & 0xFFFF
        t = (self.number - 3) & 0xFFFF
        return (overrun << 34) | (closed << 33) | (valid << 32) | (t << 16) | n

    def symbol_command(self, ok, closed, wait_idle):
        fields = (wait_idle << 34) | (closed << 33) | (ok << 32)
        fields |= (((self.number - 3) & 0xFFFF) << 16) | (self.number & 0xFFFF)
        self.command(SYMBOL, fields)

    # noise and a tone whose phase turns by 3/32 of a cycle per symbol, or a
    # full-scale constant that puts 2^29 into bin 0 and Doppler bin 0
    def make_points(self):
        phase = 2.0 * cmath.pi * 3.0 * len(self.points) / 32.0
        points = []
        for p in range(numerics.POINTS):
            if self.full_scale:
                points.append((16384, 16384))
                continue
            angle = 2.0 * cmath.pi * self.tone_bin * p / numerics.POINTS + phase
            tone = 9000 * cmath.exp(1j * angle)
            i = int(round(tone.real)) + self.random.randint(-6000, 6000)
            q = int(round(tone.imag)) + self.random.randint(-6000, 6000)
            points.append((i, q))
        self.points.append(points)
        profile = numerics.delay_transform(points)
        for j in range(512):
            low = numerics.power(*profile[j])
            high = numerics.power(*profile[j + 512])
            self.taps.append((high << 32) | low)
        return profile

    # a symbol that ends with the engine idle and is transformed
    def transformed(self, invalidate_at=None):
        profile = self.make_points()
        self.symbol_command(ok=1, closed=0, wait_idle=1)
        valid = 1
        if invalidate_at is not None:
            self.command(WAIT_TAP, invalidate_at)
            self.command(INVALIDATE)
            valid = 0
        word = self.header(valid, 0, 0)
        self.number += 1
        return (word, profile)

    # a symbol that ends while the engine is busy
    def overrun(self, ok, closed, lost=False):
        self.symbol_command(ok=ok, closed=closed, wait_idle=0)
        word = self.header(0, closed, 1)
        self.events["overrun"] += 1
        self.number += 1
        return None if lost else (word, None)

    # a symbol that fails the front end's rules
    def not_ok(self, closed):
        self.symbol_command(ok=0, closed=closed, wait_idle=1)
        word = self.header(0, closed, 0)
        self.number += 1
        return (word, None)

    # row and block rules, applied in the order the reports are issued
    def report(self, entry, row=True):
        word, profile = entry
        self.reports.append(word)
        if not row:
            return
        if (word >> 32) & 1:
            if not self.rows:
                self.block_window = self.window_register
            self.rows.append(profile)
            if len(self.rows) == 32:
                self.doppler_block()
                self.rows = []
        else:
            self.discard()

    def discard(self):
        if self.rows:
            self.events["skipped"] += 1
        self.rows = []

    def doppler_block(self):
        for d in range(64):
            bin_index = (self.block_window + d) % numerics.POINTS
            samples = [row[bin_index] for row in self.rows]
            spectrum = numerics.doppler_transform(samples)
            for k in range(32):
                cell = 32 * d + k
                self.map[cell] = min(SUM_LIMIT, self.map[cell] + numerics.power(*spectrum[k]))
        self.events["summed"] += 1

    def window(self, value):
        self.command(WINDOW, value)
        self.window_register = value
        self.discard()

    def clear(self):
        self.command(CLEAR)
        self.map = [0] * MAP_CELLS
        self.events["clear_done"] += 1

    def wait_idle(self):
        self.command(WAIT_IDLE, len(self.reports))

    def wait_reports(self):
        self.command(WAIT_REPORTS, len(self.reports))

    def map_check(self):
        self.maps.append(list(self.map))
        self.command(MAP_CHECK)

    def block(self):
        for _ in range(32):
            self.report(self.transformed())


def build(seed):
    s = Scenario(seed)
    s.command(EXPECT_ROWS, 0)

    # a transform with five symbols behind it, of which the fifth is lost
    s.tone_bin = 1010
    s.window(1000)
    first = s.transformed()
    s.command(WAIT_TAP, 100)
    behind = []
    for index in range(5):
        behind.append(s.overrun(ok=index % 2, closed=index // 3, lost=index == 4))
        s.command(WAIT_CYCLES, 40)
    s.report(first)
    for entry in behind[:4]:
        s.report(entry)
    s.wait_idle()
    s.command(EXPECT_ROWS, 0)

    # two rows, then a window write drops them
    s.report(s.transformed())
    s.report(s.transformed())
    s.wait_idle()
    s.command(EXPECT_ROWS, 2)
    s.window(1000)
    s.command(EXPECT_ROWS, 0)

    # a window write early in a transform drops the block, and the row starts a new one
    s.report(s.transformed())
    entry = s.transformed()
    s.command(WAIT_CYCLES, 2000)
    s.window(1000)
    s.report(entry)
    s.wait_idle()
    s.command(EXPECT_ROWS, 1)

    # a window write during the last delay stage drops the block and the row
    entry = s.transformed()
    s.command(WAIT_TAP, 200)
    s.window(1000)
    s.report(entry, row=False)
    s.wait_idle()
    s.command(EXPECT_ROWS, 0)

    # a symbol closed early, and one invalidated during its transform
    s.report(s.not_ok(closed=1))
    s.report(s.transformed(invalidate_at=300))
    s.wait_idle()

    # first block, wrapping past bin 1023
    s.block()
    s.wait_idle()
    s.map_check()

    # second block adds to the first, read while it is summed
    s.tone_bin = 40
    s.window(30)
    s.block()
    s.wait_reports()
    s.report(s.overrun(ok=1, closed=0))
    s.command(PROBE)
    s.wait_idle()
    s.map_check()

    # eight full-scale blocks saturate cell (24, 0)
    s.full_scale = True
    s.window(1000)
    for _ in range(8):
        s.block()
    s.full_scale = False
    s.wait_idle()
    s.map_check()
    if s.map[24 * 32] != SUM_LIMIT:
        raise AssertionError("the full-scale blocks do not saturate cell (24, 0)")

    # a block that waits for a clear still running when it completes
    s.tone_bin = 1000
    s.window(1010)
    for row in range(32):
        entry = s.transformed()
        if row == 31:
            s.command(WAIT_TAP, 400)
            s.clear()
        s.report(entry)
    s.wait_idle()
    s.map_check()

    # a block summed before a clear issued during its pass
    s.block()
    s.wait_reports()
    s.clear()
    s.command(ZERO_READ, 37)
    s.command(ZERO_READ, 2046)
    s.wait_idle()
    s.map_check()

    s.command(END)
    return s


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "build" / "unit_core"))
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    s = build(args.seed)

    point_words = []
    for points in s.points:
        for w in range(512):
            even = numerics.pack(points[2 * w])
            odd = numerics.pack(points[2 * w + 1])
            point_words.append((odd << 32) | even)
    summary = [
        s.events["overrun"],
        s.events["skipped"],
        s.events["summed"],
        s.events["clear_done"],
        len(s.points),
        len(s.reports),
    ]

    write_hex(out / "stim.hex", s.commands, 16)
    write_hex(out / "points.hex", point_words, 16)
    write_hex(out / "taps.hex", s.taps, 16)
    write_hex(out / "reports.hex", s.reports, 16)
    write_hex(out / "map.hex", [cell for m in s.maps for cell in m], 8)
    write_hex(out / "summary.hex", summary, 8)
    print(f"gen: {len(s.commands)} commands, {len(s.points)} transforms, "
          f"{len(s.reports)} reports, {len(s.maps)} map checks, events {s.events}")


if __name__ == "__main__":
    main()
