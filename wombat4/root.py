#!/usr/bin/env python3
"""Run folder of the derivative: links to the checkout's constraints,
tools, scripts and Makefile, the derivative's RTL, a flow folder whose
settings are release 1.0's followed by those of wombat4/settings, and
build/flow leading to the derivative's flow folder"""

import argparse
import os
import shutil
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LINKED = ["Makefile", "constraints", "tools", "scripts", "eco", "wombat4"]


def link(target, name):
    """An absolute link, written afresh before each use, so that a copy of the checkout links to itself"""
    if name.is_symlink() or name.is_file():
        name.unlink()
    elif name.is_dir():
        shutil.rmtree(name)
    name.parent.mkdir(parents=True, exist_ok=True)
    os.symlink(Path(target).absolute(), name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True, help="run folder to write")
    parser.add_argument("--flow", type=Path, required=True, help="the derivative's flow folder")
    parser.add_argument("--rtl", type=Path, required=True, help="the derivative's RTL folder")
    args = parser.parse_args()
    root = args.root.absolute()
    root.mkdir(parents=True, exist_ok=True)
    for name in LINKED:
        link(ROOT / name, root / name)
    link(args.rtl.absolute(), root / "rtl")
    args.flow.absolute().mkdir(parents=True, exist_ok=True)
    link(args.flow.absolute(), root / "build" / "flow")

    # Release 1.0's flow scripts, and its settings with the derivative's after them
    flow = root / "flow"
    if flow.is_symlink() or flow.is_file():
        flow.unlink()
    elif flow.exists():
        shutil.rmtree(flow)
    (flow / "settings").mkdir(parents=True)
    # A script of wombat4/flow stands in for release 1.0's of the same name
    scripts = {path.name: path for path in (ROOT / "wombat4" / "flow").glob("*")}
    for path in sorted((ROOT / "flow").iterdir()):
        if path.name != "settings":
            link(scripts.pop(path.name, path), flow / path.name)
    if scripts:
        raise SystemExit(f"wombat4 root: no release 1.0 script for {', '.join(sorted(scripts))}")
    # Keep release 1.0's scripts beside those that stand in for them
    for path in sorted((ROOT / "wombat4" / "flow").glob("*")):
        link(ROOT / "flow" / path.name, flow / "release" / path.name)
    own = {path.name: path for path in (ROOT / "wombat4" / "settings").glob("*.tcl")}
    for path in sorted((ROOT / "flow" / "settings").iterdir()):
        if path.name in own:
            text = path.read_text() + "\n# Derivative Wombat-DSA-4 (wombat4/settings)\n" + own.pop(path.name).read_text()
            (flow / "settings" / path.name).write_text(text)
        else:
            link(path, flow / "settings" / path.name)
    if own:
        raise SystemExit(f"wombat4 root: no release 1.0 settings for {', '.join(sorted(own))}")
    print(f"wombat4 root: {root} with {args.rtl} and {args.flow}")


if __name__ == "__main__":
    main()
