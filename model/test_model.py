# CFR reference model checks

import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"
sys.path.insert(0, str(HERE))

import cfr_model as model  # noqa: E402

REV = np.array([model.rev(k) for k in range(model.POINTS)])
AMPLITUDE = 16384


@pytest.fixture
def say(capsys):
    def emit(text):
        with capsys.disabled():
            print(text, flush=True)
    return emit


def as_complex(image):
    return image[:, 0] + 1j * image[:, 1]


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def case_tones(name):
    return read_hex(CASES / name / "tones.hex")


def unreversed_fft_entry(stage, b):
    return (b >> (8 - 2 * stage)) * 4 ** (4 - stage)


# Error bounds
#
# Errors are complex magnitudes in LSB of the bank word, measured against the
# exact transform with the same stage shifts. rnd() is off by at most 1/2 in
# each part, which is ROUNDING for a complex value. A stored twiddle w differs
# from 2**15 * W by at most 1 + sqrt(2)/2 (the 32767 scale plus rounding), so
# the rounded product with w / 2**15 adds at most |a| * TWIDDLE + ROUNDING for
# an input a, and passes an earlier error on without gain because |w| < 2**15.

ROUNDING = math.sqrt(2) / 2
TWIDDLE = (1 + math.sqrt(2) / 2) / 2 ** 15


def sparse_bound(amplitude, shifts):
    """Error of an impulse (FFT) or a single tone (IFFT)

    Every butterfly then has at most one nonzero input, zeros stay exactly
    zero, and the butterfly only turns that input by a multiple of j. A stage
    adds the twiddle terms, divides by 2**shift and adds ROUNDING if it shifts.
    """
    error, magnitude = 0.0, amplitude
    for shift in shifts:
        error = (error + magnitude * TWIDDLE + ROUNDING) / 2 ** shift
        magnitude /= 2 ** shift
        if shift:
            error += ROUNDING
    return error


def dense_bound(norm, shifts):
    """2-norm of the error over all 1,024 values, for an input of that norm

    The twiddles are unitary and a radix-4 butterfly has norm 2, so a stage
    scales signal and error by 2 / 2**shift. It adds the rounding of the 768
    multiplied inputs, TWIDDLE times the signal and error, and the output
    rounding of all 1,024 values if it shifts. No value may saturate.
    """
    error = 0.0
    for shift in shifts:
        gain = 2 / 2 ** shift
        error = gain * (error + (norm + error) * TWIDDLE + math.sqrt(768) * ROUNDING)
        norm *= gain
        if shift:
            error += math.sqrt(model.POINTS) * ROUNDING
    return error


# Transform errors against the DFT

def fft_errors(x, mask=model.FULL_MASK, **options):
    """Error of every bin k, read at position rev(k), against DFT / 32"""
    got = as_complex(model.fft(x, mask, **options))[REV]
    exact = np.fft.fft(as_complex(x)) / 32
    return np.abs(got - exact), exact


def ifft_errors(bins, mask=model.FULL_MASK, **options):
    """Error of every time sample against the inverse DFT times 1024 / 2"""
    image = model.new_image()
    image[REV] = bins
    got = as_complex(model.ifft(image, mask, **options))
    exact = np.fft.ifft(as_complex(bins)) * model.POINTS / 2
    return np.abs(got - exact), exact


def worst_impulse_error(**options):
    worst = 0.0
    for n in range(model.POINTS):
        x = model.new_image()
        x[n] = (AMPLITUDE, 0)
        worst = max(worst, fft_errors(x, **options)[0].max())
    return worst


def worst_tone_error(**options):
    worst = 0.0
    for k in range(model.POINTS):
        bins = model.new_image()
        bins[k] = (AMPLITUDE, 0)
        worst = max(worst, ifft_errors(bins, model.tone_mask([k]), **options)[0].max())
    return worst


def test_fft_impulses(say):
    bound = sparse_bound(AMPLITUDE, model.FFT_SHIFTS)
    say(f"FFT of an impulse of {AMPLITUDE} at each of 1024 positions, bound {bound:.3f} LSB")
    worst = worst_impulse_error()
    say(f"  largest error {worst:.3f} LSB on bins of magnitude {AMPLITUDE / 32:.0f}")
    assert worst <= bound


