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
# No-fill markers of Activ, GatPoly and Metal1 to Metal5. TopMetal fill may
# cross the keep-out.
NO_FILL_LAYERS = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23)]

# Fill patterns in um. Each Activ square has a GatPoly bar across it that
# ends 0.25 um beyond it (GFil.j asks 0.18), as the kit's own pattern does.
FRONT_FILL = {"activ": (0.25, 0.0, 3.45, 3.2), "poly": (0.0, 0.8, 3.7, 2.4), "pitch": 4.6}
# Space to device layers and well edges (AFil.c, GFil.d, GFil.e)
FRONT_SPACE = 1.1
# Metal squares (size, pitch) by GDS layer, larger ones first and smaller
# ones in what is left
METAL_FILL = {8: [(1.8, 2.4), (1.0, 1.5)], 10: [(1.8, 2.4), (1.0, 1.5)],
              30: [(1.4, 2.0)], 50: [(1.4, 2.0)], 67: [(1.4, 2.0)]}
METAL_SPACE = 0.5
PAD_CELLS = r"sg13g2_(IOPad|Corner|Filler\d).*|bondpad_.*"
MACRO_CELLS = r"RM_IHPSG13_.*"
FILL_TILE = 240.0


def view(kind, macro):
    """The macro's view as the layout used it: platform first, then the kit."""
    for folder in (PLATFORM, SRAM):
        path = folder / kind / f"{macro}.{kind}"
        if path.exists():
            return str(path)
    sys.exit(f"gds: no {kind} view of {macro}")


def save(layout, gds_file):
    """Write without time stamps, so that the same layout gives the same bytes"""
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(gds_file, options)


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
    save(layout, gds_file)
    return top.name


def mark_keepout(gds_file, box):
    """Draw the no-fill markers over the monitor corner before the fill runs."""
    layout = kdb.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    corner = kdb.DBox(*box)
    for number, datatype in NO_FILL_LAYERS:
        top.shapes(layout.layer(number, datatype)).insert(corner)
    save(layout, gds_file)
    print(f"gds: no-fill markers over the keep-out on {len(NO_FILL_LAYERS)} layers")


def fill(gds_file, top_name):
    """Fill Activ, GatPoly and Metal1 to Metal5 by the kit's spacing rules.

    The kit's own Activ fill takes hours on this die, and its metal fill left
    the windows around the keep-out under the 25 % density minimum.
    """
    layout = kdb.Layout()
    layout.read(gds_file)
    top = layout.cell(top_name)
    um = lambda value: int(round(value / layout.dbu))

    # Find the pads and SRAMs. Activ and GatPoly fill stays out of both, and
    # Metal1 to Metal4 fill out of the SRAMs.
    pads, macros = kdb.Region(), kdb.Region()
    pad_cells, macro_cells = set(), set()
    for inst in top.each_inst():
        if re.fullmatch(PAD_CELLS, inst.cell.name):
            pads.insert(inst.bbox())
            pad_cells.add(inst.cell_index)
        elif re.fullmatch(MACRO_CELLS, inst.cell.name):
            macros.insert(inst.bbox())
            macro_cells.add(inst.cell_index)

    # Fill only inside the seal ring
    inside = kdb.Region()
    for ring in kdb.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged().each():
        for hole in range(ring.holes()):
            inside.insert(kdb.SimplePolygon(list(ring.each_point_hole(hole))))

    def shapes(layer, box, skipped):
        found = kdb.RecursiveShapeIterator(layout, top, layout.layer(*layer), box, False)
        found.unselect_cells(list(skipped))
        return kdb.Region(found)

    # Collect the free area of each layer, tile by tile
    front_cells = pad_cells | macro_cells
    front_free = kdb.Region()
    metal_free = {number: kdb.Region() for number in METAL_FILL}
    die = top.bbox()
    step = um(FILL_TILE)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            tile = kdb.Box(x, y, min(x + step, die.right), min(y + step, die.top))
            near = tile.enlarged(um(3.0), um(3.0))
            area = inside & kdb.Region(tile)
            if area.is_empty():
                continue

            # Activ, GatPoly, Cont, nSD:block, pSD, SalBlock, TRANS and nBuLay
            blocked = kdb.Region()
            for layer in ((1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (26, 0), (32, 0)):
                blocked += shapes(layer, near, front_cells)
            blocked = blocked.merged().sized(um(FRONT_SPACE))
            # Edges of NWell and PWell:block, from either side
            nwell = shapes((31, 0), near, front_cells).merged()
            blocked += nwell.sized(um(FRONT_SPACE)) - nwell.sized(-um(FRONT_SPACE))
            pwell_block = shapes((46, 21), near, front_cells).merged()
            blocked += pwell_block.sized(um(1.5)) - pwell_block.sized(-um(1.5))
            blocked += shapes((1, 23), near, front_cells) + shapes((5, 23), near, front_cells)
            blocked += (pads + macros).sized(um(1.5))
            front_free += area - blocked

            # Metal, pins, slits and no-fill markers of each metal
            trans = shapes((26, 0), near, macro_cells).sized(um(1.0)) + shapes((160, 0), near, macro_cells)
            for number in METAL_FILL:
                blocked = (shapes((number, 0), near, macro_cells) + shapes((number, 2), near, macro_cells))
                blocked = blocked.merged().sized(um(METAL_SPACE)) + trans
                blocked += shapes((number, 23), near, macro_cells) + shapes((number, 24), near, macro_cells)
                if number != 67:
                    blocked += macros.sized(um(METAL_SPACE))
                metal_free[number] += area - blocked

    # Place the patterns on one grid from the die's origin
    origin = kdb.Point(0, 0)
    front = layout.create_cell("wombat_fill_front")
    front.shapes(layout.layer(1, 22)).insert(kdb.DBox(*FRONT_FILL["activ"]))
    front.shapes(layout.layer(5, 22)).insert(kdb.DBox(*FRONT_FILL["poly"]))
    pitch = um(FRONT_FILL["pitch"])
    top.fill_region(front_free.merged(), front.cell_index(), front.bbox(), kdb.Vector(pitch, 0),
                    kdb.Vector(0, pitch), origin, None, kdb.Vector(), None)
    print(f"gds: Activ and GatPoly fill in {front_free.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
    for number, patterns in METAL_FILL.items():
        free = metal_free[number].merged()
        for size, pitch in patterns:
            square = layout.create_cell(f"wombat_fill_metal{number}_{round(size * 10)}")
            square.shapes(layout.layer(number, 22)).insert(kdb.DBox(0, 0, size, size))
            left = kdb.Region()
            top.fill_region(free, square.cell_index(), square.bbox(), kdb.Vector(um(pitch), 0),
                            kdb.Vector(0, um(pitch)), origin, left, kdb.Vector(um(METAL_SPACE), um(METAL_SPACE)), None)
            free = left
        print(f"gds: layer {number} fill in {metal_free[number].area() * layout.dbu ** 2 / 1e6:.3f} mm2")
    save(layout, gds_file)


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

        # Keep the fill out of the monitor corner
        mark_keepout(sealed, keepout)

        # TopMetal fill by the kit's generator, the lower layers below
        print("gds: TopMetal fill")
        subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", str(SCRIPTS / "filler.py"),
                        "-rd", f"output_file={gds_file}", "-rd", "no_activ", "-rd", "no_metal", sealed],
                       env=environment, check=True)
    fill(gds_file, top)

    print(f"gds: wrote {gds_file} ({top})")


if __name__ == "__main__":
    main()
