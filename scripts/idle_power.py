#!/usr/bin/env python3
# ============================================================================
# idle_power.py -- idle against full-load standard-cell power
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

HERE = os.path.dirname(os.path.abspath(__file__))
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(tap|fill|decap|diode)")
KIT_CELL = re.compile(r"^sky130_fd_sc_hd__")
NET_ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")


def fail(message):
    print("FAIL idle_power: %s" % message)
    sys.exit(1)


def arguments():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="Idle and full-load standard-cell power of the top and partitions.")
    parser.add_argument("--top", default="rae_top")
    parser.add_argument("--block", default="rae_corr", help="hardened block, or 'none'")
    parser.add_argument("--instances", default="u_corr0 u_corr1 u_corr2 u_corr3")
    parser.add_argument("--top-out", help="sign-off output folder of the top (final netlist and parasitics)")
    parser.add_argument("--block-out", help="sign-off output folder of the partition")
    parser.add_argument("--top-netlist", help="netlist of the top, without parasitics")
    parser.add_argument("--block-netlist", help="netlist of the partition, without parasitics")
    parser.add_argument("--corner", default="tt_025C_1v80")
    parser.add_argument("--sdc", default="constraints/rae_top.sdc")
    parser.add_argument("--bench", nargs="+", default=["rtl/rae_pkg.sv", "tb/rae_top_tb.sv"],
                        help="the testbench and the packages it imports, packages first")
    parser.add_argument("--bench-top", default="rae_top_tb")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--idle", default="+test=idle")
    parser.add_argument("--workload", default="+test=workload")
    parser.add_argument("--idle-window", default="idle_start_ns,idle_end_ns",
                        help="FIGURE names that open and close the idle window, or 'run' for the whole run")
    parser.add_argument("--workload-window", default="workload_start_ns,workload_end_ns")
    parser.add_argument("--period-ns", default="13.333")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--coverage-pct", type=float, default=95.0,
                        help="share of standard-cell pins that the simulation must annotate")
    parser.add_argument("--liberty", default=os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=7200)
    return parser.parse_args()


def require(path, what):
    if not path or not os.path.isfile(path):
        fail("%s not found: %s" % (what, path))


def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("%s timed out after %d s (see %s)" % (os.path.basename(command[0]), timeout, log))
    if result.returncode != 0:
        fail("%s exited with %d (see %s)" % (os.path.basename(command[0]), result.returncode, log))
    return time.time() - started


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def window_module(path, bench_top, dut):
    # Verilator's SAIF counts toggles from $dumpvars on, so the window is
    # opened by a late $dumpvars and closed by $finish.
    text = """`timescale 1ns/1ps
module power_window;
  %s bench ();
  string saif;
  real start_ns;
  real end_ns;
  initial begin
    if ($value$plusargs("saif=%%s", saif)) begin
      if (!$value$plusargs("saif_start_ns=%%f", start_ns)) start_ns = 0.0;
      if (!$value$plusargs("saif_end_ns=%%f", end_ns)) end_ns = 0.0;
      $dumpfile(saif);
      #(start_ns) $dumpvars(0, bench.%s);
      if (end_ns > start_ns) begin
        #(end_ns - start_ns) $display("POWER WINDOW CLOSED");
        $finish;
      end
    end
  end
endmodule
""" % (bench_top, dut)
    verilog_netlist.write_if_changed(path, text)


def figures(text):
    found = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)", text, re.M):
        found[name] = value
    return found


