#!/usr/bin/env python3
"""Join the tap wires of the change to the released wiring of their nets"""

import argparse
import re
import sys
from pathlib import Path

# Vias closer than a cut's width overlap, and vias on one track closer
# than this crowd one pin. Two Via1 cuts less than a cut's width off one
# track crowd it too: the router's access points on a pin may lie a few
# nm apart across it.
OVERLAP = 190
NEAR = 450


def say(text):
    print(f"splice: {text}", flush=True)


def net_blocks(text, path):
    """Start and end of the NETS section, and each net's block by name"""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"splice: no NETS section in {path}")
    blocks = {}
    position = text.index("\n", start + 1) + 1
    while position < end:
        stop = text.index(";\n", position) + 2
        name = re.match(r"\s*-\s+(\S+)", text[position:stop])
        if not name:
            sys.exit(f"splice: unparsed net in {path}: {text[position:position + 80]!r}")
        blocks[name.group(1)] = (position, stop)
        position = stop
    return start, end, blocks


def routing(block):
    """The regular wiring of a net block, from its first ROUTED to the end"""
    found = re.search(r"\n\s*\+ ROUTED\b", block)
    return block[found.start():].rstrip().rstrip(";").rstrip() if found else ""


def vias(wiring):
    """Placed vias of a wiring, as name, x and y"""
    return [(name, int(x), int(y)) for x, y, name in
            re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(Via\d_\w+)", wiring)]


def doubled(x, y, level, old):
    """The released via of the same level that a tap via at x, y doubles:
    one closer than a cut's width, or one on the same track whose pads
    meet, as happens when both land on one pin (for Via1, also one less
    than a cut's width off that track)"""
    off_track = OVERLAP if level == "Via1" else 1
    for other, ox, oy in old:
        if other.split("_")[0] != level:
            continue
        if abs(x - ox) < OVERLAP and abs(y - oy) < OVERLAP:
            return ox, oy
        if (abs(x - ox) < off_track and abs(y - oy) < NEAR) or (abs(y - oy) < off_track and abs(x - ox) < NEAR):
            return ox, oy
    return None


def touches(kept, layer, x, y):
    """Whether a kept tap wire or via of a layer has an end at x, y"""
    for segment in kept:
        for found in segments(segment):
            if found[0] == layer and ((found[1], found[2]) == (x, y) or (found[3], found[4]) == (x, y)):
                return True
        start = re.fullmatch(r"\s*NEW\s+(Metal\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+Via\d_\w+\s*", segment)
        if start and start.group(1) == layer and (int(start.group(2)), int(start.group(3))) == (x, y):
            return True
    return False


def drop_doubled_vias(added, released):
    """The tap reaches its pin through a via of its own, placed where the
    released via was hidden from the router. The two overlap or crowd one
    pin, which breaks the cut rules, so the tap's via and its pads are left
    out. Where a tap wire or via of the layer above starts at the tap via,
    it is carried on to the released via on that layer, inside the pads."""
    old = vias(released)
    pieces = re.split(r"(?=\n\s*NEW\b)", added)
    drops = []
    kept = []
    for segment in pieces:
        single = re.fullmatch(r"\s*NEW\s+Metal\d\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(Via\d_\w+)\s*", segment)
        if single:
            x, y, name = int(single.group(1)), int(single.group(2)), single.group(3)
            level = name.split("_")[0]
            under = doubled(x, y, level, old)
            if under:
                drops.append((x, y, level, under))
                continue
        kept.append(segment)

    # Pads of the dropped vias go with them
    spots = {(x, y, f"Metal{int(level[3:]) + step}") for x, y, level, _ in drops for step in (0, 1)}
    def is_pad(segment):
        pad = re.fullmatch(r"\s*NEW\s+(Metal\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s*\(.*\)\s*", segment)
        return bool(pad) and (int(pad.group(2)), int(pad.group(3)), pad.group(1)) in spots
    kept = [segment for segment in kept if not is_pad(segment)]

    # Bridge from the tap's wire end to the released via on the layer above
    for x, y, level, (ox, oy) in drops:
        above = f"Metal{int(level[3:]) + 1}"
        if not touches(kept, above, x, y):
            continue
        if ox != x:
            kept.append(f"\n      NEW {above} ( {min(x, ox)} {y} ) ( {max(x, ox)} * )")
        if oy != y:
            kept.append(f"\n      NEW {above} ( {ox} {min(y, oy)} ) ( * {max(y, oy)} )")
    return "".join(kept), len(drops)


SEGMENT = re.compile(r"(?:NEW|\+ ROUTED)\s+(Metal\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*$")


def segments(wiring):
    """Straight two-point wires of a wiring, as layer, x1, y1, x2, y2"""
    found = []
    for line in re.split(r"(?=\n\s*NEW\b)", wiring):
        match = SEGMENT.search(line.strip())
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            found.append((layer, int(x1), int(y1), int(x2), int(y2)))
    return found


def uncovered(piece, wire):
    """The parts of a straight wire that a collinear wire of the same layer leaves bare"""
    layer, x1, y1, x2, y2 = piece
    other, ox1, oy1, ox2, oy2 = wire
    if layer != other:
        return [piece]
    if x1 == x2 == ox1 == ox2:
        low, high, olow, ohigh = min(y1, y2), max(y1, y2), min(oy1, oy2), max(oy1, oy2)
        make = lambda a, b: (layer, x1, a, x1, b)
    elif y1 == y2 == oy1 == oy2:
        low, high, olow, ohigh = min(x1, x2), max(x1, x2), min(ox1, ox2), max(ox1, ox2)
        make = lambda a, b: (layer, a, y1, b, y1)
    else:
        return [piece]
    if ohigh <= low or olow >= high:
        return [piece]
    parts = []
    if low < olow:
        parts.append(make(low, olow))
    if ohigh < high:
        parts.append(make(ohigh, high))
    return parts


def drop_covered(added, released):
    """Near its pin the tap may run along a released wire of the same net.
    Two overlapping wires count as a fault of the wiring, so the tap keeps
    only the part of such a piece that the released wire leaves bare."""
    old = segments(released)
    kept = []
    dropped = 0
    trimmed = 0
    for line in re.split(r"(?=\n\s*NEW\b)", added):
        found = segments(line)
        if not found:
            kept.append(line)
            continue
        parts = [found[0]]
        for wire in old:
            parts = [bare for part in parts for bare in uncovered(part, wire)]
        if parts == [found[0]]:
            kept.append(line)
        elif not parts:
            dropped += 1
        else:
            trimmed += 1
            for layer, x1, y1, x2, y2 in parts:
                end = f"( {x2} * )" if y1 == y2 else f"( * {y2} )"
                kept.append(f"\n      NEW {layer} ( {x1} {y1} ) {end}")
    return "".join(kept), dropped, trimmed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, type=Path, help="DEF of the change with the tap nets")
    parser.add_argument("--release", required=True, type=Path, help="routed DEF of the release")
    parser.add_argument("--taps", required=True, type=Path, help="lines 'TAP NET'")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.routed.read_text()
    release = args.release.read_text()
    _, _, release_blocks = net_blocks(release, args.release)
    start, end, blocks = net_blocks(text, args.routed)
    taps = [line.split() for line in args.taps.read_text().splitlines() if line.strip()]

    # Build each tapped net from its connections in the change, the
    # released wiring and the tap's wiring
    replaced = {}
    for tap, net in taps:
        if tap not in blocks or net not in blocks or net not in release_blocks:
            sys.exit(f"splice: tap {tap} or net {net} is missing")
        tap_block = text[slice(*blocks[tap])]
        net_block = text[slice(*blocks[net])]
        if re.search(r"\(\s*\S+\s+\S+\s*\)", tap_block.split("+")[0]):
            sys.exit(f"splice: tap {tap} still has pins")
        if routing(net_block):
            sys.exit(f"splice: {net} has wiring of its own in the change")
        released = routing(release[slice(*release_blocks[net])])
        added = routing(tap_block)
        if not released or not added:
            sys.exit(f"splice: {net} has no released wiring or {tap} no wiring")
        added = re.sub(r"^(\s*)\+ ROUTED\b", r"\1NEW", added, count=1)
        added, dropped = drop_doubled_vias(added, released)
        if dropped:
            say(f"{net}: {dropped} tap via(s) left out over a released via of the same pin")
        added, covered, trimmed = drop_covered(added, released)
        if covered:
            say(f"{net}: {covered} tap wire(s) left out along a released wire")
        if trimmed:
            say(f"{net}: {trimmed} tap wire(s) cut back to where a released wire ends")
        head = net_block.rstrip().rstrip(";").rstrip()
        replaced[net] = f"{head}{released}{added} ;\n"
        replaced[tap] = ""
        say(f"{net}: released wiring and {added.count(' NEW ') + 1} segments of {tap}")

    # Write the nets in their order, without the taps
    pieces = [text[:text.index("\n", start + 1) + 1]]
    count = 0
    for name, (first, last) in blocks.items():
        block = replaced.get(name, text[first:last])
        if block:
            pieces.append(block)
            count += 1
    pieces.append(text[end:])
    result = "".join(pieces)
    result = re.sub(r"\nNETS \d+ ;", f"\nNETS {count} ;", result, count=1)
    args.out.write_text(result)
    say(f"wrote {args.out}: {count} nets, {len(taps)} joined")


if __name__ == "__main__":
    main()
