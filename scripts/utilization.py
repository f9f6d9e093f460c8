#!/usr/bin/env python3
"""Standard-cell utilization of a level"""

import argparse
import os
import re
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

from own_check import Check, shown

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "settings.tcl"
PENDING = ROOT / "signoff" / "pending"

# Bounds around the target, in fractions of the placeable area
SIZING_TOLERANCE = 0.01
REPAIR_ROOM = 0.10

# Cell classes that only fill rows or add capacitance
FILLER_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("ENDCAP", "")}
FILLER_NAMES = re.compile(r"^sg13g2_(fill_|decap_)")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
SIDEWAYS = {"E", "W", "FE", "FW"}


@dataclass
class Level:
    name: str
    flow: str
    sized_by: str
    pending_row: str


# Revision 2 is a metal-only change of release 1.0, so it keeps the
# release's netlist, placement and pending row
LEVELS = {
    "release": Level("release 1.0", "build/flow", "build/flow", "utilization_release"),
    "rev2": Level("revision 2", "build/eco", "build/flow", "utilization_release"),
    "wombat4": Level("Wombat-DSA-4", "build/wombat4/flow", "build/wombat4/flow", "utilization_wombat4"),
    "wombat4_compact": Level("Wombat-DSA-4C", "build/wombat4_compact/flow", "build/wombat4_compact/flow",
                             "utilization_wombat4_compact"),
    "wombat4_lp": Level("Wombat-DSA-4LP", "build/wombat4_lp/flow", "build/wombat4_lp/flow", "utilization_wombat4_lp"),
}


@dataclass
class Master:
    width: float
    height: float
    kind: str
    subclass: str


def flow_of(layout):
    """Flow folder of a placed or final DEF"""
    folder = Path(os.path.abspath(layout)).parent
    return folder.parent if folder.name == "final" else folder


def level_of(flow, name=None):
    if name:
        return LEVELS[name]
    resolved = Path(flow).resolve()
    for level in LEVELS.values():
        if resolved == (ROOT / level.flow).resolve():
            return level
    return Level(f"flow folder {shown(flow)}", str(flow), str(flow), "")


def settings_of(flow):
    """Settings of the run folder beside a flow folder where there is one, since a derivative layers its own"""
    layered = Path(flow).resolve().parent / "root" / "flow" / "settings.tcl"
    return layered if layered.exists() else SETTINGS


def read_settings(path):
    names = ("core_utilization keepout_size macro_halo row_grid site_grid scan_twins "
             "tech_lef cell_lef pad_lefs pool_macro reference_macro platform_dir sram_dir")
    script = "source {%s}\nforeach name {%s} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n" % (path, names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"settings {path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def read_masters(settings):
    """Size and class of every LEF macro the design may use"""
    files = [settings["tech_lef"], settings["cell_lef"], *settings["pad_lefs"].split()]
    for macro in (settings["pool_macro"], settings["reference_macro"]):
        found = [path for folder in (settings["platform_dir"], settings["sram_dir"])
                 if (path := Path(folder, "lef", macro + ".lef")).exists()]
        files.extend(str(path) for path in found[:1])
    masters = {}
    for file in files:
        text = Path(file).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body)
            masters[name] = Master(float(size[1]), float(size[2]), kind[1] if kind else "CORE",
                                   (kind[2] or "") if kind else "")
    return masters


def role(master):
    """'cell', 'macro' or None for pads, fill, decap and tap cells"""
    if (master.kind, master.subclass) in FILLER_CLASSES:
        return None
    return {"CORE": "cell", "BLOCK": "macro"}.get(master.kind)


def read_layout(path):
    """Rows and components of a DEF, in um"""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = {}
    for entry in (section[1].split(";") if section else []):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        x, y, orient = (float(place[1]) / units, float(place[2]) / units, place[3]) if place else (None, None, None)
        components[head[1].replace("\\", "")] = (head[2], x, y, orient)
    return rows, components


def core_of(rows, settings):
    """The square core that the rows span, whose east edge they may miss by up to a site"""
    if not rows:
        raise ValueError("no rows")
    x0 = min(x for x, _, _ in rows)
    y0 = min(y for _, y, _ in rows)
    x1 = max(x + width for x, _, width in rows)
    side = max(y for _, y, _ in rows) + float(settings["row_grid"]) - y0
    if not -0.01 < side - (x1 - x0) < float(settings["site_grid"]):
        raise ValueError(f"the rows span {x1 - x0:.2f} by {side:.2f} um, not a square core")
    return x0, y0, x0 + side, y0 + side


