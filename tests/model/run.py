#!/usr/bin/env python3
# Reference model self-test

import argparse
import filecmp
import pathlib
import random
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import numpy  # noqa: E402

import numerics  # noqa: E402
import palette_ep_model as model  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Twiddle ROM

def rom_table(path):
    text = pathlib.Path(path).read_text()
    tables = {}
    for name in ("rising", "falling"):
        table = {int(step): int(value) for step, value in re.findall(rf"8'd(\d+): {name} = 15'd(\d+);", text)}
        expect(sorted(table) == list(range(256)), f"{path}: the {name} table does not hold steps 0 to 255")
        tables[name] = table
    cosines = []
    sines = []
    for index in range(1024):
        quadrant = index >> 8
        rising = tables["rising"][index & 0xFF]
        falling = tables["falling"][index & 0xFF]
        sine, cosine = {
            0: (rising, falling),
            1: (falling, -rising),
            2: (-rising, -falling),
            3: (-falling, rising),
        }[quadrant]
        cosines.append(cosine)
        sines.append(sine)
    return cosines, sines


@test
def twiddle_rom_matches(options):
    cosines, sines = rom_table(options.rom)
    for k in range(1024):
        expect(cosines[k] == numerics.cosine(k), f"C({k}): ROM {cosines[k]}, model {numerics.cosine(k)}")
        expect(sines[k] == numerics.sine(k), f"S({k}): ROM {sines[k]}, model {numerics.sine(k)}")


# Known values

@test
def twiddle_values(options):
    cases = [
        (numerics.cosine(0), 32767), (numerics.sine(0), 0), (numerics.sine(256), 32767),
        (numerics.cosine(256), 0), (numerics.cosine(512), -32767), (numerics.sine(768), -32767),
        (numerics.cosine(128), 23170), (numerics.sine(1), 201), (numerics.cosine(1023), 32767),
    ]
    for got, want in cases:
        expect(got == want, f"twiddle {got}, expected {want}")


@test
def pilot_estimate_values(options):
    cases = [
        ((1000, 0, 0x8000), 1000),
        ((1000, 1, 0x8000), -1000),
        ((-32768, 1, 0x8000), 32767),
        ((-32768, 0, 0x8000), -32768),
        ((32767, 0, 0xFFFF), 32767),
        ((-32768, 0, 0xFFFF), -32768),
        ((-20000, 0, 0xFFFF), -32768),
        ((1000, 0, 0x4000), 500),
        ((1, 0, 0x4000), 1),
        ((-1, 0, 0x4000), 0),
        ((3, 0, 0x5555), 2),
        ((12345, 1, 0), 0),
    ]
    for arguments, want in cases:
        got = numerics.pilot_estimate(*arguments)
        expect(got == want, f"pilot_estimate{arguments} = {got}, expected {want}")


@test
def history_halves(options):
    expect([numerics.write_half(l, 4) for l in range(10)] == [0, 0, 0, 0, 1, 1, 1, 1, 0, 0], "write half at Dy = 4")
    expect([numerics.write_half(l, 2) for l in range(6)] == [0, 0, 1, 1, 0, 0], "write half at Dy = 2")
    # at count 6 and phase 2 (Dy = 4), position 3 was last written in symbol 3
    expect(numerics.latest_half(6, 2, 3, 4) == numerics.write_half(3, 4), "latest half")
    expect(numerics.latest_half(6, 2, 2, 4) == numerics.write_half(6, 4), "latest half at distance 0")


@test
def interpolation_values(options):
    expect([numerics.weight(d, 4) for d in range(4)] == [1, 2, 3, 4], "weights at Dy = 4")
    expect([numerics.weight(d, 2) for d in range(2)] == [2, 4], "weights at Dy = 2")
    expect(numerics.interpolate((100, -8), (20, 4), 0, 4) == (160, 4), "interpolate at distance 0")
    expect(numerics.interpolate((100, -8), (20, 4), 3, 4) == (400, -32), "interpolate at distance 3")
    expect(numerics.interpolate((100, -8), (20, 4), 0, 2) == (240, -8), "interpolate at Dy = 2")


@test
def taper_values(options):
    expect(numerics.taper_step(1024) == 32768, "step at 1024")
    expect(numerics.taper_step(216) == 155344, "step at 216")
    expect(numerics.taper_step(8) == 4194304, "step at 8")
    expect(numerics.taper(0, 32768) == 1, "taper at 0")
    expect(numerics.taper(512, 32768) == 65535, "taper at the centre")
    expect(numerics.taper(256, 32768) == 32768, "taper at a quarter")
    for count in (8, 216, 217, 577, 865, 1000, 1024):
        step = numerics.taper_step(count)
        angles = [((2 * p + 1) * step) >> 16 for p in range(count)]
        expect(max(angles) <= 1023, f"angle past 1023 at {count} positions")
    expect(numerics.engine_point((131068, -131072), 65535) == (16383, -16384), "largest point")
    expect(numerics.engine_point((4, -4), 65535) == (0, 0), "small point rounds to zero")


