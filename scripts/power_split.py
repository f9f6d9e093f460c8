#!/usr/bin/env python3
"""Power of the routed chip by part and by unit"""

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from own_check import PLATFORM, Check, shown

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_LIBERTY = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
DEFAULT_LIBERTY = [PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                   PLATFORM / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
                   *sorted((PLATFORM / "lib").glob("RM_IHPSG13_*_typ_1p20V_25C.lib")),
                   *sorted(SRAM_LIBERTY.glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))]

# Sums must agree with the table within this many watts
TOLERANCE = 1e-6

MAIN_PARTS = ["sequential", "combinational", "clock tree", "SRAM", "pads"]
OTHER_PARTS = ["spares", "fill", "antenna", "tie", "no Liberty"]
UNIT_COLUMNS = ["sequential", "combinational", "clock tree", "SRAM", "other"]
CLOCK_ROOT = "clock root"
UNATTRIBUTED = "unattributed"
PHYSICAL = "spares and fill"

# Register groups that hold for many cycles of a pass, matched against the
# register name without bit indices
REGISTER_GROUPS = [
    ("peak magnitude pipeline", r"u_core\.u_peak\.(square_(real|imag|down|valid)|mag|mag_down|mag_valid)"),
    ("peak candidates", r"u_core\.u_peak\.(best_mag|best_index|prev_mag|next_mag|last_mag|count|need_next|collecting)"),
    ("peak fit", r"u_core\.u_peak\.(fit_state|fit_side|bit_count|remainder|denominator|quotient|negative"
                 r"|up_peak|down_peak|peak_done)"),
    ("sequencer pass state", r"u_core\.u_sequencer\.(phase|pass_\w+|seq_\w+|error|run_stop|snapshot_start"
                             r"|stream_start)"),
    ("sequencer multiplier", r"u_core\.u_sequencer\.(multiplicand|multiplier|accumulator|mul_\w+)"),
    ("correlator hand-over", r"u_core\.u_correlator\.corr_\w+"),
    ("resampler per-pass parameters", r"u_core\.u_resampler\.(scale|group_base|group|mode)"),
]

MEMORY_CONTROLS = {"A_CLK", "A_MEN", "A_WEN", "A_REN"}


class LibertyCell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_clock_pin = None
        self.sequential = False
        self.memory = False
        self.clock_gate = False
        self.pad = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]

    def passes_clock(self):
        """Input pins through which a clock reaches the output unchanged or inverted"""
        if self.clock_gate:
            return [self.gate_clock_pin]
        outputs = self.outputs()
        if len(outputs) != 1 or self.sequential or self.memory or self.pad:
            return []
        function = self.functions.get(outputs[0], "").replace(" ", "")
        inputs = self.inputs()
        if len(inputs) == 1 and function.strip("!()") == inputs[0]:
            return inputs

        # A multiplexer passes its data inputs; its select appears both plain and inverted
        selects = [pin for pin in inputs
                   if re.search(rf"!{pin}\b", function) and re.search(rf"(?<![!\w]){pin}\b", function)]
        if selects and len(inputs) >= len(selects) + 2:
            return [pin for pin in inputs if pin not in selects]
        return []

    def constant(self):
        outputs = self.outputs()
        return bool(outputs) and all(self.functions.get(pin, "").strip() in ("0", "1") for pin in outputs)


