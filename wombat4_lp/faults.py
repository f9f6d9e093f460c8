#!/usr/bin/env python3
"""Faults of the own checks for Wombat-DSA-4LP's layout"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "tests" / "faults"
SOURCE = FAULTS / "wombat4_compact"
TARGET = FAULTS / "wombat4_lp"
SOURCE_NOTE = "The compact die's copy, written by wombat4_compact/faults.py from Wombat-DSA-4's."
TARGET_NOTE = "Wombat-DSA-4LP's copy, written by wombat4_lp/faults.py from the compact die's."


def main():
    check = sys.argv[1:] == ["--check"]
    TARGET.mkdir(exist_ok=True)
    stale = []
    sources = sorted(SOURCE.glob("*.patch"))
    if not sources:
        sys.exit("wombat4_lp faults: no faults in tests/faults/wombat4_compact")
    for source in sources:
        name = source.stem
        header, body = source.read_text().split("\n\n", 1)
        if SOURCE_NOTE not in header or 'Path("build/wombat4_compact/flow/' not in body:
            sys.exit(f"wombat4_lp faults: {name}.patch is not a fault on a file of build/wombat4_compact/flow")

        # Plant the compact die's fault in this level's flow folder
        header = header.replace(SOURCE_NOTE, TARGET_NOTE)
        body = body.replace(f"+++ b/tests/faults/wombat4_compact/{name}.py", f"+++ b/tests/faults/wombat4_lp/{name}.py")
        body = body.replace('Path("build/wombat4_compact/flow/', 'Path("build/wombat4_lp/flow/')
        target = TARGET / f"{name}.patch"
        if check:
            if not target.exists() or target.read_text() != header + "\n\n" + body:
                stale.append(name)
            continue
        target.write_text(header + "\n\n" + body)
        print(f"wombat4_lp faults: wrote {target.relative_to(ROOT)}")
    if stale:
        sys.exit(f"wombat4_lp faults: out of date: {', '.join(stale)}")


if __name__ == "__main__":
    main()
