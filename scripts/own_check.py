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
TOOLS = ROOT / "tools" / "tools.mk"
ROUTED_NETLIST = FLOW / "views" / "wombat.v"
ROUTED_DEF = FLOW / "final" / "wombat.def"
ROUTED_SPEF = FLOW / "views" / "wombat.spef"
FUNC_SDC = ROOT / "constraints" / "wombat_func.sdc"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"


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
    for line in TOOLS.read_text().splitlines():
        match = re.match(r"^([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    if variable not in settings:
        raise KeyError(f"{variable} is not set in {shown(TOOLS)}")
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


def git_state():
    """The commit of the checkout, marked when the flow or design has local changes"""
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "rtl", "constraints", "flow", "tools"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    return commit + (" with local changes" if changed else "")
