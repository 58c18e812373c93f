#!/usr/bin/env python3
"""Table of the spare cell groups of a DEF, for the integration notes."""

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--columns", type=int, default=4, help="groups side by side in the table")
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # every spare cell, by group
    groups = defaultdict(list)
    for match in re.finditer(r"^\s*- (spare_(\d+)_\w+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;", text, re.M):
        name, group, master, x, y, orient = match.groups()
        groups[int(group)].append((int(x), int(y), orient, name, master))
    if not groups:
        sys.exit(f"spare table: no spare cells in {args.def_file}")
    sizes = {len(cells) for cells in groups.values()}
    if len(sizes) != 1:
        sys.exit(f"spare table: groups of {sorted(sizes)} cells, not all equal")

    # one row of the table holds several groups, each at its lower-left corner
    rows = []
    for index, cells in sorted(groups.items()):
        x, y, orient, _, _ = min(cells)
        rows.append((f"{index:02d}", f"{x / dbu:.2f}", f"{y / dbu:.2f}", "R0" if orient == "N" else "MX"))
    header = ["Group", "x (um)", "y (um)", "Row"]
    width = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(4)]
    rule = "  ".join("=" * w for w in width * args.columns)
    print(rule)
    print("  ".join("  ".join(h.ljust(w) for h, w in zip(header, width)) for _ in range(args.columns)))
    print(rule)
    for start in range(0, len(rows), args.columns):
        chunk = rows[start:start + args.columns]
        print("  ".join("  ".join(value.ljust(w) for value, w in zip(row, width)) for row in chunk).rstrip())
    print(rule)
    order = [name.split("_", 2)[2] for _, _, _, name, _ in sorted(groups[min(groups)])]
    print(f"\n{len(groups)} groups of {sizes.pop()} cells, left to right: {', '.join(order)}", file=sys.stderr)


if __name__ == "__main__":
    main()
