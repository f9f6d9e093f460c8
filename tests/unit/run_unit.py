#!/usr/bin/env python3
"""Build and run the unit testbenches in Verilator."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BUILD = ROOT / "build" / "unit"

# Kit models, read as libraries so that only the cells in use are built
MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
]

BENCHES = {
    "wombat_spi_tb": ["wombat_sync", "wombat_clock_gate", "wombat_reset_mux", "wombat_reset", "wombat_spi", "wombat_regs"],
    "wombat_capture_fifo_tb": ["wombat_sync", "wombat_clock_gate", "wombat_reset_mux", "wombat_reset", "wombat_capture",
                               "wombat_capture_fifo"],
    "wombat_crossbar_tb": ["wombat_clock_gate", "wombat_pool_bank", "wombat_pool", "wombat_crossbar"],
    "wombat_smoke_tb": None,
}

FLAGS = ["--binary", "--timing", "--assert", "-j", os.environ.get("JOBS", "4"), "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-ASSIGNIN", "-Wno-MULTIDRIVEN"]


# Runs that must fail: a window that holds one bank trips the write-wait assertion
MUST_FAIL = {
    "wombat_crossbar_tb": ["+hog"],
}


def build(name):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    if BENCHES[name] is None:
        listed = (ROOT / "rtl" / "files.f").read_text().split()
        rtl = [ROOT / path for path in listed if not path.startswith(("#", "//"))]
    else:
        rtl = [ROOT / "rtl" / f"{module}.sv" for module in BENCHES[name]]
    sources = rtl + [ROOT / "tests" / "unit" / f"{name}.sv"]
    models = [word for path in MODELS for word in ("-v", str(path))]
    print(f"building {name}", flush=True)
    build = subprocess.run(["verilator", *FLAGS, "--top-module", name, "--Mdir", str(folder), "-o", name, *models,
                            *map(str, sources)], capture_output=True, text=True)
    if build.returncode:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        return False
    return True


def run(name, seed, extra=()):
    print(f"running {name} with seed {seed} {' '.join(extra)}", flush=True)
    # UNIT_PLUSARGS reaches every run, such as +version for a revised copy of the RTL
    plusargs = os.environ.get("UNIT_PLUSARGS", "").split()
    done = subprocess.run([str(BUILD / name / name), f"+seed={seed}", f"+verilator+seed+{seed}", *plusargs, *extra],
                          capture_output=True, text=True, cwd=ROOT)
    print(done.stdout + done.stderr, end="")
    return done.returncode == 0 and f"PASS {name}" in done.stdout


def main():
    names = sys.argv[1:] or list(BENCHES)
    seed = int(os.environ.get("SEED", "1"))
    results = []
    for name in names:
        if not build(name):
            results.append(False)
            continue
        results.append(run(name, seed))
        for extra in MUST_FAIL.get(name, []):
            failed_as_expected = not run(name, seed, [extra])
            print(f"{name} {extra} {'failed as it must' if failed_as_expected else 'passed but must fail'}")
            results.append(failed_as_expected)
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
