#!/usr/bin/env python3
"""GDS merge, seal ring and fill of the compact die"""

import importlib.util
from pathlib import Path

DERIVATIVE = Path(__file__).resolve().parents[2] / "wombat4" / "flow" / "gds.py"

# Wombat-DSA-4's script, with a wider GatPoly bar in the front-end fill
spec = importlib.util.spec_from_file_location("derivative_gds", DERIVATIVE)
derivative = importlib.util.module_from_spec(spec)
spec.loader.exec_module(derivative)
gds = derivative.gds

# The pad ring takes a larger share of the 2,240 um die, so the release's
# 1.6 um bar left GatPoly at 13.53% of the die against the 15% minimum
# (GFil.g). A 2.4 um bar keeps 0.4 um of Activ fill on each side and 2.2 um
# between bars.
gds.FRONT_FILL["poly"] = (0.0, 0.4, 3.7, 2.8)

if __name__ == "__main__":
    gds.main()
