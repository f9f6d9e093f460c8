#!/usr/bin/env python3
"""Capture write waits of every bench run, on a level's sources"""

import argparse
import re
import sys
from pathlib import Path

import run_checks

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

    # Run every bench run with the probe. It prints after the bench's
    # verdict, so the runner's own verdict is not used; each log must hold
    # BENCH PASS.
    _, logs = run_checks.run_bench(args.source, args.folder, [PROBE])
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
