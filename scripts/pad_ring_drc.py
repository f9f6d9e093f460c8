#!/usr/bin/env python3
"""Kit DRC of the pad ring and of abutting pads"""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
GDS_FILES = [PLATFORM / "gds" / "sg13g2_io.gds", PLATFORM / "gds" / "bondpad_70x70.gds"]
LEF_FILES = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_io.lef",
             PLATFORM / "lef" / "bondpad_70x70.lef"]
RING_MASTER = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")

# DEF orientations as KLayout transformations. FW and FE are the
# diagonal mirrors that KLayout's own DEF reader gives, and the ring is
# checked against that reader before the deck runs.
ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}

# A marker belongs to a cell's own layout when it lies within this
# distance of a marker of the same rule on that cell alone. The pads'
# layout reaches 0.62 um past their abutment edges, so a marker clipped
# by a neighbour can differ from the lone one by that much.
MATCH_TOLERANCE = 0.7

# A chip's ring is clipped this far inside the pads' inner edge, and a
# marker within CLIP_EDGE of the cut is put down to the cut, not judged:
# that band lies in the core, which the sign-off's DRC reads in full.
CLIP_MARGIN = 20.0
CLIP_EDGE = 0.5

BOND_OFFSET = db.DVector(5.0, -70.0)
ROW_SPACING = 600.0


class Report:
    """Progress lines on the terminal, kept for the report file"""

    def __init__(self):
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def write(self, path):
        path.write_text("\n".join(self.lines) + "\n")


class Unit:
    """One ring cell as placed, with the bond pad in front of it"""

    def __init__(self, name, master, trans, size):
        self.name = name
        self.master = master
        self.trans = trans
        self.size = size
        self.orientation = "N"
        self.bond = None
        self.row = None

    @property
    def box(self):
        return self.trans * db.DBox(0, 0, *self.size)

    def short_master(self):
        return self.master.replace("sg13g2_", "")


def read_macro_sizes():
    sizes = {}
    for path in LEF_FILES[1:]:
        text = path.read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def placement(orientation, location, size):
    """Transformation that puts the macro's placed box at its DEF location"""
    rotation = db.DTrans(ORIENTATIONS[orientation])
    corner = (rotation * db.DBox(0, 0, *size)).p1
    return db.DTrans(db.DVector(*location) - db.DVector(corner)) * rotation


def read_def(path, sizes):
    text = path.read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"PAD RING DRC FAIL: no components in {path}")

    # Take every pad, corner, I/O filler and bond pad with its placement
    cells = []
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head or not RING_MASTER.match(head.group(2)):
            continue
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not place:
            sys.exit(f"PAD RING DRC FAIL: {head.group(1)} is not placed")
        name, master = head.groups()
        if master not in sizes:
            sys.exit(f"PAD RING DRC FAIL: no LEF size for {master}")
        location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
        cells.append((name, master, place.group(3), location))
    return db.DBox(*die), cells


def attach_bond_pads(units, bonds, report):
    """Give each bond pad to the pad cell whose edge it shares"""
    loose = []
    for bond in bonds:
        best = None
        best_length = 0.0
        for unit in units:
            if not unit.master.startswith("sg13g2_IOPad"):
                continue
            shared = unit.box & bond.box
            length = max(shared.width(), shared.height()) if not shared.empty() else 0.0
            if length > best_length:
                best, best_length = unit, length
        if best is None or best.bond is not None:
            loose.append(bond)
        else:
            best.bond = bond
    for bond in loose:
        report.say(f"ring: bond pad {bond.name} touches no free pad cell, checked on its own")
    return units + loose


def check_against_reader(def_path, cells, run_dir):
    """Compare the placements with KLayout's own DEF reader"""
    text = def_path.read_text()
    header = "\n".join(re.findall(r"^(?:VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b.*$", text, re.M))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    names = {name for name, *_ in cells}
    entries = [entry.strip() for entry in section.split(";")
               if re.match(r"\s*-\s+(\S+)", entry) and re.match(r"\s*-\s+(\S+)", entry).group(1) in names]
    ring_def = run_dir / "ring_only.def"
    ring_def.write_text(header + f"\nCOMPONENTS {len(entries)} ;\n" + " ;\n".join(entries)
                        + " ;\nEND COMPONENTS\nEND DESIGN\n")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [str(path) for path in LEF_FILES]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(ring_def), options)
    theirs = Counter((instance.cell.name, str(instance.dcplx_trans.s_trans()))
                     for instance in layout.top_cell().each_inst())
    return theirs


