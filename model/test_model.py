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


# West port counters

def send_words(port, count, first_at=0, last_at=model.SYMBOLS - 1):
    for w in range(count):
        port.transfer(w == first_at, w == last_at)


def test_framing_counts():
    port = model.WestPort()
    send_words(port, 256)
    send_words(port, 100, last_at=-1)
    send_words(port, 256)
    send_words(port, 51, last_at=50)
    send_words(port, 20, first_at=-1, last_at=-1)
    send_words(port, 1, first_at=-1, last_at=0)
    send_words(port, 256)
    send_words(port, 258, last_at=-1)
    send_words(port, 256)
    send_words(port, 1, last_at=0)
    send_words(port, 256)
    assert (port.dropped, port.accepted) == (4, 5)


def drop_saturation_errors(port):
    errors = []

    def expect(value, what):
        if port.dropped != value:
            errors.append(f"{what}: {port.dropped:#06x}, expected {value:#06x}")

    # Count up to 0xFFFE one drop at a time
    for _ in range(0xFFFE):
        port.transfer(True, True)
    expect(0xFFFE, "one drop at a time")

    # Drop an open burst and the word's own burst in one transfer
    for value in (0xFFFE, 0xFFFF):
        port.transfer(True, False)
        if port.transfer(True, True) != 2:
            errors.append("in_first with in_last on an open burst did not drop two")
        expect(0xFFFF, f"two drops at {value:#06x}")

    # Every other kind of drop at saturation
    send_words(port, 100, last_at=-1)
    send_words(port, 51, last_at=50)
    send_words(port, 258, last_at=-1)
    for _ in range(1000):
        port.transfer(True, True)
    expect(0xFFFF, "drops after saturation")

    # Complete bursts still count, and ACCEPTED wraps
    port.accepted = 0xFFFF
    send_words(port, 256)
    if port.accepted != 0:
        errors.append(f"ACCEPTED {port.accepted:#06x} after 0xffff and one burst, expected 0")
    expect(0xFFFF, "after a complete burst")

    # One drop at a time from 0xFFFE
    port.dropped = 0xFFFE
    for _ in range(3):
        port.transfer(True, True)
    expect(0xFFFF, "single drops from 0xfffe")
    return errors


def test_drop_count_saturates():
    errors = drop_saturation_errors(model.WestPort())
    assert not errors, errors


def test_drop_saturation_catches_wrapping():
    class WrappingPort(model.WestPort):
        def count_drops(self, count):
            self.dropped = (self.dropped + count) & 0xFFFF

    errors = drop_saturation_errors(WrappingPort())
    assert errors, "the saturation check passed a wrapping count"
    print(f"    wrapping count caught: {errors[0]}")


# APB access rules and the ACCESS_ERROR flag

UNKNOWN_OFFSETS = (0x030, 0x03C, 0x100, 0x800, 0xFFC, 0x006, 0x001)
READ_ONLY = ("ID", "STATUS", "BIST_RESULT", "DROPPED", "DISCARDED", "ACCEPTED", "SENT")
WRITE_ONLY = ("COMMIT", "BIST_CTRL")
READ_WRITE = ("DOPPLER_BASE", "DOPPLER_DELTA", "FORGET")
CORE = ("COMMIT", "BIST_CTRL", "BIST_RESULT", "DROPPED", "DISCARDED", "ACCEPTED", "SENT")


def test_register_table():
    names = {register.name: register for register in model.REGISTERS.values()}
    assert sorted(names) == sorted(READ_ONLY + WRITE_ONLY + READ_WRITE)
    assert {n for n, r in names.items() if r.access == "RO"} == set(READ_ONLY)
    assert {n for n, r in names.items() if r.access == "WO"} == set(WRITE_ONLY)
    assert {n for n, r in names.items() if r.core} == set(CORE)
    assert all(offset % 4 == 0 for offset in model.REGISTERS)


