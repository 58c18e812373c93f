#!/usr/bin/env python3
"""Power split of a signed-off layout: clock network, registers, logic, macros."""

import argparse
import json
import os
import re
import sys

from gated_share import (BUFFER, CLOCK_GATE, FLOP, INVERTER, MACRO, NetlistError,
                         drivers_and_loads, is_output, read_netlist, single_bit, trace_clocks)

CLOCK_PORTS = ("clk", "axi_clk")
TOLERANCE = 0.005

# Motion unit groups: flop names, the counter of tests/unit/power/motion_loads.sv
# and whether its elements ("element") or the whole group ("any") would take a
# gate, and whether that gate's enable equals the load condition
GROUPS = [
    ("neighbour store ring", [(r"u_motion_predictor\.u_neighbours\.ring\[", "ring", "element")], True),
    ("collocated CTU slots", [(r"u_collocated_input\.slot_word\[", "slot_word", "element")], True),
    ("temporal factor table", [(r"u_motion_predictor\.factor_table\[", "factor_table", "any")], False),
    ("line store write queue", [(r"u_motion_predictor\.u_line_store\.queue_entry\[", "queue_entry", "element")], True),
    ("PU vectors", [(r"u_motion_predictor\.pu_vector\[", "pu_vector", "any")], False),
    ("predictor input record", [(r"u_motion_predictor\.in_(record|stamp)\[", "in_record", "any")], True),
    ("predictor slice parameters",
     [(r"u_motion_predictor\.(params_[a-z_]+|width4|height4|width_ctu)[\[$]", "params", "any")], True),
    ("current CTU registers",
     [(r"u_motion_predictor\.(current_[a-z_]+|left_in_slice|above_in_slice)[\[$]", "current", "any")], True),
    ("line store load and far cells",
     [(r"u_motion_predictor\.u_line_store\.load_cell\[", "load_cell", "any"),
      (r"u_motion_predictor\.u_neighbours\.far\[", "far", "element")], True),
    ("scaling unit registers",
     [(r"u_motion_predictor\.g_unit\[\d\]\.u_scaler\.operand_(?!valid)", "operand", "element"),
      (r"u_motion_predictor\.g_unit\[\d\]\.u_scaler\.product_(?!valid)", "product", "element")], False),
    ("collocated FIFO entries", [(r"u_collocated_input\.fifo_entry\[", "fifo_entry", "element")], True),
    ("command queue transport and output",
     [(r"u_command_queue\.transport_data\[", "transport", "any"),
      (r"u_command_queue\.output_data\[", "output", "any")], True),
    ("command queue marks", [(r"u_command_queue\.mark_(end|sequence|stamp)\[", "marks", "element")], True),
]
MOTION_UNITS = re.compile(r"^u_(motion_predictor|collocated_input|command_queue)\.")
DECAP = re.compile(r"^sg13g2_decap_\d+$")
LOAD_LINE = re.compile(r"^LOADS (\w+) elements (\d+) element_cycles (\d+) any (\d+) "
                       r"per_element ([0-9.]+) any_share ([0-9.]+)$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def read_instances(path):
    """instance -> (cell, internal, switching, leakage, total), in W"""
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected 6")
            instances[fields[0]] = (fields[1], *map(float, fields[2:]))
    return instances


def read_activity(path):
    """pin (instance.pin) -> (transitions per second, duty)"""
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity lines")
    return activity


# Liberty: a small reader of groups and attributes
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(open(path).read())
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                body["attributes"][name] = value.strip('"')
                continue
            if tokens[position] != "(":
                raise Failure(f"{path}: unexpected '{tokens[position]}' after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group()
                position += 1
                child["kind"] = name
                child["arguments"] = arguments
                body["groups"].append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                body["attributes"].setdefault(name, arguments)
        return body

    return group()


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).replace('"', "")) if value]


