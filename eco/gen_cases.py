#!/usr/bin/env python3
# Step-scale test cases

import argparse
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "eco" / "cases"
SOURCE = ROOT / "tests" / "cases"
PATCHED_MODEL = "build/cfr_step_scale/src/model"

UNIT = 0x4000
STATED = 0x0C00
LIMIT = 0xFFFF
HIGH_CLIP_THRESHOLD = 0x1FBC
HIGH_CLIP_FRACTION = 0.375
IN_FLIGHT_SCALES = (0x2000, 0x0C00, 0x6000)
# values written while the in-flight symbols are held, none of which they may take
IN_FLIGHT_DECOYS = (0x0000, 0xFFFF, 0x4000, 0x1000)
SHORT_SCALE = 0x2000


def fail(message):
    print(f"gen_cases: FAIL, {message}")
    sys.exit(1)


def load_model(folder):
    path = ROOT / folder
    if not (path / "cfr_model.py").is_file():
        fail(f"no patched model in {path}, run make step-scale-src first")
    sys.path.insert(0, str(path))
    import cfr_model
    if not hasattr(cfr_model, "scaled_step"):
        fail(f"{path / 'cfr_model.py'} has no step scale")

    # The 1.0 generator imports cfr_model by name, so it picks up the patched module loaded above.
    sys.path.insert(1, str(ROOT / "tests"))
    import gen_cases
    if gen_cases.model is not cfr_model:
        fail("tests/gen_cases.py did not take the patched model")
    return cfr_model, gen_cases


def read_hex(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return [int(line, 16) for line in path.read_text().split()]


def source_case(model, name):
    beats = read_hex(SOURCE / name / "in.hex")
    if len(beats) % model.BEATS:
        fail(f"{name}/in.hex holds {len(beats)} beats")
    symbols = [model.beats_to_symbol(beats[start:start + model.BEATS])
               for start in range(0, len(beats), model.BEATS)]
    settings = read_hex(SOURCE / name / "settings.hex")
    return symbols, read_hex(SOURCE / name / "tones.hex"), settings[0], settings[1]


def peak(x):
    return max(math.isqrt(int(re) ** 2 + int(im) ** 2) for re, im in x)


def above(symbols, threshold):
    count = sum(int((x[:, 0].astype(int) ** 2 + x[:, 1].astype(int) ** 2 > threshold ** 2).sum()) for x in symbols)
    return count / (len(symbols) * len(symbols[0]))


class Generator:
    def __init__(self, model, helpers):
        self.model = model
        self.helpers = helpers
        self.limit_hits = 0
        self.limit_clips = 0
        original = model.scaled_step

        # count the updates whose scaled step reaches 65,535
        def counted(mu, scale):
            product = model.rnd(mu * scale, 14)
            if product >= 0xFFFF:
                self.limit_hits += 1
            if product > 0xFFFF:
                self.limit_clips += 1
            return original(mu, scale)

        model.scaled_step = counted

    def run(self, x, tones, threshold, iterations, scale):
        return self.model.process_symbol(x, tones, threshold, iterations, scale=scale)

    def write(self, name, symbols, tones, threshold, iterations, scales):
        model = self.model
        folder = CASES / name
        inputs, outputs, stats, results = [], [], [], []
        for x, scale in zip(symbols, scales):
            out, wait, done = self.run(x, tones, threshold, iterations, scale)
            inputs += model.symbol_to_beats(x)
            outputs += model.symbol_to_beats(out)
            stats.append(done << 16 | wait)
            results.append(out)

        write_lines = self.helpers.write_lines
        write_lines(folder / "tones.hex", tones, 3)
        (folder / "settings.hex").write_text(f"{threshold:04x}\n{iterations:01x}\n")
        write_lines(folder / "in.hex", inputs, 32)
        write_lines(folder / "out.hex", outputs, 32)
        write_lines(folder / "stats.hex", stats, 8)
        write_lines(folder / "count.hex", [len(symbols)], 4)
        write_lines(folder / "scale.hex", scales, 4)
        print(f"case {name}: {len(symbols)} symbols, threshold 0x{threshold:04x}, iterations {iterations}, "
              f"scales {', '.join(f'0x{s:04x}' for s in scales)}, {above(symbols, threshold):.1%} of samples above")
        return results

    def differs(self, x, tones, threshold, iterations, scale, out):
        other, _, _ = self.run(x, tones, threshold, iterations, scale)
        return bool((other != out).any())


def main():
    parser = argparse.ArgumentParser(description="Write the expected data of the step-scale tests to eco/cases")
    parser.add_argument("--model", default=PATCHED_MODEL,
                        help=f"folder of the patched model, relative to the repository (default {PATCHED_MODEL})")
    args = parser.parse_args()
    model, helpers = load_model(args.model)
    generator = Generator(model, helpers)
    print(f"model: {model.__file__}")

    workload, tones, threshold, _ = source_case(model, "workload")
    iterations = 6

    # zero scale leaves every sample as it came
    x = workload[1]
    out = generator.write("zero_scale", [x], tones, threshold, iterations, [0])[0]
    if (out != x).any():
        fail("scale 0 changed the symbol")
    if not generator.differs(x, tones, threshold, iterations, UNIT, out):
        fail("the zero-scale symbol leaves unchanged at the unit scale too")

    # largest scale with the 65,535 limit reached
    generator.limit_hits = generator.limit_clips = 0
    generator.write("scale_limit", [workload[0]], tones, threshold, iterations, [LIMIT])
    print(f"case scale_limit: {generator.limit_hits} of {iterations} updates reach the limit of 65,535, "
          f"{generator.limit_clips} of them above it")
    if generator.limit_clips == 0:
        fail("no update of the scale_limit case is limited")

    # three symbols in flight at three scales
    symbols = workload[:3]
    results = generator.write("in_flight", symbols, tones, threshold, iterations, list(IN_FLIGHT_SCALES))
    for number, (x, out) in enumerate(zip(symbols, results)):
        for scale in set(IN_FLIGHT_SCALES + IN_FLIGHT_DECOYS) - {IN_FLIGHT_SCALES[number]}:
            if not generator.differs(x, tones, threshold, iterations, scale, out):
                fail(f"in_flight symbol {number} gives the same output at scale 0x{scale:04x}")

    # high-clip threshold at the stated scale
    if helpers.threshold_for(workload, HIGH_CLIP_FRACTION) != HIGH_CLIP_THRESHOLD:
        fail(f"0x{HIGH_CLIP_THRESHOLD:04x} is not the threshold with {HIGH_CLIP_FRACTION:.1%} of samples above")
    results = generator.write("high_clip", workload, tones, HIGH_CLIP_THRESHOLD, iterations,
                              [STATED] * len(workload))
    growth = [peak(out) - peak(x) for x, out in zip(workload, results)]
    print(f"case high_clip: peak growth {growth}, worst {max(growth)}")

    # short case at a half step, for symbols in flight at a cfg reset
    short, short_tones, short_threshold, short_iterations = source_case(model, "short")
    results = generator.write("short_scaled", short, short_tones, short_threshold, short_iterations,
                              [SHORT_SCALE] * len(short))
    for number, (x, out) in enumerate(zip(short, results)):
        if not generator.differs(x, short_tones, short_threshold, short_iterations, UNIT, out):
            fail(f"short_scaled symbol {number} gives the same output at the unit scale")


if __name__ == "__main__":
    main()
