#!/usr/bin/env python3
"""Share of flip-flops behind a clock gate."""

import argparse
import re
import sys
import tomllib

CLOCK_GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_\w*df\w*$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
KIT_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO = re.compile(r"^RM_IHPSG13_\w+$")
MACRO_OUTPUTS = {"A_DOUT", "B_DOUT"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: ports, instances with their pin bits, and assigns."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.lines = 0


def tokenize(path):
    text = open(path).read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            bad = text[position:text.find("\n", position)]
            raise NetlistError(f"{path}:{line}: cannot read '{bad.strip()[:60]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens, line


class Parser:
    def __init__(self, path):
        self.tokens, lines = tokenize(path)
        self.index = 0
        self.netlist = Netlist(path)
        self.netlist.lines = lines

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.netlist.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token_kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        if kind is not None and token_kind != kind:
            self.fail(f"expected a {kind}, found '{value}'")
        self.index += 1
        return value

    def parse(self):
        if self.peek() != "module":
            self.fail("expected a module")
        self.module()
        if self.index != len(self.tokens):
            self.fail("a second module, or text after endmodule; only flat netlists are read")
        return self.netlist

    def module(self):
        netlist = self.netlist
        self.take("module")
        netlist.module = self.take(kind="name")
        self.take("(")
        while self.peek() != ")":
            netlist.ports[self.take(kind="name")] = None
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take("assign")
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                netlist.assigns.extend(zip(target, source))
            elif word is not None and self.tokens[self.index][0] == "name":
                self.instance()
            else:
                self.fail(f"unexpected '{word}'")
        self.take("endmodule")
        for port, direction in netlist.ports.items():
            if direction is None:
                self.fail(f"port {port} has no direction")

    def declaration(self):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take(kind="number"))
            self.take(":")
            low = int(self.take(kind="number"))
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take(kind="name")
            if bounds:
                self.netlist.ranges[name] = bounds
            if kind != "wire":
                if name not in self.netlist.ports:
                    self.fail(f"{name} is declared {kind} but is not a port")
                self.netlist.ports[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def bits(self, name, high=None, low=None):
        if high is None:
            if name in self.netlist.ranges:
                high, low = self.netlist.ranges[name]
            else:
                return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            result = self.expression()
            while self.peek() == ",":
                self.take(",")
                result += self.expression()
            self.take("}")
            return result
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "constant":
            value = self.take()
            return ["constant"] * int(value.split("'")[0])
        name = self.take(kind="name")
        if self.peek() != "[":
            return self.bits(name)
        self.take("[")
        high = int(self.take(kind="number"))
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take(kind="number"))
        self.take("]")
        return self.bits(name, high, low)

    def instance(self):
        cell = self.take(kind="name")
        name = self.take(kind="name")
        if name in self.netlist.instances:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail(f"expected ',' or ')' after pin {pin} of {name}")
        self.take(")")
        self.take(";")
        self.netlist.instances[name] = (cell, pins)


def read_netlist(path):
    return Parser(path).parse()


def is_output(cell, pin):
    """Direction of a pin, from the pin names of the kit's cells and SRAM macros."""
    if cell.startswith("sg13g2_"):
        return pin in KIT_OUTPUTS
    if MACRO.match(cell):
        return pin in MACRO_OUTPUTS
    raise NetlistError(f"cell {cell} is neither a kit cell nor an SRAM macro, so its pin directions are unknown")


def drivers_and_loads(netlist):
    """Map every net bit to its drivers and its loads, as (instance, pin) pairs."""
    drivers = {}
    loads = {}
    for port, direction in netlist.ports.items():
        bits = [f"{port}[{bit}]" for bit in _span(netlist.ranges[port])] if port in netlist.ranges else [port]
        for bit in bits:
            if direction in ("input", "inout"):
                drivers.setdefault(bit, []).append(("port", port))
            if direction in ("output", "inout"):
                loads.setdefault(bit, []).append(("port", port))
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            side = drivers if is_output(cell, pin) else loads
            for bit in bits:
                if bit != "constant":
                    side.setdefault(bit, []).append((name, pin))
    for target, source in netlist.assigns:
        drivers.setdefault(target, []).append(("assign", source))
        if source != "constant":
            loads.setdefault(source, []).append(("assign", target))
    return drivers, loads


def _span(bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def single_bit(netlist, instance, pin):
    cell, pins = netlist.instances[instance]
    bits = pins.get(pin)
    if not bits:
        raise NetlistError(f"{instance} ({cell}) has no net on pin {pin}")
    if len(bits) != 1:
        raise NetlistError(f"{instance} ({cell}) pin {pin} is {len(bits)} bits wide")
    return bits[0]


def trace_clocks(netlist):
    """Follow every flop's clock back to an input port, through buffers,
    inverters, assigns and clock gates. Returns, per flop, its port and its
    nearest gate (None when ungated), and a list of failures."""
    drivers, _ = drivers_and_loads(netlist)
    traced = {}
    failures = []

    def source(net, path):
        if net in traced:
            return traced[net]
        if net in path:
            raise NetlistError(f"clock loop through net {net}")
        path.add(net)
        found = drivers.get(net, [])
        if net == "constant":
            raise NetlistError("clock tied to a constant")
        if not found:
            raise NetlistError(f"net {net} has no driver")
        if len(found) > 1:
            names = ", ".join(f"{a}.{b}" for a, b in found[:4])
            raise NetlistError(f"net {net} has {len(found)} drivers ({names})")
        owner, pin = found[0]
        if owner == "port":
            result = (pin, None)
        elif owner == "assign":
            result = source(pin, path)
        else:
            cell = netlist.instances[owner][0]
            if cell == CLOCK_GATE and pin == "GCLK":
                root, _ = source(single_bit(netlist, owner, "CLK"), path)
                result = (root, owner)
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin in ("X", "Y"):
                result = source(single_bit(netlist, owner, "A"), path)
            else:
                raise NetlistError(f"net {net} is driven by {owner} ({cell}) pin {pin}, "
                                   f"which is not a buffer, inverter or clock gate")
        traced[net] = result
        return result

    flops = {}
    for name, (cell, pins) in netlist.instances.items():
        if not FLOP.match(cell):
            continue
        try:
            if "CLK" not in pins:
                raise NetlistError(f"{cell} has no CLK pin")
            flops[name] = source(single_bit(netlist, name, "CLK"), set())
        except NetlistError as error:
            failures.append(f"flop {name}: {error}")
    return flops, failures


def read_minimum(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    value = config.get("vars", {}).get("gated_flop_share_min")
    if value is None:
        raise NetlistError(f"{path} has no gated_flop_share_min in its [vars] table")
    try:
        return float(value)
    except ValueError:
        raise NetlistError(f"{path}: gated_flop_share_min is '{value}', not a number")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    bound = parser.add_mutually_exclusive_group()
    bound.add_argument("--min", type=float, metavar="SHARE", help="least share, a fraction of 1")
    bound.add_argument("--config", metavar="TOML", help="sign-off configuration with [vars] gated_flop_share_min")
    args = parser.parse_args()

    # Find the bound first, so that a bad configuration stops the run early
    minimum = args.min
    try:
        if args.config:
            minimum = read_minimum(args.config)
        if minimum is not None and not 0.0 <= minimum <= 1.0:
            raise NetlistError(f"the least share {minimum} is not a fraction between 0 and 1")
        netlist = read_netlist(args.netlist)
        flops, failures = trace_clocks(netlist)
    except (NetlistError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"gated_share: FAIL, {error}")
        return 1

    # Count by port and by gate
    gates = sum(1 for cell, _ in netlist.instances.values() if cell == CLOCK_GATE)
    print(f"gated_share: {args.netlist}: {netlist.lines} lines, {len(netlist.instances)} cells, "
          f"{len(flops) + len(failures)} flops, {gates} clock gates")
    roots = {}
    for root, gate in flops.values():
        total, gated = roots.get(root, (0, 0))
        roots[root] = (total + 1, gated + (gate is not None))
    for root, (total, gated) in sorted(roots.items()):
        print(f"gated_share:   {root}: {total} flops, {gated} behind a gate")
    feeding = {gate for _, gate in flops.values() if gate}
    for cell_name, (cell, _) in sorted(netlist.instances.items()):
        if cell == CLOCK_GATE and cell_name not in feeding:
            print(f"gated_share:   note: gate {cell_name} clocks no flop")

    for failure in failures[:20]:
        print(f"gated_share: untraced clock: {failure}")
    if failures:
        print(f"gated_share: FAIL, {len(failures)} flops have a clock that does not trace to a port or gate")
        return 1
    if not flops:
        print("gated_share: FAIL, no flip-flop found, so nothing was counted")
        return 1

    gated = sum(1 for _, gate in flops.values() if gate)
    share = gated / len(flops)
    print(f"gated_share: {gated} of {len(flops)} flops behind a clock gate, share {share:.5f} ({100 * share:.1f}%)")
    if minimum is not None:
        if share < minimum:
            print(f"gated_share: FAIL, share {share:.5f} is below the least share {minimum:.5f}")
            return 1
        print(f"gated_share: PASS, share {share:.5f} is at least {minimum:.5f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
