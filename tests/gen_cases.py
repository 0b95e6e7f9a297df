#!/usr/bin/env python3
# Test case generator

import math
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cfr_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
SEED = 7321
BAND = 400
BACKOFF_DB = 12.0
FULL_SCALE = 32767
MARKED_FIRST = 161


# Tone sets

def in_band(k):
    return k != 0 and (k <= BAND or k >= model.POINTS - BAND)


def active_bins():
    return [k for k in range(model.POINTS) if in_band(k)]


def pruned_butterfly(k):
    return model.rev(k) >> 2


def sidelobe(tones):
    """Largest magnitude of the tones' time kernel away from sample 0, relative to its peak"""
    n = np.arange(model.POINTS)[:, None]
    kernel = np.abs(np.exp(2j * np.pi * n * np.array(tones) / model.POINTS).sum(axis=1))
    return round(float(kernel[1:].max()) / len(tones), 9)


def random_tone_set(rng):
    tones = []
    used = set()
    while len(tones) < model.TONES:
        k = rng.choice(active_bins())
        if k not in tones and pruned_butterfly(k) not in used:
            tones.append(k)
            used.add(pruned_butterfly(k))
    return tones


def tone_set_a():
    """The draw with the lowest kernel sidelobe, one tone per pruned-stage butterfly

    An even spread puts strong replicas of the cancellation pulse into the
    kernel, and the iterations then raise new peaks instead of removing them.
    """
    rng = random.Random(f"{SEED}-tones")
    return min((random_tone_set(rng) for _ in range(200)), key=sidelobe)


def partner(k, taken):
    """Another in-band bin in the same pruned-stage butterfly"""
    for shift in (256, -256, 512, -512, 768, -768):
        candidate = (k + shift) % model.POINTS
        if in_band(candidate) and candidate not in taken:
            return candidate
    return None


def tone_set_b(set_a):
    """Shares butterflies with set A, and holds pairs within one butterfly"""
    movable = [k for k in set_a if partner(k, set_a) is not None]
    moved = movable[1::2][:20]
    kept = [k for k in set_a if k not in moved][:24]

    # add pairs inside set B
    tones = list(kept)
    for k in [k for k in kept if partner(k, set_a + tones) is not None][:10]:
        tones.append(partner(k, set_a + tones))

    # move tones of set A to the other index of their butterfly
    for k in moved:
        tones.append(partner(k, set_a + tones))

    # fill up with fresh butterflies
    used = {pruned_butterfly(k) for k in set_a + tones}
    for k in active_bins()[::7]:
        if len(tones) == model.TONES:
            break
        if pruned_butterfly(k) not in used and k not in tones:
            tones.append(k)
            used.add(pruned_butterfly(k))

    shared = {pruned_butterfly(k) for k in set_a} & {pruned_butterfly(k) for k in tones}
    assert len(set(tones)) == model.TONES and all(in_band(k) for k in tones)
    assert len(shared) >= 8 and len(set(tones) - set(set_a)) >= 16
    return tones


def duplicate_set():
    return [64 * (t % 16) for t in range(model.TONES)]


def tone_set_c(*sets):
    """One tone in each of 64 pruned-stage butterflies that the other sets leave unmarked

    The butterflies are taken in order from MARKED_FIRST, so that the set marks
    positions 644 to 647, which no other set reaches.
    """
    used = {pruned_butterfly(k) for tones in sets for k in tones}
    tones = []
    for offset in range(model.BUTTERFLIES):
        butterfly = (MARKED_FIRST + offset) % model.BUTTERFLIES
        bins = [k for k in active_bins() if pruned_butterfly(k) == butterfly]
        if butterfly not in used and bins:
            tones.append(bins[0])
        if len(tones) == model.TONES:
            break
    assert len(tones) == model.TONES and pruned_butterfly(tones[0]) == MARKED_FIRST
    return tones


def unmarked_output(x, tones, threshold, iterations, butterfly):
    """The output with one butterfly left out of the pruned stages"""
    full_mask = model.tone_mask
    model.tone_mask = lambda marked: full_mask(marked) & ~(1 << butterfly)
    try:
        return model.process_symbol(x, tones, threshold, iterations)[0]
    finally:
        model.tone_mask = full_mask


# Symbols

def qpsk_amplitude(data_bins):
    """Per-part bin amplitude for the back-off, after the transform's gain of 1/2"""
    rms = FULL_SCALE * 10 ** (-BACKOFF_DB / 20)
    return round(2 * rms / math.sqrt(2 * len(data_bins)))


