#!/usr/bin/env python3
# Detector unit bench vectors

import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import msdd_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def case_bursts():
    words = read_words(CASES / "bursts.hex")
    configs = read_words(CASES / "config.hex")
    bursts = [[model.unpack_sample(w) for w in words[n:n + model.SYMBOLS]]
              for n in range(0, len(words), model.SYMBOLS)]
    for n in range(0, len(configs), 3):
        config = model.Config(*configs[n:n + 3])
        for samples in bursts:
            yield "case", samples, config


def random_config(rng):
    forget = rng.choice([224, 224, 0, 1, 128, 240, 255, rng.getrandbits(8)])
    if rng.random() < 0.5:
        return model.Config(model.DEFAULT_CONFIG.base, model.DEFAULT_CONFIG.delta, forget)
    return model.Config(rng.getrandbits(32), rng.getrandbits(32), forget)


def random_bursts(rng, count):
    kinds = ["gmsk"] * 6 + ["full scale", "corner", "noise", "ramp"]
    for _ in range(count):
        kind = rng.choice(kinds)
        config = random_config(rng)
        if kind == "gmsk":
            hypothesis = rng.randrange(model.HYPOTHESES)
            doppler = model.hypothesis_frequency(config, hypothesis) + rng.uniform(-100, 100)
            amplitude = rng.uniform(100, 32767)
            sigma = model.noise_rms(amplitude, rng.uniform(0, 30))
            samples, _ = model.make_burst(rng, doppler, amplitude, sigma)
        elif kind == "full scale":
            samples = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
                       for _ in range(model.SYMBOLS)]
        elif kind == "corner":
            samples = [(-32768, -32768)] * model.SYMBOLS
        elif kind == "noise":
            samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                       for _ in range(model.SYMBOLS)]
        else:
            samples = [(k * 256 - 32768, 32767 - k * 256) for k in range(model.SYMBOLS)]
        yield kind, samples, config


def write_package(out, engines):
    text = (ROOT / "rtl" / "msdd_pkg.sv").read_text()
    text, count = re.subn(r"ENGINES = \d+;", f"ENGINES = {engines};", text)
    if count != 1:
        sys.exit("gen_vectors: ENGINES not found in the package")
    (out / "msdd_pkg.sv").write_text(text)
    print(f"gen_vectors: package with ENGINES = {engines} in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--random", type=int, default=24, help="random bursts after the cases")
    parser.add_argument("--no-cases", action="store_true", help="leave out tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--engines", type=int, help="also write a package with this many engines")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    bursts = [] if args.no_cases else list(case_bursts())
    bursts += list(random_bursts(rng, args.random))

    # Write the bench format: count, then config, descriptor and samples per burst
    burst_lines = [f"{len(bursts):08x}"]
    expected_lines = []
    for index, (kind, samples, config) in enumerate(bursts):
        descriptor = rng.getrandbits(16)
        result = model.detect(samples, config, descriptor)
        burst_lines += [f"{config.base:08x}", f"{config.delta:08x}", f"{config.forget:08x}", f"{descriptor:08x}"]
        burst_lines += [f"{model.pack_sample(s):08x}" for s in samples]
        expected_lines += [f"{word:08x}" for word in result.words]
        print(f"gen_vectors: burst {index} ({kind}, forget {config.forget}): "
              f"h {result.hypothesis}, total {result.total}", flush=True)

    (args.out / "bursts.hex").write_text("\n".join(burst_lines) + "\n")
    (args.out / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    if args.engines:
        write_package(args.out, args.engines)
    print(f"gen_vectors: {len(bursts)} bursts in {args.out}")


if __name__ == "__main__":
    main()
