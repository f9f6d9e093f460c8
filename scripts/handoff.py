#!/usr/bin/env python3
"""Hand-off package and the generated tables of the integration notes"""

import argparse
import csv
import fnmatch
import hashlib
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from own_check import FLOW, OWN, REVISION_SOURCES, ROOT, layout_stamp, revised, revision_of, shown, tool_command

# Package files and where the build holds them, under the flow folder
PACKAGE = {
    "wombat.gds": "final/wombat.gds",
    "wombat.v": "views/wombat.v",
    "wombat.spef": "views/wombat.spef",
    "wombat.lef": "views/wombat.lef",
    "wombat_slow.lib": "views/wombat_slow.lib",
    "wombat_typ.lib": "views/wombat_typ.lib",
    "wombat_fast.lib": "views/wombat_fast.lib",
    "wombat_func.sdc": "views/wombat_func.sdc",
    "wombat_shift.sdc": "views/wombat_shift.sdc",
    "pad_map.csv": "reports/pad_map.csv",
    "pin_timing.csv": "reports/pin_timing.csv",
    "bank_paths.csv": "views/bank_paths.csv",
}
# A revision on the released base also carries the digests of its base
# layers, which must equal the release's
BASE_DIGESTS = {"base_layers.txt": "reports/base_layers.txt"}
HEADED = {".lef": ("# ", ""), ".lib": ("/* ", " */")}
HANDOFF = ROOT / "build" / "handoff"
TITLE = "Wombat-DSA hand-off"
DERIVATIVE_TITLE = "Wombat-DSA-4 hand-off"
COMPACT_TITLE = "Wombat-DSA-4C hand-off"
LOW_POWER_TITLE = "Wombat-DSA-4LP hand-off"
TOOL_NAMES = ["SYNTH_TOOL", "PNR_TOOL", "SIM_TOOL", "EQUIV_TOOL"]
IGNORE = ROOT / "handoff" / ".gitignore"


def say(text):
    print(f"handoff: {text}", flush=True)


def stop(text):
    say(text)
    print("HANDOFF FAIL", flush=True)
    sys.exit(1)


def source_commit(revision):
    """The layout's stamp: the last commit that changed the revision's sources"""
    try:
        return layout_stamp(revision)
    except RuntimeError as error:
        stop(f"no commit for the layout: {error}")


def title(revision):
    """First line of the manifest, which names every revision after release 1.0"""
    return {1: TITLE, 4: DERIVATIVE_TITLE, 5: COMPACT_TITLE, 6: LOW_POWER_TITLE}.get(revision,
                                                                                   f"{TITLE}, revision {revision}")


def package_stamp(folder, revision):
    """The commit that a package's manifest names, which must be of the same revision"""
    manifest = folder / "MANIFEST"
    if not manifest.exists():
        stop(f"missing {shown(manifest)}")
    lines = manifest.read_text().splitlines()
    commit = next((line.split(" ", 1)[1] for line in lines if line.startswith("commit ")), None)
    if not lines or lines[0] != title(revision) or commit is None:
        stop(f"{shown(manifest)} is not the manifest of a revision {revision} package")
    return commit


