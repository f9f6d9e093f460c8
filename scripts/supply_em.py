#!/usr/bin/env python3
"""DC current of the supply pads and the power grid against the kit's limits"""

import argparse
import csv
import json
import re
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy

import netlist_sim as sim
from own_check import FUNC_SDC, PLATFORM, ROOT, Check, layout_arguments, parse_layout, run_layout, shown

TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
PAD_LEF = PLATFORM / "lef" / "sg13g2_io.lef"
CORNER = "typ"
CELL_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
PAD_LIBERTY = PLATFORM / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"

# Supply pads of each net, and the pin that carries it through the pad ring
SUPPLY_PADS = {"VDD": ("sg13g2_IOPadVdd", "vdd"), "VSS": ("sg13g2_IOPadVss", "vss"),
               "IOVDD": ("sg13g2_IOPadIOVdd", "iovdd"), "IOVSS": ("sg13g2_IOPadIOVss", "iovss")}
RING_CELL = "sg13g2_IOPadIn"

# The netlist's own nets and cells are named _NNNNN_, which the simulator
# leaves out of its trace unless told to keep them
TRACE_OPTIONS = ["--trace-saif", "--trace-underscore"]

# Leave the inner nets of these cell models out of the trace. They are
# also named _N_, no pin takes its activity from them, and tracing them
# took more than half of the run.
PIN_ONLY_MODELS = ("cells_from_liberty.v", "sg13g2_slgcp_1.v")
TRACE_SCOPE = "cell pins"

# Scale the core currents up to the sign-off's power. Its engine counts a
# cell's internal power table without a when condition at full weight beside
# the conditioned tables that hold, where the layout session's analysis gives
# it only the states that no condition covers. The kit's scan flip-flops
# repeat a conditioned table there, so the sign-off read 13.3% more core
# power in Wombat-DSA-4's refinement window (runs/wombat4_power.rst).
CORE_MARGIN = 1.15

# Share of the pins whose activity the workload's file must give
PINS_ANNOTATED = 0.95

# A strap that carries less than this is taken as not joined to the core grid
LIVE_STRAP = 1e-6


def tech_layers(lef):
    """Type, DC current density limit, sheet resistance and cut size of each layer"""
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", lef.read_text(), re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)", body, re.M)
        sheet = re.search(r"^\s*RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", body, re.M)
        layers[name] = {"type": kind[1] if kind else None, "density": float(density[1]) if density else None,
                        "sheet": float(sheet[1]) if sheet else None}
    return layers


