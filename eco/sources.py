#!/usr/bin/env python3
"""Revision 2 sources"""

import importlib.util
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ECO = ROOT / "eco"
PREFIX = Path("build") / "rev2" / "src"
COPY = ROOT / PREFIX

# Release 1.0 parts that revision 2 patches or runs
PARTS = ["rtl", "tb", "model", "tests/cases", "tests/netlist", "tests/run_bench.py", "design.json"]


def say(text):
    print(f"rev2 sources: {text}", flush=True)


def stop(text):
    print(f"rev2 sources: FAIL {text}", flush=True)
    sys.exit(1)


def patched_paths(patch):
    """Files that a patch names, as seen from the checkout"""
    names = re.findall(r"^\+\+\+ (\S+)", patch.read_text(), re.M)
    return [Path(*Path(name).parts[1:]) for name in names if name != "/dev/null"]


def copy_part(name):
    source = ROOT / name
    target = COPY / name
    if not source.exists():
        stop(f"{name} is missing from the checkout")
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.is_dir():
        shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__", "*.pyc", "build"))
    else:
        shutil.copy2(source, target)


def bench(arguments):
    """Run the copy's bench runner on the copy's description, from the checkout as the sign-off does"""
    spec = importlib.util.spec_from_file_location("run_bench", COPY / "tests" / "run_bench.py")
    runner = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(runner)
    runner.ROOT = ROOT
    runner.BUILD = ROOT / "build" / "rev2" / "bench"
    runner.design = lambda: json.loads((COPY / "design.json").read_text())
    sys.argv = ["run_bench.py", *arguments]
    return runner.main()


def build():
    patches = sorted(ECO.glob("*.patch"))
    if not patches:
        stop("no patch in eco/")

    # Start from an empty copy
    if COPY.exists():
        shutil.rmtree(COPY)
    COPY.mkdir(parents=True)

    # Copy the release, and every other file that a patch changes
    parts = list(PARTS)
    for patch in patches:
        for path in patched_paths(patch):
            if not any(path == Path(part) or Path(part) in path.parents for part in parts):
                parts.append(str(path))
    for part in parts:
        copy_part(part)
    say(f"copied {', '.join(parts)} into {PREFIX}")

    # Apply the patches in name order
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--batch", "--forward", "-i", str(patch)],
                                cwd=COPY, capture_output=True, text=True)
        rejects = list(COPY.rglob("*.rej"))
        if result.returncode != 0 or rejects:
            print(result.stdout + result.stderr, end="")
            stop(f"{patch.name} does not apply")
        offsets = [line for line in result.stdout.splitlines() if "offset" in line or "fuzz" in line]
        say(f"applied {patch.name}" + (f" ({len(offsets)} hunks moved)" if offsets else ""))

    # Name the copy's files from the checkout, so that a configuration there can read the description
    design = json.loads((COPY / "design.json").read_text())

    def moved(path):
        return str(PREFIX / path) if (COPY / path).exists() else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    (COPY / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    kept = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(str(PREFIX))]
    if kept:
        stop(f"sources outside the copy: {', '.join(kept)}")
    say(f"wrote {PREFIX / 'design.json'}: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files, "
        f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    if sys.argv[1:2] == ["bench"]:
        sys.exit(bench(sys.argv[2:]))
    build()
