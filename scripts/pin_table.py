#!/usr/bin/env python3
# Pin and strap tables from the abstract

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"pin table: {message}", file=sys.stderr)
    sys.exit(1)


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE line")
    blocks = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M)
    declared = len(re.findall(r"^\s*PIN \S+\s*$", text, re.M))
    if not blocks or len(blocks) != declared:
        fail(f"{path}: {declared} PIN lines, {len(blocks)} of them parsed")
    pins = {}
    for name, body in blocks:
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                numbers = line.rstrip(" ;").split()[1:]
                if len(numbers) != 4 or layer is None:
                    fail(f"{name}: cannot read '{line}'")
                shapes.append((layer, *map(float, numbers)))
        if not shapes:
            fail(f"{name} has no shape")
        pins[name] = shapes
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    edges = [edge for edge, touches in (("west", x0 == 0), ("east", x1 == width),
                                        ("south", y0 == 0), ("north", y1 == height)) if touches]
    return edges[0] if len(edges) == 1 else None


def signal_rows(width, height, pins):
    groups = defaultdict(dict)
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if len(shapes) != 1:
            fail(f"{name} has {len(shapes)} shapes, expected one")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups[base][bit] = shapes[0]

    rows = []
    for base, bits in groups.items():
        keys = sorted(bits, key=lambda bit: -1 if bit is None else bit)
        if keys != [None] and keys != list(range(len(keys))):
            fail(f"{base} has bits {keys[0]} to {keys[-1]} with gaps")
        shapes = [bits[key] for key in keys]
        edges = {edge_of(shape, width, height) for shape in shapes}
        if len(edges) != 1 or None in edges:
            fail(f"{base} is not on exactly one edge: {sorted(map(str, edges))}")
        edge = edges.pop()
        layers = {shape[0] for shape in shapes}
        sizes = {(round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)) for shape in shapes}
        if len(layers) != 1 or len(sizes) != 1:
            fail(f"{base} mixes layers or shape sizes")
        centres = [((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2) for shape in shapes]
        along = 1 if edge in ("west", "east") else 0
        steps = {round(centres[i + 1][along] - centres[i][along], 3) for i in range(len(centres) - 1)}
        if len(steps) > 1 or any(step <= 0 for step in steps):
            fail(f"{base} has an uneven pitch or falling bit order: {sorted(steps)}")
        pitch = f"{steps.pop():.2f}" if steps else "-"
        label = f"``{base}[{keys[-1]}:0]``" if keys != [None] else f"``{base}``"
        rows.append((edge, centres[0][along], label, layers.pop(), centres[0], centres[-1], pitch, sizes.pop()))

    order = {"west": 0, "east": 1, "south": 2, "north": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return rows


def strap_rows(height, pins):
    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            fail(f"{net} is missing")
        shapes = pins[net]
        if {shape[0] for shape in shapes} != {"TopMetal1"}:
            fail(f"{net} has shapes off TopMetal1")
        full = sorted((shape for shape in shapes if shape[4] - shape[2] > 0.9 * height), key=lambda shape: shape[1])
        short = sorted((shape for shape in shapes if shape[4] - shape[2] <= 0.9 * height), key=lambda shape: shape[1])
        if len(full) < 2:
            fail(f"{net} has fewer than two full-height straps")
        widths = {round(shape[3] - shape[1], 3) for shape in full}
        pitches = {round(full[i + 1][1] - full[i][1], 3) for i in range(len(full) - 1)}
        if len(widths) != 1 or len(pitches) != 1:
            fail(f"{net} straps have uneven widths {sorted(widths)} or pitches {sorted(pitches)}")
        rows.append((net, len(full), widths.pop(), pitches.pop(), full[0], full[-1],
                     min(shape[2] for shape in full), max(shape[4] for shape in full), short))
    return rows


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of make views")
    args = parser.parse_args()

    width, height, pins = read_abstract(args.lef)
    print(f"pin table: {args.lef}, die {width:.2f} x {height:.2f} um, {len(pins)} pins", file=sys.stderr)

    signals = signal_rows(width, height, pins)
    point = lambda centre: f"{centre[0]:.2f}, {centre[1]:.2f}"
    print(table(["Ports", "Edge", "Layer", "First centre (x, y)", "Last centre (x, y)", "Pitch", "Shape (x by y)"],
                [(label, edge, layer, point(first), point(last), pitch, f"{size[0]:.2f} x {size[1]:.2f}")
                 for edge, _, label, layer, first, last, pitch, size in signals]))
    print(f"pin table: {len(signals)} ports or buses on {len({row[0] for row in signals})} edges", file=sys.stderr)

    print()
    straps = strap_rows(height, pins)
    print(table(["Net", "Full straps", "Width", "Pitch", "First strap (x)", "Last strap (x)", "Height (y)"],
                [(f"``{net}``", str(count), f"{strap_width:.2f} um", f"{pitch:.2f} um",
                  f"{first[1]:.2f} to {first[3]:.2f}", f"{last[1]:.2f} to {last[3]:.2f}", f"{bottom:.2f} to {top:.2f}")
                 for net, count, strap_width, pitch, first, last, bottom, top, _ in straps]))
    for net, *_, short in straps:
        for shape in short:
            print(f"short {net} piece: x {shape[1]:.2f} to {shape[3]:.2f}, y {shape[2]:.2f} to {shape[4]:.2f}")
    print("pin table: done", file=sys.stderr)


if __name__ == "__main__":
    main()
