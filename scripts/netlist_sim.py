"""Sources and builds of the netlist simulations"""

import os
import re
import subprocess
import time
from pathlib import Path

from own_check import PLATFORM, ROOT, shown, tool_command

BENCHES = ROOT / "tests" / "netlist"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_CELLS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
KIT_PADS_AND_MACROS = [
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CELL_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
BOND_PAD_LEF = PLATFORM / "lef" / "bondpad_70x70.lef"

# Warnings that the kit's models and the pad cells raise, none of which stops a run
QUIET = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-Wno-SPECIFYIGN", "-Wno-ZERODLY"]


def rtl_files(checkout=ROOT):
    lines = (checkout / "rtl" / "files.f").read_text().splitlines()
    return [checkout / line.strip() for line in lines if line.strip() and not line.strip().startswith(("//", "#"))]


def bench(checkout, name):
    """A netlist bench of the checkout or of a revision's patched copy"""
    return checkout / "tests" / "netlist" / name


def bond_pad_models(folder):
    """Bond pads are metal only: a module with the LEF's pins as inputs, so that it never drives its net.
    Netlists written without bond pad instances simply leave it unused."""
    text = BOND_PAD_LEF.read_text()
    modules = []
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        pins = re.findall(r"^\s*PIN\s+(\S+)", body, re.M)
        ports = "".join(f"  input {pin};\n" for pin in pins)
        modules.append(f"module {name} ({', '.join(pins)});\n{ports}endmodule\n")
    path = folder / "bond_pads.v"
    path.write_text("".join(modules))
    return path


def liberty_cells(folder, check):
    """Cell models written from the Liberty functions, for the two-state builds, which cannot run the kit's own.
    Liberty describes the clock gate by a state table, which is left out, so its model is written by hand."""
    path = folder / "cells_from_liberty.v"
    if not path.exists() or path.stat().st_mtime < CELL_LIBERTY.stat().st_mtime:
        check.say(f"writing cell models from {CELL_LIBERTY.name}")
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {path}"],
                       check=True, capture_output=True)
    return [path, BENCHES / "sg13g2_slgcp_1.v"]


def cell_models(folder, cells, check):
    """Models of every cell that the netlist or the RTL's wrappers place"""
    folder = folder.absolute()
    folder.mkdir(parents=True, exist_ok=True)
    standard = KIT_CELLS if cells == "kit" else liberty_cells(folder, check)
    return [*standard, *KIT_PADS_AND_MACROS, bond_pad_models(folder)]


def verilate(check, top, sources, folder, options=(), threads=4):
    """Build a bench with the simulator that takes Verilator's options; returns the program or None"""
    folder = folder.absolute()
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "sources.f"
    listing.write_text("".join(f"{Path(path).absolute()}\n" for path in sources))
    words = [*tool_command("CHECK_VERILATE"), "--binary", "--timing", *QUIET, "--timescale", "1ns/1ps", "-DFUNCTIONAL",
             *options, "--top", top, "-Mdir", str(folder / "obj"), "-j", str(threads), "-f", str(listing)]
    check.say(f"building {top} from {len(sources)} files in {shown(folder)}")
    started = time.monotonic()
    result = subprocess.run(words, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(" ".join(words) + "\n" + result.stdout + result.stderr)
    program = folder / "obj" / f"V{top}"
    if result.returncode != 0 or not program.exists():
        for line in [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line][:10]:
            check.say(line)
        check.say(f"build failed, see {shown(folder / 'build.log')}")
        return None
    check.say(f"built in {time.monotonic() - started:.0f} s")
    return program


def four_state(check, top, sources, listing, log, plusargs=(), timeout=1800):
    """Compile and run a bench in the four-state simulator"""
    listing.parent.mkdir(parents=True, exist_ok=True)
    listing.write_text("".join(f"{Path(path).absolute()}\n" for path in sources))
    words = [*tool_command("CHECK_FOUR_STATE"), "-DFUNCTIONAL", "--timescale", "1ns/1ps", "-f", str(listing),
             "--top", top, *plusargs]
    return run(check, words, log, timeout)


def run(check, words, log, timeout=1800):
    """Run a simulation, echo its own lines, and return its output and exit code (None on a time-out)"""
    started = time.monotonic()
    try:
        result = subprocess.run([str(word) for word in words], cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        text, code = (expired.stdout or b"").decode(errors="replace") + f"\ntimed out after {timeout} s\n", None
    log.write_text(text)
    for line in text.splitlines():
        if line.startswith(f"{check.name}:") or "Error" in line or "BENCH" in line:
            print(line, flush=True)
    ending = f"timed out after {timeout} s" if code is None else f"ended with code {code}"
    check.say(f"simulation {ending} in {time.monotonic() - started:.0f} s, log {shown(log)}")
    return text, code