@test
def butterfly_values(options):
    expect(numerics.butterfly((100, 0), (50, 0), 0) == ((75, 0), (25, 0)), "butterfly at k = 0")
    expect(numerics.butterfly((0, 0), (100, 0), 256) == ((0, 50), (0, -50)), "butterfly at k = 256")
    expect(numerics.butterfly((-3, 3), (0, 0), 0) == ((-1, 2), (-1, 2)), "rounding of odd sums")
    top, bottom = numerics.butterfly((16384, 16384), (16384, 16384), 128)
    expect(max(abs(value) for value in top + bottom) <= 32767, "butterfly overflows at full scale")


# Transforms against numpy

def random_points(count, limit, seed):
    generator = random.Random(seed)
    return [(generator.randint(-limit, limit), generator.randint(-limit, limit)) for _ in range(count)]


def fft_error(samples, result):
    reference = numpy.fft.ifft(numpy.array([complex(i, q) for i, q in samples]))
    measured = numpy.array([complex(i, q) for i, q in result])
    return float(numpy.max(numpy.abs(measured - reference)))


@test
def delay_transform_sanity(options):
    for seed in range(3):
        points = random_points(1024, 16384, seed)
        error = fft_error(points, numerics.delay_transform(points))
        expect(error < 8.0, f"delay transform differs from numpy by {error:.2f}")
    # a delay of 37 bins turns each position back by 37/1024 of a cycle
    tone = [(round(8000 * numpy.cos(2 * numpy.pi * 37 * p / 1024)), round(-8000 * numpy.sin(2 * numpy.pi * 37 * p / 1024)))
            for p in range(1024)]
    powers = [numerics.power(i, q) for i, q in numerics.delay_transform(tone)]
    expect(powers.index(max(powers)) == 37, "tone at bin 37 lands elsewhere")


@test
def doppler_transform_sanity(options):
    for seed in range(5):
        samples = random_points(32, 16384, seed)
        error = fft_error(samples, numerics.doppler_transform(samples))
        expect(error < 4.0, f"Doppler transform differs from numpy by {error:.2f}")
    constant = [(3200, -3200)] * 32
    result = numerics.doppler_transform(constant)
    expect(result[0] == (3200, -3200), f"constant input gives {result[0]} in bin 0")
    expect(all(value == (0, 0) for value in result[1:]), "constant input leaks out of bin 0")


# Tracker rules

@test
def tap_rules(options):
    powers = [1] * 1024
    expect(numerics.taps(powers, 8) == [], "a flat profile has taps")

    powers = [1] * 1024
    powers[511] = powers[512] = 50
    found = numerics.taps(powers, 8)
    expect(found == [(50, 511)], f"tie at 511/512 gives {found}")

    powers = [1] * 1024
    powers[1023] = powers[0] = 40
    found = numerics.taps(powers, 8)
    expect(found == [(40, 1023)], f"tie at 1023/0 gives {found}")

    powers = [1] * 1024
    powers[10] = powers[11] = powers[12] = 9
    expect(numerics.taps(powers, 8) == [(9, 10)], "a plateau gives more than its first bin")

    powers = [1] * 1024
    for b in (900, 40, 300):
        powers[b] = 70
    powers[5] = 90
    expect(numerics.taps(powers, 3) == [(90, 5), (70, 40), (70, 300)], "order by power, then by bin")


# Event model rules

def pilots_for(config, phase):
    dx, dy, count = config
    return [dx * p for p in range(phase, count, dy)]


def run_symbols(test_model, config, symbols, first_phase=0, skip=None, omit_last=None):
    """Send symbols of a plain channel; skip maps a symbol to a pilot index."""
    dx, dy, count = config
    for symbol in range(symbols):
        phase = (first_phase + symbol) % dy
        carriers = pilots_for(config, phase)
        if omit_last == symbol:
            carriers = carriers[:-1]
        if skip is not None and symbol in skip:
            del carriers[skip[symbol]]
        test_model.idle(model.SYMBOL_GAP)
        for index, carrier in enumerate(carriers):
            if index == len(carriers) - 1:
                test_model.idle(model.SYMBOL_GAP)
            test_model.pilot(carrier, 0, 1000, -1000, index == 0)


def valid_flags(test_model):
    size = test_model.taps + 1
    return [int((test_model.words[k] >> 32) & 1) for k in range(0, len(test_model.words), size)]


