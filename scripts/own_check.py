"""Common parts of the netlist and layout checks"""

import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OWN = ROOT / "build" / "own"
FLOW = ROOT / "build" / "flow"
ECO_FLOW = ROOT / "build" / "eco"
DERIVATIVE_FLOW = ROOT / "build" / "wombat4" / "flow"
COMPACT_FLOW = ROOT / "build" / "wombat4_compact" / "flow"
LOW_POWER_FLOW = ROOT / "build" / "wombat4_lp" / "flow"
TOOLS = ROOT / "tools" / "tools.mk"
# Commands that only revision 2 checks use, kept apart so that release
# 1.0's layout sources stay as released
TIMED_TOOLS = ROOT / "tools" / "timed.mk"
FUNC_SDC = ROOT / "constraints" / "wombat_func.sdc"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

# What the layout of each revision is built from. The placement check
# (flow/check.tcl) and the picture of the change build nothing, so they
# are left out. Revision 2 is release 1.0 with the change in eco/. The
# derivative Wombat-DSA-4, kept here as revision 4, is laid out anew by
# release 1.0's flow from revision 2's sources with the patches and
# settings of wombat4/. The compact die Wombat-DSA-4C, revision 5 here, is
# the derivative's netlist laid out with the settings and floorplan of
# wombat4_compact/. Wombat-DSA-4LP, revision 6, is the derivative's sources
# with the patches of wombat4_lp/, laid out as the compact die with the
# settings and scripts of wombat4_lp/ added.
SOURCES = ["rtl", "constraints", "flow", ":(exclude)flow/check.tcl", "tools/synth.tcl", "tools/tools.mk"]
REVISION_SOURCES = {
    1: SOURCES,
    2: [*SOURCES, "eco", ":(exclude)eco/picture.py", "tools/hooks.tcl"],
    4: [*SOURCES, ":(glob)eco/*.patch", "eco/sources.py", ":(glob)wombat4/*.patch", "wombat4/sources.py",
        "wombat4/root.py", "wombat4/settings", "wombat4/flow"],
}
REVISION_SOURCES[5] = [*REVISION_SOURCES[4], "wombat4_compact/root.py", "wombat4_compact/settings",
                       "wombat4_compact/flow"]
REVISION_SOURCES[6] = [*REVISION_SOURCES[5], "wombat4_lp/sources.py", ":(glob)wombat4_lp/*.patch", "wombat4_lp/root.py",
                       "wombat4_lp/settings", "wombat4_lp/flow"]
REVISION_NAMES = {1: "release 1.0", 2: "revision 2", 4: "Wombat-DSA-4", 5: "Wombat-DSA-4C", 6: "Wombat-DSA-4LP"}
REVISION_SUFFIXES = {1: "", 2: "_rev2", 4: "_wombat4", 5: "_wombat4_compact", 6: "_wombat4_lp"}

# RTL and benches of revision 2, of the derivative and of Wombat-DSA-4LP
# are patched copies that make rev2-sources, make wombat4-sources and make
# wombat4-lp-sources write
PATCHED_CHECKOUT = {2: ROOT / "build" / "rev2" / "src", 4: ROOT / "build" / "wombat4" / "src",
                    5: ROOT / "build" / "wombat4" / "src", 6: ROOT / "build" / "wombat4_lp" / "src"}


class Check:
    """Progress lines and the closing verdict of one check"""

    def __init__(self, name):
        self.name = name
        self.failures = []

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        self.say(f"miss: {text}")

    def verdict(self):
        if self.failures:
            print(f"{self.name.upper()} FAIL: {'; '.join(self.failures[:4])}"
                  + (f" (and {len(self.failures) - 4} more)" if len(self.failures) > 4 else ""), flush=True)
            return 1
        print(f"{self.name.upper()} PASS", flush=True)
        return 0

    def stop(self, text):
        """End at once when the check cannot run"""
        self.fail(text)
        sys.exit(self.verdict())

    def need(self, *paths):
        missing = [shown(path) for path in paths if not Path(path).exists()]
        if missing:
            self.stop(f"missing {', '.join(str(path) for path in missing)}")


