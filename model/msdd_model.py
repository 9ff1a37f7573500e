# MSDD detector reference model

import math
from dataclasses import dataclass, field

SYMBOL_RATE = 9600
HYPOTHESES = 32
STATES = 8
SYMBOLS = 256
RESULT_WORDS = 9

PHASE_BITS = 32
SINE_BITS = 12
DEROTATED_BITS = 12
REFERENCE_BITS = 16
Q_BITS = 17
BRANCH_BITS = 18
ACS_BITS = 21
STATE_METRIC_BITS = 20
TOTAL_BITS = 32
METRIC_SHIFT = 10
METRIC_MAX = 2047

# Branch rotation in steps of 22.5 degrees, 256 = 1.0
ROTATION_COS = (256, 237, 181, 98, 0)
ROTATION_SIN = (0, 98, 181, 237, 256)


@dataclass(frozen=True)
class Config:
    base: int
    delta: int
    forget: int


DEFAULT_CONFIG = Config(base=0x9555_5555, delta=0x06E1_B86E, forget=224)


class WidthError(ArithmeticError):
    pass


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{name} = {value} does not fit {bits} signed bits")


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# NCO and sine table

def sine_table():
    return [math.floor(2047 * math.sin((i + 0.5) * math.pi / 512) + 0.5) for i in range(256)]


SINE_TABLE = sine_table()


def phase_step(config, hypothesis):
    return (config.base + hypothesis * config.delta) % (1 << PHASE_BITS)


def step_to_hz(step):
    return to_signed(step, PHASE_BITS) * SYMBOL_RATE / (1 << PHASE_BITS)


def hz_to_step(frequency):
    return round(frequency * (1 << PHASE_BITS) / SYMBOL_RATE) % (1 << PHASE_BITS)


def hypothesis_frequency(config, hypothesis):
    return step_to_hz(phase_step(config, hypothesis))


def nearest_hypothesis(config, frequency):
    distances = [abs(hypothesis_frequency(config, h) - frequency) for h in range(HYPOTHESES)]
    return distances.index(min(distances))


def sin_cos(phase):
    top = phase >> (PHASE_BITS - 10)
    quadrant = top >> 8
    index = top & 0xFF
    mirror = 255 - index
    if quadrant == 0:
        return SINE_TABLE[index], SINE_TABLE[mirror]
    if quadrant == 1:
        return SINE_TABLE[mirror], -SINE_TABLE[index]
    if quadrant == 2:
        return -SINE_TABLE[index], -SINE_TABLE[mirror]
    return -SINE_TABLE[mirror], SINE_TABLE[index]


# Derotation and feed-forward reference input

def derotate(sample, phase):
    i, q = sample
    sin, cos = sin_cos(phase)
    return (i * cos + q * sin) >> 16, (q * cos - i * sin) >> 16


def reference_input(y, forget):
    weight = 256 - forget
    return (weight * y[0]) >> 4, (weight * y[1]) >> 4


# Trellis constants

def branch_phase(new_state, bit):
    symbols = [1 if (new_state >> b) & 1 else -1 for b in (2, 1, 0)]
    symbols.append(1 if bit else -1)
    return (symbols[0] + 3 * symbols[1] + 3 * symbols[2] + symbols[3]) // 2


def rotation(m):
    sin = ROTATION_SIN[abs(m)]
    return ROTATION_COS[abs(m)], -sin if m < 0 else sin


def predecessor(new_state, bit):
    return ((new_state & 3) << 1) | bit


BRANCH_PHASE = [[branch_phase(n, x) for x in (0, 1)] for n in range(STATES)]
ROTATIONS = {m: rotation(m) for m in range(-4, 5)}


# One trellis step

@dataclass
class Hypothesis:
    metrics: list
    reference: tuple
    total: int


def new_hypothesis():
    return Hypothesis(metrics=[0] * STATES, reference=(0, 0), total=0)


