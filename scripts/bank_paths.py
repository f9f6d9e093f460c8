#!/usr/bin/env python3
"""Wire and slack of each pool bank's read path, from the routed chip"""

import argparse
import csv
import heapq
import re
import sys
from collections import defaultdict
from pathlib import Path

from own_check import FUNC_SDC, OWN, ROOT, ROUTED_DEF, ROUTED_SPEF, Check, git_state, run_layout, shown

STAGES = {"address": "address register to bank", "dout": "DOUT to bank output register",
          "select": "bank output register to select register"}


def routed_wires(def_path, wanted):
    """Segments in um of the wanted nets, from the DEF's routing"""
    text = def_path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    wires = {}
    for entry in section.split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head[1] not in wanted:
            continue
        segments = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            statement = re.sub(r"RECT \([^)]*\)", "", statement)
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                point = (float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1])
                if last is not None and point != last:
                    segments.append((last, point))
                last = point
        wires[head[1]] = segments
    return wires


def wire_graph(segments):
    """Nodes at every end and junction, joined along each segment"""
    nodes = {point for segment in segments for point in segment}
    graph = defaultdict(list)
    for (x0, y0), (x1, y1) in segments:
        on = sorted(point for point in nodes
                    if min(x0, x1) <= point[0] <= max(x0, x1) and min(y0, y1) <= point[1] <= max(y0, y1)
                    and (point[0] == x0 == x1 or point[1] == y0 == y1))
        for first, second in zip(on, on[1:]):
            length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            graph[first].append((second, length))
            graph[second].append((first, length))
    return graph


def nearest(graph, box):
    """The node closest to a pin box, and how far outside the box it lies"""
    def gap(point):
        return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])
    return min(((gap(point), point) for point in graph), default=(None, None))


def along(graph, start, end):
    """Wire length from one node to another"""
    distances = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        distance, node = heapq.heappop(queue)
        if node == end:
            return distance
        if distance > distances.get(node, float("inf")):
            continue
        for following, length in graph[node]:
            if distance + length < distances.get(following, float("inf")):
                distances[following] = distance + length
                heapq.heappush(queue, (distance + length, following))
    return None


def manhattan(first, second):
    """Distance between the centres of two boxes"""
    return abs((first[0] + first[2] - second[0] - second[2]) / 2) + abs((first[1] + first[3] - second[1] - second[3]) / 2)