def ofdm_symbol(rng, tones, peak=None):
    """QPSK on the data bins; peak raises one sample until a part reaches it"""
    data = [k for k in active_bins() if k not in tones]
    amplitude = qpsk_amplitude(data)
    bins = {k: (rng.choice((-1, 1)) * amplitude, rng.choice((-1, 1)) * amplitude) for k in data}

    if peak is not None:
        align_peak(rng, bins, rng.randrange(model.POINTS), peak)

    image = model.new_image()
    for k, value in bins.items():
        image[model.rev(k)] = value
    return model.sat(model.ifft(image), 16)


def align_peak(rng, bins, sample, peak):
    """Turn bins towards 45 degrees at one sample until its larger part reaches peak"""
    order = sorted(bins)
    rng.shuffle(order)
    amplitude = abs(bins[order[0]][0])

    for k in order:
        value = time_sample(bins, sample)
        if max(abs(value.real), abs(value.imag)) >= peak:
            return
        phase = 2 * math.pi * k * sample / model.POINTS - math.pi / 4
        bins[k] = (amplitude if math.cos(phase) >= 0 else -amplitude,
                   amplitude if -math.sin(phase) >= 0 else -amplitude)


def time_sample(bins, sample):
    total = sum(complex(*v) * complex(math.cos(2 * math.pi * k * sample / model.POINTS),
                                      math.sin(2 * math.pi * k * sample / model.POINTS))
                for k, v in bins.items())
    return total / 2


def stall_symbol(rng, threshold):
    """Beats with a chosen number of samples above the threshold"""
    x = model.new_image()
    counts = [0, 1, 2, 3, 3, 3, 4, 4, 4, 4]
    for beat in range(model.BEATS):
        above = set(rng.sample(range(model.LANES), rng.choice(counts)))
        for lane in range(model.LANES):
            low, high = (1.05, 1.6) if lane in above else (0.0, 0.9)
            magnitude = threshold * rng.uniform(low, high)
            angle = rng.uniform(0, 2 * math.pi)
            x[model.LANES * beat + lane] = (round(magnitude * math.cos(angle)),
                                            round(magnitude * math.sin(angle)))
    return x


def fullscale_symbol(rng):
    x = model.new_image()
    for n in range(model.POINTS):
        x[n] = (rng.choice((32767, -32767, -32768)), rng.choice((32767, -32767, -32768)))
    return x


def threshold_for(symbols, fraction):
    """Threshold with about that fraction of samples above it"""
    powers = sorted(int(p) for x in symbols for p in x[:, 0] ** 2 + x[:, 1] ** 2)
    return math.isqrt(powers[int(len(powers) * (1 - fraction))])


# File writers

def write_lines(path, values, digits):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


def write_case(name, symbols, tones, threshold, iterations):
    folder = CASES / name
    inputs, outputs, stats = [], [], []
    for x in symbols:
        out, wait, done = model.process_symbol(x, tones, threshold, iterations)
        inputs += model.symbol_to_beats(x)
        outputs += model.symbol_to_beats(out)
        stats.append(done << 16 | wait)

    write_lines(folder / "tones.hex", tones, 3)
    (folder / "settings.hex").write_text(f"{threshold:04x}\n{iterations:01x}\n")
    write_lines(folder / "in.hex", inputs, 32)
    write_lines(folder / "out.hex", outputs, 32)
    write_lines(folder / "stats.hex", stats, 8)
    write_lines(folder / "count.hex", [len(symbols)], 4)

    above = sum(int((x[:, 0] ** 2 + x[:, 1] ** 2 > threshold ** 2).sum()) for x in symbols)
    print(f"case {name}: {len(symbols)} symbols, threshold 0x{threshold:04x}, "
          f"iterations {iterations}, {above / (len(symbols) * model.POINTS):.1%} of samples above, "
          f"wait cycles {[s & 0xFFFF for s in stats]}")


def write_twiddle():
    table = model.DEFAULT_TABLE
    write_lines(CASES / "twiddle.hex", [model.twiddle_word(table, e) for e in range(256)], 24)
    print("twiddle table: 256 entries")


# Transform vectors

def image_words(image):
    return [model.pack_word(int(re), int(im)) for re, im in image]


def random_image(rng, limit, positions=range(model.POINTS)):
    image = model.new_image()
    for n in positions:
        image[n] = (rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit))
    return image