def trellis_step(hyp, y, u, forget):
    y_re, y_im = y
    r_re, r_im = hyp.reference

    # Correlate with the reference
    q_re = (y_re * r_re + y_im * r_im) >> 10
    q_im = (y_im * r_re - y_re * r_im) >> 10
    check_width(q_re, Q_BITS, "q.re")
    check_width(q_im, Q_BITS, "q.im")

    # Compute the branch metric of each phase step
    branch = {}
    for m, (c, s) in ROTATIONS.items():
        branch[m] = (q_re * c + q_im * s) >> 8
        check_width(branch[m], BRANCH_BITS, "bm")

    # Add, compare, select
    metrics = hyp.metrics
    updated = [0] * STATES
    decisions = 0
    for n in range(STATES):
        c0 = metrics[predecessor(n, 0)] + branch[BRANCH_PHASE[n][0]]
        c1 = metrics[predecessor(n, 1)] + branch[BRANCH_PHASE[n][1]]
        check_width(c0, ACS_BITS, "acs")
        check_width(c1, ACS_BITS, "acs")
        if c1 > c0:
            updated[n] = c1
            decisions |= 1 << n
        else:
            updated[n] = c0

    # Pick the best state, lowest index on a tie
    best = max(updated)
    best_state = updated.index(best)

    # Normalize and accumulate the subtracted amount
    floor = -(1 << (STATE_METRIC_BITS - 1))
    hyp.metrics = [max(metric - best, floor) for metric in updated]
    hyp.total += best
    check_width(hyp.total, TOTAL_BITS, "total")

    # Rotate the reference along the best survivor and average in the sample
    m = BRANCH_PHASE[best_state][(decisions >> best_state) & 1]
    c, s = ROTATIONS[m]
    rotated_re = (r_re * c - r_im * s) >> 8
    rotated_im = (r_re * s + r_im * c) >> 8
    hyp.reference = (
        saturate(((forget * rotated_re) >> 8) + u[0], REFERENCE_BITS),
        saturate(((forget * rotated_im) >> 8) + u[1], REFERENCE_BITS),
    )

    return decisions, best_state


# One hypothesis over a burst

@dataclass
class HypothesisRun:
    total: int
    survivors: list
    best_state: int
    final_metrics: list


def run_hypothesis(samples, step, forget):
    hyp = new_hypothesis()
    survivors = []
    best_state = 0
    phase = 0
    for sample in samples:
        y = derotate(sample, phase)
        check_width(y[0], DEROTATED_BITS, "y.re")
        check_width(y[1], DEROTATED_BITS, "y.im")
        u = reference_input(y, forget)
        check_width(u[0], REFERENCE_BITS, "u.re")
        check_width(u[1], REFERENCE_BITS, "u.im")
        decisions, best_state = trellis_step(hyp, y, u, forget)
        survivors.append(decisions)
        phase = (phase + step) % (1 << PHASE_BITS)
    return HypothesisRun(hyp.total, survivors, best_state, hyp.metrics)


# Search, rerun and traceback

def search(samples, config):
    runs = [run_hypothesis(samples, phase_step(config, h), config.forget) for h in range(HYPOTHESES)]
    totals = [run.total for run in runs]
    return totals.index(max(totals)), runs


def traceback(survivors, best_state):
    bits = [0] * len(survivors)
    state = best_state
    for k in range(len(survivors) - 1, -1, -1):
        bits[k] = state >> 2
        state = predecessor(state, (survivors[k] >> state) & 1)
    return bits


# Result words

def header_word(descriptor, hypothesis, total):
    metric = max(0, min(METRIC_MAX, total >> METRIC_SHIFT))
    return ((descriptor & 0xFFFF) << 16) | ((hypothesis & 0x1F) << 11) | metric


def bit_words(bits):
    words = []
    for w in range(0, len(bits), 32):
        words.append(sum(bit << b for b, bit in enumerate(bits[w:w + 32])))
    return words


