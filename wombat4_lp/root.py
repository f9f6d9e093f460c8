#!/usr/bin/env python3
"""Run folder of Wombat-DSA-4LP"""

import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The compact die's run folder, with this level's settings and scripts
# layered last
spec = importlib.util.spec_from_file_location("compact_root", ROOT / "wombat4_compact" / "root.py")
compact_root = importlib.util.module_from_spec(spec)
spec.loader.exec_module(compact_root)
compact_root.__doc__ = __doc__
compact_root.LINKED = [*compact_root.LINKED, "wombat4_lp"]
compact_root.LAYERS = [*compact_root.LAYERS, "wombat4_lp"]

if __name__ == "__main__":
    compact_root.main()
