#!/usr/bin/env python3
# ============================================================================
# control_x.py -- four-state netlist run for unknown control outputs
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

CONTROL = re.compile(r"(valid|ready|ack)$")
PERIODS_NS = {"clk": 13.333, "fe_clk": 61.094}


def fail(message):
    print("FAIL control_x: %s" % message)
    sys.exit(1)


def arguments():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", required=True, help="synthesized or final netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="FILE",
                        help="netlist of a hardened block in the level")
    parser.add_argument("--cell-models", default=os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/verilog"))
    parser.add_argument("--macro-models", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                               "sky130_sram_models.v"))
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--run-cycles", type=int, default=3000, help="cycles after reset is released")
    parser.add_argument("--settle-cycles", type=int, default=4,
                        help="cycles after reset is asserted before outputs are judged")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def require(path, what):
    if not path or not os.path.isfile(path):
        fail("%s not found: %s" % (what, path))


def quiet_value(name):
    # Ready inputs are held high, so that a held-off output path shows too.
    if name.endswith("ready"):
        return "1'b1"
    return "'0"


def testbench(top, controls, resets, options, path):
    clocks = [name for name in PERIODS_NS if top.ports.get(name) == "input"]
    if "clk" not in clocks:
        fail("%s has no clk input" % top.name)
    lines = ["`timescale 1ns/1ps", "module control_x_tb;"]
    connections = []
    for name in top.port_order:
        width = top.width(name)
        declared = "[%d:0] " % (width - 1) if width > 1 else ""
        if top.ports[name] == "input":
            value = "1'b0" if name in clocks or name in resets else quiet_value(name)
            lines.append("  reg %s%s = %s;" % (declared, name, value))
        else:
            lines.append("  wire %s%s;" % (declared, name))
        connections.append(".%s(%s)" % (name, name))
    lines.append("  %s dut (%s);" % (top.name, ", ".join(connections)))
    for clock in clocks:
        lines.append("  always #%.4f %s = ~%s;" % (PERIODS_NS[clock] / 2.0, clock, clock))

    # judge at every falling edge of clk once reset has acted
    watched = " | ".join("(^%s === 1'bx)" % name for name in controls)
    lines += [
        "  reg judging = 1'b0;",
        "  integer samples = 0;",
        "  integer unknown = 0;",
        "  always @(negedge clk) if (judging) begin",
        "    samples = samples + 1;",
        "    if (%s) begin" % watched,
        "      unknown = unknown + 1;",
        "      if (unknown <= 10)",
        "        $display(\"UNKNOWN at %%t:%s\", $realtime%s);"
        % ("".join(" %s=%%b" % name for name in controls), "".join(", %s" % name for name in controls)),
        "    end",
        "  end",
        "  initial begin",
        "    $timeformat(-9, 1, \" ns\", 10);",
    ]
    lines += ["    %s = 1'b0;" % reset for reset in resets]
    lines += [
        "    repeat (%d) @(posedge clk);" % options.settle_cycles,
        "    judging = 1'b1;",
        "    repeat (%d) @(posedge clk);" % (options.reset_cycles - options.settle_cycles),
    ]
    lines += ["    %s = 1'b1;" % reset for reset in resets]
    lines += [
        "    repeat (%d) @(posedge clk);" % options.run_cycles,
        "    $display(\"SAMPLES %0d UNKNOWN %0d\", samples, unknown);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, cwd, timeout):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("%s timed out after %d s (see %s)" % (command[0], timeout, log))
    if result.returncode != 0:
        fail("%s exited with %d (see %s)" % (command[0], result.returncode, log))
    return time.time() - started


def main():
    options = arguments()
    require(options.netlist, "netlist")
    for block in options.block:
        require(block, "block netlist")
    primitives = os.path.join(options.cell_models, "primitives.v")
    cells = os.path.join(options.cell_models, "sky130_fd_sc_hd.v")
    require(primitives, "kit primitives")
    require(cells, "kit cell models")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)
    if options.settle_cycles >= options.reset_cycles:
        fail("reset must last longer than the settling time")

    work = os.path.abspath(options.work or os.path.join("build", "checks", options.top, "control_x"))
    os.makedirs(work, exist_ok=True)

    try:
        design = verilog_netlist.read([options.netlist] + options.block)
    except (verilog_netlist.NetlistError, OSError) as error:
        fail(str(error))
    if options.top not in design:
        fail("top module %s not in %s" % (options.top, options.netlist))
    top = design[options.top]
    controls = [name for name in top.port_order if top.ports[name] == "output" and CONTROL.search(name)]
    resets = [name for name in top.port_order if top.ports[name] == "input" and name.endswith("rst_n")]
    if not controls:
        fail("%s has no valid, ready or ack output" % options.top)
    if not resets:
        fail("%s has no reset input" % options.top)
    print("netlists: %s" % " ".join([options.netlist] + options.block))
    print("control outputs: %s" % " ".join(controls))
    print("resets: %s" % " ".join(resets))

    # every macro needs a model
    require(options.macro_models, "macro models")
    with open(options.macro_models) as handle:
        modelled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    used = {cell for module in design.values() for cell, _, _ in module.instances}
    for cell in sorted(used):
        if cell in design or cell.startswith("sky130_fd_sc_hd__"):
            continue
        if cell not in modelled:
            fail("no model for macro %s in %s" % (cell, options.macro_models))
    macros = [options.macro_models]

    bench = os.path.join(work, "control_x_tb.v")
    testbench(top, controls, resets, options, bench)
    binary = os.path.join(work, "control_x.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", binary,
                       "-s", "control_x_tb", primitives, cells] + macros + \
                      [os.path.abspath(options.netlist)] + [os.path.abspath(block) for block in options.block] + [bench]
    seconds = run(compile_command, os.path.join(work, "iverilog.log"), work, options.timeout)
    print("iverilog: %.0f s" % seconds)
    log = os.path.join(work, "sim.log")
    seconds = run(["vvp", "-n", binary], log, work, options.timeout)
    print("simulation: %.0f s" % seconds)

    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("UNKNOWN"):
            print(line)
    summary = re.search(r"^SAMPLES (\d+) UNKNOWN (\d+)$", text, re.M)
    if not summary:
        fail("no summary line in %s" % log)
    samples, unknown = int(summary.group(1)), int(summary.group(2))
    expected = options.reset_cycles - options.settle_cycles + options.run_cycles
    print("FIGURE control_x_samples %d" % samples)
    print("FIGURE control_x_unknown %d" % unknown)
    if samples < expected - 1:
        fail("only %d of %d cycles were judged" % (samples, expected))
    if unknown:
        fail("a control output of %s was unknown in %d of %d cycles after reset" % (options.top, unknown, samples))
    print("PASS control_x: %s outputs %s known in all %d cycles after reset"
          % (options.top, ", ".join(controls), samples))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("stopped by %s: %s" % (type(error).__name__, error))