def main():
    parser = argparse.ArgumentParser(description="Table of each bank's read wire and slack")
    parser.add_argument("--def", dest="def_path", type=Path, default=ROUTED_DEF)
    parser.add_argument("--spef", type=Path, default=ROUTED_SPEF)
    parser.add_argument("--sdc", type=Path, default=FUNC_SDC)
    parser.add_argument("--out", type=Path, default=OWN / "bank_paths")
    parser.add_argument("--doc", type=Path, default=ROOT / "doc" / "bank_paths.rst")
    args = parser.parse_args()
    check = Check("bank_paths")
    check.need(args.def_path, args.spef, args.sdc)
    args.out.mkdir(parents=True, exist_ok=True)
    for old in ("points.csv", "slacks.csv", "unannotated.txt"):
        (args.out / old).unlink(missing_ok=True)

    # Trace the read paths and time them at the slow corner
    check.say(f"tracing read paths in {shown(args.def_path)} with {shown(args.spef)}")
    environment = {"BANK_PATHS_OUT": str(args.out.absolute()), "BANK_PATHS_DEF": str(args.def_path.absolute()),
                   "BANK_PATHS_SPEF": str(args.spef.absolute()), "BANK_PATHS_SDC": str(args.sdc.absolute())}
    finished = run_layout(check, "CHECK_LAYOUT", ROOT / "scripts" / "bank_paths.tcl", environment, args.out / "layout.log")
    if not finished or not (args.out / "slacks.csv").exists():
        check.stop("the layout session did not finish")
    for line in (args.out / "layout.log").read_text().splitlines():
        if line.startswith("Bank "):
            check.say(line)

    slacks = {(row["stage"], int(row["bank"])): row for row in csv.DictReader(open(args.out / "slacks.csv"))}
    points = defaultdict(list)
    for row in csv.DictReader(open(args.out / "points.csv")):
        key = (row["stage"], int(row["bank"]), int(row["bit"]), int(row["position"]))
        box = tuple(float(row[name]) / 1000.0 for name in ("x0", "y0", "x1", "y1"))
        points[key].append((int(row["index"]), row["pin"], row["net"], box))

    # Every net on the read paths must carry the extraction's parasitics
    unannotated = set(line.strip() for line in (args.out / "unannotated.txt").read_text().splitlines()[1:])
    bare = sorted({pin for path in points.values() for _, pin, _, _ in path if pin in unannotated})
    if bare:
        check.fail(f"{len(bare)} driver pins on the read paths have no parasitics, first {bare[0]} "
                   f"(is {shown(args.spef)} this layout's?)")

    # Every stage of every bank is timed
    for bank in range(8):
        for stage in STAGES:
            row = slacks.get((stage, bank))
            if row is None or row["slack"] == "none":
                check.fail(f"bank {bank}: no {STAGES[stage]} path")
            elif float(row["slack"]) < 0:
                check.fail(f"bank {bank}: {STAGES[stage]} slack {float(row['slack']):.3f} ns")
        traced = [key for key in points if key[1] == bank]
        if len([key for key in traced if key[0] == "dout"]) != 32 or len([key for key in traced if key[0] == "select"]) != 128:
            check.fail(f"bank {bank}: {len(traced)} of 160 bit paths traced")

    # Follow each path's wires in the routed DEF
    nets = {net for path in points.values() for _, _, net, _ in path}
    check.say(f"reading the routing of {len(nets)} nets from {shown(args.def_path)}")
    wires = routed_wires(args.def_path, nets)
    graphs = {net: wire_graph(segments) for net, segments in wires.items()}
    lengths = {}
    unrouted = set()
    for key, path in points.items():
        path.sort()
        total = 0.0
        for (_, _, net, box), (_, _, following_net, following_box) in zip(path, path[1:]):
            if net != following_net:
                continue
            graph = graphs.get(net)
            start_gap, start = nearest(graph, box) if graph else (None, None)
            end_gap, end = nearest(graph, following_box) if graph else (None, None)
            distance = along(graph, start, end) if start and end else None
            if distance is None:
                unrouted.add(net)
                continue
            total += distance + start_gap + end_gap
        lengths[key] = total
    if unrouted:
        check.fail(f"{len(unrouted)} nets on the read paths have no connected routing, first {sorted(unrouted)[0]}")

    # One row a bank
    rows = []
    for bank in range(8):
        dout = [lengths.get(("dout", bank, bit, 0), 0.0) for bit in range(32)]
        whole = [dout[bit] + lengths.get(("select", bank, bit, position), 0.0) for bit in range(32) for position in range(4)]
        pins = {bit: path[0][3] for (stage, number, bit, _), path in points.items() if stage == "dout" and number == bank}
        centre = (sum((box[0] + box[2]) / 2 for box in pins.values()) / max(len(pins), 1),
                  sum((box[1] + box[3]) / 2 for box in pins.values()) / max(len(pins), 1))
        straight = max((manhattan(pins[bit], path[-1][3]) for (stage, number, bit, _), path in points.items()
                        if stage == "select" and number == bank and bit in pins), default=0.0)
        figures = {stage: float(slacks[(stage, bank)]["slack"]) if (stage, bank) in slacks and slacks[(stage, bank)]["slack"] != "none"
                   else float("nan") for stage in STAGES}
        rows.append((bank, centre, max(dout), straight, max(whole), sum(whole) / len(whole), figures))
        check.say(f"bank {bank}: DOUT at ({centre[0]:.0f}, {centre[1]:.0f}) um, wire to the output register {max(dout):.0f} um, "
                  f"select registers up to {straight:.0f} um away by {max(whole):.0f} um of wire (mean {sum(whole) / len(whole):.0f}), "
                  "slack " + ", ".join(f"{stage} {figures[stage]:.3f}" for stage in STAGES) + " ns")
    with open(args.out / "bank_paths.csv", "w") as stream:
        stream.write("bank,dout_x_um,dout_y_um,dout_to_output_register_um,select_distance_um,dout_to_select_max_um,"
                     "dout_to_select_mean_um," + ",".join(f"{stage}_slack_ns" for stage in STAGES) + "\n")
        for bank, centre, dout, straight, most, mean, figures in rows:
            stream.write(f"{bank},{centre[0]:.1f},{centre[1]:.1f},{dout:.1f},{straight:.1f},{most:.1f},{mean:.1f},"
                         + ",".join(f"{figures[stage]:.3f}" for stage in STAGES) + "\n")

    # The page is written only from a complete trace, so that it never shows a partial table
    if not bare and not unrouted and all(len([key for key in points if key[1] == bank]) == 160 for bank in range(8)):
        write_page(args.doc, rows, git_state())
        check.say(f"wrote {shown(args.doc)}")
    return check.verdict()


def write_page(path, rows, commit):
    rule = "==== ============ ========= ========= ========= ========= ========= ========= ========="
    lines = [
        "Pool bank read paths",
        "====================",
        "",
        "Every pool bank is read through the same four registers: the crossbar's",
        "address register, the bank output register beside the DOUT pins, the",
        "crossbar's eight-way select register and the resampler's window register.",
        "Each stage has one clock cycle, so a read takes four cycles from every",
        "bank, and the farthest bank sets the wire that the select stage must",
        "cross. The table gives, for each bank of the routed chip, where its DOUT",
        "pins lie, how far the select registers that they feed are placed, the",
        "routed wire between them, and the worst setup slack of each stage at the",
        "slow corner (1.08 V, 125 C) with the extracted parasitics and the 5%",
        "derates of the functional constraints.",
        "",
        rule,
        "Bank DOUT pins    Wire to   Select    Wire to   Wire to   Slack     Slack     Slack",
        "     (x, y) um    output    registers select,   select,   address   DOUT to   output",
        "                  register, at most,  at most,  mean, um  to bank,  output,   register to",
        "                  um        um        um                  ns        ns        select, ns",
        rule,
    ]
    for bank, centre, dout, straight, most, mean, figures in rows:
        place = f"{centre[0]:.0f}, {centre[1]:.0f}"
        lines.append(f"{bank:<4} {place:<12} {dout:<9.0f} {straight:<9.0f} {most:<9.0f} {mean:<9.0f} "
                     f"{figures['address']:<9.3f} {figures['dout']:<9.3f} {figures['select']:<9.3f}".rstrip())
    lines += [
        rule,
        "",
        "Places are die coordinates of the mean of the bank's 32 DOUT pins. The",
        "select distance is measured in x plus y from a DOUT pin to the select",
        "register of each of the four window words that its bit feeds. The wire",
        "is followed along the routed segments of each net on the worst path of",
        "every bit, from the DOUT pin through the bank output register to each",
        "select register, which gives 128 paths a bank.",
        "",
        "This page is written by ``scripts/bank_paths.py`` (``make bank-paths``)",
        "from the final DEF and the SPEF of the hand-off views, so run the target",
        "again after every new layout rather than editing the table.",
        f"The table above was written at commit {commit},",
        "from the layout that the build folder held then.",
        "",
    ]
    path.write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
