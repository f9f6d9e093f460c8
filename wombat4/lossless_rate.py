#!/usr/bin/env python3
"""Lossless input rate during refinement"""

import argparse
import importlib.util
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ADC_PERIOD = 81.38
CLK_PERIOD = 8.333
TAIL_SAMPLE = 2180
SAMPLES = 4600
PASSES = 6
RING_FREE = 1915
PASS_BUDGET = 35000

# Failures that follow from a dropped sample: the flag, its pin and the stream read from the shifted ring
OVERFLOW_FAILURES = [
    "after a stream that drains the ring",
    "pin ovf_in after the stream",
    "FLAGS.OVF_IN with",
]
STREAM_FAILURES = [
    ": output sample ",
    " stream samples arrived",
    "stream samples after the last expected one",
    ": extra output sample",
]


@dataclass
class Result:
    spacing: int
    period: float
    passes: int = 0
    locked: bool = False
    overflow: bool = False
    pass_cycles: float = 0.0
    taps: int = 0
    judged: bool = False
    reason: str = ""
    log: Path = None

    @property
    def rate(self):
        """Input rate in MS/s, taken to the nominal core clock"""
        return 1.0e3 / (ADC_PERIOD * self.spacing) * self.period / CLK_PERIOD


def say(text):
    print(f"lossless rate: {text}", flush=True)


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def write_cases(source, folder, spacings):
    generator = load(source / "model" / "generate_cases.py", "generate_cases")
    model = generator.wm
    taps = generator.reference_taps()
    scale = 1.012
    signal = generator.Signal("steady_input_lock", SAMPLES, scale, generator.lag_start(31, scale))
    registers = replace(generator.TUNED, coarse_gain=16384, fine_gain=2048)

    # Set SETTLE between the errors of passes 5 and 6, so that the model locks in pass 6 exactly
    trial = model.refine(signal.samples(), taps, replace(registers, settle=0))
    errors = [abs(model.separation_error(p.up.peak, p.down.peak, 0)) for p in trial.passes]
    if len(errors) != PASSES or errors[-1] >= min(errors[:-1]):
        say(f"FAIL the signal does not converge over {PASSES} passes (errors {errors})")
        sys.exit(1)
    settle = (errors[-1] + min(errors[:-1])) // 2
    registers = replace(registers, settle=settle)
    say(f"separation errors {', '.join(map(str, errors))}, SETTLE {settle}")

    for spacing in spacings:
        case = generator.Case(f"steady_input_lock_{spacing}", f"six passes to LOCK, one sample every {spacing} cycles",
                              signal, registers, spacing=spacing, expect=model.LOCK)
        result, count, streamed = generator.build(case, taps, folder / "cases" / case.name)
        if len(result.passes) != PASSES:
            say(f"FAIL {case.name}: {result.summary()}")
            sys.exit(1)
        say(f"wrote {case.name}: {result.summary()}, {count} samples, {streamed} stream samples")


def build_bench(source, folder, jobs):
    runner = load(source / "tests" / "run_bench.py", "run_bench")
    runner.ROOT = ROOT
    runner.BUILD = folder / "bench"
    runner.BUILD.mkdir(parents=True, exist_ok=True)
    config = json.loads((source / "design.json").read_text())
    command = runner.build_verilator(config, runner.source_list(config, []), jobs)
    if command is None:
        sys.exit(1)
    return command[0]


def judge(result, text):
    lines = text.splitlines()
    failures = [line for line in lines if "BENCH FAIL" in line and "checks failed" not in line]
    finished = any(line.strip() == "BENCH PASS" or "checks failed" in line for line in lines)
    feed = re.search(r"\[\s*([\d.]+) ns\] feed \d+ samples, one every (\d+) adc_clk cycles", text)
    done = re.search(r"\[\s*([\d.]+) ns\] \S+: DONE", text)
    status = re.search(r": STATUS ([0-9a-f]{4}), SCALE", text)
    version = re.search(r"VERSION [0-9a-f]{4}: (\d+) correlator taps", text)
    if not (finished and feed and done and status and version):
        result.reason = "the run ended before the refinement was checked"
        return
    if int(feed.group(2)) != result.spacing:
        result.reason = f"the bench fed one sample every {feed.group(2)} cycles"
        return

    word = int(status.group(1), 16)
    result.taps = int(version.group(1))
    result.passes = (word >> 12) & 7
    result.locked = (word >> 8) & 7 == 1
    if result.passes != PASSES or not result.locked:
        result.reason = f"{result.passes} passes, STATUS {word:04x}, not six passes to LOCK"
        return
    tail = float(feed.group(1)) + (TAIL_SAMPLE * result.spacing + 1) * ADC_PERIOD
    result.pass_cycles = (float(done.group(1)) - tail) / result.passes / result.period

    # Judge the overflow only where every failure follows from it
    flagged = [line for line in failures if any(key in line for key in OVERFLOW_FAILURES)]
    other = [line for line in failures
             if not any(key in line for key in OVERFLOW_FAILURES + STREAM_FAILURES)]
    if other:
        result.reason = other[0].split("BENCH FAIL", 1)[1].strip()
    elif failures and not flagged:
        result.reason = f"{len(failures)} stream failures without OVF_IN"
    else:
        result.overflow = bool(flagged)
        result.judged = True


