#!/usr/bin/env python3
# ============================================================================
# ir_drop_over.py -- deliberate test bug: a supply drops over the budget
# ============================================================================

# Rewrites the IR report of the power net in a sign-off output folder with
# a worst-case drop of 3.1% of its supply, above the whole budget of 3%
# whatever the other level's share.

import os
import re
import sys

reports = os.path.join(sys.argv[1], "ir")
power = None
for name in sorted(os.listdir(reports)):
    if not name.endswith(".log"):
        continue
    path = os.path.join(reports, name)
    with open(path) as handle:
        supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", handle.read(), re.M)
    if supply and float(supply.group(1)) > 0:
        power = (path, float(supply.group(1)))
if power is None:
    sys.exit("no IR report of a power net in %s" % reports)

path, supply = power
with open(path) as handle:
    text = handle.read()
text, changed = re.subn(r"^(Worstcase IR drop\s*:\s*)\S+", lambda match: "%s%.2e" % (match.group(1), 0.031 * supply),
                        text, count=1, flags=re.M)
if not changed:
    sys.exit("no worst-case drop in %s" % path)
with open(path, "w") as handle:
    handle.write(text)
print("set the worst-case drop in %s to %.1f mV" % (path, 31.0 * supply))