def check_pad_faces(units, die, report):
    """Every pad turns its bond edge (the LEF's y = 0) to the die edge"""
    wrong = []
    for unit in units:
        if not unit.master.startswith("sg13g2_IOPad"):
            continue
        width, height = unit.size
        outer = unit.trans * db.DPoint(width / 2, 0)
        inner = unit.trans * db.DPoint(width / 2, height)
        if edge_distance(outer, die) >= edge_distance(inner, die):
            wrong.append(unit.name)
    if wrong:
        report.say(f"ring: bond edge away from the die edge on {', '.join(wrong[:6])}")
    return not wrong


def edge_distance(point, box):
    return min(point.x - box.left, box.right - point.x, point.y - box.bottom, box.top - point.y)


def side_of(unit, die):
    center = unit.box.center()
    distances = {"west": center.x - die.left, "east": die.right - center.x,
                 "south": center.y - die.bottom, "north": die.top - center.y}
    return min(distances, key=distances.get)


def build_gds(units, top_name, path, sources=GDS_FILES):
    """Write a GDS of the given cells, each with its layout from the sources"""
    layout = db.Layout()
    for gds in sources:
        layout.read(str(gds))
    top = layout.create_cell(top_name)
    for unit in units:
        for cell in (unit, unit.bond):
            if cell is None:
                continue
            master = layout.cell(cell.master)
            if master is None:
                sys.exit(f"PAD RING DRC FAIL: no layout for {cell.master}")
            top.insert(db.DCellInstArray(master.cell_index(), cell.trans))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(str(path), options)
    return layout


def check_origins(layout, units, report):
    """The GDS of every cell must sit on its LEF outline, origin to origin"""
    masters = {unit.master: unit.size for unit in units}
    masters.update({unit.bond.master: unit.bond.size for unit in units if unit.bond is not None})
    reach = 0.0
    for master, size in sorted(masters.items()):
        outline = layout.cell(master).dbbox()
        overhang = max(-outline.left, -outline.bottom, outline.right - size[0], outline.top - size[1])
        if not outline.contains(db.DPoint(0, 0)) or not outline.contains(db.DPoint(*size)) or overhang > 1.0:
            report.say(f"layout: {master} GDS {outline} does not fit its LEF outline {size[0]} x {size[1]}")
            return False
        reach = max(reach, overhang)
    report.say(f"layout: GDS of {len(masters)} cells on their LEF outlines, reaching at most {reach:.2f} um past them")
    return True


def check_chip_instances(layout, units, report):
    """The chip's GDS holds each ring cell where the DEF places it"""
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"PAD RING DRC FAIL: the chip's GDS has {len(top)} top cells")
    theirs = Counter((instance.cell.name, str(instance.dcplx_trans.s_trans()))
                     for instance in top[0].each_inst() if RING_MASTER.match(instance.cell.name))
    ours = Counter((cell.master, str(cell.trans)) for unit in units for cell in (unit, unit.bond) if cell)
    if ours != theirs:
        differ = list((ours - theirs).items())[:3] + list((theirs - ours).items())[:3]
        sys.exit(f"PAD RING DRC FAIL: the GDS's ring cells differ from the DEF's, {differ}")
    report.say(f"chip: all {sum(ours.values())} ring cells of the DEF stand in {top[0].name} at their DEF placement")
    return top[0]


