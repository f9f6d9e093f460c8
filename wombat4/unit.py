#!/usr/bin/env python3
"""Unit benches of the derivative"""

import argparse
import importlib.util
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPY = ROOT / "build" / "wombat4" / "src"
FOLDER = ROOT / "build" / "wombat4" / "unit"
# VERSION of the derivative: revision 2's function at four lanes
VERSION = "0204"

# The checkout's unit benches see the copy's RTL and cases through these links
LINKS = {
    "rtl": COPY / "rtl",
    "tests/unit": ROOT / "tests" / "unit",
    "tests/cases": COPY / "tests" / "cases",
}


def say(text):
    print(f"wombat4 unit: {text}", flush=True)


def link_folder():
    if not (COPY / "design.json").exists():
        say(f"FAIL {COPY.relative_to(ROOT)} is missing, run python3 wombat4/sources.py first")
        sys.exit(1)
    for name, target in LINKS.items():
        path = FOLDER / name
        if path.is_symlink() or path.is_file():
            path.unlink()
        elif path.is_dir():
            shutil.rmtree(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        os.symlink(target, path)
    say(f"{FOLDER.relative_to(ROOT)} links rtl and tests/cases of the copy")


def run_datapath(taps, targets):
    # Call the script by its path in the folder, so that its root is the folder and not the checkout
    script = FOLDER / "tests" / "unit" / "run_datapath.sh"
    say(f"datapath benches at TAPS = {taps}")
    return subprocess.run(["sh", str(script), str(taps), *targets], cwd=FOLDER).returncode


def run_unit(names):
    spec = importlib.util.spec_from_file_location("run_unit", ROOT / "tests" / "unit" / "run_unit.py")
    runner = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(runner)
    runner.ROOT = FOLDER
    runner.BUILD = FOLDER / "build" / "unit"
    os.environ["UNIT_PLUSARGS"] = f"+version={VERSION}"
    say("benches of run_unit.py")
    sys.argv = ["run_unit.py", *names]
    return runner.main()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=4, help="lane count of the datapath benches")
    parser.add_argument("--datapath", nargs="*", default=[], help="targets of run_datapath.sh (default: all)")
    parser.add_argument("--unit", nargs="*", default=[], help="benches of run_unit.py (default: all)")
    parser.add_argument("--skip", choices=["datapath", "unit"], help="leave out one of the two scripts")
    args = parser.parse_args()

    link_folder()
    results = {}
    if args.skip != "datapath":
        results["run_datapath.sh"] = run_datapath(args.taps, args.datapath)
    if args.skip != "unit":
        results["run_unit.py"] = run_unit(args.unit)
    for name, code in results.items():
        say(f"{name}: {'pass' if code == 0 else 'FAIL'}")
    return 1 if any(results.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
