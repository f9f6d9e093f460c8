#!/usr/bin/env python3
"""Window reuse and group gate checks beside the locked testbench"""

import argparse
import importlib.util
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKS = Path("wombat4_lp") / "checks"
# Summary line of each check, printed at the end of every run
SUMMARIES = {"wombat_lp_read_check.sv": "- pool read check", "wombat_lp_gate_check.sv": "- clock gate check"}


def say(text):
    print(f"lp checks: {text}", flush=True)


def run_bench(source, folder, files, only=None):
    """Every bench run of a source copy, with more bench files, in a folder of its own; the runner's status and logs"""
    if not (ROOT / source / "design.json").exists():
        sys.exit(f"lp checks: FAIL no {source / 'design.json'}")
    shutil.rmtree(ROOT / folder, ignore_errors=True)
    (ROOT / folder).mkdir(parents=True)
    design = json.loads((ROOT / source / "design.json").read_text())
    design["bench"]["files"] += [str(name) for name in files]
    spec = importlib.util.spec_from_file_location("run_bench", ROOT / source / "tests" / "run_bench.py")
    runner = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(runner)
    runner.ROOT = ROOT
    runner.BUILD = ROOT / folder
    runner.design = lambda: design
    sys.argv = ["run_bench.py", *(["--only", *only] if only else [])]
    status = runner.main()
    logs = sorted((ROOT / folder / "logs").glob("*.log"))
    if not logs:
        sys.exit(f"lp checks: FAIL no bench log in {folder}")
    return status, logs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=Path("build/wombat4_lp/src"), help="source copy to simulate")
    parser.add_argument("--folder", type=Path, default=Path("build/wombat4_lp/checks"), help="bench and logs")
    parser.add_argument("--only", nargs="*", help="run names or test names to run")
    args = parser.parse_args()

    # The checks bind into the core, which the sign-off's bench must not do,
    # so they join a copy of the description and run in a bench of their own
    checks = sorted((ROOT / CHECKS).glob("*.sv"))
    missing = sorted(set(SUMMARIES) - {check.name for check in checks})
    if missing:
        sys.exit(f"lp checks: FAIL missing {', '.join(missing)}")
    say(f"{', '.join(check.name for check in checks)} beside the bench of {args.source}")
    status, logs = run_bench(args.source, args.folder, [CHECKS / check.name for check in checks], args.only)

    # Each run must end with every check's summary
    failed = status != 0
    for log in logs:
        lines = log.read_text().splitlines()
        for name, prefix in SUMMARIES.items():
            summary = [line for line in lines if line.startswith(prefix)]
            if not summary:
                say(f"{log.stem}: no summary of {name}")
                failed = True
            else:
                say(f"{log.stem}: {summary[-1][2:]}")
    print(f"LP CHECKS {'FAIL' if failed else 'PASS'}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