@test
def subframe_windows(options):
    for dy in (2, 4):
        test_model = model.PaletteModel()
        test_model.write(model.REG_PATTERN, 8 | (dy << 8))
        test_model.write(model.REG_POSITION_COUNT, 64)
        run_symbols(test_model, (8, dy, 64), 2 * dy + 2)
        test_model.sync()
        flags = valid_flags(test_model)
        expect(flags == [0] * (2 * dy - 2) + [1] * 4, f"Dy = {dy}: valid flags {flags}")


@test
def missing_pilot_window(options):
    for dy in (2, 4):
        test_model = model.PaletteModel()
        test_model.write(model.REG_PATTERN, 8 | (dy << 8))
        test_model.write(model.REG_POSITION_COUNT, 64)
        run_symbols(test_model, (8, dy, 64), 2 * dy - 2 + 1 + 2 * dy, skip={2 * dy - 1: 3})
        test_model.sync()
        flags = valid_flags(test_model)
        want = [0] * (2 * dy - 2) + [1] + [0] * (2 * dy - 1) + [1]
        expect(flags == want, f"Dy = {dy}: valid flags {flags}")
        expect(test_model.counters["missing"] == 1, "missing count")


@test
def interpolation_race(options):
    # the next two symbols end right behind a valid one, during its interpolation
    for dy in (2, 4):
        config = (8, dy, 64)
        test_model = model.PaletteModel()
        test_model.write(model.REG_PATTERN, 8 | (dy << 8))
        test_model.write(model.REG_POSITION_COUNT, 64)
        run_symbols(test_model, config, 2 * dy - 1)
        for symbol in range(2):
            carriers = pilots_for(config, (2 * dy - 1 + symbol) % dy)
            for index, carrier in enumerate(carriers):
                test_model.pilot(carrier, 0, 1000, -1000, index == 0)
        test_model.sync()
        size = test_model.taps + 1
        overrun = [int((test_model.words[k] >> 34) & 1) for k in range(0, len(test_model.words), size)]
        flags = valid_flags(test_model)
        expect(flags == [0] * (2 * dy + 1), f"Dy = {dy}: valid flags {flags}")
        expect(overrun == [0] * (2 * dy - 1) + [1, 1], f"Dy = {dy}: overrun flags {overrun}")
        expect(test_model.counters["overrun"] == 2, "overrun count")


@test
def closed_symbol(options):
    test_model = model.PaletteModel()
    test_model.write(model.REG_PATTERN, 8 | (4 << 8))
    test_model.write(model.REG_POSITION_COUNT, 64)
    run_symbols(test_model, (8, 4, 64), 15, omit_last=7)
    test_model.sync()
    size = test_model.taps + 1
    closed = [int((test_model.words[k] >> 33) & 1) for k in range(0, len(test_model.words), size)]
    expect(closed == [0] * 7 + [1] + [0] * 7, f"closed flags {closed}")
    expect(valid_flags(test_model) == [0] * 6 + [1] + [0] * 7 + [1], "valid flags around a closed symbol")


@test
def doppler_block_rules(options):
    test_model = model.PaletteModel()
    test_model.write(model.REG_PATTERN, 8 | (2 << 8))
    test_model.write(model.REG_POSITION_COUNT, 64)
    run_symbols(test_model, (8, 2, 64), 5)
    test_model.idle(model.SYMBOL_GAP)
    test_model.write(model.REG_DELAY_WINDOW_START, 1000)
    expect(test_model.counters["block_skip"] == 1, "window start inside a block is not counted")
    run_symbols(test_model, (8, 2, 64), 32, first_phase=1)
    test_model.sync()
    expect(test_model.counters["block"] == 1, "block of 32 valid rows is not summed")
    expect(any(test_model.map), "the map stays empty after a block")


@test
def reset_rules(options):
    # a fabric reset while a symbol is transformed loses its report and numbers from 0 again
    test_model = model.PaletteModel()
    test_model.write(model.REG_PATTERN, 8 | (2 << 8))
    test_model.write(model.REG_POSITION_COUNT, 64)
    run_symbols(test_model, (8, 2, 64), 3)
    test_model.idle(model.INGEST_SETTLE)
    test_model.reset(fabric=True, sample=False)
    expect(test_model.config()["dy"] == 4, "fabric reset keeps the pattern")
    run_symbols(test_model, (3, 4, 1024), 1)
    test_model.sync()
    size = test_model.taps + 1
    numbers = [test_model.words[k] & 0xFFFF for k in range(0, len(test_model.words), size)]
    expect(numbers == [0, 1, 0], f"symbol numbers {numbers} around a fabric reset")

    # a sample reset while a symbol is transformed makes its report not valid and starts a subframe
    test_model = model.PaletteModel()
    test_model.write(model.REG_PATTERN, 8 | (2 << 8))
    test_model.write(model.REG_POSITION_COUNT, 64)
    run_symbols(test_model, (8, 2, 64), 4)
    test_model.idle(model.INGEST_SETTLE)
    test_model.reset(fabric=False, sample=True)
    run_symbols(test_model, (8, 2, 64), 3)
    test_model.sync()
    expect(valid_flags(test_model) == [0, 0, 1, 0, 0, 0, 1], f"valid flags {valid_flags(test_model)}")


