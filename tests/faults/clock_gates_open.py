#!/usr/bin/env python3
# ============================================================================
# clock_gates_open.py -- deliberate test bug: every clock gate held open
# ============================================================================

# Copies a netlist with the enable of every integrated clock gate tied high,
# so that idle clocks run as at full load.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

gates = list(re.finditer(r"sky130_fd_sc_hd__s?dlclkp_\d+\s+[^;]*?(\.GATE\([^()]*\))", text))
if not gates:
    sys.exit("no clock gate in %s" % source)
for gate in reversed(gates):
    text = text[:gate.start(1)] + ".GATE(1'b1)" + text[gate.end(1):]

with open(target, "w") as handle:
    handle.write(text)
print("tied the enable of %d clock gates high" % len(gates))
