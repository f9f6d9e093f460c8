"""Wombat-DSA model self-tests"""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import generate_cases as gc  # noqa: E402
import wombat_model as wm  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def lagrange(a, b, c, d, mu):
    t = mu / 65536.0
    return (a * -t * (t - 1) * (t - 2) / 6 + b * (t + 1) * (t - 1) * (t - 2) / 2
            - c * (t + 1) * t * (t - 2) / 2 + d * (t + 1) * t * (t - 1) / 6)


@pytest.fixture(scope="module")
def taps():
    return gc.reference_taps()


@pytest.fixture(scope="module")
def workload_samples():
    return gc.Signal("self_test", 2400, 1.012, 31).samples()


# Sample numbering and ring slots

def test_slot_mapping():
    assert [wm.slot_of(n) for n in (0, 2047, 2048, 4095, 4096, 6143, 6144, 65535)] == \
        [0, 2047, 2048, 4095, 2048, 4095, 2048, 4095]
    for n in range(0, 20000, 7):
        slot = wm.slot_of(n)
        assert (slot >= 2048) == (n >= 2048)
        bank, address = wm.bank_address(slot)
        assert bank == slot % 8 and address == slot // 8 and address < 512


def test_window_banks_differ():
    for i in range(0, 12000):
        banks = {wm.bank_address(wm.slot_of(n))[0] for n in range(max(i - 1, 0), i + 3)}
        assert len(banks) == (4 if i >= 1 else 3)


def test_pool_ring_holds_released_slots():
    samples = np.arange(6000 * 2).reshape(6000, 2)
    pool = wm.Pool(samples)
    assert not pool.capture_until(4096)
    assert pool.written == 4096
    pool.hold_from(2100)
    assert pool.capture_until(4147)
    assert not pool.capture_until(4148)
    assert list(pool.read(4147)) == list(samples[4147])
    with pytest.raises(RuntimeError):
        pool.read(2099)


# Farrow resampler

def test_farrow_phase_zero_is_b():
    rng = np.random.default_rng(1)
    words = rng.integers(-32768, 32768, size=(4, 5000))
    assert np.array_equal(wm.farrow(*words, np.zeros(5000, dtype=np.int64)), words[1])


def test_farrow_matches_lagrange():
    rng = np.random.default_rng(2)
    words = rng.integers(-8000, 8000, size=(4, 20000))
    mu = rng.integers(0, 65536, size=20000)
    exact = lagrange(*words.astype(float), mu)
    error = wm.farrow(*words, mu) - exact

    # Allow one LSB for the truncations and rounding, plus the excess of 10923 / 65536 over 1/6 on h0
    excess = 6 * np.abs(exact - words[1]) * (10923 / 65536 - 1 / 6)
    print(f"largest Farrow error {np.abs(error).max():.3f} LSB")
    assert np.all(np.abs(error) <= 1.0 + excess)
    assert np.abs(error[np.abs(exact - words[1]) < 2000]).max() <= 1.0


def test_farrow_saturates():
    big = np.array([-32768]), np.array([32767]), np.array([32767]), np.array([-32768])
    assert wm.farrow(*big, np.array([32768]))[0] == 32767
    low = tuple(-v for v in big)
    assert wm.farrow(*low, np.array([32768]))[0] == -32768


def test_pass_reads_sample_minus_one_as_zero():
    samples = np.arange(4800).reshape(2400, 2) * 3 + 500
    y = wm.resample_snapshot(samples, wm.SCALE_MIN)
    mu = wm.phase(wm.SCALE_MIN)
    for part in range(2):
        column = samples[:, part]
        assert y[0, part] == column[0]
        assert y[1, part] == wm.farrow([0], [column[0]], [column[1]], [column[2]], [mu])[0]
        assert y[1, part] != wm.farrow([column[0]], [column[0]], [column[1]], [column[2]], [mu])[0]


def test_pass_positions_and_highest_sample():
    positions = wm.pass_positions(wm.SCALE_MAX)
    assert positions[5] == 5 * wm.SCALE_MAX
    assert wm.integer_part(positions[-1]) + 2 < wm.TAIL_SAMPLE


# Correlator sums

