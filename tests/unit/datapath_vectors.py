#!/usr/bin/env python3
"""Expected values for the datapath unit benches, from the bit-exact model"""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import wombat_model as wm  # noqa: E402

SEED = 20261222
PASS_SCALES = [wm.SCALE_MIN, wm.ONE, wm.SCALE_MAX, 0x40A3D70A, 0x3F0A3D71]
PASS_OUTPUTS = 2113
STREAM_OUTPUTS = 1500
CORRELATOR_RUNS = 4
SEQUENCER_RUNS = 400
WRAP_SAMPLES = 70000


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{int(v) & mask:0{digits}x}\n" for v in values))


def extreme_samples(rng, count):
    """Full-scale corners mixed with uniform values, to reach every intermediate's range."""
    corners = rng.choice([-32768, 32767], size=(count, 2))
    uniform = rng.integers(-32768, 32768, size=(count, 2))
    pick = rng.random((count, 1)) < 0.5
    return np.where(pick, corners, uniform).astype(np.int64)


def pass_outputs(samples, scale):
    return wm.resample_snapshot(samples, scale, PASS_OUTPUTS)


def stream_case(rng, samples):
    """A stream from a random start near the ring's base, with every read inside slots 0 .. 4095."""
    scale = int(rng.integers(wm.SCALE_MIN, wm.SCALE_MAX + 1))
    offset = int(rng.integers(0, 63 << 16))
    start = wm.stream_start(offset, scale)
    positions = [start + k * scale for k in range(STREAM_OUTPUTS)]
    numbers = wm.window_numbers(positions)
    assert numbers.max() < wm.POOL_SLOTS
    windows = samples[numbers]
    return scale, start, wm.resample(windows, positions)


def correlator_run(rng, index):
    """Pass outputs and taps for one correlator run; the first runs drive the sums to their limits."""
    if index == 0:
        outputs = np.full((PASS_OUTPUTS, 2), -32768, dtype=np.int64)
        taps = np.full((wm.REF_TAPS, 2), -128, dtype=np.int64)
    elif index == 1:
        outputs = np.tile(np.array([[32767, -32768]], dtype=np.int64), (PASS_OUTPUTS, 1))
        taps = np.tile(np.array([[127, -128]], dtype=np.int64), (wm.REF_TAPS, 1))
    else:
        outputs = extreme_samples(rng, PASS_OUTPUTS)
        taps = rng.integers(-128, 128, size=(wm.REF_TAPS, 2)).astype(np.int64)
        shift = int(rng.integers(1, 62))
        outputs[shift:shift + wm.REF_TAPS] += 64 * taps
        outputs = np.clip(outputs, -32768, 32767)
    sums = wm.correlate(outputs, taps)
    peaks = []
    for name in ("up", "down"):
        acc_i, acc_q = sums[name]
        assert max(abs(int(v)) for v in np.concatenate([acc_i, acc_q])) < (1 << 35)
        peak = wm.fit_peak(wm.magnitudes(acc_i, acc_q), 0)
        peaks += [peak.lag, peak.peak & 0xFFFFFFFF, peak.mag & 0xFFFFFFFFFF]
    return outputs, taps, peaks


