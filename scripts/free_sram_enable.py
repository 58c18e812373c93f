#!/usr/bin/env python3
"""Netlist copy with one SRAM's enables tied high, for the scan shift's own test."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--macro", required=True, help="instance name of the SRAM")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # find the instance, then tie its chip and write enables of port A high
    start = text.find("\\" + args.macro + " ")
    if start < 0:
        sys.exit(f"free sram enable: {args.macro} not in {args.netlist}")
    end = text.index(");", start)
    body, count = re.subn(r"\.(A_MEN|A_WEN)\([^()]*\)", r".\1(1'b1)", text[start:end])
    if count != 2:
        sys.exit(f"free sram enable: {args.macro} has {count} of the pins A_MEN and A_WEN")
    open(args.out, "w").write(text[:start] + body + text[end:])
    print(f"free sram enable: {args.out} has A_MEN and A_WEN of {args.macro} tied high")


if __name__ == "__main__":
    main()
