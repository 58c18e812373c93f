#!/usr/bin/env python3
"""Functional patch from a routed netlist to a resynthesized one."""

import argparse
import hashlib
import json
import random
import re
import sys

import numpy
from collections import ChainMap, defaultdict, deque

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|([(){},.;=:])|(\S)")
OUTPUT_PIN = re.compile(r"^[AB]_DOUT\[")


# Liberty: output functions and sequential cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(
                re.search(r"\b(ff|latch)\s*\(|clock_gating_integrated_cell|statetable", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0].split("internal_power")[0])
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin_name] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin_name)
            cells[name] = cell
    return cells


def compile_function(expression):
    """A Liberty function as a Python expression over the pin values v and the mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()]|\d", expression.replace(" ", ""))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"v[{token!r}]"

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    return disjunction()


# Verilog: a flat structural netlist

class Netlist:
    def __init__(self, path, liberty):
        self.instances = {}      # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        self.read(path, liberty)

    def read(self, path, liberty):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, select, punct, other = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif select is not None:
                tokens.append(("sel", select.replace(" ", "")))
            else:
                tokens.append(("p", punct or other))
        ranges = {}
        statements = []
        current = []
        for token in tokens:
            if token == ("p", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            kind, value = statement[0]
            if kind == "id" and value == "module":
                continue
            if kind == "id" and value in ("input", "output", "wire", "inout"):
                width = None
                names = []
                for tok in statement[1:]:
                    if tok[0] == "sel":
                        width = tok[1]
                    elif tok[0] == "id":
                        names.append(tok[1])
                for name in names:
                    bits = [name]
                    if width:
                        high, low = (int(x) for x in width.strip("[]").split(":"))
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                        ranges[name] = bits
                    if value == "input":
                        self.inputs += bits
                    elif value == "output":
                        self.outputs += bits
                continue
            if kind == "id" and value == "assign":
                rest = statement[1:]
                equal = rest.index(("p", "="))
                left = self.expression(rest[:equal], ranges)
                right = self.expression(rest[equal + 1:], ranges)
                for a, b in zip(left, right):
                    self.aliases[a] = b
                continue
            if kind == "id" and value == "endmodule":
                continue
            if kind == "id" and len(statement) > 2 and statement[1][0] == "id":
                master = value
                name = statement[1][1]
                index = 2
                if statement[index] == ("p", "("):
                    index += 1
                pins = {}
                while index < len(statement):
                    if statement[index] == ("p", "."):
                        pin = statement[index + 1][1]
                        depth = 0
                        start = index + 3
                        end = start
                        depth = 1
                        while depth:
                            if statement[end] == ("p", "("):
                                depth += 1
                            elif statement[end] == ("p", ")"):
                                depth -= 1
                            end += 1
                        bits = self.expression(statement[start:end - 1], ranges)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            width = len(bits)
                            for offset, bit in enumerate(bits):
                                pins[f"{pin}[{width - 1 - offset}]"] = bit
                        index = end
                    else:
                        index += 1
                self.instances[name] = (master, pins)
        # resolve aliases: an assigned output is the net that drives it
        self.output_nets = {port: self.aliases.get(port, port) for port in self.outputs}

    def expression(self, tokens, ranges):
        bits = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "id":
                if index + 1 < len(tokens) and tokens[index + 1][0] == "sel":
                    bits.append(value + tokens[index + 1][1])
                    index += 2
                    continue
                bits.extend(ranges.get(value, [value]))
            elif kind == "const":
                width, digits = value.split("'")
                base = {"b": 2, "h": 16, "d": 10}[digits[0]]
                number = int(digits[1:].replace("_", ""), base)
                for bit in range(int(width) - 1, -1, -1):
                    bits.append("1'b1" if number >> bit & 1 else "1'b0")
            index += 1
        return bits


# Random simulation

class Simulation:
    def __init__(self, netlist, liberty, width, held, seed):
        self.netlist = netlist
        self.liberty = liberty
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.seed = seed
        self.driver = {}           # net -> (instance, pin)
        self.sinks = defaultdict(list)
        self.combinational = {}    # instance -> (function code, output pin, inputs)
        self.endpoints = {}        # key -> net
        self.cut = {}              # net -> key of its random value
        self.build()

    def random_value(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        return random.Random(digest).getrandbits(self.width)

    def build(self):
        functions = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.liberty.get(master)
            if cell is None:
                # a macro: outputs are cut points, inputs are endpoints
                for pin, net in pins.items():
                    if OUTPUT_PIN.match(pin):
                        self.driver[net] = (name, pin)
                        self.cut[net] = f"macro:{name}:{pin}"
                    else:
                        self.sinks[net].append((name, pin))
                        self.endpoints[f"macro:{name}:{pin}"] = net
                continue
            for pin in cell["inputs"]:
                if pin in pins:
                    self.sinks[pins[pin]].append((name, pin))
            outputs = [(pin, function) for pin, function in cell["outputs"].items() if pin in pins]
            if cell["sequential"]:
                for pin, function in outputs:
                    self.driver[pins[pin]] = (name, pin)
                    base = f"seq:{name}"
                    self.cut[pins[pin]] = base + (":N" if function == "IQN" else "")
                for pin in cell["inputs"]:
                    if pin in pins and pin not in ("CLK", "SCD", "SCE") or pin == "SCE" and "GATE" in cell["inputs"]:
                        self.endpoints[f"seq:{name}:{pin}"] = pins[pin]
                continue
            for pin, function in outputs:
                self.driver[pins[pin]] = (name, pin)
                if function is None:
                    continue
                code = functions.get(function)
                if code is None:
                    code = compile(compile_function(function), function, "eval")
                    functions[function] = code
                self.combinational[name] = (code, pins[pin], [pins[p] for p in cell["inputs"] if p in pins])
        for port in self.netlist.inputs:
            self.cut[port] = f"port:{port}"
        for port, net in self.netlist.output_nets.items():
            if not port.startswith("scan_out"):
                self.endpoints[f"port:{port}"] = net
                self.sinks[net].append(("<port>", port))

    def order(self):
        """Combinational instances, each after the drivers of its inputs."""
        waiting = {}
        readers = defaultdict(list)
        ready = deque()
        for name, (_, _, inputs) in self.combinational.items():
            count = 0
            for net in inputs:
                source = self.driver.get(net)
                if source and source[0] in self.combinational:
                    count += 1
                    readers[source[0]].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for reader in readers[name]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.combinational):
            raise SystemExit("eco patch: combinational loop in the netlist")
        return order

    def biased_value(self, key, probability):
        digest = hashlib.sha256(f"{self.seed}:biased:{key}".encode()).digest()
        generator = numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
        bits = generator.random(self.width) < probability
        return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")

    def run(self, bias=None):
        """Simulate uniform random states, then as many drawn from bias, if given."""
        total = self.width * (2 if bias is not None else 1)
        self.mask = (1 << total) - 1
        values = {"1'b0": 0, "1'b1": self.mask}
        for net, key in self.cut.items():
            port = key[5:] if key.startswith("port:") else None
            base = key[:-2] if key.endswith(":N") else key
            if port in self.held:
                value = self.mask if self.held[port] else 0
            else:
                value = self.random_value(base)
                if bias is not None:
                    value |= self.biased_value(base, bias.get(base, 0.5)) << self.width
                if key.endswith(":N"):
                    value ^= self.mask
            values[net] = value
        self.topological = self.order()
        self.position = {name: index for index, name in enumerate(self.topological)}
        self.evaluate(self.topological, values)
        self.values = values
        return values

    def evaluate(self, names, values):
        mask = self.mask
        instances = self.netlist.instances
        for name in names:
            code, out, _ = self.combinational[name]
            pins = instances[name][1]
            local = {pin: values.get(net, 0) for pin, net in pins.items()}
            values[out] = eval(code, {"MASK": mask, "v": local})

    def fanout_instances(self, net):
        """Combinational instances in the forward cone of a net, in evaluation order."""
        seen = set()
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for name, _ in self.sinks.get(current, ()):
                if name in self.combinational and name not in seen:
                    seen.add(name)
                    queue.append(self.combinational[name][1])
        return sorted(seen, key=self.position.__getitem__)


def degenerate(value, width):
    ones = bin(value).count("1")
    return ones < 16 or ones > width - 16


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch, as JSON")
    parser.add_argument("--tcl", help="patch as Tcl lists, for the layout ECO")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", default="sg13g2_inv_1", help="cell for an inverted substitution")
    parser.add_argument("--width", type=int, default=8192, help="random patterns")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held at a value")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}

    # read both netlists and simulate them on the same random states
    print("eco patch: reading the netlists", flush=True)
    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)
    old_sim = Simulation(old, liberty, args.width, held, args.seed)
    new_sim = Simulation(new, liberty, args.width, held, args.seed)
    print(f"eco patch: {len(old.instances)} old and {len(new.instances)} new instances, "
          f"{args.width} random states", flush=True)
    old_values = old_sim.run()
    new_values = new_sim.run()

    # endpoints whose next state changed
    missing = sorted(set(new_sim.endpoints) ^ set(old_sim.endpoints))
    missing = [key for key in missing if not key.endswith((":SCD", ":SCE"))]
    if missing:
        print(f"eco patch: {len(missing)} endpoints on one side only, first {missing[:5]}")
        return 1

    def differences():
        found = sorted(key for key, net in new_sim.endpoints.items()
                       if new_values.get(net, 0) != old_values.get(old_sim.endpoints[key], 0))
        mask = 0
        for key in found:
            mask |= new_values[new_sim.endpoints[key]] ^ old_values[old_sim.endpoints[key]]
        return found, mask

    changed, difference = differences()
    print(f"eco patch: {len(changed)} endpoints differ in {bin(difference).count('1')} of "
          f"{args.width} uniform states", flush=True)
    if not changed:
        print("eco patch: nothing to patch")
        return 1

    # Draw as many states again, each cut point with its frequency in the differing
    # states, so that rare differences show at every endpoint that they reach.
    states = [index for index in range(args.width) if difference >> index & 1]
    bias = {}
    for net, key in old_sim.cut.items():
        if key.endswith(":N") or key.startswith("port:") and key[5:] in held:
            continue
        value = old_values[net]
        share = sum(value >> index & 1 for index in states) / len(states)
        bias[key] = min(max(share, 0.03), 0.97)
    old_values = old_sim.run(bias)
    new_values = new_sim.run(bias)
    width = 2 * args.width
    changed, difference = differences()
    print(f"eco patch: {len(changed)} of {len(new_sim.endpoints)} endpoints changed, in "
          f"{bin(difference).count('1')} of {width} states", flush=True)
    for key in changed:
        print(f"  changed {key}")
    keep = old_sim.mask ^ difference

    keys_of_net = defaultdict(list)
    for key, net in old_sim.endpoints.items():
        keys_of_net[net].append(key)

    # fan-in cones of the changed endpoints on both sides
    def fanin(sim, nets):
        seen = set()
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            source = sim.driver.get(net)
            if source and source[0] in sim.combinational and source[0] not in seen:
                seen.add(source[0])
                queue.extend(sim.combinational[source[0]][2])
        return seen

    new_cone = fanin(new_sim, [new_sim.endpoints[key] for key in changed])
    old_cone = fanin(old_sim, [old_sim.endpoints[key] for key in changed])
    print(f"eco patch: cones of {len(new_cone)} new and {len(old_cone)} old gates")

    # old nets by value, to cut the copied cones where the function already exists
    old_by_value = defaultdict(list)
    for net, value in old_values.items():
        if net.startswith("1'b") or degenerate(value, width):
            continue
        old_by_value[value].append(net)

    def matched(net, values, excluded):
        """An old net with the same function as a new net, or None."""
        if net in ("1'b0", "1'b1"):
            return net
        value = values[net]
        if net in new_sim.cut and (degenerate(value, width) or value not in old_by_value):
            key = new_sim.cut[net]
            for old_net, old_key in old_cut_by_key.get(key, ()):
                return old_net
            return None
        if degenerate(value, width):
            return None
        candidates = [candidate for candidate in old_by_value.get(value, ()) if candidate not in excluded]
        if not candidates:
            return None
        return min(candidates, key=preference)

    old_cut_by_key = defaultdict(list)
    for net, key in old_sim.cut.items():
        old_cut_by_key[key].append((net, key))

    # logic depth of the old nets, to cut at the shallowest copy of a signal
    depth = {}
    for name in old_sim.topological:
        _, out, inputs = old_sim.combinational[name]
        depth[out] = 1 + max((depth.get(net, 0) for net in inputs), default=0)
    macro_outputs = {net for net, (name, pin) in old_sim.driver.items() if OUTPUT_PIN.match(pin)}
    assigned = defaultdict(int)
    doomed = set()
    fanout_limit = 8

    def load(candidate):
        return sum(1 for sink in old_sim.sinks.get(candidate, ()) if sink[0] not in doomed) + assigned[candidate]

    def preference(candidate):
        """Buffered copies before macro pins, within the fanout limit, shallow, lightly loaded."""
        return (candidate in macro_outputs, load(candidate) + 1 > fanout_limit, depth.get(candidate, 0),
                load(candidate), candidate)

    def choose_cut(net, excluded):
        """The old net that a pin of a copied gate reads, with the load spread over copies."""
        if net in ("1'b0", "1'b1"):
            return net
        value = new_values[net]
        candidates = [] if degenerate(value, width) else \
            [candidate for candidate in old_by_value.get(value, ()) if candidate not in excluded]
        if not candidates:
            return None
        best = min(candidates, key=preference)
        assigned[best] += 1
        return best

    def copy_cone(root, excluded):
        """New gates between a new net and the nets that the old netlist already has."""
        gates = []
        cuts = {}
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net != root:
                old_net = matched(net, new_values, excluded)
                if old_net is not None:
                    cuts[net] = old_net
                    continue
            source = new_sim.driver.get(net)
            if not source or source[0] not in new_sim.combinational:
                raise SystemExit(f"eco patch: no old net for the new cut point {net}")
            gates.append(source[0])
            stack.extend(new_sim.combinational[source[0]][2])
        return gates, cuts

    # Insertions: one gate on an old net, with a signal that the new logic reads and the
    # old logic does not, is often all that a change needs. Nets whose forward cone holds
    # every changed endpoint are tried with each such signal, in either polarity.
    def support(sim, nets):
        keys = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in sim.cut:
                keys.add(sim.cut[net].removesuffix(":N"))
                continue
            source = sim.driver.get(net)
            if source and source[0] in sim.combinational:
                stack.extend(sim.combinational[source[0]][2])
        return keys

    new_support = support(new_sim, [new_sim.endpoints[key] for key in changed])
    side_nets = sorted({net for key in new_support for net, _ in old_cut_by_key.get(key, ())
                        if not degenerate(old_values[net], width)})
    print(f"eco patch: {len(side_nets)} signals feed the changed logic", flush=True)
    covering = None
    for key in changed:
        cone = fanin(old_sim, [old_sim.endpoints[key]])
        outputs = {old_sim.combinational[name][1] for name in cone}
        covering = outputs if covering is None else covering & outputs
    covering = sorted(covering or (), key=lambda net: old_sim.position[old_sim.driver[net][0]])
    print(f"eco patch: {len(covering)} old nets reach every changed endpoint", flush=True)
    operations = (("sg13g2_and2_1", lambda o, x: o & x), ("sg13g2_or2_1", lambda o, x: o | x),
                  ("sg13g2_nor2b_1", lambda o, x: o & (old_sim.mask ^ x)),
                  ("sg13g2_nand2b_1", lambda o, x: o | (old_sim.mask ^ x)))
    insertion = None
    tried = 0
    for old_net in covering:
        cone = None
        for side in side_nets:
            for master, operation in operations:
                value = operation(old_values[old_net], old_values[side])
                # the gate may change the net only in states where some endpoint differs
                if value == old_values[old_net] or (value ^ old_values[old_net]) & keep:
                    continue
                if cone is None:
                    cone = old_sim.fanout_instances(old_net)
                    nets = {old_sim.combinational[name][1] for name in cone}
                    keys = [key for net in nets for key in keys_of_net.get(net, ())]
                if side in nets:
                    continue
                tried += 1
                trial = {old_net: value}
                lookup = ChainMap(trial, old_values)
                old_sim.evaluate(cone, lookup)
                if all(lookup[old_sim.endpoints[key]] == new_values[new_sim.endpoints[key]] for key in keys):
                    insertion = (old_net, side, master)
                    break
            if insertion:
                break
        if insertion:
            break
    print(f"eco patch: {tried} insertions simulated", flush=True)
    if insertion:
        print(f"eco patch: one {insertion[2]} on old net {insertion[0]} with {insertion[1]} makes every endpoint equal",
              flush=True)

    # Substitutions: an old net that takes the function of a new one, so that its sinks
    # stay as they are. The old cone is evaluated in order with the substitutions made
    # so far, and a net is substituted where its function no longer exists in the new
    # netlist but a new net agrees with it outside the differing states.
    new_present = set(new_values.values())
    new_keyed = defaultdict(list)
    for name in new_cone:
        net = new_sim.combinational[name][1]
        if not degenerate(new_values[net], width):
            new_keyed[new_values[net] & keep].append(net)
    cone_order = sorted(old_cone, key=old_sim.position.__getitem__)

    def evaluate_with(chosen):
        values = dict(old_values)
        mask = old_sim.mask
        for name in cone_order:
            code, out, _ = old_sim.combinational[name]
            if out in chosen:
                net, inverted = chosen[out]
                values[out] = new_values[net] ^ (mask if inverted else 0)
                continue
            pins = old.instances[name][1]
            local = {pin: values.get(net, 0) for pin, net in pins.items()}
            values[out] = eval(code, {"MASK": mask, "v": local})
        return values

    def wrong(values):
        return {key for key in changed if values[old_sim.endpoints[key]] != new_values[new_sim.endpoints[key]]}

    chosen = {}
    current = dict(old_values)
    for name in cone_order:
        code, out, _ = old_sim.combinational[name]
        pins = old.instances[name][1]
        local = {pin: current.get(net, 0) for pin, net in pins.items()}
        value = eval(code, {"MASK": old_sim.mask, "v": local})
        current[out] = value
        inverse = value ^ old_sim.mask
        if value in new_present or inverse in new_present or degenerate(value, width):
            continue
        options = [(bin(new_values[net] ^ value).count("1"), net, False)
                   for net in new_keyed.get(value & keep, ()) if new_values[net] != value]
        options += [(bin(new_values[net] ^ inverse).count("1"), net, True)
                    for net in new_keyed.get(inverse & keep, ()) if new_values[net] != inverse]
        if not options:
            continue
        _, best, inverted = min(options)
        chosen[out] = (best, inverted)
        current[out] = new_values[best] ^ (old_sim.mask if inverted else 0)
    print(f"eco patch: {len(chosen)} nets substituted in the first pass, "
          f"{len(wrong(current))} endpoints still differ", flush=True)

    # drop every substitution that the endpoints do not need, latest first
    for out in sorted(chosen, key=lambda net: -old_sim.position[old_sim.driver[net][0]]):
        trial = dict(chosen)
        del trial[out]
        if not wrong(evaluate_with(trial)) <= wrong(evaluate_with(chosen)):
            continue
        chosen = trial
    current = evaluate_with(chosen)
    remaining = wrong(current)
    substitutions = sorted(chosen.items(), key=lambda item: old_sim.position[old_sim.driver[item[0]][0]])
    fanouts = {}
    for old_net, (new_net, inverted) in substitutions:
        fanouts[old_net] = {old_sim.combinational[name][1] for name in old_sim.fanout_instances(old_net)} | {old_net}
        print(f"eco patch: substitution of old net {old_net} by {'the inverse of ' if inverted else ''}new net {new_net}")
    print(f"eco patch: {len(substitutions)} substitutions, {len(remaining)} endpoints left", flush=True)

    # cut the copied cones at old nets of the same function, substituted ones included
    old_by_value.clear()
    for net, value in current.items():
        if not net.startswith("1'b") and not degenerate(value, width):
            old_by_value[value].append(net)
    excluded = set().union(*fanouts.values()) if fanouts else set()
    doomed = {old_sim.driver[old_net][0] for old_net, _ in substitutions}

    # remaining endpoints take a copied cone of their own
    direct = sorted(remaining)
    if direct:
        print(f"eco patch: {len(direct)} endpoints take their whole copied cone")

    # the patch: copied gates, their cut points, and the rewired old pins
    copies = []
    cut_total = {}
    redrive = []
    reconnect = []
    for old_net, (new_net, inverted) in substitutions:
        gates, cuts = copy_cone(new_net, fanouts[old_net])
        copies.append(gates)
        cut_total.update(cuts)
        redrive.append({"net": old_net, "from": new_net, "inverted": inverted})
    for key in direct:
        new_net = new_sim.endpoints[key]
        gates, cuts = copy_cone(new_net, excluded)
        copies.append(gates)
        cut_total.update(cuts)
        _, name, pin = key.split(":", 2)
        reconnect.append({"instance": name, "pin": pin, "old_net": old_sim.endpoints[key], "from": new_net})

    # name each copied gate and each net that it drives; a re-driven old net keeps its name
    cells = {}
    nets = {}

    def new_net_name(net):
        if net not in nets:
            nets[net] = f"{args.prefix}net_{len(nets)}"
        return nets[net]

    redriven = {}
    for item in redrive:
        if not item["inverted"]:
            redriven.setdefault(item["from"], item["net"])
    copied_outputs = {new_sim.combinational[gate][1] for gates in copies for gate in gates}

    def connection(net):
        """The patch's name for a net of the new netlist."""
        if net in ("1'b0", "1'b1"):
            return net
        if net in copied_outputs:
            return redriven.get(net) or new_net_name(net)
        return choose_cut(net, excluded) or cut_total[net]

    for gates in copies:
        for gate in gates:
            if gate in cells:
                continue
            master, pins = new.instances[gate]
            connections = {pin: connection(net) for pin, net in pins.items()}
            cells[gate] = {"name": f"{args.prefix}{len(cells)}", "master": master, "pins": connections,
                           "source": gate}
    # an old net that takes the function of a new net already given to another old net
    # gets a copy of that net's driving gate
    for item in redrive:
        if item["inverted"]:
            cells[f"inverter:{item['net']}"] = {"name": f"{args.prefix}{len(cells)}", "master": args.inverter,
                                                "pins": {"A": connection(item["from"]), "Y": item["net"]},
                                                "source": f"inverse of {item['from']}"}
            continue
        if redriven[item["from"]] == item["net"]:
            continue
        gate = new_sim.driver[item["from"]][0]
        master, pins = new.instances[gate]
        out = new_sim.combinational[gate][1]
        connections = {pin: item["net"] if net == out else connection(net) for pin, net in pins.items()}
        cells[f"{gate}:{item['net']}"] = {"name": f"{args.prefix}{len(cells)}", "master": master,
                                          "pins": connections, "source": gate}
    for item in reconnect:
        source = item.pop("from")
        item["net"] = connection(source)
    for item in redrive:
        item["driver"] = "/".join(old_sim.driver[item["net"]])

    # old gates that drive nothing once the patch is in
    gained = defaultdict(int)
    for cell in cells.values():
        for net in cell["pins"].values():
            gained[net] += 1
    moved = defaultdict(int)
    for item in reconnect:
        moved[item["old_net"]] += 1
    removed = {old_sim.driver[item["net"]][0] for item in redrive}
    work = deque(removed)
    while work:
        name = work.popleft()
        for net in old_sim.combinational[name][2]:
            source = old_sim.driver.get(net)
            if not source or source[0] not in old_sim.combinational or source[0] in removed:
                continue
            alive = sum(1 for sink in old_sim.sinks.get(net, ()) if sink[0] not in removed)
            if alive - moved[net] + gained[net] <= 0:
                removed.add(source[0])
                work.append(source[0])
    for net, count in moved.items():
        source = old_sim.driver.get(net)
        if source and source[0] in old_sim.combinational and source[0] not in removed:
            alive = sum(1 for sink in old_sim.sinks.get(net, ()) if sink[0] not in removed)
            if alive - count + gained[net] <= 0:
                removed.add(source[0])
                work.append(source[0])
    while work:
        name = work.popleft()
        for net in old_sim.combinational[name][2]:
            source = old_sim.driver.get(net)
            if not source or source[0] not in old_sim.combinational or source[0] in removed:
                continue
            alive = sum(1 for sink in old_sim.sinks.get(net, ()) if sink[0] not in removed)
            if alive - moved[net] + gained[net] <= 0:
                removed.add(source[0])
                work.append(source[0])

    # nets whose pins change
    touched = {net for net in gained if not net.startswith(("1'b", args.prefix))}
    touched |= set(moved) | {item["net"] for item in redrive}
    for name in removed:
        touched |= {net for net in old.instances[name][1].values() if not net.startswith("1'b")}
    touched |= set(nets.values())

    # check the patch as written: the old netlist with it must simulate as the new one
    patched = Netlist.__new__(Netlist)
    patched.inputs = old.inputs
    patched.outputs = old.outputs
    patched.output_nets = old.output_nets
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()
                         if name not in removed}
    for item in reconnect:
        patched.instances[item["instance"]][1][item["pin"]] = item["net"]
    for cell in cells.values():
        patched.instances[cell["name"]] = (cell["master"], dict(cell["pins"]))
    patched_sim = Simulation(patched, liberty, args.width, held, args.seed)
    patched_values = patched_sim.run(bias)
    wrong_after = [key for key, net in new_sim.endpoints.items()
                   if patched_values.get(patched_sim.endpoints.get(key), -1) != new_values[net]]
    drivers = defaultdict(int)
    for name, (master, pins) in patched.instances.items():
        cell = liberty.get(master)
        for pin, net in pins.items():
            if cell and pin in cell["outputs"] or not cell and OUTPUT_PIN.match(pin):
                drivers[net] += 1
    multiple = sorted(net for net, count in drivers.items() if count > 1)
    print(f"eco patch: check of the patched netlist: {len(wrong_after)} endpoints differ from the new netlist, "
          f"{len(multiple)} nets with several drivers", flush=True)
    if wrong_after or multiple:
        for key in wrong_after[:20]:
            print(f"  differs {key}")
        for net in multiple[:20]:
            print(f"  several drivers on {net}")
        return 1

    patch = {
        "changed_endpoints": changed,
        "cells": sorted(cells.values(), key=lambda cell: int(cell["name"][len(args.prefix):])),
        "redrive": redrive,
        "reconnect": reconnect,
        "remove": sorted(removed),
        "removed_masters": {name: old.instances[name][0] for name in sorted(removed)},
        "new_nets": sorted(nets.values()),
        "touched_nets": sorted(touched),
    }
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1)
    if args.tcl:
        def braced(items):
            return " ".join("{" + item + "}" for item in items)
        with open(args.tcl, "w") as out:
            out.write("# Functional patch, written by scripts/eco_patch.py\n")
            out.write(f"set patch_nets {{{braced(patch['new_nets'])}}}\n")
            out.write("set patch_cells {\n")
            for cell in patch["cells"]:
                pins = braced(f"{pin}}} {{{net}" for pin, net in sorted(cell["pins"].items()))
                out.write(f"  {{{{{cell['name']}}} {cell['master']} {{{pins}}}}}\n")
            out.write("}\n")
            out.write("set patch_redrive {\n")
            for item in redrive:
                instance, pin = item["driver"].rsplit("/", 1)
                out.write(f"  {{{braced([item['net'], instance, pin])}}}\n")
            out.write("}\n")
            out.write("set patch_reconnect {\n")
            for item in reconnect:
                out.write(f"  {{{braced([item['instance'], item['pin'], item['net']])}}}\n")
            out.write("}\n")
            out.write(f"set patch_remove {{{braced(patch['remove'])}}}\n")
            out.write(f"set patch_touched {{{braced(patch['touched_nets'])}}}\n")
    print(f"eco patch: {len(cells)} cells added, {len(removed)} removed, {len(redrive)} nets re-driven, "
          f"{len(reconnect)} pins reconnected, {len(nets)} new nets, {len(touched)} nets touched")
    for cell in patch["cells"]:
        print(f"  add {cell['name']} {cell['master']} " +
              " ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items())))
    for name in patch["remove"]:
        print(f"  remove {name} {old.instances[name][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
