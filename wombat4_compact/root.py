#!/usr/bin/env python3
"""Run folder of the compact die"""

import argparse
import importlib.util
import shutil
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LINKED = ["Makefile", "constraints", "tools", "scripts", "eco", "wombat4", "wombat4_compact"]
# Folders whose settings and scripts are layered over release 1.0's, in order
LAYERS = ["wombat4", "wombat4_compact"]

spec = importlib.util.spec_from_file_location("wombat4_root", ROOT / "wombat4" / "root.py")
wombat4_root = importlib.util.module_from_spec(spec)
spec.loader.exec_module(wombat4_root)
link = wombat4_root.link


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True, help="run folder to write")
    parser.add_argument("--flow", type=Path, required=True, help="the compact die's flow folder")
    parser.add_argument("--rtl", type=Path, required=True, help="Wombat-DSA-4's RTL folder")
    args = parser.parse_args()
    root = args.root.absolute()
    root.mkdir(parents=True, exist_ok=True)
    for name in LINKED:
        link(ROOT / name, root / name)
    link(args.rtl.absolute(), root / "rtl")
    args.flow.absolute().mkdir(parents=True, exist_ok=True)
    link(args.flow.absolute(), root / "build" / "flow")

    # Start from release 1.0's flow folder
    flow = root / "flow"
    if flow.is_symlink() or flow.is_file():
        flow.unlink()
    elif flow.exists():
        shutil.rmtree(flow)
    (flow / "settings").mkdir(parents=True)
    scripts = {path.name: path for path in sorted((ROOT / "flow").iterdir()) if path.name != "settings"}
    settings = {path.name: [path.read_text()] for path in sorted((ROOT / "flow" / "settings").iterdir())}

    # Let each layer's scripts stand in for those of the same name, and
    # append its settings to release 1.0's file of the same name
    for layer in LAYERS:
        for path in sorted((ROOT / layer / "flow").glob("*")):
            if path.name not in scripts:
                raise SystemExit(f"wombat4_compact root: no release 1.0 script for {layer}/flow/{path.name}")
            scripts[path.name] = path
        for path in sorted((ROOT / layer / "settings").glob("*.tcl")):
            if path.name not in settings:
                raise SystemExit(f"wombat4_compact root: no release 1.0 settings for {layer}/settings/{path.name}")
            settings[path.name].append(f"\n# {layer}/settings\n" + path.read_text())
    for name, path in scripts.items():
        link(path, flow / name)
    for name, parts in settings.items():
        (flow / "settings" / name).write_text("".join(parts))

    # Keep release 1.0's scripts beside those that stand in for them
    for name, path in scripts.items():
        if path.parent != ROOT / "flow":
            link(ROOT / "flow" / name, flow / "release" / name)
    print(f"wombat4_compact root: {root} with {args.rtl} and {args.flow}")


if __name__ == "__main__":
    main()
