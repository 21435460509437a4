# ============================================================================
# verilog_netlist.py -- structural Verilog reader for the check scripts
# ============================================================================

import os
import re
import shutil
import subprocess

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<punct>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "reg", "supply0", "supply1", "wand", "wor")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> direction
        self.ranges = {}       # name -> (msb, lsb) for vectors
        self.assigns = []      # (lhs bits, rhs bits)
        self.instances = []    # (cell, name, {pin: bits})
        self.constants = {}    # supply nets

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, i) for i in range(msb, lsb + step, step)]
        return [(name, None)]

    def port_bits(self, name):
        return self.bits(name)

    def width(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            return abs(msb - lsb) + 1
        return 1


def tokenize(text, source):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "line_comment", "block_comment", "attribute"):
            line += value.count("\n")
            continue
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, line))
    tokens.append(("end", "", line))
    return tokens


def constant_bits(text):
    """A sized or plain number as bits, most significant first ('0', '1', 'x')."""
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [("1'b" + b, None) for b in format(value, "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = format(int(digits), "b")
    else:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("x" if digit == "x" else "z") * per_digit
            else:
                value += format(int(digit, 16), "0%db" % per_digit)
    width = int(size) if size else len(value)
    value = value[-width:].rjust(width, "0")
    return [("1'b" + b, None) for b in value]


class Parser:
    def __init__(self, text, source, ports_only=False):
        self.tokens = tokenize(text, source)
        self.position = 0
        self.source = source
        self.ports_only = ports_only

    def peek(self, offset=0):
        return self.tokens[self.position + offset]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            raise NetlistError("%s:%d: expected '%s', found '%s'"
                               % (self.source, token[2], expected, token[1]))
        self.position += 1
        return token

    def fail(self, message):
        token = self.peek()
        raise NetlistError("%s:%d: %s (at '%s')" % (self.source, token[2], message, token[1]))

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number":
            self.position -= 1
            self.fail("expected a number")
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)

    def skip_statement(self):
        depth = 0
        while True:
            kind, value, _ = self.take()
            if kind == "end":
                self.fail("unexpected end of file")
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value, _ = self.take()
            if value in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                while self.take()[1] != "endprimitive":
                    pass
            elif value == "`":
                self.take()
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value, _ = self.take()
                if value in DIRECTIONS:
                    direction = value
                    while self.peek()[1] in NET_KINDS or self.peek()[1] in ("logic", "signed"):
                        self.take()
                    port_range = self.optional_range()
                    name = self.take()[1]
                    self.declare_port(module, direction, port_range, [name])
                elif kind == "name":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if kind == "end":
                self.fail("missing endmodule in module %s" % module.name)
            if value == "endmodule":
                self.take()
                return module
            if self.ports_only and value not in DIRECTIONS:
                self.skip_model_statement()
            elif value in DIRECTIONS:
                self.take()
                while self.peek()[1] in NET_KINDS or self.peek()[1] in ("logic", "signed"):
                    self.take()
                port_range = self.optional_range()
                names = self.name_list()
                self.declare_port(module, value, port_range, names)
            elif value in NET_KINDS:
                self.take()
                if self.peek()[1] == "signed":
                    self.take()
                net_range = self.optional_range()
                names = self.name_list()
                for name in names:
                    if net_range is not None:
                        module.ranges[name] = net_range
                    if value in ("supply0", "supply1"):
                        module.constants[name] = "1'b0" if value == "supply0" else "1'b1"
            elif value == "assign":
                self.take()
                while True:
                    lhs = self.expression(module)
                    self.take("=")
                    rhs = self.expression(module)
                    module.assigns.append((lhs, rhs))
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif value in ("parameter", "localparam", "specify", "initial", "always",
                           "function", "task", "defparam", "timeunit", "timeprecision"):
                self.skip_block(value)
            elif kind == "name":
                self.instance(module)
            elif value == ";":
                self.take()
            else:
                self.fail("unexpected token in module %s" % module.name)

    def skip_model_statement(self):
        # Cell models are read for their ports alone.
        while True:
            kind, value, _ = self.peek()
            if kind == "end" or value == "endmodule":
                return
            self.take()
            if value == ";":
                return

    def skip_group(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1

    def skip_block(self, keyword):
        ends = {"specify": "endspecify", "function": "endfunction", "task": "endtask"}
        self.take()
        if keyword in ends:
            while self.take()[1] != ends[keyword]:
                pass
        elif keyword in ("initial", "always"):
            raise NetlistError("%s: behavioural code (%s) in a netlist" % (self.source, keyword))
        else:
            self.skip_statement()

    def name_list(self):
        names = [self.take()[1]]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.take()[1])
        self.take(";")
        return names

    def declare_port(self, module, direction, port_range, names):
        for name in names:
            module.ports[name] = direction
            if name not in module.port_order:
                module.port_order.append(name)
            if port_range is not None:
                module.ranges[name] = port_range

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.fail("instance arrays are not supported")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("positional connection on instance %s" % name)
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits = bits + self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if value in module.constants:
                return [(module.constants[value], None)]
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.integer()
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.integer()
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [(value, i) for i in range(msb, lsb + step, step)]
                self.take("]")
                return [(value, msb)]
            return module.bits(value)
        self.fail("unexpected expression")


def read(paths, ports_only=False):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path, ports_only).modules().items():
            if name in modules:
                raise NetlistError("module %s is defined twice (second in %s)" % (name, path))
            modules[name] = module
    return modules


