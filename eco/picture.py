#!/usr/bin/env python3
"""Picture of the revision 2 wiring change"""

import argparse
import re
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

WIRING = {(8, 0): "Metal1", (10, 0): "Metal2", (30, 0): "Metal3", (19, 0): "Via1", (29, 0): "Via2"}

# Picture layers in drawing order: legend text, fill, frame, dither pattern, frame width
STYLES = {
    "die": (None, "#ffffff", "#909090", 1, 2),
    "pads": (None, "#e4e4e4", "#b0b0b0", 0, 1),
    "core": (None, "#f6f6f6", "#c0c0c0", 0, 1),
    "macros": ("SRAM macro", "#dcdcdc", "#a8a8a8", 0, 1),
    "registers": ("register file cells", "#ffe39a", "#e0b040", 0, 1),
    "Metal1": ("Metal1 drawn", "#9040c0", "#9040c0", 0, 1),
    "Metal2": ("Metal2 drawn", "#e02020", "#e02020", 0, 1),
    "Metal3": ("Metal3 drawn", "#109010", "#109010", 0, 1),
    "vias": ("vias drawn", "#000000", "#000000", 0, 1),
    "taken out": ("wiring taken out", "#0070ff", "#0070ff", 0, 3),
    "spares": ("spare cells taken", "#c000c0", "#c000c0", 0, 1),
    "zoom": ("enlarged area", "#000000", "#000000", 0, 1),
    "dim text": (None, "#808080", "#808080", 0, 0),
    "text": (None, "#202020", "#202020", 0, 0),
}

# Margins of the enlarged area in um, with room above for the spare labels
MARGIN = kdb.DVector(40, 40)
HEADROOM = 90.0
GAP = 200.0


def say(text):
    print(f"eco picture: {text}", flush=True)


def section(text, name):
    return text[text.index(f"\n{name} "):text.index(f"\nEND {name}")]


def read_def(path):
    text = path.read_text()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    corners = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()
    die = kdb.DBox(*[int(value) for value in corners]) * scale

    # Take the core from the rows
    rows = [[int(value) for value in row]
            for row in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    row_height = rows[1][1] - rows[0][1]
    core = kdb.DBox(min(row[0] for row in rows), min(row[1] for row in rows),
                    max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height) * scale

    pattern = r"^ *- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    places = {name: (cell, kdb.DPoint(int(x), int(y)) * scale)
              for name, cell, x, y in re.findall(pattern, section(text, "COMPONENTS"), re.M)}

    # Collect spare cells on a net other than their own ties
    connected = set()
    for net, pins in re.findall(r"^ *- (\S+)([^+;]*)", section(text, "NETS"), re.M):
        if not net.startswith("spare_"):
            connected.update(re.findall(r"\( (spare_\S+) \S+ \)", pins))
    return die, core, places, connected


