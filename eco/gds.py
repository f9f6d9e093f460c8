#!/usr/bin/env python3
"""GDS of the revision 2 change on the released GDS"""

import argparse
import importlib.util
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("release_gds", ROOT / "flow" / "gds.py")
release_gds = importlib.util.module_from_spec(spec)
spec.loader.exec_module(release_gds)

# Routing masks by GDS layer number
WIRING = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
          66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
FILL_DATATYPE = 22
WINDOW = 3.0


def say(text):
    print(f"eco gds: {text}", flush=True)


def own_region(cell, layer):
    return kdb.Region(cell.shapes(layer))


def own_texts(cell, layer):
    return sorted(str(shape.text) for shape in cell.shapes(layer).each(kdb.Shapes.STexts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, type=Path, help="the released GDS")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the changed routed DEF")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    # Stream the changed DEF as the release flow does
    with tempfile.TemporaryDirectory(dir=str(args.out.parent)) as work:
        merged = Path(work) / "merged.gds"
        top_name = release_gds.merge(str(args.def_file), str(merged))
        changed_layout = kdb.Layout()
        changed_layout.read(str(merged))
    changed_top = changed_layout.cell(top_name)

    layout = kdb.Layout()
    layout.read(str(args.release))
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"eco gds: no cell {top_name} in {args.release}")

    # Compare the top's own wiring, pins and labels layer by layer, and take
    # the changed layers whole
    lines = []
    changed = {}
    for number in WIRING:
        for datatype in (0, 2, 25):
            new_index = changed_layout.find_layer(number, datatype)
            old_index = layout.find_layer(number, datatype)
            new = own_region(changed_top, new_index) if new_index is not None else kdb.Region()
            old = own_region(top, old_index) if old_index is not None else kdb.Region()
            new_texts = own_texts(changed_top, new_index) if new_index is not None else []
            old_texts = own_texts(top, old_index) if old_index is not None else []
            difference = new ^ old
            if difference.is_empty() and new_texts == old_texts:
                continue
            if old_index is None:
                old_index = layout.layer(number, datatype)
            top.shapes(old_index).clear()
            if new_index is not None:
                top.shapes(old_index).insert(changed_top.shapes(new_index))
            changed.setdefault(number, kdb.Region())
            changed[number] += difference
            lines.append(f"wiring {WIRING[number]} {number}/{datatype}: xor {difference.area() * layout.dbu ** 2:.2f} um2")
            say(lines[-1])

    # Cells and their places must be the release's. Vias are cells of
    # their own in the top, and those alone may differ.
    def placements(cell, via):
        found = {}
        for inst in cell.each_inst():
            if inst.cell.name.startswith("VIA_") == via:
                key = (inst.cell.name, str(inst.cplx_trans), inst.is_regular_array() and str(inst.a) + str(inst.b))
                found.setdefault(key, []).append(inst)
        return found
    new_cells, old_cells = placements(changed_top, False), placements(top, False)
    missing = [key for key in new_cells if key not in old_cells or len(old_cells[key]) != len(new_cells[key])]
    if missing:
        sys.exit(f"eco gds: {len(missing)} cell placements differ from the release, first {missing[0]}")
    new_vias, old_vias = placements(changed_top, True), placements(top, True)
    via_changes = 0
    # Sorted, so that the same change gives the same bytes
    for key in sorted(set(new_vias) | set(old_vias), key=str):
        surplus = len(new_vias.get(key, [])) - len(old_vias.get(key, []))
        if surplus == 0:
            continue
        name = key[0]
        if layout.cell(name) is None:
            target = layout.create_cell(name)
            target.copy_shapes(changed_layout.cell(name))
        via_cell = layout.cell(name)
        for inst in (old_vias[key][:-surplus] if surplus < 0 else []):
            box = inst.bbox()
            inst.delete()
            via_changes += 1
            for layer_index in layout.layer_indexes():
                if not via_cell.bbox(layer_index).empty():
                    number = layout.get_info(layer_index).layer
                    changed.setdefault(number, kdb.Region())
                    changed[number].insert(box)
        for inst in (new_vias[key][:surplus] if surplus > 0 else []):
            top.insert(kdb.CellInstArray(via_cell.cell_index(), inst.cplx_trans))
            via_changes += 1
            for layer_index in layout.layer_indexes():
                if not via_cell.bbox(layer_index).empty():
                    number = layout.get_info(layer_index).layer
                    changed.setdefault(number, kdb.Region())
                    changed[number].insert(inst.bbox())
    lines.append(f"vias: {via_changes} placed or taken out")
    say(lines[-1])
    unexpected = [number for number in changed if number not in WIRING]
    if unexpected:
        sys.exit(f"eco gds: layers {unexpected} changed, and only wiring may change")
    lines.append("changed masks: " + " ".join(WIRING[number] for number in WIRING if number in changed))
    lines.append("unchanged masks: " + " ".join(WIRING[number] for number in WIRING if number not in changed))
    say(lines[-2])
    say(lines[-1])

    # Redraw metal fill only on the changed layers and only near the change
    die = top.bbox()
    pads, macros = kdb.Region(), kdb.Region()
    macro_cells = set()
    for inst in top.each_inst():
        if re.fullmatch(release_gds.MACRO_CELLS, inst.cell.name):
            macros.insert(inst.bbox())
            macro_cells.add(inst.cell_index)
    um = lambda value: int(round(value / layout.dbu))
    for number, patterns in release_gds.METAL_FILL.items():
        difference = changed.get(number, kdb.Region())
        if difference.is_empty():
            continue
        window = difference.sized(um(WINDOW)).merged()
        fill_names = {f"wombat_fill_metal{number}_{round(size * 10)}" for size, _ in patterns}

        # Take the old fill out of the window, arrays taken apart first
        def fill_near():
            found = []
            for polygon in window.each():
                for inst in top.each_overlapping_inst(polygon.bbox()):
                    if inst.cell.name in fill_names and not (kdb.Region(inst.bbox()) & kdb.Region(polygon)).is_empty():
                        found.append(inst)
            return found
        for inst in fill_near():
            if inst.is_valid() and inst.is_regular_array():
                inst.explode()
        removed = 0
        for inst in fill_near():
            if inst.is_valid():
                inst.delete()
                removed += 1

        # Fill what the window leaves free, spaced from wires, kept fill and markers
        near = window.sized(um(WINDOW))
        def shapes(layer):
            found = kdb.RecursiveShapeIterator(layout, top, layout.layer(*layer), near, False)
            found.unselect_cells(list(macro_cells))
            return kdb.Region(found) & near
        blocked = (shapes((number, 0)) + shapes((number, 2))).merged().sized(um(release_gds.METAL_SPACE))
        blocked += shapes((26, 0)).sized(um(1.0)) + shapes((160, 0))
        blocked += shapes((number, 23)) + shapes((number, 24))
        blocked += shapes((number, FILL_DATATYPE)).sized(um(release_gds.METAL_SPACE))
        if number != 67:
            blocked += macros.sized(um(release_gds.METAL_SPACE))
        free = (window - blocked).merged()
        added = 0
        origin = kdb.Point(0, 0)
        for size, pitch in patterns:
            square = layout.cell(f"wombat_fill_metal{number}_{round(size * 10)}")
            if square is None:
                sys.exit(f"eco gds: no fill cell for layer {number} at {size} um")
            before = top.child_instances()
            left = kdb.Region()
            top.fill_region(free, square.cell_index(), square.bbox(), kdb.Vector(um(pitch), 0),
                            kdb.Vector(0, um(pitch)), origin, left,
                            kdb.Vector(um(release_gds.METAL_SPACE), um(release_gds.METAL_SPACE)), None)
            added += top.child_instances() - before
            free = left
        lines.append(f"fill {WIRING[number]} window {window.area() * layout.dbu ** 2:.1f} um2: "
                     f"{removed} squares out, {added} fill instances in")
        say(lines[-1])

    release_gds.save(layout, str(args.out))
    args.report.write_text("\n".join(lines) + "\n")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
