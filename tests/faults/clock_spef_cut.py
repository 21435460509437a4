#!/usr/bin/env python3
# ============================================================================
# clock_spef_cut.py -- deliberate test bug: leaf clock nets lose parasitics
# ============================================================================

# Rewrites every SPEF of a parasitics folder without the nets that reach a
# flip-flop's CLK pin, as if the extractor had skipped the clock tree.

import os
import re
import sys

folder = sys.argv[1]
NET = re.compile(r"^\*D_NET .*?^\*END\s*$\n?", re.M | re.S)
CLOCK = re.compile(r"^\*I \S+:CLK I ", re.M)
count = 0
for name in sorted(os.listdir(folder)):
    if not name.endswith(".spef"):
        continue
    path = os.path.join(folder, name)
    with open(path) as handle:
        text = handle.read()
    removed = sum(1 for match in NET.finditer(text) if CLOCK.search(match.group()))
    text = NET.sub(lambda match: "" if CLOCK.search(match.group()) else match.group(), text)
    if removed == 0:
        sys.exit("no clock net in %s" % path)
    with open(path, "w") as handle:
        handle.write(text)
    print("removed %d clock nets from %s" % (removed, name))
    count += 1
if count == 0:
    sys.exit("no SPEF in %s" % folder)
