#!/usr/bin/env python3
# ============================================================================
# partition_clock_late.py -- deliberate test bug: one partition clocked late
# ============================================================================

# Rewrites every SPEF of the top's parasitics folder with the resistance of
# the net into one partition's clock pin raised a thousandfold, and to at
# least 200 kohm a resistor, so that the registers of that copy arrive well
# after the top registers facing them. Run T17c's clkbuf_16 stood next to
# the pin on 40 ohm, which a thousandfold moved by under 0.1 ns.

import os
import re
import sys

folder = sys.argv[1]
instance = sys.argv[2] if len(sys.argv) > 2 else "u_corr3"
SCALE = 1000.0
FLOOR_OHM = 200e3
count = 0
for name in sorted(os.listdir(folder)):
    if not name.endswith(".spef"):
        continue
    path = os.path.join(folder, name)
    with open(path) as handle:
        text = handle.read()
    mapped = re.search(r"^(\*\d+) %s$" % re.escape(instance), text, re.M)
    key = mapped.group(1) if mapped else instance
    nets = [match for match in re.finditer(r"^\*D_NET .*?^\*END\s*$", text, re.M | re.S)
            if re.search(r"^\*I %s:clk I " % re.escape(key), match.group(), re.M)]
    if len(nets) != 1:
        sys.exit("%d nets reach %s/clk in %s" % (len(nets), instance, path))
    net = nets[0]
    head, resistors = net.group().split("*RES", 1)
    unit = re.search(r"^\*R_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    ohms = float(unit.group(1)) * {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}[unit.group(2).upper()] if unit else 1.0
    floor = FLOOR_OHM / ohms
    resistors, changed = re.subn(r"^(\d+ \S+ \S+ )(\S+)[ \t]*$",
                                 lambda line: "%s%g" % (line.group(1), max(float(line.group(2)) * SCALE, floor)),
                                 resistors, flags=re.M)
    if changed == 0:
        sys.exit("no resistor of the net into %s/clk found in %s" % (instance, path))
    text = text[:net.start()] + head + "*RES" + resistors + text[net.end():]
    with open(path, "w") as handle:
        handle.write(text)
    print("raised the resistance into %s/clk in %s" % (instance, name))
    count += 1
if count == 0:
    sys.exit("no SPEF in %s" % folder)
