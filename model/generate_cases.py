#!/usr/bin/env python3
"""Wombat-DSA test case generator"""

import argparse
import os
import sys
import zlib
from dataclasses import dataclass, field, replace
from pathlib import Path

# Keep BLAS to one thread, because the generator runs beside other jobs
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import wombat_model as wm  # noqa: E402

CHIRP_LENGTH = 1024
CHIRP_SWEEP = 0.15
SAMPLE_AMPLITUDE = 12000
TAP_AMPLITUDE = 127
NOISE_SIGMA = 3000
SYMBOL_PERIOD = 4
ROLLOFF = 0.25
PULSE_SPAN = 6
PAYLOAD_AMPLITUDE = 0.7


def seed(label):
    return zlib.crc32(label.encode())


# Preamble and payload as functions of continuous time in transmit samples

def chirp(t):
    t = np.asarray(t, dtype=np.float64)
    up = t < CHIRP_LENGTH
    local = np.where(up, t, t - CHIRP_LENGTH)
    rate = CHIRP_SWEEP / CHIRP_LENGTH
    cycles = -0.5 * CHIRP_SWEEP * local + 0.5 * rate * local ** 2
    cycles = np.where(up, cycles, -cycles)
    return np.exp(2j * np.pi * cycles)


def raised_cosine(t):
    x = np.asarray(t, dtype=np.float64) / SYMBOL_PERIOD
    edge = np.isclose(np.abs(2 * ROLLOFF * x), 1.0)
    safe = np.where(edge, 0.0, x)
    pulse = np.sinc(safe) * np.cos(np.pi * ROLLOFF * safe) / (1 - (2 * ROLLOFF * safe) ** 2)
    return np.where(edge, np.pi / 4 * np.sinc(1 / (2 * ROLLOFF)), pulse)


def qpsk_symbols(count, label):
    rng = np.random.default_rng(seed(label))
    bits = rng.integers(0, 2, size=(count, 2))
    return ((2 * bits[:, 0] - 1) + 1j * (2 * bits[:, 1] - 1)) / np.sqrt(2)


def qpsk(u, symbols):
    u = np.asarray(u, dtype=np.float64)
    nearest = np.floor(u / SYMBOL_PERIOD).astype(np.int64)
    signal = np.zeros(u.shape, dtype=np.complex128)
    for step in range(-PULSE_SPAN, PULSE_SPAN + 2):
        index = nearest + step
        inside = (index >= 0) & (index < len(symbols))
        weight = raised_cosine(u - index * SYMBOL_PERIOD)
        signal += np.where(inside, symbols[np.clip(index, 0, len(symbols) - 1)] * weight, 0)
    return signal


def preamble_payload(t, symbols):
    t = np.asarray(t, dtype=np.float64)
    preamble = (t >= 0) & (t < wm.REF_TAPS)
    payload = t >= wm.REF_TAPS
    signal = np.zeros(t.shape, dtype=np.complex128)
    signal[preamble] = chirp(t[preamble])
    signal[payload] = PAYLOAD_AMPLITUDE * qpsk(t[payload] - wm.REF_TAPS, symbols)
    return signal


def reference_taps():
    """Chirp taps under a Hann weight, which keeps one smooth peak when the scale is off."""
    t = np.arange(wm.REF_TAPS)
    weight = 0.5 - 0.5 * np.cos(2 * np.pi * ((t % CHIRP_LENGTH) + 0.5) / CHIRP_LENGTH)
    values = chirp(t) * weight * TAP_AMPLITUDE
    taps = np.stack([np.round(values.real), np.round(values.imag)], axis=1)
    return np.clip(taps, -128, 127).astype(np.int64)


@dataclass
class Signal:
    """Received snapshot: the preamble starts at input sample `start` and is scaled by `scale`."""
    name: str
    count: int
    scale: float
    start: int
    noise: float = NOISE_SIGMA
    preamble: bool = True

    def samples(self):
        n = np.arange(self.count, dtype=np.float64)
        signal = np.zeros(self.count, dtype=np.complex128)
        if self.preamble:
            symbols = qpsk_symbols(self.count // SYMBOL_PERIOD + 1, f"{self.name}/payload")
            signal = SAMPLE_AMPLITUDE * preamble_payload((n - self.start) / self.scale, symbols)
        if self.noise:
            rng = np.random.default_rng(seed(f"{self.name}/noise"))
            noise = rng.normal(0, self.noise, (self.count, 2))
            signal = signal + noise[:, 0] + 1j * noise[:, 1]
        words = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1)
        return np.clip(words, -32768, 32767).astype(np.int64)


