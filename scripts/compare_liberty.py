#!/usr/bin/env python3
# Liberty check comparison

import argparse
import sys

from check_views import read_liberty


def read_slacks(path, conditioned):
    """Port direction and setup and hold slack in ns (None where no path) by port,
    at slew 0 and, on the block side, with the other inputs at the view's largest slews."""
    slacks, conditions, problems = {}, {}, []
    end = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"liberty check: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if end is not None:
            problems.append(f"{path}:{number}: a line after the end")
        elif len(words) == 5 and words[0] in ("slack", "condition") and words[2] in ("input", "output"):
            if words[0] == "condition" and not conditioned:
                problems.append(f"{path}:{number}: a condition line on the view side")
                continue
            try:
                values = [None if word == "none" else float(word) for word in words[3:]]
            except ValueError:
                problems.append(f"{path}:{number}: unparsed line '{line}'")
                continue
            found = slacks if words[0] == "slack" else conditions
            if words[1] in found:
                problems.append(f"{path}:{number}: {words[0]} of {words[1]} listed twice")
            found[words[1]] = (words[2], *values)
        elif len(words) == 6 and words[0] == "budget":
            continue
        elif len(words) == 2 and words[0] == "end" and words[1].isdigit():
            end = int(words[1])
        else:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
    if end is None:
        problems.append(f"{path}: no end line, the session did not finish")
    elif end != len(slacks):
        problems.append(f"{path}: {len(slacks)} ports listed, the end line gives {end}")
    inputs = {port for port, values in slacks.items() if values[0] == "input"}
    if conditioned and set(conditions) != inputs:
        problems.append(f"{path}: {len(conditions)} inputs with slacks under the view's slews, {len(inputs)} without")
    for port in set(conditions) & set(slacks):
        if conditions[port][0] != slacks[port][0]:
            problems.append(f"{path}: {port} changes direction between its two slack lines")
    return slacks, conditions, problems


