#!/usr/bin/env python3
"""Mask-by-mask comparison of two GDS layouts."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

DEFAULT_LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
              | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
              | db.LayoutDiff.DontSummarizeMissingLayers)
SHAPE_KINDS = ("polygon", "box", "path", "text", "edge", "edge_pair")


class CannotCompare(Exception):
    pass


def progress(message):
    print(f"compare masks: {message}", flush=True)


def kit_layer_names(path):
    """Mask name by GDS layer number, and the numbers of each name's datatypes, from a KLayout layer table."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotCompare(f"cannot read the kit's layer table {path}: {error}")
    names = {}
    sources = defaultdict(dict)
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not match or not name:
            continue
        mask, _, purpose = name.partition(".")
        layer, datatype = int(match.group(1)), int(match.group(2))
        if names.setdefault(layer, mask) != mask:
            raise CannotCompare(f"the kit's layer table names layer {layer} both {names[layer]} and {mask}")
        sources[mask][purpose or "drawing"] = (layer, datatype)
    if not names:
        raise CannotCompare(f"the kit's layer table {path} names no layer")
    return names, sources


def read_layout(path, label):
    progress(f"reading {label} {path}")
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        raise CannotCompare(f"cannot read {path}: {error}")
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())
    tops = [cell.name for cell in layout.top_cells()]
    progress(f"{label}: {layout.cells()} cells, {len(layers)} layer/datatype pairs, top cells {' '.join(tops) or 'none'}, "
             f"read in {time.time() - started:.1f} s")
    return layout


class FlatCounts:
    """Shapes of a cell and all below it, by layer/datatype, counted flat."""

    def __init__(self, layout):
        self.layout = layout
        self.layers = [(index, (layout.get_info(index).layer, layout.get_info(index).datatype))
                       for index in layout.layer_indexes()]
        self.counts = {}

    def __call__(self, cell_index):
        if cell_index in self.counts:
            return self.counts[cell_index]
        cell = self.layout.cell(cell_index)
        counts = defaultdict(int)
        for index, pair in self.layers:
            size = cell.shapes(index).size()
            if size:
                counts[pair] += size
        for instance in cell.each_inst():
            for pair, size in self(instance.cell_index).items():
                counts[pair] += size * instance.size()
        self.counts[cell_index] = counts
        return counts


class Differences:
    """Shapes only in the old and only in the new layout, by layer/datatype and cell."""

    def __init__(self, old, new):
        self.old_counts = FlatCounts(old)
        self.new_counts = FlatCounts(new)
        self.by_pair = defaultdict(lambda: [0, 0])
        self.by_cell = defaultdict(lambda: [0, 0])
        self.cells_only = [[], []]
        self.instances = [0, 0]
        self.dbu = None

    def add(self, pair, side, cell, count=1):
        self.by_pair[pair][side] += count
        self.by_cell[(pair, cell)][side] += count

    def add_instance(self, side, parent, counts, size):
        self.instances[side] += 1
        for pair, count in counts.items():
            self.add(pair, side, parent, count * size)

    def run(self, old_top, new_top):
        diff = db.LayoutDiff()

        # count the shapes of a cell in both layouts
        def shape_event(side):
            def event(shape, property_id):
                info = diff.layer_info_b() if side else diff.layer_info_a()
                cell = diff.cell_b() if side else diff.cell_a()
                self.add((info.layer, info.datatype), side, cell.name)
            return event
        for kind in SHAPE_KINDS:
            setattr(diff, f"on_{kind}_in_a_only", shape_event(0))
            setattr(diff, f"on_{kind}_in_b_only", shape_event(1))

        # count instances against every layer their cell holds
        def instance_event(side):
            counts = self.new_counts if side else self.old_counts
            def event(instance, property_id):
                parent = diff.cell_b() if side else diff.cell_a()
                self.add_instance(side, parent.name, counts(instance.cell_index), instance.size())
            return event
        diff.on_instance_in_a_only = instance_event(0)
        diff.on_instance_in_b_only = instance_event(1)
        diff.on_cell_in_a_only = lambda cell: self.cells_only[0].append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.cells_only[1].append(cell.name)
        diff.on_dbu_differs = lambda old_dbu, new_dbu: setattr(self, "dbu", (old_dbu, new_dbu))
        return diff.compare(old_top, new_top, DIFF_FLAGS)