def union_area(boxes):
    """Area covered by boxes, each overlap counted once"""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def placeable(core, components, masters, settings):
    """Core less the macros with their halos and the keep-out, all clipped to the core"""
    halo_x, halo_y = (float(value) for value in settings["macro_halo"].split())
    keepout = float(settings["keepout_size"])
    boxes = []
    for name, (master_name, x, y, orient) in components.items():
        master = masters.get(master_name)
        if master is None or role(master) != "macro":
            continue
        if x is None:
            raise ValueError(f"macro {name} is not placed")
        width, height = (master.height, master.width) if orient in SIDEWAYS else (master.width, master.height)
        boxes.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    boxes.append((core[2] - keepout, core[3] - keepout, core[2], core[3]))
    clipped = [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])) for b in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = union_area(clipped)
    return {"core": core_area, "blocked": blocked, "placeable": core_area - blocked,
            "macros": len(boxes) - 1, "keepout": keepout * keepout}


def sized(master_name, masters, unknown):
    """Role and area of a master; a master without a LEF size joins unknown"""
    master = masters.get(master_name)
    if master is None:
        unknown.add(master_name)
        return None, 0.0
    return role(master), master.width * master.height


def layout_cells(components, masters):
    """Standard-cell, spare and macro area of a DEF's components"""
    cells = spares = macros = 0.0
    unknown = set()
    for name, (master_name, *_) in components.items():
        kind, area = sized(master_name, masters, unknown)
        if kind == "macro":
            macros += area
        elif kind == "cell" and not FILLER_NAMES.match(master_name):
            cells += area
            if name.startswith("spare_"):
                spares += area
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(sorted(unknown))}")
    return cells, spares, macros


def netlist_cells(path, masters, settings):
    """Standard-cell and macro area of a flat netlist, every flop at its scan twin's size"""
    words = settings["scan_twins"].split()
    twins = dict(zip(words[::2], words[1::2]))
    text = Path(path).read_text()
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    cells = macros = 0.0
    flops = 0
    unknown = set()
    for master_name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M):
        if master_name in VERILOG_WORDS:
            continue
        if master_name in modules:
            raise ValueError(f"{shown(path)} is hierarchical ({master_name}), so its cells are not counted")
        if master_name in twins:
            flops += 1
            master_name = twins[master_name]
        kind, area = sized(master_name, masters, unknown)
        if kind == "cell":
            cells += area
        elif kind == "macro":
            macros += area
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(sorted(unknown))}")
    return cells, macros, flops


def pending_rows(path=PENDING):
    items = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition("  ")
            items[key.strip()] = reason.strip()
    return items


def judge(label, figure, low, high, row, items):
    """('ok', 'pending' or 'miss', message) for a figure against its bounds"""
    inside = low <= figure <= high
    message = f"{label} {100 * figure:.1f} %, {'within' if inside else 'outside'} {100 * low:.0f} to {100 * high:.0f} %"
    if inside:
        return "ok", message
    return ("pending" if row and row in items else "miss"), message


def layout_bounds(settings):
    target = float(settings["core_utilization"])
    return target - SIZING_TOLERANCE, target + REPAIR_ROOM


