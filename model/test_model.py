#!/usr/bin/env python3
# Reference model tests

import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import msdd_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CONFIG = model.DEFAULT_CONFIG


# Burst and vector utilities

def signal_burst(seed, doppler, amplitude=8000, es_n0_db=20.0):
    rng = random.Random(seed)
    return model.make_burst(rng, doppler, amplitude, model.noise_rms(amplitude, es_n0_db))


def doppler_misses(offsets, seed):
    misses = []
    for n, doppler in enumerate(offsets):
        samples, bits = signal_burst(seed + n, doppler)
        result = model.detect(samples)
        nearest = model.nearest_hypothesis(CONFIG, doppler)
        if result.hypothesis != nearest:
            misses.append((round(doppler), nearest, result.hypothesis))
    return misses


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle if line.strip()]


# Arithmetic against hand-computed values

def test_sine_table():
    table = model.SINE_TABLE
    assert len(table) == 256
    assert table[0] == 6 and table[1] == 19 and table[128] == 1452 and table[255] == 2047
    assert all(a <= b for a, b in zip(table, table[1:]))


def test_quadrants():
    assert model.sin_cos(0x0000_0000) == (6, 2047)
    assert model.sin_cos(0x4000_0000) == (2047, -6)
    assert model.sin_cos(0x8000_0000) == (-6, -2047)
    assert model.sin_cos(0xC000_0000) == (-2047, 6)
    assert model.sin_cos(0xFFFF_FFFF) == (-6, 2047)


def test_branch_phases():
    assert model.BRANCH_PHASE[0] == [-4, -3]
    assert model.BRANCH_PHASE[3] == [2, 3]
    assert model.BRANCH_PHASE[7] == [3, 4]
    assert model.rotation(-3) == (98, -237)


def test_first_two_steps():
    forget = 224
    hyp = model.new_hypothesis()

    # Step 0: the reference is zero, so every branch ties and the reference takes u
    y = model.derotate((16000, 0), 0)
    assert y == (499, -2)
    u = model.reference_input(y, forget)
    assert u == (998, -4)
    assert model.trellis_step(hyp, y, u, forget) == (0x00, 0)
    assert hyp.metrics == [0] * 8 and hyp.reference == (998, -4) and hyp.total == 0

    # Step 1: quarter-turn sample at a quarter-turn phase, so m = 0 is best
    y = model.derotate((0, 16000), 0x4000_0000)
    assert y == (499, -2)
    u = model.reference_input(y, forget)
    decisions, best_state = model.trellis_step(hyp, y, u, forget)
    assert (decisions, best_state) == (0x17, 1)
    assert hyp.metrics == [-300, 0, 0, -143, -143, 0, 0, -300]
    assert hyp.total == 486
    assert hyp.reference == (1871, -8)


def test_traceback_and_words():
    assert model.traceback([0xFF] * 4, 7) == [1, 1, 1, 1]
    assert model.traceback([0xFF] * 4, 4) == [1, 0, 0, 1]
    assert model.traceback([0x00] * 4, 4) == [0, 0, 0, 1]
    bits = [1 if k % 3 == 0 else 0 for k in range(256)]
    words = model.bit_words(bits)
    assert len(words) == 8 and words[0] & 1 == 1 and words[0] == 0x4924_9249


def test_header_metric_clamp():
    assert model.header_word(0xABCD, 17, 3_000_000) == 0xABCD_8FFF
    assert model.header_word(0x0001, 31, -5000) == 0x0001_F800
    assert model.header_word(0, 5, 1023) == (5 << 11)
    assert model.header_word(0, 5, 1024 * 300 + 5) == (5 << 11) | 300


# Detection at high and moderate Es/N0

def grid_offsets(seed, spread):
    rng = random.Random(seed)
    return [model.hypothesis_frequency(CONFIG, h) + rng.uniform(-spread, spread) for h in range(32)]


def test_doppler_sweep_high_snr():
    offsets = grid_offsets(11, 60.0)
    offsets[0] = -4000.0
    offsets[31] = 4000.0
    misses = doppler_misses(offsets, seed=1000)
    assert not misses, f"wrong hypothesis (Hz, nearest, got): {misses}"


def test_bits_high_snr():
    errors = []
    for n, doppler in enumerate(grid_offsets(12, 20.0)):
        samples, bits = signal_burst(2000 + n, doppler)
        result = model.detect(samples)
        wrong = [k for k in range(4, 256) if result.bits[k] != bits[k]]
        if wrong:
            errors.append((round(doppler), wrong))
    assert not errors, f"bit errors after symbol 3: {errors}"


