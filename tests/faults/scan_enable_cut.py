#!/usr/bin/env python3
# ============================================================================
# scan_enable_cut.py -- deliberate test bug: one scan flop loses scan enable
# ============================================================================

# Copies a stitched netlist and ties the SCE pin of one scan flop low. The
# chain still traces through SCD and Q, so only the shift simulation sees
# that the flop captures functional data in place of the chain.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"sky130_fd_sc_hd__sdf\w+\s+[^;]*?(\.SCE\([^()]*\))", text))
if len(flops) < 2:
    sys.exit("no scan flops in %s" % source)
victim = flops[len(flops) // 2]
text = text[:victim.start(1)] + ".SCE(1'b0)" + text[victim.end(1):]

with open(target, "w") as handle:
    handle.write(text)
print("tied SCE low on scan flop %d of %d" % (len(flops) // 2, len(flops)))
