#!/usr/bin/env python3
# ============================================================================
# ir_sum.py -- static IR drop of both levels added per supply
# ============================================================================

import argparse
import json
import os
import re
import sys

BLOCK = re.compile(r"^#+ IR report #+$(.*?)^#+$", re.M | re.S)
REPORT = {
    "net": re.compile(r"^Net\s*:\s*(\S+)\s*$", re.M),
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M),
    "drop": re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$", re.M),
}


def fail(message):
    print("FAIL ir_sum: %s" % message)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Add the worst static drop of each level per supply.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level and its sign-off output folder; give every level")
    parser.add_argument("--limit-pct", type=float, required=True)
    return parser.parse_args()


def number(text, what, path):
    try:
        return float(text)
    except ValueError:
        fail("%s '%s' in %s is not a number" % (what, text, path))


def level_drops(name, folder):
    """{supply: (drop in volts, supply in volts)} from one sign-off run's IR reports."""
    summary = os.path.join(folder, "report.json")
    if not os.path.isfile(summary):
        fail("%s has no sign-off run at %s" % (name, folder))
    with open(summary) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            fail("%s is not readable: %s" % (summary, error))
    if report.get("name") != name:
        fail("%s is the run of %s, not of %s" % (summary, report.get("name"), name))
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status not in ("pass", "fail"):
        fail("the ir check of %s did not run to a result in %s (status %s)" % (name, folder, status))

    reports = os.path.join(folder, "ir")
    logs = sorted(entry for entry in os.listdir(reports) if entry.endswith(".log")) if os.path.isdir(reports) else []
    if not logs:
        fail("%s has no IR report in %s" % (name, reports))
    drops = {}
    for entry in logs:
        path = os.path.join(reports, entry)
        with open(path) as handle:
            blocks = BLOCK.findall(handle.read())
        if len(blocks) != 1:
            fail("%s holds %d IR reports, expected one" % (path, len(blocks)))
        found = {key: pattern.findall(blocks[0]) for key, pattern in REPORT.items()}
        if any(len(values) != 1 for values in found.values()):
            fail("the IR report in %s lacks its net, supply voltage or worst-case drop" % path)
        net = found["net"][0]
        if net in drops:
            fail("%s reports %s twice" % (name, net))
        drops[net] = (number(found["drop"][0], "drop", path), number(found["supply"][0], "supply voltage", path))
    return drops


def main():
    options = arguments()
    levels = []
    for text in options.level:
        name, _, folder = text.partition("=")
        if not name or not folder:
            fail("--level takes NAME=FOLDER, not '%s'" % text)
        levels.append((name, folder))
    if len(levels) < 2:
        fail("the drops of at least two levels are needed")

    drops = {name: level_drops(name, folder) for name, folder in levels}
    supplies = sorted(drops[levels[0][0]])
    for name, _ in levels:
        print("%s: %s" % (name, ", ".join("%s %.3f mV" % (net, drop * 1e3)
                                          for net, (drop, _) in sorted(drops[name].items()))))
        if sorted(drops[name]) != supplies:
            fail("%s reports the supplies %s, %s reports %s"
                 % (name, " ".join(sorted(drops[name])), levels[0][0], " ".join(supplies)))

    # A ground net's report names 0 V, so every drop is taken against the
    # level's power supply. Both levels are judged at the typical corner.
    rails = {}
    for name, _ in levels:
        rails[name] = max(volts for _, volts in drops[name].values())
        if rails[name] <= 0:
            fail("no IR report of %s names a supply voltage" % name)
    if len({round(volts, 3) for volts in rails.values()}) != 1:
        fail("the levels were judged at different supply voltages: %s"
             % ", ".join("%s %.3f V" % item for item in sorted(rails.items())))
    supply = rails[levels[0][0]]

    failed = 0
    worst = None
    for net in supplies:
        total = sum(drops[name][net][0] for name, _ in levels)
        percent = 100.0 * total / supply
        print("FIGURE ir_sum_%s_mv  %.3f" % (net, total * 1e3))
        print("FIGURE ir_sum_%s_pct %.4f" % (net, percent))
        if percent > options.limit_pct:
            print("FAIL ir_sum: %s drops %.3f mV (%.2f%% of %.2f V) across both levels, above %.1f%%"
                  % (net, total * 1e3, percent, supply, options.limit_pct))
            failed += 1
        if worst is None or percent > worst[1]:
            worst = (net, percent, supply)
    if failed:
        sys.exit(1)
    print("PASS ir_sum: worst %s at %.4f%% of %.2f V across %s, within %.1f%%"
          % (worst[0], worst[1], worst[2], " and ".join(name for name, _ in levels), options.limit_pct))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("stopped by %s: %s" % (type(error).__name__, error))