def test_ber_moderate_snr():
    rng = random.Random(13)
    errors = 0
    bursts = 24
    for n in range(bursts):
        doppler = rng.uniform(-4000, 4000)
        samples, bits = signal_burst(3000 + n, doppler, es_n0_db=14.0)
        result = model.detect(samples)
        errors += sum(a != b for a, b in zip(result.bits, bits))
    ber = errors / (bursts * 256)
    print(f"    BER at Es/N0 14 dB: {ber:.2e} ({errors} errors)")
    assert ber < 0.02


def test_header_metric_range():
    for n, (amplitude, es_n0) in enumerate([(2000, 10.0), (8000, 20.0), (20000, 30.0), (32767, 40.0)]):
        samples, _ = signal_burst(4000 + n, 777.0, amplitude, es_n0)
        result = model.detect(samples)
        metric = result.words[0] & 0x7FF
        assert 0 <= metric <= 2047
        assert metric == max(0, min(2047, result.total >> 10))
        assert (result.words[0] >> 11) & 0x1F == result.hypothesis
        print(f"    amplitude {amplitude}: total {result.total}, metric {metric}")
    assert metric == 2047


def test_rerun_matches_search():
    samples, _ = signal_burst(5000, -1234.0, 4000, 10.0)
    result = model.detect(samples)
    searched = result.runs[result.hypothesis]
    assert result.rerun.survivors == searched.survivors
    assert result.rerun.best_state == searched.best_state
    assert result.rerun.total == searched.total == max(run.total for run in result.runs)


# Tie and normalization cases

def test_zero_burst_tie():
    result = model.detect([(0, 0)] * 256)
    assert result.hypothesis == 0
    assert result.words == [0] * 9


def test_normalization_total_decides():
    samples, _ = signal_burst(6000, model.hypothesis_frequency(CONFIG, 23), 8000, 25.0)
    samples = samples[:128] + [(0, 0)] * 128
    result = model.detect(samples)
    finals = {tuple(run.final_metrics) for run in result.runs}
    assert finals == {(0,) * 8}, "state metrics differ at the end"
    assert result.hypothesis == 23
    assert result.runs[0].total < result.runs[23].total


# Word widths under full-scale stress

def stress_runs():
    rng = random.Random(14)
    corner = [(-32768, -32768)] * 256
    tone = [(-32768, 32767), (32767, 32767), (32767, -32768), (-32768, -32768)] * 64
    noise = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(256)]
    gmsk, _ = signal_burst(7000, 1500.0, 46000, 60.0)

    # Repeat 1101 so that every branch phase is odd, where the rotation gain is 1.0018
    odd_phases, _ = model.make_burst(rng, 0.0, 46341, 0.0, [1, 1, 0, 1] * 64)
    for samples in (corner, tone, noise, gmsk, odd_phases):
        for forget in (0, 128, 224, 250, 255):
            for step in (0, 0x1000_0000, 0x4000_0000, 0xE000_0000):
                model.run_hypothesis(samples, step, forget)


def test_widths_full_scale():
    stress_runs()


def test_width_check_fails_when_narrowed():
    saved = model.Q_BITS
    model.Q_BITS = 16
    try:
        stress_runs()
    except model.WidthError as error:
        print(f"    narrowed q caught: {error}")
        return
    finally:
        model.Q_BITS = saved
    raise AssertionError("full-scale stress never needed a 17-bit q")


# Bad model and bad vectors must be caught

def test_mutant_derotation_fails():
    original = model.derotate

    def flipped(sample, phase):
        i, q = sample
        sin, cos = model.sin_cos(phase)
        return (i * cos - q * sin) >> 16, (q * cos + i * sin) >> 16

    model.derotate = flipped
    try:
        misses = doppler_misses([-3000.0, 1800.0], seed=1000)
    finally:
        model.derotate = original
    print(f"    sign-flipped derotation misses: {misses}")
    assert misses, "Doppler check passed a sign-flipped derotation"


def vector_mismatches(bursts, expected, indices):
    mismatches = []
    for b in indices:
        samples = [model.unpack_sample(w) for w in bursts[256 * b:256 * (b + 1)]]
        if model.detect(samples).words != expected[9 * b:9 * (b + 1)]:
            mismatches.append(b)
    return mismatches


def test_committed_vectors():
    bursts = read_hex("bursts.hex")
    expected = read_hex("expected_default.hex")
    count = len(bursts) // 256
    assert len(bursts) == 256 * count and len(expected) == 9 * count
    assert not vector_mismatches(bursts, expected, [0, count // 2, count - 1])


def test_committed_vectors_catch_a_change():
    bursts = read_hex("bursts.hex")
    expected = read_hex("expected_default.hex")
    expected[4] ^= 1 << 17
    assert vector_mismatches(bursts, expected, [0]) == [0]


def main():
    tests = [(name, func) for name, func in globals().items() if name.startswith("test_")]
    passed = failed = 0
    start = time.time()
    for name, func in tests:
        began = time.time()
        try:
            func()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"PASS {name} ({time.time() - began:.1f} s)", flush=True)
    print(f"model tests took {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