def write_slews(args):
    """The largest input slew of each input pin of the view, its max_transition."""
    library = read_liberty(args.liberty)
    cells = [item for item in library[3] if item[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"liberty check: {args.liberty} holds {len(cells)} cells, not one")
    pins = [item for item in cells[0][3] if item[0] == "pin"]
    pins += [item for bus in cells[0][3] if bus[0] == "bus" for item in bus[3] if item[0] == "pin"]
    lines = []
    for pin in pins:
        if pin[2].get("direction") != "input":
            continue
        if "max_transition" not in pin[2]:
            sys.exit(f"liberty check: input {pin[1]} of {args.liberty} has no max_transition")
        lines.append(f"slew {pin[1]} {float(pin[2]['max_transition']):.5f}\n")
    if not lines:
        sys.exit(f"liberty check: {args.liberty} has no input pin")
    open(args.out, "w").write("".join(sorted(lines)))
    print(f"liberty check: {len(lines)} input slews of {args.liberty} written to {args.out}")
    return 0


def ps(value):
    return f"{value * 1000:+.1f}"


def compare(args):
    block, conditions, problems = read_slacks(args.block, True)
    wrapper, _, wrapper_problems = read_slacks(args.wrapper, False)
    problems += wrapper_problems
    if not block:
        problems.append(f"{args.block}: no ports")

    # Pair the slacks port by port. The view must agree with the block under the
    # condition its arcs were characterized at, and show no more slack than the
    # block at slew 0, where the other inputs' slews add nothing.
    rows = []
    for port in sorted(set(block) | set(wrapper)):
        if port not in wrapper:
            problems.append(f"{port} is missing on the view side")
            continue
        if port not in block:
            problems.append(f"{port} is missing on the block side")
            continue
        if block[port][0] != wrapper[port][0]:
            problems.append(f"{port} is an {block[port][0]} of the block and an {wrapper[port][0]} of the view")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            # an input under the view's slews, an output as it is
            held = conditions[port][index] if port in conditions else block[port][index]
            ours, theirs = block[port][index], wrapper[port][index]
            if ours is None and held is None and theirs is None:
                continue
            if ours is None or held is None or theirs is None:
                sides = [side for side, value in (("block", ours), ("block under the view's slews", held),
                                                  ("view", theirs)) if value is not None]
                problems.append(f"{port} {check} has a slack on the {' and '.join(sides)} side alone")
                continue
            difference = theirs - held
            nominal = theirs - ours
            outside = difference > args.optimism or difference < -args.pessimism or nominal > args.optimism
            rows.append((port, block[port][0], check, ours, held, theirs, difference, nominal, outside))

    # full table, largest differences first
    rows.sort(key=lambda row: (-abs(row[6]), -abs(row[7]), row[0], row[2]))
    with open(args.table, "w") as table:
        table.write(f"{'port':<20} {'direction':<9} {'check':<5} {'block ns':>9} {'slews ns':>9} {'view ns':>9} "
                    f"{'diff ps':>8} {'at 0 ps':>8}\n")
        for port, direction, check, ours, held, theirs, difference, nominal, outside in rows:
            mark = "  FAIL" if outside else ""
            table.write(f"{port:<20} {direction:<9} {check:<5} {ours:9.5f} {held:9.5f} {theirs:9.5f} "
                        f"{ps(difference):>8} {ps(nominal):>8}{mark}\n")

    print(f"liberty check: {args.corner}: the ten largest differences (view minus block under the view's slews)")
    for port, direction, check, ours, held, theirs, difference, nominal, outside in rows[:10]:
        print(f"  {port:<20} {direction:<6} {check:<5} block {held:9.5f} view {theirs:9.5f} {ps(difference):>8} ps, "
              f"{ps(nominal):>8} ps against the block at slew 0")
    by_slews = sorted(rows, key=lambda row: (row[4] - row[3], row[0], row[2]))
    if by_slews:
        port, direction, check, ours, held, theirs, difference, nominal, outside = by_slews[0]
        print(f"liberty check: {args.corner}: largest effect of the other inputs' slews {ps(held - ours)} ps "
              f"at {port} {check}; the view shows {ps(nominal)} ps against the block at slew 0")

    failures = [row for row in rows if row[8]]
    for port, direction, check, ours, held, theirs, difference, nominal, outside in failures[:25]:
        print(f"liberty check: {args.corner}: {port} {direction} {check} differs by {ps(difference)} ps under "
              f"the view's slews and {ps(nominal)} ps at slew 0 (block {held:.5f} and {ours:.5f} ns, view {theirs:.5f} ns)")
    if len(failures) > 25:
        print(f"liberty check: {args.corner}: ... and {len(failures) - 25} more in {args.table}")
    for problem in problems:
        print(f"liberty check: {args.corner}: {problem}")

    largest = f"largest difference {ps(rows[0][6])} ps at {rows[0][0]} {rows[0][2]}" if rows else "no slacks"
    limits = f"{-args.pessimism * 1000:.1f}/+{args.optimism * 1000:.1f} ps"
    passed = not failures and not problems
    print(f"liberty check: {args.corner}: {len(block)} ports, {len(rows)} slacks, {largest}, "
          f"{len(failures)} outside {limits}, {len(problems)} other problems, {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of the routed block with those of its Liberty view.")
    steps = parser.add_subparsers(dest="step", required=True)
    slews = steps.add_parser("slews", help="write the largest slew of each input of the view")
    slews.add_argument("liberty")
    slews.add_argument("out")
    pairs = steps.add_parser("compare", help="compare the block's slacks with the view's")
    pairs.add_argument("block")
    pairs.add_argument("wrapper")
    pairs.add_argument("--corner", required=True)
    pairs.add_argument("--optimism", type=float, required=True, help="ns the view may show above the block")
    pairs.add_argument("--pessimism", type=float, required=True,
                       help="ns the view may show below the block under the view's slews")
    pairs.add_argument("--table", required=True)
    args = parser.parse_args()
    return write_slews(args) if args.step == "slews" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
