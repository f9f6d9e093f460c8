#!/usr/bin/env python3
"""Wiring of the release that the change must hold"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from own_check import PLATFORM  # noqa: E402

UPPER = re.compile(r"^(Metal4|Metal5|TopMetal[12]|Via3_\w+|Via4_\w+|TopVia[12]_\w+)$")
LOWER = re.compile(r"^(Metal[123]|Via[12]_\w+)$")
WORDS = {"(", ")", "*", ";", "NEW", "ROUTED", "FIXED", "COVER", "RECT", "TAPER", "MASK", "+", "VIRTUAL"}

# Wires over a spare cell within this margin can shut in its pins
MARGIN = 500
BIN = 20000


def say(text):
    print(f"wiring: {text}", flush=True)


def via_metals(name):
    level = int(re.match(r"Via(\d)_", name).group(1))
    return f"Metal{level}", f"Metal{level + 1}"


def shapes(block, widths):
    """Rectangles of a net's regular wiring, as layer x1 y1 x2 y2, vias as their point"""
    found = []
    for segment in re.split(r"\+ ROUTED\b|\bNEW\b", block)[1:]:
        segment = re.split(r"\+ (?!ROUTED)(?=[A-Z])", segment)[0].replace(";", " ")
        words = segment.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        index = 1
        points = []
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else widths[layer] // 2
                if points:
                    x1, y1, start = points[-1]
                    half = widths[layer] // 2
                    if y1 == y:
                        found.append((layer, min(x1, x) - (start if x1 <= x else extension), y - half,
                                      max(x1, x) + (extension if x1 <= x else start), y + half))
                    elif x1 == x:
                        found.append((layer, x - half, min(y1, y) - (start if y1 <= y else extension),
                                      x + half, max(y1, y) + (extension if y1 <= y else start)))
                    else:
                        sys.exit(f"wiring: diagonal wire in {segment.strip()}")
                points.append((x, y, extension))
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                left, bottom, right, top = map(int, words[index + 2:end])
                x, y = points[-1][:2]
                found.append((layer, x + left, y + bottom, x + right, y + top))
                index = end + 1
            elif word.startswith("Via"):
                x, y = points[-1][:2]
                found.append((word, x, y, x, y))
                low, high = via_metals(word)
                layer = high if layer == low else low
                points = [(x, y, widths[layer] // 2)]
                index += 1
            elif word in ("TAPER", "VIRTUAL"):
                index += 1
            elif word == "MASK":
                index += 2
            else:
                sys.exit(f"wiring: unknown routing word {word}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF of the release")
    parser.add_argument("--tcl", required=True, type=Path, help="Tcl file with the arrays upper_net and spare_crossing")
    parser.add_argument("--shapes", required=True, type=Path,
                        help="rectangles and vias of the nets on Metal4 or above, a line each")
    args = parser.parse_args()
    text = args.def_file.read_text()

    # Read the wire widths and the cell sizes
    technology = (PLATFORM / "lef" / "sg13g2_tech.lef").read_text()
    widths = {layer: round(float(width) * 1000) for layer, width in
              re.findall(r"^LAYER (Metal\d)\b.*?^\s*WIDTH\s+([\d.]+)", technology, re.M | re.S)}
    cells = (PLATFORM / "lef" / "sg13g2_stdcell.lef").read_text()
    sizes = {name: (round(float(width) * 1000), round(float(height) * 1000)) for name, width, height in
             re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", cells, re.M | re.S)}

    # Place the spare cells in bins
    bins = defaultdict(list)
    spares = {}
    for name, master, x, y in re.findall(r"^\s+- (spare_\S+) (\S+) \+ PLACED \( (\d+) (\d+) \)", text, re.M):
        width, height = sizes[master]
        box = (int(x) - MARGIN, int(y) - MARGIN, int(x) + width + MARGIN, int(y) + height + MARGIN)
        spares[name] = box
        for column in range(box[0] // BIN, box[2] // BIN + 1):
            for row in range(box[1] // BIN, box[3] // BIN + 1):
                bins[column, row].append(name)
    if not spares:
        sys.exit("wiring: no spare cells in the DEF")

    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"wiring: no NETS section in {args.def_file}")

    # Find the nets on the upper masks, and the low wires over each spare
    upper = []
    crossing = defaultdict(set)
    count = 0
    shape_file = args.shapes.open("w")
    for block in text[start:end].split(";\n")[1:]:
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        count += 1
        net = name.group(1)
        net_shapes = shapes(block, widths)
        layers = {shape[0] for shape in net_shapes}
        unknown = [layer for layer in layers if not (UPPER.match(layer) or LOWER.match(layer))]
        if unknown:
            sys.exit(f"wiring: net {net}: unknown layer or via {unknown[0]}")
        if any(UPPER.match(layer) for layer in layers):
            upper.append(net)
            for layer, x1, y1, x2, y2 in net_shapes:
                if layer.startswith("Via"):
                    shape_file.write(f"{net} via {layer} {x1} {y1}\n")
                else:
                    shape_file.write(f"{net} rect {layer} {x1} {y1} {x2} {y2}\n")
        for layer, x1, y1, x2, y2 in net_shapes:
            if not re.match(r"^(Metal[12]|Via[12]_\w+)$", layer):
                continue
            for column in range(x1 // BIN, x2 // BIN + 1):
                for row in range(y1 // BIN, y2 // BIN + 1):
                    for spare in bins.get((column, row), ()):
                        left, bottom, right, top = spares[spare]
                        if x1 <= right and x2 >= left and y1 <= top and y2 >= bottom:
                            crossing[spare].add(net)

    shape_file.close()
    say(f"{len(upper)} of {count} nets have wiring on Metal4 or above")
    say(f"{sum(len(nets) for nets in crossing.values())} low wires cross {len(crossing)} of {len(spares)} spare cells")
    with args.tcl.open("w") as out:
        out.write("# Wiring of the release, written by eco/wiring.py\n")
        out.write("array set upper_net {\n")
        out.writelines(f"  {{{net}}} 1\n" for net in upper)
        out.write("}\narray set spare_crossing {\n")
        out.writelines(f"  {spare} {{{' '.join('{' + net + '}' for net in sorted(nets))}}}\n"
                       for spare, nets in sorted(crossing.items()))
        out.write("}\n")


if __name__ == "__main__":
    main()
