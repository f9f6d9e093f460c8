#!/usr/bin/env python3
"""GDS merge, seal ring and fill."""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

PDK = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
SCRIPTS = PDK / "libs.tech" / "klayout" / "tech" / "scripts"
SRAM = PDK / "libs.ref" / "sg13g2_sram"
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
# Metal1 to Metal5 fill cells, which must stay out of the monitor corner
FILL_CELLS = r"Met[1-5]_[MS]_FILL_CELL"


def view(kind, macro):
    """The macro's view as the layout used it: platform first, then the kit."""
    for folder in (PLATFORM, SRAM):
        path = folder / kind / f"{macro}.{kind}"
        if path.exists():
            return str(path)
    sys.exit(f"gds: no {kind} view of {macro}")


def merge(def_file, gds_file):
    """Stream the DEF with every cell's own layout in place of its abstract."""
    print(f"gds: merging {def_file}")
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = str(PLATFORM / "sg13g2.map")
    lefdef.lef_files = [str(PLATFORM / "lef" / name) for name in
                        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefdef.lef_files += [view("lef", macro) for macro in MACROS]
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = [str(PLATFORM / "gds" / name) for name in
                                 ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
    lefdef.macro_layout_files += [view("gds", macro) for macro in MACROS]
    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    print(f"gds: top {top.name}, {layout.cells()} cells, {len(empty)} without layout")
    layout.write(gds_file)
    return top.name


def clear_keepout(gds_file, box):
    """Remove the metal fill that landed in the monitor corner."""
    layout = kdb.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    corner = kdb.DBox(*box)

    def in_corner():
        return [inst for inst in top.each_inst()
                if re.fullmatch(FILL_CELLS, inst.cell.name) and inst.dbbox().overlaps(corner)]

    # The kit's fill comes as arrays of fill cells: split those that reach
    # into the corner, then drop the single cells inside it
    for inst in in_corner():
        if inst.is_regular_array():
            inst.explode()
    inside = in_corner()
    for inst in inside:
        inst.delete()
    layout.write(gds_file)
    print(f"gds: {len(inside)} fill cells removed from the keep-out")


def outline(def_file):
    """The die and the keep-out, which the Metal1 routing blockage marks."""
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    block = re.search(r"- LAYER Metal1\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    keepout = [float(v) / units for v in block.groups()]
    return die, keepout


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    def_file, gds_file = sys.argv[1], sys.argv[2]
    (die_x0, die_y0, die_x1, die_y1), keepout = outline(def_file)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(PDK / "libs.tech" / "klayout"))
    with tempfile.TemporaryDirectory(dir=str(Path(gds_file).parent)) as work:
        merged = str(Path(work) / "merged.gds")
        sealed = str(Path(work) / "sealed.gds")
        top = merge(def_file, merged)

        # Seal ring around the die, drawn by the kit's own generator
        width, height = die_x1 - die_x0, die_y1 - die_y0
        print(f"gds: seal ring over {width:.0f} x {height:.0f} um")
        subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", str(SCRIPTS / "sealring.py"),
                        "-rd", f"width={width}", "-rd", f"height={height}",
                        "-rd", f"input={merged}", "-rd", f"output={sealed}"], env=environment, check=True)

        # Metal fill by the kit's generator, without Activ and poly, which
        # take hours on a die of this size
        print("gds: metal fill")
        subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", str(SCRIPTS / "filler.py"),
                        "-rd", f"output_file={gds_file}", "-rd", "no_activ", sealed], env=environment, check=True)

    clear_keepout(gds_file, keepout)
    print(f"gds: wrote {gds_file} ({top})")


if __name__ == "__main__":
    main()
