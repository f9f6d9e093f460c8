"""Wombat-DSA bit-exact model"""

from dataclasses import dataclass, field

import numpy as np

SNAPSHOT = 2048
RING_BASE = 2048
POOL_SLOTS = 4096
BANKS = 8
UP_TAPS = 1024
REF_TAPS = 2048
LAGS = 64
PASS_OUTPUTS = LAGS - 1 + REF_TAPS
TAIL_SAMPLE = 2180
MAX_PASSES = 6

ONE = 1 << 30
SCALE_MIN = 0x3E147AE2
SCALE_MAX = 0x41EB851E

LOCK = 0
NO_PREAMBLE = 1
NOT_SETTLED = 2
OUTCOME_NAMES = {LOCK: "LOCK", NO_PREAMBLE: "NO_PREAMBLE", NOT_SETTLED: "NOT_SETTLED"}


def sat16(value):
    return np.clip(value, -32768, 32767)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def to_scale(factor):
    return int(round(factor * ONE))


def from_scale(scale):
    return scale / ONE


# Sample numbering and pool slots

def slot_of(sample):
    if sample < SNAPSHOT:
        return sample
    return RING_BASE + (sample % SNAPSHOT)


def bank_address(slot):
    return slot & (BANKS - 1), slot >> 3


class Pool:
    """Sample pool with the ring's write rule, filled in capture order."""

    def __init__(self, samples):
        self.samples = np.asarray(samples, dtype=np.int64)
        self.words = np.zeros((POOL_SLOTS, 2), dtype=np.int64)
        self.tags = np.full(POOL_SLOTS, -1, dtype=np.int64)
        self.written = 0
        self.release = RING_BASE

    def available(self):
        return len(self.samples)

    def capture_until(self, last):
        """Write samples up to and including `last`, as far as the input and the ring allow."""
        while self.written <= last and self.written < len(self.samples):
            number = self.written
            if number >= RING_BASE and (number - self.release) % 65536 >= SNAPSHOT:
                break
            slot = slot_of(number)
            self.words[slot] = self.samples[number]
            self.tags[slot] = number
            self.written += 1
        return self.written > last

    def read(self, number):
        if number < 0:
            return np.zeros(2, dtype=np.int64)
        slot = slot_of(number)
        if self.tags[slot] != number:
            raise RuntimeError(f"slot {slot} holds sample {self.tags[slot]}, not {number}")
        return self.words[slot]

    def hold_from(self, number):
        if number >= RING_BASE:
            self.release = number


# Positions

def integer_part(position):
    return position >> 30


def phase(position):
    return (position >> 14) & 0xFFFF


def pass_positions(scale, count=PASS_OUTPUTS):
    return [m * scale for m in range(count)]


def stream_start(offset, scale):
    return ((offset + (SNAPSHOT << 16)) * scale) >> 16


def stream_positions(offset, scale, count):
    start = stream_start(offset, scale)
    return [start + k * scale for k in range(count)]


# Cubic Farrow resampler

def farrow(a, b, c, d, mu):
    """One component for sample vectors a..d (i-1 .. i+2) and phases mu."""
    a, b, c, d, mu = (np.asarray(v, dtype=np.int64) for v in (a, b, c, d, mu))
    k3 = -a + 3 * b - 3 * c + d
    k2 = 3 * a - 6 * b + 3 * c
    k1 = -2 * a - 3 * b + 6 * c - d
    h2 = k2 + ((k3 * mu) >> 16)
    h1 = k1 + ((h2 * mu) >> 16)
    h0 = (h1 * mu) >> 16
    return sat16(b + ((h0 * 10923 + 32768) >> 16))


def window_numbers(positions):
    """Sample numbers i-1 .. i+2 for each position, shape (count, 4)."""
    base = np.array([integer_part(x) for x in positions], dtype=np.int64)
    return base[:, None] + np.arange(-1, 3, dtype=np.int64)[None, :]


def resample(windows, positions):
    """Resample from window words (count, 4, 2) of {I, Q}; returns (count, 2)."""
    mu = np.array([phase(x) for x in positions], dtype=np.int64)
    out = np.empty((len(positions), 2), dtype=np.int64)
    for part in range(2):
        w = windows[:, :, part]
        out[:, part] = farrow(w[:, 0], w[:, 1], w[:, 2], w[:, 3], mu)
    return out


