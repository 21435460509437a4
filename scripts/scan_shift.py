#!/usr/bin/env python3
# ============================================================================
# scan_shift.py -- scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
LATCH = re.compile(r"__dl[a-z]*_\d+$")
KIT_CELL = re.compile(r"^sky130_fd_sc_hd__")
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(tap|fill|decap|diode)")


def fail(message):
    print("FAIL scan_shift: %s" % message)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True, help="stitched netlist or database (.odb) of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="FILE",
                        help="stitched netlist or database of a hardened block in the level")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--clock", action="append", default=None,
                        help="clock port (default: clk and fe_clk where present)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--high", action="append", default=None,
                        help="input held at 1 (default: scan_en, scan_mode and every *rst_n)")
    parser.add_argument("--pattern", type=int, default=160, help="pattern bits beyond the longest chain")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def require(path, what):
    if not path or not os.path.isfile(path):
        fail("%s not found: %s" % (what, path))


# ----------------------------------------------------------------------------
# Netlists and models
# ----------------------------------------------------------------------------

def database_netlist(path, work, label):
    """Writes the netlist of a database, which the flow keeps only as .odb."""
    if not path.endswith(".odb"):
        return path
    if shutil.which("openroad") is None:
        fail("openroad not found")
    netlist = os.path.join(work, "%s.v" % label)
    script = os.path.join(work, "%s.tcl" % label)
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (os.path.abspath(path), netlist))
    log = os.path.join(work, "%s.log" % label)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail("openroad could not write the netlist of %s (see %s)" % (path, log))
    return netlist


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, flat, cells, scan_out, chains):
        self.flat = flat
        self.cells = cells
        self.sinks = {}
        self.outputs = {}
        for index, (path, cell, pins) in enumerate(flat.leaves):
            directions = cells[cell].ports
            for pin, nets in pins.items():
                if directions.get(pin) != "input":
                    continue
                for net in nets:
                    self.sinks.setdefault(flat.net(net), []).append((index, pin))
        for bit in range(chains):
            self.outputs[flat.net("%s[%d]" % (scan_out, bit))] = bit

    def kind(self, cell):
        ports = self.cells[cell].ports
        if "SCD" in ports and "SCE" in ports:
            return "flop"
        if LATCH.search(cell) and "D" in ports:
            return "latch"
        if BUFFER.search(cell):
            return "buffer"
        if INVERTER.search(cell):
            return "inverter"
        return "other"

    def output_net(self, index, names):
        pins = self.flat.leaves[index][2]
        for name in names:
            if name in pins and pins[name]:
                return self.flat.net(pins[name][0]), name
        return None, None

    def continuations(self, net, parity, depth=0):
        found = []
        if net in self.outputs:
            found.append(("out", self.outputs[net], parity))
        for index, pin in self.sinks.get(net, []):
            cell = self.flat.leaves[index][1]
            kind = self.kind(cell)
            if kind == "flop" and pin == "SCD":
                found.append(("flop", index, parity))
            elif kind == "latch" and pin == "D":
                found.append(("latch", index, parity))
            elif kind in ("buffer", "inverter") and pin == "A" and depth < 64:
                output, _ = self.output_net(index, ["X", "Y"])
                if output is not None:
                    found += self.continuations(output, parity ^ (kind == "inverter"), depth + 1)
        return found

    def trace(self, start):
        net = self.flat.net(start)
        parity = 0
        flops = []
        latches = []
        seen = set()
        while True:
            steps = self.continuations(net, parity)
            if not steps:
                return None, "ends at net %s with no scan flop or scan output" % net
            if len(steps) > 1:
                names = [self.describe(step) for step in steps[:4]]
                return None, "branches at net %s into %s" % (net, ", ".join(names))
            kind, target, parity = steps[0]
            if kind == "out":
                return {"out": target, "flops": flops, "latches": latches, "parity": parity}, None
            if target in seen:
                return None, "loops back to %s" % self.flat.leaves[target][0]
            seen.add(target)
            (flops if kind == "flop" else latches).append(target)
            output, pin = self.output_net(target, ["Q", "Q_N"])
            if output is None:
                return None, "%s has no connected output" % self.flat.leaves[target][0]
            if pin == "Q_N":
                parity ^= 1
            net = output

    def describe(self, step):
        kind, target, _ = step
        if kind == "out":
            return "scan output %d" % target
        return "%s (%s)" % (self.flat.leaves[target][0], self.flat.leaves[target][1])