def macro_pins(lef, macro):
    """Rectangles of each pin of a LEF macro, obstructions left out"""
    body = re.search(rf"^MACRO\s+{macro}\s*\n(.*?)^END\s+{macro}", lef.read_text(), re.M | re.S)[1]
    body = re.sub(r"^\s*OBS\b.*?^\s*END\s*$", "", body, flags=re.M | re.S)
    size = [float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()]
    pins = defaultdict(list)
    for pin, text in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1", body, re.M | re.S):
        layer = None
        for line in text.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            layer = found[1] if found else layer
            rect = re.match(r"\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
            if rect:
                pins[pin].append((layer, *[float(value) for value in rect.groups()]))
    return size, pins


def liberty_voltage(liberty, name):
    found = re.search(rf"voltage_map\s*\(\s*{name}\s*,\s*([\d.]+)\s*\)", liberty.read_text())
    return float(found[1]) if found else float(re.search(r"nom_voltage\s*:\s*([\d.]+)", liberty.read_text())[1])


def read_power(path):
    """Total power of each group of report_power, in watts"""
    groups = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^(\w+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)", line)
        if found:
            groups[found[1]] = float(found[5])
    return groups


def read_instance_power(path):
    power = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^\s*[\d.eE+-]+\s+[\d.eE+-]+\s+[\d.eE+-]+\s+([\d.eE+-]+)\s+(\S+)$", line)
        if found:
            power[found[2]] = float(found[1])
    return power


def pins_only(model, folder):
    """A copy of a cell model whose inner nets are left out of the trace; its ports stay in"""
    lines = []
    ports = set()
    for line in model.read_text().splitlines():
        if line.startswith("module "):
            ports = set()
        port = re.match(r"^\s*(?:input|output|inout)\b(?:\s+(?:wire|reg))?(?:\s*\[[^\]]*\])?\s*([\w\s,]+);", line)
        if port:
            ports.update(name.strip() for name in port[1].split(","))
        inner = re.match(r"^\s*(?:wire|reg)\b(?:\s*\[[^\]]*\])?\s*(\w+)\s*;", line)
        if inner and inner[1] not in ports:
            lines += ["/*verilator tracing_off*/", line, "/*verilator tracing_on*/"]
        else:
            lines.append(line)
    copy = folder.absolute() / f"{model.stem}_pins_only.v"
    copy.write_text("\n".join(lines) + "\n")
    return copy


def activity_run(check, args):
    """Run the workload on the routed netlist and keep its switching activity; reused while its inputs are older
    and the run is the same"""
    folder = args.out / "sim"
    saif = folder / "workload.saif"
    bench = json.loads((args.checkout / "design.json").read_text())["bench"]
    # A run is named by its plusargs, with or without the bench's commas
    plusargs = [f"+{word.lstrip('+')}" for word in args.run.replace(",", " ").split()] + ["+period_ns=8.333"]
    if args.window:
        plusargs += [f"+saif_from_ns={args.window[0]}", f"+saif_to_ns={args.window[1]}"]
    # The design description's paths count from the project's root, the
    # patched copy's too
    inputs = [args.netlist, sim.bench(args.checkout, "workload_activity.sv"), *[ROOT / name for name in bench["files"]]]
    ran = folder / "run.args"
    if saif.exists() and (folder / "run.log").exists() and all(saif.stat().st_mtime > path.stat().st_mtime for path in inputs) \
            and ran.exists() and ran.read_text() == " ".join([TRACE_SCOPE, *TRACE_OPTIONS, *plusargs]) and finished(folder / "run.log", args.window):
        check.say(f"reusing the activity of {' '.join(plusargs)} in {shown(saif)}")
        return saif
    saif.unlink(missing_ok=True)
    ran.unlink(missing_ok=True)
    models = [pins_only(model, folder) if model.name in PIN_ONLY_MODELS else model
              for model in sim.cell_models(folder, "liberty", check)]
    if sum(model.name.endswith("_pins_only.v") for model in models) != len(PIN_ONLY_MODELS):
        check.stop(f"the cell models are not {', '.join(PIN_ONLY_MODELS)}")
    sources = [*models, args.netlist, *inputs[2:], inputs[1]]
    program = sim.verilate(check, bench["top"], sources, folder, options=TRACE_OPTIONS)
    if program is None:
        check.stop("the workload bench did not build")
    check.say(f"running {' '.join(plusargs)} on the routed netlist, tracing the {TRACE_SCOPE}, "
              "which takes about 16 minutes for the refinement window")
    text, code = sim.run(check, [program, *plusargs, f"+saif={saif.absolute()}"], folder / "run.log", timeout=5400)
    if code != 0 or not finished(folder / "run.log", args.window) or not saif.exists():
        check.stop("the run on the routed netlist did not pass")
    if args.window:
        started = time.monotonic()
        window_saif(check, saif, *args.window)
        check.say(f"activity file of {saif.stat().st_size / 1e6:.1f} MB rewritten in {time.monotonic() - started:.0f} s")
    ran.write_text(" ".join([TRACE_SCOPE, *TRACE_OPTIONS, *plusargs]))
    return saif


def finished(log, window):
    """A whole run must pass; a window ends the run at its end, which must come with no failure before it"""
    text = log.read_text(errors="replace")
    if not window:
        return "BENCH PASS" in text
    return f"window ended at {window[1]} ns" in text and "BENCH FAIL" not in text and "%Error" not in text


def window_saif(check, saif, start, end):
    """Give the file the window's duration. The simulator counts toggles and high time from the start of the
    dump, but its duration from time zero, and takes the rest as low time."""
    text = saif.read_text()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        check.stop(f"{shown(saif)} has no timescale or duration")
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    unit = int(scale[1]) * units[scale[2]]
    whole = int(duration[1])
    if abs(whole * unit - end) > 1.0:
        check.stop(f"{shown(saif)} lasts {whole * unit:.0f} ns, not to the window's end at {end} ns")
    length = round((end - start) / unit)
    shorter = whole - length

    def low_time(found):
        return f"(T0 {int(found[1]) - shorter})"

    text = re.sub(r"\(T0 (\d+)\)", low_time, text)
    text = text.replace(duration[0], f"(DURATION {length})", 1)
    if re.search(r"\(T0 -", text):
        check.stop(f"{shown(saif)}: a net was high longer than the window")
    saif.write_text(text)
    check.say(f"activity from {start} to {end} ns, {(end - start) / 1e6:.3f} ms")


class Shapes:
    """Rectangles of one net and layer, found by place"""

    def __init__(self, size=25.0):
        self.size = size
        self.buckets = defaultdict(list)

    def add(self, key, box, data):
        for column in range(int(box[0] // self.size), int(box[2] // self.size) + 1):
            for row in range(int(box[1] // self.size), int(box[3] // self.size) + 1):
                self.buckets[(*key, column, row)].append((box, data))

    def holding(self, key, x, y):
        margin = 0.002
        return [(box, data) for box, data in self.buckets.get((*key, int(x // self.size), int(y // self.size)), [])
                if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin]


def perimeter(x, y, low, high):
    """Place along a square ring, counter-clockwise from its south-west corner"""
    side = high - low
    distances = {"south": y - low, "east": high - x, "north": high - y, "west": x - low}
    edge = min(distances, key=lambda name: abs(distances[name]))
    return {"south": x - low, "east": side + y - low, "north": 2 * side + high - x, "west": 3 * side + high - y}[edge]


def solve_ring(length, conductance_per_um, sources, sinks):
    """Currents of a ring fed at its sources (held at 0 V) and drawn at its sinks (place, amperes)"""
    places = sorted({round(place, 3) for place in [*sources, *[place for place, _ in sinks]]})
    index = {place: number for number, place in enumerate(places)}
    count = len(places)
    matrix = numpy.zeros((count, count))
    edges = []
    for number in range(count):
        following = (number + 1) % count
        span = (places[following] - places[number]) % length or length
        conductance = conductance_per_um / span
        edges.append((number, following, conductance))
        matrix[number, number] += conductance
        matrix[following, following] += conductance
        matrix[number, following] -= conductance
        matrix[following, number] -= conductance
    drawn = numpy.zeros(count)
    for place, current in sinks:
        drawn[index[round(place, 3)]] += current
    fed = sorted({index[round(place, 3)] for place in sources})
    free = [number for number in range(count) if number not in fed]
    voltage = numpy.zeros(count)
    voltage[free] = numpy.linalg.solve(matrix[numpy.ix_(free, free)], -drawn[free])
    supplied = {places[number]: sum(matrix[number, other] * voltage[other] for other in range(count) if other != number)
                + drawn[number] for number in fed}
    segments = [abs(conductance * (voltage[first] - voltage[second])) for first, second, conductance in edges]
    return supplied, max(segments)


def main():
    parser = argparse.ArgumentParser(description="DC electromigration of the supply pads and the core grid")
    layout_arguments(parser)
    parser.add_argument("--netlist", type=Path, help="routed netlist (views/wombat.v of the flow folder)")
    parser.add_argument("--def", dest="def_path", type=Path, help="final DEF (final/wombat.def of the flow folder)")
    parser.add_argument("--spef", type=Path, help="parasitics (views/wombat.spef of the flow folder)")
    parser.add_argument("--sdc", type=Path, default=FUNC_SDC)
    parser.add_argument("--tech-lef", type=Path, default=TECH_LEF)
    parser.add_argument("--activity", type=Path, help="a SAIF file of the workload to use instead of a new run")
    parser.add_argument("--run", default="test=workload", help="plusargs of the bench run that gives the activity")
    parser.add_argument("--window", nargs=2, type=int, metavar=("FROM_NS", "TO_NS"),
                        help="take the activity of this window of the run only")
    parser.add_argument("--power-config", type=Path,
                        help="a sign-off configuration whose [power] table gives the run and its window")
    parser.add_argument("--out", type=Path, help="work folder (supply_em in the results folder)")
    parser.add_argument("--core-margin", type=float, default=CORE_MARGIN,
                        help=f"scale of the core supply currents against the sign-off's power (default {CORE_MARGIN})")
    args = parse_layout(parser)
    args.netlist = args.netlist or args.flow / "views" / "wombat.v"
    args.def_path = args.def_path or args.flow / "final" / "wombat.def"
    args.spef = args.spef or args.flow / "views" / "wombat.spef"
    args.out = args.out or args.own / "supply_em"
    check = Check("supply_em")
    if args.core_margin < 1.0:
        check.stop(f"a core margin of {args.core_margin} would read the currents below the analysis")
    if args.power_config:
        power = tomllib.loads(args.power_config.read_text()).get("power", {})
        args.run = power.get("workload", args.run)
        if "from_ns" in power or "to_ns" in power:
            args.window = [int(power["from_ns"]), int(power["to_ns"])]
        check.say(f"run and window of [power] in {shown(args.power_config)}")
    check.need(args.netlist, args.def_path, args.spef, args.sdc, args.tech_lef, PAD_LEF, args.checkout / "design.json")
    args.out.mkdir(parents=True, exist_ok=True)

    # Workload activity on the routed netlist
    started = time.monotonic()
    if args.activity:
        check.need(args.activity)
        saif = args.activity
    else:
        saif = activity_run(check, args)
    times = {"activity": time.monotonic() - started}

    # Power, grid currents and shapes from the routed layout
    for old in ("power.txt", "pad_power.txt", "instances.txt", "pads.csv", "shapes.csv", "entries.csv", "em_VDD.csv", "em_VSS.csv"):
        (args.out / old).unlink(missing_ok=True)
    environment = {"SUPPLY_EM_OUT": str(args.out.absolute()), "SUPPLY_EM_CORNER": CORNER,
                   "SUPPLY_EM_DEF": str(args.def_path.absolute()), "SUPPLY_EM_SDC": str(args.sdc.absolute()),
                   "SUPPLY_EM_SPEF": str(args.spef.absolute()), "SUPPLY_EM_SAIF": str(saif.absolute()),
                   "SUPPLY_EM_SCOPE": "wombat_tb/dut"}
    check.say(f"solving the core grid of {shown(args.def_path)} at the {CORNER} corner with the workload's activity")
    started = time.monotonic()
    finished = run_layout(check, "CHECK_LAYOUT", ROOT / "scripts" / "supply_em.tcl", environment, args.out / "layout.log")
    times["layout session"] = time.monotonic() - started
    started = time.monotonic()
    if not finished or not (args.out / "em_VSS.csv").exists():
        check.stop("the layout session did not finish")
    # Pins that the file leaves out get an activity propagated through the
    # logic, which overstates it in arithmetic: the file must cover them
    counts = (args.out / "activity.txt").read_text()
    annotated, missing = (re.search(rf"^{name}\s+(\d+)", counts, re.M) for name in ("saif", "unannotated"))
    if not annotated or not missing:
        check.stop(f"{shown(args.out / 'activity.txt')} gives no pin counts")
    annotated, missing = int(annotated[1]), int(missing[1])
    share = annotated / max(annotated + missing, 1)
    check.say(f"the workload's activity annotates {annotated} of {annotated + missing} pins ({100 * share:.1f}%)")
    if share < PINS_ANNOTATED:
        check.fail(f"the activity annotates only {100 * share:.1f}% of the pins, not {100 * PINS_ANNOTATED:.0f}%")

    # Supply currents
    core_volts = liberty_voltage(CELL_LIBERTY, "VDD")
    io_volts = liberty_voltage(PAD_LIBERTY, "iovdd")
    groups = read_power(args.out / "power.txt")
    pad_power = read_instance_power(args.out / "pad_power.txt")
    core_current = (groups["Total"] - groups["Pad"]) / core_volts
    check.say(f"{'window' if args.window else 'workload'} power {1000 * groups['Total']:.2f} mW, of which pads {1000 * groups['Pad']:.2f} mW; "
              f"core current {1000 * core_current:.2f} mA at {core_volts} V, pad current {1000 * groups['Pad'] / io_volts:.2f} mA at {io_volts} V")
    margin = args.core_margin
    check.say(f"core currents below are scaled by {margin:.2f}, {1000 * margin * core_current:.2f} mA in all")

    # Limits of the technology
    layers = tech_layers(args.tech_lef)
    report = []

    # Each piece of the core grid against its layer's limit. Pieces that
    # lie on pad pins take the pad ring's rail width; cut layers take the
    # limit per unit of cut area, as LEF defines it.
    (_, ring_height), ring_pins = macro_pins(PAD_LEF, RING_CELL)
    shapes = Shapes()
    for row in csv.DictReader(open(args.out / "shapes.csv")):
        box = tuple(float(row[name]) for name in ("x0", "y0", "x1", "y1"))
        if row["kind"] == "wire":
            shapes.add((row["net"], row["layer"]), box, None)
        else:
            shapes.add((row["net"], row["layer"]), box, (int(row["cuts"]), row["cut_layer"], float(row["cut_width"])))
    pad_cells = Shapes(50.0)
    for row in csv.DictReader(open(args.out / "pads.csv")):
        pad_cells.add(("pad",), tuple(float(row[name]) for name in ("x0", "y0", "x1", "y1")), row["master"])
    worst = {}
    unjudged = defaultdict(float)
    vias = defaultdict(float)
    for net in ("VDD", "VSS"):
        rails = {layer: y1 - y0 for layer, x0, y0, x1, y1 in ring_pins[net.lower()] if x0 == 0.0 and x1 >= 80.0}
        for row in csv.reader(open(args.out / f"em_{net}.csv")):
            if row[0].startswith("Node"):
                continue
            first, second = row[0], row[3]
            x0, y0, x1, y1, current = float(row[1]), float(row[2]), float(row[4]), float(row[5]), margin * float(row[6])
            if first != second:
                pair = "/".join(sorted((first, second)))
                held = [(box, data) for box, data in shapes.holding((net, pair), x0, y0) if data]
                if held:
                    vias[(net, pair, held[0][0])] += current
                else:
                    unjudged[f"{net} {pair} via"] = max(unjudged[f"{net} {pair} via"], current)
                continue
            if (x0, y0) == (x1, y1):
                continue
            across = abs(y1 - y0) < abs(x1 - x0)
            boxes = [box for box, _ in shapes.holding((net, first), x0, y0)
                     if box[0] - 0.002 <= x1 <= box[2] + 0.002 and box[1] - 0.002 <= y1 <= box[3] + 0.002]
            widths = [(box[3] - box[1]) if across else (box[2] - box[0])
                      for box in boxes if ((box[2] - box[0]) >= (box[3] - box[1])) == across]
            if not widths and first in rails and pad_cells.holding(("pad",), x0, y0):
                widths = [rails[first]]

            # A piece that runs across a box, as in the mesh of a wide pad
            # stub, takes the narrower side of the box
            if not widths:
                widths = [min(box[2] - box[0], box[3] - box[1]) for box in boxes]
            if not widths:
                unjudged[f"{net} {first}"] = max(unjudged[f"{net} {first}"], current)
                continue
            limit = max(widths) * layers[first]["density"] / 1000.0
            key = (net, first)
            if key not in worst or current / limit > worst[key][0]:
                worst[key] = (current / limit, current, max(widths), limit)
    for (net, pair, box), current in vias.items():
        (cuts, cut_layer, cut_width), = {data for _, data in shapes.holding((net, pair), box[0], box[1]) if data}
        limit = cuts * cut_width ** 2 * layers[cut_layer]["density"] / 1000.0
        key = (net, cut_layer)
        if key not in worst or current / limit > worst[key][0]:
            worst[key] = (current / limit, current, cuts, limit)

    check.say("net  layer      worst piece, mA  its limit, mA  use of the limit")
    for (net, layer), (ratio, current, size, limit) in sorted(worst.items()):
        check.say(f"{net:<4} {layer:<10} {1000 * current:15.4f}  {1000 * limit:13.3f}  {100 * ratio:6.2f} %")
        report.append(("grid", net, layer, current, limit, ratio))
        if ratio > 1.0:
            check.fail(f"{net} {layer} carries {1000 * current:.3f} mA against {1000 * limit:.3f} mA")
    for name, current in sorted(unjudged.items()):
        check.say(f"not judged: {name}, pieces on macro pins or outside the routed grid, at most {1000 * current:.4f} mA")
    if len(worst) < 8:
        check.fail(f"only {len(worst)} net and layer pairs could be judged")

    # Current that each strap takes from the pad ring, from the solved grid
    die = float(re.search(r"DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)", args.def_path.read_text(errors="replace")[:20000])[1]) / 1000.0
    middle = die / 2
    pads = list(csv.DictReader(open(args.out / "pads.csv")))
    ring_outer = min(float(row["y0"]) for row in pads)
    straps = defaultdict(list)
    for net in ("VDD", "VSS"):
        pieces = [row for row in csv.reader(open(args.out / f"em_{net}.csv")) if not row[0].startswith("Node")]
        for entry in [row for row in csv.DictReader(open(args.out / "entries.csv")) if row["net"] == net]:
            x0, y0, x1, y1 = (float(entry[name]) for name in ("x0", "y0", "x1", "y1"))
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            side = max({"east": centre[0] - middle, "west": middle - centre[0], "north": centre[1] - middle,
                        "south": middle - centre[1]}.items(), key=lambda item: item[1])[0]

            def inside(x, y):
                return x0 <= x <= x1 and y0 <= y <= y1

            def inward(x, y):
                along = y0 <= y <= y1 if side in ("east", "west") else x0 <= x <= x1
                return along and {"east": x < x0, "west": x > x1, "north": y < y0, "south": y > y1}[side]

            taken = margin * sum(float(row[6]) for row in pieces
                        if (inside(float(row[1]), float(row[2])) and inward(float(row[4]), float(row[5])))
                        or (inside(float(row[4]), float(row[5])) and inward(float(row[1]), float(row[2]))))
            straps[net].append((centre, taken, side))
        total = sum(current for _, current, _ in straps[net])
        check.say(f"{net}: {len(straps[net])} straps take {1000 * total:.2f} mA from the pad ring")
        for side in ("south", "west", "north", "east"):
            currents = [current for _, current, place in straps[net] if place == side]
            carrying = sum(current > LIVE_STRAP for current in currents)
            check.say(f"{net} {side:<5}: {len(currents):2} straps, {carrying:2} of them carrying, "
                      f"{1000 * sum(currents):.2f} mA")
        if abs(total - margin * core_current) > 0.05 * margin * core_current:
            check.fail(f"{net} straps take {1000 * total:.2f} mA, not the core's {1000 * margin * core_current:.2f} mA")

    # Current of the straps that enter each core supply pad itself
    own_stubs = {}
    for row in pads:
        for net in straps:
            if row["master"] == SUPPLY_PADS[net][0]:
                x0, y0, x1, y1 = (float(row[name]) for name in ("x0", "y0", "x1", "y1"))
                own_stubs[row["instance"]] = sum(current for (x, y), current, _ in straps[net]
                                                 if x0 <= x <= x1 and y0 <= y <= y1)

    # Pad ring: the pads feed the ring, which feeds the straps (core
    # supplies) or the pad cells (I/O supplies). Every pad cell's power is
    # counted on the I/O supply.
    check.say("pad                    net    current, mA  rating, mA  use      own stub, mA")
    for net, (master, pin) in SUPPLY_PADS.items():
        (width, height), pins = macro_pins(PAD_LEF, master)
        rail_layers = [(layer, y1 - y0) for layer, x0, y0, x1, y1 in ring_pins[pin] if x0 == 0.0 and x1 >= 80.0]
        conductance = sum(size / layers[layer]["sheet"] for layer, size in rail_layers)
        rail_limit = sum(size * layers[layer]["density"] for layer, size in rail_layers) / 1000.0
        bond_limit = sum((x1 - x0) * layers[layer]["density"] for layer, x0, y0, x1, y1 in pins[pin] if y0 == 0.0) / 1000.0
        rating = min(2 * rail_limit, bond_limit) if bond_limit else 2 * rail_limit
        offset = sum((y0 + y1) / 2 for _, x0, y0, x1, y1 in ring_pins[pin] if x0 == 0.0 and x1 >= 80.0) / len(rail_layers)
        low, high = ring_outer + offset, die - ring_outer - offset
        length = 4 * (high - low)
        feeding = {round(perimeter((float(row["x0"]) + float(row["x1"])) / 2, (float(row["y0"]) + float(row["y1"])) / 2, low, high), 3):
                   row["instance"] for row in pads if row["master"] == master}
        if net in straps:
            sinks = [(perimeter(*centre, low, high), current) for centre, current, _ in straps[net]]
        else:
            sinks = [(perimeter((float(row["x0"]) + float(row["x1"])) / 2, (float(row["y0"]) + float(row["y1"])) / 2, low, high),
                      pad_power.get(row["instance"], 0.0) / io_volts) for row in pads if row["instance"] in pad_power]
        if not feeding:
            check.fail(f"no {master} pad found")
            continue
        supplied, segment = solve_ring(length, conductance, list(feeding), sinks)
        for place, current in sorted(supplied.items(), key=lambda item: feeding[item[0]]):
            name = feeding[place]
            own = own_stubs.get(name)
            shown_own = "" if own is None else f"{1000 * own:9.3f}"
            check.say(f"{name:<22} {net:<6} {1000 * current:11.3f}  {1000 * rating:10.0f}  {100 * current / rating:5.2f} %  {shown_own}")
            report.append(("pad", name, net, current, rating, current / rating))
            if current > rating:
                check.fail(f"{name} carries {1000 * current:.2f} mA against {1000 * rating:.0f} mA")
            if own is not None and own <= LIVE_STRAP:
                check.fail(f"{name} has no stub of its own into the core ring")
        check.say(f"{net} ring rails: at most {1000 * segment:.3f} mA against {1000 * rail_limit:.0f} mA")
        report.append(("ring", net, "rails", segment, rail_limit, segment / rail_limit))
        if segment > rail_limit:
            check.fail(f"{net} pad ring rail carries {1000 * segment:.2f} mA against {1000 * rail_limit:.0f} mA")

    with open(args.out / "supply_em.csv", "w") as stream:
        stream.write("kind,name,net_or_layer,current_ma,limit_ma,use\n")
        for kind, name, place, current, limit, ratio in report:
            stream.write(f"{kind},{name},{place},{1000 * current:.4f},{1000 * limit:.3f},{ratio:.4f}\n")
    times["grid judgement"] = time.monotonic() - started
    check.say("time: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items()))
    return check.verdict()


if __name__ == "__main__":
    sys.exit(main())