def test_ifft_tones(say):
    bound = sparse_bound(AMPLITUDE, model.IFFT_SHIFTS)
    say(f"IFFT of a tone of {AMPLITUDE} at each of 1024 bins, pruned, bound {bound:.3f} LSB")
    worst = worst_tone_error()
    say(f"  largest error {worst:.3f} LSB on samples of magnitude {AMPLITUDE / 2:.0f}")
    assert worst <= bound


def test_impulse_check_catches_wrong_entry_rule(say):
    bound = sparse_bound(AMPLITUDE, model.FFT_SHIFTS)
    worst = worst_impulse_error(entry_rule=unreversed_fft_entry)
    say(f"FFT with the group index not reversed: largest error {worst:.1f} LSB")
    assert worst > bound


def test_tone_check_catches_wrong_entry_rule(say):
    bound = sparse_bound(AMPLITUDE, model.IFFT_SHIFTS)
    worst = worst_tone_error(entry_rule=model.fft_entry)
    say(f"IFFT with the FFT's entry rule: largest error {worst:.1f} LSB")
    assert worst > bound


# Random vectors
#
# The FFT input takes half the sample range, and the IFFT input is scaled to
# give the same output level. Full-range random samples would saturate some
# bins of the 17-bit bank word, since the FFT keeps 1/32 of the gain of 1024.

def random_fft_results(count, **options):
    rng = np.random.default_rng(11)
    for _ in range(count):
        x = model.new_image()
        x[:] = rng.integers(-16384, 16384, size=(model.POINTS, 2))
        errors, exact = fft_errors(x, **options)
        yield errors, exact, dense_bound(np.linalg.norm(as_complex(x)), model.FFT_SHIFTS)


def random_ifft_results(count, **options):
    rng = np.random.default_rng(12)
    for _ in range(count):
        bins = model.new_image()
        bins[:] = rng.integers(-1024, 1024, size=(model.POINTS, 2))
        errors, exact = ifft_errors(bins, **options)
        yield errors, exact, dense_bound(np.linalg.norm(as_complex(bins)), model.IFFT_SHIFTS)


def dense_failures(results, say, name):
    failures = 0
    for index, (errors, exact, bound) in enumerate(results):
        assert np.abs(exact.real).max() < 65535 and np.abs(exact.imag).max() < 65535
        norm = np.linalg.norm(errors)
        say(f"  {name} vector {index}: error norm {norm:.1f} (bound {bound:.1f}), "
            f"largest {errors.max():.2f} LSB, rms {norm / 32:.2f} LSB")
        failures += norm > bound
    return failures


def test_fft_random_vectors(say):
    say("FFT of 20 random vectors against the DFT")
    assert dense_failures(random_fft_results(20), say, "FFT") == 0


def test_ifft_random_vectors(say):
    say("IFFT of 20 random vectors against the inverse DFT")
    assert dense_failures(random_ifft_results(20), say, "IFFT") == 0


def test_random_check_catches_wrong_entry_rule(say):
    say("random vectors with wrong entry rules")
    assert dense_failures(random_fft_results(2, entry_rule=unreversed_fft_entry), say, "FFT") == 2
    assert dense_failures(random_ifft_results(2, entry_rule=model.fft_entry), say, "IFFT") == 2


# Stage overlap in the butterfly pipeline

def overlap_hazards(accesses):
    """Reads at or before the edge that writes the word; also the smallest margins"""
    hazards = []
    margins = {}
    pending = {}
    for access in sorted(accesses, key=lambda a: a.read):
        for position in access.positions:
            if position in pending:
                write, stage = pending[position]
                key = (stage, access.stage)
                margins[key] = min(margins.get(key, math.inf), access.read - write)
                if access.read <= write:
                    hazards.append((stage, access.stage, access.butterfly, position))
        for position in access.positions:
            pending[position] = (access.write, access.stage)
    return hazards, margins


def hazard_tone_sets():
    rng = random.Random(5)
    sets = {
        "distinct butterflies": list(range(64)),
        "set A": case_tones("workload"),
        "shared butterflies": case_tones("shared"),
        "duplicate": case_tones("duplicate"),
    }
    for b in range(model.BUTTERFLIES):
        sets[f"single tone {model.rev(4 * b)}"] = [model.rev(4 * b)]
    for index in range(50):
        sets[f"random {index}"] = [rng.randrange(model.POINTS) for _ in range(model.TONES)]
    return sets


