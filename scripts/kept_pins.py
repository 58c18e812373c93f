#!/usr/bin/env python3
"""Pin places of a routed DEF, written as place_pin commands for the floorplan."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the release whose pins are kept")
    parser.add_argument("out", help="Tcl file of place_pin commands")
    parser.add_argument("--release", required=True, help="release named in the file's header")
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)

    # one rectangle on one layer per signal pin, centred on its place
    lines = []
    for statement in section.split(";"):
        if "+ SPECIAL" in statement or not statement.strip():
            continue
        name = re.search(r"- (\S+) \+ NET", statement)
        shape = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not (name and place and len(shape) == 1):
            sys.exit(f"kept pins: cannot read pin statement: {statement.strip()[:80]}")
        layer, x0, y0, x1, y1 = shape[0]
        x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
        if place.group(3) != "N" or x0 != -x1 or y0 != -y1:
            sys.exit(f"kept pins: {name.group(1)} is not a centred shape in orientation N")
        x, y = int(place.group(1)), int(place.group(2))
        lines.append(f"place_pin -pin_name {{{name.group(1)}}} -layer {layer} "
                     f"-location {{{x / dbu:g} {y / dbu:g}}} -pin_size {{{(x1 - x0) / dbu:g} {(y1 - y0) / dbu:g}}}")

    with open(args.out, "w") as out:
        out.write(f"# Avignon-AEC pin places of release {args.release}\n\n")
        out.write(f"# Written by scripts/kept_pins.py from the routed DEF of release {args.release}; do not edit.\n")
        out.write("\n".join(sorted(lines)) + "\n")
    print(f"kept pins: {len(lines)} signal pins of release {args.release} written to {args.out}")


if __name__ == "__main__":
    main()
