#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF against the flow's settings, and
of the final GDS's fill around the keep-out."""

import os
import re
import subprocess
import sys
from pathlib import Path

import utilization

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
ROW_HEIGHT = 3.78
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# Layers up to Metal5 (Activ, GatPoly, Metal1 to Metal5), drawn and fill
KEEPOUT_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
KEEPOUT_DATATYPES = {"drawn": 0, "fill": 22}
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings():
    """The flow's Tcl settings, as tclsh reads them, one per line."""
    names = ("core_utilization keepout_size pad_sides supply_pads pool_macro reference_macro scan_chains "
             "sync_first_stage signal_layers tech_lef cell_lef pad_lefs platform_dir sram_dir")
    script = "source {%s}\nforeach name {%s} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n" % (SETTINGS, names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)


def tcl_dict(text):
    """A Tcl dict of names to lists, as written in the settings."""
    words = re.findall(r"\{[^{}]*\}|\S+", text)
    return {key: value.strip("{}").split() for key, value in zip(words[::2], words[1::2])}


def macro_sizes(settings):
    """Width, height in um and class of every LEF macro the design may use."""
    return {name: (master.width, master.height, master.kind)
            for name, master in utilization.read_masters(settings).items()}


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    components = {}
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if found:
            name = found[1].replace("\\", "")
            components[name] = (found[2], float(found[3]) / units, float(found[4]) / units, found[5])
    nets = {}
    net_layers = set()
    # Nets that meet the pads are special nets, so read both sections
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.M | re.S)
        for entry in (section[1].split(";\n") if section else []):
            head = re.search(r"-\s+(\S+)", entry)
            if not head:
                continue
            connection_text = entry.split("+")[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection_text)]
            nets.setdefault(head[1].replace("\\", ""), []).extend(pins)
            if kind == "NETS":
                net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    routing_blocks, placement_blocks = [], []
    for entry in (blockages[1].split(";") if blockages else []):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not box:
            continue
        box = [float(v) / units for v in box.groups()]
        layer = re.search(r"-\s+LAYER\s+(\w+)", entry)
        if layer:
            routing_blocks.append((layer[1], box))
        elif "PLACEMENT" in entry:
            placement_blocks.append(box)
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    return {"die": die, "components": components, "nets": nets, "net_layers": net_layers,
            "routing_blocks": routing_blocks, "placement_blocks": placement_blocks, "rows": rows}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures += 1


def core_box(design):
    """The core from the placement rows, which the macros and blockages cut."""
    x0 = min(x for x, _, _ in design["rows"])
    y0 = min(y for _, y, _ in design["rows"])
    x1 = max(x + width for x, _, width in design["rows"])
    y1 = max(y for _, y, _ in design["rows"]) + ROW_HEIGHT
    return x0, y0, x1, y1