def clip_ring(layout, top, units, die, path, report):
    """Write the chip's ring, from the die edge to a margin inside the pads,
    as four clips of its GDS that keep the hierarchy"""
    depth = 0.0
    for unit in units:
        box = unit.extent
        depth = max(depth, min(box.right - die.left, die.right - box.left, box.top - die.bottom, die.top - box.bottom))
    inner = die.enlarged(db.DVector(-(depth + CLIP_MARGIN), -(depth + CLIP_MARGIN)))
    strips = [db.DBox(die.left, die.bottom, inner.left, die.top), db.DBox(inner.right, die.bottom, die.right, die.top),
              db.DBox(inner.left, die.bottom, inner.right, inner.bottom), db.DBox(inner.left, inner.top, inner.right, die.top)]
    ring = layout.create_cell("pad_ring_clip")
    for index in layout.multi_clip(top.cell_index(), [strip.to_itype(layout.dbu) for strip in strips]):
        ring.insert(db.DCellInstArray(index, db.DTrans()))
    options = db.SaveLayoutOptions()
    options.select_cell(ring.cell_index())
    layout.write(str(path), options)
    report.say(f"chip: ring clipped from the die edge to {depth + CLIP_MARGIN:.2f} um inside it "
               f"({depth:.2f} um of pads and bond pads and {CLIP_MARGIN:.0f} um more), in {path}")
    clipped = db.Layout()
    clipped.read(str(path))
    return clipped, "pad_ring_clip", inner


def cell_boxes(layout, units):
    """Extent of each unit's layout, its bond pad included"""
    for unit in units:
        box = unit.trans * layout.cell(unit.master).dbbox()
        if unit.bond is not None:
            box += unit.bond.trans * layout.cell(unit.bond.master).dbbox()
        unit.extent = box


def unit_key(unit):
    """Units with the same key have the same layout in their own frame"""
    if unit.bond is None:
        return (unit.master, None, None)
    relative = unit.trans.inverted() * unit.bond.trans
    return (unit.master, unit.bond.master, str(relative))


def run_deck(gds, top_name, run_dir, deck_options, report, label):
    """Run the kit's deck as installed and return its report database"""
    gds = gds.resolve()
    run_dir = run_dir.resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in list(run_dir.glob("*.lyrdb")) + list(run_dir.glob("*.log")):
        old.unlink()
    command = [sys.executable, str(DECK / "run_drc.py"), f"--path={gds}", f"--topcell={top_name}",
               f"--run_dir={run_dir}", f"--mp={deck_options.threads}", "--density_thr=1", "--no_density",
               f"--run_mode={deck_options.run_mode}"]
    if deck_options.main_rules_only:
        command.append("--disable_extra_rules")
    report.say(f"{label}: {' '.join(command)}")
    start = time.time()
    with open(run_dir / "deck_output.txt", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=run_dir)
        for line in process.stdout:
            log.write(line)
            if "exception" in line or "Traceback" in line or "Violated rules" in line:
                report.say(f"{label}: deck says {line.strip()[:160]}")
        process.wait()
    seconds = time.time() - start
    report.say(f"{label}: deck ended with exit {process.returncode} after {seconds:.0f} s")

    # Exit 0 is clean and 1 has markers. Anything else, a missing table
    # log or an unfinished table means that the deck did not run through.
    # The tables are the rule files, named as the deck's runner names them.
    problems = []
    if process.returncode not in (0, 1):
        problems.append(f"deck exit {process.returncode}")
    tables = ["_".join(path.stem.split("_")[2:]) or path.stem
              for folder in ("feol", "beol", "forbidden", "geometry", "pin")
              for path in (DECK / "rule_decks" / folder).glob("*.drc")]
    if not deck_options.main_rules_only:
        tables.append("sg13g2_maximal")
    stem = f"{gds.stem}_{top_name}"
    finished = 0
    for table in tables:
        table_log = run_dir / f"{stem}_{table}.log"
        if table_log.exists() and "completed in" in table_log.read_text():
            finished += 1
        else:
            problems.append(f"table {table} did not finish")
    report.say(f"{label}: {finished} of {len(tables)} rule tables finished")
    if len(tables) < 10:
        problems.append(f"only {len(tables)} rule tables in {DECK}")
    databases = sorted(run_dir.glob("*.lyrdb"))
    full = run_dir / f"{stem}_full.lyrdb"
    if full.exists():
        database = full
    elif len(databases) == 1:
        database = databases[0]
    else:
        database = None
        problems.append(f"no single report database in {run_dir}")
    if problems:
        for problem in problems:
            report.say(f"{label}: {problem}")
        return None, seconds
    return database, seconds