def pair_text(pair):
    return f"{pair[0]}/{pair[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the earlier level")
    parser.add_argument("new", help="GDS of the later level")
    parser.add_argument("--allow", nargs="*", default=[], metavar="MASK", help="masks that may differ, by kit name")
    parser.add_argument("--report", help="file for the summary and the differences by cell")
    parser.add_argument("--layer-properties", help="the kit's KLayout layer table (default under $PDK_ROOT)")
    parser.add_argument("--unnamed", nargs="*", default=[], metavar="LAYER/DATATYPE",
                        help="layer/datatype pairs that the kit does not name, each taken as a mask of its own")
    args = parser.parse_args()
    started = time.time()
    lines = []

    def say(line):
        lines.append(line)
        print(line, flush=True)

    try:
        # read the kit's layer names and check the allowed masks
        properties = args.layer_properties or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           DEFAULT_LAYER_PROPERTIES)
        names, sources = kit_layer_names(properties)
        progress(f"{len(names)} layer numbers named by {properties}")
        unknown = [mask for mask in args.allow if mask not in sources]
        if unknown:
            raise CannotCompare(f"the kit names no mask {' '.join(unknown)} (--allow)")
        unnamed = set()
        for text in args.unnamed:
            match = re.fullmatch(r"(\d+)/(\d+)", text)
            if not match:
                raise CannotCompare(f"--unnamed takes LAYER/DATATYPE, not {text}")
            unnamed.add((int(match.group(1)), int(match.group(2))))

        # read both layouts and find their common top cells
        old = read_layout(args.old, "old")
        new = read_layout(args.new, "new")
        old_tops = {cell.name: cell for cell in old.top_cells()}
        new_tops = {cell.name: cell for cell in new.top_cells()}
        common = sorted(set(old_tops) & set(new_tops))
        if not common:
            raise CannotCompare(f"no common top cell (old {' '.join(old_tops) or 'none'}, "
                                f"new {' '.join(new_tops) or 'none'})")

        # name every layer/datatype of either layout
        pairs = set()
        for layout in (old, new):
            pairs.update((layout.get_info(index).layer, layout.get_info(index).datatype)
                         for index in layout.layer_indexes())
        mask_of = {}
        for pair in sorted(pairs):
            if pair in unnamed:
                mask_of[pair] = f"layer {pair_text(pair)}"
            elif pair[0] in names:
                mask_of[pair] = names[pair[0]]
            else:
                raise CannotCompare(f"layer {pair_text(pair)} is not named by the kit's layer table")
        progress(f"{len(pairs)} layer/datatype pairs in {len(set(mask_of.values()))} masks")

        # compare cell by cell from each common top
        differences = Differences(old, new)
        for top in common:
            progress(f"comparing {top} cell by cell")
            compare_started = time.time()
            same = differences.run(old_tops[top], new_tops[top])
            progress(f"{top}: {'identical' if same else 'differs'}, compared in {time.time() - compare_started:.1f} s")

        # A top cell of one layout alone is written to the masks too, so all its
        # shapes count against the layers it holds.
        for side, tops in enumerate((old_tops, new_tops)):
            counts = differences.new_counts if side else differences.old_counts
            for name in sorted(set(tops) - set(common)):
                progress(f"top cell {name} is only in the {'new' if side else 'old'} layout")
                differences.cells_only[side].append(name)
                for pair, count in counts(tops[name].cell_index()).items():
                    differences.add(pair, side, name, count)
    except (CannotCompare, RuntimeError) as error:
        print(f"compare masks: cannot compare: {error}", flush=True)
        return 2

    # sum the differences by mask
    say(f"compare masks: old {args.old}")
    say(f"compare masks: new {args.new}")
    say(f"compare masks: cells only in old {len(differences.cells_only[0])}, only in new "
        f"{len(differences.cells_only[1])}; instances only in old {differences.instances[0]}, "
        f"only in new {differences.instances[1]}")
    by_mask = defaultdict(dict)
    for pair, counts in differences.by_pair.items():
        by_mask[mask_of[pair]][pair] = counts
    masks = sorted(by_mask, key=lambda mask: min(by_mask[mask]))
    for mask in masks:
        counts = by_mask[mask]
        old_only = sum(count[0] for count in counts.values())
        new_only = sum(count[1] for count in counts.values())
        detail = "; ".join(f"{pair_text(pair)}: {count[0]} old, {count[1]} new" for pair, count in sorted(counts.items()))
        state = "allowed" if mask in args.allow else "not allowed"
        say(f"  {mask}: shapes only in old {old_only}, only in new {new_only} ({detail}), {state}")

    # give the verdict
    refused = [mask for mask in masks if mask not in args.allow]
    if differences.dbu:
        say(f"compare masks: FAIL: the database units differ, old {differences.dbu[0]:g}, "
            f"new {differences.dbu[1]:g} um")
        status = 1
    elif refused:
        say(f"compare masks: FAIL: masks outside the allowed list differ: {' '.join(refused)}")
        status = 1
    elif by_mask:
        say(f"compare masks: PASS: only allowed masks differ: {' '.join(sorted(by_mask))}")
        status = 0
    else:
        say(f"compare masks: PASS: no layer differs ({len(pairs)} layer/datatype pairs in "
            f"{len(set(mask_of.values()))} masks)")
        status = 0
    progress(f"done in {time.time() - started:.1f} s")

    # write the report with the differences by cell
    if args.report:
        details = ["", "differences by mask and cell, shapes only in old/only in new: a cell's own shapes once, "
                   "an instance only in one layout with all the shapes below it"]
        for (pair, cell), counts in sorted(differences.by_cell.items()):
            details.append(f"  {mask_of[pair]} {pair_text(pair)} {cell}: {counts[0]}/{counts[1]}")
        for side, label in ((0, "old"), (1, "new")):
            for name in sorted(differences.cells_only[side]):
                details.append(f"  cell only in {label}: {name}")
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines + details) + "\n")
        progress(f"report {args.report}")
    return status


if __name__ == "__main__":
    sys.exit(main())
