#!/usr/bin/env python3
"""Copy a module without its concurrent assertions"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
stripped, count = re.subn(r"^\s*\w+:\s*assert property\b.*?;\s*$", "", text, flags=re.M | re.S)
if "assert property" in stripped:
    sys.exit(f"strip_assertions: FAIL an assertion in {source} was not removed")
open(target, "w").write(stripped)
print(f"strip_assertions: {source}: {count} assertions removed", flush=True)