def liberty_models(liberty, work):
    """Cell models written by Yosys from Liberty; None when that fails.

    Integrated clock gates have no function in Liberty and are left out.
    """
    models = os.path.join(work, "cells.v")
    fresh = os.path.join(work, "cells.new.v")
    log = os.path.join(work, "cells.log")
    if shutil.which("yosys") is None or not os.path.isfile(liberty):
        return None
    command = ["yosys", "-q", "-l", log, "-p",
               "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, fresh)]
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(fresh):
        return None
    with open(fresh) as handle:
        write_if_changed(models, handle.read())
    os.remove(fresh)
    return models


def write_if_changed(path, text):
    """Keeps an unchanged file's time stamp, so that builds from it are kept."""
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def write_stubs(modules, known, path):
    """Port-only modules, every port an input, for cells that no model holds.

    Returns the names of the stubbed cells.
    """
    widths = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell in modules or cell in known:
                continue
            widths.setdefault(cell, {})
            for pin, bits in pins.items():
                widths[cell][pin] = max(widths[cell].get(pin, 0), len(bits))
    lines = []
    for cell, pins in sorted(widths.items()):
        names = sorted(pins)
        lines.append("module %s (%s);" % (cell, ", ".join(names)))
        for pin in names:
            width = pins[pin]
            declared = "[%d:0] " % (width - 1) if width > 1 else ""
            lines.append("  input %s%s;" % (declared, pin))
        lines.append("endmodule")
    write_if_changed(path, "".join(line + "\n" for line in lines))
    return sorted(widths)


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent
        root = item
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(item, item) != root:
            parent[item], item = root, parent[item]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants stay the representative
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first


def bit_name(prefix, bit):
    name, index = bit
    if name.startswith("1'b"):
        return name
    return prefix + (name if index is None else "%s[%d]" % (name, index))


class FlatDesign:
    """Leaf instances of a hierarchy with their pins on flat net names."""

    def __init__(self, modules, top, is_leaf):
        if top not in modules:
            raise NetlistError("top module %s not found" % top)
        self.modules = modules
        self.top = modules[top]
        self.nets = UnionFind()
        self.leaves = []          # (path, cell, {pin: [net, ...]})
        self.leaf_names = []      # instance names from the top down, per leaf
        self.expand(self.top, "", (), is_leaf)

    def expand(self, module, prefix, names, is_leaf):
        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                raise NetlistError("assign width mismatch in %s" % module.name)
            for left, right in zip(lhs, rhs):
                self.nets.union(bit_name(prefix, left), bit_name(prefix, right))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules and not is_leaf(cell):
                child = self.modules[cell]
                for pin, bits in pins.items():
                    if pin not in child.ports:
                        raise NetlistError("%s has no port %s (instance %s)" % (cell, pin, path))
                    port_bits = child.port_bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError("width mismatch on %s.%s" % (path, pin))
                    for inner, outer in zip(port_bits, bits):
                        self.nets.union(bit_name(path + "/", inner), bit_name(prefix, outer))
                self.expand(child, path + "/", names + (name,), is_leaf)
            else:
                flat = {pin: [bit_name(prefix, bit) for bit in bits] for pin, bits in pins.items()}
                self.leaves.append((path, cell, flat))
                self.leaf_names.append(names + (name,))

    def net(self, name):
        return self.nets.find(name)