def test_correlator_against_direct_sum(taps):
    rng = np.random.default_rng(3)
    y = rng.integers(-32768, 32768, size=(wm.PASS_OUTPUTS, 2))
    sums = wm.correlate(y, taps)
    yc = y[:, 0].astype(complex) + 1j * y[:, 1]
    rc = taps[:, 0].astype(complex) + 1j * taps[:, 1]
    for lag in (0, 1, 31, 62, 63):
        for name, part in (("up", slice(0, 1024)), ("down", slice(1024, 2048))):
            t = np.arange(2048)[part]
            direct = np.sum(yc[lag + t] * np.conj(rc[t]))
            assert sums[name][0][lag] == int(direct.real)
            assert sums[name][1][lag] == int(direct.imag)


def test_correlator_fits_36_bits(taps):
    y = np.where(np.asarray(taps) >= 0, 32767, -32768)
    y = np.vstack([y, y])[:wm.PASS_OUTPUTS]
    for acc_i, acc_q in wm.correlate(y, np.asarray(taps)).values():
        assert np.abs(acc_i).max() < 2 ** 35 and np.abs(acc_q).max() < 2 ** 35


def test_correlator_is_the_same_for_every_taps_schedule(taps, workload_samples):
    outputs = wm.resample_snapshot(workload_samples, wm.to_scale(1.01))
    expected = wm.correlate(outputs, taps)
    for lanes in (2, 3, 4, 5, 6, 8):
        up = np.zeros((64, 2), dtype=np.int64)
        down = np.zeros((64, 2), dtype=np.int64)
        extra = np.zeros((lanes, 2), dtype=np.int64)
        groups = -(-64 // lanes)
        needed = (groups - 1) * lanes + 2047 + lanes + 1
        y = wm.resample_snapshot(workload_samples, wm.to_scale(1.01), needed)
        assert np.array_equal(y[:wm.PASS_OUTPUTS], outputs)
        for g in range(groups):
            m = np.arange(g * lanes, g * lanes + 2047 + lanes)
            for j in range(lanes):
                lag = g * lanes + j
                t = m - lag
                use = (t >= 0) & (t <= 2047)
                mi, ti = m[use], t[use]
                re = y[mi, 0] * taps[ti, 0] + y[mi, 1] * taps[ti, 1]
                im = y[mi, 1] * taps[ti, 0] - y[mi, 0] * taps[ti, 1]
                if lag >= 64:
                    extra[j] = (re.sum(), im.sum())
                    continue
                for target, mask in ((up, ti < 1024), (down, ti >= 1024)):
                    target[lag] = (re[mask].sum(), im[mask].sum())
        for name, target in (("up", up), ("down", down)):
            assert np.array_equal(target[:, 0], expected[name][0]), f"TAPS {lanes} {name}"
            assert np.array_equal(target[:, 1], expected[name][1]), f"TAPS {lanes} {name}"
        print(f"TAPS {lanes}: {groups} groups, same sums")


# Magnitude and peak fit

def test_magnitude_shifts_before_squaring():
    assert wm.magnitudes([(3 << 16) + 65535, -1], [-(2 << 16), 65535]) == [9 + 4, 1]


def test_peak_fit_on_parabola():
    for vertex in (1.0, 7.3, 20.5, 31.75, 44.01, 61.6):
        mag = [int(2 ** 36 - 2 ** 28 * (lag - vertex) ** 2) for lag in range(64)]
        peak = wm.fit_peak(mag, 256)
        assert peak.valid
        assert abs(peak.peak - vertex * 65536) <= 1, (vertex, peak.peak / 65536)


def test_peak_fit_lowest_lag_on_ties_and_edges():
    mag = [0] * 64
    mag[10] = mag[40] = 100 << 16
    peak = wm.fit_peak(mag, 1)
    assert peak.lag == 10 and peak.peak == 10 << 16 and peak.valid

    for edge in (0, 63):
        mag = [lag for lag in range(64)] if edge == 63 else [64 - lag for lag in range(64)]
        peak = wm.fit_peak([m << 24 for m in mag], 0)
        assert peak.lag == edge and not peak.valid and peak.peak == edge << 16

    empty = wm.fit_peak([0] * 64, 0)
    assert empty.lag == 0 and not empty.valid and empty.peak == 0


def test_threshold_is_strict():
    mag = [0] * 64
    mag[20] = 256 << 16
    assert not wm.fit_peak(mag, 256).valid
    mag[20] += 1
    assert wm.fit_peak(mag, 256).valid
    assert wm.fit_peak(mag, 256).mag_register == 1


# Scale correction

def test_scale_clamp():
    assert wm.clamp_scale(0) == wm.SCALE_MIN
    assert wm.clamp_scale(1 << 32) == wm.SCALE_MAX
    assert wm.correct_scale(wm.ONE, 63 << 16, 32767) == wm.SCALE_MAX
    assert wm.correct_scale(wm.ONE, -(63 << 16), 32767) == wm.SCALE_MIN
    assert abs(wm.from_scale(wm.SCALE_MIN) - 0.97) < 1e-9
    assert abs(wm.from_scale(wm.SCALE_MAX) - 1.03) < 1e-9


def test_scale_correction_against_float():
    rng = np.random.default_rng(4)
    for _ in range(2000):
        scale = int(rng.integers(wm.SCALE_MIN, wm.SCALE_MAX))
        error = int(rng.integers(-(20 << 16), 20 << 16))
        gain = int(rng.integers(-32768, 32768))
        result = wm.correct_scale(scale, error, gain & 0xFFFF)
        exact = scale * (1 + error * gain * 2.0 ** -40)
        if wm.SCALE_MIN < exact < wm.SCALE_MAX:
            assert abs(result - exact) <= 2


def test_separation_uses_signed_nominal():
    assert wm.separation_error(10 << 16, 12 << 16, 0xFFF0) == (2 << 16) + (16 << 8)
    assert wm.timing_offset(-3, 0) == -2


# Sequencer pass loop

def test_refine_clamps_scale_init(taps, workload_samples):
    registers = wm.Registers(scale_init=0x7FFFFFFF, det_threshold=0xFFFF)
    result = wm.refine(workload_samples, taps, registers)
    assert result.passes[0].scale == wm.SCALE_MAX
    assert result.outcome == wm.NO_PREAMBLE and result.scale == wm.SCALE_MAX


def test_refine_outcomes(taps, workload_samples):
    locked = wm.refine(workload_samples, taps, gc.TUNED)
    assert locked.outcome == wm.LOCK and len(locked.passes) <= 6
    assert abs(wm.from_scale(locked.scale) - 1.012) < 3e-4
    assert locked.scale == locked.last.scale

    never = wm.refine(workload_samples, taps, wm.Registers(**{**gc.TUNED.__dict__, "settle": 0}))
    assert never.outcome == wm.NOT_SETTLED and len(never.passes) == 6
    last = never.last
    error = wm.separation_error(last.up.peak, last.down.peak, 0)
    assert never.scale == wm.correct_scale(last.scale, error, gc.TUNED.fine_gain)

    with pytest.raises(ValueError):
        wm.refine(workload_samples[:2180], taps, gc.TUNED)


def test_tuned_registers_lock_across_the_range(taps):
    for scale in (0.97, 0.985, 1.0, 1.015, 1.03):
        samples = gc.Signal(f"range/{scale}", 2400, scale, 31).samples()
        for init in (1.0, 0.985, 1.015):
            result = wm.refine(samples, taps, wm.Registers(**{**gc.TUNED.__dict__,
                                                               "scale_init": wm.to_scale(init)}))
            if result.outcome != wm.NO_PREAMBLE:
                break
        print(f"scale {scale}: {result.summary()} from {init}")
        assert result.outcome == wm.LOCK
        assert abs(wm.from_scale(result.scale) / scale - 1) < 3e-4


# Stream positions and output

def test_stream_start_formula():
    for offset, scale in ((30 << 16, wm.ONE), (int(61.3 * 65536), wm.SCALE_MIN), (int(60.9 * 65536), wm.SCALE_MAX)):
        start = wm.stream_start(offset, scale)
        exact = (offset / 65536 + 2048) * scale
        assert start <= exact < start + 1
        assert wm.stream_positions(offset, scale, 3)[2] == start + 2 * scale


def test_stream_length_waits_for_sample_i_plus_2():
    samples = np.zeros((3000, 2), dtype=np.int64)
    for offset, scale in ((31 << 16, wm.to_scale(1.012)), (0, wm.SCALE_MIN), (63 << 16, wm.SCALE_MAX)):
        count = wm.stream_length(len(samples), offset, scale)
        positions = wm.stream_positions(offset, scale, count + 1)
        assert wm.integer_part(positions[count - 1]) + 2 <= len(samples) - 1
        assert wm.integer_part(positions[count]) + 2 == len(samples)
        assert len(wm.stream(samples, offset, scale)) == count


def test_stream_recovers_the_payload(taps):
    signal = gc.Signal("payload_check", 3200, 1.008, 31)
    result = wm.refine(signal.samples(), taps, gc.TUNED)
    assert result.outcome == wm.LOCK
    clean = gc.Signal(signal.name, signal.count, signal.scale, signal.start, noise=0).samples()
    out = wm.stream(clean, result.offset, result.scale)
    symbols = gc.qpsk_symbols(signal.count // gc.SYMBOL_PERIOD + 1, f"{signal.name}/payload")
    ideal = gc.SAMPLE_AMPLITUDE * gc.PAYLOAD_AMPLITUDE * gc.qpsk(np.arange(len(out)), symbols)
    error = out[:, 0] + 1j * out[:, 1] - ideal
    evm = 20 * np.log10(np.sqrt(np.mean(np.abs(error) ** 2) / np.mean(np.abs(ideal) ** 2)))
    print(f"stream error vector magnitude {evm:.1f} dB over {len(out)} samples")
    assert evm < -15


def test_stream_across_three_ring_laps():
    rng = np.random.default_rng(5)
    samples = rng.integers(-20000, 20000, size=(8400, 2))
    out = wm.stream(samples, 31 << 16, wm.ONE)
    assert len(out) > 3 * 2048
    assert np.array_equal(out, samples[2079:2079 + len(out)])


def test_snapshot_stream_is_the_snapshot():
    rng = np.random.default_rng(6)
    samples = rng.integers(-32768, 32768, size=(2048, 2))
    assert np.array_equal(wm.snapshot_stream(samples), samples)


# Word packing

def test_packing_round_trip():
    for i, q in ((0, 0), (-1, 1), (-32768, 32767), (12345, -23456)):
        word = wm.pack_sample(i, q)
        assert word >> 16 == q & 0xFFFF and wm.unpack_sample(word) == (i, q)
    for i, q in ((-128, 127), (5, -6)):
        word = wm.pack_tap(i, q)
        assert word >> 8 == i & 0xFF and wm.unpack_tap(word) == (i, q)


# Generated cases

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


@pytest.mark.parametrize("case", gc.cases(), ids=lambda case: case.name)
def test_cases_are_current(case, taps):
    folder = CASES / case.name
    if not folder.is_dir():
        pytest.fail(f"{folder} is missing, run model/generate_cases.py")
    params = read_hex(folder / "params.hex")
    samples = [wm.unpack_sample(w) for w in read_hex(folder / "samples.hex")]
    assert np.array_equal(np.array(samples), case.signal.samples())
    assert [wm.unpack_tap(w) for w in read_hex(folder / "reference.hex")] == [tuple(t) for t in taps]

    registers = wm.Registers(*params[3:9])
    result = wm.refine(np.array(samples), taps, registers)
    assert params[0] == 1 and params[1] == case.spacing and params[2] == len(samples)
    assert params[9:17] == [result.outcome, len(result.passes), result.scale,
                            result.offset & 0xFFFFFFFF, result.last.up.peak & 0xFFFFFFFF,
                            result.last.down.peak & 0xFFFFFFFF, result.last.up.mag_register,
                            result.last.down.mag_register]
    assert params[20:] == [0] * 12
    stream_words = read_hex(folder / "stream.hex")
    assert params[17] == len(stream_words)
    if result.outcome == wm.LOCK:
        out = wm.stream(np.array(samples), result.offset, result.scale)
        assert stream_words == [wm.pack_sample(i, q) for i, q in out]
    else:
        assert stream_words == []
    assert read_hex(folder / "passes.hex") == [w for p in result.passes for w in p.words()]
