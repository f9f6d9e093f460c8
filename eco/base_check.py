#!/usr/bin/env python3
"""Check a GDS and package against the released base"""

import argparse
import hashlib
import sys
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent

# The thirteen wiring masks. Every other layer is part of the base.
WIRING = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
          66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def say(text):
    print(f"base check: {text}", flush=True)


def layer_digests(gds):
    """A digest of each non-wiring layer: every cell's own shapes on it, and
    every placement of a cell that holds it, the cell tree walked by name"""
    layout = kdb.Layout()
    layout.read(str(gds))
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    placements = {}
    for cell in cells:
        rows = []
        for inst in cell.each_inst():
            array = f" {inst.a} {inst.b} {inst.na} {inst.nb}" if inst.is_regular_array() else ""
            rows.append((inst.cell_index, f"{cell.name} {inst.cell.name} {inst.cplx_trans}{array}"))
        placements[cell.cell_index()] = sorted(rows, key=lambda row: row[1])
    digests = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in WIRING:
            continue
        digest = hashlib.sha256()
        for cell in cells:
            shapes = sorted(str(shape) for shape in cell.shapes(layer_index).each())
            if shapes:
                digest.update(f"cell {cell.name}\n".encode())
                digest.update("\n".join(shapes).encode())
            for child, row in placements[cell.cell_index()]:
                if not layout.cell(child).bbox(layer_index).empty():
                    digest.update(f"\nplace {row}".encode())
        digests[f"{info.layer}/{info.datatype}"] = digest.hexdigest()
    return digests


def package_sums(manifest, files):
    """Files whose size or SHA-256 differ from their rows of the manifest"""
    rows = {}
    for line in manifest.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0].isdigit():
            rows[words[2]] = (int(words[0]), words[1])
    wrong = []
    for item in files:
        name, path = item.split("=")
        path = Path(path)
        if name not in rows:
            wrong.append(f"{name} has no row in {manifest}")
            continue
        if not path.exists():
            wrong.append(f"{path} missing")
            continue
        size, expected = rows[name]
        actual = hashlib.sha256(path.read_bytes()).hexdigest()
        if actual != expected or path.stat().st_size != size:
            wrong.append(f"{path} sha256 {actual[:12]} against {expected[:12]} for {name}")
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--digests", type=Path, default=ROOT / "eco" / "base_layers.txt")
    parser.add_argument("--manifest", type=Path, help="the released MANIFEST")
    parser.add_argument("--files", nargs="*", default=[],
                        help="NAME=PATH: rebuilt files that must match the manifest's row NAME")
    parser.add_argument("--write", action="store_true", help="write the digests of --gds to --digests")
    args = parser.parse_args()

    if not args.gds.exists():
        say(f"missing {args.gds}")
        print("BASE CHECK FAIL")
        return 1
    failures = []
    if args.manifest:
        if not args.files:
            say("no files to compare with the manifest")
            print("BASE CHECK FAIL")
            return 1
        wrong = package_sums(args.manifest, args.files)
        say(f"{len(args.files)} rebuilt files against {args.manifest}: {len(wrong)} differ")
        for line in wrong:
            say(f"  {line}")
        failures += wrong

    say(f"reading {args.gds}")
    digests = layer_digests(args.gds)
    if args.write:
        lines = ["# Digests of every layer but the wiring masks, written by eco/base_check.py --write"]
        lines += [f"{layer} {value}" for layer, value in sorted(digests.items())]
        args.digests.write_text("\n".join(lines) + "\n")
        say(f"wrote {len(digests)} layer digests to {args.digests}")
        return 0

    if not args.digests.exists():
        say(f"missing {args.digests}")
        print("BASE CHECK FAIL")
        return 1
    expected = dict(line.split() for line in args.digests.read_text().splitlines()
                    if line.strip() and not line.startswith("#"))
    for layer in sorted(set(expected) | set(digests)):
        if expected.get(layer) != digests.get(layer):
            failures.append(f"layer {layer} differs from the release")
            say(f"  layer {layer}: {digests.get(layer, 'absent')[:12]} against {expected.get(layer, 'absent')[:12]}")
    say(f"{len(expected)} base layer digests compared")
    if failures:
        print(f"BASE CHECK FAIL: {len(failures)} differences from the release")
        return 1
    print("BASE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
