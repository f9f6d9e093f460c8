#!/usr/bin/env python3
"""Revision 2 bench runs on a routed netlist"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import netlist_sim as sim  # noqa: E402
from own_check import Check, shown  # noqa: E402

COPY = ROOT / "build" / "rev2" / "src"
POOL_MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"


def main():
    parser = argparse.ArgumentParser(description="Run bench tests of revision 2 on a routed netlist, as the "
                                                 "sign-off runs its gate-level simulation")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "eco" / "views" / "wombat.v")
    parser.add_argument("--tests", nargs="+", default=["snap"])
    parser.add_argument("--starts", nargs="+", default=["ones", "1", "2", "3"],
                        help="start states: ones, or a seed for a random start")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "rev2" / "netlist")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    check = Check("rev2_netlist")
    check.need(args.netlist, COPY / "design.json")
    design = json.loads((COPY / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]

    # Cells from their Liberty functions without delays, and the pool banks on the bench's own model
    models = [path for path in sim.cell_models(args.out, "liberty", check) if POOL_MACRO not in path.name]
    models.append(COPY / "tb" / "wombat_pool_sram_model.sv")
    bench = [ROOT / path for path in design["bench"]["files"]]
    check.say(f"netlist {shown(args.netlist)}, bench of {shown(COPY)}")

    # Build once, with every unset variable and register left to the start state
    program = sim.verilate(check, design["bench"]["top"], [*models, args.netlist, *bench], args.out,
                           options=["--x-initial", "unique", "--x-assign", "unique"], threads=args.threads)
    if program is None:
        check.stop("the bench did not build on the netlist")

    for test in args.tests:
        for start in args.starts:
            state = ["+verilator+rand+reset+1"] if start == "ones" else ["+verilator+rand+reset+2",
                                                                          f"+verilator+seed+{start}"]
            name = f"{test}_{start}"
            check.say(f"{name}: +test={test} from {'all ones' if start == 'ones' else f'random start {start}'}")
            text, code = sim.run(check, [program, f"+test={test}", f"+period_ns={period}", *state],
                                 args.out / f"{name}.log")
            lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
            if code != 0 or not lines or lines[-1] != "BENCH PASS":
                failed = [line for line in lines if "BENCH FAIL" in line]
                check.fail(f"{name}: {failed[0] if failed else (lines[-1] if lines else 'no output')}")

    return check.verdict()


if __name__ == "__main__":
    sys.exit(main())