def access_rule_errors(make_registers):
    errors = []

    def expect(registers, name, write, refused, what):
        offset = model.OFFSETS[name]
        slverr, data = registers.access(offset, write, 0xFFFF_FFFF)
        if slverr != refused:
            errors.append(f"{what}: {'write to' if write else 'read of'} {name} pslverr {int(slverr)}")
        if slverr and data != 0:
            errors.append(f"{what}: refused read of {name} returned {data:#x}")

    # Core running
    registers = make_registers()
    for name in READ_WRITE:
        expect(registers, name, True, False, "core running")
        expect(registers, name, False, False, "core running")
    for name in READ_ONLY:
        expect(registers, name, False, False, "core running")
        expect(registers, name, True, True, "core running")
    for name in WRITE_ONLY:
        expect(registers, name, False, True, "core running")
        expect(registers, name, True, False, "core running")
    for offset in UNKNOWN_OFFSETS:
        for write in (False, True):
            if not registers.access(offset, write, 0xFFFF_FFFF)[0]:
                errors.append(f"offset {offset:#05x} answered without pslverr")

    # Core in reset: the core registers refuse what they allow otherwise
    registers = make_registers()
    registers.core_reset(True)
    for name in READ_WRITE + ("ID", "STATUS"):
        expect(registers, name, False, False, "core in reset")
    for name in READ_WRITE:
        expect(registers, name, True, False, "core in reset")
    for name in CORE:
        expect(registers, name, model.REGISTERS[model.OFFSETS[name]].access == "WO", True, "core in reset")
    return errors


def test_access_rules():
    errors = access_rule_errors(model.RegisterFile)
    assert not errors, errors


def test_refused_accesses_change_nothing():
    registers = model.RegisterFile()
    before = dict(registers.values)
    for name in READ_ONLY:
        registers.write(model.OFFSETS[name], 0x5A5A_5A5A)
    assert registers.read(model.OFFSETS["COMMIT"]) == (True, 0)
    assert registers.read(model.OFFSETS["BIST_CTRL"]) == (True, 0)
    assert registers.values == before
    assert (registers.commits, registers.bist_starts) == (0, 0)
    assert registers.read(model.OFFSETS["ID"]) == (False, model.BLOCK_ID)

    # Legal writes still act
    registers.write(model.OFFSETS["FORGET"], 0xFFFF_FF5A)
    registers.write(model.OFFSETS["COMMIT"], 1)
    registers.write(model.OFFSETS["BIST_CTRL"], 1)
    assert registers.read(model.OFFSETS["FORGET"]) == (False, 0x5A)
    assert (registers.commits, registers.bist_starts) == (1, 1)


def access_error_flag_errors(registers):
    errors = []
    status = model.OFFSETS["STATUS"]

    def flag(expected, what):
        slverr, data = registers.read(status)
        if slverr or data & model.ACCESS_ERROR != (model.ACCESS_ERROR if expected else 0):
            errors.append(f"{what}: STATUS read {data:#x}, pslverr {int(slverr)}, ACCESS_ERROR expected {expected}")

    def legal_accesses():
        for name in ("ID", "DOPPLER_BASE", "FORGET", "ACCEPTED", "BIST_RESULT"):
            registers.read(model.OFFSETS[name])
        registers.write(model.OFFSETS["DOPPLER_DELTA"], model.DEFAULT_CONFIG.delta)

    flag(0, "after reset")
    legal_accesses()
    registers.write(model.OFFSETS["COMMIT"], 1)
    flag(0, "after legal accesses")

    # Each kind of error, held across legal accesses and cleared by the first STATUS read
    causes = [(name, True) for name in READ_ONLY] + [(name, False) for name in WRITE_ONLY]
    for name, write in causes:
        registers.access(model.OFFSETS[name], write, 0xFFFF_FFFF)
        legal_accesses()
        flag(1, f"{'write to' if write else 'read of'} {name}")
        flag(0, f"second STATUS read after {name}")
    for offset in (0x030, 0x800):
        registers.access(offset, offset == 0x800)
        legal_accesses()
        flag(1, f"offset {offset:#05x}")
        flag(0, f"second STATUS read after {offset:#05x}")

    # Core registers during a core reset, which leaves the flag
    registers.core_reset(True)
    flag(0, "core in reset")
    registers.read(model.OFFSETS["ACCEPTED"])
    registers.core_reset(False)
    legal_accesses()
    flag(1, "ACCEPTED read in core reset")
    flag(0, "second STATUS read after the core reset")
    registers.write(model.OFFSETS["ID"], 0)
    registers.core_reset(True)
    registers.core_reset(False)
    flag(1, "core reset after an error")

    # An APB reset clears it
    registers.write(model.OFFSETS["SENT"], 0)
    registers.apb_reset()
    flag(0, "APB reset after an error")
    return errors


def test_access_error_flag():
    errors = access_error_flag_errors(model.RegisterFile())
    assert not errors, errors


