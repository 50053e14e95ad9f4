#!/usr/bin/env python3
# Palette-EP port-level model

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numerics  # noqa: E402

DEFAULT_TAPS = 4

# command codes, bits 63:60
END, PILOT, IDLE, WRITE, READ, SYNC, MAP = range(7)

# Times are counted in sample_clk cycles (18.084 ns); one is 2.17 fabric_clk cycles.
SYMBOL_GAP = 5530
INGEST_SETTLE = 16
REPORT_SETTLE = 40
BUILD_MIN = 2400
BUILD_MAX = 3700
INTERPOLATION_END_MIN = 470
INTERPOLATION_END_MAX = 540
QUEUE_ENTRIES = 4
PASS_END_MIN = 4700
PASS_END_MAX = 5300
CLEAR_MIN = 200
CLEAR_LENGTH = 240
RESET_LENGTH = 8
RESET_IDLE = 16
COMMAND_TIME = 10
MAP_TIME = 2048 * COMMAND_TIME
SYNC_TIME = 1 << 40

# registers
ID_VALUE = 0x5045_0100
REG_ID = 0x0000
REG_PATTERN = 0x0004
REG_WINDOW_BASE = 0x0008
REG_POSITION_COUNT = 0x000C
REG_DELAY_WINDOW_START = 0x0010
REG_PILOT_GAIN = 0x0014
REG_COMMAND = 0x0018
REG_STATUS = 0x001C
REG_IRQ_STATUS = 0x0020
REG_IRQ_ENABLE = 0x0024
REG_PILOT_COUNT = 0x0040
REG_PATTERN_ERROR_COUNT = 0x0044
REG_MISSING_COUNT = 0x0048
REG_REPORT_COUNT = 0x004C
REG_REPORT_DROP_COUNT = 0x0050
REG_INVALID_COUNT = 0x0054
REG_BLOCK_COUNT = 0x0058
REG_BLOCK_SKIP_COUNT = 0x005C
REG_OVERRUN_COUNT = 0x0060
MAP_BASE = 0x8000
MAP_END = 0xA000

COUNTERS = {
    REG_PILOT_COUNT: "pilot",
    REG_PATTERN_ERROR_COUNT: "pattern_error",
    REG_MISSING_COUNT: "missing",
    REG_REPORT_COUNT: "report",
    REG_REPORT_DROP_COUNT: "report_drop",
    REG_INVALID_COUNT: "invalid",
    REG_BLOCK_COUNT: "block",
    REG_BLOCK_SKIP_COUNT: "block_skip",
    REG_OVERRUN_COUNT: "overrun",
}

IRQ_BLOCK_SUMMED = 1 << 0
IRQ_BLOCK_SKIPPED = 1 << 1
IRQ_REPORT_DROPPED = 1 << 2
IRQ_PATTERN_ERROR = 1 << 3
IRQ_OVERRUN = 1 << 4
IRQ_CLEAR_DONE = 1 << 5
IRQ_FIFO_OVERFLOW = 1 << 6
IRQ_ALL = 0x7F

MARKER = 0xEC40
MAP_CELLS = 2048
MAP_LIMIT = 0xFFFF_FFFF
COUNTER_LIMIT = 0xFFFF


class TimingError(Exception):
    pass


class Moment:
    def __init__(self, low, high):
        self.low = low
        self.high = high

    def elapsed(self, later):
        return later.low - self.low, later.high - self.high


class Symbol:
    def __init__(self, number, serial, config, phase):
        self.number = number
        self.serial = serial
        self.config = config
        self.phase = phase
        self.expected = None if phase is None else phase + config["dy"]
        self.bad = False
        self.ended = False
        self.count = 0


class Report:
    def __init__(self, symbol, closed, valid, end):
        self.symbol = symbol
        self.closed = closed
        self.valid = valid
        self.transformed = valid
        self.end = end
        self.profile = None
        self.invalidated = False
        self.overrun = False

    def build_window(self):
        if self.transformed:
            return BUILD_MIN, BUILD_MAX
        if self.overrun:
            return 0, BUILD_MAX + REPORT_SETTLE
        return 0, REPORT_SETTLE


