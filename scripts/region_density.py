#!/usr/bin/env python3
"""Cell density by floorplan region"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_floorplan import ROW_HEIGHT, SETTINGS, core_box, macro_sizes, read_def, read_settings

FILL_CELLS = re.compile(r"^(sg13g2_fill_|sg13g2_decap_|sg13g2_Filler)")


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--limit", type=float, default=0.60, help="highest density of a region")
    parser.add_argument("--bin", type=float, default=100.0, help="side of the square bins in um")
    parser.add_argument("--congestion", type=Path, help="global routing's congestion report, counted by region")
    args = parser.parse_args()

    print(f"region_density: reading {args.def_file}", flush=True)
    settings = read_settings()
    sizes = macro_sizes(settings)
    design = read_def(args.def_file)
    if not design["rows"]:
        sys.exit("REGION_DENSITY FAIL: no rows")
    core = core_box(design)
    halo = subprocess.run(["tclsh"], input=f"source {{{SETTINGS}}}\nputs $macro_halo\n", capture_output=True,
                          text=True, check=True).stdout.split()
    halo_x, halo_y = (float(value) for value in halo)

    # Find the pool and reference blocks by their macros
    blocks = {}
    for name, (master, x, y, _) in design["components"].items():
        for kind in ("pool_macro", "reference_macro"):
            if master == settings[kind]:
                width, height = sizes[master][:2]
                blocks.setdefault(kind, []).append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    if len(blocks.get("pool_macro", [])) != 8 or len(blocks.get("reference_macro", [])) != 2:
        sys.exit("REGION_DENSITY FAIL: expected 8 pool and 2 reference banks")
    pool = [min(b[0] for b in blocks["pool_macro"]), min(b[1] for b in blocks["pool_macro"]),
            max(b[2] for b in blocks["pool_macro"]), max(b[3] for b in blocks["pool_macro"])]
    reference = [min(b[0] for b in blocks["reference_macro"]), min(b[1] for b in blocks["reference_macro"]),
                 max(b[2] for b in blocks["reference_macro"]), max(b[3] for b in blocks["reference_macro"])]

    # Name the regions around the pool block
    regions = {
        "pool block (spine and channels)": pool,
        "east of the pool": [pool[2], core[1], core[2], core[3]],
        "south of the pool": [core[0], core[1], pool[2], pool[1]],
        "north of the pool": [core[0], pool[3], pool[2], core[3]],
    }
    print("Pool block %.0f to %.0f um by %.0f to %.0f um, reference block %.0f to %.0f um by %.0f to %.0f um" % (
        pool[0] - core[0], pool[2] - core[0], pool[1] - core[1], pool[3] - core[1],
        reference[0] - core[0], reference[2] - core[0], reference[1] - core[1], reference[3] - core[1]))

    # Add up rows and cells in each region and bin
    bins = {}
    row_area = {name: sum(overlap((x, y, x + w, y + ROW_HEIGHT), box) for x, y, w in design["rows"])
                for name, box in regions.items()}
    cell_area = dict.fromkeys(regions, 0.0)
    bin_cells = {}
    count = 0
    for name, (master, x, y, _) in design["components"].items():
        if master not in sizes or sizes[master][2] != "CORE" or FILL_CELLS.match(master):
            continue
        width, height = sizes[master][:2]
        box = (x, y, x + width, y + height)
        count += 1
        for region, region_box in regions.items():
            cell_area[region] += overlap(box, region_box)
        key = (int((x - core[0]) / args.bin), int((y - core[1]) / args.bin))
        bin_cells[key] = bin_cells.get(key, 0.0) + width * height
    for x, y, width in design["rows"]:
        start = x
        while start < x + width - 1e-6:
            column = int((start - core[0]) / args.bin + 1e-6)
            end = min(x + width, core[0] + (column + 1) * args.bin)
            key = (column, int((y - core[1]) / args.bin))
            bins[key] = bins.get(key, 0.0) + (end - start) * ROW_HEIGHT
            start = end
    print(f"{count} standard cells")

    # Judge each region
    failed = []
    print(f"{'Region':34s} {'cells um2':>10s} {'rows um2':>10s} {'density':>8s}")
    for name in regions:
        density = cell_area[name] / row_area[name] if row_area[name] else 0.0
        print(f"{name:34s} {cell_area[name]:10.0f} {row_area[name]:10.0f} {100 * density:7.1f}%")
        if density > args.limit:
            failed.append(f"{name} at {100 * density:.1f}%")
    total_cells = sum(bin_cells.values())
    total_rows = sum(bins.values())
    print(f"{'core':34s} {total_cells:10.0f} {total_rows:10.0f} {100 * total_cells / total_rows:7.1f}%")

    # Show the densest bins, counting only bins mostly of rows
    full = [(bin_cells.get(key, 0.0) / area, key) for key, area in bins.items() if area > 0.5 * args.bin ** 2]
    full.sort(reverse=True)
    for density, (column, row) in full[:5]:
        print("Bin at %.0f, %.0f um: %.1f%%" % (column * args.bin, row * args.bin, 100 * density))
    # Count the congested gcell edges of each region
    if args.congestion:
        text = args.congestion.read_text()
        edges = re.findall(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)", text)
        if not edges and "violation type" in text:
            sys.exit("REGION_DENSITY FAIL: congestion report entries not understood")
        print(f"{len(edges)} gcell edges over the adjusted capacity in {args.congestion}")
        print(f"{'Region':34s} {'edges':>6s} {'worst':>6s}")
        for name, box in regions.items():
            inside = [(int(usage), int(capacity)) for capacity, usage, _, x, y in edges
                      if box[0] <= float(x) < box[2] and box[1] <= float(y) < box[3]]
            worst = max((f"{usage}/{capacity}" for usage, capacity in inside),
                        key=lambda text: int(text.split("/")[0]) - int(text.split("/")[1]), default="-")
            print(f"{name:34s} {len(inside):6d} {worst:>6s}")
        outside = sum(1 for *_, x, y in edges if not core[0] <= float(x) < core[2] or not core[1] <= float(y) < core[3])
        print(f"{'outside the core':34s} {outside:6d}")

    if failed:
        print("REGION_DENSITY FAIL: " + "; ".join(failed) + f" (limit {100 * args.limit:.0f}%)")
        return 1
    print(f"REGION_DENSITY PASS: every region at or below {100 * args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