def sequencer_run(rng, index):
    """One pass outcome: peaks, settings and what the sequencer must make of them."""
    gains = [-32768, 32767, int(rng.integers(-32768, 32768))]
    up_lag = int(rng.choice([0, 63] + list(range(1, 63)))) if index % 7 == 0 else int(rng.integers(1, 63))
    down_lag = int(rng.integers(1, 63))
    up_delta = int(rng.integers(-32768, 32769)) if 1 <= up_lag <= 62 else 0
    down_delta = int(rng.integers(-32768, 32769))
    up_peak = (up_lag << 16) + up_delta
    down_peak = (down_lag << 16) + down_delta
    magnitude_bits = 33 if index % 5 == 0 else 39
    up_mag = int(rng.integers(0, 1 << magnitude_bits))
    down_mag = int(rng.integers(0, 1 << magnitude_bits))
    threshold = int(rng.integers(0, 1 << 16)) if index % 5 == 0 else int(rng.integers(0, 256))
    settle = int(rng.integers(0, 1 << 16)) if index % 3 == 0 or index % 4 == 1 else int(rng.integers(0, 64))
    separation = int(rng.integers(-40 * 256, 40 * 256))
    sep_nominal = separation & 0xFFFF if index % 4 == 1 else int(rng.integers(0, 1 << 16))
    if index % 4 == 1:
        # Put the down peak near its nominal place, so that some passes settle
        candidate = up_peak + (separation << 8) + int(rng.integers(-(1 << 16), 1 << 16))
        if (1 << 16) - 32768 <= candidate <= (62 << 16) + 32768:
            down_peak = candidate
            down_lag = (candidate + 32768) >> 16
    gain = gains[index % 3]
    fine_gain = gains[(index + 1) % 3]
    scale = int(rng.integers(wm.SCALE_MIN - (1 << 24), wm.SCALE_MAX + (1 << 24)))
    used = wm.clamp_scale(scale)

    valid = 1 <= up_lag <= 62 and 1 <= down_lag <= 62 and up_mag > (threshold << 16) and down_mag > (threshold << 16)
    offset = wm.timing_offset(up_peak, down_peak)
    error = wm.separation_error(up_peak, down_peak, sep_nominal)
    second = 0
    if not valid:
        outcome, result = wm.NO_PREAMBLE, used
    elif abs(error) < settle:
        outcome, result = wm.LOCK, wm.stream_start(offset, used)
    else:
        outcome, result = wm.NOT_SETTLED, wm.correct_scale(used, error, gain)
        second = wm.correct_scale(result, error, fine_gain)
    return [scale, gain & 0xFFFF, fine_gain & 0xFFFF, sep_nominal, threshold, settle, up_lag, up_peak & 0xFFFFFFFF,
            up_mag, down_lag, down_peak & 0xFFFFFFFF, down_mag, outcome, offset & 0xFFFFFFFF, result, second]


def wrap_case(folder):
    """A case whose stream runs past sample 65,535, where the sample count wraps."""
    sys.path.insert(0, str(ROOT / "model"))
    import generate_cases as gc  # noqa: E402

    scale = 1.007
    case = gc.Case("wrap", "stream across the 16-bit sample count",
                   gc.Signal("wrap", WRAP_SAMPLES, scale, gc.lag_start(31, scale)), spacing=gc.STEADY)
    result, count, streamed = gc.build(case, gc.reference_taps(), folder)
    print(f"wrap case: {result.summary()}, {count} samples, {streamed} stream samples", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the datapath unit bench vectors")
    parser.add_argument("output", type=Path)
    parser.add_argument("--wrap", action="store_true", help="also write the case that wraps the sample count")
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)

    # Write the resampler's pool, pass scales and stream
    samples = extreme_samples(rng, wm.POOL_SLOTS)
    write_hex(args.output / "pool.hex", [wm.pack_sample(i, q) for i, q in samples], 8)
    write_hex(args.output / "pass_scales.hex", PASS_SCALES, 8)
    for index, scale in enumerate(PASS_SCALES):
        outputs = pass_outputs(samples, scale)
        write_hex(args.output / f"pass_{index}.hex", [wm.pack_sample(i, q) for i, q in outputs], 8)
        print(f"pass vectors {index}: scale 0x{scale:08x}, {len(outputs)} outputs", flush=True)
    scale, start, outputs = stream_case(rng, samples)
    write_hex(args.output / "stream_params.hex", [scale, start >> 32, start & 0xFFFFFFFF, len(outputs)], 8)
    write_hex(args.output / "stream.hex", [wm.pack_sample(i, q) for i, q in outputs], 8)
    print(f"stream vectors: scale 0x{scale:08x}, start 0x{start:012x}, {len(outputs)} outputs", flush=True)

    # Write the correlator and peak runs
    for index in range(CORRELATOR_RUNS):
        outputs, taps, peaks = correlator_run(rng, index)
        write_hex(args.output / f"corr_outputs_{index}.hex", [wm.pack_sample(i, q) for i, q in outputs], 8)
        write_hex(args.output / f"corr_taps_{index}.hex", [wm.pack_tap(i, q) for i, q in taps], 4)
        write_hex(args.output / f"corr_peaks_{index}.hex", peaks, 10)
        print(f"correlator vectors {index}: up lag {peaks[0]}, down lag {peaks[3]}", flush=True)

    # Write one pass outcome for each sequencer run
    words = [w for index in range(SEQUENCER_RUNS) for w in sequencer_run(rng, index)]
    write_hex(args.output / "sequencer.hex", words, 12)
    print(f"sequencer vectors: {SEQUENCER_RUNS} pass outcomes", flush=True)

    if args.wrap:
        wrap_case(args.output / "wrap")


if __name__ == "__main__":
    main()