def resample_snapshot(samples, scale, count=PASS_OUTPUTS):
    """Pass outputs y[0 .. count-1] at scale S from captured samples (N, 2)."""
    samples = np.asarray(samples, dtype=np.int64)
    positions = pass_positions(scale, count)
    numbers = window_numbers(positions)
    if numbers.max() >= len(samples):
        raise ValueError(f"pass reads sample {numbers.max()}, only {len(samples)} supplied")
    padded = np.vstack([np.zeros((1, 2), dtype=np.int64), samples])
    slots = np.vectorize(slot_of)(np.maximum(numbers, 0))
    pool = np.zeros((POOL_SLOTS, 2), dtype=np.int64)
    captured = min(len(samples), POOL_SLOTS)
    pool[[slot_of(n) for n in range(captured)]] = samples[:captured]
    windows = np.where((numbers >= 0)[:, :, None], pool[slots], padded[0])
    return resample(windows, positions)


# Reference

def split_taps(taps):
    taps = np.asarray(taps, dtype=np.int64)
    return taps[:, 0], taps[:, 1]


# Correlator sums

def correlate(outputs, taps):
    """Exact up and down sums per lag: dict of accI/accQ arrays of length 64."""
    y = np.asarray(outputs, dtype=np.int64)
    ref_i, ref_q = split_taps(taps)
    span = LAGS - 1 + REF_TAPS
    rows_i = np.lib.stride_tricks.sliding_window_view(y[:span, 0], REF_TAPS)[:LAGS]
    rows_q = np.lib.stride_tricks.sliding_window_view(y[:span, 1], REF_TAPS)[:LAGS]
    sums = {}
    for name, taps_range in (("up", slice(0, UP_TAPS)), ("down", slice(UP_TAPS, REF_TAPS))):
        yi, yq = rows_i[:, taps_range], rows_q[:, taps_range]
        ri, rq = ref_i[taps_range], ref_q[taps_range]
        acc_i = yi @ ri + yq @ rq
        acc_q = yq @ ri - yi @ rq
        sums[name] = (acc_i, acc_q)
    return sums


# Magnitude and peak fit

def magnitudes(acc_i, acc_q):
    return [(int(i) >> 16) ** 2 + (int(q) >> 16) ** 2 for i, q in zip(acc_i, acc_q)]


@dataclass
class Peak:
    lag: int
    peak: int
    mag: int
    valid: bool

    @property
    def mag_register(self):
        return (self.mag >> 24) & 0xFFFF


def fit_peak(mag, threshold):
    best = max(mag)
    lag = mag.index(best)
    valid = 1 <= lag <= LAGS - 2 and best > (threshold << 16)

    # Keep the integer lag at the window edges, which have no neighbour on one side.
    # The numerator is mag[k+1] - mag[k-1], so that delta points toward the larger neighbour.
    delta = 0
    if 1 <= lag <= LAGS - 2:
        num = mag[lag + 1] - mag[lag - 1]
        den = 2 * (2 * best - mag[lag - 1] - mag[lag + 1])
        delta = (abs(num) << 16) // den
        if num < 0:
            delta = -delta
    return Peak(lag, (lag << 16) + delta, best, valid)


# Scale correction

def clamp_scale(scale):
    return min(max(scale, SCALE_MIN), SCALE_MAX)


def separation_error(up_peak, down_peak, sep_nominal):
    return (down_peak - up_peak) - (signed16(sep_nominal) << 8)


def correct_scale(scale, error, gain):
    correction = (error * signed16(gain)) >> 10
    return clamp_scale(scale + ((scale * correction) >> 30))


def timing_offset(up_peak, down_peak):
    return (up_peak + down_peak) >> 1


# Sequencer pass loop

@dataclass
class Registers:
    scale_init: int = 0x40000000
    coarse_gain: int = 0
    fine_gain: int = 0
    sep_nominal: int = 0
    det_threshold: int = 0xFFFF
    settle: int = 0


