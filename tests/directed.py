#!/usr/bin/env python3
"""Directed tests of the snapshot read and stream ready mends, on every level, with and without them"""

import argparse
import importlib.util
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The mends as they went into rtl/, taken out again to show each test failing without its mend
MENDS_FOLDER = ROOT / "tests" / "mends"
WORK = Path("build") / "directed"
PATCH = ROOT / "wombat4_lp" / "tests_directed.patch"
HEADERS = ["wombat_tb_snap_after_refused.svh", "wombat_tb_capture_reset_stream.svh"]
INCLUDE = '`include "wombat_tb_snap_after_refused.svh"'

# Each test and the mend that it needs to pass
TESTS = {"snap_after_refused": "snapshot_read.patch", "capture_reset_stream": "stream_ready.patch"}
MENDS = list(TESTS.values())

# The first failed check of a run that shows the fault. A run that fails in
# any other way, misses its timing, times out or does not build is an error.
FAULTS = {
    "snap_after_refused": re.compile(r"(word \d+ of the frame|refused and \d+ fetched words) across the end of"),
    "capture_reset_stream": re.compile(r"after the capture reset|followed a capture reset|after a capture reset"),
}

LP = Path("build") / "wombat4_lp" / "src"
WOMBAT4 = Path("build") / "wombat4" / "src"
REV2 = Path("build") / "rev2" / "src"
# Copies that the sources scripts write, and the scripts, in the order that they need each other
COPIES = [(REV2, "eco/sources.py"), (WOMBAT4, "wombat4/sources.py"), (LP, "wombat4_lp/sources.py")]

# Name, source copy (None for release 1.0 at the root), mends taken out, TAPS set in the core.
# Wombat-DSA-4C is laid out from Wombat-DSA-4's copy, and its bench is that copy's.
VARIANTS = [
    ("release_1.0_no_mend", None, MENDS, None),
    ("release_1.0", None, [], None),
    ("rev2_no_mend", REV2, MENDS, None),
    ("rev2", REV2, [], None),
    ("wombat4_no_mend", WOMBAT4, MENDS, None),
    ("wombat4", WOMBAT4, [], None),
    ("wombat4_compact_no_mend", WOMBAT4, MENDS, None),
    ("wombat4_compact", WOMBAT4, [], None),
    ("lp_no_mend", LP, MENDS, None),
    ("lp_snapshot_mend", LP, ["stream_ready.patch"], None),
    ("lp_stream_mend", LP, ["snapshot_read.patch"], None),
    ("lp_both_mends", LP, [], None),
    ("lp_both_mends_taps2", LP, [], 2),
]

# Parts of release 1.0 that its bench needs
RELEASE_PARTS = ["rtl", "tb", "tests/run_bench.py", "design.json"]


def say(text):
    print(f"directed: {text}", flush=True)


def patch_sections(path):
    """The patch split by file, keyed by the file's path in the copy"""
    sections = {}
    name = None
    for line in path.read_text().splitlines(keepends=True):
        if line.startswith("--- "):
            name = None
        if line.startswith("+++ "):
            name = line.split()[1].split("/", 1)[1]
            sections[name] = ""
        if name is not None and not line.startswith("+++ "):
            sections[name] += line
    return {key: f"--- a/{key}\n+++ b/{key}\n{text}" for key, text in sections.items()}


def apply(copy, text, reverse=False):
    command = ["patch", "-p1", "--no-backup-if-mismatch", "--batch", "--forward"] + (["--reverse"] if reverse else [])
    result = subprocess.run(command, cwd=copy, input=text, capture_output=True, text=True)
    if result.returncode != 0 or list(copy.rglob("*.rej")):
        print(result.stdout + result.stderr, end="")
        return False
    return True


def plain_design(design, prefix):
    """A description with every copied file named from the checkout, as the sign-off reads it"""
    def moved(name):
        for old in (str(LP) + "/", str(WOMBAT4) + "/", str(REV2) + "/"):
            if name.startswith(old):
                return str(prefix / name[len(old):])
        return str(prefix / name) if (ROOT / prefix / name).exists() else name

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(name) for name in design["bench"].get(key, [])]
    return design


