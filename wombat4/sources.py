#!/usr/bin/env python3
"""Sources of the derivative Wombat-DSA-4"""

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HERE = ROOT / "wombat4"
PREFIX = Path("build") / "wombat4" / "src"
COPY = ROOT / PREFIX


def say(text):
    print(f"wombat4 sources: {text}", flush=True)


def stop(text):
    print(f"wombat4 sources: FAIL {text}", flush=True)
    sys.exit(1)


def bench(arguments):
    """Run the copy's bench runner on the copy's description, from the checkout as the sign-off does"""
    spec = importlib.util.spec_from_file_location("run_bench", COPY / "tests" / "run_bench.py")
    runner = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(runner)
    runner.ROOT = ROOT
    runner.BUILD = ROOT / "build" / "wombat4" / "bench"
    runner.design = lambda: json.loads((COPY / "design.json").read_text())
    sys.argv = ["run_bench.py", *arguments]
    return runner.main()


def build():
    patches = sorted(HERE.glob("*.patch"))
    if not patches:
        stop("no patch in wombat4/")

    # Write revision 2's copy here, by its own script, so that build/rev2/src stays as it is
    spec = importlib.util.spec_from_file_location("rev2_sources", ROOT / "eco" / "sources.py")
    revision2 = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(revision2)
    revision2.PREFIX = PREFIX
    revision2.COPY = COPY
    revision2.build()
    say(f"wrote revision 2's copy into {PREFIX}")

    # Apply the derivative's patches in name order
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--batch", "--forward", "-i", str(patch)],
                                cwd=COPY, capture_output=True, text=True)
        rejects = list(COPY.rglob("*.rej"))
        if result.returncode != 0 or rejects:
            print(result.stdout + result.stderr, end="")
            stop(f"{patch.name} does not apply")
        offsets = [line for line in result.stdout.splitlines() if "offset" in line or "fuzz" in line]
        say(f"applied {patch.name}" + (f" ({len(offsets)} hunks moved)" if offsets else ""))

    # Check that every file is named from the derivative's copy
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
