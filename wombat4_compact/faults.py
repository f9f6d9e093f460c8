#!/usr/bin/env python3
"""Faults of the own checks for the compact die's layout"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "tests" / "faults"
SOURCE = FAULTS / "wombat4"
TARGET = FAULTS / "wombat4_compact"


def main():
    check = sys.argv[1:] == ["--check"]
    TARGET.mkdir(exist_ok=True)
    stale = []
    sources = sorted(SOURCE.glob("*.patch"))
    if not sources:
        sys.exit("wombat4_compact faults: no faults in tests/faults/wombat4")
    for source in sources:
        name = source.stem
        header, body = source.read_text().split("\n\n", 1)
        if 'Path("build/wombat4/flow/' not in body:
            sys.exit(f"wombat4_compact faults: {name}.patch is not a fault on a file of build/wombat4/flow")

        # Plant Wombat-DSA-4's fault in the compact die's flow folder
        header = header.replace("The derivative's copy, written by wombat4/faults.py from release 1.0's.",
                                "The compact die's copy, written by wombat4_compact/faults.py from Wombat-DSA-4's.")
        body = body.replace(f"+++ b/tests/faults/wombat4/{name}.py", f"+++ b/tests/faults/wombat4_compact/{name}.py")
        body = body.replace('Path("build/wombat4/flow/', 'Path("build/wombat4_compact/flow/')
        target = TARGET / f"{name}.patch"
        if check:
            if not target.exists() or target.read_text() != header + "\n\n" + body:
                stale.append(name)
            continue
        target.write_text(header + "\n\n" + body)
        print(f"wombat4_compact faults: wrote {target.relative_to(ROOT)}")
    if stale:
        sys.exit(f"wombat4_compact faults: out of date: {', '.join(stale)}")


if __name__ == "__main__":
    main()