def test_access_checks_catch_release_1_2():
    class OldRegisterFile(model.RegisterFile):
        def refused(self, offset, write):
            register = model.REGISTERS.get(offset)
            if register is None:
                return True
            if register.access == "RO" and write:
                return False
            if register.access == "WO" and not write:
                return False
            return register.core and not self.core_alive

    errors = access_rule_errors(OldRegisterFile)
    assert errors, "the access rules passed writes to read-only registers"
    print(f"    release 1.2 rules caught: {errors[0]}")


def test_access_error_flag_catches_a_core_reset_clear():
    class CoreClearedFlag(model.RegisterFile):
        def core_reset(self, asserted):
            super().core_reset(asserted)
            self.access_error = False

    errors = access_error_flag_errors(CoreClearedFlag())
    assert errors, "the flag check passed a flag cleared by a core reset"
    print(f"    flag cleared by rst_n caught: {errors[0]}")


# Resets around accesses and COMMIT_DONE

def answer_checker(registers, errors):
    def expect(answer, expected, what):
        if answer != expected:
            errors.append(f"{what}: answer {answer}, expected {expected}")

    def expect_status(expected, what):
        expect(registers.read(model.OFFSETS["STATUS"]), (False, expected), f"{what}: STATUS")

    return expect, expect_status


def reset_flag_errors(registers):
    errors = []
    expect, expect_status = answer_checker(registers, errors)
    offset = model.OFFSETS
    done = model.COMMIT_DONE
    flag = model.ACCESS_ERROR
    registers.apply()
    expect_status(done, "after start-up")

    # A COMMIT write held behind a transfer and ended by a core reset, which leaves the first commit's set
    registers.write(offset["DOPPLER_BASE"], 0x1234_5678)
    registers.write(offset["COMMIT"], 1)
    first = dict(registers.values)
    registers.write(offset["FORGET"], 0x5A)
    registers.setup(offset["COMMIT"], True, 1)
    expect(registers.finish(), None, "COMMIT during a transfer")
    registers.core_reset(True)
    expect(registers.finish(), (True, 0), "held COMMIT ended by a core reset")
    registers.core_reset(False)
    expect_status(flag, "first read after the held COMMIT")
    expect_status(0, "second read after the held COMMIT")
    registers.apply()
    expect_status(done, "after the committed set was sent again")
    if registers.core_set != first:
        errors.append(f"core set after the refused COMMIT: {registers.core_set}, expected {first}")

    # presetn in the access phase of a refused access, without and with an error before
    registers.setup(offset["ID"], True, 0)
    registers.apb_reset()
    expect(registers.finish(), None, "write to ID cut by presetn")
    expect_status(0, "after presetn in the access phase of a write to ID")
    registers.write(offset["SENT"], 0)
    registers.setup(offset["COMMIT"], False)
    registers.apb_reset()
    expect(registers.finish(), None, "read of COMMIT cut by presetn")
    expect_status(0, "after presetn in the access phase of a read of COMMIT")

    # The first accesses after presetn are served as after any reset
    expect(registers.access(offset["ID"], True, 0), (True, 0), "write to ID after presetn")
    expect(registers.read(offset["DOPPLER_BASE"]), (False, model.DEFAULT_CONFIG.base), "DOPPLER_BASE after presetn")
    expect_status(flag, "first read after a write to ID after presetn")
    registers.apply()
    expect_status(done, "after the reset-value set was applied")

    # A held COMMIT cut by presetn
    registers.write(offset["COMMIT"], 1)
    registers.setup(offset["COMMIT"], True, 1)
    registers.apb_reset()
    expect(registers.finish(), None, "held COMMIT cut by presetn")
    expect_status(0, "after presetn during a held COMMIT")
    registers.apply()

    # Both resets with an error before, in either order
    for order in ("rst_n first", "presetn first"):
        registers.write(offset["ID"], 0)
        if order == "rst_n first":
            registers.core_reset(True)
            registers.apb_reset()
        else:
            registers.apb_reset()
            registers.core_reset(True)
        expect_status(0, f"both resets, {order}, core in reset")
        registers.core_reset(False)
        registers.apply()
        expect_status(done, f"both resets, {order}, set applied")
        if registers.core_set != model.configuration_values():
            errors.append(f"core set after both resets, {order}: {registers.core_set}")

    # A core reset ends a held COMMIT with an error, and presetn comes before the access phase ends
    registers.write(offset["COMMIT"], 1)
    registers.setup(offset["COMMIT"], True, 1)
    registers.core_reset(True)
    registers.apb_reset()
    expect(registers.finish(), None, "held COMMIT ended by rst_n and cut by presetn")
    registers.core_reset(False)
    expect_status(0, "after both resets during a held COMMIT")
    return errors