# Register settings

TUNED = wm.Registers(
    scale_init=wm.ONE,
    coarse_gain=16384,
    fine_gain=14336,
    sep_nominal=0,
    det_threshold=256,
    settle=0x2000,
)

FAST = 2
SLOW = 128
STEADY = 12


def payload_count(scale, start, outputs):
    """Samples needed for `outputs` stream samples after a preamble at `start`."""
    return int(np.ceil((wm.SNAPSHOT + outputs) * scale + start)) + 3


def lag_start(lag, scale):
    return int(round(lag * scale))


@dataclass
class Case:
    name: str
    purpose: str
    signal: Signal
    registers: wm.Registers = field(default_factory=lambda: TUNED)
    spacing: int = FAST
    expect: int = wm.LOCK
    snapshot: bool = False


def with_init(registers, scale):
    return replace(registers, scale_init=wm.to_scale(scale))


def cases():
    workload_scale = 1.012
    listed = [
        Case("workload", "sustained workload: refine from 1.0 and stream about 1,000 samples",
             Signal("workload", payload_count(workload_scale, 31, 1000), workload_scale,
                    lag_start(31, workload_scale)),
             snapshot=True),
    ]

    # Stream start near the top of the lag window
    for scale, init, lag in ((0.97, 0.975, 61), (1.0, 1.005, 61), (wm.from_scale(wm.SCALE_MAX), 1.03, 60)):
        tag = f"{round(scale * 1000):04d}"
        listed.append(Case(
            f"stream_start_{tag}", f"stream start (OFFSET + 2048) x S at scale {scale:.2f}, preamble near lag {lag}",
            Signal(f"stream_start_{tag}", payload_count(scale, lag_start(lag, scale), 300), scale,
                   lag_start(lag, scale)),
            with_init(TUNED, init)))

    # Peaks at the window edges
    for lag in (0, 63):
        listed.append(Case(
            f"edge_lag_{lag}", f"preamble at lag {lag}, the window edge, so no pass counts",
            Signal(f"edge_lag_{lag}", 2400, 1.0, lag), expect=wm.NO_PREAMBLE))

    # Refinement that never settles
    listed.append(Case(
        "not_settled_settle_0", "SETTLE = 0, so six passes run and the scale keeps moving",
        Signal("not_settled_settle_0", 2400, 1.012, 31), replace(TUNED, settle=0),
        expect=wm.NOT_SETTLED))
    listed.append(Case(
        "not_settled_small_gain", "gains of a quarter and a sixteenth of the tuned value",
        Signal("not_settled_small_gain", 2400, 1.015, 31),
        replace(TUNED, coarse_gain=4096, fine_gain=1024), expect=wm.NOT_SETTLED))

    # Six passes with the input at 512 kS/s, inside the ring's lossless rate at two taps per cycle
    listed.append(Case(
        "not_settled_steady_input", "SETTLE = 0 at 512 kS/s, so the ring must absorb six passes without a drop",
        Signal("not_settled_steady_input", 5000, 1.012, 31), replace(TUNED, settle=0),
        spacing=2 * STEADY, expect=wm.NOT_SETTLED))

    # Snapshots without a preamble
    listed.append(Case(
        "empty_snapshot", "all-zero input, every magnitude 0 and both peaks at lag 0",
        Signal("empty_snapshot", 2400, 1.0, 0, noise=0, preamble=False), expect=wm.NO_PREAMBLE))
    listed.append(Case(
        "noise_only", "noise alone stays below DET_THRESHOLD",
        Signal("noise_only", 2400, 1.0, 0, preamble=False), expect=wm.NO_PREAMBLE))

    # Three laps of the payload ring
    ring_scale = 1.007
    listed.append(Case(
        "ring_laps", "stream of more than three ring laps with a negative SEP_NOMINAL",
        Signal("ring_laps", 8400, ring_scale, lag_start(31, ring_scale)),
        replace(TUNED, sep_nominal=0xFFF0), spacing=STEADY))

    # Slow input with the pass reading up to sample 2175
    slow_scale = wm.from_scale(wm.SCALE_MAX)
    listed.append(Case(
        "slow_rate_lag_62", "96 kS/s, scale 1.03 and the preamble near lag 62, so the pass reads the tail",
        Signal("slow_rate_lag_62", payload_count(slow_scale, 64, 200), slow_scale, 64),
        with_init(TUNED, 1.03), spacing=SLOW))

    # Doppler sign pair, a search from 1.0 and the retry on the same samples
    for scale, retry in ((1.025, 1.015), (0.975, 0.985)):
        tag = f"{round(scale * 1000):04d}"
        signal = Signal(f"doppler_{tag}", payload_count(scale, 31, 300), scale, 31)
        listed.append(Case(
            f"doppler_{tag}_search", f"scale {scale} from 1.0, the down-chirp peak leaves the window",
            signal, with_init(TUNED, 1.0), expect=wm.NO_PREAMBLE))
        listed.append(Case(
            f"doppler_{tag}_retry", f"the same samples refined again from {retry}",
            signal, with_init(TUNED, retry)))
    return listed