def read_liberty(paths):
    """Pins, directions and the kind of every cell in the Liberty files; the first file that defines a cell wins"""
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            opened = group.match(line)
            if "{" in line and not opened:
                raise SyntaxError(f"{path}:{number}: cannot read the group {line.strip()[:60]!r}")
            if opened:
                kind, name = opened[1], opened[2].split(",")[0].strip().strip('"').strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = None if name in cells else cells.setdefault(name, LibertyCell(name, path))
                elif cell and len(stack) == 3 and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    cell.sequential = True
                elif cell and len(stack) == 3 and kind == "memory":
                    cell.memory = True
            else:
                found = attribute.match(line)
                if found and cell and stack:
                    key, value = found[1], found[2].strip()
                    kind, name = stack[-1]
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif len(stack) == 2 and key == "pad_cell" and value == "true":
                        cell.pad = True
                    elif len(stack) == 3 and kind in ("pin", "bus"):
                        if key == "direction":
                            cell.pins[name] = value
                        elif key == "function":
                            cell.functions[name] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(name)
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.gate_clock_pin = name
            for _ in range(line.count("}") - line.count("{") + (1 if opened else 0)):
                if not stack:
                    raise SyntaxError(f"{path}:{number}: a group closes that never opened")
                if stack.pop()[0] == "cell":
                    cell = None
        if stack:
            raise SyntaxError(f"{path}: {len(stack)} groups are not closed")

    # A clock gate holds a latch, but what it stores is its enable, not data
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False
    return cells


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|([().,;{}\[\]:=])", re.S)


def tokens(text, path):
    """Tokens of a structural netlist with their line numbers; any other text is an error"""
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        if match[1]:
            found.append(("name", match[1][1:], line))
        elif match[2]:
            found.append(("name", match[2], line))
        elif match[3]:
            found.append(("number", match[3], line))
        elif match[4]:
            found.append((match[4], match[4], line))
        line += match[0].count("\n")
        position = match.end()
    return found


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = set()
        self.widths = {}
        self.instances = {}


def read_netlist(path):
    """Instances of a flat structural netlist with the nets on each pin (None for a constant bit)"""
    items = tokens(path.read_text(), path)
    netlist = Netlist()
    index = 0

    def peek():
        return items[index] if index < len(items) else ("end", "the end", items[-1][2] if items else 0)

    def take(kind=None):
        nonlocal index
        item = peek()
        if kind and item[0] != kind:
            raise SyntaxError(f"{path}:{item[2]}: expected {kind}, found {item[1]!r}")
        index += 1
        return item

    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        item = peek()
        if item[0] == "{":
            take("{")
            found = expression()
            while peek()[0] == ",":
                take(",")
                found += expression()
            take("}")
            return found
        if item[0] == "number":
            take()
            width = re.match(r"(\d+)'", item[1])
            return [None] * (int(width[1]) if width else 1)
        name = take("name")[1]
        if peek()[0] == "[":
            take("[")
            high = int(take("number")[1])
            low = high
            if peek()[0] == ":":
                take(":")
                low = int(take("number")[1])
            take("]")
            return bits(name, high, low)
        if name in netlist.widths:
            return bits(name, *netlist.widths[name])
        return [name]

    def declaration(kind):
        take("name")
        width = None
        if peek()[0] == "[":
            take("[")
            high = int(take("number")[1])
            take(":")
            width = (high, int(take("number")[1]))
            take("]")
        while True:
            name = take("name")[1]
            if width:
                netlist.widths[name] = width
            if kind != "wire":
                netlist.ports.update(bits(name, *width) if width else [name])
            if peek()[0] != ",":
                break
            take(",")
        take(";")

    while index < len(items):
        keyword = peek()
        if keyword[0] != "name":
            raise SyntaxError(f"{path}:{keyword[2]}: cannot read {keyword[1]!r}")
        if keyword[1] == "module":
            if netlist.module:
                raise SyntaxError(f"{path}:{keyword[2]}: a second module; the netlist must be flat")
            take()
            netlist.module = take("name")[1]
            take("(")
            while peek()[0] not in (")", "end"):
                take()
            take(")")
            take(";")
        elif keyword[1] in ("input", "output", "inout", "wire"):
            declaration(keyword[1])
        elif keyword[1] == "endmodule":
            take()
        elif keyword[1] in ("assign", "supply0", "supply1", "tri", "reg", "parameter", "defparam", "generate"):
            raise SyntaxError(f"{path}:{keyword[2]}: {keyword[1]} statements are not read")
        else:
            cell = take("name")[1]
            name, line = take("name")[1:]
            if name in netlist.instances:
                raise SyntaxError(f"{path}:{line}: instance {name} appears twice")
            take("(")
            pins = {}
            while peek()[0] != ")":
                take(".")
                pin = take("name")[1]
                take("(")
                pins[pin] = expression() if peek()[0] != ")" else []
                take(")")
                if peek()[0] != ")":
                    take(",")
            take(")")
            take(";")
            netlist.instances[name] = (cell, pins)
    if not netlist.module:
        raise SyntaxError(f"{path}: no module")
    return netlist


