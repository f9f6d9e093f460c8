#!/usr/bin/env python3
"""Sources of Wombat-DSA-4LP"""

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HERE = ROOT / "wombat4_lp"
PREFIX = Path("build") / "wombat4_lp" / "src"
COPY = ROOT / PREFIX


def say(text):
    print(f"wombat4_lp sources: {text}", flush=True)


def stop(text):
    print(f"wombat4_lp sources: FAIL {text}", flush=True)
    sys.exit(1)


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def bench(arguments):
    """Run the copy's bench runner on the copy's description, as Wombat-DSA-4's bench is run"""
    runner = load("run_bench", COPY / "tests" / "run_bench.py")
    runner.ROOT = ROOT
    runner.BUILD = ROOT / "build" / "wombat4_lp" / "bench"
    runner.design = lambda: json.loads((COPY / "design.json").read_text())
    sys.argv = ["run_bench.py", *arguments]
    return runner.main()


def build():
    patches = sorted(HERE.glob("*.patch"))
    if not patches:
        stop("no patch in wombat4_lp/")

    # Write Wombat-DSA-4's copy here by its own script, so that build/wombat4/src stays as it is
    derivative = load("wombat4_sources", ROOT / "wombat4" / "sources.py")
    derivative.PREFIX = PREFIX
    derivative.COPY = COPY
    derivative.build()
    say(f"wrote Wombat-DSA-4's copy into {PREFIX}")

    # Apply the level's patches in name order
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--batch", "--forward", "-i", str(patch)],
                                cwd=COPY, capture_output=True, text=True)
        rejects = list(COPY.rglob("*.rej"))
        if result.returncode != 0 or rejects:
            print(result.stdout + result.stderr, end="")
            stop(f"{patch.name} does not apply")
        offsets = [line for line in result.stdout.splitlines() if "offset" in line or "fuzz" in line]
        say(f"applied {patch.name}" + (f" ({len(offsets)} hunks moved)" if offsets else ""))

    # Check that every file is named from this copy
    design = json.loads((COPY / "design.json").read_text())
    kept = [name for name in design["files"] + design["bench"]["files"] if not name.startswith(str(PREFIX))]
    if kept:
        stop(f"sources outside the copy: {', '.join(kept)}")
    say(f"{PREFIX / 'design.json'}: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files, "
        f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    if sys.argv[1:2] == ["bench"]:
        sys.exit(bench(sys.argv[2:]))
    build()
