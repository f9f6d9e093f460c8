#!/usr/bin/env python3
"""Hand-made mutants of the revision 2 logic against the snap test"""

import argparse
import importlib.util
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent
SOURCES = Path("build") / "rev2" / "src"
OUT = Path("build") / "rev2" / "mutants"


def say(text):
    print(f"rev2 mutants: {text}", flush=True)


def run_snap(name, patch, reverse, runs, jobs):
    """Copy the revision 2 sources, apply one change and run the bench; returns whether every run passed"""
    folder = OUT / name
    copy = folder / "src"
    if (ROOT / folder).exists():
        shutil.rmtree(ROOT / folder)
    shutil.copytree(ROOT / SOURCES, ROOT / copy)
    if patch:
        words = ["patch", "-p1", "--no-backup-if-mismatch", "--batch", "-i", str(patch)] + (["-R"] if reverse else [])
        result = subprocess.run(words, cwd=ROOT / copy, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr, end="")
            raise SystemExit(f"rev2 mutants: FAIL {patch.name} does not apply to {SOURCES}")

    # Run the copy's runner on its own files, from the checkout as the sign-off does
    design = json.loads((ROOT / copy / "design.json").read_text().replace(str(SOURCES) + "/", str(copy) + "/"))
    spec = importlib.util.spec_from_file_location(f"run_bench_{name}", ROOT / copy / "tests" / "run_bench.py")
    runner = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(runner)
    runner.ROOT = ROOT
    runner.BUILD = ROOT / folder / "bench"
    runner.design = lambda: design
    sys.argv = ["run_bench.py", "--jobs", str(jobs), "--only", *runs]
    return runner.main() == 0


def main():
    parser = argparse.ArgumentParser(description="Apply each mutant to a fresh copy and expect the snap run to fail")
    parser.add_argument("names", nargs="*", help="mutants to run, by patch name (default: all)")
    parser.add_argument("--runs", nargs="+", default=["snap"], help="bench runs to judge each mutant by")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    result = subprocess.run([sys.executable, str(ROOT / "eco" / "sources.py")], cwd=ROOT)
    if result.returncode != 0:
        return 1

    # Revision 1 counts as one more mutant: the RTL patch taken back out
    cases = [("revision_1", ROOT / "eco" / "rtl.patch", True)]
    cases += [(path.stem, path, False) for path in sorted(HERE.glob("*.patch"))]
    if args.names:
        cases = [case for case in cases if case[0] in args.names]

    say("control: the revision 2 sources unchanged")
    if not run_snap("control", None, False, args.runs, args.jobs):
        say("FAIL the snap run fails without a mutant")
        return 1

    missed = []
    for name, patch, reverse in cases:
        say(f"{name}: applying {patch.relative_to(ROOT)}" + (" in reverse" if reverse else ""))
        if run_snap(name, patch, reverse, args.runs, args.jobs):
            say(f"{name}: MISSED, every run passed")
            missed.append(name)
        else:
            say(f"{name}: caught")

    say(f"{len(cases) - len(missed)} of {len(cases)} caught" + (f", missed: {', '.join(missed)}" if missed else ""))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
