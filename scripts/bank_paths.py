#!/usr/bin/env python3
"""Wire and slack of each pool bank's read path"""

import argparse
import csv
import heapq
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from own_check import (FUNC_SDC, REVISION_NAMES, ROOT, Check, git_state, layout_arguments, layout_stamp, parse_layout, revised,
                       run_layout, shown)

STAGES = {"address": "address register to bank", "dout": "DOUT to bank output register",
          "select": "bank output register to select register", "window": "select register to window register"}
BIT_PATHS = {"address": 9, "dout": 32, "select": 128}
WINDOW_PATHS = 128
WINDOW_REGISTERS = "u_core.u_resampler.window_*"
NAN = float("nan")

DISTANCES = ["dout_x_um", "dout_y_um", "select_distance_um", "address_distance_um"]
WIRES = ["address_wire_um", "dout_wire_um", "select_wire_um", "window_wire_um", "dout_to_select_wire_um", "read_wire_um"]
SLACKS = [f"{stage}_slack_ns" for stage in STAGES]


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


def most(values):
    """The largest value, or NaN when there is none or one is missing"""
    values = list(values)
    if not values or any(math.isnan(value) for value in values):
        return NAN
    return max(values)


def figure(name, value):
    return f"{value:.3f}" if name.endswith("_ns") else f"{value:.0f}"


def trace(check, out, environment):
    """Slacks by stage and bank, and path points by bit, from a layout session"""
    for old in ("points.csv", "slacks.csv", "unannotated.txt"):
        (out / old).unlink(missing_ok=True)
    finished = run_layout(check, "CHECK_LAYOUT", ROOT / "scripts" / "bank_paths.tcl", environment, out / "layout.log")
    if not finished or not (out / "slacks.csv").exists() or not (out / "points.csv").exists():
        check.stop("the layout session did not finish")
    for line in (out / "layout.log").read_text().splitlines():
        if line.startswith("Bank "):
            check.say(line)

    slacks = {}
    for row in csv.DictReader(open(out / "slacks.csv")):
        try:
            slacks[(row["stage"], int(row["bank"]))] = NAN if row["slack"] == "none" else float(row["slack"])
        except ValueError:
            check.stop(f"unparsed slack line {row}")
    points = defaultdict(list)
    for row in csv.DictReader(open(out / "points.csv")):
        bank = None if row["bank"] == "all" else int(row["bank"])
        box = tuple(float(row[name]) / 1000.0 for name in ("x0", "y0", "x1", "y1"))
        points[(row["stage"], bank, int(row["bit"]), int(row["position"]))].append((int(row["index"]), row["pin"], row["net"], box))
    for path in points.values():
        path.sort()
    return slacks, points


def check_figures(check, slacks, points):
    """Whether every stage was timed and every bit path traced, with misses for those and for negative slack"""
    complete = True
    window = len([key for key in points if key[0] == "window"])
    if window != WINDOW_PATHS:
        check.fail(f"{window} of {WINDOW_PATHS} select registers traced to a window register")
        complete = False
    for bank in range(8):
        for stage, count in BIT_PATHS.items():
            traced = len([key for key in points if key[0] == stage and key[1] == bank])
            if traced != count:
                check.fail(f"bank {bank}: {traced} of {count} bit paths traced from {STAGES[stage]}")
                complete = False
        for stage in STAGES:
            slack = slacks.get((stage, bank), NAN)
            if math.isnan(slack):
                check.fail(f"bank {bank}: no {STAGES[stage]} path")
                complete = False
            elif slack < 0:
                check.fail(f"bank {bank}: {STAGES[stage]} slack {slack:.3f} ns")
    return complete


def placement(points, bank):
    """Mean place of a bank's DOUT pins, and the farthest select and address registers"""
    pins = {bit: path[0][3] for (stage, number, bit, _), path in points.items() if stage == "dout" and number == bank}
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in pins.values()]
    row = {"dout_x_um": sum(x for x, _ in centres) / len(centres) if centres else NAN,
           "dout_y_um": sum(y for _, y in centres) / len(centres) if centres else NAN}
    row["select_distance_um"] = most(manhattan(pins[bit], path[-1][3]) for (stage, number, bit, _), path in points.items()
                                     if stage == "select" and number == bank and bit in pins)
    row["address_distance_um"] = most(manhattan(path[0][3], path[-1][3]) for (stage, number, _, _), path in points.items()
                                      if stage == "address" and number == bank)
    return row


