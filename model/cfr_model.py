# CFR engine reference model

import math
from dataclasses import dataclass
from functools import lru_cache

import numpy as np

POINTS = 1024
BUTTERFLIES = 256
STAGES = 5
TONES = 64
BEATS = 256
LANES = 4
LATENCY = 11
MAX_ITERATIONS = 6

FFT_SHIFTS = (1, 1, 1, 1, 1)
IFFT_SHIFTS = (0, 0, 0, 0, 1)
FULL_MASK = (1 << BUTTERFLIES) - 1


# Fixed-point arithmetic

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, -high - 1, high)
    return min(max(value, -high - 1), high)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def reverse_digits(value, count):
    result = 0
    for _ in range(count):
        result = (result << 2) | (value & 3)
        value >>= 2
    return result


def rev(n):
    return reverse_digits(n, 5)


def digitsum(n):
    total = 0
    while n:
        total += n & 3
        n >>= 2
    return total


def div(a, b):
    if b == 0:
        return 0
    return min((a << 14) // b, 65535)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Bank mapping

def bank_of(position):
    return digitsum(position) % 4


def address_of(position):
    return position >> 2


def new_image():
    """Bank content by position: column 0 is I, column 1 is Q"""
    return np.zeros((POINTS, 2), dtype=np.int64)


def pack_word(re, im):
    return (re & 0x1FFFF) | (im & 0x1FFFF) << 17


def unpack_word(word):
    return signed(word, 17), signed(word >> 17, 17)


# Butterfly geometry

def butterfly_digit(stage, inverse):
    return stage if inverse else 4 - stage


def butterfly_positions(b, digit):
    base = ((b >> 2 * digit) << (2 * digit + 2)) | (b % 4 ** digit)
    return [base + m * 4 ** digit for m in range(4)]


def pruned_stage(inverse):
    return 0 if inverse else 4


def stage_butterflies(stage, inverse, mask):
    if stage != pruned_stage(inverse):
        return list(range(BUTTERFLIES))
    return [b for b in range(BUTTERFLIES) if mask >> b & 1]


def tone_mask(tones):
    mask = 0
    for k in tones:
        mask |= 1 << (rev(k) >> 2)
    return mask


def fft_entry(stage, b):
    return reverse_digits(b >> (8 - 2 * stage), stage) * 4 ** (4 - stage)


def ifft_entry(stage, b):
    return (b % 4 ** stage) * 4 ** (4 - stage)


# Twiddle table

def twiddle(n):
    angle = 2 * math.pi * n / POINTS
    re = math.floor(32767 * math.cos(angle) + 0.5)
    im = math.floor(-32767 * math.sin(angle) + 0.5)
    return re, im


def twiddle_table():
    """Entry e holds W**e, W**2e and W**3e, indexed [e, m - 1, part]"""
    table = np.zeros((BUTTERFLIES, 3, 2), dtype=np.int64)
    for e in range(BUTTERFLIES):
        for m in (1, 2, 3):
            table[e, m - 1] = twiddle(m * e)
    return table


def twiddle_word(table, e):
    word = 0
    for m in range(3):
        re, im = (int(v) for v in table[e, m])
        word |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * m)
    return word


DEFAULT_TABLE = twiddle_table()


# Transforms

@lru_cache(maxsize=None)
def stage_plan(stage, inverse, mask, entry_rule):
    """Positions (butterfly, input) and twiddle entries of one stage"""
    digit = butterfly_digit(stage, inverse)
    run = stage_butterflies(stage, inverse, mask)
    positions = np.array([butterfly_positions(b, digit) for b in run], dtype=np.int64)
    entries = np.array([entry_rule(stage, b) for b in run], dtype=np.int64)
    return positions.reshape(-1, 4), entries


def twiddle_product(a, w, inverse):
    w_re = w[..., 0]
    w_im = -w[..., 1] if inverse else w[..., 1]
    re = rnd(a[..., 0] * w_re - a[..., 1] * w_im, 15)
    im = rnd(a[..., 0] * w_im + a[..., 1] * w_re, 15)
    return np.stack([re, im], axis=-1)


def times_j(v):
    return np.stack([-v[..., 1], v[..., 0]], axis=-1)


def butterfly(p, inverse):
    t0 = p[:, 0] + p[:, 2]
    t1 = p[:, 0] - p[:, 2]
    t2 = p[:, 1] + p[:, 3]
    t3 = p[:, 1] - p[:, 3]
    if inverse:
        x1, x3 = t1 + times_j(t3), t1 - times_j(t3)
    else:
        x1, x3 = t1 - times_j(t3), t1 + times_j(t3)
    return np.stack([t0 + t2, x1, t0 - t2, x3], axis=1)


def transform_stage(image, stage, inverse, mask, table, entry_rule, shift):
    positions, entries = stage_plan(stage, inverse, mask, entry_rule)
    if len(entries) == 0:
        return image.copy()

    # multiply inputs 1 to 3, input 0 passes
    inputs = image[positions]
    products = inputs.copy()
    products[:, 1:] = twiddle_product(inputs[:, 1:], table[entries], inverse)

    # combine, scale and write in place
    result = image.copy()
    result[positions] = sat(rnd(butterfly(products, inverse), shift), 17)
    return result


def transform(image, inverse, mask, table, entry_rule, shifts):
    for stage in range(STAGES):
        image = transform_stage(image, stage, inverse, mask, table, entry_rule, shifts[stage])
    return image