def read_power(path, form):
    """Internal, switching, leakage and total power of each instance in watts, and its cell where the table gives it"""
    power = {}
    cells = {}
    lines = path.read_text().splitlines()
    if form == "signoff":
        header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
        if not lines or lines[0] != header:
            raise SyntaxError(f"{path}:1: not the header {header!r}")
        first = 1
        pattern = re.compile(r"^(?P<name>\S+)\t(?P<cell>\S+)\t(\S+)\t(\S+)\t(\S+)\t(\S+)$")
        fields = (3, 4, 5, 6)
    else:
        heading = [r"\s*Internal\s+Switching\s+Leakage\s+Total\s*", r"\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*",
                   r"-+"]
        for number, expected in enumerate(heading):
            if number >= len(lines) or not re.fullmatch(expected, lines[number]):
                raise SyntaxError(f"{path}:{number + 1}: not the heading of an instance power report")
        first = 3
        pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(?P<name>\S+)$")
        fields = (1, 2, 3, 4)
    for number, line in enumerate(lines[first:], first + 1):
        if not line.strip():
            continue
        found = pattern.match(line)
        try:
            values = [float(found[field]) for field in fields] if found else None
        except ValueError:
            values = None
        if not values:
            raise SyntaxError(f"{path}:{number}: cannot read {line[:80]!r}")
        name = found["name"].replace("\\", "")
        if name in power:
            raise SyntaxError(f"{path}:{number}: instance {name} appears twice")
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            raise SyntaxError(f"{path}:{number}: {name} totals {values[3]:.6e} W, its parts {sum(values[:3]):.6e} W")
        power[name] = values
        if form == "signoff":
            cells[name] = found["cell"]
    if not power:
        raise SyntaxError(f"{path}: no instances")
    return power, cells


def read_saif(path, names):
    """High time (ns) and toggles of the memory control pins of the named instances, and the file's duration (ns)"""
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    scale = None
    duration = None
    stack = []
    instance = None
    pins = defaultdict(dict)
    for line in open(path):
        text = line.strip()
        if text.startswith("(TIMESCALE"):
            found = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
            scale = int(found[1]) * units[found[2]]
        elif text.startswith("(DURATION"):
            duration = int(re.match(r"\(DURATION\s+(\d+)\)", text)[1])
        elif instance in names:
            found = re.match(r"\((\w+)\s+\(T0 \d+\)\s+\(T1 (\d+)\).*\(TC (\d+)\)\)$", text)
            if found and found[1] in MEMORY_CONTROLS:
                pins[instance].setdefault(found[1], (int(found[2]), int(found[3])))

        # Keep one entry per open parenthesis, the instance name where it opens an instance
        change = text.count("(") - text.count(")")
        if text.startswith("(INSTANCE"):
            stack.append(text.split(None, 1)[1].replace("\\", ""))
            change -= 1
        stack += [None] * max(change, 0)
        del stack[len(stack) + min(change, 0):]
        instance = next((entry for entry in reversed(stack) if entry is not None), None)
    if scale is None or duration is None:
        raise SyntaxError(f"{path}: no timescale or duration")
    return ({name: {pin: (high * scale, toggles) for pin, (high, toggles) in found.items()} for name, found in pins.items()},
            duration * scale)


def name_unit(name):
    found = re.match(r"u_core\.(u_\w+)\.", name)
    if found:
        return found[1]
    if name.startswith(("u_pad_", "IO_")):
        return "pads"
    if name.startswith("spare_"):
        return PHYSICAL
    return None


def register_group(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))


