#!/usr/bin/env python3
"""Insertion delay, skew and SRAM clock balance of the routed chip"""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

from own_check import FUNC_SDC, ROOT, Check, layout_arguments, parse_layout, run_layout, shown

# Clocks that drive registers in the functional mode; out_clk is forwarded only
REGISTER_CLOCKS = ["clk", "adc_clk", "spi_sck"]


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals of the routed chip at the slow corner")
    layout_arguments(parser)
    parser.add_argument("--def", dest="def_path", type=Path, help="final DEF (final/wombat.def of the flow folder)")
    parser.add_argument("--spef", type=Path, help="parasitics (views/wombat.spef of the flow folder)")
    parser.add_argument("--sdc", type=Path, default=FUNC_SDC)
    parser.add_argument("--balance-ps", type=float, default=150.0,
                        help="largest offset between an SRAM's clock pin and each register on its pins")
    parser.add_argument("--out", type=Path, help="work folder (clock_tree in the results folder)")
    args = parse_layout(parser)
    args.def_path = args.def_path or args.flow / "final" / "wombat.def"
    args.spef = args.spef or args.flow / "views" / "wombat.spef"
    args.out = args.out or args.own / "clock_tree"
    check = Check("clock_tree")
    check.need(args.def_path, args.spef, args.sdc)
    args.out.mkdir(parents=True, exist_ok=True)
    for old in ("sinks.csv", "macro_registers.csv", "unannotated.txt"):
        (args.out / old).unlink(missing_ok=True)

    # Time the routed layout with propagated clocks
    check.say(f"timing the clock pins of {shown(args.def_path)} with {shown(args.spef)} at the slow corner")
    environment = {"CLOCK_TREE_OUT": str(args.out.absolute()), "CLOCK_TREE_DEF": str(args.def_path.absolute()),
                   "CLOCK_TREE_SPEF": str(args.spef.absolute()), "CLOCK_TREE_SDC": str(args.sdc.absolute())}
    finished = run_layout(check, "CHECK_LAYOUT", ROOT / "scripts" / "clock_tree.tcl", environment, args.out / "layout.log")
    if not finished or not (args.out / "macro_registers.csv").exists():
        check.stop("the layout session did not finish")
    unannotated = (args.out / "unannotated.txt").read_text()
    if "Found 0 unannotated drivers" not in unannotated:
        check.fail(f"nets without parasitics: {unannotated.splitlines()[0] if unannotated else 'no report'}")

    # Insertion delay and skew of each clock
    arrivals = defaultdict(dict)
    cells = {}
    for row in csv.DictReader(open(args.out / "sinks.csv")):
        arrivals[row["clock"]][row["pin"]] = float(row["arrival_ns"])
        cells[row["pin"]] = row["cell"]
    summary = []
    check.say("clock     clock pins  insertion delay, ns        skew, ps")
    check.say("                      least   mean    most")
    for clock in REGISTER_CLOCKS:
        times = list(arrivals.get(clock, {}).values())
        if not times:
            check.fail(f"no clock pin reached by {clock}")
            continue
        least, most, mean = min(times), max(times), sum(times) / len(times)
        summary.append((clock, len(times), least, mean, most, 1000 * (most - least)))
        check.say(f"{clock:<9} {len(times):>10}  {least:6.3f}  {mean:6.3f}  {most:6.3f}  {1000 * (most - least):8.0f}")

    # Each SRAM's clock pin against every register on its pins
    neighbours = defaultdict(list)
    for row in csv.DictReader(open(args.out / "macro_registers.csv")):
        neighbours[row["clock_pin"]].append(row["register_clock_pin"])
    if len(neighbours) != 10:
        check.fail(f"{len(neighbours)} SRAM clock pins found, not 10")
    core = arrivals.get("clk", {})
    balance = []
    for pin, registers in sorted(neighbours.items()):
        macro = pin.rsplit("/", 1)[0]
        if pin not in core or not all(register in core for register in registers):
            check.fail(f"{macro}: clock pin or registers not reached by clk")
            continue
        offsets = [1000 * (core[pin] - core[register]) for register in registers]
        worst = max(offsets, key=abs)
        balance.append((macro, len(registers), min(offsets), max(offsets)))
        check.say(f"{macro}: clock pin {min(offsets):+.0f} to {max(offsets):+.0f} ps from its {len(registers)} registers")
        if abs(worst) > args.balance_ps:
            check.fail(f"{macro} clock pin {worst:+.0f} ps from a register on its pins, beyond {args.balance_ps:.0f} ps")

    with open(args.out / "clock_tree.csv", "w") as stream:
        stream.write("clock,clock_pins,insertion_least_ns,insertion_mean_ns,insertion_most_ns,skew_ps\n")
        for clock, count, least, mean, most, skew in summary:
            stream.write(f"{clock},{count},{least:.3f},{mean:.3f},{most:.3f},{skew:.0f}\n")
    with open(args.out / "sram_balance.csv", "w") as stream:
        stream.write("macro,registers,offset_least_ps,offset_most_ps\n")
        for macro, count, least, most in balance:
            stream.write(f"{macro},{count},{least:.0f},{most:.0f}\n")
    return check.verdict()


if __name__ == "__main__":
    sys.exit(main())
