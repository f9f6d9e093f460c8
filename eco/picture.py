#!/usr/bin/env python3
"""Picture of the wiring that the change drew"""

import argparse
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

# Wiring layers that the change may touch, with the colours they are drawn in
LAYERS = {(8, 0): ("Metal1", 0x4060ff), (10, 0): ("Metal2", 0xff4040), (30, 0): ("Metal3", 0x20b020),
          (19, 0): ("Via1", 0x000000), (29, 0): ("Via2", 0x000000)}


def say(text):
    print(f"eco picture: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, type=Path)
    parser.add_argument("--change", required=True, type=Path)
    parser.add_argument("--area", nargs=4, type=float, default=[740, 460, 1480, 1720], help="x1 y1 x2 y2 in um")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Take the wiring that differs between the two GDS, layer by layer
    old = kdb.Layout()
    old.read(str(args.release))
    new = kdb.Layout()
    new.read(str(args.change))
    picture = kdb.Layout()
    picture.dbu = new.dbu
    top = picture.create_cell("change")
    area = kdb.Box(*[round(value / new.dbu) for value in args.area])
    for (number, datatype), (name, colour) in LAYERS.items():
        regions = []
        for layout in (old, new):
            index = layout.find_layer(number, datatype)
            region = kdb.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else kdb.Region()
            regions.append(region & kdb.Region(area))
        added = regions[1] - regions[0]
        removed = regions[0] - regions[1]
        say(f"{name}: {added.area() * new.dbu ** 2:.1f} um2 drawn, {removed.area() * new.dbu ** 2:.1f} um2 taken out")
        top.shapes(picture.layer(number, datatype)).insert(added)
        top.shapes(picture.layer(number + 1000, datatype)).insert(removed)

    # Draw it on white, taken-out wiring hatched
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    picture_file = args.out.with_suffix(".gds")
    picture.write(str(picture_file))
    view.load_layout(str(picture_file), False)
    view.max_hier()
    for (number, datatype), (name, colour) in LAYERS.items():
        for offset, pattern in ((0, 0), (1000, 5)):
            properties = klay.LayerPropertiesNode()
            properties.source = f"{number + offset}/{datatype}@1"
            properties.transparent = False
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = pattern
            properties.width = 2
            view.insert_layer(view.end_layers(), properties)
    view.zoom_box(kdb.DBox(*args.area))
    say(f"layers in view: {sum(1 for _ in view.each_layer())}")
    view.save_image(str(args.out), 1200, 2040)
    picture_file.unlink()
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