def schedule_hazards(drain):
    """Hazards found for every tone set and both transforms, and the smallest margins"""
    found = []
    margins = {}
    for name, tones in hazard_tone_sets().items():
        for inverse in (False, True):
            accesses = model.butterfly_schedule(inverse, model.tone_mask(tones), drain=drain)
            hazards, set_margins = overlap_hazards(accesses)
            found += [(name, inverse, hazard) for hazard in hazards]
            for key, margin in set_margins.items():
                key = ("IFFT" if inverse else "FFT",) + key
                margins[key] = min(margins.get(key, math.inf), margin)
    return found, margins


def test_stage_overlap(say):
    say("butterfly pipeline: reads every 2 cycles, writes 11 cycles later, drain around the pruned stage")
    found, margins = schedule_hazards(drain=True)
    for (transform, before, after), margin in sorted(margins.items()):
        say(f"  {transform} stage {before} to {after}: smallest margin {margin} cycles")
    say(f"  {len(found)} hazards over {len(hazard_tone_sets())} tone sets")
    assert not found


def test_overlap_check_catches_missing_drain(say):
    found, _ = schedule_hazards(drain=False)
    fft_hazards = [h for h in found if not h[1] and h[2][1] == 4]
    ifft_hazards = [h for h in found if h[1]]
    say(f"without the drain: {len(fft_hazards)} hazards into FFT stage 4, "
        f"{len(ifft_hazards)} around IFFT stage 0")
    name, _, (before, after, b, position) = fft_hazards[0]
    say(f"  for example tone set '{name}': FFT stage {after} butterfly {b} reads position "
        f"{position} before stage {before} writes it")
    assert fft_hazards and ifft_hazards


# Bank mapping

def bank_conflicts(bank=model.bank_of):
    conflicts = 0
    for stage in range(model.STAGES):
        for inverse in (False, True):
            digit = model.butterfly_digit(stage, inverse)
            for b in range(model.BUTTERFLIES):
                positions = model.butterfly_positions(b, digit)
                conflicts += len({bank(p) for p in positions}) != 4
    for a in range(model.BEATS):
        conflicts += len({bank(n) for n in range(4 * a, 4 * a + 4)}) != 4
    return conflicts


def test_bank_mapping(say):
    conflicts = bank_conflicts()
    say(f"bank mapping: {conflicts} butterflies or beats with two positions in one bank")
    assert conflicts == 0


def test_bank_check_catches_low_digit_mapping(say):
    conflicts = bank_conflicts(bank=lambda n: n % 4)
    say(f"bank = n mod 4: {conflicts} conflicts")
    assert conflicts > 0


# Stream beat layout

def packing_matches(pack=model.pack_beat):
    samples = [(1, -1), (0x1234, -0x5678), (32767, -32768), (-2, 3)]
    expected = 0
    for m, (re, im) in enumerate(samples):
        expected |= (re & 0xFFFF) << (32 * m) | (im & 0xFFFF) << (32 * m + 16)
    beat = pack(samples)
    return beat == expected and model.unpack_beat(beat) == samples


def test_beat_packing(say):
    say("beat packing: sample m in bits 32m+31:32m, I in the low half")
    assert packing_matches()


def test_packing_check_catches_swapped_halves(say):
    swapped = lambda samples: model.pack_beat([(im, re) for re, im in samples])  # noqa: E731
    say("beat packing with I and Q swapped")
    assert not packing_matches(swapped)


# Steepest descent for an isolated peak
#
# The claim holds to about 1% of the excess. Each gathered gradient carries
# the round-half-up bias of the five FFT stages, about half an LSB in each
# part, and at a few samples (sample 0 above all) the 64 tones add it up in
# phase. Elsewhere the cancellation is within a few LSB.

THRESHOLD = 8192
EXCESS = 4096


def isolated_peak_errors(samples, **ifft_options):
    tones = case_tones("workload")
    mask = model.tone_mask(tones)
    errors = []
    exact_step = True
    for sample in samples:
        for angle in (0.0, 2.0):
            x = model.new_image()
            radius = THRESHOLD + EXCESS
            x[sample] = (round(radius * math.cos(angle)), round(radius * math.sin(angle)))

            # run one iteration
            residual, _ = model.peak_pass(x, model.new_image(), THRESHOLD)
            gradient = model.gather(model.fft(residual, mask), tones)
            state = model.update(gradient, None)
            exact_step &= state.coefficients == [(-re, -im) for re, im in gradient]

            # measure the cancellation at the sample
            c = model.ifft(model.coefficient_image(tones, state.coefficients), mask, **ifft_options)
            errors.append(abs(complex(*c[sample]) + complex(*residual[sample])))
    return np.array(errors), exact_step