def build_copy(name, source, taken_out, taps):
    """Write build/directed/NAME from its source copy; returns the copy's folder, or None"""
    prefix = WORK / name
    copy = ROOT / prefix
    shutil.rmtree(copy, ignore_errors=True)
    copy.parent.mkdir(parents=True, exist_ok=True)
    if source is None:
        copy.mkdir()
        for part in RELEASE_PARTS:
            target = copy / part
            target.parent.mkdir(parents=True, exist_ok=True)
            if (ROOT / part).is_dir():
                shutil.copytree(ROOT / part, target)
            else:
                shutil.copy2(ROOT / part, target)
    else:
        if not (ROOT / source / "design.json").exists():
            say(f"{name}: no {source}")
            return None
        shutil.copytree(ROOT / source, copy)

    # Hook the tests into the bench where the copy lacks them
    for header in HEADERS:
        shutil.copy2(ROOT / "tb" / header, copy / "tb" / header)
    sections = patch_sections(PATCH)
    if INCLUDE not in (copy / "tb" / "wombat_tb.sv").read_text():
        # Other levels name their files elsewhere in design.json, which is edited below instead
        whole = PATCH.read_text() if source == LP else sections["tb/wombat_tb.sv"] + sections["tests/run_bench.py"]
        if not apply(copy, whole):
            say(f"{name}: {PATCH.name} does not apply")
            return None
    design = json.loads((copy / "design.json").read_text())
    for test in TESTS:
        if f"+test={test}" not in design["bench"]["plusargs"]:
            design["bench"]["plusargs"].append(f"+test={test}")
    if "tb" not in [Path(name).name for name in design["bench"].get("inc", [])]:
        design["bench"]["inc"] = design["bench"].get("inc", []) + [str(prefix / "tb")]
    (copy / "design.json").write_text(json.dumps(plain_design(design, prefix), indent=2) + "\n")

    # Take mends out and set TAPS
    for mend in taken_out:
        if not apply(copy, (MENDS_FOLDER / mend).read_text(), reverse=True):
            say(f"{name}: {mend} does not come out")
            return None
    if taps is not None:
        core = copy / "rtl" / "wombat_core.sv"
        text, count = re.subn(r"parameter int TAPS = \d+", f"parameter int TAPS = {taps}", core.read_text())
        if count != 1:
            say(f"{name}: no TAPS parameter in {core.relative_to(ROOT)}")
            return None
        core.write_text(text)
    say(f"{name}: wrote {prefix}" + (f" without {', '.join(taken_out)}" if taken_out else "")
        + (f", TAPS {taps}" if taps else ""))
    return copy


def run_variant(name, copy, jobs):
    """Both tests through the copy's bench runner; an (outcome, seconds) pair for each test"""
    spec = importlib.util.spec_from_file_location(f"run_bench_{name}", copy / "tests" / "run_bench.py")
    runner = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(runner)
    runner.ROOT = ROOT
    runner.BUILD = ROOT / WORK / "bench" / name
    config = json.loads((copy / "design.json").read_text())
    runner.design = lambda: config

    shutil.rmtree(runner.BUILD, ignore_errors=True)
    (runner.BUILD / "logs").mkdir(parents=True)
    command = runner.build_verilator(config, runner.source_list(config, []), jobs)
    if command is None:
        return {test: ("error", None) for test in TESTS}
    period = config["clocks"][0]["period_ns"]
    results = {}
    with ThreadPoolExecutor(max_workers=min(jobs, len(TESTS))) as pool:
        futures = {test: pool.submit(runner.run_one, command, f"+test={test}", period, 600) for test in TESTS}
        for test, future in futures.items():
            _, passed, reason, seconds, log = future.result()
            outcome = "pass" if passed else "fail" if FAULTS[test].search(reason) else "error"
            say(f"{name}: {test}: {outcome} in {seconds:.1f} s" + ("" if passed else f", {reason}"))
            say(f"{name}: log {log.relative_to(ROOT)}")
            results[test] = (outcome, seconds)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variants", nargs="*", help="variants to run, all by default")
    parser.add_argument("--expect", nargs="*", default=[], metavar="VARIANT:TEST=pass|fail",
                        help="expect another outcome than the mends give")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs and parallel runs of a variant (at most 4)")
    parser.add_argument("--side", type=int, default=2, help="variants run side by side (at most 4)")
    args = parser.parse_args()
    jobs = max(1, min(args.jobs, 4))
    side = max(1, min(args.side, 4))

    # Write the copies that are missing; each script writes only its own folder
    for copy, script in COPIES:
        if not (ROOT / copy / "design.json").exists():
            subprocess.run([sys.executable, str(ROOT / script)], cwd=ROOT, check=False)

    overrides = {}
    for item in args.expect:
        key, _, outcome = item.partition("=")
        if outcome not in ("pass", "fail") or ":" not in key:
            sys.exit(f"directed: FAIL bad --expect {item}")
        overrides[tuple(key.split(":", 1))] = outcome

    chosen = [variant for variant in VARIANTS if not args.variants or variant[0] in args.variants]
    if not chosen:
        sys.exit("directed: FAIL no such variant")
    rows = []
    started = time.monotonic()
    # The copies are written one by one, then run side by side
    copies = {name: build_copy(name, source, taken_out, taps) for name, source, taken_out, taps in chosen}
    with ThreadPoolExecutor(max_workers=side) as pool:
        runs = {name: pool.submit(run_variant, name, copy, jobs) for name, copy in copies.items() if copy}
        outcomes = {name: future.result() for name, future in runs.items()}
    for name, source, taken_out, taps in chosen:
        results = outcomes.get(name) or {test: ("error", None) for test in TESTS}
        for test, mend in TESTS.items():
            has_mend = mend not in taken_out
            expected = overrides.get((name, test), "pass" if has_mend else "fail")
            got, seconds = results[test]
            rows.append((name, test, expected, got, "" if seconds is None else f"{seconds:.1f}"))

    # Table of outcomes
    print(f"{'variant':25s} {'test':22s} {'expected':9s} {'got':6s} {'run s':>6s}")
    for name, test, expected, got, seconds in rows:
        mark = "" if got == expected else "  MISMATCH"
        print(f"{name:25s} {test:22s} {expected:9s} {got:6s} {seconds:>6s}{mark}")
    wrong = [row for row in rows if row[3] != row[2]]
    say(f"{len(rows) - len(wrong)} of {len(rows)} results as expected, {time.monotonic() - started:.0f} s")
    print(f"DIRECTED {'FAIL' if wrong else 'PASS'}", flush=True)
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
