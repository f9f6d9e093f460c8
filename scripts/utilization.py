#!/usr/bin/env python3
"""Core utilization and standard-cell density of a placed or final DEF."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import ROW_HEIGHT, core_box, macro_sizes, read_def, read_settings

# Cells that only fill rows or add capacitance
FILL_CELLS = re.compile(r"^(sg13g2_fill_|sg13g2_decap_|sg13g2_Filler|sg13g2_Corner)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()

    settings = read_settings()
    sizes = macro_sizes(settings)
    text = args.def_file.read_text()

    # Read outline, rows, blockages and components
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit("UTILIZATION FAIL: no rows in %s" % args.def_file)
    row_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        row_height = ROW_HEIGHT
        row_area += int(count_x) * int(step_x) / dbu * row_height * int(count_y)
    # Take the core side from the rows, since a derivative sets its own.
    # Rows end on the site grid, so their width may fall short by a site.
    x0, y0, x1, y1 = core_box(read_def(args.def_file))
    core_side = y1 - y0
    if not 0 <= core_side - (x1 - x0) < 0.48:
        sys.exit("UTILIZATION FAIL: the rows span %.2f by %.2f um, not a square core" % (x1 - x0, y1 - y0))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("UTILIZATION FAIL: no components in %s" % args.def_file)
    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    missing = set()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if FILL_CELLS.match(master) or master.startswith("bondpad") or master.startswith("sg13g2_IOPad"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master][:2]
        area = width * height
        if master.startswith("RM_IHPSG13"):
            macro_area += area
        else:
            cell_area += area
            if name.startswith("spare_"):
                spare_area += area
    if missing:
        sys.exit("UTILIZATION FAIL: no size for %s" % ", ".join(sorted(missing)))

    # Core less the keep-out, from the outline that the flow builds
    keepout = float(settings["keepout_size"]) ** 2
    if core_side <= 0:
        sys.exit("UTILIZATION FAIL: no core in %s" % args.def_file)
    core_area = core_side * core_side
    free_core = core_area - keepout

    print("Core %.2f um square, %.0f um2, less the keep-out %.0f um2" % (core_side, core_area, free_core))
    print("Standard cells %.0f um2 (spares %.0f um2, %.2f %%), macros %.0f um2" % (
        cell_area, spare_area, 100.0 * spare_area / cell_area, macro_area))
    print("Core utilization %.1f %% (cells and macros over the core less the keep-out)" % (
        100.0 * (cell_area + macro_area) / free_core))
    print("Standard-cell density %.1f %% (cells over %.0f um2 of rows)" % (100.0 * cell_area / row_area, row_area))


if __name__ == "__main__":
    main()