class PaletteModel:
    def __init__(self, taps=DEFAULT_TAPS):
        self.taps = taps
        self.words = []
        self.maps = []
        self.now = Moment(0, 0)
        self.history = {}
        self.serial = 0
        self.hold = False
        self.last_profile = None
        self.last_values = None
        self.last_pilot = Moment(-(1 << 30), -(1 << 30))
        self._reset_fabric()

    # Time

    def _advance(self, low, high=None):
        self.now = Moment(self.now.low + low, self.now.high + (low if high is None else high))

    def _since(self, moment):
        return moment.elapsed(self.now)

    # Resets

    def _reset_fabric(self):
        self.dx = 3
        self.dy = 4
        self.window_base = 0
        self.position_count = 1024
        self.delay_window_start = 0
        self.pilot_gain = 0x8000
        self.irq_status = 0
        self.irq_enable = 0
        self.irq_unknown = IRQ_CLEAR_DONE
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.map = [0] * MAP_CELLS
        self.rows = []
        self.block_start = 0
        self.symbol_count = 0
        self.open = None
        self.previous_phase = None
        self.new_subframe = True
        self.subframe_start = 0
        self.bad_symbols = set()
        self.pending = []
        self.waiting = None
        self.last_end = Moment(-(1 << 30), -(1 << 30))
        self.engine_free = Moment(-(1 << 30), -(1 << 30))
        self.pass_window = None
        self.clear_window = (self.now, 0, RESET_LENGTH + 4 + CLEAR_LENGTH)

    # Counters and interrupts

    def _count(self, name, flag=0):
        self.counters[name] = min(COUNTER_LIMIT, self.counters[name] + 1)
        self.irq_status |= flag

    # Pattern and ingest

    def config(self):
        return {
            "dx": self.dx,
            "dy": self.dy,
            "base": self.window_base,
            "count": self.position_count,
            "gain": self.pilot_gain,
        }

    def _position(self, config, index):
        offset = index - config["base"]
        if offset < 0 or offset % config["dx"]:
            return None
        return offset // config["dx"]

    def classify(self, index, start):
        """Return (closes an open symbol, ends its own symbol) for a pilot."""
        if start:
            closes = self.open is not None and not self.open.ended
            return closes, False
        symbol = self.open
        if symbol is None or symbol.ended or symbol.phase is None:
            return False, False
        config = symbol.config
        position = self._position(config, index)
        if position is None or position % config["dy"] != symbol.phase:
            return False, False
        if position < symbol.expected or position >= config["count"]:
            return False, False
        return False, position >= config["count"] - config["dy"]

    def pilot(self, index, ref, i, q, start):
        """Present one pilot; return True when it ends its own symbol."""
        closes, ends = self.classify(index, start)
        if closes or ends:
            self._resolve("symbol end")
        if start:
            if closes:
                self._end(self.open, closed=True)
            self._open_symbol(index, ref, i, q)
        else:
            self._continue_symbol(index, ref, i, q)
        self.last_pilot = self.now
        self._advance(1)
        return ends

    def _open_symbol(self, index, ref, i, q):
        config = self.config()
        position = self._position(config, index)
        phase = position if position is not None and position < config["dy"] else None
        symbol = Symbol(self.symbol_count, self.serial, config, phase)
        self.symbol_count += 1
        self.serial += 1

        # start a subframe on a pattern write, a reset or a phase break
        follows = (
            phase is not None
            and self.previous_phase is not None
            and phase == (self.previous_phase + 1) % config["dy"]
        )
        if self.new_subframe or not follows:
            self.subframe_start = symbol.number
            self.bad_symbols = set()
            self.new_subframe = False
        self.previous_phase = phase
        symbol.count = symbol.number - self.subframe_start
        self.open = symbol

        if phase is None:
            self._count("pattern_error", IRQ_PATTERN_ERROR)
        else:
            self._accept(symbol, phase, ref, i, q)

    def _continue_symbol(self, index, ref, i, q):
        symbol = self.open
        if symbol is None or symbol.ended or symbol.phase is None:
            self._count("pattern_error", IRQ_PATTERN_ERROR)
            return
        config = symbol.config
        position = self._position(config, index)
        if (
            position is None
            or position % config["dy"] != symbol.phase
            or position < symbol.expected
            or position >= config["count"]
        ):
            self._count("pattern_error", IRQ_PATTERN_ERROR)
            return
        skipped = (position - symbol.expected) // config["dy"]
        if skipped > 8:
            raise TimingError(f"symbol {symbol.number} skips {skipped} positions at once and may overflow the FIFO")
        for _ in range(skipped):
            self._count("missing")
        if skipped:
            symbol.bad = True
        self._accept(symbol, position, ref, i, q)
        symbol.expected = position + config["dy"]
        if position >= config["count"] - config["dy"]:
            self._end(symbol, closed=False)

    def _accept(self, symbol, position, ref, i, q):
        config = symbol.config
        estimate = numerics.estimate_pair(i, q, ref, config["gain"])
        half = numerics.write_half(symbol.count, config["dy"])
        slot = self.history.setdefault(position, [None, None])
        slot[half] = (symbol.serial, estimate)
        self._count("pilot")

    # Symbol end and report

    def _end(self, symbol, closed):
        symbol.ended = True
        if self.now.high < self.engine_free.low:
            self._overrun(symbol, closed)
            return
        if self.now.low < self.engine_free.low:
            raise TimingError(f"symbol {symbol.number} ends while the engine may be busy")
        if closed or symbol.bad:
            self.bad_symbols.add(symbol.number)
        dy = symbol.config["dy"]
        count = symbol.count
        recent_bad = any(
            m in self.bad_symbols for m in range(max(self.subframe_start, symbol.number - 2 * dy + 2), symbol.number + 1)
        )
        valid = (
            symbol.phase is not None
            and not closed
            and count >= 2 * dy - 2
            and not recent_bad
        )
        report = Report(symbol, closed, valid, self.now)
        if valid:
            report.profile = self._profile(symbol)
            self.last_profile = report.profile
            free_after = PASS_END_MAX if len(self.rows) == 31 else BUILD_MAX
            self.engine_free = Moment(self.now.low + free_after, self.now.high + free_after)
        self.pending.append(report)
        self.last_end = self.now

    def _overrun(self, symbol, closed):
        """A symbol that ends while the engine is surely busy is queued as an overrun."""
        if closed or symbol.bad:
            self.bad_symbols.add(symbol.number)
        self._count("overrun", IRQ_OVERRUN)
        if sum(1 for report in self.pending if report.overrun) >= QUEUE_ENTRIES:
            raise TimingError(f"symbol {symbol.number} may find the report queue full")

        # the pilots of the symbol after it may overwrite history that the interpolation still reads
        in_hand = [report for report in self.pending if report.transformed]
        if in_hand:
            elapsed_low, elapsed_high = self._since(in_hand[-1].end)
            if elapsed_high < INTERPOLATION_END_MIN:
                in_hand[-1].invalidated = True
            elif elapsed_low < INTERPOLATION_END_MAX:
                raise TimingError(
                    f"symbol {symbol.number} ends while the interpolation of symbol "
                    f"{in_hand[-1].symbol.number} may still run"
                )
        report = Report(symbol, closed, False, self.now)
        report.overrun = True
        self.pending.append(report)
        self.last_end = self.now

    def _profile(self, symbol):
        config = symbol.config
        dy = config["dy"]
        values = []
        for position in range(config["count"]):
            distance = (symbol.phase - position) % dy
            half = numerics.latest_half(symbol.count, symbol.phase, position, dy)
            slot = self.history.get(position, [None, None])
            latest = slot[half]
            previous = slot[1 - half]
            w = numerics.weight(distance, dy)
            latest_serial = symbol.serial - distance
            if latest is None or latest[0] != latest_serial:
                raise AssertionError(f"symbol {symbol.number} position {position}: latest estimate is stale")
            if w < 4 and (previous is None or previous[0] != latest_serial - dy):
                raise AssertionError(f"symbol {symbol.number} position {position}: previous estimate is stale")
            previous_value = previous[1] if previous is not None else (0, 0)
            values.append(numerics.interpolate(latest[1], previous_value, distance, dy))
        self.last_values = values
        points = numerics.points_from_estimates(values, config["count"])
        return numerics.delay_transform(points)

    def _resolve(self, what, settled=False):
        """Build every report whose build surely precedes now; fail where the order is not fixed."""
        while self.pending:
            report = self.pending[0]
            low, high = report.build_window()
            elapsed_low, elapsed_high = self._since(report.end)
            if settled or elapsed_low >= high:
                self.pending.pop(0)
                self._build(report)
            elif elapsed_high < low:
                return
            else:
                raise TimingError(
                    f"{what} at {elapsed_low} to {elapsed_high} cycles after the end of symbol "
                    f"{report.symbol.number} may meet its report"
                )

    def _is_ambiguous(self):
        for report in self.pending:
            low, high = report.build_window()
            elapsed_low, elapsed_high = self._since(report.end)
            if elapsed_low < high and elapsed_high >= low:
                return True
        return False

    def header(self, report):
        symbol = report.symbol
        n = symbol.number & 0xFFFF
        t = (symbol.number - symbol.config["dy"] + 1) & 0xFFFF
        word = n | (t << 16)
        word |= int(report.valid) << 32
        word |= int(report.closed) << 33
        word |= int(report.overrun) << 34
        word |= (self.taps & 0xFF) << 40
        word |= MARKER << 48
        return word

    def report_words(self, report):
        words = [self.header(report)]
        entries = []
        if report.valid:
            powers = [numerics.power(i, q) for i, q in report.profile]
            entries = numerics.taps(powers, self.taps)
        for slot in range(self.taps):
            if slot < len(entries):
                power, bin_index = entries[slot]
                words.append(power | (bin_index << 32) | (1 << 48))
            else:
                words.append(0)
        return words

    def _build(self, report):
        if report.invalidated:
            report.valid = False
        if not report.valid:
            self._count("invalid")
        words = self.report_words(report)

        # stream with one report buffer
        if self.waiting is not None:
            self._count("report_drop", IRQ_REPORT_DROPPED)
        elif self.hold:
            self.waiting = words
        else:
            self.words.extend(words)
            self._count("report")

        # Doppler block
        if report.valid:
            if not self.rows:
                self.block_start = self.delay_window_start
            window = [report.profile[(self.block_start + d) % numerics.POINTS] for d in range(64)]
            self.rows.append(window)
            if len(self.rows) == 32:
                self._doppler_pass(report)
        elif self.rows:
            self.rows = []
            self._count("block_skip", IRQ_BLOCK_SKIPPED)

    def _doppler_pass(self, report):
        for d in range(64):
            samples = [self.rows[r][d] for r in range(32)]
            for k, (i, q) in enumerate(numerics.doppler_transform(samples)):
                cell = 32 * d + k
                self.map[cell] = min(MAP_LIMIT, self.map[cell] + numerics.power(i, q))
        self.rows = []
        self._count("block", IRQ_BLOCK_SUMMED)
        self.pass_window = report.end

    # Host side

    def write(self, address, data):
        """Apply an AHB write; return True when it gets an ERROR response."""
        self._advance(0, COMMAND_TIME)
        pattern_registers = (REG_PATTERN, REG_WINDOW_BASE, REG_POSITION_COUNT, REG_PILOT_GAIN)
        if address == REG_PATTERN:
            dx = data & 0x3F
            dy = (data >> 8) & 0x7
            if not 3 <= dx <= 32 or dy not in (2, 4):
                return True
        elif address == REG_POSITION_COUNT:
            if not 8 <= (data & 0x7FF) <= 1024:
                return True
        elif address not in (REG_WINDOW_BASE, REG_DELAY_WINDOW_START, REG_PILOT_GAIN, REG_COMMAND,
                             REG_IRQ_STATUS, REG_IRQ_ENABLE):
            return True

        if address in pattern_registers or address == REG_DELAY_WINDOW_START:
            self._require_quiet("register write")
        self._resolve("register write")

        if address in pattern_registers:
            if address == REG_PATTERN:
                self.dx = data & 0x3F
                self.dy = (data >> 8) & 0x7
            elif address == REG_WINDOW_BASE:
                self.window_base = data & 0x7FFF
            elif address == REG_POSITION_COUNT:
                self.position_count = data & 0x7FF
            else:
                self.pilot_gain = data & 0xFFFF
            self.new_subframe = True
            for report in self.pending:
                report.invalidated = True
        elif address == REG_DELAY_WINDOW_START:
            self.delay_window_start = data & 0x3FF
            if self.rows:
                self.rows = []
                self._count("block_skip", IRQ_BLOCK_SKIPPED)
        elif address == REG_COMMAND:
            self._require_quiet("command")
            if data & 1:
                self._clear_map()
            if data & 2:
                self.counters = {name: 0 for name in self.counters}
        elif address == REG_IRQ_STATUS:
            self._require_quiet("interrupt clear")
            self.irq_status &= ~data
            if self._clear_state() == 0:
                self.irq_unknown &= ~data
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & IRQ_ALL
        return False

    def _require_quiet(self, what):
        elapsed, _ = self._since(self.last_pilot)
        if elapsed < INGEST_SETTLE:
            raise TimingError(f"{what} only {elapsed} cycles after a pilot")

    def _clear_map(self):
        # A clear issued during a pass runs after it, so the pass never survives it.
        self.map = [0] * MAP_CELLS
        wait = 0
        if self._pass_running() is not False:
            wait = max(0, PASS_END_MAX - self._since(self.pass_window)[0])
        self.clear_window = (self.now, CLEAR_MIN, COMMAND_TIME + wait + CLEAR_LENGTH)
        self.irq_status |= IRQ_CLEAR_DONE

    def _pass_running(self):
        """True, False, or None when the order is not fixed."""
        if self.pass_window is None:
            return False
        elapsed_low, elapsed_high = self._since(self.pass_window)
        if elapsed_low >= PASS_END_MAX:
            self.pass_window = None
            return False
        if elapsed_low >= BUILD_MAX and elapsed_high < PASS_END_MIN:
            return True
        return None

    def _clear_state(self):
        """1 while a clear runs, 0 after it, None when not known."""
        if self.clear_window is None:
            return 0
        start, low, high = self.clear_window
        elapsed_low, elapsed_high = self._since(start)
        if elapsed_low >= high:
            return 0
        if elapsed_high < low:
            return 1
        return None

    def read(self, address):
        """Return (data, error, known) for an AHB read."""
        self._advance(0, COMMAND_TIME)
        quiet = self._since(self.last_pilot)[0] >= INGEST_SETTLE
        ambiguous = self._is_ambiguous()
        if not ambiguous:
            self._resolve("register read")
        if MAP_BASE <= address < MAP_END:
            cell = (address - MAP_BASE) >> 2
            clearing = self._clear_state()
            if clearing == 1:
                return 0, False, True
            running = self._pass_running()
            known = not ambiguous and running is False and clearing == 0
            return self.map[cell], False, known
        if address == REG_ID:
            return ID_VALUE, False, True
        if address == REG_PATTERN:
            return self.dx | (self.dy << 8), False, True
        if address == REG_WINDOW_BASE:
            return self.window_base, False, True
        if address == REG_POSITION_COUNT:
            return self.position_count, False, True
        if address == REG_DELAY_WINDOW_START:
            return self.delay_window_start, False, True
        if address == REG_PILOT_GAIN:
            return self.pilot_gain, False, True
        if address == REG_COMMAND:
            return 0, False, True
        if address == REG_IRQ_ENABLE:
            return self.irq_enable, False, True
        stable = quiet and not ambiguous and self._since(self.last_end)[0] >= REPORT_SETTLE
        settled = stable and self._pass_running() is False
        if address == REG_STATUS:
            clearing = self._clear_state()
            busy = self._engine_state()
            data = (clearing or 0) | ((busy or 0) << 1) | (int(self.waiting is not None) << 2) | (len(self.rows) << 3)
            known = stable and clearing is not None and busy is not None
            return data, False, known
        if address == REG_IRQ_STATUS:
            known = settled and self._clear_state() == 0 and not self.irq_unknown
            return self.irq_status, False, known
        if address in COUNTERS:
            return self.counters[COUNTERS[address]], False, settled
        return 0, True, True

    def _engine_state(self):
        """1 while a transform or a pass surely runs, 0 when surely idle, else None."""
        running = self._pass_running()
        if running is not False:
            return None if running is None else 1
        transforming = [report for report in self.pending if report.transformed]
        if transforming:
            elapsed_low, elapsed_high = self._since(transforming[-1].end)
            return 1 if elapsed_low >= INGEST_SETTLE and elapsed_high < BUILD_MIN else None
        return 0 if self._since(self.engine_free)[0] >= 0 else None

    # Stream commands

    def idle(self, cycles):
        self._advance(cycles)

    def reset(self, fabric, sample):
        """Pulse one or both resets for the minimum length, with no symbol open on the sample side."""
        self._require_quiet("reset")
        self._resolve("reset")
        if sample and self.open is not None and not self.open.ended:
            raise TimingError("sample reset with a symbol open")
        if fabric:
            self._reset_fabric()
        if sample:
            self.new_subframe = True
            for report in self.pending:
                report.invalidated = True
        self._advance(RESET_IDLE)

    def echo_ready(self, ready):
        """Hold the stream (ready low) or release it."""
        self._require_quiet("stream hold")
        self._resolve("stream hold")
        self.hold = not ready
        if ready and self.waiting is not None:
            self.words.extend(self.waiting)
            self._count("report")
            self.waiting = None

    def sync(self):
        if self.hold:
            raise TimingError("SYNC while the stream is held")
        self._resolve("SYNC", settled=True)
        self.pass_window = None
        self.clear_window = None
        self.engine_free = Moment(-(1 << 30), -(1 << 30))
        self._advance(0, SYNC_TIME)

    def snapshot(self):
        self._resolve("MAP")
        if self._pass_running() is not False or self._clear_state() is None:
            raise TimingError("MAP while a Doppler pass or a clear may be running")
        self.maps.append(list(self.map))
        self._advance(0, MAP_TIME)
        return self.maps[-1]

    def finish(self):
        self.sync()


