#!/usr/bin/env python3
"""Boundary register controls from flip-flops"""

import argparse
import os
import re
import sys

PORTS = ("tap_bsr_capture", "tap_bsr_shift", "tap_bsr_update", "tap_bsr_extest")

# ASAP7 cell kinds by name, with the pins that drive a net
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_")
BUFFER = re.compile(r"(BUF|HB|CKBUF)\w*_ASAP7_")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FLOP_OUTPUTS = {"Q", "QN"}
DEPTH_LIMIT = 32

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.VERBOSE | re.DOTALL)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("line %d: cannot read '%s'"
                               % (line, text[position:position + 40].split("\n")[0]))
        kind = match.lastgroup
        value = match.group()

        # Read an escaped name that needs no escape as the plain name, which it equals
        if kind == "escaped" and PLAIN.fullmatch(value[1:]):
            kind = "name"
            value = value[1:]
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.modules = {}

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            raise NetlistError("line %d: expected %s, found '%s'"
                               % (token[2], value or kind, token[1] or "end of file"))
        self.index += 1
        return token

    def identifier(self):
        token = self.peek()
        if token[0] not in ("name", "escaped"):
            raise NetlistError("line %d: expected a name, found '%s'" % (token[2], token[1]))
        self.index += 1
        return token[1]

    def parse(self):
        while self.peek()[0] != "end":
            self.module()
        if not self.modules:
            raise NetlistError("no module in the netlist")
        return self.modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.skip_group("(", ")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.index += 1
                break
            if token[0] == "end":
                raise NetlistError("module %s has no endmodule" % module.name)
            self.statement(module)
        self.modules[module.name] = module

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1
                if depth == 0:
                    return
            elif token[0] == "end":
                raise NetlistError("unbalanced '%s'" % opening)

    def statement(self, module):
        token = self.peek()
        if token[1] in ("input", "output", "inout", "wire"):
            self.declaration(module)
        elif token[1] == "assign":
            self.assign(module)
        elif token[0] in ("name", "escaped"):
            self.instance(module)
        else:
            raise NetlistError("line %d: statement not parsed, starting '%s'" % (token[2], token[1]))

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take(kind="number")[1])
        self.take(":")
        low = int(self.take(kind="number")[1])
        self.take("]")
        return high, low

    def declaration(self, module):
        kind = self.take()[1]
        if kind != "wire" and self.peek()[1] == "wire":
            self.take("wire")
        bits = self.range()
        while True:
            name = self.identifier()
            if kind != "wire":
                module.directions[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        while True:
            line = self.peek()[2]
            target = self.expression()
            self.take("=")
            source = self.expression()
            module.assigns.append((target, source, line))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        line = self.peek()[2]
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, line))

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if token[0] == "constant":
            self.index += 1
            return ("constant", token[1])
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number")[1])
            self.take("]")
            return ("select", name, high, low)
        return ("net", name)


def constant_width(text):
    size, _, digits = text.partition("'")
    if size:
        return int(size)
    base = digits.lstrip("sS")[0].lower()
    return len(digits.lstrip("sS")[1:].replace("_", "")) * {"b": 1, "o": 3, "h": 4}.get(base, 32)


def bits(module, expression):
    """Bit names of an expression, most significant first.

    A selected bit is named with a space before its index, so that it differs
    from an escaped scalar whose name ends in an index.
    """
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(module, part)]
    if kind == "constant":
        return ["constant " + expression[1]] * constant_width(expression[1])
    if kind == "select":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return ["%s [%d]" % (name, index) for index in range(high, low + step, step)]
    name = expression[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return ["%s [%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def drivers(module, modules):
    """Driver of every net: an instance output pin or an assign's source bit."""
    driven = {}

    def add(net, driver, line):
        if net in driven:
            raise NetlistError("line %d: net %s has a second driver" % (line, net))
        driven[net] = driver

    for cell, name, connections, line in module.instances:
        for pin, expression in connections.items():
            if expression is None:
                continue
            if cell in modules or pin in OUTPUT_PINS:
                for net in bits(module, expression):
                    if not net.startswith("constant"):
                        add(net, ("instance", cell, name, pin, connections, line), line)
    for target, source, line in module.assigns:
        targets = bits(module, target)
        sources = bits(module, source)
        if len(targets) != len(sources):
            raise NetlistError("line %d: assign of %d bits from %d" % (line, len(targets), len(sources)))
        for net, origin in zip(targets, sources):
            add(net, ("assign", origin, line), line)
    return driven


def trace(module, modules, driven, port):
    """Follow a port back through buffers and inverters; return (passed, message)."""
    if module.directions.get(port) != "output":
        return False, "no output port %s in module %s" % (port, module.name)
    if port in module.ranges:
        return False, "port %s is a vector" % port
    net = port
    path = []
    for _ in range(DEPTH_LIMIT):
        driver = driven.get(net)
        if driver is None:
            return False, "net %s has no driver%s" % (net, through(path))
        if driver[0] == "assign":
            if driver[1].startswith("constant"):
                return False, "tied to %s%s" % (driver[1], through(path))
            net = driver[1]
            continue
        _, cell, name, pin, connections, _ = driver
        if cell in modules:
            return False, "driven from inside module %s (%s), which the check does not follow" % (cell, name)
        if FLOP.match(cell) and pin in FLOP_OUTPUTS:
            return True, "flip-flop %s (%s, pin %s)%s" % (name, cell, pin, through(path))
        if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y" and connections.get("A"):
            path.append("%s %s" % (cell, name))
            source = bits(module, connections["A"])
            if len(source) != 1:
                return False, "%s %s has a %d-bit input" % (cell, name, len(source))
            net = source[0]
            continue
        return False, "driven by %s %s (pin %s), not by a flip-flop, buffer or inverter%s" % (
            cell, name, pin, through(path))
    return False, "no flip-flop within %d buffers and inverters" % DEPTH_LIMIT


def through(path):
    return ", through " + ", ".join(reversed(path)) if path else ""


def top_module(modules, name):
    if name:
        if name not in modules:
            raise NetlistError("no module %s in the netlist" % name)
        return modules[name]
    used = {cell for module in modules.values() for cell, _, _, _ in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError("cannot tell the top module among %s" % ", ".join(sorted(modules)))
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    # Read the netlist
    print("tap-controls: reading %s" % arguments.netlist, flush=True)
    if not os.path.isfile(arguments.netlist) or os.path.getsize(arguments.netlist) == 0:
        print("TAP-CONTROLS FAIL: %s is missing or empty" % arguments.netlist)
        return 1
    with open(arguments.netlist) as source:
        text = source.read()
    try:
        modules = Parser(tokenize(text)).parse()
        module = top_module(modules, arguments.top)
        driven = drivers(module, modules)
    except NetlistError as error:
        print("TAP-CONTROLS FAIL: %s not parsed: %s" % (arguments.netlist, error))
        return 1
    print("tap-controls: module %s, %d instances, %d driven nets"
          % (module.name, len(module.instances), len(driven)), flush=True)

    # Trace each control port
    failed = 0
    for port in PORTS:
        passed, message = trace(module, modules, driven, port)
        print("%s %s: %s" % ("PASS" if passed else "FAIL", port, message))
        failed += not passed
    if failed:
        print("TAP-CONTROLS FAIL: %d of %d ports not driven by a flip-flop" % (failed, len(PORTS)))
        return 1
    print("TAP-CONTROLS PASS: each of the %d ports is driven by a flip-flop" % len(PORTS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
