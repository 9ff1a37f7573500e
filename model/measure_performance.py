#!/usr/bin/env python3
# Detector bit error and Doppler hit rates

import argparse
import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import msdd_model as model


def run_burst(job):
    seed, es_n0_db, amplitude = job
    rng = random.Random(seed)
    doppler = rng.uniform(-4000, 4000)
    samples, bits = model.make_burst(rng, doppler, amplitude, model.noise_rms(amplitude, es_n0_db))
    result = model.detect(samples)
    nearest = model.nearest_hypothesis(model.DEFAULT_CONFIG, doppler)
    wrong = [k for k in range(model.SYMBOLS) if result.bits[k] != bits[k]]
    inner = [k for k in wrong if 4 <= k < model.SYMBOLS - 1]
    return len(wrong), len(inner), result.hypothesis == nearest, abs(result.hypothesis - nearest) <= 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=9600)
    parser.add_argument("--bursts", type=int, default=100)
    parser.add_argument("--amplitude", type=int, default=8000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("es_n0", type=float, nargs="*", default=[4.0, 6.0, 8.0, 10.0, 12.0, 20.0])
    args = parser.parse_args()

    print(f"seed {args.seed}, {args.bursts} bursts per point, amplitude {args.amplitude}, "
          f"Doppler uniform over ±4 kHz, default configuration", flush=True)
    print(f"{'Es/N0 dB':>8} {'bits':>7} {'errors':>7} {'BER':>9} {'BER 4-254':>10} {'nearest':>8} {'within 1':>9}",
          flush=True)

    # Seed each burst from its Es/N0 so that a point can be rerun alone
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for es_n0 in args.es_n0:
            first = args.seed * 1000003 + round(es_n0 * 10) * 10007
            jobs = [(first + b, es_n0, args.amplitude) for b in range(args.bursts)]
            outcomes = list(pool.map(run_burst, jobs, chunksize=4))
            bits = args.bursts * model.SYMBOLS
            errors = sum(o[0] for o in outcomes)
            inner = sum(o[1] for o in outcomes) / (args.bursts * (model.SYMBOLS - 5))
            nearest = sum(o[2] for o in outcomes) / args.bursts
            within = sum(o[3] for o in outcomes) / args.bursts
            print(f"{es_n0:8.1f} {bits:7d} {errors:7d} {errors / bits:9.2e} {inner:10.2e} {nearest:8.1%} {within:9.1%}",
                  flush=True)


if __name__ == "__main__":
    main()
