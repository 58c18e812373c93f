#!/usr/bin/env python3
# Liberty view with one altered arc

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("bad_liberty: unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description="Scale one timing group of one pin in a copy of a Liberty view.")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related-pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--scale", type=float, required=True)
    args = parser.parse_args()

    text = open(args.liberty).read()
    pin = re.search(rf'^\s*pin\("{re.escape(args.pin)}"\) {{', text, re.M)
    if not pin:
        sys.exit(f"bad_liberty: no pin {args.pin} in {args.liberty}")
    pin_end = group_end(text, pin.start())

    # first matching timing group of the pin
    position = pin.end()
    while True:
        timing = re.compile(r"^\s*timing\(\) {", re.M).search(text, position, pin_end)
        if not timing:
            sys.exit(f"bad_liberty: {args.pin} has no {args.timing_type} group related to {args.related_pin}")
        timing_end = group_end(text, timing.start())
        group = text[timing.start():timing_end]
        if (f'related_pin : "{args.related_pin}";' in group and f"timing_type : {args.timing_type};" in group
                and "sdf_cond" not in group):
            break
        position = timing_end

    # scale every table value of that group
    def scale_values(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group()) * args.scale:.5f}", match.group(1))
        return f"values({numbers})"

    altered, count = re.subn(r"values\(([^)]*)\)", scale_values, group)
    if not count:
        sys.exit(f"bad_liberty: the {args.timing_type} group of {args.pin} holds no table")
    open(args.output, "w").write(text[:timing.start()] + altered + text[timing_end:])
    print(f"bad_liberty: {args.output}: {args.timing_type} of {args.pin} from {args.related_pin} "
          f"scaled by {args.scale} in {count} tables")


if __name__ == "__main__":
    main()
