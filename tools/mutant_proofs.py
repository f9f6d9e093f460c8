#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants (gatesyn ref and eqcheck)"""

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

from equiv import CELL_LIB, CLOCKS, CONSTANTS, PAD_MODELS, ROOT, SRAM_LIBS, strip_physical

# Each mutant of the sign-off's draw as edits of the RTL: file, text, replacement
MUTANTS = {
    "original": ("the RTL as it is", []),
    "14": ("scan_out pad input of chain 2 stuck at 0",
           [("wombat.sv",
             "wombat_pad_out u_pad_scan_out_2 (.core (core_scan_out[2])",
             "wombat_pad_out u_pad_scan_out_2 (.core (1'b0)")]),
    "15": ("A_REN of pool bank 7 held high",
           [("wombat_pool_bank.sv",
             "module wombat_pool_bank (",
             "module wombat_pool_bank #(parameter int BANK = 0) ("),
            ("wombat_pool_bank.sv",
             ".A_REN       (~write),",
             ".A_REN       (BANK == 7 ? 1'b1 : ~write),"),
            ("wombat_pool.sv",
             "wombat_pool_bank u_bank (",
             "wombat_pool_bank #(.BANK(bank)) u_bank (")]),
    "20": ("test_mode pin of the scan output gate of chain 1 stuck at 0",
           [("wombat_test.sv",
             ".test_mode  (test_mode),\n      .scan_out   (scan_out[chain])",
             ".test_mode  (chain == 1 ? 1'b0 : test_mode),\n      .scan_out   (scan_out[chain])")]),
    "96": ("issue inverted where the resampler loads read_zero_outer",
           [("wombat_resampler.sv",
             "      read_zero_outer[0] <= mode == MODE_SNAPSHOT;\n    end\n",
             "    end\n    if (~issue) begin\n      read_zero_outer[0] <= mode == MODE_SNAPSHOT;\n    end\n")]),
    "100": ("correlator clock enable with its lane done term inverted",
            [("wombat_correlator.sv",
              "(|product_valid) | (|sum_done) | corr_valid",
              "(|product_valid) | ~(|sum_done) | corr_valid")]),
    "103": ("reference fetch flag not cleared on a word load",
            [("wombat_reference.sv",
              "end else if (load_word & fetched) begin\n        fetched <= 1'b0;",
              "end else if (1'b0 & fetched) begin\n        fetched <= 1'b0;")]),
}

MEANING = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
           4: "job, library or reference refused", 5: "the checker could not run"}


def say(text):
    print(f"mutant proofs: {text}", flush=True)


def mutated_rtl(name, folder, sources):
    """Copy the RTL into folder with the mutant's edits, each of which must match once"""
    shutil.copytree(sources / "rtl", folder)
    for file, text, replacement in MUTANTS[name][1]:
        path = folder / file
        source = path.read_text()
        if source.count(text) != 1:
            raise RuntimeError(f"{file}: the text to change is found {source.count(text)} times, not once")
        path.write_text(source.replace(text, replacement))
    lines = (sources / "rtl" / "files.f").read_text().splitlines()
    return [str(folder / Path(line.strip()).name) for line in lines
            if line.strip() and not line.strip().startswith(("//", "#"))]


