#!/usr/bin/env python3
"""Copy of a GDS layout with one rectangle added, for the mask comparison's own test."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

from compare_masks import DEFAULT_LAYER_PROPERTIES, CannotCompare, kit_layer_names

SIDE = 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS to copy")
    parser.add_argument("bad", help="GDS to write")
    parser.add_argument("--layer", required=True, help="kit mask name (its drawing datatype) or LAYER/DATATYPE")
    parser.add_argument("--layer-properties", help="the kit's KLayout layer table (default under $PDK_ROOT)")
    args = parser.parse_args()

    # find the layer by kit name or by number
    match = re.fullmatch(r"(\d+)/(\d+)", args.layer)
    if match:
        pair = (int(match.group(1)), int(match.group(2)))
    else:
        properties = args.layer_properties or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           DEFAULT_LAYER_PROPERTIES)
        try:
            _, sources = kit_layer_names(properties)
        except CannotCompare as error:
            sys.exit(f"bad gds: {error}")
        if args.layer not in sources:
            sys.exit(f"bad gds: the kit names no mask {args.layer}")
        purposes = sources[args.layer]
        pair = purposes.get("drawing") or next(iter(purposes.values()))

    # read the layout
    print(f"bad gds: reading {args.layout}", flush=True)
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(args.layout)
    except (RuntimeError, OSError) as error:
        sys.exit(f"bad gds: cannot read {args.layout}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"bad gds: {args.layout} has {len(tops)} top cells, not one")
    top = tops[0]

    # add the rectangle inside the lower left corner of the top cell
    box = top.dbbox()
    rectangle = db.DBox(box.left + SIDE, box.bottom + SIDE, box.left + 2 * SIDE, box.bottom + 2 * SIDE)
    top.shapes(layout.layer(*pair)).insert(rectangle)

    # write the copy
    layout.write(args.bad)
    layer = args.layer if match else f"{args.layer} ({pair[0]}/{pair[1]})"
    print(f"bad gds: {args.bad} has one {SIDE:g} x {SIDE:g} um rectangle on {layer} "
          f"at ({rectangle.left:g}, {rectangle.bottom:g}) in {top.name}, written in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
