#!/usr/bin/env python3
"""TopMetal1 strap currents over the datapath"""

import argparse
import csv
import sys
from pathlib import Path

from check_floorplan import core_box, read_def, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--em", type=Path, required=True, help="folder of a supply-em run with em_VDD.csv and em_VSS.csv")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed or final DEF of the same layout")
    args = parser.parse_args()

    # Take the datapath as the core east of the pool block
    settings = read_settings()
    design = read_def(args.def_file)
    core = core_box(design)
    pool = [(x, master) for master, x, _, _ in design["components"].values() if master == settings["pool_macro"]]
    if len(pool) != 8:
        sys.exit(f"STRAP_CURRENTS FAIL: {len(pool)} pool banks in {args.def_file}")
    width = float(next(line.split()[1] for line in open(Path(settings["sram_dir"]) / "lef" / f"{settings['pool_macro']}.lef")
                       if line.strip().startswith("SIZE")))
    east = max(x for x, _ in pool) + width
    print(f"strap_currents: datapath from x = {east:.1f} to {core[2]:.1f} um (die), {core[2] - east:.0f} um wide")

    # Find each strap's largest segment current
    for net in ("VDD", "VSS"):
        path = args.em / f"em_{net}.csv"
        if not path.exists():
            sys.exit(f"STRAP_CURRENTS FAIL: no {path}")
        peaks = {}
        with open(path) as stream:
            for row in csv.DictReader(stream):
                if row["Node0 Layer"] != "TopMetal1" or row["Node1 Layer"] != "TopMetal1":
                    continue
                x = float(row["Node0 X location"])
                if x != float(row["Node1 X location"]) or not east < x < core[2]:
                    continue
                peaks[x] = max(peaks.get(x, 0.0), abs(float(row["Current"])))
        if not peaks:
            sys.exit(f"STRAP_CURRENTS FAIL: no TopMetal1 strap of {net} over the datapath")
        values = sorted(peaks.values())
        print(f"{net}: {len(values)} straps, largest segment current {1000 * values[-1]:.3f} mA, "
              f"mean of the straps' largest {1000 * sum(values) / len(values):.3f} mA, "
              f"sum {1000 * sum(values):.2f} mA")


if __name__ == "__main__":
    main()
