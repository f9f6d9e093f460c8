#!/usr/bin/env python3
"""Capture write waits of every bench run, on a level's sources"""

import argparse
import importlib.util
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROBE = Path("wombat4_lp") / "probes" / "capture_wait.sv"
LINE = re.compile(r"CAPTURE WAIT: writes (\d+), waiting cycles in a pass (\d+) \(longest (\d+)\), "
                  r"in a stream (\d+) \(longest (\d+)\)")


def say(text):
    print(f"capture wait: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=Path("build/wombat4_lp/src"), help="source copy to simulate")
    parser.add_argument("--folder", type=Path, default=Path("build/wombat4_lp/capture_wait"), help="bench and logs")
    args = parser.parse_args()

    # Copy the description with the probe among the bench files
    source = ROOT / args.source
    folder = ROOT / args.folder
    if not (source / "design.json").exists():
        sys.exit(f"capture wait: FAIL no {args.source / 'design.json'}")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    design = json.loads((source / "design.json").read_text())
    design["bench"]["files"].append(str(PROBE))

    # Run every bench run. The probe prints after the bench's verdict, so the
    # runner's own verdict is not used; each log must hold BENCH PASS.
    spec = importlib.util.spec_from_file_location("run_bench", source / "tests" / "run_bench.py")
    runner = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(runner)
    runner.ROOT = ROOT
    runner.BUILD = folder
    runner.design = lambda: design
    sys.argv = ["run_bench.py"]
    runner.main()

    logs = sorted((folder / "logs").glob("*.log"))
    if not logs:
        sys.exit("capture wait: FAIL no bench log")
    failed = False
    say(f"{'run':44s} {'writes':>7s} {'pass waits':>10s} {'longest':>7s} {'stream waits':>12s} {'longest':>7s}")
    for log in logs:
        text = log.read_text()
        match = LINE.search(text)
        if "BENCH PASS" not in text or not match:
            say(f"FAIL {log.name}: {'no BENCH PASS' if 'BENCH PASS' not in text else 'no probe line'}")
            failed = True
            continue
        writes, pass_waits, pass_longest, stream_waits, stream_longest = match.groups()
        say(f"{log.stem:44s} {writes:>7s} {pass_waits:>10s} {pass_longest:>7s} {stream_waits:>12s} {stream_longest:>7s}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