def fft_vectors(rng, set_a, set_b):
    extremes = (-65536, 65535, -1, 0, 1)
    corner = model.new_image()
    for n in range(model.POINTS):
        corner[n] = (rng.choice(extremes), rng.choice(extremes))
    sparse = random_image(rng, 30000, rng.sample(range(model.POINTS), 30))
    return [
        (random_image(rng, 65535), model.FULL_MASK),
        (sparse, model.tone_mask(set_a)),
        (random_image(rng, 16383), model.tone_mask(set_b)),
        (corner, model.tone_mask(duplicate_set())),
    ]


def ifft_vectors(rng, set_a, set_b):
    def tone_image(tones, limit):
        return random_image(rng, limit, sorted({model.rev(k) for k in tones}))

    # unmarked butterflies hold data that a pruned stage must leave alone
    mask_b = model.tone_mask(set_b)
    loaded = tone_image(set_b, 20000)
    for n in range(model.POINTS):
        if not mask_b >> (n >> 2) & 1:
            loaded[n] = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))

    return [
        (random_image(rng, 1023), model.FULL_MASK),
        (tone_image(set_a, 65535), model.tone_mask(set_a)),
        (tone_image(duplicate_set(), 65535), model.tone_mask(duplicate_set())),
        (loaded, mask_b),
    ]


def write_transform_vectors(rng, set_a, set_b):
    folder = CASES / "transform"
    for name, vectors, run in (("fft", fft_vectors(rng, set_a, set_b), model.fft),
                               ("ifft", ifft_vectors(rng, set_a, set_b), model.ifft)):
        inputs, outputs, masks = [], [], []
        for image, mask in vectors:
            inputs += image_words(image)
            outputs += image_words(run(image, mask))
            masks.append(mask)
        write_lines(folder / f"{name}_in.hex", inputs, 9)
        write_lines(folder / f"{name}_out.hex", outputs, 9)
        write_lines(folder / f"{name}_mask.hex", masks, 64)
        print(f"transform vectors: {len(vectors)} {name.upper()} vectors")


# Cases

def main():
    set_a = tone_set_a()
    set_b = tone_set_b(set_a)
    write_twiddle()

    # workload sets the threshold that most cases share
    rng = random.Random(f"{SEED}-workload")
    workload = [ofdm_symbol(rng, set_a) for _ in range(4)]
    threshold = threshold_for(workload, 0.02)
    write_case("workload", workload, set_a, threshold, 6)

    rng = random.Random(f"{SEED}-single")
    peaky = ofdm_symbol(rng, set_a, peak=30000)
    write_case("single", [peaky, peaky, model.new_image()], set_a, threshold, 6)

    rng = random.Random(f"{SEED}-shared")
    write_case("shared", [ofdm_symbol(rng, set_b) for _ in range(2)], set_b, threshold, 6)

    rng = random.Random(f"{SEED}-duplicate")
    tones = duplicate_set()
    write_case("duplicate", [ofdm_symbol(rng, tones) for _ in range(2)], tones, threshold, 6)

    rng = random.Random(f"{SEED}-stall")
    write_case("stall", [stall_symbol(rng, 0x2000) for _ in range(2)], set_a, 0x2000, 2)

    rng = random.Random(f"{SEED}-fullscale")
    write_case("fullscale", [fullscale_symbol(rng) for _ in range(2)], set_a, 0x0800, 6)

    rng = random.Random(f"{SEED}-bypass")
    write_case("bypass", [ofdm_symbol(rng, set_a)], set_a, threshold, 0)

    rng = random.Random(f"{SEED}-short")
    write_case("short", [ofdm_symbol(rng, set_a) for _ in range(2)], set_a, 0x2000, 1)

    # A symbol must change when the butterfly of a tone of set C is left out.
    set_c = tone_set_c(set_a, set_b, duplicate_set())
    rng = random.Random(f"{SEED}-marked")
    marked = [ofdm_symbol(rng, set_c)]
    write_case("marked", marked, set_c, 0x2000, 1)
    output = model.process_symbol(marked[0], set_c, 0x2000, 1)[0]
    if np.array_equal(output, marked[0]):
        sys.exit("case marked: the output equals the input")
    if np.array_equal(unmarked_output(marked[0], set_c, 0x2000, 1, MARKED_FIRST), output):
        sys.exit(f"case marked: the output does not depend on butterfly {MARKED_FIRST}")

    write_transform_vectors(random.Random(f"{SEED}-transform"), set_a, set_b)


if __name__ == "__main__":
    main()
