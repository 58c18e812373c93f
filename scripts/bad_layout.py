#!/usr/bin/env python3
# Damaged copy of a placed DEF, for the layout check's own test

import re
import sys


def move_spare(text):
    """Move the first spare flop of a routed DEF by one site."""
    match = re.search(r"(- spare_00_flop sg13g2_dfrbpq_1 \+ \w+ \( )(\d+)( \d+ \))", text)
    if not match:
        sys.exit("bad_layout: the DEF has no spare flop to move")
    return text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]


def main():
    if len(sys.argv) == 4 and sys.argv[3] == "--routed":
        open(sys.argv[2], "w").write(move_spare(open(sys.argv[1]).read()))
        print(f"bad_layout: {sys.argv[2]} has the first spare flop moved by one site")
        return
    if len(sys.argv) != 3:
        sys.exit("usage: bad_layout.py PLACED.def BAD.def [--routed]")
    text = open(sys.argv[1]).read()

    # turn the first SRAM by 90 degrees
    text, turned = re.subn(r"(RM_IHPSG13_\w+ \+ FIXED \( \d+ \d+ \)) (N|FS) ;", r"\1 E ;", text, count=1)

    # move bs_valid to the north edge
    height = re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1)
    start = text.index("- bs_valid ")
    end = text.index(";", start)
    pin = re.sub(r"\+ (PLACED|FIXED|FIRM) \( (\d+) (\d+) \) \w+", rf"+ \1 ( 50000 {height} ) S", text[start:end])
    text = text[:start] + pin + text[end:]

    # cut chain 3 at its first flop, behind the port or its buffer
    cut = 0
    for net in (r"scan_in_3_buffered", r"scan_in\[3\]"):
        match = re.search(r"- " + net + r" [^;]*?(\( \S+ SCD \) )", text)
        if match:
            text = text[:match.start(1)] + text[match.end(1):]
            cut = 1
            break

    # free the first spare group's NAND gate to be placed
    text, freed = re.subn(r"(- spare_00_nand2 sg13g2_nand2_1 \+ )FIXED", r"\1PLACED", text, count=1)

    if not (turned and cut and freed):
        sys.exit("bad_layout: the DEF lacks a macro, chain 3 or a spare group to damage")
    open(sys.argv[2], "w").write(text)
    print(f"bad_layout: {sys.argv[2]} has a turned SRAM, bs_valid on the north edge, chain 3 cut and a spare gate freed")


if __name__ == "__main__":
    main()