def stage_slacks(slacks, bank):
    return {f"{stage}_slack_ns": slacks.get((stage, bank), NAN) for stage in STAGES}


def wire_lengths(check, def_path, points):
    """Routed wire of every traced bit path, followed along the DEF's segments"""
    nets = {net for path in points.values() for _, _, net, _ in path}
    check.say(f"reading the routing of {len(nets)} nets from {shown(def_path)}")
    graphs = {net: wire_graph(segments) for net, segments in routed_wires(def_path, nets).items()}
    lengths = {}
    unrouted = set()
    for key, path in points.items():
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
    return lengths, not unrouted


def bank_wires(lengths, bank):
    """Longest wire of each stage of a bank, and of the whole read"""
    words = [(bit, position) for bit in range(32) for position in range(4)]
    row = {"address_wire_um": most(lengths.get(("address", bank, bit, 0), NAN) for bit in range(BIT_PATHS["address"])),
           "dout_wire_um": most(lengths.get(("dout", bank, bit, 0), NAN) for bit in range(32)),
           "select_wire_um": most(lengths.get(("select", bank, bit, position), NAN) for bit, position in words),
           "window_wire_um": most(lengths.get(("window", None, bit, position), NAN) for bit, position in words)}
    crossbar = {word: lengths.get(("dout", bank, word[0], 0), NAN) + lengths.get(("select", bank, *word), NAN) for word in words}
    row["dout_to_select_wire_um"] = most(crossbar.values())
    row["read_wire_um"] = row["address_wire_um"] + most(crossbar[word] + lengths.get(("window", None, *word), NAN) for word in words)
    return row


