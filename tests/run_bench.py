#!/usr/bin/env python3
"""Build the Wombat-DSA testbench and run each of its runs"""

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "bench"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    ROOT / "tb" / "wombat_pool_sram_model.sv",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# Warnings that the kit's models and pad wrappers raise, none of which stops a run
QUIET = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ZERODLY", "-Wno-ASSIGNIN"]


def design():
    return json.loads((ROOT / "design.json").read_text())


def source_list(config, extra):
    files = [str(path) for path in KIT_MODELS]
    files += [str(ROOT / name) for name in config["files"] + config["bench"]["files"]]
    files += [str(Path(name).resolve()) for name in extra]
    return files


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build_verilator(config, files, jobs):
    folder = BUILD / "verilator"
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", *QUIET, "--top", config["bench"]["top"],
               "-Mdir", str(folder), "-o", "wombat_tb", "-j", str(jobs), *files]
    print(f"build: verilator, {len(files)} files", flush=True)
    started = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:20]))
        print(f"build failed, see {BUILD / 'build.log'}")
        return None
    print(f"build: done in {time.monotonic() - started:.0f} s", flush=True)
    return [str(folder / "wombat_tb")]


def tool_setting(name):
    """A variable of the tool layer's make include, where the simulator is named."""
    for line in (ROOT / "tools" / "tools.mk").read_text().splitlines():
        key, _, value = line.partition(":=")
        if key.strip() == name:
            return value.strip()
    return None


def four_state_command(config, files):
    listing = BUILD / "four_state_files.f"
    listing.write_text("".join(f"{name}\n" for name in files))
    command = tool_setting("BENCH_SIM")
    if command:
        return command.replace("$(FILES)", str(listing)).replace("$(TOP)", config["bench"]["top"]).split()
    return [tool_setting("SIM_TOOL"), "sim", "-DFUNCTIONAL", "-f", str(listing), "--top", config["bench"]["top"]]


def verdict(text, code):
    """A run passes when its last line of its own is BENCH PASS and nothing failed."""
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    failed = [line for line in lines if "BENCH FAIL" in line]
    if code == 0 and lines and lines[-1].strip() == "BENCH PASS" and not failed:
        return True, ""
    reason = failed[0] if failed else (lines[-1] if lines else "no output")
    return False, reason.strip()


def run_one(command, plusargs, period, timeout):
    name = run_name(plusargs)
    log = BUILD / "logs" / f"{name.replace('=', '_').replace(',', '_')}.log"
    words = command + plusargs.split() + [f"+period_ns={period}"]
    started = time.monotonic()
    try:
        result = subprocess.run(words, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        text, code = (expired.stdout or b"").decode(errors="replace") + f"\ntimed out after {timeout} s\n", -1
    seconds = time.monotonic() - started
    log.write_text(text)
    passed, reason = verdict(text, code)
    return name, passed, reason, seconds, log


def main():
    parser = argparse.ArgumentParser(description="Build the testbench and run its runs")
    parser.add_argument("--simulator", choices=["verilator", "four-state"], default="verilator",
                        help="Verilator, or the four-state simulator named in tools/tools.mk")
    parser.add_argument("--only", nargs="*", help="run names or test names to run")
    parser.add_argument("--runs", nargs="*", help="plusargs entries to run instead of those in design.json")
    parser.add_argument("--jobs", type=int, default=4, help="parallel runs and build jobs (at most 4)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    parser.add_argument("--no-build", action="store_true", help="reuse the last Verilator build")
    parser.add_argument("--extra", nargs="*", default=[], help="more source files, for example a netlist")
    args = parser.parse_args()
    jobs = max(1, min(args.jobs, 4))

    config = design()
    period = config["clocks"][0]["period_ns"]
    runs = args.runs or config["bench"]["plusargs"]
    if args.only:
        runs = [r for r in runs if run_name(r) in args.only or run_name(r).split(",")[0].split("=")[-1] in args.only]
    (BUILD / "logs").mkdir(parents=True, exist_ok=True)

    files = source_list(config, args.extra)
    if args.simulator == "verilator":
        command = [str(BUILD / "verilator" / "wombat_tb")] if args.no_build else build_verilator(config, files, jobs)
        if command is None:
            print(f"0 passed, {len(runs)} failed")
            return 1
    else:
        command = four_state_command(config, files)

    print(f"running {len(runs)} runs in {args.simulator}, {jobs} at a time", flush=True)
    started = time.monotonic()
    results = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, command, plusargs, period, args.timeout) for plusargs in runs]
        for future in futures:
            name, passed, reason, seconds, log = future.result()
            results.append((name, passed, seconds))
            state = "pass" if passed else "FAIL"
            print(f"{state}  {name:28s} {seconds:6.1f} s  {'' if passed else reason}", flush=True)
            if not passed:
                print(f"      log: {log.relative_to(ROOT)}")

    wall = time.monotonic() - started
    total = sum(seconds for _, _, seconds in results)
    passed = sum(1 for _, ok, _ in results if ok)
    print(f"run time: {total:.1f} s in all, {wall:.1f} s of wall time with {jobs} at a time")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