def commit_done_errors(registers):
    errors = []
    expect, expect_status = answer_checker(registers, errors)
    offset = model.OFFSETS
    done = model.COMMIT_DONE
    alternative = {"DOPPLER_BASE": 0x8000_0000, "DOPPLER_DELTA": 0x0700_0000, "FORGET": 0xF0}

    # The reset-value set after start-up
    expect_status(0, "start-up, before the set is applied")
    registers.apply()
    expect_status(done, "start-up, set applied")

    # A commit
    for name, value in alternative.items():
        registers.write(offset[name], value)
    registers.write(offset["COMMIT"], 1)
    expect_status(0, "after a COMMIT write")
    registers.apply()
    expect_status(done, "commit applied")

    # rst_n alone keeps the bit, and the committed set is sent again
    registers.core_reset(True)
    expect_status(done, "core reset after an applied commit")
    registers.core_reset(False)
    expect_status(done, "core reset released")
    registers.apply()
    expect_status(done, "committed set sent again")
    if registers.core_set != alternative:
        errors.append(f"core set after rst_n: {registers.core_set}, expected {alternative}")

    # rst_n with a commit in flight
    registers.write(offset["FORGET"], 0x10)
    registers.write(offset["COMMIT"], 1)
    registers.core_reset(True)
    expect_status(0, "core reset during a transfer")
    registers.core_reset(False)
    registers.apply()
    expect_status(done, "transfer cut by rst_n, committed set sent again")
    if registers.core_set["FORGET"] != 0x10:
        errors.append(f"FORGET in the core after rst_n cut a transfer: {registers.core_set['FORGET']:#x}")

    # presetn clears the bit until the reset-value set is applied
    registers.apb_reset()
    expect_status(0, "after presetn")
    registers.apply()
    expect_status(done, "reset-value set applied after presetn")
    if registers.core_set != model.configuration_values():
        errors.append(f"core set after presetn: {registers.core_set}")

    # Both resets
    registers.core_reset(True)
    registers.apb_reset()
    expect_status(0, "both resets, core in reset")
    registers.core_reset(False)
    expect_status(0, "both resets released")
    registers.apply()
    expect_status(done, "both resets, set applied")
    return errors


def test_access_error_around_resets():
    errors = reset_flag_errors(model.RegisterFile())
    assert not errors, errors


def test_commit_done_after_resets():
    errors = commit_done_errors(model.RegisterFile())
    assert not errors, errors


# Release 1.3's register file in the new interface: no hold, no COMMIT_DONE, and an answer kept through presetn
class Release13RegisterFile(model.RegisterFile):
    def setup(self, offset, write, data=0):
        self.serve(offset, write, data)

    def read_value(self, name):
        value = super().read_value(name)
        return value & ~model.COMMIT_DONE if name == "STATUS" else value

    def apb_reset(self):
        answer = self.answer
        super().apb_reset()
        self.answer = answer


def test_reset_checks_catch_release_1_3():
    flag_errors = reset_flag_errors(Release13RegisterFile())
    done_errors = commit_done_errors(Release13RegisterFile())
    assert flag_errors and done_errors, "the reset checks passed release 1.3's register file"
    print(f"    release 1.3 held COMMIT caught: {next(error for error in flag_errors if 'held' in error)}")
    print(f"    release 1.3 presetn cut caught: {next(error for error in flag_errors if 'cut' in error)}")
    print(f"    release 1.3 COMMIT_DONE caught: {done_errors[0]}")


def test_reset_checks_catch_a_held_commit_without_error():
    class HeldCommitPassed(model.RegisterFile):
        def core_reset(self, asserted):
            held = self.held
            super().core_reset(asserted)
            if held:
                self.answer = (False, 0)

    errors = reset_flag_errors(HeldCommitPassed())
    assert errors, "the reset checks passed a held COMMIT that a core reset ends without an error"
    print(f"    held COMMIT without error caught: {errors[0]}")


def test_commit_done_check_catches_a_core_reset_clear():
    class CoreClearedDone(model.RegisterFile):
        def core_reset(self, asserted):
            super().core_reset(asserted)
            if asserted:
                self.commit_done = False

    errors = commit_done_errors(CoreClearedDone())
    assert errors, "the COMMIT_DONE check passed a bit that a core reset clears"
    print(f"    COMMIT_DONE cleared by rst_n caught: {errors[0]}")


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