class Design:
    """The netlist with its Liberty views, the driver and the loads of every net"""

    def __init__(self, netlist, liberty, check):
        self.netlist = netlist
        self.liberty = liberty
        self.names = list(netlist.instances)
        self.drivers = {}
        self.loads = defaultdict(list)
        inner = set()
        for name, (cell, pins) in netlist.instances.items():
            view = liberty.get(cell)
            for pin, nets in pins.items():
                nets = [net for net in nets if net is not None]
                # A bond pad has no Liberty view and touches only its port
                if view is None:
                    if any(net not in netlist.ports for net in nets):
                        inner.add(cell)
                    continue
                direction = view.pins.get(pin)
                if direction is None:
                    check.stop(f"{name}: pin {pin} is not in the Liberty view of {cell}")
                for net in nets:
                    if direction in ("output", "inout"):
                        if net in self.drivers and direction == "output":
                            check.stop(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                        self.drivers.setdefault(net, (name, pin))
                    if direction in ("input", "inout"):
                        self.loads[net].append((name, pin))
        if inner:
            check.stop(f"cells without a Liberty view reach inner nets: {', '.join(sorted(inner))}")

    def view(self, name):
        return self.liberty.get(self.netlist.instances[name][0])

    def nets(self, name, pins):
        found = []
        for pin in pins:
            found += [net for net in self.netlist.instances[name][1].get(pin) or [] if net is not None]
        return found

    def output_nets(self, name):
        return self.nets(name, self.view(name).outputs())


def classify(design):
    kinds = {}
    for name in design.names:
        view = design.view(name)
        if name.startswith("spare_"):
            kinds[name] = "spares"
        elif view is None:
            kinds[name] = "no Liberty"
        elif view.pad:
            kinds[name] = "pads"
        elif view.memory:
            kinds[name] = "SRAM"
        elif view.clock_gate:
            kinds[name] = "clock tree"
        elif view.sequential:
            kinds[name] = "sequential"
        elif not view.pins:
            kinds[name] = "fill"
        elif not view.outputs():
            kinds[name] = "antenna"
        elif view.constant():
            kinds[name] = "tie"
        else:
            kinds[name] = "combinational"
    return kinds


def clock_network(design, kinds):
    """Buffers, inverters, multiplexers and gates that carry a clock, found backwards from every clock pin"""
    pending = []
    for name in design.names:
        view = design.view(name)
        if view and view.clock_gate:
            pending += design.nets(name, [view.gate_clock_pin])
        elif view and (view.sequential or view.memory):
            pending += design.nets(name, view.clock_pins)
    cells = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in design.drivers:
            continue
        seen.add(net)
        driver = design.drivers[net][0]
        through = design.view(driver).passes_clock()
        if not through or kinds[driver] in ("pads", "spares"):
            continue
        if kinds[driver] == "combinational":
            kinds[driver] = "clock tree"
        cells.add(driver)
        pending += design.nets(driver, through)
    return cells


def assign_units(design, kinds, clock_cells, power):
    """Unit of every instance: by name, else by the clock pins or data endpoints that it reaches"""
    units = {name: name_unit(name) for name in design.names}
    for name in design.names:
        if kinds[name] in ("fill", "antenna", "no Liberty") and units[name] != "pads":
            units[name] = PHYSICAL
    sys.setrecursionlimit(100000)

    # Clock tree cells go to the one unit whose clock pins lie below them,
    # counting a clock gate as its unit's pin, else to the clock root
    below = {}

    def clock_fanout(net):
        if net not in below:
            below[net] = Counter()
            for load, pin in design.loads.get(net, []):
                view = design.view(load)
                if load in clock_cells and not view.clock_gate and pin in view.passes_clock():
                    for output in design.output_nets(load):
                        below[net].update(clock_fanout(output))
                elif units[load] not in (None, PHYSICAL):
                    below[net][units[load]] += 1
        return below[net]

    for name in sorted(clock_cells):
        if units[name] is None:
            reached = Counter()
            for net in design.output_nets(name):
                reached.update(clock_fanout(net))
            units[name] = next(iter(reached)) if len(reached) == 1 else CLOCK_ROOT

    # Data cells go to the unit with most endpoints in their fanout, followed
    # through other cells without a unit
    index = {name: number for number, name in enumerate(design.names)}
    endpoints = {}

    def data_fanout(net):
        if net not in endpoints:
            endpoints[net] = frozenset()
            reached = set()
            for load, _pin in design.loads.get(net, []):
                if units[load] is None:
                    for output in design.output_nets(load):
                        reached |= data_fanout(output)
                elif units[load] != PHYSICAL:
                    reached.add(index[load])
            endpoints[net] = frozenset(reached)
        return endpoints[net]

    attribution = {"one unit": 0.0, "several units": 0.0, "ties": 0}
    for name in design.names:
        if units[name] is not None:
            continue
        reached = set()
        for net in design.output_nets(name):
            reached |= data_fanout(net)
        counts = Counter(units[design.names[number]] for number in reached).most_common()
        if not counts:
            units[name] = UNATTRIBUTED
            continue
        best = [unit for unit, count in counts if count == counts[0][1]]
        attribution["ties"] += len(best) > 1
        units[name] = min(best)
        attribution["one unit" if len(counts) == 1 else "several units"] += power[name][3]
    return units, attribution


def clock_gate_loads(design, kinds, clock_cells, power, gate):
    """Flip-flops, SRAM clock pins and clock tree cells below a clock gate"""
    found = {"flops": set(), "sram": 0, "tree": set()}
    pending = design.output_nets(gate)
    while pending:
        net = pending.pop()
        for load, pin in design.loads.get(net, []):
            view = design.view(load)
            if kinds[load] == "sequential" and pin in view.clock_pins:
                found["flops"].add(load)
            elif kinds[load] == "SRAM" and pin in view.clock_pins:
                found["sram"] += 1
            elif (load in clock_cells or view.clock_gate) and load not in found["tree"]:
                found["tree"].add(load)
                pending += design.output_nets(load)
    return found


def main():
    parser = argparse.ArgumentParser(description="Split the power of a routed chip by part and by unit")
    parser.add_argument("--power", type=Path, required=True, help="per-instance power table")
    parser.add_argument("--format", choices=["signoff", "own"], default="signoff",
                        help="signoff: the sign-off's instances.tsv; own: report_power -instances of the layout session")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist (views/wombat.v of the flow folder)")
    parser.add_argument("--liberty", type=Path, action="append", help="Liberty files (default: the kit's typical views)")
    parser.add_argument("--saif", type=Path, help="activity of the same window, to count the SRAM accesses")
    parser.add_argument("--period", type=float, default=8.333, help="core clock period in ns (default 8.333)")
    parser.add_argument("--top", type=int, default=20, help="register name groups to list (default 20)")
    parser.add_argument("--csv", type=Path, help="write every table to this file")
    parser.add_argument("--instances", type=Path, help="write the part and unit of every instance to this file")
    args = parser.parse_args()
    check = Check("power_split")
    liberty_files = args.liberty or DEFAULT_LIBERTY
    check.need(args.power, args.netlist, *liberty_files, *([args.saif] if args.saif else []))
    started = time.monotonic()

    # Read the inputs
    try:
        liberty = read_liberty(liberty_files)
        check.say(f"{len(liberty)} cells in {len(liberty_files)} Liberty files")
        netlist = read_netlist(args.netlist)
        check.say(f"{len(netlist.instances)} instances in {shown(args.netlist)} after {time.monotonic() - started:.1f} s")
        power, table_cells = read_power(args.power, args.format)
        table_total = sum(row[3] for row in power.values())
        check.say(f"{len(power)} instances in {shown(args.power)}, {1e3 * table_total:.3f} mW")
    except SyntaxError as error:
        check.stop(str(error))
    design = Design(netlist, liberty, check)
    kinds = classify(design)

    # Match the table with the netlist; only pad and physical cells may lack a row
    extra = sorted(set(power) - set(netlist.instances))
    missing = sorted(set(netlist.instances) - set(power))
    unpowered = [name for name in missing if kinds[name] not in ("pads", "fill", "antenna", "no Liberty")]
    for name in extra[:50]:
        check.say(f"in the power table, not in the netlist: {name}")
    for name in unpowered[:50]:
        check.say(f"in the netlist, not in the power table: {name} ({netlist.instances[name][0]})")
    if extra:
        check.fail(f"{len(extra)} instances of the power table are not in the netlist")
    if unpowered:
        check.fail(f"{len(unpowered)} instances of the netlist have no power row")
    changed = [name for name, cell in table_cells.items() if name in netlist.instances and cell != netlist.instances[name][0]]
    if changed:
        check.fail(f"{len(changed)} instances have another cell in the power table: {', '.join(changed[:10])}")
    if check.failures:
        sys.exit(check.verdict())
    if missing:
        check.say(f"{len(missing)} pad and physical instances have no power row and count as 0: {', '.join(missing[:5])}")
    for name in missing:
        power[name] = [0.0, 0.0, 0.0, 0.0]
    drawing = [name for name in design.names if kinds[name] == "no Liberty" and power[name][3] != 0.0]
    if drawing:
        check.stop(f"cells without a Liberty view draw power: {', '.join(drawing[:10])}")

    # Find the clock tree and the unit of every instance
    clock_cells = clock_network(design, kinds)
    check.say(f"clock network: {len(clock_cells)} buffers, inverters, multiplexers and gates")
    units, attribution = assign_units(design, kinds, clock_cells, power)
    check.say(f"units found after {time.monotonic() - started:.1f} s")
    rows = []

    def emit(section, name, **values):
        rows.append({"section": section, "name": name, **values})

    # Print the split by part
    total = sum(power[name][3] for name in design.names)
    parts = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = Counter()
    for name in design.names:
        counts[kinds[name]] += 1
        for field in range(4):
            parts[kinds[name]][field] += power[name][field]

    def part_line(label, count, values):
        print(f"{label:<46} {count:>7} {1e3 * values[0]:>9.3f} {1e3 * values[1]:>9.3f} {1e3 * values[2]:>8.4f}"
              f" {1e3 * values[3]:>9.3f} {100 * values[3] / total:>5.1f}%")

    print()
    print(f"Power by part, {shown(args.power)}")
    print(f"{'part':<46} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
    for kind in [*MAIN_PARTS, *[kind for kind in OTHER_PARTS if parts[kind][3] > 0.0]]:
        part_line(kind, counts[kind], parts[kind])
        emit("part", kind, cells=counts[kind], internal_w=parts[kind][0], switching_w=parts[kind][1],
             leakage_w=parts[kind][2], total_w=parts[kind][3])
        if kind == "clock tree":
            gates = [name for name in design.names if kinds[name] == "clock tree" and design.view(name).clock_gate]
            part_line("  of which clock gates", len(gates), [sum(power[name][field] for name in gates) for field in range(4)])
        if kind == "SRAM":
            for name in design.names:
                if kinds[name] == "SRAM":
                    part_line(f"  {name}", 1, power[name])
                    emit("SRAM", name, cells=1, internal_w=power[name][0], switching_w=power[name][1],
                         leakage_w=power[name][2], total_w=power[name][3])
    part_sum = [sum(values[field] for values in parts.values()) for field in range(4)]
    part_line("total", len(design.names), part_sum)

    # Print the split by unit
    table = defaultdict(lambda: dict.fromkeys(UNIT_COLUMNS, 0.0))
    flops = Counter()
    for name in design.names:
        table[units[name]][kinds[name] if kinds[name] in UNIT_COLUMNS else "other"] += power[name][3]
        flops[units[name]] += kinds[name] == "sequential"
    print()
    print("Power by unit (mW)")
    print(f"{'unit':<16} {'flops':>6} {'flip-flops':>10} {'combin.':>8} {'clock tree':>10} {'SRAM':>8} {'other':>8}"
          f" {'total':>8} {'share':>6}")
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        values = table[unit]
        print(f"{unit:<16} {flops[unit]:>6} {1e3 * values['sequential']:>10.3f} {1e3 * values['combinational']:>8.3f}"
              f" {1e3 * values['clock tree']:>10.3f} {1e3 * values['SRAM']:>8.3f} {1e3 * values['other']:>8.3f}"
              f" {1e3 * sum(values.values()):>8.3f} {100 * sum(values.values()) / total:>5.1f}%")
        emit("unit", unit, cells=flops[unit], **{f"{column.replace(' ', '_')}_w": values[column] for column in UNIT_COLUMNS},
             total_w=sum(values.values()))
    unit_sum = sum(sum(values.values()) for values in table.values())
    column_sums = [sum(values[column] for values in table.values()) for column in UNIT_COLUMNS]
    print(f"{'total':<16} {sum(flops.values()):>6} {1e3 * column_sums[0]:>10.3f} {1e3 * column_sums[1]:>8.3f}"
          f" {1e3 * column_sums[2]:>10.3f} {1e3 * column_sums[3]:>8.3f} {1e3 * column_sums[4]:>8.3f} {1e3 * unit_sum:>8.3f}")

    # Print how the units were found
    by_name = sum(power[name][3] for name in design.names if name_unit(name) not in (None, PHYSICAL))
    by_clock = sum(power[name][3] for name in clock_cells if name_unit(name) is None)
    unattributed = sum(table[UNATTRIBUTED].values())
    print()
    print("Attribution")
    for label, value in (("by instance name", by_name),
                         ("clock tree, by the clock pins below it", by_clock),
                         ("  of which above more than one unit (clock root)", table[CLOCK_ROOT]["clock tree"]),
                         ("data cells whose fanout reaches one unit", attribution["one unit"]),
                         ("data cells whose fanout reaches several units", attribution["several units"]),
                         ("unattributed", unattributed)):
        print(f"  {label:<50} {1e3 * value:>8.3f} mW")
        emit("attribution", label.strip(), total_w=value)
    print(f"  A data cell that reaches several units goes to the one with most endpoints; {attribution['ties']}"
          f" ties went to the first unit by name.")

    # Print each clock gate with what lies below it
    print()
    print("Clock gates (the tree below counts the buffers and nested gates)")
    print(f"{'clock gate':<56} {'flops':>6} {'SRAM':>5} {'gate uW':>8} {'tree mW':>8} {'flops mW':>9}")
    gates = {name: clock_gate_loads(design, kinds, clock_cells, power, name)
             for name in design.names if kinds[name] == "clock tree" and design.view(name).clock_gate}
    weight = {name: sum(power[load][3] for load in found["tree"] | found["flops"]) for name, found in gates.items()}
    for name in sorted(gates, key=lambda name: -weight[name]):
        found = gates[name]
        tree = sum(power[load][3] for load in found["tree"])
        flop_power = sum(power[load][3] for load in found["flops"])
        print(f"{name:<56} {len(found['flops']):>6} {found['sram']:>5} {1e6 * power[name][3]:>8.2f} {1e3 * tree:>8.3f}"
              f" {1e3 * flop_power:>9.3f}")
        emit("clock gate", name, cells=len(found["flops"]), gate_w=power[name][3], tree_w=tree, flops_w=flop_power)
    gated = set().union(*(found["flops"] for found in gates.values())) if gates else set()
    ungated = Counter()
    ungated_power = defaultdict(float)
    for name in design.names:
        if kinds[name] == "sequential" and name not in gated:
            ungated[units[name]] += 1
            ungated_power[units[name]] += power[name][3]
    print(f"{len(gated)} flip-flops lie below a clock gate. Those clocked straight from the tree, by unit:"
          f" {', '.join(f'{unit} {count} ({1e3 * ungated_power[unit]:.3f} mW)' for unit, count in ungated.most_common())}")

    # Print the named register groups and the largest register name groups
    registers = [name for name in design.names if kinds[name] == "sequential"]
    print()
    print("Register groups (each pattern matches register names without bit indices)")
    print(f"{'group':<30} {'flops':>6} {'mW':>8} {'uW/flop':>8}  pattern")
    for label, pattern in REGISTER_GROUPS:
        matched = [name for name in registers if re.fullmatch(pattern, register_group(name))]
        group_power = sum(power[name][3] for name in matched)
        print(f"{label:<30} {len(matched):>6} {1e3 * group_power:>8.3f} {1e6 * group_power / max(len(matched), 1):>8.2f}"
              f"  {pattern}")
        emit("register group", label, cells=len(matched), total_w=group_power, pattern=pattern)
    groups = defaultdict(list)
    for name in registers:
        groups[register_group(name)].append(name)
    print()
    print(f"Register name groups, the {args.top} largest by power")
    print(f"{'register':<48} {'flops':>6} {'mW':>8} {'uW/flop':>8}")
    for group, names in sorted(groups.items(), key=lambda item: -sum(power[name][3] for name in item[1]))[:args.top]:
        group_power = sum(power[name][3] for name in names)
        print(f"{group:<48} {len(names):>6} {1e3 * group_power:>8.3f} {1e6 * group_power / len(names):>8.2f}")
        emit("register name group", group, cells=len(names), total_w=group_power)

    # Count the SRAM accesses of the window from its activity
    if args.saif:
        memories = [name for name in design.names if kinds[name] == "SRAM"]
        try:
            activity, window = read_saif(args.saif, set(memories))
        except SyntaxError as error:
            check.stop(str(error))
        print()
        print(f"SRAM accesses in {window / 1e3:.3f} us, {window / args.period:.0f} cycles of {args.period} ns")
        print(f"{'macro':<46} {'reads':>8} {'writes':>7} {'clocks':>7} {'mW':>7} {'pJ/access':>9}")
        for name in memories:
            pins = activity.get(name, {})
            if set(pins) != MEMORY_CONTROLS:
                check.fail(f"{shown(args.saif)} lacks {', '.join(sorted(MEMORY_CONTROLS - set(pins)))} of {name}")
                continue

            # The controls change once a cycle after the clock edge, so their
            # high time counts the cycles in which they are set
            enabled = pins["A_MEN"][0] / args.period
            writes = pins["A_WEN"][0] / args.period
            energy = power[name][3] * window / max(enabled, 1.0) * 1e3
            print(f"{name:<46} {enabled - writes:>8.0f} {writes:>7.0f} {pins['A_CLK'][1] / 2:>7.0f}"
                  f" {1e3 * power[name][3]:>7.3f} {energy:>9.2f}")
            emit("SRAM access", name, reads=round(enabled - writes), writes=round(writes), total_w=power[name][3],
                 energy_pj=energy)

    # Check the sums against the table
    print()
    for label, value in (("parts", part_sum[3]), ("units", unit_sum)):
        if abs(value - table_total) > TOLERANCE:
            check.fail(f"the {label} add up to {1e3 * value:.6f} mW, the table to {1e3 * table_total:.6f} mW")
        else:
            check.say(f"the {label} add up to {1e3 * value:.6f} mW, the table to {1e3 * table_total:.6f} mW")
    if unattributed > 0.0:
        check.say(f"{1e3 * unattributed:.3f} mW reaches no unit and is listed as {UNATTRIBUTED}")

    # Write the tables
    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        columns = ["section", "name"] + sorted({key for row in rows for key in row} - {"section", "name"})
        with open(args.csv, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=columns)
            writer.writeheader()
            writer.writerows(rows)
        check.say(f"tables written to {shown(args.csv)}")
    if args.instances:
        args.instances.parent.mkdir(parents=True, exist_ok=True)
        with open(args.instances, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["instance", "cell", "part", "unit", "total_w"])
            for name in design.names:
                writer.writerow([name, netlist.instances[name][0], kinds[name], units[name], power[name][3]])
        check.say(f"instances written to {shown(args.instances)}")
    check.say(f"done in {time.monotonic() - started:.1f} s")
    sys.exit(check.verdict())


if __name__ == "__main__":
    main()