ORIENTATION_CODES = {"r0": 0, "r90": 1, "r180": 2, "r270": 3, "m0": 4, "m45": 5, "m90": 6, "m135": 7}


def read_markers(path, layout, top_name):
    """Every marker of the report database, flat in the top cell's frame.

    In deep mode the deck reports a marker once in the cell where it holds
    for every instance, and the database keeps one sample path to it. The
    marker is therefore repeated at each placement of that cell in the
    layout, or of those placements whose orientation names the variant.
    """
    database = rdb.ReportDatabase("")
    database.load(str(path))
    memo = {layout.cell(top_name).cell_index(): [db.DCplxTrans()]}

    def placements(index):
        if index not in memo:
            found = []
            for parent in layout.cell(index).each_parent_inst():
                above = placements(parent.parent_cell_index())
                for element in parent.child_inst().dcell_inst.each_cplx_trans():
                    found += [outer * element for outer in above]
            memo[index] = found
        return memo[index]

    def cell_transforms(cell_id):
        cell = database.cell_by_id(cell_id)
        if cell.name() == top_name:
            return [db.DCplxTrans()]
        target = layout.cell(cell.name())
        if target is None:
            sys.exit(f"PAD RING DRC FAIL: markers in {cell.name()}, which the layout does not hold")
        transforms = placements(target.cell_index())
        if cell.variant():
            if cell.variant() not in ORIENTATION_CODES:
                sys.exit(f"PAD RING DRC FAIL: cannot place markers of variant {cell.variant()} of {cell.name()}")
            code = ORIENTATION_CODES[cell.variant()]
            transforms = [transform for transform in transforms if transform.s_trans().rot == code]
        return transforms

    transforms_of = {}
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().strip("'")
        if item.cell_id() not in transforms_of:
            transforms_of[item.cell_id()] = cell_transforms(item.cell_id())
        for value in item.each_value():
            if value.is_box():
                shape = value.box()
            elif value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif value.is_edge():
                shape = value.edge().bbox()
            elif value.is_path():
                shape = value.path().bbox()
            else:
                continue
            for transform in transforms_of[item.cell_id()]:
                markers.append((rule, transform * shape))
    return markers


def lone_markers(units, out_dir, deck_options, report, sources=GDS_FILES):
    """Run the deck on one of each kind of unit, apart from any other"""
    kinds = {}
    for unit in units:
        kinds.setdefault(unit_key(unit), unit)
    lone = []
    offsets = {}
    x = 0.0
    for key, sample in kinds.items():
        width, height = sample.size
        copy = Unit(f"alone_{len(lone)}", sample.master, db.DTrans(db.DVector(x, 0)), sample.size)
        if sample.bond is not None:
            relative = sample.trans.inverted() * sample.bond.trans
            copy.bond = Unit(copy.name + "_bond", sample.bond.master, copy.trans * relative, sample.bond.size)
        lone.append(copy)
        offsets[key] = copy.trans
        x += max(width, height) + 400.0
    gds = out_dir / "alone.gds"
    layout = build_gds(lone, "pads_alone", gds, sources)
    report.say(f"alone: {len(lone)} kinds of cell, each on its own, in {gds}")
    database, seconds = run_deck(gds, "pads_alone", out_dir / "deck_alone", deck_options, report, "alone")
    if database is None:
        return None, seconds
    by_kind = defaultdict(lambda: defaultdict(list))
    for rule, box in read_markers(database, layout, "pads_alone"):
        for key, trans in offsets.items():
            local = trans.inverted() * box
            if local.left > -200 and local.right < max(kinds[key].size) + 200:
                by_kind[key][rule].append(local)
    for key in kinds:
        counts = Counter({rule: len(boxes) for rule, boxes in by_kind[key].items()})
        text = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "clean"
        report.say(f"alone: {key[0]}{' with ' + key[1] if key[1] else ''}: {text}")
    return by_kind, seconds


def neighbours(units):
    """Pairs of cells whose placed boxes abut"""
    pairs = []
    for i, first in enumerate(units):
        for second in units[i + 1:]:
            shared = first.box & second.box
            if not shared.empty() and max(shared.width(), shared.height()) > 0:
                pairs.append((first, second))
    return pairs


