#!/usr/bin/env python3
# ============================================================================
# eco_frozen_except.py -- the ECO sign-off's list of removed frozen cells
# ============================================================================
"""Write the [frozen] except list of signoff/rae_top_eco.toml.

eco/eco.tcl removes the gates of the replaced cones that drive nothing
once the change is made, and names each in build/eco/reports/removed.txt.
The frozen check counts a removed cell, so each is listed by name. The
names follow the frozen top's netlist, so the list is written again
whenever the change is applied to a new top.

    eco_frozen_except.py REMOVED_TXT TOML
"""
import re
import sys


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    removed_path, toml_path = sys.argv[1:]
    with open(removed_path) as handle:
        names = sorted({line.strip() for line in handle if line.strip()}, key=natural)
    if not names:
        sys.exit(f"eco_frozen_except: {removed_path} names no cell")
    for name in names:
        if not re.fullmatch(r"[A-Za-z0-9_.$\\\[\]]+", name):
            sys.exit(f"eco_frozen_except: unexpected cell name {name!r}")
    with open(toml_path) as handle:
        text = handle.read()
    width = max(len(name) for name in names) + 3
    rows = []
    for start in range(0, len(names), 6):
        cells = [f'"{name}",'.ljust(width) for name in names[start:start + 6]]
        rows.append("    " + " ".join(cells).rstrip())
    block = "except = [\n" + "\n".join(rows) + "\n]"
    new, count = re.subn(r"(?ms)^except = \[\n.*?^\]", lambda _: block, text)
    if count != 1:
        sys.exit(f"eco_frozen_except: {toml_path} has {count} except lists, not one")
    with open(toml_path, "w") as handle:
        handle.write(new)
    print(f"eco_frozen_except: {len(names)} removed cells listed in {toml_path}")


if __name__ == "__main__":
    main()