# Command words

def command(code, value=0):
    return (code << 60) | value


def pilot_word(index, ref, i, q, start, ends):
    return command(
        PILOT,
        (i & 0xFFFF) | ((q & 0xFFFF) << 16) | ((index & 0x7FFF) << 32)
        | (int(ref) << 47) | (int(start) << 48) | (int(ends) << 49),
    )


def replay(words, taps=DEFAULT_TAPS):
    """Run a command stream; return the model and a list of mismatches."""
    model = PaletteModel(taps)
    mismatches = []
    for position, word in enumerate(words):
        code = word >> 60
        if code == END:
            model.finish()
            break
        if code == PILOT:
            i = numerics.to_signed16(word)
            q = numerics.to_signed16(word >> 16)
            index = (word >> 32) & 0x7FFF
            ends = model.pilot(index, (word >> 47) & 1, i, q, (word >> 48) & 1)
            if ends != bool((word >> 49) & 1):
                mismatches.append(f"line {position + 1}: end bit {(word >> 49) & 1}, model {int(ends)}")
        elif code == IDLE:
            model.idle(word & 0xFFFF_FFFF)
        elif code == WRITE:
            error = model.write((word >> 32) & 0xFFFF, word & 0xFFFF_FFFF)
            if error != bool((word >> 48) & 1):
                mismatches.append(f"line {position + 1}: write error {(word >> 48) & 1}, model {int(error)}")
        elif code == READ:
            data, error, known = model.read((word >> 32) & 0xFFFF)
            if error != bool((word >> 48) & 1):
                mismatches.append(f"line {position + 1}: read error {(word >> 48) & 1}, model {int(error)}")
            if (word >> 49) & 1:
                if not known:
                    mismatches.append(f"line {position + 1}: compared read whose value is not determined")
                elif data != word & 0xFFFF_FFFF:
                    mismatches.append(f"line {position + 1}: read 0x{word & 0xFFFF_FFFF:08x}, model 0x{data:08x}")
        elif code == SYNC:
            model.sync()
        elif code == MAP:
            model.snapshot()
        else:
            mismatches.append(f"line {position + 1}: unknown command {code}")
    return model, mismatches


def read_hex(path):
    return [int(line.split("//")[0], 16) for line in pathlib.Path(path).read_text().split("\n") if line.split("//")[0].strip()]


def main():
    parser = argparse.ArgumentParser(description="Replay a Palette-EP command stream and compare the expected files.")
    parser.add_argument("case", help="path of NAME.stim.hex")
    args = parser.parse_args()

    stim = pathlib.Path(args.case)
    name = stim.name[: -len(".stim.hex")]
    words = read_hex(stim)
    reports = read_hex(stim.with_name(f"{name}.reports.hex"))
    taps = (reports[0] >> 40) & 0xFF if reports else DEFAULT_TAPS
    print(f"replaying {name}: {len(words)} commands, TAPS = {taps}")
    model, mismatches = replay(words, taps)
    maps = read_hex(stim.with_name(f"{name}.map.hex"))
    flat = [cell for snapshot in model.maps for cell in snapshot]
    if reports != model.words:
        mismatches.append(f"reports differ: file {len(reports)} words, model {len(model.words)}")
    if maps != flat:
        mismatches.append(f"map words differ: file {len(maps)}, model {len(flat)}")
    for line in mismatches:
        print(f"  {line}")
    print(f"{name}: {'PASS' if not mismatches else 'FAIL'}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
