#!/usr/bin/env python3
# Liberty check comparison

import argparse
import sys


def read_slacks(path):
    """Port direction and setup and hold slack in ns (None where no path) by port."""
    slacks, problems = {}, []
    end = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"liberty check: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if end is not None:
            problems.append(f"{path}:{number}: a line after the end")
        elif len(words) == 5 and words[0] == "slack" and words[2] in ("input", "output"):
            try:
                values = [None if word == "none" else float(word) for word in words[3:]]
            except ValueError:
                problems.append(f"{path}:{number}: unparsed line '{line}'")
                continue
            if words[1] in slacks:
                problems.append(f"{path}:{number}: {words[1]} listed twice")
            slacks[words[1]] = (words[2], *values)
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
    return slacks, problems


def ps(value):
    return f"{value * 1000:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of the routed block with those of its Liberty view.")
    parser.add_argument("block")
    parser.add_argument("wrapper")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--optimism", type=float, required=True, help="ns the view may show above the block")
    parser.add_argument("--pessimism", type=float, required=True, help="ns the view may show below the block")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    block, problems = read_slacks(args.block)
    wrapper, wrapper_problems = read_slacks(args.wrapper)
    problems += wrapper_problems
    if not block:
        problems.append(f"{args.block}: no ports")

    # pair the slacks port by port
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
            ours, theirs = block[port][index], wrapper[port][index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                side = "view" if ours is None else "block"
                problems.append(f"{port} {check} has a slack on the {side} side alone")
                continue
            difference = theirs - ours
            outside = difference > args.optimism or difference < -args.pessimism
            rows.append((port, block[port][0], check, ours, theirs, difference, outside))

    # full table, largest differences first
    rows.sort(key=lambda row: (-abs(row[5]), row[0], row[2]))
    with open(args.table, "w") as table:
        table.write(f"{'port':<20} {'direction':<9} {'check':<5} {'block ns':>9} {'view ns':>9} {'diff ps':>8}\n")
        for port, direction, check, ours, theirs, difference, outside in rows:
            mark = "  FAIL" if outside else ""
            table.write(f"{port:<20} {direction:<9} {check:<5} {ours:9.5f} {theirs:9.5f} {ps(difference):>8}{mark}\n")

    print(f"liberty check: {args.corner}: the ten largest differences (view minus block)")
    for port, direction, check, ours, theirs, difference, outside in rows[:10]:
        print(f"  {port:<20} {direction:<6} {check:<5} block {ours:9.5f} view {theirs:9.5f} {ps(difference):>8} ps")

    failures = [row for row in rows if row[6]]
    for port, direction, check, ours, theirs, difference, outside in failures[:25]:
        print(f"liberty check: {args.corner}: {port} {direction} {check} differs by {ps(difference)} ps "
              f"(block {ours:.5f} ns, view {theirs:.5f} ns)")
    if len(failures) > 25:
        print(f"liberty check: {args.corner}: ... and {len(failures) - 25} more in {args.table}")
    for problem in problems:
        print(f"liberty check: {args.corner}: {problem}")

    largest = f"largest difference {ps(rows[0][5])} ps at {rows[0][0]} {rows[0][2]}" if rows else "no slacks"
    limits = f"{-args.pessimism * 1000:.1f}/+{args.optimism * 1000:.1f} ps"
    passed = not failures and not problems
    print(f"liberty check: {args.corner}: {len(block)} ports, {len(rows)} slacks, {largest}, "
          f"{len(failures)} outside {limits}, {len(problems)} other problems, {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
