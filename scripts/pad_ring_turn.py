#!/usr/bin/env python3
"""Copy a chip's final DEF and GDS with one pad cell turned, as a bad input
for the pad ring DRC on the final layout (make pad-ring-drc-final).

The pad keeps its placed box; its bond pad keeps its place too, since a
pad that is only mirrored along its row leaves its bond edge where it was.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pad_ring_drc import placement, read_macro_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--pad", required=True, help="instance name of the pad cell, such as u_pad_iovdd_n0.u_cell")
    parser.add_argument("--orientation", required=True, help="new DEF orientation, such as FS")
    parser.add_argument("--out", type=Path, required=True, help="folder for wombat.def and wombat.gds")
    args = parser.parse_args()

    text = args.def_file.read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    entry = re.compile(r"(^\s*-\s+" + re.escape(args.pad) + r"\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*)(\w+)",
                       re.M | re.S)
    found = list(entry.finditer(text))
    if len(found) != 1:
        sys.exit(f"pad_ring_turn: {args.pad} found {len(found)} times in {args.def_file}")
    match = found[0]
    master, x, y, old = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    if old == args.orientation:
        sys.exit(f"pad_ring_turn: {args.pad} is {old} already")
    size = read_macro_sizes()[master]
    location = (x / dbu, y / dbu)
    before = placement(old, location, size)
    after = placement(args.orientation, location, size)
    if (before * db.DBox(0, 0, *size)) != (after * db.DBox(0, 0, *size)):
        sys.exit(f"pad_ring_turn: {old} to {args.orientation} moves the placed box of {args.pad}")

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()
    turned = 0
    for instance in top.each_inst():
        if instance.cell.name == master and str(instance.dcplx_trans.s_trans()) == str(before):
            instance.dcplx_trans = db.DCplxTrans(after)
            turned += 1
    if turned != 1:
        sys.exit(f"pad_ring_turn: {turned} instances of {master} at {before} in {args.gds}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "wombat.def").write_text(text[:match.start(5)] + args.orientation + text[match.end(5):])
    layout.write(str(args.out / "wombat.gds"))
    print(f"pad_ring_turn: {args.pad} ({master}) turned from {old} to {args.orientation} in "
          f"{args.out / 'wombat.def'} and {args.out / 'wombat.gds'}")


if __name__ == "__main__":
    main()
