#!/usr/bin/env python3
"""Pool read latency through the window path, on the RTL and the routed netlist"""

import argparse
import re
import sys
from pathlib import Path

import netlist_sim as sim
from own_check import Check, layout_arguments, parse_layout

CORE = "u_core"

RTL_PROBES = f"""assign probe_enable = dut.{CORE}.u_crossbar.bank_enable;
assign probe_write = dut.{CORE}.u_crossbar.bank_write;
assign probe_address = dut.{CORE}.u_crossbar.bank_address;
assign probe_select = dut.{CORE}.u_crossbar.win_data;
""" + "".join(f"assign probe_output[{bank}] = dut.{CORE}.u_pool.g_bank[{bank}].word;\n" for bank in range(8)) + "".join(
    f"assign probe_window[{word}] = {{dut.{CORE}.u_resampler.window_{letter}[1], dut.{CORE}.u_resampler.window_{letter}[0]}};\n"
    for word, letter in enumerate("abcd"))


def netlist_probes(netlist):
    """Each register bit by the Q pin of its flop, which keeps its RTL name in the netlist"""
    flops = {}
    for name in re.findall(r"^\s*sg13g2_\w*df\w*\s+\\(\S+)\s+\(", netlist.read_text(), re.M):
        flops[name.split("$")[0]] = name
    wanted = []
    for bit in range(8):
        wanted.append((f"probe_enable[{bit}]", f"{CORE}.u_crossbar.bank_enable[{bit}]"))
        wanted.append((f"probe_write[{bit}]", f"{CORE}.u_crossbar.bank_write[{bit}]"))
    wanted += [(f"probe_address[{bit}]", f"{CORE}.u_crossbar.bank_address[{bit}]") for bit in range(72)]
    wanted += [(f"probe_select[{bit}]", f"{CORE}.u_crossbar.win_data[{bit}]") for bit in range(128)]
    wanted += [(f"probe_output[{bank}][{bit}]", f"{CORE}.u_pool.g_bank[{bank}].word[{bit}]") for bank in range(8) for bit in range(32)]
    for word, letter in enumerate("abcd"):
        wanted += [(f"probe_window[{word}][{16 * part + bit}]", f"{CORE}.u_resampler.window_{letter}[{part}][{bit}]")
                   for part in range(2) for bit in range(16)]
    missing = [register for _, register in wanted if register not in flops]
    lines = [f"assign {probe} = dut.\\{flops[register]} .Q;\n" for probe, register in wanted if register in flops]
    return "".join(lines), missing


def main():
    parser = argparse.ArgumentParser(description="Read every pool bank through the window path and time each read")
    layout_arguments(parser)
    parser.add_argument("--netlist", type=Path, help="routed netlist (views/wombat.v of the flow folder)")
    parser.add_argument("--levels", nargs="+", choices=["rtl", "netlist"], default=["rtl", "netlist"])
    parser.add_argument("--out", type=Path, help="work folder (bank_latency in the results folder)")
    args = parse_layout(parser)
    args.netlist = args.netlist or args.flow / "views" / "wombat.v"
    args.out = args.out or args.own / "bank_latency"
    check = Check("bank_latency")
    check.need(sim.bench(args.checkout, "bank_latency_tb.sv"), *([args.netlist] if "netlist" in args.levels else []),
               *([args.checkout / "rtl" / "files.f"] if "rtl" in args.levels else []))
    models = sim.cell_models(args.out, "liberty", check)

    for level in args.levels:
        folder = args.out / level
        folder.mkdir(parents=True, exist_ok=True)

        # Name the read path's registers for this level
        if level == "rtl":
            probes, missing = RTL_PROBES, []
            design = sim.rtl_files(args.checkout)
        else:
            probes, missing = netlist_probes(args.netlist)
            design = [args.netlist]
        if missing:
            check.fail(f"{level}: {len(missing)} registers of the read path have no flop, first {missing[0]}")
            continue
        (folder / "probes.svh").write_text(probes)
        check.say(f"{level}: {probes.count('assign')} probes on the read path")

        # Build and run the bench
        sources = [*models, *design, sim.bench(args.checkout, "bank_latency_tb.sv")]
        program = sim.verilate(check, "bank_latency_tb", sources, folder, options=[f"-I{folder.absolute()}"])
        if program is None:
            check.fail(f"{level}: the bench did not build")
            continue
        text, code = sim.run(check, [program], folder / "run.log")
        if code != 0 or "bank_latency: result pass" not in text:
            check.fail(f"{level}: " + ("a read missed the four-cycle latency" if code == 0 else "the bench did not finish"))

    return check.verdict()


if __name__ == "__main__":
    sys.exit(main())