@dataclass
class Result:
    hypothesis: int
    total: int
    bits: list
    words: list
    runs: list
    rerun: HypothesisRun


def detect(samples, config=DEFAULT_CONFIG, descriptor=0):
    winner, runs = search(samples, config)
    rerun = run_hypothesis(samples, phase_step(config, winner), config.forget)
    bits = traceback(rerun.survivors, rerun.best_state)
    words = [header_word(descriptor, winner, rerun.total)] + bit_words(bits)
    return Result(winner, rerun.total, bits, words, runs, rerun)


# West port framing and burst counters

COUNTER_MAX = 0xFFFF


@dataclass
class WestPort:
    open: bool = False
    index: int = 0
    dropped: int = 0
    accepted: int = 0

    def count_drops(self, count):
        # Saturate, because a faulty sender can wrap the count between two reads
        self.dropped = min(COUNTER_MAX, self.dropped + count)

    def transfer(self, first, last):
        drops = 0
        if first:
            drops = int(self.open) + int(last)
            self.open = not last
            self.index = 1
        elif self.open:
            if self.index == SYMBOLS - 1 and last:
                self.open = False
                self.accepted = (self.accepted + 1) & COUNTER_MAX
            elif self.index == SYMBOLS - 1 or last:
                self.open = False
                drops = 1
            else:
                self.index += 1
        self.count_drops(drops)
        return drops


# Sample words

def pack_sample(sample):
    i, q = sample
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


# GMSK-like burst generator

def noise_rms(amplitude, es_n0_db):
    return amplitude / math.sqrt(2 * 10 ** (es_n0_db / 10))


def clip16(value):
    return saturate(math.floor(value + 0.5), 16)


def make_burst(rng, doppler_hz, amplitude, sigma, bits=None):
    if bits is None:
        bits = [rng.getrandbits(1) for _ in range(SYMBOLS)]
    history = [1 if rng.getrandbits(1) else -1 for _ in range(3)]
    theta = rng.uniform(0, 2 * math.pi)
    samples = []
    for k, bit in enumerate(bits):
        d = 1 if bit else -1
        theta += math.pi / 16 * (d + 3 * history[0] + 3 * history[1] + history[2])
        history = [d, history[0], history[1]]
        angle = theta + 2 * math.pi * doppler_hz * k / SYMBOL_RATE
        i = amplitude * math.cos(angle) + rng.gauss(0, sigma)
        q = amplitude * math.sin(angle) + rng.gauss(0, sigma)
        samples.append((clip16(i), clip16(q)))
    return samples, bits


# APB register access rules and the ACCESS_ERROR flag

BLOCK_ID = 0x4D53_4444
COMMIT_DONE = 1 << 1
ACCESS_ERROR = 1 << 6


@dataclass(frozen=True)
class Register:
    name: str
    access: str
    core: bool


# Core registers answer with an error while the core is in reset: the core side of COMMIT and BIST_CTRL
# and the copies of BIST_RESULT and the counters. STATUS stays readable and shows CORE_READY = 0.
REGISTERS = {
    0x000: Register("ID", "RO", False),
    0x004: Register("DOPPLER_BASE", "RW", False),
    0x008: Register("DOPPLER_DELTA", "RW", False),
    0x00C: Register("FORGET", "RW", False),
    0x010: Register("COMMIT", "WO", True),
    0x014: Register("STATUS", "RO", False),
    0x018: Register("BIST_CTRL", "WO", True),
    0x01C: Register("BIST_RESULT", "RO", True),
    0x020: Register("DROPPED", "RO", True),
    0x024: Register("DISCARDED", "RO", True),
    0x028: Register("ACCEPTED", "RO", True),
    0x02C: Register("SENT", "RO", True),
}

OFFSETS = {register.name: offset for offset, register in REGISTERS.items()}
FIELD_MASKS = {"DOPPLER_BASE": 0xFFFF_FFFF, "DOPPLER_DELTA": 0xFFFF_FFFF, "FORGET": 0xFF}


