#!/usr/bin/env python3
"""TopMetal2 space beside wide lines (the kit's rule TM2.bR) on a final GDS

The kit's layout rules ask for 5.0 um of space beside a TopMetal2 line
wider than 5.0 um where the two run side by side for more than 50.0 um
(TM2.bR). The kit's KLayout deck, as installed, checks a wide line only
against the parts of other lines that are not wide themselves, so two
wide lines side by side, such as a pair of supply rings, pass it at any
space. This check takes the TopMetal2 drawing and fill of the whole chip
flat, and judges every pair of edges closer than the space whose parallel
run is longer than the run, keeping a pair where either edge lies on a
part wider than the width. Each pair is printed with the centre of its
markers, and any pair fails the check.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# The rule's figures, um
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

# TopMetal2 drawing and fill (GDS layer/datatype)
LAYERS = [(134, 0), (134, 22)]


def wide_pairs(layout, top):
    """Edge pairs that break the rule, with the merged TopMetal2 they were found on"""
    um = lambda value: int(round(value / layout.dbu))
    metal = db.Region()
    for number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise SystemExit("wide_space: no TopMetal2 in the layout")

    # Parts wider than WIDTH: what survives shrinking by half the width and
    # growing back. A line of exactly WIDTH vanishes, as the rule wants.
    wide = metal.sized(-um(WIDTH / 2)).sized(um(WIDTH / 2))
    # Every space or notch under SPACE measured square to the edges, whose
    # parallel run exceeds RUN (one database unit past it)
    close = metal.space_check(um(SPACE), False, db.Metrics.Projection, None, um(RUN) + 1, None)
    beside_wide = wide.sized(1)
    found = []
    for pair in close.each():
        for edge in (pair.first, pair.second):
            on_wide = db.Edges([edge]).inside_part(beside_wide)
            if on_wide.length() > um(RUN):
                found.append(pair)
                break
    return found, wide


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", default="wombat")
    args = parser.parse_args()
    if not args.gds.is_file():
        sys.exit(f"wide_space: no GDS at {args.gds}")
    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"wide_space: no cell {args.top} in {args.gds}")
    found, wide = wide_pairs(layout, top)
    dbu = layout.dbu
    print(f"wide_space: {args.gds}: {wide.count()} TopMetal2 parts wider than {WIDTH} um")
    for pair in found:
        box = pair.bbox()
        centre = box.center()
        space = pair.distance() * dbu
        run = min(pair.first.length(), pair.second.length()) * dbu
        print(f"wide_space: miss: {space:.2f} um space over {run:.1f} um at "
              f"({centre.x * dbu:.2f}, {centre.y * dbu:.2f})")
    if found:
        print(f"WIDE SPACE FAIL: {len(found)} TopMetal2 space{'' if len(found) == 1 else 's'} under {SPACE} um "
              f"beside a line wider than {WIDTH} um over a run of more than {RUN} um")
        return 1
    print(f"WIDE SPACE PASS: no TopMetal2 space under {SPACE} um beside a line wider than {WIDTH} um "
          f"over a run of more than {RUN} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