def uncommitted(name):
    """Whether the hand-off folder's .gitignore keeps a file out of git"""
    if not IGNORE.exists():
        stop(f"missing {shown(IGNORE)}")
    patterns = [line.strip() for line in IGNORE.read_text().splitlines() if line.strip() and not line.startswith("#")]
    return any(fnmatch.fnmatch(name, pattern.lstrip("/")) for pattern in patterns)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def package(args):
    # Keep each revision's package apart from the others
    for revision in REVISION_SOURCES:
        if revision != args.revision and args.out.resolve() == revised(HANDOFF, revision).resolve():
            stop(f"{shown(args.out)} holds the package of revision {revision}, not {args.revision}")

    files = dict(PACKAGE, **(BASE_DIGESTS if args.revision == 2 else {}))
    commit = source_commit(args.revision)
    say(f"packaging revision {args.revision} from {shown(args.flow)} at commit {commit}")
    missing = [str(shown(args.flow / source)) for source in files.values() if not (args.flow / source).exists()]
    if missing:
        stop(f"missing {', '.join(missing)}")
    args.out.mkdir(parents=True, exist_ok=True)
    for name in [*files, "MANIFEST"]:
        (args.out / name).unlink(missing_ok=True)

    # Copy the views, with a neutral first line in place of the writer's own
    for name, source in files.items():
        target = args.out / name
        if target.suffix in HEADED:
            opening, closing = HEADED[target.suffix]
            lines = (args.flow / source).read_text().splitlines(keepends=True)
            if not lines or "generated-by:" not in lines[0]:
                stop(f"{shown(args.flow / source)} does not begin with a generated-by line")
            maker = {1: "the layout flow (flow/views.tcl)", 4: "the layout flow of Wombat-DSA-4",
                     5: "the layout flow of Wombat-DSA-4C", 6: "the layout flow of Wombat-DSA-4LP"}.get(
                args.revision, f"the layout flow of revision {args.revision}")
            lines[0] = f"{opening}Generated by {maker} at commit {commit}{closing}\n"
            target.write_text("".join(lines))
        else:
            shutil.copyfile(args.flow / source, target)
        say(f"{name:<17} from {shown(args.flow / source)}")

    # Write the manifest: commit, tools by role, and every file's size and hash
    result = subprocess.run(tool_command("TOOL_VERSIONS"), cwd=ROOT, capture_output=True, text=True)
    versions = result.stdout.strip().splitlines()
    if result.returncode != 0 or not versions or not all(" " in line for line in versions):
        stop(f"no tool versions: {result.stderr.strip() or versions}")
    lines = [title(args.revision), "", f"commit {commit}", ""]
    lines += [f"{role:<12} {version}" for role, version in (line.split(" ", 1) for line in versions)]
    lines += ["", f"{'bytes':>10}  {'sha256':<64}  file"]
    for name in sorted(files):
        path = args.out / name
        lines.append(f"{path.stat().st_size:>10}  {sha256(path)}  {name}")
    (args.out / "MANIFEST").write_text("\n".join(lines) + "\n")

    # Committed files must not name the tools
    tools = [tool_command(variable)[0] for variable in TOOL_NAMES]
    for name in [*files, "MANIFEST"]:
        if uncommitted(name):
            continue
        text = (args.out / name).read_text(errors="replace")
        for tool in tools:
            found = re.search(rf"\b{re.escape(tool)}\b", text)
            if found:
                line = text.count("\n", 0, found.start()) + 1
                stop(f"{name} line {line} names a tool of the flow")
    for line in lines[2:]:
        if line:
            say(line)
    say(f"wrote {len(files) + 1} files to {shown(args.out)}")
    print("HANDOFF PASS", flush=True)
    return 0


# Generated tables of the integration notes