def isolated_peak_ok(errors, exact_step):
    return exact_step and errors.max() <= 0.01 * EXCESS and np.median(errors) <= 4


def test_isolated_peak(say):
    samples = list(range(0, model.POINTS, 7))
    say(f"isolated excess of {EXCESS} over a threshold of {THRESHOLD} at {len(samples)} samples")
    errors, exact_step = isolated_peak_errors(samples)
    say(f"  C = -g at every tone: {exact_step}")
    say(f"  cancellation error: median {np.median(errors):.1f} LSB, largest {errors.max():.1f} LSB "
        f"(at sample {samples[int(errors.argmax()) // 2]})")
    assert isolated_peak_ok(errors, exact_step)


def test_isolated_peak_check_catches_wrong_ifft_scale(say):
    errors, exact_step = isolated_peak_errors(range(0, model.POINTS, 97), shifts=(0, 0, 0, 0, 0))
    say(f"IFFT without its final shift: cancellation error up to {errors.max():.0f} LSB")
    assert not isolated_peak_ok(errors, exact_step)


# Peak-to-average power ratio on the workload

def papr_db(x):
    power = x[:, 0].astype(float) ** 2 + x[:, 1] ** 2
    return 10 * math.log10(power.max() / power.mean())


def workload_papr(iterations):
    beats = read_hex(CASES / "workload" / "in.hex")
    threshold = read_hex(CASES / "workload" / "settings.hex")[0]
    tones = case_tones("workload")
    results = []
    for start in range(0, len(beats), model.BEATS):
        x = model.beats_to_symbol(beats[start:start + model.BEATS])
        out, _, _ = model.process_symbol(x, tones, threshold, iterations)
        results.append((papr_db(x), papr_db(out)))
    return results


def smallest_drop(results, say):
    for index, (before, after) in enumerate(results):
        say(f"  symbol {index}: {before:.2f} dB before, {after:.2f} dB after")
    return min(before - after for before, after in results)


def test_papr_reduction(say):
    say("PAPR of the workload symbols, six iterations")
    drop = smallest_drop(workload_papr(6), say)
    say(f"  smallest reduction {drop:.2f} dB")
    assert drop >= 1.0


def test_papr_check_catches_no_iterations(say):
    say("PAPR with no iterations")
    assert smallest_drop(workload_papr(0), say) < 1.0


# Committed test cases against the model

CASE_NAMES = ["workload", "single", "shared", "duplicate", "stall", "fullscale", "bypass", "short"]


def case_mismatches(name, expected_out=None):
    folder = CASES / name
    beats = read_hex(folder / "in.hex")
    expected_out = expected_out or read_hex(folder / "out.hex")
    expected_stats = read_hex(folder / "stats.hex")
    threshold, iterations = read_hex(folder / "settings.hex")
    count = read_hex(folder / "count.hex")[0]
    tones = read_hex(folder / "tones.hex")

    mismatches = int(len(beats) != count * model.BEATS or len(expected_out) != len(beats))
    for symbol in range(count):
        window = slice(symbol * model.BEATS, (symbol + 1) * model.BEATS)
        out, wait, done = model.process_symbol(model.beats_to_symbol(beats[window]), tones, threshold, iterations)
        mismatches += sum(a != b for a, b in zip(model.symbol_to_beats(out), expected_out[window]))
        mismatches += expected_stats[symbol] != (done << 16 | wait)
    return mismatches


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(say, name):
    mismatches = case_mismatches(name)
    say(f"case {name}: {mismatches} beats or statistics differ from the model")
    assert mismatches == 0


def test_case_check_catches_flipped_bit(say):
    beats = read_hex(CASES / "short" / "out.hex")
    beats[100] ^= 1 << 37
    mismatches = case_mismatches("short", beats)
    say(f"case short with one output bit flipped: {mismatches} mismatches")
    assert mismatches == 1