def configuration_values(config=DEFAULT_CONFIG):
    return {"DOPPLER_BASE": config.base, "DOPPLER_DELTA": config.delta, "FORGET": config.forget}


@dataclass
class RegisterFile:
    core_alive: bool = True
    access_error: bool = False
    commit_done: bool = False
    values: dict = field(default_factory=configuration_values)
    committed: dict = field(default_factory=configuration_values)
    core_set: dict = field(default_factory=configuration_values)
    core_ready: bool = False
    sending: dict = None
    resend: bool = True
    held: bool = False
    answer: tuple = None
    commits: int = 0
    bist_starts: int = 0

    def refused(self, offset, write):
        register = REGISTERS.get(offset)
        if register is None:
            return True
        if register.access == ("RO" if write else "WO"):
            return True
        return register.core and not self.core_alive

    # STATUS reads show COMMIT_DONE and ACCESS_ERROR alone, because the other bits are copies of core registers.
    def read_value(self, name):
        if name == "ID":
            return BLOCK_ID
        if name == "STATUS":
            return (COMMIT_DONE if self.commit_done else 0) | (ACCESS_ERROR if self.access_error else 0)
        return self.values.get(name, 0)

    def commit(self):
        self.committed = dict(self.values)
        self.sending = dict(self.values)
        self.resend = False
        self.commit_done = False
        self.commits += 1

    # Setup phase: the slave answers at its end, except a COMMIT write while a set is crossing, which is held
    def setup(self, offset, write, data=0):
        register = REGISTERS.get(offset)
        if (write and register is not None and register.name == "COMMIT" and data & 1 and self.sending is not None
                and self.core_alive):
            self.held = True
            return
        self.serve(offset, write, data)

    def serve(self, offset, write, data):
        if self.refused(offset, write):
            self.answer = (True, 0)
            return
        name = REGISTERS[offset].name
        value = 0
        if write:
            if name in FIELD_MASKS:
                self.values[name] = data & FIELD_MASKS[name]
            elif name == "COMMIT" and data & 1:
                self.commit()
            elif name == "BIST_CTRL" and data & 1:
                self.bist_starts += 1
        else:
            value = self.read_value(name)
            if name == "STATUS":
                self.access_error = False
        self.answer = (False, value)

    # The edge that ends the access phase sets the flag on an error. None while held or after presetn.
    def finish(self):
        if self.held or self.answer is None:
            return None
        answer = self.answer
        self.answer = None
        if answer[0]:
            self.access_error = True
        return answer

    # Return pslverr and the read data
    def access(self, offset, write, data=0):
        self.setup(offset, write, data)
        return self.finish()

    def read(self, offset):
        return self.access(offset, False)

    def write(self, offset, data):
        return self.access(offset, True, data)[0]

    # The core applies the set in flight, which after a reset is the committed set sent again
    def apply(self):
        if not self.core_alive:
            return
        if self.sending is None and self.resend:
            self.sending = dict(self.committed)
            self.resend = False
        if self.sending is None:
            return
        self.core_set = self.sending
        self.core_ready = True
        self.sending = None
        self.commit_done = True
        if self.held:
            self.held = False
            self.commit()
            self.answer = (False, 0)

    # presetn: an access in progress is lost, and the committed set returns to its reset values
    def apb_reset(self):
        self.access_error = False
        self.commit_done = False
        self.values = configuration_values()
        self.committed = configuration_values()
        self.sending = None
        self.resend = True
        self.held = False
        self.answer = None

    # rst_n: a held COMMIT write ends with an error, and COMMIT_DONE keeps its value
    def core_reset(self, asserted):
        self.core_alive = not asserted
        if asserted:
            self.core_set = configuration_values()
            self.core_ready = False
            self.sending = None
            self.resend = True
            if self.held:
                self.held = False
                self.answer = (True, 0)
