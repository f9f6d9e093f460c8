#!/usr/bin/env python3
"""Revision 2 snap test on the routed netlist with delays"""

import argparse
import json
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import netlist_sim as sim  # noqa: E402
from own_check import Check, run_layout, shown, tool_command  # noqa: E402

ECO = ROOT / "build" / "eco"
FUNC_SDC = ROOT / "constraints" / "wombat_func.sdc"

# Slow delays take the maximum of each SDF triple, fast ones the minimum
DELAY_SIDE = {"slow": "max", "fast": "min"}

# Entries left out of the SDF. The functional constraints turn off the scan
# data checks, because scan_en is held low and the chains hop between the
# clocks, but the SDF writer keeps them. Bond pads are metal with a model
# that has no timing, so the simulator cannot place a wire delay on them.
DROPPED = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) SCD\)|^\s*\(INTERCONNECT \S+ IO_BOND_")

# Synchronizer flip-flops sample a signal of another clock, or the raw
# rst_n, by design, so their checks against it are expected to fail now
# and then. They are listed, not failed: the first stage of every
# wombat_sync, and both stages of the reset synchronizers, whose reset
# pin is rst_n itself.
SYNC_FIRST_STAGE = re.compile(r"\.u_\w+_sync\.stage1(\[\d+\])?\$\w+$")
RESET_SYNC = re.compile(r"\.u_reset\.u_(core|adc|cs)_sync\.stage[12]\$\w+$")
RESET_CHECKS = {"$recovery", "$removal", "$recrem"}

# A flop held in reset keeps no value that it captures, so its data checks
# are not failed while rst_n is low and until the reset synchronizers
# release, this many clk periods after rst_n rises
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
RESET_RELEASE_PERIODS = 5


def write_sdf(check, corner, args, folder):
    """Write the corner's SDF from the layout; returns its path and the status pins' delay window"""
    sdf = folder / f"{corner}_layout.sdf"
    sdf.unlink(missing_ok=True)
    log = folder / f"{corner}_sdf.log"
    environment = {"NETLIST_SDF_CORNER": corner, "NETLIST_SDF_OUT": str(sdf.absolute()),
                   "NETLIST_SDF_DEF": str(args.def_file.absolute()), "NETLIST_SDF_SPEF": str(args.spef.absolute())}
    check.say(f"{corner}: writing SDF from {shown(args.def_file)} and {shown(args.spef)}")
    finished = run_layout(check, "CHECK_LAYOUT", ROOT / "scripts" / "netlist_sdf.tcl", environment, log)
    text = log.read_text(errors="replace")
    window = re.search(r"Netlist sdf: \w+ status pins change (\S+) to (\S+) ns after clk", text)
    if not finished or not window or not sdf.exists() or sdf.stat().st_size == 0:
        check.fail(f"{corner}: no SDF written, see {shown(log)}")
        return None, None
    check.say(f"{corner}: {shown(sdf)}, {sdf.stat().st_size / 1e6:.0f} MB, status pins {window[1]} to {window[2]} ns "
              f"after clk")
    return sdf, (float(window[1]), float(window[2]))


def trim_sdf(check, corner, source, target):
    """Copy the SDF without the entries that this run leaves out"""
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if DROPPED.match(line):
                dropped += 1
            else:
                writer.write(line)
    check.say(f"{corner}: {shown(target)} without {dropped} scan data checks and bond pad wires")


def stream_budget(period):
    """Latest change of the output stream after out_clk that the receiver allows"""
    delay = re.search(r"set_output_delay -clock out_clk -max (\S+)", FUNC_SDC.read_text())
    return 2 * period - float(delay[1]) if delay else period / 2


def annotation(check, corner, text):
    """Judge the simulator's summary of the SDF annotation"""
    summary = re.search(r"^\[sdf\] .*$", text, re.M)
    if not summary:
        check.fail(f"{corner}: the simulator printed no annotation summary")
        return
    line = summary[0]
    check.say(f"{corner}: {line}")
    counts = {
        "cells not found": r"\((\d+) not found",
        "cell types that differ": r"(\d+) CELLTYPE mismatch",
        "parse errors": r"parse errors (\d+)",
        "skipped constructs": r"skipped constructs (\d+)",
        "unresolved interconnects": r"(\d+) unresolved",
        "instances not annotated": r"partial, (\d+) not",
    }
    for name, pattern in counts.items():
        found = re.search(pattern, line)
        if not found:
            check.fail(f"{corner}: the annotation summary gives no count of {name}")
        elif int(found[1]) > 0:
            check.fail(f"{corner}: {found[1]} {name} in the SDF annotation")
    for kind in ("IOPATH", "TIMINGCHECK"):
        found = re.search(rf"{kind} (\d+) \((\d+) applied\)", line)
        if not found or found[1] != found[2]:
            check.fail(f"{corner}: {kind} entries not all applied")

    # Instances annotated in part are counted, not failed: each SRAM model has
    # a path from its BIST clock, which the Liberty lacks and the chip holds off
    coverage = re.search(r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial", line)
    if coverage:
        check.say(f"{corner}: {coverage[1]} of {coverage[2]} instances annotated in full, {coverage[3]} in part")


def reset_windows(text, period):
    """Spans in ps from each rst_n fall that the bench reports to the release after its rise"""
    events = re.findall(r"^\[\s*([\d.]+) ns\] rst_n (low|high)$", text, re.M)
    windows = []
    for (start, low), (end, high) in zip(events[::2], events[1::2]):
        if low != "low" or high != "high":
            return None
        windows.append((float(start) * 1000, (float(end) + RESET_RELEASE_PERIODS * period) * 1000))
    return windows if len(events) % 2 == 0 else None


def violations(check, corner, report, text, period):
    """Fail on every timing check violation but those of synchronizer inputs, of the first reset and of
    flops held in reset"""
    if not report.exists():
        check.fail(f"{corner}: no timing check report {shown(report)}")
        return
    rows = [line.split("\t") for line in report.read_text().splitlines()[1:] if line.strip()]

    # The first reset starts before the clocks, while the netlist settles from
    # unknown values, so the checks until its end judge no state that is kept
    reset_done = re.search(r"^\[\s*([\d.]+) ns\] reset done", text, re.M)
    if not reset_done:
        check.fail(f"{corner}: the bench did not report the end of its first reset")
        return
    start_ps = float(reset_done[1]) * 1000
    early = [row for row in rows if len(row) >= 4 and float(row[0]) < start_ps]
    expected = [row for row in rows if len(row) >= 4 and row not in early
                and (SYNC_FIRST_STAGE.search(row[1]) or (RESET_SYNC.search(row[1]) and row[3] in RESET_CHECKS))]
    windows = reset_windows(text, period)
    if windows is None:
        check.fail(f"{corner}: the bench's rst_n falls and rises do not pair up")
        return
    held = [row for row in rows if row not in early and row not in expected and row[3] in DATA_CHECKS
            and "rbp" in row[2] and any(start <= float(row[0]) <= end for start, end in windows)]
    others = [row for row in rows if row not in early and row not in expected and row not in held]
    check.say(f"{corner}: {len(rows)} timing check violations, {len(early)} of them in the first reset, "
              f"{len(expected)} at synchronizer inputs and {len(held)} at flops held by rst_n")
    for row in others[:10]:
        check.say(f"{corner}: violation {' '.join(row)}")
    if others:
        check.fail(f"{corner}: {len(others)} timing check violations, see {shown(report)}")


def simulate(check, corner, sdf, window, args, folder):
    """Run the snap test on the netlist annotated with one corner's SDF, echoing the bench as it goes"""
    design = json.loads((args.sources / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    bench = [ROOT / path for path in design["bench"]["files"]]
    listing = folder / f"{corner}_files.f"
    listing.write_text("".join(f"{Path(path).absolute()}\n" for path in [*sim.cell_models(folder, "kit", check),
                                                                          args.netlist, *bench]))
    report = folder / f"{corner}_violations.tsv"
    report.unlink(missing_ok=True)
    values = {"delay": DELAY_SIDE[corner], "scope": f"{design['bench']['top']}.dut", "sdf": sdf.absolute(),
              "violations": report.absolute(), "threads": args.threads}
    words = [word.format(**values) for word in tool_command("CHECK_TIMED")]
    words += ["--timescale", "1ns/1ps", "-f", str(listing.absolute()), "--top", design["bench"]["top"],
              f"+test={args.test}", f"+period_ns={period}",
              f"+status_delay_min={window[0]:.3f}", f"+status_delay_max={window[1]:.3f}",
              f"+stream_change_max={stream_budget(period):.3f}"]
    if args.seed is not None:
        words.append(f"+seed={args.seed}")
    log = folder / f"{corner}_{args.test}.log"
    check.say(f"{corner}: simulating +test={args.test} with {DELAY_SIDE[corner]} delays, {args.threads} threads")

    # Stream the run, so that its progress shows while it goes
    started = time.monotonic()
    lines = []
    with open(log, "w") as stream:
        process = subprocess.Popen([str(word) for word in words], cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            stream.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("[ ", "[sdf]", "[tchk]")) or "BENCH" in line or "error" in line.lower():
                print(f"{check.name}: {corner}: {line.rstrip()}", flush=True)
        code = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    seconds = time.monotonic() - started
    text = "\n".join(lines)
    if timed_out:
        check.fail(f"{corner}: timed out after {args.timeout} s")
        return seconds
    check.say(f"{corner}: simulation ended with code {code} in {seconds:.0f} s, log {shown(log)}")

    annotation(check, corner, text)
    violations(check, corner, report, text, period)
    own = [line.strip() for line in lines if line.strip() and not line.startswith(("- ", "[sdf]", "[tchk]"))]
    if code != 0 or not own or own[-1] != "BENCH PASS":
        failed = [line for line in own if "BENCH FAIL" in line]
        check.fail(f"{corner}: {failed[0] if failed else (own[-1] if own else 'no output')}")
    return seconds


def run_corner(check, corner, args):
    folder = (args.out / corner).absolute()
    folder.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    if args.sdf:
        sdf, window = args.sdf, tuple(args.window)
    else:
        sdf, window = write_sdf(check, corner, args, folder)
    if sdf is None:
        return
    trimmed = folder / f"{corner}.sdf"
    trim_sdf(check, corner, sdf, trimmed)
    seconds = simulate(check, corner, trimmed, window, args, folder)
    check.say(f"{corner}: wall time {time.monotonic() - started:.0f} s, of which {seconds:.0f} s simulation")


def main():
    parser = argparse.ArgumentParser(description="Run a revision 2 bench test on the routed netlist with SDF delays "
                                                 "of the layout, slow and fast corners side by side")
    parser.add_argument("--corners", nargs="+", choices=sorted(DELAY_SIDE), default=["slow", "fast"])
    parser.add_argument("--netlist", type=Path, default=ECO / "views" / "wombat.v")
    parser.add_argument("--def", dest="def_file", type=Path, default=ECO / "11_fill.def")
    parser.add_argument("--spef", type=Path, default=ECO / "views" / "wombat.spef")
    parser.add_argument("--sdf", type=Path, help="an SDF as the layout writes it, instead of writing one "
                                                  "(one corner only)")
    parser.add_argument("--window", nargs=2, type=float, default=[0.0, 12.0],
                        help="status pin delays in ns after clk, with --sdf")
    parser.add_argument("--sources", type=Path, default=ROOT / "build" / "rev2" / "src",
                        help="revision 2 sources, as make rev2-sources writes them")
    parser.add_argument("--test", default="snap")
    parser.add_argument("--seed", type=int, help="seed of the clock phases (default: from the test name)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "rev2" / "sdf")
    parser.add_argument("--threads", type=int, default=4, help="threads of one simulation (at most 4)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one simulation")
    args = parser.parse_args()
    args.threads = max(1, min(args.threads, 4))
    check = Check("rev2_netlist_sdf")
    layout = [args.sdf] if args.sdf else [args.def_file, args.spef]
    check.need(args.netlist, args.sources / "design.json", FUNC_SDC, *layout)
    if args.sdf and len(args.corners) != 1:
        check.stop("--sdf takes one corner")
    check.say(f"netlist {shown(args.netlist)}, bench of {shown(args.sources)}, corners {' '.join(args.corners)}")

    # Two corners at a time at most, each with its own threads
    with ThreadPoolExecutor(max_workers=2) as pool:
        for result in [pool.submit(run_corner, check, corner, args) for corner in args.corners]:
            result.result()
    return check.verdict()


if __name__ == "__main__":
    sys.exit(main())
