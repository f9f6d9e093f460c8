#!/usr/bin/env python3
"""GDS merge, seal ring and fill of the derivative"""

import importlib.util
from pathlib import Path

RELEASE = Path(__file__).resolve().parents[2] / "flow" / "gds.py"

# Release 1.0's script, with one fill pattern more
spec = importlib.util.spec_from_file_location("release_gds", RELEASE)
gds = importlib.util.module_from_spec(spec)
spec.loader.exec_module(gds)

# Metal3 also takes 1.0 um squares in what its 1.4 um squares leave, as
# Metal1 and Metal2 do. On the 2,430 um die the 800 um window at (1200,
# 1200), which the keep-out reaches, held 24.98% of Metal3 with the
# release's pattern, against the 25% minimum (runs/wombat4_signoff.rst).
gds.METAL_FILL[30] = [(1.4, 2.0), (1.0, 1.5)]

if __name__ == "__main__":
    gds.main()