def clock_pin_powers(library):
    """flop cell -> list of (when, index, rise energies, fall energies) of its CLK pin"""
    powers = {}
    for top in library["groups"]:
        for cell in top["groups"]:
            if cell["kind"] != "cell" or not FLOP.match(cell["arguments"][0]):
                continue
            for pin in cell["groups"]:
                if pin["kind"] != "pin" or pin["arguments"][0] != "CLK":
                    continue
                tables = []
                for power in pin["groups"]:
                    if power["kind"] != "internal_power":
                        continue
                    entry = {"when": power["attributes"].get("when")}
                    for table in power["groups"]:
                        values = numbers(table["attributes"]["values"])
                        index = numbers(table["attributes"].get("index_1", ["0"]))
                        entry[table["kind"]] = (index if len(values) > 1 else [0.0], values)
                    tables.append(entry)
                powers[cell["arguments"][0]] = tables
    return powers


def interpolate(table, slew):
    index, values = table
    if len(values) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if slew <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (slew - low) / (high - low)


def probability(expression, duty):
    """Chance that a Liberty condition holds, with independent pins."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&|+^]", expression)
    position = 0

    def term():
        nonlocal position
        value = factor()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            value *= factor()
        return value

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - factor()
        if token == "(":
            value = either()
            position += 1
            return value
        return duty(token)

    def either():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            other = term()
            value = value + other - value * other
        return value

    return either()


def flop_clock_power(instance, cell, tables, activity, slew):
    """Internal power of a flop's CLK pin, summed over its Liberty groups as the
    timer does: energy averaged over rise and fall, times the condition's duty,
    times the pin's transition density."""
    def duty(pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            raise Failure(f"no activity for {key}")
        return activity[key][1]

    density = activity.get(f"{instance}.CLK")
    if density is None:
        raise Failure(f"no activity for {instance}.CLK")
    total = 0.0
    for entry in tables:
        energy = (interpolate(entry["rise_power"], slew) + interpolate(entry["fall_power"], slew)) / 2
        weight = probability(entry["when"], duty) if entry["when"] else 1.0
        total += energy * weight
    # Liberty energies are in pJ (1 V x 1 pF)
    return total * 1e-12 * density[0]


def clock_network(netlist, loads):
    """Trace forward from the clock ports through buffers, inverters and gates."""
    network = {}
    sinks = {}
    others = {}
    nets = set()
    queue = [port for port in CLOCK_PORTS if port in netlist.ports]
    if len(queue) != len(CLOCK_PORTS):
        raise Failure(f"the netlist lacks a clock port of {', '.join(CLOCK_PORTS)}")
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.add(net)
        for owner, pin in loads.get(net, []):
            if owner == "assign":
                queue.append(pin)
                continue
            if owner == "port":
                others[(owner, pin)] = net
                continue
            cell = netlist.instances[owner][0]
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = "X" if BUFFER.match(cell) else "Y"
                network[owner] = cell
                queue.append(single_bit(netlist, owner, output))
            elif cell == CLOCK_GATE and pin == "CLK":
                network[owner] = cell
                queue.append(single_bit(netlist, owner, "GCLK"))
            elif FLOP.match(cell) and pin == "CLK" or MACRO.match(cell) and pin.endswith("CLK"):
                sinks[(owner, pin)] = net
            else:
                others[(owner, pin)] = cell
    return network, sinks, others, nets


def hold_cells(netlist, drivers, loads, flop):
    """Cells that only feed this flop's D and read its Q: the hold logic of an
    'if (load) q <= d', found as one gate or as a gate and an inverter."""
    cell, pins = netlist.instances[flop]
    output = pins.get("Q", [None])[0]

    def only_driver(net):
        found = drivers.get(net, [])
        if len(found) != 1 or found[0][0] in ("port", "assign"):
            return None
        return found[0][0]

    def reads(instance, net):
        kind, connections = netlist.instances[instance]
        return any(net in bits for pin, bits in connections.items() if not is_output(kind, pin))

    first = only_driver(pins["D"][0])
    if first is None or len(loads.get(pins["D"][0], [])) != 1:
        return []
    if reads(first, output):
        return [first]
    if INVERTER.match(netlist.instances[first][0]):
        inner = netlist.instances[first][1]["A"][0]
        second = only_driver(inner)
        if second and len(loads.get(inner, [])) == 1 and reads(second, output):
            return [second, first]
    return []


def read_loads(path):
    loads = {}
    for line in open(path):
        match = LOAD_LINE.match(line.strip())
        if match:
            loads[match.group(1)] = {"element": float(match.group(5)), "any": float(match.group(6)),
                                     "elements": int(match.group(2))}
    if not loads:
        raise Failure(f"{path}: no LOADS lines from the load counters")
    return loads


def milliwatts(value):
    return f"{1e3 * value:9.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="sign-off power folder, with instances.tsv")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--report", help="sign-off report.json (default: next to the power folder)")
    parser.add_argument("--activity", help="activity.tcl of the workload (default: next to the power folder)")
    parser.add_argument("--liberty", help="standard-cell Liberty of the power corner "
                                          "(default: the first library that power.tcl reads)")
    parser.add_argument("--clock-slew", type=float, help="clock slew at the flops in ns "
                                                         "(default: the report's clock_slew_ps)")
    parser.add_argument("--loads", help="log of tests/unit/power/run.sh, for the estimate with gated motion units")
    parser.add_argument("--synth", help="synthesized netlist, to count its hold cells too")
    args = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(args.power.rstrip("/")))
    report_path = args.report or os.path.join(folder, "report.json")
    activity_path = args.activity or os.path.join(folder, "activity", "activity.tcl")
    try:
        return split(args, report_path, activity_path)
    except (Failure, NetlistError, OSError, KeyError) as error:
        print(f"power_split: FAIL, {error}")
        return 1