@dataclass
class PassResult:
    scale: int
    up: Peak
    down: Peak

    def words(self):
        return [self.scale, self.up.peak & 0xFFFFFFFF, self.down.peak & 0xFFFFFFFF,
                self.up.mag_register, self.down.mag_register]


@dataclass
class Refinement:
    outcome: int
    scale: int
    offset: int
    passes: list = field(default_factory=list)

    @property
    def last(self):
        return self.passes[-1]

    def summary(self):
        return (f"{OUTCOME_NAMES[self.outcome]} after {len(self.passes)} passes, "
                f"scale {from_scale(self.scale):.6f}, offset {self.offset / 65536:.4f}")


def run_pass(samples, taps, scale, threshold):
    sums = correlate(resample_snapshot(samples, scale), taps)
    up = fit_peak(magnitudes(*sums["up"]), threshold)
    down = fit_peak(magnitudes(*sums["down"]), threshold)
    return PassResult(scale, up, down)


def refine(samples, taps, registers):
    if len(samples) <= TAIL_SAMPLE:
        raise ValueError(f"refinement waits for sample {TAIL_SAMPLE}, only {len(samples)} supplied")
    scale = clamp_scale(registers.scale_init)
    passes = []
    for number in range(1, MAX_PASSES + 1):
        result = run_pass(samples, taps, scale, registers.det_threshold & 0xFFFF)
        passes.append(result)
        offset = timing_offset(result.up.peak, result.down.peak)
        if not (result.up.valid and result.down.valid):
            return Refinement(NO_PREAMBLE, scale, offset, passes)

        error = separation_error(result.up.peak, result.down.peak, registers.sep_nominal)
        if abs(error) < (registers.settle & 0xFFFF):
            return Refinement(LOCK, scale, offset, passes)
        gain = registers.coarse_gain if number == 1 else registers.fine_gain
        scale = correct_scale(scale, error, gain)
    return Refinement(NOT_SETTLED, scale, offset, passes)


# Payload stream

def stream_length(sample_count, offset, scale):
    """Outputs the stream can issue before it waits for sample `sample_count`."""
    start = stream_start(offset, scale)
    last_position = ((sample_count - 3) << 30) + ONE - 1
    if last_position < start:
        return 0
    return (last_position - start) // scale + 1


def stream(samples, offset, scale, count=None):
    """Payload outputs {I, Q} from the ring, in issue order; (count, 2)."""
    samples = np.asarray(samples, dtype=np.int64)
    limit = stream_length(len(samples), offset, scale)
    count = limit if count is None else min(count, limit)
    positions = stream_positions(offset, scale, count)
    numbers = window_numbers(positions)

    # Replay capture against the ring's hold rule, so every window word is read from its slot
    pool = Pool(samples)
    pool.capture_until(RING_BASE + SNAPSHOT - 1)
    windows = np.empty((count, 4, 2), dtype=np.int64)
    for k in range(count):
        if not pool.capture_until(numbers[k, 3]):
            raise RuntimeError(f"output {k} waits for sample {numbers[k, 3]} that the ring cannot take")
        windows[k] = [pool.read(int(n)) for n in numbers[k]]
        pool.hold_from(int(numbers[k, 0]))
    return resample(windows, positions)


def snapshot_stream(samples):
    samples = np.asarray(samples, dtype=np.int64)
    positions = [k * ONE for k in range(SNAPSHOT)]
    numbers = window_numbers(positions)

    # Read words past the snapshot as zero, because the phase is 0 and only b counts
    padded = np.zeros((SNAPSHOT + 3, 2), dtype=np.int64)
    padded[1:SNAPSHOT + 1] = samples[:SNAPSHOT]
    return resample(padded[numbers + 1], positions)


# Word packing

def pack_sample(i, q):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def unpack_sample(word):
    return signed16(word), signed16(word >> 16)


def pack_tap(i, q):
    return ((int(i) & 0xFF) << 8) | (int(q) & 0xFF)


def unpack_tap(word):
    i, q = (word >> 8) & 0xFF, word & 0xFF
    return (i - 256 if i & 0x80 else i), (q - 256 if q & 0x80 else q)