def facing_side(unit, other):
    """Side of the cell in its own frame (left or right) that faces the other"""
    local = unit.trans.inverted() * other.box.center()
    return "left" if local.x < unit.size[0] / 2 else "right"


def classify(markers, units, lone, inner=None):
    """Sort markers into the cells' own markers, joint markers, markers
    outside every cell and, on a clip of a chip, markers at its inner edge"""
    own = Counter()
    joints = defaultdict(Counter)
    stray = Counter()
    edge = Counter()
    keys = {unit.name: unit_key(unit) for unit in units}
    grid = defaultdict(list)
    cell_size = 200.0
    for unit in units:
        box = unit.extent
        for gx in range(int(box.left // cell_size), int(box.right // cell_size) + 1):
            for gy in range(int(box.bottom // cell_size), int(box.top // cell_size) + 1):
                grid[(gx, gy)].append(unit)

    for rule, box in markers:
        probe = box.enlarged(db.DVector(0.01, 0.01))
        touched = set()
        for gx in range(int(probe.left // cell_size), int(probe.right // cell_size) + 1):
            for gy in range(int(probe.bottom // cell_size), int(probe.top // cell_size) + 1):
                touched.update(unit for unit in grid.get((gx, gy), []) if unit.extent.touches(probe))
        touched = sorted(touched, key=lambda unit: unit.name)

        # Own layout of one cell, as on that cell alone
        owner = None
        for unit in touched:
            local = unit.trans.inverted() * box
            for alone in lone[keys[unit.name]].get(rule, []):
                if local.inside(alone.enlarged(db.DVector(MATCH_TOLERANCE, MATCH_TOLERANCE))):
                    owner = unit
                    break
            if owner:
                break
        if owner:
            own[(owner.master, rule)] += 1
            continue

        # A shape cut by the clip's inner edge has a false edge there
        if inner is not None and box.enlarged(db.DVector(CLIP_EDGE, CLIP_EDGE)).overlaps(inner):
            edge[rule] += 1
            continue

        if touched:
            joints[tuple(touched)][rule] += 1
        else:
            stray[rule] += 1
    return own, joints, stray, edge


def describe(unit):
    return f"{unit.name} ({unit.short_master()} {unit.orientation})"


def report_result(pairs, own, joints, stray, edge, report):
    """Print the joints, the cells' own markers and the verdict"""
    failures = 0

    # Every joint, in ring or row order
    joint_rules = {}
    for touched, rules in joints.items():
        joint_rules[frozenset(touched)] = rules
    report.say("")
    report.say("Joints")
    order = sorted(pairs, key=lambda pair: (pair[0].row_order, pair[0].position, pair[1].position))
    for first, second in order:
        if first.position > second.position:
            first, second = second, first
        rules = joint_rules.pop(frozenset((first, second)), None)
        result = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) if rules else "clean"
        if rules:
            failures += sum(rules.values())
        report.say(f"  {first.row:>6}  {describe(first)} {facing_side(first, second)} | "
                   f"{facing_side(second, first)} {describe(second)}: {result}")

    # Markers that touch one cell, or more than two, and match no lone marker
    for touched, rules in sorted(joint_rules.items(), key=lambda item: sorted(unit.name for unit in item[0])):
        names = " + ".join(describe(unit) for unit in sorted(touched, key=lambda unit: unit.position))
        result = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items()))
        report.say(f"  {'':>6}  not at one joint, {names}: {result}")
        failures += sum(rules.values())
    for rule, count in sorted(stray.items()):
        report.say(f"  {'':>6}  outside every cell: {rule} {count}")
        failures += count
    for rule, count in sorted(edge.items()):
        report.say(f"  {'':>6}  at the clip's inner edge (not counted): {rule} {count}")

    # Markers of the cells' own layout, not counted
    report.say("")
    report.say("Markers inside single cells (a pad with its bond pad), found the same on the cell alone (not counted)")
    if not own:
        report.say("  none")
    for (master, rule), count in sorted(own.items()):
        report.say(f"  {master:<22} {rule:<14} {count}")
    return failures


def ring_units(def_path, out_dir, report):
    sizes = read_macro_sizes()
    die, cells = read_def(def_path, sizes)
    units = []
    bonds = []
    for name, master, orientation, location in cells:
        unit = Unit(name, master, placement(orientation, location, sizes[master]), sizes[master])
        unit.orientation = orientation
        (bonds if master.startswith("bondpad_") else units).append(unit)
    counts = Counter(unit.master for unit in units + bonds)
    report.say(f"ring: {def_path}, die {die.width():.2f} x {die.height():.2f} um")
    report.say("ring: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    if not any(unit.master.startswith("sg13g2_IOPad") for unit in units):
        sys.exit(f"PAD RING DRC FAIL: no pad cells in {def_path}")

    # Hold the placements to KLayout's DEF reader and to the die edge
    theirs = check_against_reader(def_path, cells, out_dir)
    ours = Counter((unit.master, str(unit.trans)) for unit in units + bonds)
    if ours != theirs:
        differ = list((ours - theirs).items())[:4]
        sys.exit(f"PAD RING DRC FAIL: placements differ from KLayout's DEF reader, {differ}")
    report.say(f"ring: all {sum(ours.values())} placements agree with KLayout's DEF reader")
    if not check_pad_faces(units, die, report):
        sys.exit("PAD RING DRC FAIL: pad orientation read wrongly")

    units = attach_bond_pads(units, bonds, report)
    for unit in units:
        unit.row = side_of(unit, die)
        center = unit.box.center()
        # Bond order: west from north, south from west, east from south, north from west
        unit.row_order, unit.position = {
            "west": (0, -center.y), "south": (1, center.x), "east": (2, center.y), "north": (3, center.x),
        }[unit.row]
        if unit.master == "sg13g2_Corner":
            unit.row = "corner"
    return units, die


def row_units(rows, report):
    """Rows of abutting cells from names such as IOPadIOVdd:FN"""
    sizes = read_macro_sizes()
    units = []
    for index, text in enumerate(rows):
        x = 0.0
        y = -index * ROW_SPACING
        for position, token in enumerate(text.split()):
            name, _, orientation = token.partition(":")
            orientation = orientation or "N"
            master = name if name.startswith("sg13g2_") else "sg13g2_" + name
            if master not in sizes:
                sys.exit(f"PAD RING DRC FAIL: no cell {master}")
            if orientation not in ("N", "FN"):
                sys.exit(f"PAD RING DRC FAIL: a row takes N or FN, not {orientation}")
            unit = Unit(f"r{index}_{position}", master, placement(orientation, (x, y), sizes[master]), sizes[master])
            unit.orientation = orientation
            unit.row = f"row {index}"
            unit.row_order = index
            unit.position = position
            if master.startswith("sg13g2_IOPad"):
                bond_size = sizes["bondpad_70x70"]
                unit.bond = Unit(unit.name + "_bond", "bondpad_70x70",
                                 unit.trans * db.DTrans(BOND_OFFSET), bond_size)
            units.append(unit)
            x += sizes[master][0]
        report.say(f"row {index}: {text}")
    return units


def print_supply_orientations(units, pairs, report):
    """Orientation of each IOPadIOVdd against its row, and its neighbours"""
    report.say("")
    report.say("IOPadIOVdd cells")
    for unit in units:
        if unit.master != "sg13g2_IOPadIOVdd":
            continue
        pads = [other for other in units if other.row == unit.row and other.master.startswith("sg13g2_IOPad")]
        usual = Counter(other.orientation for other in pads).most_common(1)[0][0]
        mirrored = "mirrored" if unit.orientation != usual else "as its row"
        sides = {}
        for first, second in pairs:
            if unit in (first, second):
                other = second if first is unit else first
                sides[facing_side(unit, other)] = other
        left = describe(sides["left"]) if "left" in sides else "nothing"
        right = describe(sides["right"]) if "right" in sides else "nothing"
        report.say(f"  {unit.name} {unit.row} {unit.orientation} ({mirrored}, row {usual}): "
                   f"left side meets {left}, right side meets {right}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, help="DEF with the placed pad ring")
    parser.add_argument("--gds", type=Path,
                        help="the chip's GDS, whose ring is checked in place of one built from the kit's cells "
                             "(with --def, the same layout's DEF)")
    parser.add_argument("--row", action="append", default=[],
                        help="abutting cells left to right, such as 'IOPadVss IOPadIOVdd:FN IOPadIn'")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--main-rules-only", action="store_true", help="leave out the deck's extra rules")
    parser.add_argument("--run-mode", choices=("deep", "flat"), default="deep")
    args = parser.parse_args()
    if bool(args.def_file) == bool(args.row):
        parser.error("give either --def or --row")
    if args.gds and not args.def_file:
        parser.error("--gds needs the layout's --def")

    report = Report()
    start = time.time()
    args.out.mkdir(parents=True, exist_ok=True)
    for stale in ("report.txt", "ring.gds", "alone.gds"):
        (args.out / stale).unlink(missing_ok=True)
    if not (DECK / "run_drc.py").exists():
        sys.exit(f"PAD RING DRC FAIL: no deck at {DECK}")
    version = subprocess.run(["klayout", "-b", "-v"], capture_output=True, text=True).stdout.strip()
    report.say(f"deck: {DECK / 'run_drc.py'} on {version or 'no KLayout'}, layout written by KLayout {db.__version__}")

    # Place the cells
    if args.def_file:
        if not args.def_file.exists():
            sys.exit(f"PAD RING DRC FAIL: no {args.def_file}")
        units, die = ring_units(args.def_file, args.out, report)
        top_name = "pad_ring"
    else:
        units = row_units(args.row, report)
        top_name = "pad_rows"
    pairs = neighbours([unit for unit in units if unit.master != "bondpad_70x70"])
    report.say(f"cells: {len(units)}, joints: {len(pairs)}")

    # Build the layout, or clip it from the chip, and run the deck on it
    # and on each cell alone, with the same cells' layout
    gds = args.out / "ring.gds"
    sources = GDS_FILES
    inner = None
    if args.gds:
        if not args.gds.exists():
            sys.exit(f"PAD RING DRC FAIL: no {args.gds}")
        sources = [args.gds]
        chip = db.Layout()
        chip.read(str(args.gds))
        top = check_chip_instances(chip, units, report)
        if not check_origins(chip, units, report):
            sys.exit("PAD RING DRC FAIL: pad layout and LEF disagree")
        cell_boxes(chip, units)
        if not die.contains(top.dbbox().p1) or not die.contains(top.dbbox().p2):
            sys.exit(f"PAD RING DRC FAIL: the GDS {top.dbbox()} reaches past the DEF's die {die}")
        layout, top_name, inner = clip_ring(chip, top, units, die, gds, report)
        del chip
    else:
        layout = build_gds(units, top_name, gds)
        if not check_origins(layout, units, report):
            sys.exit("PAD RING DRC FAIL: pad layout and LEF disagree")
        cell_boxes(layout, units)
        report.say(f"layout: {gds}")
    lone, lone_seconds = lone_markers(units, args.out, args, report, sources)
    database, seconds = run_deck(gds, top_name, args.out / "deck", args, report, "ring" if args.def_file else "rows")
    if lone is None or database is None:
        report.say("PAD RING DRC FAIL: the deck did not run through")
        report.write(args.out / "report.txt")
        sys.exit(1)
    markers = read_markers(database, layout, top_name)
    report.say(f"markers: {len(markers)} in {database}")

    # Sort and report them
    own, joints, stray, edge = classify(markers, units, lone, inner)
    failures = report_result(pairs, own, joints, stray, edge, report)
    if args.def_file:
        print_supply_orientations(units, pairs, report)
    report.say("")
    report.say(f"Run time {time.time() - start:.0f} s (deck {seconds:.0f} s, cells alone {lone_seconds:.0f} s)")
    failing = sum(1 for rules in joints.values() if rules) + (1 if stray else 0)
    if failures:
        report.say(f"PAD RING DRC FAIL: {failures} markers at {failing} joints or places")
    else:
        report.say(f"PAD RING DRC PASS: {len(pairs)} joints clean")
    report.write(args.out / "report.txt")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