def split(args, report_path, activity_path):
    # Read the power table, the netlist and the sign-off figures
    instances = read_instances(os.path.join(args.power, "instances.tsv"))
    netlist = read_netlist(args.netlist)
    figures = json.load(open(report_path))["figures"]
    print(f"power_split: {len(instances)} instances in {args.power}/instances.tsv, "
          f"{len(netlist.instances)} cells in {args.netlist}")

    # Match the two, so that no powered instance is left out
    missing = [name for name in netlist.instances if name not in instances]
    # Decap cells are physical only, so the netlist lacks them; they may draw leakage alone
    decaps = [name for name, row in instances.items() if name not in netlist.instances
              and DECAP.match(row[0]) and row[1] == 0.0 and row[2] == 0.0]
    if decaps:
        leak = sum(instances[name][3] for name in decaps)
        print(f"power_split: {len(decaps)} decap cells outside the netlist, leakage {milliwatts(leak).strip()} mW "
              f"(counted as logic)")
    decap_set = set(decaps)
    unplaced = [name for name, row in instances.items()
                if name not in netlist.instances and name not in decap_set and row[4] != 0.0]
    if missing or unplaced:
        for name in (missing + unplaced)[:10]:
            print(f"power_split: unmatched instance {name}")
        raise Failure(f"{len(missing)} netlist cells have no power row, "
                      f"{len(unplaced)} powered rows are not in the netlist")

    # Trace the clock network
    drivers, loads = drivers_and_loads(netlist)
    network, sinks, others, nets = clock_network(netlist, loads)
    kinds = {}
    for cell in network.values():
        kind = "gates" if cell == CLOCK_GATE else "inverters" if INVERTER.match(cell) else "buffers"
        kinds[kind] = kinds.get(kind, 0) + 1
    flop_sinks = sum(1 for owner, _ in sinks if FLOP.match(netlist.instances[owner][0]))
    print(f"power_split: clock trace from {', '.join(CLOCK_PORTS)}: {len(nets)} nets, "
          f"{len(network)} cells ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
          f"sinks {flop_sinks} flop and {len(sinks) - flop_sinks} macro clock pins")
    other_kinds = {}
    for key, value in others.items():
        other_kinds[value] = other_kinds.get(value, 0) + 1
    for value, count in sorted(other_kinds.items()):
        print(f"power_split:   other clock loads: {count} {value} pins (counted as logic)")
    flop_names = [name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell)]
    if flop_sinks != len(flop_names):
        raise Failure(f"the clock trace reaches {flop_sinks} of {len(flop_names)} flops")

    # Classify every powered instance
    classes = {"clock network": [], "registers": [], "logic": [], "macros": []}
    for name, (cell, *_rest) in instances.items():
        if name in network:
            classes["clock network"].append(name)
        elif FLOP.match(cell):
            classes["registers"].append(name)
        elif MACRO.match(cell):
            classes["macros"].append(name)
        else:
            classes["logic"].append(name)

    def total(names, column=4):
        return sum(instances[name][column] for name in names)

    # Split the flops' internal power into their clock pins and the rest
    slew = args.clock_slew if args.clock_slew is not None else figures.get("clock_slew_ps", 50.0) / 1000
    liberty = args.liberty or liberty_from_script(os.path.join(args.power, "power.tcl"))
    tables = clock_pin_powers(liberty_groups(liberty))
    activity = read_activity(activity_path)
    clock_pin = {}
    for name in classes["registers"]:
        cell = instances[name][0]
        if cell not in tables:
            raise Failure(f"no CLK internal power for {cell} in {liberty}")
        clock_pin[name] = flop_clock_power(name, cell, tables[cell], activity, slew)

    # Compare the model with flops whose other pins never toggle
    quiet = [name for name in classes["registers"]
             if all(activity.get(f"{name}.{pin}", (1, 0))[0] == 0 for pin in ("D", "Q", "SCD", "SCE", "RESET_B"))]
    errors = [abs(clock_pin[name] / instances[name][1] - 1) for name in quiet if instances[name][1] > 0]
    print(f"power_split: clock pin model at {1e3 * slew:.1f} ps, from {os.path.basename(liberty)}: "
          f"{len(quiet)} quiet flops, their internal power matched within {100 * max(errors, default=0):.2f}%")

    # Print the split
    print()
    print(f"{'class':34s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  share")
    grand = sum(total(names) for names in classes.values())
    for label, names in classes.items():
        print(f"{label:34s} {len(names):6d} {milliwatts(total(names, 1))} {milliwatts(total(names, 2))} "
              f"{milliwatts(total(names, 3))} {milliwatts(total(names))}  {100 * total(names) / grand:5.1f}%")
        if label == "registers":
            pins = sum(clock_pin.values())
            print(f"{'  internal, clock pins':34s} {'':6s} {milliwatts(pins)}")
            print(f"{'  internal, data and output pins':34s} {'':6s} {milliwatts(total(names, 1) - pins)}")
    print(f"{'sum':34s} {len(instances):6d} {'':9s} {'':9s} {'':9s} {milliwatts(grand)}")

    # Compare with the sign-off figures
    print()
    stated = figures["power_mw"] / 1e3
    for label, key in (("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
                       ("logic", "combinational_power_mw"), ("macros", "macro_power_mw")):
        if key in figures:
            print(f"power_split: {label}: {1e3 * total(classes[label]):.3f} mW, sign-off {key} {figures[key]:.3f}")
    difference = (grand - stated) / stated
    print(f"power_split: sum {1e3 * grand:.3f} mW, sign-off power_mw {1e3 * stated:.3f}, "
          f"difference {100 * difference:+.3f}% (at most {100 * TOLERANCE:.1f}%)")
    if abs(difference) > TOLERANCE:
        raise Failure(f"the four classes add up to {1e3 * grand:.3f} mW, not to {1e3 * stated:.3f} mW")

    # Attribute the clock network to the sinks below each of its cells
    below = {}
    paths = {}
    for owner, pin in sinks:
        path = clock_path(netlist, drivers, single_bit(netlist, owner, pin), network)
        paths[owner] = path
        for cell in path:
            below[cell] = below.get(cell, 0) + 1
    leaf = {cell for path in paths.values() for cell in path[:1]}
    tree = {}
    for owner, path in paths.items():
        share_leaf = sum(instances[cell][4] / below[cell] for cell in path if cell in leaf)
        share_upper = sum(instances[cell][4] / below[cell] for cell in path if cell not in leaf)
        tree[owner] = (share_leaf, share_upper)

    # Print the motion unit groups
    synth_holds = {}
    synthesized = None
    if args.synth:
        synthesized = read_netlist(args.synth)
        synth_drivers, synth_loads = drivers_and_loads(synthesized)
        for name, (cell, _) in synthesized.instances.items():
            if FLOP.match(cell) and MOTION_UNITS.match(name):
                synth_holds[name] = hold_cells(synthesized, synth_drivers, synth_loads, name)
    print()
    print("Motion units (mW)")
    print(f"{'group':36s} {'flops':>5s} {'total':>9s} {'internal':>9s} {'clk pin':>9s} "
          f"{'switching':>9s} {'tree leaf':>9s} {'tree up':>9s} {'hold':>5s}" + (" synth" if args.synth else ""))
    assigned = set()
    rows = []
    for label, parts, exact in GROUPS:
        members = []
        for pattern, counter, mode in parts:
            found = [name for name in classes["registers"] if re.match(pattern, name)]
            if not found:
                raise Failure(f"group {label}: no flop matches {pattern}")
            members.append((found, counter, mode))
        names = [name for found, _, _ in members for name in found]
        assigned.update(names)
        holds = [cell for name in names for cell in hold_cells(netlist, drivers, loads, name)]
        row = {"label": label, "members": members, "exact": exact, "names": names, "holds": holds,
               "synth_holds": [cell for name in names for cell in synth_holds.get(name, [])]}
        rows.append(row)
        print(f"{label:36s} {len(names):5d} {milliwatts(total(names))} {milliwatts(total(names, 1))} "
              f"{milliwatts(sum(clock_pin[n] for n in names))} {milliwatts(total(names, 2))} "
              f"{milliwatts(sum(tree[n][0] for n in names))} {milliwatts(sum(tree[n][1] for n in names))} "
              f"{len(holds):5d}" + (f" {len(row['synth_holds']):5d}" if args.synth else ""))
    rest = [name for name in classes["registers"] if MOTION_UNITS.match(name) and name not in assigned]
    grouped = len(assigned)
    print(f"{'groups together':36s} {grouped:5d} {milliwatts(total(assigned))} {milliwatts(total(assigned, 1))} "
          f"{milliwatts(sum(clock_pin[n] for n in assigned))} {milliwatts(total(assigned, 2))} "
          f"{milliwatts(sum(tree[n][0] for n in assigned))} {milliwatts(sum(tree[n][1] for n in assigned))} "
          f"{sum(len(r['holds']) for r in rows):5d}" + (f" {sum(len(r['synth_holds']) for r in rows):5d}" if args.synth else ""))
    print(f"{'other motion unit flops':36s} {len(rest):5d} {milliwatts(total(rest))}")

    # Report the gated share
    flops, failures = trace_clocks(netlist)
    if failures:
        raise Failure(f"{len(failures)} flop clocks do not trace to a port or gate, first: {failures[0]}")
    gated = sum(1 for _, gate in flops.values() if gate)
    print()
    print(f"power_split: {gated} of {len(flops)} flops behind a clock gate, share {gated / len(flops):.5f}")
    for label, behind in (("behind a gate", True), ("on an ungated clock", False)):
        names = [name for name, (_, gate) in flops.items() if (gate is not None) == behind]
        pins = sum(clock_pin[name] for name in names)
        print(f"power_split: clock pins of the {len(names)} flops {label}: {1e3 * pins:.3f} mW, "
              f"{1e6 * pins / len(names):.3f} uW a flop")

    if args.loads:
        estimate(args.loads, rows, instances, classes, clock_pin, tree, grand, gated, len(flops), stated)
        if synthesized:
            synth_estimate(synthesized, synth_loads, rows, figures)
    return 0


def liberty_from_script(path):
    if not os.path.exists(path):
        raise Failure(f"no --liberty given and no {path} to find it in")
    match = re.search(r'set ::so::libs \[list "([^"]+)"', open(path).read())
    if not match:
        raise Failure(f"no --liberty given and no library list in {path}")
    return match.group(1)


def clock_path(netlist, drivers, net, network):
    """Clock network cells from a sink up to the port, nearest first."""
    path = []
    while True:
        found = drivers.get(net, [])
        if len(found) != 1:
            raise Failure(f"clock net {net} has {len(found)} drivers")
        owner, pin = found[0]
        if owner == "port":
            return path
        if owner == "assign":
            net = pin
            continue
        if owner not in network:
            raise Failure(f"clock net {net} is driven by {owner}, outside the clock network")
        path.append(owner)
        net = single_bit(netlist, owner, "CLK" if netlist.instances[owner][0] == CLOCK_GATE else "A")


def estimate(path, rows, instances, classes, clock_pin, tree, grand, gated, flop_count, stated):
    """Expected change when every group takes a clock gate."""
    loads = read_loads(path)
    gates = classes["clock network"]
    gate_power = [instances[name][4] for name in gates if instances[name][0] == CLOCK_GATE]
    per_gate = sum(gate_power) / len(gate_power)

    print()
    print("Estimate with gated motion units (mW)")
    print(f"{'group':36s} {'flops':>5s} {'gates':>5s} {'load':>7s} {'register':>9s} "
          f"{'tree low':>9s} {'tree high':>9s} {'hold':>9s} {'exact':>5s}")
    sums = {"register": 0.0, "low": 0.0, "high": 0.0, "hold": 0.0, "gates": 0, "flops": 0, "cells": 0,
            "superset": 0.0}
    for row in rows:
        register = low = high = 0.0
        new_gates = 0
        weighted = 0.0
        for names, counter, mode in row["members"]:
            if counter not in loads:
                raise Failure(f"{path}: no counter {counter}")
            share = loads[counter][mode]
            new_gates += loads[counter]["elements"] if mode == "element" else 1
            weighted += share * len(names)
            for name in names:
                register += clock_pin[name] * (1 - share)
                low += tree[name][0] * (1 - share)
                high += (tree[name][0] + tree[name][1]) * (1 - share)
                sums["superset"] += (clock_pin[name] + tree[name][0]) * (loads[counter]["any"] - share)
        hold = sum(instances[cell][4] for cell in row["holds"]) if row["exact"] else 0.0
        sums["register"] += register
        sums["low"] += low
        sums["high"] += high
        sums["hold"] += hold
        sums["gates"] += new_gates
        sums["flops"] += len(row["names"])
        sums["cells"] += len(row["holds"]) if row["exact"] else 0
        print(f"{row['label']:36s} {len(row['names']):5d} {new_gates:5d} {weighted / len(row['names']):7.4f} "
              f"{milliwatts(register)} {milliwatts(low)} {milliwatts(high)} {milliwatts(hold)} "
              f"{'yes' if row['exact'] else 'no':>5s}")
    added = sums["gates"] * per_gate
    print(f"{'saving':36s} {sums['flops']:5d} {sums['gates']:5d} {'':7s} {milliwatts(sums['register'])} "
          f"{milliwatts(sums['low'])} {milliwatts(sums['high'])} {milliwatts(sums['hold'])}")
    print()
    print(f"power_split: new gates {sums['gates']}, at {1e3 * per_gate:.4f} mW each (the mean of the "
          f"{len(gate_power)} gates of this layout): {1e3 * added:.3f} mW")
    for label, tree_saving in (("low", sums["low"]), ("high", sums["high"])):
        expected = grand - sums["register"] - tree_saving - sums["hold"] + added
        print(f"power_split: expected power, clock tree saving {label}: {1e3 * expected:.3f} mW "
              f"(from {1e3 * stated:.3f})")
    print(f"power_split: enables as wide as any load of their group cost {1e3 * sums['superset']:.3f} mW more")
    print(f"power_split: hold cells removed with exact enables: {sums['cells']}")
    print(f"power_split: expected share behind a gate: {gated + sums['flops']} of {flop_count}, "
          f"{(gated + sums['flops']) / flop_count:.4f}")


def synth_estimate(synthesized, synth_loads, rows, figures):
    """Cells of the synthesized netlist that exact enables remove: the hold cells,
    and the buffers and inverters that drive nothing else."""
    removed = {cell for row in rows if row["exact"] for cell in row["synth_holds"]}
    holds = len(removed)
    growing = True
    while growing:
        growing = False
        for name, (cell, pins) in synthesized.instances.items():
            if name in removed or not (BUFFER.match(cell) or INVERTER.match(cell)):
                continue
            output = pins.get("X" if BUFFER.match(cell) else "Y", [None])[0]
            users = synth_loads.get(output, [])
            if users and all(owner in removed for owner, _ in users):
                removed.add(name)
                growing = True
    cells = len(synthesized.instances)
    print(f"power_split: synthesized netlist: {cells} cells, {holds} hold cells of exact groups "
          f"and {len(removed) - holds} buffers and inverters that only drive them")
    if "synth_cells" in figures:
        print(f"power_split: sign-off synth_cells {figures['synth_cells']}, less {len(removed)}: "
              f"{figures['synth_cells'] - len(removed)} before the new gates and their enables")


if __name__ == "__main__":
    sys.exit(main())
