"""Stop unless every net of the change had each of its load, slew and
fanout checks in one mode at least, as eco/timing.tcl reports them in
its lines 'Eco timing: CORNER MODE judged NET CHECK...'. A net that it
reports as tied or without loads has none to make."""

import re
import sys

CHECKS = {"capacitance", "fanout", "slew"}


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: judged.py NETS_FILE TIMING_LOG...")
    with open(sys.argv[1]) as stream:
        nets = [line.strip() for line in stream if line.strip()]
    if not nets:
        sys.exit(f"judged: no nets in {sys.argv[1]}")
    judged = {}
    unloaded = set()
    for path in sys.argv[2:]:
        with open(path) as stream:
            for line in stream:
                found = re.match(r"Eco timing: \S+ \S+ judged (\S+) (.+)$", line)
                if found:
                    judged.setdefault(found.group(1), set()).update(found.group(2).split())
                    continue
                found = re.match(r"Eco timing: \S+ \S+ electrical (\S+) (has no loads|is tied, constant), not judged$", line)
                if found:
                    unloaded.add(found.group(1))
    missing = [f"{net}: {' '.join(sorted(CHECKS - judged.get(net, set())))}" for net in nets
               if net not in unloaded and CHECKS - judged.get(net, set())]
    if missing:
        print("judged: checks that no mode made:", "; ".join(missing))
        return 1
    print(f"judged: {len(nets) - len(unloaded)} nets with every check in one mode at least, "
          f"{len(unloaded)} tied or without loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
