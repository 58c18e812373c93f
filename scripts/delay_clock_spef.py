#!/usr/bin/env python3
"""SPEF copy with a delayed clock net"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("copy")
    parser.add_argument("--port", "--net", dest="port", default="axi_clk")
    parser.add_argument("--ohms", type=float, default=100000.0)
    args = parser.parse_args()

    net = args.port
    section = None
    changed = False
    with open(args.spef) as source, open(args.copy, "w") as copy:
        for line in source:
            fields = line.split()

            # follow the name map to the port's net
            if len(fields) == 2 and fields[1] == args.port and fields[0].startswith("*") and net == args.port:
                net = fields[0]
            if fields[:1] == ["*D_NET"]:
                section = "net" if fields[1] == net else None
            elif section and fields[:1] == ["*RES"]:
                section = "res"
            elif section == "res" and len(fields) == 4 and not changed:
                # Add the resistance in series with the first segment from the port.
                fields[3] = f"{float(fields[3]) + args.ohms:.4f}"
                line = " ".join(fields) + "\n"
                changed = True
            elif fields[:1] == ["*END"]:
                section = None
            copy.write(line)
    if not changed:
        sys.exit(f"delay clock spef: no resistor found on the net of port {args.port}")
    print(f"delay clock spef: {args.ohms:.0f} ohm added at the root of {args.port} (net {net})")


if __name__ == "__main__":
    main()
