#!/usr/bin/env python3
"""Unknown outputs after reset, on the RTL and the routed netlist"""

import argparse
import re
import sys
from pathlib import Path

import netlist_sim as sim
from own_check import ROOT, Check, layout_arguments, parse_layout, shown

INTERFACE = ROOT / "doc" / "interface.rst"


def interface_outputs(page):
    """Every output bit in the port table of the interface document"""
    outputs = set()
    for name, bits in re.findall(r"^(\w+)\s+out\s+(\d+)\s", page.read_text(), re.M):
        outputs |= {name} if bits == "1" else {f"{name}[{bit}]" for bit in range(int(bits))}
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Four-state run from an unknown start through reset")
    layout_arguments(parser)
    parser.add_argument("--netlist", type=Path, help="routed netlist (views/wombat.v of the flow folder)")
    parser.add_argument("--levels", nargs="+", choices=["rtl", "netlist"], default=["rtl", "netlist"])
    parser.add_argument("--out", type=Path, help="work folder (reset_unknowns in the results folder)")
    args = parse_layout(parser)
    args.netlist = args.netlist or args.flow / "views" / "wombat.v"
    args.out = args.out or args.own / "reset_unknowns"
    check = Check("reset_unknowns")
    check.need(INTERFACE, sim.bench(args.checkout, "reset_unknowns_tb.sv"), *([args.netlist] if "netlist" in args.levels else []),
               *([args.checkout / "rtl" / "files.f"] if "rtl" in args.levels else []))

    outputs = interface_outputs(INTERFACE)
    check.say(f"{shown(INTERFACE)} lists {len(outputs)} output bits")
    if not outputs:
        check.stop("no output found in the port table")
    models = sim.cell_models(args.out, "kit", check)

    # Run the same bench on each level, the netlist with the kit's cell models
    for level in args.levels:
        design = sim.rtl_files(args.checkout) if level == "rtl" else [args.netlist]
        check.say(f"{level}: {len(design)} design files, four states from X")
        text, code = sim.four_state(check, "reset_unknowns_tb", [*models, *design, sim.bench(args.checkout, "reset_unknowns_tb.sv")],
                                    args.out / f"{level}.f", args.out / f"{level}.log")
        watched = re.search(r"^reset_unknowns: watching (.*)$", text, re.M)
        watched = set(watched[1].split()) if watched else set()
        if outputs - watched:
            check.fail(f"{level}: the bench does not watch {', '.join(sorted(outputs - watched))}")
        if code != 0 or "reset_unknowns: result pass" not in text:
            check.fail(f"{level}: " + ("outputs unknown or wrong after reset" if code == 0 else "the bench did not finish"))

    return check.verdict()


if __name__ == "__main__":
    sys.exit(main())