def routing(layout, layer, name):
    # Take wires from the top cell alone and cuts from the via cells. The metal
    # pads of the vias are left out because most of them lie on cell pins.
    top = layout.top_cell()
    if name.startswith("Metal"):
        return kdb.Region(top.shapes(layout.layer(*layer)))
    shapes = top.begin_shapes_rec(layout.layer(*layer))
    shapes.unselect_cells("sg13g2_*")
    shapes.unselect_cells("RM_IHPSG13_*")
    return kdb.Region(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, type=Path, help="GDS of the release")
    parser.add_argument("--change", required=True, type=Path, help="GDS of the change")
    parser.add_argument("--release-def", required=True, type=Path)
    parser.add_argument("--change-def", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Read both databases
    old = kdb.Layout()
    old.read(str(args.release))
    new = kdb.Layout()
    new.read(str(args.change))
    dbu = new.dbu
    die, core, places, connected = read_def(args.change_def)
    connected_before = read_def(args.release_def)[3]
    say(f"die {die.width():.0f} x {die.height():.0f} um, core {core} um")

    # Compare the routing layer by layer
    drawn = defaultdict(kdb.Region)
    removed = kdb.Region()
    for layer, name in WIRING.items():
        before = routing(old, layer, name)
        after = routing(new, layer, name)
        drawn["vias" if name.startswith("Via") else name] += after - before
        removed += before - after
        say(f"{name}: {(after - before).count()} shapes drawn, {(before - after).count()} taken out")
    change = (removed + sum(drawn.values(), kdb.Region())).bbox().to_dtype(dbu)
    if change.empty():
        raise SystemExit("eco picture: the two GDS have the same routing")
    say(f"change spans {change} um")

    # Group the spare cells that the change connected
    spares = defaultdict(kdb.DBox)
    taken = defaultdict(int)
    for name in sorted(connected - connected_before):
        group = re.match(r"spare_(.+)_[a-z]+\d*_\d+_\d+$", name)[1]
        point = places[name][1]
        spares[group] += kdb.DBox(point, point + kdb.DVector(6, 4))
        taken[group] += 1
    for group, area in spares.items():
        say(f"spare group {group}: {taken[group]} cells taken near {area.center()} um")

    # Outline the register file cells as merged areas
    registers = kdb.Region()
    for name, (cell, point) in places.items():
        if name.startswith("u_core.u_regs."):
            registers.insert(kdb.DBox(point, point + kdb.DVector(4, 4)).to_itype(dbu))
    say(f"register file: {registers.count()} cells")
    registers = registers.sized(round(18 / dbu)).merged().sized(round(-8 / dbu))

    # Place the enlarged area beside the chip at the same height
    zoom = kdb.DBox(change.p1 - MARGIN, change.p2 + MARGIN + kdb.DVector(0, HEADROOM))
    magnification = die.height() / zoom.height()
    to_zoom = kdb.DCplxTrans(magnification, 0, False,
                             kdb.DVector(die.right + GAP - zoom.left * magnification, -zoom.bottom * magnification))
    panel = to_zoom * zoom
    say(f"enlarged area {zoom} um, {magnification:.2f} times")

    picture = kdb.Layout()
    picture.dbu = dbu
    top = picture.create_cell("change")
    layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(STYLES)}

    def draw(style, region, chip=True, enlarged=True):
        if chip:
            top.shapes(layers[style]).insert(region)
        if enlarged:
            clipped = region & kdb.Region(zoom.to_itype(dbu))
            top.shapes(layers[style]).insert(clipped.transformed(to_zoom.to_itrans(dbu)))

    def box(style, corner, size):
        top.shapes(layers[style]).insert(kdb.DBox(corner, corner + size))

    def label(text, position, height, style="text", align="left"):
        glyphs = kdb.TextGenerator.default_generator().text(text.upper(), dbu, height / 0.8)
        width = glyphs.bbox().width() * dbu
        offset = {"left": 0, "centre": width / 2, "right": width}[align]
        top.shapes(layers[style]).insert(glyphs.moved(round((position.x - offset) / dbu), round(position.y / dbu)))
        return width

    # Draw the chip dimmed
    draw("die", kdb.Region(die.to_itype(dbu)), enlarged=False)
    for instance in new.top_cell().each_inst():
        if re.match(r"sg13g2_(IOPad|Corner)|bondpad", instance.cell.name):
            draw("pads", kdb.Region(instance.dbbox().to_itype(dbu)), enlarged=False)
    draw("core", kdb.Region(core.to_itype(dbu)))
    for name, (cell, point) in places.items():
        if not cell.startswith("RM_IHPSG13_1P_"):
            continue
        size = new.cell(cell).dbbox()
        macro = kdb.DBox(point, point + kdb.DVector(size.width(), size.height()))
        draw("macros", kdb.Region(macro.to_itype(dbu)))
        bank = re.match(r"u_core\.u_(\w+)\.g_bank\\\[(\d+)\\\]", name)
        title = f"{bank[1]} {bank[2]}"
        label(title, macro.center() - kdb.DVector(0, 18), 36, "dim text", "centre")
        visible = macro & zoom
        if visible.width() > 150 and visible.height() > 100:
            label(title, to_zoom * visible.center() - kdb.DVector(0, 25), 50, "dim text", "centre")
    draw("registers", registers)

    # Draw the change over it
    draw("taken out", removed)
    for style, region in drawn.items():
        draw(style, region)
    outline = kdb.Region(zoom.to_itype(dbu))
    draw("zoom", outline - outline.sized(round(-4 / dbu)), enlarged=False)
    row = 0
    for group, area in sorted(spares.items(), key=lambda item: -item[1].center().x):
        frame = kdb.Region(area.enlarged(6, 6).to_itype(dbu))
        draw("spares", frame - frame.sized(round(-1.5 / dbu)))
        corner = to_zoom * area.enlarged(6, 6).p2
        if area.top > change.top - 80:
            # Stack the labels of the top groups above the wiring, the rightmost lowest, so
            # that no label crosses a leader line
            base = to_zoom * kdb.DPoint(area.center().x, change.top + 12 + 20 * row)
            row += 1
            box("spares", kdb.DPoint(base.x - 1.5, corner.y), kdb.DVector(3, base.y - corner.y - 6))
            label(group, base, 36, align="right" if base.x > panel.center().x else "left")
        else:
            label(group, corner + kdb.DVector(10, -36), 36)

    # Title each panel
    label(f"wombat, {die.width():.0f} x {die.height():.0f} um", kdb.DPoint(die.left, die.top + 50), 60)
    label(f"enlarged {magnification:.1f} times", kdb.DPoint(panel.left, panel.top + 50), 60)

    # Draw scale bars below the panels
    for left, length, factor in ((die.left, 500, 1.0), (panel.left, 100, magnification)):
        box("text", kdb.DPoint(left, -90), kdb.DVector(length * factor, 14))
        label(f"{length} um", kdb.DPoint(left + length * factor + 25, -100), 40)

    # Add a legend of the styles in use
    position = kdb.DPoint(die.left, -220)
    for style, (legend, *_) in STYLES.items():
        if legend is None or (style in drawn and drawn[style].is_empty()):
            continue
        swatch = kdb.Region(kdb.DBox(position, position + kdb.DVector(60, 36)).to_itype(dbu))
        if style in ("spares", "zoom"):
            swatch -= swatch.sized(round(-5 / dbu))
        top.shapes(layers[style]).insert(swatch)
        width = label(legend, position + kdb.DVector(80, 0), 36)
        position += kdb.DVector(80 + width + 70, 0)

    picture_file = args.out.with_suffix(".gds")
    picture.write(str(picture_file))

    # Render on white
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(str(picture_file), False)
    view.clear_layers()
    view.max_hier()
    for number, (legend, fill, frame, pattern, width) in enumerate(STYLES.values()):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    bounds = top.dbbox().enlarged(60, 60)
    view.zoom_box(bounds)
    view.save_image(str(args.out), 2000, round(2000 * bounds.height() / bounds.width()))
    picture_file.unlink()
    say(f"wrote {args.out}, {args.out.stat().st_size // 1024} KB")


if __name__ == "__main__":
    main()
