#!/usr/bin/env python3
"""Scan shift through every chain of the routed netlist"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import netlist_sim as sim
from own_check import Check, layout_arguments, parse_layout, shown

CHAINS = 4
# Cells that repair may put between two flops of a chain, and their outputs
PASSING = re.compile(r"sg13g2_(buf|dlygate|inv)")


def flop_cells(liberty):
    """Cells of the library that hold a flip-flop, and which of them have a scan input"""
    flops, scan = set(), set()
    for name, body in re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)', liberty.read_text(), re.M | re.S):
        if re.search(r"^\s*ff\s*\(", body, re.M):
            flops.add(name)
            if re.search(r"^\s*pin\s*\(\s*\"?SCD\"?\s*\)", body, re.M):
                scan.add(name)
    return flops, scan


def traced_chains(instances):
    """Flops reached from each scan_in pad through scan inputs, in the order found.

    A net that feeds two scan inputs counts both flops, so that a bypassed
    flop still counts towards its chain and the shift comes out short.
    """
    loads, outputs, starts = defaultdict(list), {}, {}
    for cell, name, pins in instances:
        name = name.lstrip("\\")
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        for pin, net in connections.items():
            loads[net].append((name, cell, pin))
        outputs[name] = connections
        found = re.fullmatch(r"u_pad_scan_in_(\d+)\.u_cell", name)
        if found and "p2c" in connections:
            starts[int(found[1])] = connections["p2c"]
    chains = {}
    for chain, start in sorted(starts.items()):
        flops, nets, seen = [], [start], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, cell, pin in loads[net]:
                following = None
                if pin == "SCD":
                    flops.append(name)
                    following = outputs[name].get("Q")
                elif pin == "A" and PASSING.match(cell):
                    following = outputs[name].get("Y" if "_inv" in cell else "X")
                if following:
                    nets.append(following)
        chains[chain] = flops
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a random stream through each scan chain of the routed netlist")
    layout_arguments(parser)
    parser.add_argument("--netlist", type=Path, help="routed netlist (views/wombat.v of the flow folder)")
    parser.add_argument("--out", type=Path, help="work folder (scan_shift in the results folder)")
    parser.add_argument("--seed", type=int, default=1)
    args = parse_layout(parser)
    args.netlist = args.netlist or args.flow / "views" / "wombat.v"
    args.out = args.out or args.own / "scan_shift"
    check = Check("scan_shift")
    check.need(args.netlist, sim.CELL_LIBERTY, sim.bench(args.checkout, "scan_shift_tb.sv"))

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

    # Take each chain's length from the netlist's own scan connections
    chains = traced_chains(instances)
    if sorted(chains) != list(range(CHAINS)):
        check.stop(f"scan inputs found on chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, members in chains.items():
        if not members:
            check.stop(f"scan_in[{chain}] reaches no scan input")
        check.say(f"chain {chain}: {len(members)} flops, from {members[0]} to {members[-1]}")
    lengths = {chain: len(members) for chain, members in chains.items()}
    if sum(lengths.values()) != total:
        check.fail(f"the chains hold {sum(lengths.values())} flops and the netlist {total}")

    # A change on the released layout states its own chain lengths
    target = os.environ.get("CHAIN_LENGTHS")
    if target:
        expected = [int(length) for length in target.split(",")]
        if [lengths[chain] for chain in sorted(lengths)] != expected:
            check.fail(f"chain lengths {[lengths[chain] for chain in sorted(lengths)]}, the change states {expected}")
        else:
            check.say(f"chain lengths as the change states: {expected}")

    # Build the bench around the netlist
    sources = [*sim.cell_models(args.out, "liberty", check), args.netlist, sim.bench(args.checkout, "scan_shift_tb.sv")]
    program = sim.verilate(check, "scan_shift_tb", sources, args.out)
    if program is None:
        check.stop("the bench did not build")

    # Shift and compare: each chain must delay its input by exactly its length
    plusargs = [f"+chain{chain}={length}" for chain, length in sorted(lengths.items())]
    text, code = sim.run(check, [program, *plusargs, f"+seed={args.seed}"], args.out / "run.log")
    if code != 0 or "scan_shift: result pass" not in text:
        check.fail("the shift bench failed" if code == 0 else "the shift bench did not finish")
    return check.verdict()


if __name__ == "__main__":
    sys.exit(main())
