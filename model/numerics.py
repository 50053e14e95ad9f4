# Palette-EP integer numerics

import math

POINTS = 1024
DOPPLER_POINTS = 32
TWIDDLE_LIMIT = 32767


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(point):
    return (point[0] & 0xFFFF) | ((point[1] & 0xFFFF) << 16)


def unpack(word):
    return (to_signed16(word), to_signed16(word >> 16))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Pilot estimate

def pilot_estimate(x, ref, gain):
    signed = sat16(-x) if ref else x
    return sat16((signed * gain + 16384) >> 15)


def estimate_pair(i, q, ref, gain):
    return (pilot_estimate(i, ref, gain), pilot_estimate(q, ref, gain))


# History

def history_bank(position):
    return position & 1


def history_word(position):
    return position >> 1


def write_half(count, dy):
    return (count // dy) % 2


def latest_half(count, phase, position, dy):
    distance = (phase - position) % dy
    return ((count - distance) // dy) % 2


# Interpolation

def weight(distance, dy):
    return 4 * (distance + 1) // dy


def interpolate(latest, previous, distance, dy):
    w = weight(distance, dy)
    return tuple(w * l + (4 - w) * p for l, p in zip(latest, previous))


# Taper

def taper_step(position_count):
    return (1 << 25) // position_count


def taper(position, step):
    angle = ((2 * position + 1) * step) >> 16
    return 32768 - cosine(angle)


def engine_point(v, t):
    return tuple((component * t + (1 << 18)) >> 19 for component in v)


# Twiddles

def _round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def _clip(value):
    return max(-TWIDDLE_LIMIT, min(TWIDDLE_LIMIT, value))


_COSINE = [_clip(_round_half_away(32768.0 * math.cos(2.0 * math.pi * k / POINTS))) for k in range(POINTS)]
_SINE = [_clip(_round_half_away(32768.0 * math.sin(2.0 * math.pi * k / POINTS))) for k in range(POINTS)]


def cosine(k):
    return _COSINE[k % POINTS]


def sine(k):
    return _SINE[k % POINTS]


# Butterfly

def butterfly(a, b, k):
    c = cosine(k)
    s = sine(k)
    t_i = (b[0] * c - b[1] * s + 16384) >> 15
    t_q = (b[0] * s + b[1] * c + 16384) >> 15
    top = ((a[0] + t_i + 1) >> 1, (a[1] + t_q + 1) >> 1)
    bottom = ((a[0] - t_i + 1) >> 1, (a[1] - t_q + 1) >> 1)
    return top, bottom


# Transforms

def _transform(samples, stages, twiddle):
    size = 1 << stages
    memory = [None] * size
    for index, sample in enumerate(samples):
        memory[bitrev(index, stages)] = tuple(sample)
    for stage in range(stages):
        span = 1 << stage
        for i in range(size):
            if i & span:
                continue
            k = twiddle(i % span, stage)
            memory[i], memory[i + span] = butterfly(memory[i], memory[i + span], k)
    return memory


def delay_transform(points):
    assert len(points) == POINTS
    return _transform(points, 10, lambda offset, stage: offset * (512 >> stage))


def doppler_transform(samples):
    assert len(samples) == DOPPLER_POINTS
    return _transform(samples, 5, lambda offset, stage: 32 * offset * (16 >> stage))


# Power and taps

def power(i, q):
    return i * i + q * q


def taps(powers, count):
    size = len(powers)
    found = []
    for b in range(size):
        here = powers[b]
        if here > powers[b - 1] and here >= powers[(b + 1) % size]:
            found.append((here, b))
    found.sort(key=lambda entry: (-entry[0], entry[1]))
    return found[:count]


# Profile of one symbol

def points_from_estimates(values, position_count):
    step = taper_step(position_count)
    points = []
    for p in range(POINTS):
        if p < position_count:
            points.append(engine_point(values[p], taper(p, step)))
        else:
            points.append((0, 0))
    return points