@test
def stream_hold(options):
    test_model = model.PaletteModel()
    test_model.write(model.REG_PATTERN, 8 | (2 << 8))
    test_model.write(model.REG_POSITION_COUNT, 64)
    run_symbols(test_model, (8, 2, 64), 3)
    test_model.sync()
    test_model.idle(model.INGEST_SETTLE)
    test_model.echo_ready(False)
    run_symbols(test_model, (8, 2, 64), 3, first_phase=1)
    test_model.idle(model.BUILD_MAX)
    data, _, known = test_model.read(model.REG_STATUS)
    expect(known and data == (1 << 2) | (4 << 3), f"STATUS {data:#x} during the hold")
    test_model.echo_ready(True)
    test_model.sync()
    expect(test_model.counters["report_drop"] == 2, "two reports dropped behind the held one")
    expect(len(test_model.words) == 4 * (test_model.taps + 1), "reports on the stream")


@test
def map_saturation(options):
    test_model = model.PaletteModel()
    test_model.map = [model.MAP_LIMIT - 5] * model.MAP_CELLS
    test_model.rows = [[(16384, 16384)] * 64 for _ in range(32)]
    test_model._doppler_pass(model.Report(None, False, True, test_model.now))
    expect(test_model.map[0] == model.MAP_LIMIT, "map cell does not saturate")
    expect(test_model.map[1] == model.MAP_LIMIT - 5, "empty Doppler bin changes its cell")


@test
def counter_saturation(options):
    test_model = model.PaletteModel()
    for _ in range(0x10002):
        test_model.pilot(5, 0, 0, 0, False)
    test_model.idle(model.INGEST_SETTLE)
    data, error, known = test_model.read(model.REG_PATTERN_ERROR_COUNT)
    expect(known and not error and data == 0xFFFF, f"pattern error count {data:#x}")


# Committed cases

@test
def cases_reproduce(options):
    with tempfile.TemporaryDirectory(dir=options.build) as directory:
        subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", directory],
                       check=True, stdout=subprocess.DEVNULL)
        written = sorted(path.name for path in pathlib.Path(directory).iterdir())
        committed = sorted(path.name for path in pathlib.Path(options.cases).glob("*.hex"))
        expect(written == committed, f"case files differ in name: {sorted(set(written) ^ set(committed))}")
        for name in written:
            same = filecmp.cmp(pathlib.Path(directory) / name, pathlib.Path(options.cases) / name, shallow=False)
            expect(same, f"{name} differs from the generator's output")


@test
def cases_replay(options):
    stims = sorted(pathlib.Path(options.cases).glob("*.stim.hex"))
    expect(stims, f"no cases in {options.cases}")
    for stim in stims:
        name = stim.name[: -len(".stim.hex")]
        reports = model.read_hex(stim.with_name(f"{name}.reports.hex"))
        maps = model.read_hex(stim.with_name(f"{name}.map.hex"))
        taps = (reports[0] >> 40) & 0xFF
        replayed, mismatches = model.replay(model.read_hex(stim), taps)
        expect(not mismatches, f"{name}: {mismatches[:3]}")
        expect(replayed.words == reports, f"{name}: reports differ from the model")
        expect([cell for snapshot in replayed.maps for cell in snapshot] == maps, f"{name}: map differs from the model")
        print(f"    {name}: {len(reports) // (taps + 1)} reports and {len(maps) // 2048} maps agree")


def main():
    parser = argparse.ArgumentParser(description="Self-test of the Palette-EP reference model.")
    parser.add_argument("--rom", default=str(ROOT / "rtl" / "pe_twiddle_rom.sv"))
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--build", default=str(ROOT / "build" / "model"))
    parser.add_argument("tests", nargs="*", help="names of tests to run (all by default)")
    options = parser.parse_args()
    pathlib.Path(options.build).mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    for function in TESTS:
        if options.tests and function.__name__ not in options.tests:
            continue
        print(f"{function.__name__} ...", flush=True)
        try:
            function(options)
        except Exception as error:  # a crash counts as a failure
            failed += 1
            print(f"  FAIL {function.__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"  pass {function.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