def fft(image, mask=FULL_MASK, table=DEFAULT_TABLE, entry_rule=fft_entry, shifts=FFT_SHIFTS):
    """Time samples in natural order in, bin k at position rev(k) out"""
    return transform(image, False, mask, table, entry_rule, shifts)


def ifft(image, mask=FULL_MASK, table=DEFAULT_TABLE, entry_rule=ifft_entry, shifts=IFFT_SHIFTS):
    """Bin k at position rev(k) in, time samples in natural order out"""
    return transform(image, True, mask, table, entry_rule, shifts)


# Butterfly pipeline schedule

@dataclass
class Access:
    stage: int
    butterfly: int
    positions: list
    read: int
    write: int


def butterfly_schedule(inverse, mask, drain=True):
    """Read and write edge of every butterfly, counted from the first read"""
    accesses = []
    cycle = 0
    last_write = None
    for stage in range(STAGES):
        digit = butterfly_digit(stage, inverse)

        # drain the pipeline around the pruned stage, keeping reads on even edges
        near_pruned = pruned_stage(inverse) in (stage, stage - 1)
        if drain and near_pruned and last_write is not None:
            cycle = max(cycle, last_write + 1)
            cycle += cycle % 2

        for b in stage_butterflies(stage, inverse, mask):
            positions = butterfly_positions(b, digit)
            accesses.append(Access(stage, b, positions, cycle, cycle + LATENCY))
            last_write = cycle + LATENCY
            cycle += 2
    return accesses


# Peak pass and output pass

def scale(y, threshold):
    """Clipping residual of one sample, and whether it is above the threshold"""
    power = y[0] ** 2 + y[1] ** 2
    if power <= threshold ** 2:
        return (0, 0), False
    magnitude = math.isqrt(power)
    ratio = min((threshold << 16) // magnitude, 65535)
    residual = tuple(sat(part - rnd(part * ratio, 16), 17) for part in y)
    return residual, True


def peak_pass(x, c, threshold):
    """Residual image and the scaler's wait cycles"""
    residual = new_image()
    wait = 0
    for beat in range(BEATS):
        above = 0
        for n in range(LANES * beat, LANES * beat + LANES):
            y = (int(x[n, 0]) + int(c[n, 0]), int(x[n, 1]) + int(c[n, 1]))
            residual[n], hit = scale(y, threshold)
            above += hit

        # a third and fourth sample in one beat cost one more slot
        if above > 2:
            wait += 2
    return residual, wait


def output_pass(x, c):
    return sat(x + c, 16)


# Update

@dataclass
class ToneState:
    coefficients: list
    direction: list
    rho: int


def energy(values):
    return sum(re * re + im * im for re, im in values)


def gather(image, tones):
    return [(int(image[rev(k), 0]), int(image[rev(k), 1])) for k in tones]


def update(gradient, previous):
    """One conjugate-gradient step; previous is None in iteration 1"""
    rho = energy(gradient)

    # form the direction
    if previous is None:
        direction = list(gradient)
        coefficients = [(0, 0)] * len(gradient)
    else:
        beta = div(rho, previous.rho)
        direction = [
            tuple(sat(g + rnd(beta * d, 14), 18) for g, d in zip(g_tone, d_tone))
            for g_tone, d_tone in zip(gradient, previous.direction)
        ]
        coefficients = previous.coefficients

    # step along it
    mu = div(rho, energy(direction))
    coefficients = [
        tuple(sat(c - rnd(mu * d, 14), 18) for c, d in zip(c_tone, d_tone))
        for c_tone, d_tone in zip(coefficients, direction)
    ]
    return ToneState(coefficients, direction, rho)


def coefficient_image(tones, coefficients):
    """Banks after the clear and the coefficient write"""
    image = new_image()
    for k, value in zip(tones, coefficients):
        image[rev(k)] = [sat(part, 17) for part in value]
    return image


# Symbol

def process_symbol(x, tones, threshold, iterations, table=DEFAULT_TABLE):
    """Output symbol, scaler wait cycles and iterations done"""
    count = min(iterations, MAX_ITERATIONS)
    mask = tone_mask(tones)
    state = None
    wait = 0

    for _ in range(count):
        if state is None:
            c = new_image()
        else:
            c = ifft(coefficient_image(tones, state.coefficients), mask, table)
        residual, stall = peak_pass(x, c, threshold)
        wait += stall
        gradient = gather(fft(residual, mask, table), tones)
        state = update(gradient, state)

    if state is None:
        c = new_image()
    else:
        c = ifft(coefficient_image(tones, state.coefficients), mask, table)
    return output_pass(x, c), wait, count


# Stream beats

def pack_beat(samples):
    beat = 0
    for m, (re, im) in enumerate(samples):
        beat |= ((int(re) & 0xFFFF) | (int(im) & 0xFFFF) << 16) << (32 * m)
    return beat


def unpack_beat(beat):
    samples = []
    for m in range(LANES):
        lane = beat >> (32 * m)
        samples.append((signed(lane, 16), signed(lane >> 16, 16)))
    return samples


def symbol_to_beats(x):
    return [pack_beat(x[LANES * a:LANES * a + LANES]) for a in range(BEATS)]


def beats_to_symbol(beats):
    x = new_image()
    for a, beat in enumerate(beats):
        x[LANES * a:LANES * a + LANES] = unpack_beat(beat)
    return x
