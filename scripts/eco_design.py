#!/usr/bin/env python3
"""Design description of a patched copy."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the sources")
    parser.add_argument("out", help="design description of the copy")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--moved", nargs="+", default=["rtl/", "tb/"], help="folders that the copy holds")
    args = parser.parse_args()

    design = json.load(open(args.design))

    # point the RTL and testbench files at the copy
    def moved(path):
        if path.startswith(tuple(args.moved)):
            return f"{args.source}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"design: {len(design['files'])} RTL files, "
          f"{len(design['bench']['plusargs'])} bench runs, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