def sizing_bounds(settings):
    target = float(settings["core_utilization"])
    return target - SIZING_TOLERANCE, target + SIZING_TOLERANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="*", type=Path,
                        help="placed or final DEFs (default: the flow folder's 6_detail_place.def and final/wombat.def)")
    parser.add_argument("--flow", type=Path, help="flow folder (default: that of the first DEF, else build/flow)")
    parser.add_argument("--level", choices=sorted(LEVELS), help="level of the flow folder (default: from its path)")
    parser.add_argument("--settings", type=Path, help="flow settings (default: the run folder's, else the checkout's)")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist (default: the level's synth/wombat.v)")
    parser.add_argument("--pending", type=Path, default=PENDING, help="list of open items")
    args = parser.parse_args()
    check = Check("utilization")

    # Find the level and its files
    flow = args.flow or (flow_of(args.layouts[0]) if args.layouts else ROOT / "build" / "flow")
    level = level_of(flow, args.level)
    settings_path = args.settings or settings_of(flow)
    netlist = args.netlist or ROOT / level.sized_by / "synth" / "wombat.v"
    floorplan_log = netlist.parent.parent / "logs" / "floorplan.log"
    check.say(f"{level.name} in {shown(flow)}, settings {shown(settings_path)}")
    layouts = args.layouts
    if not layouts:
        placed, final = Path(flow) / "6_detail_place.def", Path(flow) / "final" / "wombat.def"
        layouts = [path for path in (placed, final) if path.exists()]
        if not final.exists():
            check.fail(f"no final layout {shown(final)}, so the final figure is unchecked")
    if not layouts:
        check.stop(f"no 6_detail_place.def or final/wombat.def in {shown(flow)}")
    check.need(*layouts, netlist, args.pending)
    settings = read_settings(settings_path)
    masters = read_masters(settings)
    items = pending_rows(args.pending)
    pending = []
    figures = []

    # Size the netlist as the floorplan does
    try:
        sized_cells, sized_macros, flops = netlist_cells(netlist, masters, settings)
    except ValueError as error:
        check.stop(str(error))
    check.say(f"netlist {shown(netlist)}: cells {sized_cells:.0f} um2 with {flops} flops at scan size, "
              f"macros {sized_macros:.0f} um2")
    logged = re.search(r"^Floorplan: cells (\d+) um2", floorplan_log.read_text(), re.M) if floorplan_log.exists() else None
    if logged:
        agree = abs(int(logged[1]) - sized_cells) < 1.0
        check.say(f"floorplan log {shown(floorplan_log)}: cells {logged[1]} um2, "
                  + ("the same" if agree else "not the netlist's figure"))
        if not agree:
            check.fail(f"the floorplan sized the core on {logged[1]} um2, not the netlist's {sized_cells:.0f} um2")
    else:
        check.say(f"no cell figure in {shown(floorplan_log)}, so the netlist's figure stands alone")

    # Measure each layout
    placeable_areas = set()
    for layout in layouts:
        check.say(f"reading {shown(layout)}")
        try:
            layout_rows, components = read_layout(layout)
            core = core_of(layout_rows, settings)
            area = placeable(core, components, masters, settings)
            cells, spares, macros = layout_cells(components, masters)
        except ValueError as error:
            check.fail(f"{shown(layout)}: {error}")
            continue
        check.say(f"core {core[2] - core[0]:.2f} um square, {area['core']:.0f} um2, less {area['macros']} macros "
                  f"with halos and the keep-out {area['blocked']:.0f} um2, placeable {area['placeable']:.0f} um2")
        check.say(f"cells {cells:.0f} um2, spares {spares:.0f} um2 ({100 * spares / max(cells, 1.0):.2f} %), "
                  f"macros {macros:.0f} um2")
        if abs(macros - sized_macros) > 1.0:
            check.fail(f"{shown(layout)} holds {macros:.0f} um2 of macros, the netlist {sized_macros:.0f} um2")
        placeable_areas.add(round(area["placeable"]))
        figures.append((layout.name, cells, macros, area))

    # Judge at sizing and on each layout
    if len(placeable_areas) > 1:
        check.fail(f"the layouts differ in placeable area ({', '.join(map(str, sorted(placeable_areas)))} um2)")
    results = []
    if figures:
        area = figures[0][3]
        results.append(judge("utilization at sizing", sized_cells / area["placeable"], *sizing_bounds(settings),
                             level.pending_row, items))
    for name, cells, macros, area in figures:
        results.append(judge(f"utilization of {name}", cells / area["placeable"], *layout_bounds(settings),
                             level.pending_row, items))
    for status, message in results:
        if status == "miss":
            check.fail(message)
        else:
            check.say(message if status == "ok" else f"{message}, pending as {level.pending_row}")
            if status == "pending":
                pending.append(message)

    # Print the old measure beside it
    for name, cells, macros, area in figures:
        free_core = area["core"] - area["keepout"]
        check.say(f"for comparison, cells and macros over the core less the keep-out: "
                  f"{100 * (sized_cells + sized_macros) / free_core:.1f} % at sizing, "
                  f"{100 * (cells + macros) / free_core:.1f} % on {name}")

    # Hold the pending row to what misses
    if level.pending_row in items and not pending and not check.failures:
        check.fail(f"{level.pending_row} stands in {shown(args.pending)} though nothing misses, so remove it")
    if pending:
        check.say(f"{len(pending)} misses stand in {shown(args.pending)}: {level.pending_row}  {items[level.pending_row]}")
    sys.exit(check.verdict())


if __name__ == "__main__":
    main()
