#!/usr/bin/env python3
# ============================================================================
# clock_gates_open.py -- deliberate test bug: clock gates held open
# ============================================================================

# clock_gates_open.py SOURCE TARGET [PATTERN]
#
# Copies a netlist with the enable of each integrated clock gate whose
# instance name matches PATTERN (a regular expression; every gate if none is
# given) tied high, so that its clock runs in idle as at full load.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(sys.argv[3]) if len(sys.argv) > 3 else None
with open(source) as handle:
    text = handle.read()

gates = [gate for gate in
         re.finditer(r"sky130_fd_sc_hd__s?dlclkp_\d+\s+(\\?\S+)\s*\([^;]*?(\.GATE\([^()]*\))", text)
         if pattern is None or pattern.search(gate.group(1))]
if not gates:
    sys.exit("no clock gate%s in %s" % (" matching %s" % sys.argv[3] if pattern else "", source))
for gate in reversed(gates):
    text = text[:gate.start(2)] + ".GATE(1'b1)" + text[gate.end(2):]

with open(target, "w") as handle:
    handle.write(text)
print("tied the enable of %d clock gates high" % len(gates))
