#!/usr/bin/env python3
# ============================================================================
# spef_units.py -- deliberate test bug: parasitics read in the wrong units
# ============================================================================

# Rewrites every SPEF of a sign-off output folder with its capacitance unit
# scaled by twenty, as if the extractor had written the wrong unit.

import os
import re
import sys

folder = os.path.join(sys.argv[1], "parasitics")
count = 0
for name in sorted(os.listdir(folder)):
    if not name.endswith(".spef"):
        continue
    path = os.path.join(folder, name)
    with open(path) as handle:
        text = handle.read()
    text, changed = re.subn(r"^\*C_UNIT\s+(\S+)\s+(\w+)",
                            lambda match: "*C_UNIT %g %s" % (float(match.group(1)) * 20, match.group(2)),
                            text, count=1, flags=re.M)
    if not changed:
        sys.exit("no *C_UNIT in %s" % path)
    with open(path, "w") as handle:
        handle.write(text)
    count += 1
if count == 0:
    sys.exit("no SPEF in %s" % folder)
print("scaled the capacitance unit of %d SPEF files" % count)