def check_gds_keepout(check, path, box):
    """Count the shapes of the final GDS that reach into the keep-out."""
    import klayout.db as kdb

    print(f"Keep-out in {path}")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    region = kdb.DBox(*box).to_itype(layout.dbu)
    for name, number in KEEPOUT_LAYERS.items():
        for kind, datatype in KEEPOUT_DATATYPES.items():
            index = layout.find_layer(number, datatype)
            found = 0
            if index is not None:
                shapes = kdb.RecursiveShapeIterator(layout, top, index, region, True)
                while not shapes.at_end():
                    shape = shapes.shape().bbox().transformed(shapes.trans())
                    if shape.left < region.right and shape.right > region.left and shape.bottom < region.top and shape.top > region.bottom:
                        found += 1
                    shapes.next()
            check.expect(found == 0, f"no {kind} {name} in the keep-out ({found} shapes)")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_floorplan.py DEF [GDS]")
    print(f"check_floorplan: reading {sys.argv[1]}")
    settings = read_settings()
    sizes = macro_sizes(settings)
    design = read_def(sys.argv[1])
    components = design["components"]
    check = Check()

    # Core and die
    x0, y0, x1, y1 = core_box(design)
    side = max(x1 - x0, y1 - y0)
    core = (x0, y0, x0 + side, y0 + side)
    keepout = float(settings["keepout_size"])
    print(f"Core: {side:.2f} um at ({x0:.2f}, {y0:.2f}), die {design['die'][2]:.0f} um")

    # Utilization
    print("Utilization")
    flow = utilization.flow_of(sys.argv[1])
    level = utilization.level_of(flow)
    level_settings = utilization.read_settings(utilization.settings_of(flow))
    masters = utilization.read_masters(level_settings)
    try:
        area = utilization.placeable(utilization.core_of(design["rows"], level_settings), components, masters, level_settings)
        cells, spares, _ = utilization.layout_cells(components, masters)
    except ValueError as error:
        check.expect(False, f"utilization of {level.name}: {error}")
    else:
        status, message = utilization.judge(f"utilization of {level.name}", cells / area["placeable"],
                                            *utilization.layout_bounds(level_settings), level.pending_row,
                                            utilization.pending_rows())
        message += f" (cells {cells:.0f} um2 with {spares:.0f} um2 of spares, over {area['placeable']:.0f} um2 placeable)"
        if status == "pending":
            print(f"  open  {message}, pending as {level.pending_row}")
        else:
            check.expect(status == "ok", message)

    # North-east keep-out
    print("Keep-out")
    box = (core[2] - keepout, core[3] - keepout, core[2], core[3])
    inside = [name for name, (master, x, y, _) in components.items()
              if sizes.get(master, (0, 0, ""))[2] in ("CORE", "BLOCK")
              and x < box[2] and x + sizes[master][0] > box[0] and y < box[3] and y + sizes[master][1] > box[1]]
    check.expect(not inside, f"no cell in the keep-out {keepout:.0f} um square ({len(inside)} found{': ' + inside[0] if inside else ''})")
    for layer in SIGNAL_LAYERS:
        covered = any(name == layer and b[0] <= box[0] + 0.01 and b[1] <= box[1] + 0.01 and b[2] >= box[2] - 0.01
                      and b[3] >= box[3] - 0.01 for name, b in design["routing_blocks"])
        check.expect(covered, f"routing blockage over the keep-out on {layer}")
    covered = any(b[0] <= box[0] + 0.01 and b[1] <= box[1] + 0.01 and b[2] >= box[2] - 0.01 and b[3] >= box[3] - 0.01
                  for b in design["placement_blocks"])
    check.expect(covered, "placement blockage over the keep-out")
    if len(sys.argv) == 3:
        check_gds_keepout(check, sys.argv[2], box)

    # Pads: side, bond order and names
    print("Pads")
    pad_of_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin == "pad" and components.get(inst, ("",))[0].startswith("sg13g2_IOPad"):
                pad_of_net[net] = inst
    die = design["die"][2]
    sides = tcl_dict(settings["pad_sides"])
    supplies = tcl_dict(settings["supply_pads"])
    for side_name, order in sides.items():
        count = {}
        expected = []
        for name in order:
            if name in supplies:
                index = count.get(name, 0)
                count[name] = index + 1
                expected.append(f"u_pad_{name}_{side_name[0]}{index}")
            else:
                expected.append(name)
        placed = []
        for inst, (master, x, y, _) in components.items():
            if sizes.get(master, (0, 0, ""))[2] != "PAD" or not master.startswith("sg13g2_IOPad"):
                continue
            width, height, _ = sizes[master]
            ring = 140.0
            where = {"south": abs(y - ring) < 1, "north": abs(y + height - (die - ring)) < 1,
                     "west": abs(x - ring) < 1, "east": abs(x + height - (die - ring)) < 1}
            if where[side_name]:
                along = {"south": x, "north": x, "west": -y, "east": y}[side_name]
                port = next((net for net, pad in pad_of_net.items() if pad == inst), None)
                placed.append((along, port or inst.split(".")[0]))
        found = [name for _, name in sorted(placed)]
        check.expect(found == expected, f"{side_name}: {len(found)} pads in bond order"
                     + ("" if found == expected else f" (found {found}, wanted {expected})"))
        misnamed = [f"{name} on {pad_of_net[name]}" for name in found if not name.startswith("u_pad_")
                    and pad_of_net[name].split(".")[0] != "u_pad_" + name.replace("[", "_").replace("]", "")]
        check.expect(not misnamed, f"{side_name}: pads named u_pad_<port>_<bit>" + (f" (not {misnamed})" if misnamed else ""))

    # Macros: orientation and channels
    print("Macros")
    for macro in (settings["pool_macro"], settings["reference_macro"]):
        banks = sorted((y, x, orient, name) for name, (master, x, y, orient) in components.items() if master == macro)
        height = sizes[macro][1]
        rows = sorted({round(y, 2) for y, *_ in banks})
        for y, x, orient, name in banks:
            row = rows.index(round(y, 2))
            # Pins lie on the south edge: R0 faces south, MX faces north.
            # Pairs of rows face each other from the bottom row up.
            wanted = "MX" if row % 2 == 0 else "R0"
            check.expect(DEF_ORIENT[orient] == wanted, f"{name} {DEF_ORIENT[orient]}, pins face {'north' if DEF_ORIENT[orient] == 'MX' else 'south'}")
        for lower, upper in zip(rows, rows[1:]):
            lower_faces_up = [DEF_ORIENT[o] for y, x, o, n in banks if round(y, 2) == lower][0] == "MX"
            if lower_faces_up:
                channel = upper - (lower + height)
                check.expect(channel >= 80.0, f"{macro} channel of {channel:.1f} um at y {lower + height:.1f}")

    # Routing layers
    print("Routing layers")
    low, high = settings["signal_layers"].split("-")
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                 f"signal layers {low} to {high} within Metal1 to Metal5")
    above = sorted(design["net_layers"] - set(SIGNAL_LAYERS))
    check.expect(not above, "signal wires on Metal1 to Metal5 only" + (f" (found {above})" if above else ""))

    # Scan chains
    print("Scan chains")
    scan_in = {}
    driven = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            driven.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    stitched = [inst for inst, pin in net_of if pin == "SCD"]
    if not stitched:
        print("  scan chains not stitched yet")
    else:
        chains = int(settings["scan_chains"])
        lengths = []
        for index in range(chains):
            pad = pad_of_net.get(f"scan_in[{index}]")
            net = net_of.get((pad, "p2c"))
            length, last = 0, None
            seen = set()
            while net and net not in seen:
                # Repair may put buffers and delay cells between flops, so
                # search the nets behind them for the next scan input
                following, search = [], [net]
                while search:
                    current = search.pop()
                    seen.add(current)
                    for inst, pin in driven.get(current, []):
                        master = components.get(inst, ("",))[0]
                        if pin == "SCD":
                            following.append(inst)
                        elif pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master):
                            behind = net_of.get((inst, "Y" if "inv" in master else "X"))
                            if behind and behind not in seen:
                                search.append(behind)
                if len(following) != 1:
                    break
                last = following[0]
                length += 1
                net = net_of.get((last, "Q"))
            lengths.append(length)
            scan_in[index] = last
            # The chain's end must reach scan_out through the test-mode gate
            out_pad = pad_of_net.get(f"scan_out[{index}]")
            out_net = net_of.get((out_pad, "c2p"))
            gates, search, passed = [], [net], set()
            while search:
                current = search.pop()
                passed.add(current)
                for inst, pin in driven.get(current, []):
                    master = components.get(inst, ("",))[0]
                    if pin in ("A", "B") and master.startswith("sg13g2_and2"):
                        gates.append(inst)
                    elif pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master):
                        behind = net_of.get((inst, "Y" if "inv" in master else "X"))
                        if behind and behind not in passed:
                            search.append(behind)
            check.expect(any(net_of.get((gate, "X")) == out_net for gate in gates),
                         f"chain {index} ends at the gate of scan_out[{index}]")
            check.expect(last is not None and not re.fullmatch(settings["sync_first_stage"].replace("*", ".*"), last),
                         f"chain {index}: {length} flops, ends on {last}")
        # A change on the released layout states its own chain lengths
        target = os.environ.get("CHAIN_LENGTHS")
        if target:
            expected = [int(length) for length in target.split(",")]
            check.expect(lengths == expected, f"chain lengths {lengths}, as the change states {expected}")
        else:
            check.expect(len(lengths) == chains and max(lengths) - min(lengths) <= 1,
                         f"{chains} chains of equal length {lengths}")
        # A scan flop whose clock is a tie cell's net is a spare, on no chain
        tied = {net for net, pins in design["nets"].items()
                if any(re.match(r"sg13g2_tie", components.get(inst, ("",))[0]) for inst, _ in pins)}
        scan_flops = [inst for inst, (master, *_) in components.items() if re.match(r"sg13g2_sdf", master)]
        spares = [inst for inst in scan_flops if net_of.get((inst, "CLK")) in tied]
        flops = len(scan_flops) - len(spares)
        check.expect(sum(lengths) == flops,
                     f"every scan flop on a chain ({sum(lengths)} of {flops}, {len(spares)} spares with a tied clock)")

    print(f"check_floorplan: {check.failures} failures")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