# Case files

def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{int(v) & mask:0{digits}x}\n" for v in values))


def params(case, samples, result, stream_words):
    regs = case.registers
    words = [0] * 32
    words[0:9] = [1, case.spacing, len(samples), regs.scale_init, regs.coarse_gain & 0xFFFF,
                  regs.fine_gain & 0xFFFF, regs.sep_nominal & 0xFFFF, regs.det_threshold & 0xFFFF,
                  regs.settle & 0xFFFF]
    last = result.last
    words[9:20] = [result.outcome, len(result.passes), result.scale, result.offset, last.up.peak,
                   last.down.peak, last.up.mag_register, last.down.mag_register, len(stream_words),
                   wm.to_scale(case.signal.scale), case.signal.start]
    return words


def build(case, taps, folder):
    samples = case.signal.samples()
    result = wm.refine(samples, taps, case.registers)
    if result.outcome != case.expect:
        raise RuntimeError(f"{case.name}: expected {wm.OUTCOME_NAMES[case.expect]}, model gives {result.summary()}")

    outputs = np.zeros((0, 2), dtype=np.int64)
    if result.outcome == wm.LOCK:
        outputs = wm.stream(samples, result.offset, result.scale)
    stream_words = [wm.pack_sample(i, q) for i, q in outputs]

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "params.hex", params(case, samples, result, stream_words), 8)
    write_hex(folder / "samples.hex", [wm.pack_sample(i, q) for i, q in samples], 8)
    write_hex(folder / "reference.hex", [wm.pack_tap(i, q) for i, q in taps], 4)
    write_hex(folder / "stream.hex", stream_words, 8)
    write_hex(folder / "passes.hex", [w for p in result.passes for w in p.words()], 8)
    snapshot = folder / "snapshot.hex"
    if case.snapshot:
        dump = wm.snapshot_stream(samples)
        write_hex(snapshot, [wm.pack_sample(i, q) for i, q in dump], 8)
    elif snapshot.exists():
        snapshot.unlink()
    return result, len(samples), len(stream_words)


README_HEAD = """\
Generated test cases
====================

Every file in this folder is written by ``model/generate_cases.py`` from the
bit-exact model in ``model/wombat_model.py``. Do not edit them by hand:
change the generator and run ``python3 model/generate_cases.py`` again. The
signals, the register settings and the file format are described in the
model's user guide (``doc/model.rst``).

Every expected value assumes that no input sample is dropped (FLAGS.OVF_IN
stays 0). That holds when the samples are sent back to back at the listed
strobe spacing from ARM on and START is issued before sample 2180 arrives.

"""


def readme(rows):
    header = ("Case", "Outcome", "Passes", "True scale", "Start", "Spacing", "Samples", "Stream", "Purpose")
    table = [header] + rows
    widths = [max(len(str(row[col])) for row in table) for col in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return README_HEAD + "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the Wombat-DSA test cases")
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--only", nargs="*", help="case names to write")
    args = parser.parse_args()

    taps = reference_taps()
    rows = []
    for case in cases():
        if args.only and case.name not in args.only:
            continue
        result, count, streamed = build(case, taps, args.output / case.name)
        print(f"{case.name:24s} {result.summary()}, {count} samples, {streamed} stream samples", flush=True)
        rows.append((case.name, wm.OUTCOME_NAMES[result.outcome], len(result.passes), f"{case.signal.scale:.4f}",
                     case.signal.start, case.spacing, count, streamed, case.purpose))
    if not args.only:
        (args.output / "README.rst").write_text(readme(rows))
    print(f"wrote {len(rows)} cases to {args.output}")


if __name__ == "__main__":
    main()
