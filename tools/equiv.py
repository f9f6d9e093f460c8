#!/usr/bin/env python3
"""Equivalence of a layout netlist with the RTL (gatesyn ref and eqcheck)"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIB = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = [PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib"
             for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
CLOCKS = ["clk", "adc_clk", "spi_sck"]
CONSTANTS = {"scan_en": 0, "test_mode": 0}

# The pads as plain buffers in both designs. With the I/O library's
# Liberty they would be boxes, and the held scan_en and test_mode would
# not reach the core. Supply pads and the ring's fillers carry no logic.
PAD_MODELS = """\
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
"""
PHYSICAL_ONLY = re.compile(r"sg13g2_(IOPad(Vdd|Vss|IOVdd|IOVss)|Corner|Filler\d+|fill_\d+|decap_\d+)$|bondpad_\w+$")


def say(text):
    print(f"equiv: {text}", flush=True)


def rtl_sources(source_root):
    lines = (source_root / "rtl" / "files.f").read_text().splitlines()
    return [str(source_root / line.strip()) for line in lines if line.strip() and not line.strip().startswith(("//", "#"))]


def write_netlist(database, raw, log):
    """Write the database's netlist with the router's own write_verilog"""
    script = raw.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {raw}\n")
    result = subprocess.run(["laypnr", "-exit", "-no_init", "-log", str(log), str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not raw.exists():
        raise RuntimeError(f"laypnr could not write the netlist, see {log}")


def strip_physical(raw, out):
    """Drop the supply pads, corners, fillers and bond pads, which hold no logic"""
    text = raw.read_text()
    head, _, rest = text.partition(";")
    kept, dropped = [head], 0
    for statement in rest.split(";"):
        words = statement.split()
        if words and PHYSICAL_ONLY.match(words[0]):
            dropped += 1
            continue
        kept.append(statement)
    out.write_text(";".join(kept))
    return dropped


def main():
    parser = argparse.ArgumentParser(description="Prove a layout database's netlist equal to the RTL")
    parser.add_argument("database", type=Path, help="an .odb of the flow, with the scan chains stitched")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "equiv")
    parser.add_argument("--sources", type=Path, default=ROOT, help="folder whose rtl/files.f gives the RTL")
    parser.add_argument("--register-map", type=Path,
                        help="lines 'INSTANCE REGISTER': spare flops of an ECO and the RTL registers that they hold")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800, help="seconds before the proof counts as undecided")
    parser.add_argument("--plant-fault", action="store_true", help="turn one NAND gate of the netlist into a NOR, to see the check fail")
    args = parser.parse_args()
    started = time.monotonic()

    # The checker refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    for path in [args.database, CELL_LIB, *SRAM_LIBS]:
        if not path.exists():
            say(f"missing {path}")
            print("EQUIV FAIL: missing input")
            return 1

    # Reference from the RTL, with the pads as buffers
    pads = inputs / "pads.v"
    pads.write_text(PAD_MODELS)
    say("writing the reference from the RTL")
    libs = [word for lib in [CELL_LIB, *SRAM_LIBS] for word in ("--lib", str(lib))]
    result = subprocess.run(["gatesyn", "ref", "--top", "wombat", *libs, "--all-boxes", "-o", str(inputs / "ref.v"),
                             "--findings", str(inputs / "ref.findings"), str(pads), *rtl_sources(args.sources.resolve())],
                            capture_output=True, text=True)
    (work / "ref.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        say(f"the reference was not written, see {work / 'ref.log'}")
        print("EQUIV FAIL: no reference")
        return 1
    findings = (inputs / "ref.findings").read_text().splitlines()
    kinds = sorted({line.split()[0] for line in findings if line.strip()})
    say(f"reference written, findings of kinds: {', '.join(kinds) or 'none'}")
    if "stop" in kinds:
        print("EQUIV FAIL: the reference was refused")
        return 1

    # Netlist of the database, without the cells that hold no logic
    say(f"writing the netlist of {args.database}")
    try:
        write_netlist(args.database.resolve(), work / "net_raw.v", work / "netlist.log")
    except RuntimeError as error:
        say(str(error))
        print("EQUIV FAIL: no netlist")
        return 1
    dropped = strip_physical(work / "net_raw.v", inputs / "net.v")
    say(f"netlist written, {dropped} pad-ring and filler instances dropped")

    # Give each ECO flop the name of its RTL register, so the proof pairs them
    if args.register_map:
        netlist = inputs / "net.v"
        text = netlist.read_text()
        for line in args.register_map.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            instance, register = line.split()
            pattern = re.compile(r"(\n\s*\w+\s+)" + re.escape(instance) + r"(\s*\()")
            text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
            if count != 1:
                say(f"{instance} of the register map found {count} times")
                print("EQUIV FAIL: register map does not match the netlist")
                return 1
            say(f"{instance} holds {register}")
        netlist.write_text(text)
    if args.plant_fault:
        netlist = inputs / "net.v"
        text = netlist.read_text()
        if " sg13g2_nand2_1 " not in text:
            print("EQUIV FAIL: no NAND gate to change")
            return 1
        netlist.write_text(text.replace(" sg13g2_nand2_1 ", " sg13g2_nor2_1 ", 1))
        say("planted a fault: the first NAND gate is now a NOR")

    # Job
    job = work / "job.yaml"
    constants = ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items())
    libraries = ", ".join(f"'{lib}'" for lib in [CELL_LIB, *SRAM_LIBS])
    job.write_text(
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
        f"threads: {args.threads}\n"
        f"budget_wall_s: {args.wall}\n"
        "report_json: 'report.json'\n"
        "log_file: 'eqcheck.log'\n")

    # Proof: only exit 0 passes
    say(f"proving, {args.threads} threads, at most {args.wall} s")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    (work / "eqcheck.out").write_text(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines()[-8:]:
        print(f"  {line}")
    meaning = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "the checker could not run"}
    say(f"exit {result.returncode} ({meaning.get(result.returncode, 'unknown')}) after {time.monotonic() - started:.0f} s")
    if result.returncode != 0:
        print("EQUIV FAIL")
        return 1
    print("EQUIV PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