def prove(name, netlist, sources, work, threads, wall, reset, chosen):
    """Prove the netlist equal to the mutated RTL, and give the checker's exit code"""
    job_folder = work / f"mutant_{name}"
    inputs = job_folder / "in"
    if job_folder.exists():
        shutil.rmtree(job_folder)
    inputs.mkdir(parents=True)
    files = mutated_rtl(name, job_folder / "rtl", sources)
    (inputs / "pads.v").write_text(PAD_MODELS)
    shutil.copy(netlist, inputs / "net.v")

    # Reference from the mutated RTL, with the pads as buffers
    libs = [word for lib in [CELL_LIB, *SRAM_LIBS] for word in ("--lib", str(lib))]
    result = subprocess.run(["gatesyn", "ref", "--top", "wombat", *libs, "--all-boxes", "-o", str(inputs / "ref.v"),
                             "--findings", str(inputs / "ref.findings"), str(inputs / "pads.v"), *files],
                            capture_output=True, text=True)
    (job_folder / "ref.log").write_text(result.stdout + result.stderr)
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()} \
        if (inputs / "ref.findings").exists() else {"stop"}
    if result.returncode != 0 or "stop" in kinds:
        say(f"mutant {name}: no reference, see {job_folder / 'ref.log'}")
        return 4

    constants = ", ".join(f"{pin}: {value}" for pin, value in CONSTANTS.items())
    libraries = ", ".join(f"'{lib}'" for lib in [CELL_LIB, *SRAM_LIBS])
    (job_folder / "job.yaml").write_text(
        "input_paths:\n"
        "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']\n"
        "verilog_design1_top: 'wombat'\n"
        "verilog_design2_top: 'wombat'\n"
        f"liberty_files: [{libraries}]\n"
        "mode: replace\n"
        "golden_x: free\n"
        "coarse_cells: true\n"
        f"clock: [{', '.join(CLOCKS)}]\n"
        "control_rule: off\n"
        f"constants: {{{constants}}}\n"
        + ("reset: {rst_n: 0}\nreset_cycles: 4\n" if reset or chosen else "")
        + ("unset_registers: chosen_after_reset\n" if chosen else "")
        + f"threads: {threads}\n"
        f"budget_wall_s: {wall}\n"
        "report_json: 'report.json'\n"
        "log_file: 'eqcheck.log'\n")

    started = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=job_folder, capture_output=True, text=True)
    (job_folder / "eqcheck.out").write_text(result.stdout + result.stderr)
    verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict:" in line]
    if verdicts:
        print(f"  {verdicts[-1].split('] ')[-1]}")
    say(f"mutant {name}: exit {result.returncode} ({MEANING.get(result.returncode, 'unknown')}) "
        f"after {time.monotonic() - started:.0f} s")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Prove mutants of the RTL equal to the RTL at the pins")
    parser.add_argument("mutants", nargs="*", default=["14", "20"],
                        help=f"mutant numbers of the sign-off's draw, of {', '.join(MUTANTS)}")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "flow" / "synth" / "wombat.v",
                        help="the synthesized netlist of the RTL as it is")
    parser.add_argument("--sources", type=Path, default=ROOT, help="folder whose rtl/files.f gives the RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "mutant_proofs")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=900, help="seconds before a proof counts as undecided")
    parser.add_argument("--reset", action="store_true", help="compare both designs from rst_n low on")
    parser.add_argument("--chosen-after-reset", action="store_true",
                        help="as --reset, with registers that rst_n leaves unset chosen after it")
    args = parser.parse_args()

    unknown = [name for name in args.mutants if name not in MUTANTS]
    if unknown:
        print(f"MUTANT PROOFS FAIL: no edits for {', '.join(unknown)}")
        return 1
    for path in [args.netlist, args.sources / "rtl" / "files.f", CELL_LIB, *SRAM_LIBS]:
        if not path.exists():
            say(f"missing {path}")
            print("MUTANT PROOFS FAIL: missing input")
            return 1

    # The checker refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "net.v"
    dropped = strip_physical(args.netlist, netlist)
    say(f"netlist {args.netlist}, {dropped} supply pads dropped, RTL of {args.sources / 'rtl'}")

    # Each mutant against the netlist of the RTL as it is, which the first proof ties to that RTL
    names = ["original"] + [name for name in args.mutants if name != "original"]
    failed = []
    for name in names:
        say(f"mutant {name}: {MUTANTS[name][0]}")
        try:
            code = prove(name, netlist, args.sources.resolve(), work, args.threads, args.wall, args.reset,
                         args.chosen_after_reset)
        except RuntimeError as error:
            say(f"mutant {name}: {error}")
            code = 4
        if code != 0:
            failed.append(name)

    if failed:
        print(f"MUTANT PROOFS FAIL: {', '.join(failed)} not proved")
        return 1
    print(f"MUTANT PROOFS PASS: {', '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