def simulate(options, binary, label, plusargs, window, work):
    saif = os.path.join(work, "%s.saif" % label)
    base = [binary] + plusargs.split() + ["+period_ns=%s" % options.period_ns]
    if window == "run":
        log = os.path.join(work, "%s.log" % label)
        seconds = run(base + ["+saif=%s" % saif], log, options.timeout)
        text = open(log).read()
        if not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
            fail("the %s run does not pass on the netlist (see %s)" % (label, log))
        start, end = 0.0, None
    else:
        opening, closing = window.split(",")
        log = os.path.join(work, "%s.window.log" % label)
        seconds = run(base, log, options.timeout)
        text = open(log).read()
        if not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
            fail("the %s run does not pass on the netlist (see %s)" % (label, log))
        found = figures(text)
        if opening not in found or closing not in found:
            fail("the %s run printed no FIGURE %s and %s (see %s)" % (label, opening, closing, log))
        start, end = float(found[opening]), float(found[closing])
        if end <= start:
            fail("the %s window is empty (%s to %s ns)" % (label, start, end))
        log = os.path.join(work, "%s.log" % label)
        seconds += run(base + ["+saif=%s" % saif, "+saif_start_ns=%f" % start, "+saif_end_ns=%f" % end],
                       log, options.timeout)
        if "POWER WINDOW CLOSED" not in open(log).read():
            fail("the %s run ended before its window closed (see %s)" % (label, log))
    print("%s run: %.0f s, window %.1f to %s ns" % (label, seconds, start, "end" if end is None else "%.1f" % end))
    require(saif, "activity of the %s run" % label)
    return saif, start, end


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def escape(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


def activity(saif, scope, leaves, cell_ports, start, end, path):
    """Writes one 'p PIN DENSITY DUTY' line per annotated standard-cell pin."""
    with open(saif) as handle:
        text = handle.read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)", text)
    if not duration or not timescale:
        fail("%s has no DURATION or TIMESCALE" % saif)
    unit = int(timescale.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[timescale.group(2)]
    if end is None:
        window = int(duration.group(1)) - start * 1e-9 / unit
    else:
        window = (end - start) * 1e-9 / unit
    if window <= 0:
        fail("%s covers no time" % saif)

    stack = []
    in_net = False
    written = 0
    pins = set()
    with open(path, "w") as out:
        for line in text.splitlines():
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(line[len("(INSTANCE "):])
                continue
            if line == "(NET":
                in_net = True
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                continue
            if not in_net:
                continue
            entry = NET_ENTRY.match(line)
            if not entry:
                if line.startswith("("):
                    fail("unreadable line in %s: %s" % (saif, line[:80]))
                continue
            names = tuple(stack[len(scope):])
            if tuple(stack[:len(scope)]) != scope or names not in leaves:
                continue
            cell = leaves[names]
            port = entry.group(1)
            if port not in cell_ports[cell]:
                continue
            high, toggles = int(entry.group(3)), int(entry.group(4))
            density = toggles / (window * unit)
            duty = min(1.0, high / window)
            pin = "/".join(escape(name) for name in names) + "/" + port
            out.write("p {%s} %.6g %.6g\n" % (pin, density, duty))
            pins.add((names, port))
            written += 1
    return written, pins


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    options = arguments()
    final = bool(options.top_out)
    blocks = options.block != "none"
    block_netlist = block_spef = None
    if final:
        top_netlist = os.path.join(options.top_out, "layout", "final.v")
        top_spef = os.path.join(options.top_out, "parasitics", "%s.spef" % options.corner)
        require(top_spef, "top parasitics")
        if blocks:
            if not options.block_out:
                fail("--top-out needs --block-out")
            block_netlist = os.path.join(options.block_out, "layout", "final.v")
            block_spef = os.path.join(options.block_out, "parasitics", "%s.spef" % options.corner)
            require(block_spef, "partition parasitics")
    else:
        top_netlist, block_netlist = options.top_netlist, options.block_netlist if blocks else None
        if not top_netlist or (blocks and not block_netlist):
            fail("give --top-out and --block-out, or --top-netlist and --block-netlist")
    require(top_netlist, "top netlist")
    if blocks:
        require(block_netlist, "partition netlist")
    netlists = [os.path.abspath(path) for path in (top_netlist, block_netlist) if path]
    for path in options.bench:
        require(path, "testbench file")
    require(options.sdc, "constraints")
    cell_liberty = os.path.join(options.liberty, "sky130_fd_sc_hd__%s.lib" % options.corner)
    require(cell_liberty, "standard cell Liberty")
    for tool in ("verilator", "yosys", "sta"):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)
    work = os.path.abspath(options.work or os.path.join("build", "checks", options.top, "idle_power"))
    os.makedirs(work, exist_ok=True)
    print("netlists: %s (%s)" % (", ".join(netlists), "extracted parasitics" if final else "no parasitics, an estimate"))

    # netlist leaves and their ports
    models = verilog_netlist.liberty_models(cell_liberty, work)
    if models is None:
        fail("yosys could not write cell models from %s" % cell_liberty)
    gate_models = os.path.join(HERE, "sky130_clock_gate.v")
    sram_models = os.path.join(HERE, "sky130_sram_models.v")
    try:
        cells = verilog_netlist.read([models, gate_models], ports_only=True)
        design = verilog_netlist.read(netlists)
        flat = verilog_netlist.FlatDesign(design, options.top, lambda cell: cell not in design)
    except (verilog_netlist.NetlistError, OSError) as error:
        fail(str(error))
    leaves = {}
    cell_ports = {}
    expected = set()
    for (path, cell, pins), names in zip(flat.leaves, flat.leaf_names):
        if not KIT_CELL.match(cell) or PHYSICAL.match(cell):
            continue
        if cell not in cells:
            fail("no model for %s" % cell)
        leaves[names] = cell
        cell_ports[cell] = set(cells[cell].ports)
        expected.update((names, pin) for pin in pins if pin in cell_ports[cell] and pins[pin])
    print("standard cells: %d, connected pins: %d" % (len(leaves), len(expected)))

    # physical cells have no function
    stubs = os.path.join(work, "stubs.v")
    with open(sram_models) as handle:
        modelled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    for cell in verilog_netlist.write_stubs(design, set(cells) | modelled, stubs):
        if not PHYSICAL.match(cell):
            fail("no model for %s" % cell)

    # netlist simulation of both runs
    wrapper = os.path.join(work, "power_window.sv")
    window_module(wrapper, options.bench_top, options.dut)
    binary = os.path.join(work, "obj", "power_sim")
    build = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
             "-Wno-COMBDLY", "--top-module", "power_window", "--build-jobs", "2", "--output-split", "20000", "--output-split-cfuncs", "2000",
             "--output-split-ctrace", "2000", "-CFLAGS", "-O1",
             "-Mdir", os.path.join(work, "obj"), "-o", "power_sim",
             ] + options.bench + [wrapper, models, gate_models, sram_models, stubs] + netlists
    # The netlist build takes most of an hour at the top, so it is kept while
    # no source is newer.
    sources = [path for path in build[1:] if os.path.isfile(path)]
    if os.path.isfile(binary) and os.path.getmtime(binary) > max(os.path.getmtime(path) for path in sources):
        print("verilator build: up to date")
    else:
        seconds = run(build, os.path.join(work, "verilator.log"), options.timeout)
        print("verilator build: %.0f s" % seconds)

    scope = ("power_window", "bench", options.dut)
    tcl = []
    for label, plusargs, window in (("idle", options.idle, options.idle_window),
                                    ("workload", options.workload, options.workload_window)):
        saif, start, end = simulate(options, binary, label, plusargs, window, work)
        path = os.path.join(work, "%s.activity.tcl" % label)
        written, pins = activity(saif, scope, leaves, cell_ports, start, end, path)
        coverage = 100.0 * len(pins & expected) / max(len(expected), 1)
        print("FIGURE %s_annotated_pct %.1f" % (label, coverage))
        if coverage < options.coverage_pct:
            fail("the %s run annotates %.1f%% of the standard-cell pins, below %.0f%%"
                 % (label, coverage, options.coverage_pct))
        tcl += [label, path]

    # power in sta
    macro_libs = sorted(os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_sram_macros/lib", name)
                        for name in ("sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
                                     "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"))
    spef = []
    if final:
        spef = [".", os.path.abspath(top_spef)]
        for instance in options.instances.split() if blocks else []:
            spef += [instance, os.path.abspath(block_spef)]
    environment = dict(os.environ)
    environment.update({
        "POWER_TOP": options.top,
        "POWER_CORNER": options.corner,
        "POWER_NETLISTS": " ".join(netlists),
        "POWER_LIBERTY": " ".join([cell_liberty] + macro_libs),
        "POWER_SPEF": " ".join(spef),
        "POWER_SDC": options.sdc,
        "POWER_ACTIVITY": " ".join(tcl),
    })
    log = os.path.join(work, "power.log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(HERE, "idle_power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=options.timeout)
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("FAIL") or line.startswith("missing pin"):
            print(line)
    if result.returncode != 0:
        fail("sta exited with %d (see %s)" % (result.returncode, log))

    power = {}
    for label in ("idle", "workload"):
        annotated = re.search(r"^ANNOTATED %s (\d+) MISSED (\d+)$" % label, text, re.M)
        if not annotated:
            fail("no annotation count for the %s run in %s" % (label, log))
        if int(annotated.group(2)):
            fail("%s pins of the %s run are not in the netlist that sta read" % (annotated.group(2), label))
        groups = dict(re.findall(r"^POWER %s (\w+) (\S+)$" % label, text, re.M))
        if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
            fail("power groups of the %s run missing from %s" % (label, log))
        watts = float(groups["Total"]) - float(groups["Macro"]) - float(groups["Pad"])
        power[label] = watts * 1e3
        print("FIGURE %s_power_mw %.3f" % (label, power[label]))
        print("  sequential %.3f, combinational %.3f, clock %.3f mW"
              % tuple(float(groups[name]) * 1e3 for name in ("Sequential", "Combinational", "Clock")))
    if power["workload"] <= 0:
        fail("full-load power is not positive")
    ratio = 100.0 * power["idle"] / power["workload"]
    print("FIGURE idle_power_pct %.2f" % ratio)
    if ratio > options.limit_pct:
        fail("idle power is %.2f%% of full load, above %.0f%%" % (ratio, options.limit_pct))
    print("PASS idle_power: idle %.3f mW is %.2f%% of full load %.3f mW" % (power["idle"], ratio, power["workload"]))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("stopped by %s: %s" % (type(error).__name__, error))
