#!/usr/bin/env python3
# ============================================================================
# reset_cut.py -- deliberate test bug: no flop sees the reset
# ============================================================================

# Copies a netlist with the reset pin of every flop tied inactive, so that
# the control state starts unknown and stays so in a four-state run.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

text, count = re.subn(r"\.(RESET_B|SET_B)\(([^()]*)\)", r".\1(1'b1)", text)
if count == 0:
    sys.exit("no flop with a reset in %s" % source)

with open(target, "w") as handle:
    handle.write(text)
print("tied %d reset pins inactive" % count)
