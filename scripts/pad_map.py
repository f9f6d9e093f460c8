#!/usr/bin/env python3
"""Pad map and bond order of the routed chip"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from own_check import FLOW, PLATFORM, ROOT, shown

PAD_LEFS = [PLATFORM / "lef" / "sg13g2_io.lef", PLATFORM / "lef" / "bondpad_70x70.lef"]
PAD_LIBERTY = PLATFORM / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"
COLUMNS = ["position", "side", "net", "direction", "drive_ma", "max_load_pf", "pad_cell", "instance", "bond_x_um",
           "bond_y_um"]
SIDES = ["west", "south", "east", "north"]


def stop(text):
    print(f"pad_map: {text}", flush=True)
    print("PAD_MAP FAIL", flush=True)
    sys.exit(1)


def lef_macros(paths):
    """Class and size in um of every LEF macro"""
    macros = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", path.read_text(), re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            macros[name] = {"class": kind[1] if kind else "", "size": (float(size[1]), float(size[2]))}
    return macros


def groups(text, keyword):
    """Name and body of each Liberty group of one kind, nested groups kept in the body"""
    for found in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{{", text):
        depth, index = 1, found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield found[1], text[found.end():index - 1]


def attributes(body):
    """Simple attributes of a Liberty group, its nested groups left out"""
    flat = body
    while True:
        shorter = re.sub(r"\{[^{}]*\}", "", flat)
        if shorter == flat:
            break
        flat = shorter
    return dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]+?)\"?\s*;", flat))


def bonded_pins(liberty):
    """The pin of each pad cell that reaches its bond pad, with its direction and drive"""
    cells = {}
    for cell, body in groups(liberty.read_text(), "cell"):
        for kind in ("pin", "pg_pin"):
            for pin, pin_body in groups(body, kind):
                values = attributes(pin_body)
                if values.get("is_pad") != "true":
                    continue
                if kind == "pg_pin":
                    direction = {"primary_power": "power", "primary_ground": "ground"}[values["pg_type"]]
                else:
                    direction = values["direction"]
                # The kit gives drive_current in mA, whatever the library's current unit says
                cells[cell] = {"pin": pin, "direction": direction, "drive_ma": values.get("drive_current", ""),
                               "max_load_pf": values.get("max_capacitance", "") if direction == "output" else ""}
    return cells


def def_sections(path):
    """Units, die, placed components and the connections of every net of a DEF"""
    units, die = None, None
    components, connections, globals_ = {}, {}, {}
    section, net = None, None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [float(value) for value in re.findall(r"-?\d+", text)]
                elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS) \d+", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if found:
                    components[found[1]] = (found[2], int(found[3]), int(found[4]), found[5])
                continue

            # Connections come first in a net, before its first option
            if text.startswith("- "):
                net = text.split()[1]
                connections.setdefault(net, [])
                text = text[2 + len(net):].strip()
            if net is None:
                continue
            head = text.split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "*":
                    globals_[pin] = net
                else:
                    connections[net].append((instance, pin))
            if "+" in text or text.endswith(";"):
                net = None
    if units is None or die is None or not components:
        stop(f"{shown(path)} has no units, die area or components")
    scale = 1.0 / units
    die = [value * scale for value in die]
    return scale, die, components, connections, globals_


def box(component, macros, scale):
    """Placed box in um of a component"""
    master, x, y, orientation = component
    width, height = macros[master]["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x * scale, y * scale, x * scale + width, y * scale + height)


def gap(first, second):
    return max(first[0] - second[2], second[0] - first[2], 0) + max(first[1] - second[3], second[1] - first[3], 0)


def main():
    parser = argparse.ArgumentParser(description="Pad map with bond order, from the routed DEF")
    parser.add_argument("--def", dest="def_path", type=Path, default=FLOW / "final" / "wombat.def")
    parser.add_argument("--liberty", type=Path, default=PAD_LIBERTY)
    parser.add_argument("--lef", type=Path, action="append", help="LEF of the pad and bond pad cells")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "handoff" / "pad_map.csv")
    args = parser.parse_args()
    lefs = args.lef or PAD_LEFS
    for path in [args.def_path, args.liberty, *lefs]:
        if not path.exists():
            stop(f"missing {shown(path)}")

    # Read the pad views and the routed layout
    macros = lef_macros(lefs)
    bonded = bonded_pins(args.liberty)
    if "pf" not in args.liberty.read_text().split("capacitive_load_unit", 1)[-1][:20].lower():
        stop(f"{shown(args.liberty)} does not give capacitance in pF")
    print(f"pad_map: {len(bonded)} pad cells with a bonded pin in {shown(args.liberty)}", flush=True)
    print(f"pad_map: reading {shown(args.def_path)}", flush=True)
    scale, die, components, connections, globals_ = def_sections(args.def_path)
    unknown = sorted({master for master, *_ in components.values() if master in bonded and master not in macros})
    if unknown:
        stop(f"no LEF size for {', '.join(unknown)}")
    pads = {name: component for name, component in components.items() if component[0] in bonded}
    bonds = {name: component for name, component in components.items()
             if macros.get(component[0], {}).get("class") == "COVER"}
    print(f"pad_map: {len(pads)} pad cells and {len(bonds)} bond pads", flush=True)

    # Pair each bond pad with the pad cell that it abuts
    pairs = {}
    for bond, component in bonds.items():
        bond_box = box(component, macros, scale)
        touching = [pad for pad, pad_component in pads.items() if gap(bond_box, box(pad_component, macros, scale)) < 0.01]
        if len(touching) != 1:
            stop(f"bond pad {bond} touches {len(touching)} pad cells")
        pairs[touching[0]] = pairs.get(touching[0], []) + [bond]
    for pad in pads:
        if len(pairs.get(pad, [])) != 1:
            stop(f"pad cell {pad} has {len(pairs.get(pad, []))} bond pads")

    # Net of each bond pad, which must be the net of its pad cell's bonded pin
    nets_of = defaultdict(dict)
    for net, pins in connections.items():
        for instance, pin in pins:
            if instance in pads or instance in bonds:
                nets_of[instance][pin] = net
    ports = {net: pin for net, pins in connections.items() for instance, pin in pins if instance == "PIN"}
    rows = []
    low_x, low_y, high_x, high_y = die
    for pad, (bond,) in pairs.items():
        master = pads[pad][0]
        view = bonded[master]
        pad_net = nets_of[pad].get(view["pin"]) or globals_.get(view["pin"])
        bond_nets = set(nets_of[bond].values())
        if pad_net is None or bond_nets != {pad_net}:
            stop(f"{pad} pin {view['pin']} is on {pad_net}, its bond pad {bond} on {sorted(bond_nets)}")
        if pad_net not in ports:
            stop(f"net {pad_net} of {pad} has no port")
        x0, y0, x1, y1 = box(bonds[bond], macros, scale)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2

        # Counter-clockwise seen from above, from the north-west corner
        distances = {"west": x - low_x, "south": y - low_y, "east": high_x - x, "north": high_y - y}
        side = min(distances, key=distances.get)
        length = high_x - low_x
        along = {"west": high_y - y, "south": length + x - low_x, "east": 2 * length + y - low_y,
                 "north": 3 * length + high_x - x}[side]
        rows.append({"along": along, "side": side, "net": ports[pad_net], "direction": view["direction"],
                     "drive_ma": view["drive_ma"], "max_load_pf": view["max_load_pf"], "pad_cell": master, "instance": pad,
                     "bond_x_um": f"{x:.3f}", "bond_y_um": f"{y:.3f}"})
    rows.sort(key=lambda row: row["along"])
    for position, row in enumerate(rows, 1):
        row["position"] = position

    # Every signal port has exactly one pad
    signals = [row["net"] for row in rows if row["direction"] not in ("power", "ground")]
    doubled = sorted({net for net in signals if signals.count(net) > 1})
    if doubled:
        stop(f"ports with more than one pad: {', '.join(doubled)}")
    supplies = {row["net"] for row in rows if row["direction"] in ("power", "ground")}
    unpadded = sorted(set(ports.values()) - set(signals) - supplies)
    if unpadded:
        stop(f"ports without a pad: {', '.join(unpadded)}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(",".join(COLUMNS) + "\n")
        for row in rows:
            stream.write(",".join(str(row[column]) for column in COLUMNS) + "\n")
    for side in SIDES:
        names = [row["net"] for row in rows if row["side"] == side]
        first = min((row["position"] for row in rows if row["side"] == side), default=0)
        print(f"pad_map: {side:<5} {len(names):>2} pads from position {first}: {' '.join(names)}", flush=True)
    print(f"pad_map: wrote {len(rows)} pads to {shown(args.out)}", flush=True)
    print("PAD_MAP PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