def owner(path):
    return path.split("/")[0] if "/" in path else "top"


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(top, clocks, high, scan_in, scan_out, cycles, path):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name in top.port_order:
        direction = top.ports[name]
        width = top.width(name)
        declared = "[%d:0] " % (width - 1) if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name in high else "'0"
            lines.append("  reg %s%s = %s;" % (declared, name, value))
        else:
            lines.append("  wire %s%s;" % (declared, name))
        connections.append(".%s(%s)" % (name, name))
    width = top.width(scan_in)
    lines += [
        "  %s dut (%s);" % (top.name, ", ".join(connections)),
        "  reg [%d:0] pattern [0:%d];" % (width - 1, cycles - 1),
        "  integer cycle;",
        "  integer trace;",
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        "    trace = $fopen(\"shifted.txt\", \"w\");",
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      $fdisplay(trace, \"%%b\", %s);" % scan_out,
        "      %s = pattern[cycle];" % scan_in,
        "      #25;",
    ]
    lines += ["      %s = 1'b1;" % clock for clock in clocks]
    lines.append("      #25;")
    lines += ["      %s = 1'b0;" % clock for clock in clocks]
    lines += [
        "    end",
        "    $fclose(trace);",
        "    $display(\"SHIFT DONE\");",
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


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    options = arguments()
    require(options.netlist, "netlist")
    for block in options.block:
        require(block, "block netlist")
    require(options.liberty, "Liberty file")
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)

    work = os.path.abspath(options.work or os.path.join("build", "checks", options.top, "scan_shift"))
    os.makedirs(work, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    gate_models = os.path.join(here, "sky130_clock_gate.v")
    require(gate_models, "clock gate models")

    # read netlists and cell ports
    options.netlist = database_netlist(options.netlist, work, "level")
    options.block = [database_netlist(block, work, "block_%d" % index) for index, block in enumerate(options.block)]
    models = verilog_netlist.liberty_models(options.liberty, work)
    if models is None:
        fail("yosys could not write cell models from %s (see %s)" % (options.liberty, os.path.join(work, "cells.log")))
    try:
        cells = verilog_netlist.read([models, gate_models], ports_only=True)
        design = verilog_netlist.read([options.netlist] + options.block)
    except (verilog_netlist.NetlistError, OSError) as error:
        fail(str(error))
    if options.top not in design:
        fail("top module %s not in %s" % (options.top, options.netlist))
    # Scan chains never pass through a macro, so its outputs are left undriven.
    stubs = os.path.join(work, "stubs.v")
    macros = verilog_netlist.write_stubs(design, cells, stubs)
    for cell in macros:
        if KIT_CELL.match(cell) and not PHYSICAL.match(cell):
            fail("no model for kit cell %s" % cell)
    try:
        stub_ports = verilog_netlist.read([stubs], ports_only=True)
    except verilog_netlist.NetlistError as error:
        fail(str(error))
    cells.update(stub_ports)
    top = design[options.top]

    for port, direction in ((options.scan_in, "input"), (options.scan_out, "output")):
        if top.ports.get(port) != direction:
            fail("%s has no %s port %s" % (options.top, direction, port))
        if top.width(port) != options.chains:
            fail("%s is %d bits wide, expected %d chains" % (port, top.width(port), options.chains))
    clocks = options.clock or [name for name in ("clk", "fe_clk") if top.ports.get(name) == "input"]
    high = options.high or [name for name in top.ports
                            if top.ports[name] == "input"
                            and (name in ("scan_en", "scan_mode") or name.endswith("rst_n"))]
    for name in clocks + high:
        if top.ports.get(name) != "input":
            fail("%s has no input %s" % (options.top, name))
    print("netlists: %s" % " ".join([options.netlist] + options.block))
    print("clocks: %s" % " ".join(clocks))
    print("held high: %s" % " ".join(high))
    if macros:
        print("cells left as port stubs: %s" % " ".join(macros))

    # trace every chain
    try:
        flat = verilog_netlist.FlatDesign(design, options.top, lambda cell: cell in cells)
    except verilog_netlist.NetlistError as error:
        fail(str(error))
    missing = sorted({cell for _, cell, _ in flat.leaves if cell not in cells})
    if missing:
        fail("no model for %s" % ", ".join(missing[:5]))
    tracer = Tracer(flat, cells, options.scan_out, options.chains)
    chains = []
    errors = []
    for bit in range(options.chains):
        chain, error = tracer.trace("%s[%d]" % (options.scan_in, bit))
        if error:
            errors.append("chain %d %s" % (bit, error))
            chains.append(None)
            continue
        if chain["out"] != bit:
            errors.append("chain %d leaves on %s[%d]" % (bit, options.scan_out, chain["out"]))
        chains.append(chain)
        owners = {}
        for index in chain["flops"]:
            name = owner(flat.leaves[index][0])
            owners[name] = owners.get(name, 0) + 1
        split = ", ".join("%s %d" % item for item in sorted(owners.items()))
        print("chain %2d: %5d flops, %d lockup latches%s (%s)"
              % (bit, len(chain["flops"]), len(chain["latches"]),
                 ", inverting" if chain["parity"] else "", split))
    flop_total = sum(1 for _, cell, _ in flat.leaves if tracer.kind(cell) == "flop")
    stitched = sum(len(chain["flops"]) for chain in chains if chain)
    print("scan flops in the netlist: %d, on chains: %d" % (flop_total, stitched))
    if errors:
        for error in errors:
            print("FAIL scan_shift: %s" % error)
        sys.exit(1)
    if stitched != flop_total:
        fail("%d scan flops are on no chain" % (flop_total - stitched))

    # simulate the shift
    lengths = [len(chain["flops"]) for chain in chains]
    cycles = max(lengths) + options.pattern
    generator = random.Random(2024)
    pattern = [[generator.getrandbits(1) for _ in range(options.chains)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    testbench(top, clocks, high, options.scan_in, options.scan_out, cycles, os.path.join(work, "scan_shift_tb.sv"))

    sources = [os.path.join(work, "scan_shift_tb.sv"), models, gate_models, stubs,
               os.path.abspath(options.netlist)] + [os.path.abspath(block) for block in options.block]
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
             "--x-initial", "unique", "--top-module", "scan_shift_tb",
             "--build-jobs", "2", "--output-split", "20000", "--output-split-cfuncs", "2000",
             "--output-split-ctrace", "2000", "-CFLAGS", "-O1", "-Mdir", "obj", "-o", "scan_shift_sim"] + sources
    seconds = run(build, os.path.join(work, "verilator.log"), work, options.timeout)
    print("verilator build: %.0f s" % seconds)
    shifted_path = os.path.join(work, "shifted.txt")
    if os.path.exists(shifted_path):
        os.remove(shifted_path)
    seconds = run([os.path.join(work, "obj", "scan_shift_sim")], os.path.join(work, "sim.log"), work, options.timeout)
    print("simulation: %.0f s" % seconds)
    if not os.path.isfile(shifted_path):
        fail("simulation wrote no %s" % shifted_path)
    with open(shifted_path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != options.chains for row in rows):
        fail("%s has %d rows, expected %d of %d bits" % (shifted_path, len(rows), cycles, options.chains))
    observed = [[row[options.chains - 1 - bit] for bit in range(options.chains)] for row in rows]

    # compare each chain with its pattern
    failures = 0
    for bit, chain in enumerate(chains):
        length, parity = lengths[bit], chain["parity"]
        expected = lambda t, delay: str(pattern[t - delay][bit] ^ parity)
        intact = all(observed[t][bit] == expected(t, length) for t in range(length, cycles))
        delay = None
        for candidate in range(0, cycles - options.pattern + 1):
            if all(observed[t][bit] == expected(t, candidate) for t in range(candidate, cycles)):
                delay = candidate
                break
        print("FIGURE scan_chain_%d_length %d" % (bit, length))
        if not intact:
            failures += 1
            seen = "no alignment" if delay is None else "after %d cycles" % delay
            print("FAIL scan_shift: chain %d does not return the pattern after its %d flops (%s)"
                  % (bit, length, seen))
    print("FIGURE scan_chains %d" % options.chains)
    print("FIGURE scan_longest_chain %d" % max(lengths))
    print("FIGURE scan_flops %d" % flop_total)
    if failures:
        sys.exit(1)
    print("PASS scan_shift: %d chains of %s shift intact, longest %d flops"
          % (options.chains, options.top, max(lengths)))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("stopped by %s: %s" % (type(error).__name__, error))