def run(binary, folder, spacing, period, timeout):
    name = f"steady_input_lock_{spacing}"
    result = Result(spacing, period)
    result.log = folder / "logs" / f"{name}_{period:.3f}.log"
    plusargs = ["+test=case", f"+case={name}", f"+cases={folder / 'cases'}", "+keep_going", f"+period_ns={period:.3f}"]
    try:
        done = subprocess.run([binary, *plusargs], cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text = done.stdout + done.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + f"\ntimed out after {timeout} s\n"
    result.log.write_text(text)
    judge(result, text)
    return result


def report(result):
    clock = f"clk {result.period:.3f} ns"
    if not result.judged:
        say(f"{result.rate:.4f} MS/s (spacing {result.spacing}, {clock}): NOT JUDGED, {result.reason}, "
            f"see {result.log.relative_to(ROOT) if result.log.is_relative_to(ROOT) else result.log}")
        return
    say(f"{result.rate:.4f} MS/s (spacing {result.spacing}, {clock}): {result.passes} passes, "
        f"overflow {'yes' if result.overflow else 'no'}, about {result.pass_cycles:,.0f} cycles a pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=Path("build/wombat4/src"), help="source copy to simulate")
    parser.add_argument("--folder", type=Path, default=Path("build/wombat4/rate"), help="cases, bench and logs")
    parser.add_argument("--spacings", type=int, nargs="+", default=[13, 12, 11, 10, 9],
                        help="adc_clk cycles between samples at the nominal core clock")
    parser.add_argument("--bisect", type=int, default=5,
                        help="steps between the last lossless and the first overflowing spacing, by the core clock")
    parser.add_argument("--jobs", type=int, default=4, help="parallel simulations (at most 4)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--no-generate", action="store_true", help="reuse the cases in the folder")
    parser.add_argument("--no-build", action="store_true", help="reuse the bench in the folder")
    args = parser.parse_args()
    source = (ROOT / args.source).resolve() if not args.source.is_absolute() else args.source
    folder = (ROOT / args.folder) if not args.folder.is_absolute() else args.folder
    jobs = max(1, min(args.jobs, 4))
    (folder / "logs").mkdir(parents=True, exist_ok=True)

    spacings = sorted(set(args.spacings), reverse=True)
    if not args.no_generate:
        write_cases(source, folder, spacings)
    binary = str(folder / "bench" / "verilator" / "wombat_tb")
    if not args.no_build:
        binary = build_bench(source, folder, jobs)

    # Ladder of spacings at the nominal core clock
    say(f"{len(spacings)} runs at spacings {', '.join(map(str, spacings))}, {jobs} at a time")
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda spacing: run(binary, folder, spacing, CLK_PERIOD, args.timeout), spacings))
    for result in results:
        report(result)

    # Bisect by the core clock, which moves the same ratio of samples to cycles that the spacing does
    judged = [r for r in results if r.judged]
    lossless = [r for r in judged if not r.overflow]
    overflowing = [r for r in judged if r.overflow]
    if lossless and overflowing and args.bisect > 0:
        low = max(lossless, key=lambda r: r.rate)
        high = min(overflowing, key=lambda r: r.rate)
        if low.rate < high.rate:
            spacing = high.spacing
            fast = CLK_PERIOD * low.rate / high.rate
            slow = CLK_PERIOD
            say(f"bisect at spacing {spacing} with the core clock between {fast:.3f} and {slow:.3f} ns")
            for _ in range(args.bisect):
                result = run(binary, folder, spacing, (fast + slow) / 2, args.timeout)
                report(result)
                results.append(result)
                if not result.judged:
                    break
                if result.overflow:
                    slow = result.period
                else:
                    fast = result.period

    # Summary
    judged = [r for r in results if r.judged]
    lossless = [r for r in judged if not r.overflow]
    overflowing = [r for r in judged if r.overflow]
    unjudged = [r for r in results if not r.judged]
    taps = max((r.taps for r in results), default=0)
    if taps:
        bound = RING_FREE / (PASSES * PASS_BUDGET * 4 / taps * CLK_PERIOD) * 1.0e3
        say(f"stated bound at TAPS = {taps}: {bound:.4f} MS/s ({RING_FREE} samples over {PASSES} passes of the budget)")
    best = max(lossless, key=lambda r: r.rate) if lossless else None
    worst = min(overflowing, key=lambda r: r.rate) if overflowing else None
    if best:
        say(f"highest lossless rate: {best.rate:.4f} MS/s (spacing {best.spacing}, clk {best.period:.3f} ns)")
    if worst:
        say(f"lowest rate with an overflow: {worst.rate:.4f} MS/s (spacing {worst.spacing}, clk {worst.period:.3f} ns)")
    if best and worst and best.rate > worst.rate:
        say("FAIL a lossless rate lies above a rate with an overflow")
        return 1
    if unjudged:
        say(f"FAIL {len(unjudged)} of {len(results)} runs could not be judged")
        return 1
    if not best or not worst:
        say("FAIL the rates do not bracket the lossless limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
