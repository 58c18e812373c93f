#!/usr/bin/env python3
"""Differences between two releases' abstract and timing views."""

import argparse
import re
import statistics
import sys

# tables whose first entry is a delay or a constraint
FIRST_ENTRY_TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}


def lef_summary(path):
    """Pins with their shapes, and the obstruction shapes, of a LEF abstract."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, flags=re.S | re.M):
        pins[match.group(1)] = match.group(2)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, flags=re.S | re.M)
    return pins, obstruction.group(1) if obstruction else ""


def liberty_arcs(path):
    """Every table of every timing arc, keyed by pin, related pin, type, condition and table."""
    arcs = {}
    pin = None
    arc = None
    table = None
    count = {}
    for line in open(path):
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*{', stripped)
        if match and line.startswith("    pin"):
            pin = match.group(1)
            continue
        if stripped == "timing() {":
            arc = {"related": "", "type": "", "cond": ""}
            continue
        if arc is not None:
            for attribute, field in (("related_pin", "related"), ("timing_type", "type"), ("sdf_cond", "cond")):
                match = re.match(rf'{attribute}\s*:\s*"?([^";]*)"?;', stripped)
                if match:
                    arc[field] = match.group(1)
            match = re.match(r"(\w+)\(\w+\)\s*{", stripped)
            if match:
                table = match.group(1)
                base = (pin, arc["related"], arc["type"], arc["cond"], table)
                count[base] = count.get(base, 0) + 1
                key = base + (count[base],)
                arcs[key] = []
                continue
            if table and "values" in stripped or table and stripped.startswith('"'):
                arcs[key].extend(float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", stripped.replace("values", "")))
                continue
            if stripped == "}" and table:
                table = None
            elif stripped == "}":
                arc = None
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="folder of the earlier views")
    parser.add_argument("--new", required=True, help="folder of the later views")
    parser.add_argument("--top", default="avignon_aec")
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
    args = parser.parse_args()

    # abstract: pins, pin shapes and obstructions
    old_pins, old_obstruction = lef_summary(f"{args.old}/{args.top}.lef")
    new_pins, new_obstruction = lef_summary(f"{args.new}/{args.top}.lef")
    added = sorted(set(new_pins) - set(old_pins))
    removed = sorted(set(old_pins) - set(new_pins))
    changed = sorted(name for name in set(old_pins) & set(new_pins) if old_pins[name] != new_pins[name])
    print(f"compare views: abstract: {len(new_pins)} pins, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} with other shapes or antenna areas; obstructions "
          f"{'unchanged' if old_obstruction == new_obstruction else 'changed'}")
    for name in added + removed + changed:
        print(f"  pin {name}")

    # timing views: arcs and their largest change
    for corner in args.corners:
        old_arcs = liberty_arcs(f"{args.old}/{args.top}_{corner}.lib")
        new_arcs = liberty_arcs(f"{args.new}/{args.top}_{corner}.lib")
        only_old = set(old_arcs) - set(new_arcs)
        only_new = set(new_arcs) - set(old_arcs)
        largest = (0.0, None)
        changed_tables = 0
        for key in set(old_arcs) & set(new_arcs):
            old_values, new_values = old_arcs[key], new_arcs[key]
            if len(old_values) != len(new_values):
                only_new.add(key)
                continue
            difference = max((abs(a - b) for a, b in zip(old_values, new_values)), default=0.0)
            if difference > 0:
                changed_tables += 1
            if difference > largest[0]:
                largest = (difference, key)
        print(f"compare views: {corner}: {len(new_arcs)} tables, {len(only_new)} new or reshaped, "
              f"{len(only_old)} gone, {changed_tables} with other values")
        if largest[1]:
            pin, related, kind, cond, table, _ = largest[1]
            print(f"  largest change {largest[0] * 1000:.1f} ps in {table} of {pin} from {related} "
                  f"({kind}{', ' + cond if cond else ''})")

        # The first entry of each table, at the least slews and load, by type of arc,
        # reshaped tables included; early delay arcs are those with a condition.
        by_type = {}
        for key in set(old_arcs) & set(new_arcs):
            if not old_arcs[key] or not new_arcs[key] or key[4] not in FIRST_ENTRY_TABLES:
                continue
            kind = key[2] + (" early" if key[3] else "")
            by_type.setdefault(kind, []).append((new_arcs[key][0] - old_arcs[key][0], key))
        for kind in sorted(by_type):
            changes = sorted(by_type[kind])
            low, high = changes[0], changes[-1]
            middle = statistics.median(change for change, _ in changes)
            print(f"  first entries of {kind}: {len(changes)} tables, change {low[0] * 1000:+.1f} ps "
                  f"({low[1][0]}) to {high[0] * 1000:+.1f} ps ({high[1][0]}), median {middle * 1000:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
