#!/usr/bin/env python3
# Damaged copy of the abstract, for the views check's own test

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_views.py ABSTRACT.lef BAD.lef")
    text = open(sys.argv[1]).read()
    height = re.search(r"SIZE [\d.]+ BY ([\d.]+) ;", text).group(1)

    # move bs_valid to the north edge
    text, moved = re.subn(r"(  PIN bs_valid\n.*?RECT +)[\d. ]+;",
                          lambda match: f"{match.group(1)}100 {float(height) - 0.72:g} 100.2 {height} ;",
                          text, count=1, flags=re.S)

    # drop the antenna data of cmd_ready
    start = text.index("  PIN cmd_ready\n")
    end = text.index("  END cmd_ready\n")
    text = text[:start] + re.sub(r"^\s*ANTENNA[^\n]*\n", "", text[start:end], flags=re.M) + text[end:]

    # take the diode off bs_data[0]
    start = text.index("  PIN bs_data[0]\n")
    end = text.index("  END bs_data[0]\n")
    pin = text[start:end]
    undiode = re.sub(r"^\s*ANTENNADIFFAREA[^\n]*\n", "", pin, flags=re.M)
    text = text[:start] + undiode + text[end:]

    # a VDD strap on Metal5 and an obstruction on TopMetal2
    text, strap = re.subn(r"(  PIN VDD\n.*?LAYER )TopMetal1( ;)", r"\1Metal5\2", text, count=1, flags=re.S)
    text, blocked = re.subn(r"(  OBS\n)", rf"\1    LAYER TopMetal2 ;\n     RECT  0 0 100 {height} ;\n", text, count=1)

    if not (moved and strap and blocked and undiode != pin):
        sys.exit("bad_views: the abstract lacks a pin or the obstructions to damage")
    open(sys.argv[2], "w").write(text)
    print(f"bad_views: {sys.argv[2]} has bs_valid on the north edge, cmd_ready without antenna data, "
          "bs_data[0] without its diode, VDD on Metal5 and an obstruction on TopMetal2")


if __name__ == "__main__":
    main()