def shown(path):
    """A path as seen from the checkout, through the build link where it leads there"""
    path = Path(path).absolute()
    for base, alias in ((ROOT / "build", Path("build")), (ROOT, Path("."))):
        for form in (base, base.resolve()):
            if path.is_relative_to(form):
                return alias / path.relative_to(form)
    return path


def tool_command(variable):
    """A command of the tool layer, with the make variables it names expanded"""
    settings = {}
    for line in [*TOOLS.read_text().splitlines(), *TIMED_TOOLS.read_text().splitlines()]:
        match = re.match(r"^([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    if variable not in settings:
        raise KeyError(f"{variable} is not set in {shown(TOOLS)} or {shown(TIMED_TOOLS)}")
    text = settings[variable]
    while "$(" in text:
        text = re.sub(r"\$\(([A-Z_]+)\)", lambda found: settings[found[1]], text)
    return text.split()


def run_layout(check, variable, script, environment, log, timeout=1800):
    """Run a Tcl script in a batch session of the tool layer; returns whether it ended cleanly"""
    started = time.monotonic()
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as stream:
            result = subprocess.run([*tool_command(variable), str(script)], cwd=ROOT, stdout=stream,
                                    stderr=subprocess.STDOUT, env={**os.environ, **environment}, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
    for line in errors[:5]:
        check.say(line)
    ending = f"timed out after {timeout} s" if code is None else f"ended with code {code}"
    check.say(f"layout session {ending} in {time.monotonic() - started:.0f} s, log {shown(log)}")
    return code == 0 and not errors


def layout_arguments(parser):
    """Options that choose the flow folder, its revision and the folder of the own checks' results"""
    parser.add_argument("--flow", type=Path, default=FLOW, help="flow folder of the layout (build/eco for revision 2, build/wombat4/flow for the derivative)")
    parser.add_argument("--revision", type=int, choices=sorted(REVISION_SOURCES),
                        help="revision that the flow folder holds (2 for build/eco, 4 for the derivative, else 1)")
    parser.add_argument("--own", type=Path, help="results of the own checks (build/own, build/own_rev2 for revision 2)")
    parser.add_argument("--checkout", type=Path,
                        help="checkout whose RTL and benches are run (build/rev2/src, the patched copy, for revision 2)")


def parse_layout(parser):
    """Arguments with the revision and the results folder filled in from the flow folder"""
    args = parser.parse_args()
    if args.revision is None:
        args.revision = revision_of(args.flow)
    if args.own is None:
        args.own = revised(OWN, args.revision)
    if args.checkout is None:
        args.checkout = PATCHED_CHECKOUT.get(args.revision, ROOT)
    return args


def revision_of(flow):
    """Revision 2 is laid out in build/eco, the derivative in build/wombat4/flow, the compact die in
    build/wombat4_compact/flow, Wombat-DSA-4LP in build/wombat4_lp/flow, and every other flow folder
    holds release 1.0"""
    flow = Path(flow).resolve()
    levels = {ECO_FLOW.resolve(): 2, DERIVATIVE_FLOW.resolve(): 4, COMPACT_FLOW.resolve(): 5,
              LOW_POWER_FLOW.resolve(): 6}
    return levels.get(flow, 1)


def revised(path, revision):
    """The revision's own copy of a release 1.0 file or folder (build/own_rev2, doc/bank_paths_wombat4.rst)"""
    path = Path(path)
    return path.with_name(f"{path.stem}{REVISION_SUFFIXES[revision]}{path.suffix}")


def layout_stamp(revision):
    """Last commit that changed the revision's layout sources, marked when they have local changes.

    Committing the package or a generated page leaves this unchanged, so
    the committed copies stay equal to a rebuild of the same sources.
    """
    sources = REVISION_SOURCES[revision]
    words = []
    for command in (["log", "-1", "--format=%h", "--", *sources], ["status", "--porcelain", "--", *sources]):
        result = subprocess.run(["git", *command], cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"git {command[0]}: {result.stderr.strip()}")
        words.append(result.stdout.strip())
    commit, changed = words
    if not commit:
        raise RuntimeError(f"no commit changed {' '.join(sources)}")
    return commit + (" with local changes" if changed else "")


def git_state():
    """The commit of the checkout, marked when the flow or design has local changes"""
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "rtl", "constraints", "flow", "tools"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    return commit + (" with local changes" if changed else "")
