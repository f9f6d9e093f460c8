#!/usr/bin/env python3
"""Faults of the own checks for the derivative's layout"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "tests" / "faults"
TARGET = FAULTS / "wombat4"

# Release 1.0's faults that plant a layout file of the flow folder
NAMES = ["scan_flop_bypassed", "ovf_flag_without_reset", "bank_dout_swapped", "bank_dout_unrouted",
         "sram_clock_resistive", "grid_via1_single_cut", "keepout_fill_square", "pool_bank_mirrored",
         "core_rings_close"]


def main():
    check = sys.argv[1:] == ["--check"]
    TARGET.mkdir(exist_ok=True)
    stale = []
    for name in NAMES:
        text = (FAULTS / f"{name}.patch").read_text()
        header, body = text.split("\n\n", 1)
        if not header.startswith("deliberate test bug:") or 'Path("build/flow/' not in body:
            sys.exit(f"wombat4 faults: {name}.patch is not a fault on a file of build/flow")

        # Plant the same fault in the derivative's flow folder
        header += "\nThe derivative's copy, written by wombat4/faults.py from release 1.0's."
        body = body.replace(f"+++ b/tests/faults/{name}.py", f"+++ b/tests/faults/wombat4/{name}.py")
        body = body.replace('Path("build/flow/', 'Path("build/wombat4/flow/')
        target = TARGET / f"{name}.patch"
        if check:
            if not target.exists() or target.read_text() != header + "\n\n" + body:
                stale.append(name)
            continue
        target.write_text(header + "\n\n" + body)
        print(f"wombat4 faults: wrote {target.relative_to(ROOT)}")
    if stale:
        sys.exit(f"wombat4 faults: out of date: {', '.join(stale)}")


if __name__ == "__main__":
    main()