def read_csv(path):
    if not path.exists():
        stop(f"missing {shown(path)}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        stop(f"{shown(path)} holds no rows")
    return rows


def table(header, rows):
    """A simple reStructuredText table"""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def signed(value):
    return f"{float(value):+.3f}"


def pads_block(args):
    rows = read_csv(args.package / "pad_map.csv")
    body = [[row["position"], row["side"], f"``{row['net']}``", row["direction"], row["drive_ma"],
             f"{float(row['max_load_pf']):.2f}" if row["max_load_pf"] else "", row["pad_cell"],
             f"{float(row['bond_x_um']):.1f}, {float(row['bond_y_um']):.1f}"] for row in rows]
    lines = table(["Pos.", "Side", "Pin or supply", "Direction", "Drive, mA", "Load limit, pF", "Pad cell",
                   "Bond pad centre, um"], body)
    return lines, f"``make pad-map`` (``pad_map.csv`` of the hand-off, {len(rows)} pads)"


def timing_block(args):
    rows = read_csv(args.package / "pin_timing.csv")
    figures = {(row["mode"], row["group"], row["check"], row["corner"]): row for row in rows}
    order = list(dict.fromkeys((row["mode"], row["group"], row["ports"]) for row in rows))
    body = []
    for mode, group, ports in order:
        for check in ("setup", "hold"):
            slow = figures.get((mode, group, check, "slow"))
            fast = figures.get((mode, group, check, "fast"))
            if slow is None or fast is None:
                stop(f"pin timing has no {check} figure of {group} in mode {mode} at both corners")
            names = ", ".join(f"``{port}``" for port in ports.split())
            body.append([names, mode, check, signed(slow["slack_ns"]), signed(fast["slack_ns"]), f"``{slow['port']}``"])
    lines = table(["Pins", "Mode", "Check", "Slow, ns", "Fast, ns", "Worst pin, slow"], body)

    # Name every miss in words too
    misses = [f"{row['check']} of ``{row['port']}`` in mode {row['mode']} at the {row['corner']} corner "
              f"({signed(row['slack_ns'])} ns)" for row in rows if float(row["slack_ns"]) < 0]
    lines += ["", "Negative margins: " + ", ".join(misses) + "." if misses else "No margin is negative."]

    # Clock-to-out of the outputs timed against clk itself
    status = [row for row in rows if row["mode"] == "func" and row["group"] == "status_out"]
    if status:
        lines += ["", "The status outputs' clock-to-out from the ``clk`` pin, against 12 ns:", ""]
        body = []
        for corner in ("slow", "fast"):
            latest = next(row for row in status if row["corner"] == corner and row["check"] == "setup")
            earliest = next(row for row in status if row["corner"] == corner and row["check"] == "hold")
            body.append([corner, f"{float(earliest['arrival_ns']):.3f} (``{earliest['port']}``)",
                         f"{float(latest['arrival_ns']):.3f} (``{latest['port']}``)"])
        lines += table(["Corner", "Earliest, ns", "Latest, ns"], body)
    return lines, f"``make pin-timing`` (``pin_timing.csv`` of the hand-off, ``{shown(args.flow / 'reports' / 'pin_timing.rpt')}``)"


def supply_block(args):
    rows = [row for row in read_csv(args.own / "supply_em" / "supply_em.csv") if row["kind"] == "pad"]
    if not rows:
        stop("the supply currents hold no pad")
    places = {row["instance"]: row["position"] for row in read_csv(args.package / "pad_map.csv")}
    body = sorted(([places.get(row["name"], "?"), f"``{row['net_or_layer']}``", row["name"],
                    f"{float(row['current_ma']):.2f}", f"{float(row['limit_ma']):.0f}",
                    f"{100 * float(row['use']):.2f}"] for row in rows), key=lambda row: int(row[0]) if row[0].isdigit() else 0)
    lines = table(["Pos.", "Net", "Pad", "Current, mA", "Limit, mA", "Use, %"], body)
    return lines, f"``make supply-em`` (``{shown(args.own / 'supply_em' / 'supply_em.csv')}``, estimates at the typical corner)"


def clocks_block(args):
    rows = read_csv(args.own / "clock_tree" / "clock_tree.csv")
    body = [[f"``{row['clock']}``", row["clock_pins"], f"{float(row['insertion_least_ns']):.3f}",
             f"{float(row['insertion_mean_ns']):.3f}", f"{float(row['insertion_most_ns']):.3f}", row["skew_ps"]]
            for row in rows]
    lines = table(["Clock", "Clock pins", "Least, ns", "Mean, ns", "Most, ns", "Skew, ps"], body)
    return lines, f"``make clock-tree`` (``{shown(args.own / 'clock_tree' / 'clock_tree.csv')}``, slow corner)"


def power_block(args):
    path = ROOT / "runs" / "signoff.csv"
    figures = {row["figure"]: row["value"] for row in read_csv(path)}
    if "power_mw" not in figures:
        stop(f"{shown(path)} has no power_mw")
    lines = table(["Figure", "Corner", "Value"], [["Power at the workload", "typical", f"{float(figures['power_mw']):.1f} mW"]])
    return lines, "the sign-off's ``power`` check, recorded in ``runs/signoff.csv``"


def scan_block(args):
    log = args.own / "scan_shift" / "run.log"
    if not log.exists():
        stop(f"missing {shown(log)}")
    chains = re.findall(r"chain (\d+) delays by (\d+) cycles", log.read_text())
    if not chains:
        stop(f"{shown(log)} gives no chain length")
    body = [[f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", length] for chain, length in chains]
    lines = table(["Input", "Output", "Flip-flops"], body)
    return lines, f"``make scan-shift`` (``{shown(log)}``)"


def spares_block(args):
    path = args.flow / "reports" / "spares.rpt"
    if not path.exists():
        stop(f"missing {shown(path)}")
    groups = defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "spare":
            continue
        if len(fields) != 6:
            stop(f"{shown(path)}: unread line {line!r}")
        _, instance, master, x, y, group = fields
        groups[group].append((master, float(x), float(y)))
    if not groups:
        stop(f"{shown(path)} lists no spare cell")
    # Name the kinds once when every group holds the same
    contents = {group: ", ".join(f"``{master}`` x {count}" for master, count in
                                 sorted(Counter(master for master, _, _ in cells).items()))
                for group, cells in groups.items()}
    shared = len(set(contents.values())) == 1
    body = []
    for group, cells in sorted(groups.items()):
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        row = [group, len(cells), f"{min(xs):.0f} to {max(xs):.0f}", f"{min(ys):.0f} to {max(ys):.0f}"]
        if not shared:
            row.insert(2, contents[group])
        body.append(row)
    header = ["Group", "Cells", "x, um", "y, um"] if shared else ["Group", "Cells", "Kinds", "x, um", "y, um"]
    lines = []
    if shared:
        total = sum(len(cells) for cells in groups.values())
        lines = [f"{len(groups)} groups, {total} cells. Every group holds {next(iter(contents.values()))}.", ""]
    lines += table(header, body)
    return lines, f"the layout flow's spare cell report (``{shown(path)}``)"


def read_outline(path):
    """Die, blockages and supply stripes of a DEF, in um"""
    die, blockages, stripes = None, [], []
    scale, section, net = None, None, None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / float(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [float(value) * scale for value in re.findall(r"-?\d+", text)]
            elif re.match(r"^(BLOCKAGES|SPECIALNETS) \d+", text):
                section = text.split()[0]
            elif text == f"END {section}":
                section = None
            elif section == "BLOCKAGES":
                found = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if found:
                    box = tuple(round(float(value) * scale, 3) for value in found.groups()[2:])
                    blockages.append((found[2] or "placement", box))
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                found = re.search(r"(TopMetal\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text)
                if found:
                    x0, y0 = float(found[3]), float(found[4])
                    x1 = x0 if found[5] == "*" else float(found[5])
                    y1 = y0 if found[6] == "*" else float(found[6])
                    stripes.append((found[1], net, float(found[2]) * scale, x0 * scale, y0 * scale, x1 * scale, y1 * scale))
    if die is None:
        stop(f"{shown(path)} has no die area")
    return die, blockages, stripes


def keepout_block(args):
    layout = args.flow / "final" / "wombat.def"
    die, blockages, stripes = read_outline(layout)
    layers = defaultdict(list)
    for layer, box in blockages:
        if layer != "placement":
            layers[box].append(layer)
    if len(layers) != 1:
        stop(f"expected one box of routing blockages, found {len(layers)}")
    box, blocked = next(iter(layers.items()))
    x0, y0, x1, y1 = box
    placement = any(layer == "placement" and other == box for layer, other in blockages)
    lines = table(["Item", "Value"], [
        ["Die", f"{die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um"],
        ["Keep-out, x", f"{x0:,.2f} to {x1:,.2f} um"],
        ["Keep-out, y", f"{y0:,.2f} to {y1:,.2f} um"],
        ["Routing blockages", ", ".join(blocked)],
        ["Placement blockage", "yes" if placement else "no"],
    ])

    # Supply stripes that cross the keep-out
    crossing = defaultdict(list)
    for layer, net, width, sx0, sy0, sx1, sy1 in stripes:
        vertical = sx0 == sx1
        low_x, high_x = (sx0 - width / 2, sx0 + width / 2) if vertical else (min(sx0, sx1), max(sx0, sx1))
        low_y, high_y = (min(sy0, sy1), max(sy0, sy1)) if vertical else (sy0 - width / 2, sy0 + width / 2)
        if low_x < x1 and high_x > x0 and low_y < y1 and high_y > y0:
            crossing[(layer, net, "north-south" if vertical else "east-west", width)].append(sx0 if vertical else sy0)
    if not crossing:
        stop("no supply stripe crosses the keep-out")
    body = [[layer, f"``{net}``", direction, f"{width:g}", ", ".join(f"{centre:,.2f}" for centre in sorted(centres))]
            for (layer, net, direction, width), centres in sorted(crossing.items())]
    lines += ["", "Supply straps across the keep-out, by their centre lines (x for north-south, y for east-west):", ""]
    lines += table(["Layer", "Net", "Runs", "Width, um", "Centres, um"], body)
    return lines, f"the final DEF (``{shown(layout)}``)"


BLOCKS = {"pads": pads_block, "timing": timing_block, "supply": supply_block, "clocks": clocks_block,
          "power": power_block, "scan": scan_block, "keepout": keepout_block, "spares": spares_block}


def document(args):
    if not args.doc.exists():
        stop(f"missing {shown(args.doc)}")
    text = args.doc.read_text()

    # Name the package's layout, which must be the one that the sources build
    commit = package_stamp(args.package, args.revision)
    sources = source_commit(args.revision)
    if commit != sources:
        stop(f"the package in {shown(args.package)} is of commit {commit} and the sources are at {sources}, "
             "so package them again first")
    say(f"tables of revision {args.revision} for the layout of commit {commit}")
    for name, writer in BLOCKS.items():
        if name in args.skip:
            say(f"{name}: left as it is")
            continue
        pattern = re.compile(rf"(^\.\. generated {name}\n\n).*?(^\.\. end of generated {name}$)", re.M | re.S)
        if not pattern.search(text):
            stop(f"{shown(args.doc)} has no generated block '{name}'")
        lines, source = writer(args)
        lines += ["", f"From {source}, for the layout of commit {commit}.", ""]
        text = pattern.sub(lambda found: found[1] + "\n".join(lines) + "\n" + found[2], text)
        say(f"{name}: {len(lines)} lines")
    args.doc.write_text(text)
    say(f"wrote {shown(args.doc)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off package and the tables of the integration notes")
    commands = parser.add_subparsers(dest="command", required=True)
    packer = commands.add_parser("package", help="copy the views into the hand-off folder and write its manifest")
    writer = commands.add_parser("doc", help="refresh the generated tables of the integration notes")
    for command in (packer, writer):
        command.add_argument("--flow", type=Path, default=FLOW, help="flow folder of the layout (build/eco for revision 2)")
        command.add_argument("--revision", type=int, choices=sorted(REVISION_SOURCES),
                             help="revision that the flow folder holds (2 for build/eco, else 1)")
    packer.add_argument("--out", type=Path, help="package folder (build/handoff, build/handoff_rev2 for revision 2)")
    writer.add_argument("--package", type=Path, help="package folder (build/handoff, build/handoff_rev2 for revision 2)")
    writer.add_argument("--own", type=Path, help="results of the own checks (build/own, build/own_rev2 for revision 2)")
    writer.add_argument("--doc", type=Path, help="integration notes (doc/integration.rst, doc/integration_rev2.rst for revision 2)")
    writer.add_argument("--skip", nargs="*", default=[], choices=sorted(BLOCKS), help="blocks to leave as they are")
    args = parser.parse_args()
    if args.revision is None:
        args.revision = revision_of(args.flow)
    if args.command == "package":
        args.out = args.out or revised(HANDOFF, args.revision)
        return package(args)
    args.package = args.package or revised(HANDOFF, args.revision)
    args.own = args.own or revised(OWN, args.revision)
    args.doc = args.doc or revised(ROOT / "doc" / "integration.rst", args.revision)
    return document(args)


if __name__ == "__main__":
    sys.exit(main())