def write_csv(path, rows, columns):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        stream.write(",".join(["bank", *columns]) + "\n")
        for bank, row in enumerate(rows):
            stream.write(",".join([str(bank), *(figure(name, row[name]) for name in columns)]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Wire and slack of each bank's read, from the routed chip or a placed database")
    layout_arguments(parser)
    parser.add_argument("--def", dest="def_path", type=Path, help="final DEF (final/wombat.def of the flow folder)")
    parser.add_argument("--spef", type=Path, help="parasitics (views/wombat.spef of the flow folder)")
    parser.add_argument("--sdc", type=Path, default=FUNC_SDC)
    parser.add_argument("--out", type=Path, help="work folder (bank_paths, or bank_paths_judge/STAGE, in the results folder)")
    parser.add_argument("--doc", type=Path, help="page of the tables (doc/bank_paths.rst, doc/bank_paths_rev2.rst for revision 2)")
    parser.add_argument("--csv", type=Path, help="table for the hand-off (views/bank_paths.csv of the flow folder)")
    parser.add_argument("--window-registers", default=WINDOW_REGISTERS, help="cells of the resampler's window register")
    parser.add_argument("--judge", type=Path, metavar="ODB", help="time a placed or globally routed database instead")
    parser.add_argument("--parasitics", choices=("placement", "global_routing"),
                        help="wire estimate of the judged database (from its stage name by default)")
    args = parse_layout(parser)
    args.def_path = args.def_path or args.flow / "final" / "wombat.def"
    args.spef = args.spef or args.flow / "views" / "wombat.spef"
    args.doc = args.doc or revised(ROOT / "doc" / "bank_paths.rst", args.revision)
    args.csv = args.csv or args.flow / "views" / "bank_paths.csv"
    check = Check("bank_paths")
    environment = {"BANK_PATHS_SDC": str(args.sdc.absolute()), "BANK_PATHS_WINDOW": args.window_registers}
    if args.judge:
        return judge(check, args, environment)

    # The page names the layout's commit, as the hand-off package does
    try:
        commit = layout_stamp(args.revision)
    except RuntimeError as error:
        check.stop(f"no commit for the layout: {error}")

    # Trace the read paths and time them at the slow corner
    check.need(args.def_path, args.spef, args.sdc)
    out = args.out or args.own / "bank_paths"
    out.mkdir(parents=True, exist_ok=True)
    check.say(f"tracing read paths in {shown(args.def_path)} with {shown(args.spef)}")
    environment.update({"BANK_PATHS_OUT": str(out.absolute()), "BANK_PATHS_DEF": str(args.def_path.absolute()),
                        "BANK_PATHS_SPEF": str(args.spef.absolute())})
    slacks, points = trace(check, out, environment)
    complete = check_figures(check, slacks, points)

    # Every net on the read paths must carry the extraction's parasitics
    unannotated = set(line.strip() for line in (out / "unannotated.txt").read_text().splitlines()[1:])
    bare = sorted({pin for path in points.values() for _, pin, _, _ in path if pin in unannotated})
    if bare:
        check.fail(f"{len(bare)} driver pins on the read paths have no parasitics, first {bare[0]} "
                   f"(is {shown(args.spef)} this layout's?)")

    # Follow each path's wires in the routed DEF
    lengths, routed = wire_lengths(check, args.def_path, points)

    # One row a bank
    rows = []
    for bank in range(8):
        row = {**placement(points, bank), **bank_wires(lengths, bank), **stage_slacks(slacks, bank)}
        rows.append(row)
        check.say(f"bank {bank}: DOUT at ({row['dout_x_um']:.0f}, {row['dout_y_um']:.0f}) um, select registers up to "
                  f"{row['select_distance_um']:.0f} um away, address registers up to {row['address_distance_um']:.0f} um; wire "
                  + ", ".join(f"{name[:-8].replace('_', ' ')} {row[name]:.0f}" for name in WIRES) + " um; slack "
                  + ", ".join(f"{stage} {row[stage + '_slack_ns']:.3f}" for stage in STAGES) + " ns")
        missing = [name for name, value in row.items() if math.isnan(value)]
        if missing and complete:
            check.fail(f"bank {bank}: no figure for {', '.join(missing)}")
            complete = False

    # The page and the hand-off table are written only from a complete trace,
    # so that neither ever shows a partial table
    if complete and routed and not bare:
        write_page(args, rows, commit)
        check.say(f"wrote {shown(args.doc)} for the layout of commit {commit}")
        write_csv(args.csv, rows, [*DISTANCES, *WIRES, *SLACKS])
        check.say(f"wrote {shown(args.csv)}")
    else:
        check.say("page and table left as they were, since the trace is incomplete")
    return check.verdict()


def judge(check, args, environment):
    """Slacks and register distances of a database before routing"""
    check.need(args.judge, args.sdc)
    database = args.judge.stem
    parasitics = args.parasitics
    if parasitics is None:
        parasitics = "global_routing" if "global_route" in database else "placement" if "place" in database else None
    if parasitics is None:
        check.stop(f"no wire estimate known for {database}, give --parasitics")
    out = args.out or args.own / "bank_paths_judge" / database
    out.mkdir(parents=True, exist_ok=True)
    check.say(f"judging {shown(args.judge)} with wires estimated from {parasitics.replace('_', ' ')}, at commit {git_state()}")
    environment.update({"BANK_PATHS_OUT": str(out.absolute()), "BANK_PATHS_ODB": str(args.judge.absolute()),
                        "BANK_PATHS_PARASITICS": parasitics})
    slacks, points = trace(check, out, environment)
    complete = check_figures(check, slacks, points)

    # One line a bank
    rows = [{**placement(points, bank), **stage_slacks(slacks, bank)} for bank in range(8)]
    columns = ["select_distance_um", "address_distance_um", *SLACKS]
    print(f"{'':<6}{'distance, um':^22}{'worst setup slack, ns':^44}".rstrip(), flush=True)
    print(f"{'bank':<6}{'select':>11}{'address':>11}" + "".join(f"{stage:>11}" for stage in STAGES), flush=True)
    for bank, row in enumerate(rows):
        print(f"{bank:<6}" + "".join(f"{figure(name, row[name]):>11}" for name in columns), flush=True)
        missing = [name for name, value in row.items() if math.isnan(value)]
        if missing and complete:
            check.fail(f"bank {bank}: no figure for {', '.join(missing)}")
            complete = False
    if complete:
        write_csv(out / "bank_paths.csv", rows, [*DISTANCES, *SLACKS])
        check.say(f"wrote {shown(out / 'bank_paths.csv')}")
    return check.verdict()


def write_page(args, rows, commit):
    title = "Pool bank read paths" + ("" if args.revision == 1 else f" of {REVISION_NAMES[args.revision]}")
    flow = shown(args.flow)
    command = "make bank-paths" + ("" if args.revision == 1 else f" FLOW={flow}")
    judge = "python3 scripts/bank_paths.py" + ("" if args.revision == 1 else f" --flow {flow}")
    place_rule = "==== ============ ============ ============"
    wire_rule = "==== ========= ========= ========= ========= ========= ========="
    slack_rule = "==== ============ ============ ============ ============"
    lines = [
        title,
        "=" * len(title),
        "",
        "Every pool bank is read along the same chain: the crossbar's address",
        "register, the SRAM, the bank output register beside the DOUT pins, the",
        "crossbar's eight-way select register and the resampler's window",
        "register. Each of the four stages of the chain takes one clock cycle, so",
        "a word from any bank reaches the window register four cycles after its",
        "address is issued. The farthest bank sets the wire that the select stage",
        "must cross. The tables below give, for each bank of the routed chip,",
        "where its DOUT pins lie, how far the crossbar registers on its read are",
        "placed, the routed wire of each stage and the worst setup slack of each",
        "stage. Timing is at the slow corner (1.08 V, 125 C), with the extracted",
        "parasitics and the 5% derates of the functional constraints.",
        "",
        "Placement",
        "---------",
        "",
        "All figures are in um.",
        "",
        place_rule,
        "Bank DOUT pins    Select       Address",
        "     (x, y)       registers    registers",
        "                  from DOUT,   from A_ADDR,",
        "                  at most      at most",
        place_rule,
    ]
    for bank, row in enumerate(rows):
        place = f"{row['dout_x_um']:.0f}, {row['dout_y_um']:.0f}"
        lines.append(f"{bank:<4} {place:<12} " + " ".join(f"{figure(name, row[name]):<12}"
                                                      for name in ("select_distance_um", "address_distance_um")).rstrip())
    lines += [
        place_rule,
        "",
        "Places are die coordinates of the mean of the bank's 32 DOUT pins.",
        "Distances are measured in x plus y between pin centres: from each DOUT",
        "pin to the select register of each of the four window words that its",
        "bit feeds, and from each of the bank's nine address registers to its",
        "A_ADDR pin.",
        "",
        "Wire",
        "----",
        "",
        "All figures are in um.",
        "",
        wire_rule,
        "Bank Address   DOUT to   Output    Select    DOUT to   Whole",
        "     register  output    register  register  select    read",
        "     to A_ADDR register  to        to",
        "                         select    window",
        wire_rule,
    ]
    for bank, row in enumerate(rows):
        lines.append(f"{bank:<4} " + " ".join(f"{figure(name, row[name]):<9}" for name in WIRES).rstrip())
    lines += [
        wire_rule,
        "",
        "Wire is followed along the routed segments of each net on the worst",
        "path of every bit, and each column gives the longest of the bank's bit",
        "paths: 9 address bits, 32 DOUT bits and 128 select and window paths",
        "(each DOUT bit to each window word). DOUT to select is the longest chain",
        "from a DOUT pin through the output register to a select register. The",
        "whole read adds the longest address wire to the longest chain from a",
        "DOUT pin on to the window register.",
        "",
        "Setup slack",
        "-----------",
        "",
        "All figures are in ns.",
        "",
        slack_rule,
        "Bank Address      DOUT to      Output       Select",
        "     registers to output       register to  register to",
        "     bank         register     select       window",
        slack_rule,
    ]
    for bank, row in enumerate(rows):
        lines.append(f"{bank:<4} " + " ".join(f"{figure(name, row[name]):<12}" for name in SLACKS).rstrip())
    lines += [
        slack_rule,
        "",
        "The address stage starts at the bank's enable, write and address",
        "registers. The select registers serve every bank, so the window stage",
        "gives the same figure in every row. The check passes when every stage of",
        "every bank has a slack of 0 ns or more and every figure of the three",
        "tables was found.",
        "",
        "The same figures, one row a bank with the units in the column names,",
        "are written to ``bank_paths.csv`` beside the hand-off views in",
        f"``{flow}/views``.",
        "",
        "Judging a placement",
        "-------------------",
        "",
        "You can time the four stages before routing, on the database of",
        "detailed placement or of global routing::",
        "",
        f"    {judge} --judge {flow}/6_detail_place.odb",
        f"    {judge} --judge {flow}/8_global_route.odb",
        "",
        "Wires are estimated from the placement (clocks ideal, as the clock tree",
        "is not yet built) or from the global routes (clocks propagated), with the",
        "wire resistance and capacitance that the flow uses. The script prints the",
        "four slacks and both distances of each bank, and writes them to",
        f"``{shown(args.own)}/bank_paths_judge/STAGE/bank_paths.csv``. It traces no wire",
        "and leaves this page as it is.",
        "",
        f"This page is written by ``scripts/bank_paths.py`` (``{command}``)",
        "from the final DEF and the SPEF of the hand-off views, so run the target",
        "again after every new layout rather than editing the tables.",
        f"The tables above are those of the layout of commit {commit},",
        "the commit that its hand-off package names.",
        "",
    ]
    args.doc.write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
