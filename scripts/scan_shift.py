#!/usr/bin/env python3
"""Scan shift through every chain of the routed netlist"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import netlist_sim as sim
from own_check import FLOW, OWN, ROUTED_NETLIST, Check, shown

CHAINS = 4


def flop_cells(liberty):
    """Cells of the library that hold a flip-flop, and which of them have a scan input"""
    flops, scan = set(), set()
    for name, body in re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)', liberty.read_text(), re.M | re.S):
        if re.search(r"^\s*ff\s*\(", body, re.M):
            flops.add(name)
            if re.search(r"^\s*pin\s*\(\s*\"?SCD\"?\s*\)", body, re.M):
                scan.add(name)
    return flops, scan


def stitched_lengths(log):
    """Chain lengths as the stitching stage wrote them"""
    found = re.findall(r"^Stitch: chain (\d+), (\d+) flops", log.read_text(), re.M)
    return {int(chain): int(count) for chain, count in found}


def main():
    parser = argparse.ArgumentParser(description="Shift a random stream through each scan chain of the routed netlist")
    parser.add_argument("--netlist", type=Path, default=ROUTED_NETLIST)
    parser.add_argument("--stitch-log", type=Path, default=FLOW / "logs" / "stitch.log")
    parser.add_argument("--out", type=Path, default=OWN / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    check = Check("scan_shift")
    check.need(args.netlist, args.stitch_log, sim.CELL_LIBERTY)

    # Count the flops of the netlist by cell. A flop whose clock is tied to
    # a constant is a spare, which no chain holds.
    flops, scan = flop_cells(sim.CELL_LIBERTY)
    text = args.netlist.read_text()
    instances = re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    constants = {net for cell, _, pins in instances if cell.startswith("sg13g2_tie")
                 for net in re.findall(r"\.L_(?:LO|HI)\(([^)]*)\)", pins)}
    cells = Counter()
    spares = 0
    for cell, _, pins in instances:
        if cell not in flops:
            continue
        clock = re.search(r"\.CLK\(([^)]*)\)", pins)
        if clock and clock.group(1).strip() in constants:
            spares += 1
        else:
            cells[cell] += 1
    placed = dict(cells)
    total = sum(placed.values())
    if spares:
        check.say(f"{spares} spare flops with a tied clock are left out")
    plain = {cell: count for cell, count in placed.items() if cell not in scan}
    check.say(f"{shown(args.netlist)} holds {total} flops: "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(placed.items())))
    if total == 0:
        check.stop("no flop found in the netlist")
    if plain:
        check.fail(f"{sum(plain.values())} flops without a scan input ({', '.join(sorted(plain))})")

    # Compare the stitching's chains with the flops
    lengths = stitched_lengths(args.stitch_log)
    check.say(f"{shown(args.stitch_log)} gives chains of " + ", ".join(f"{length}" for _, length in sorted(lengths.items())))
    if sorted(lengths) != list(range(CHAINS)):
        check.stop(f"the stitching gives chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    if sum(lengths.values()) != total:
        check.fail(f"the chains hold {sum(lengths.values())} flops and the netlist {total}")
    if max(lengths.values()) - min(lengths.values()) > 1:
        check.fail(f"chain lengths differ by {max(lengths.values()) - min(lengths.values())}")

    # Build the bench around the netlist
    sources = [*sim.cell_models(args.out, "liberty", check), args.netlist, sim.BENCHES / "scan_shift_tb.sv"]
    program = sim.verilate(check, "scan_shift_tb", sources, args.out)
    if program is None:
        check.stop("the bench did not build")

    # Shift and compare: each chain must delay its input by exactly its stitched length
    plusargs = [f"+chain{chain}={length}" for chain, length in sorted(lengths.items())]
    text, code = sim.run(check, [program, *plusargs, f"+seed={args.seed}"], args.out / "run.log")
    if code != 0 or "scan_shift: result pass" not in text:
        check.fail("the shift bench failed" if code == 0 else "the shift bench did not finish")
    return check.verdict()


if __name__ == "__main__":
    sys.exit(main())
