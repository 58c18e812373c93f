#!/usr/bin/env python3
"""Outline, pins and obstructions of two abstract LEFs of the block."""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHAPE_WORDS = {"RECT", "POLYGON", "PATH", "VIA"}
BLOCK_WORDS = {"END", "MACRO", "PIN", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA",
               "VIARULE", "NONDEFAULTRULE", "SPACING", "BEGINEXT"}


class Unreadable(Exception):
    pass


def number(word):
    try:
        return format((Decimal(word) + 0).normalize(), "f")
    except InvalidOperation:
        raise Unreadable(f"{word} is not a number")


def value(word):
    return number(word) if word[0] in "-.0123456789" else word


def statements(path):
    """Statements of a LEF file as lists of words, without the closing semicolons and comments."""
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error))

    # Block openings and ENDs carry no semicolon and stand on a line of their own.
    current = []
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not current and words[0] in BLOCK_WORDS and ";" not in words:
            yield words
            continue
        for word in words:
            if word != ";":
                current.append(word)
            elif current:
                yield current
                current = []
    if current:
        raise Unreadable(f"the file ends inside a statement: {' '.join(current)}")


def shape(layer, words):
    """A port or obstruction shape: its layer, kind and words, numbers written exactly."""
    if layer is None and words[0] != "VIA":
        raise Unreadable(f"{words[0]} before any LAYER")
    return (layer or "", words[0], tuple(value(word) for word in words[1:]))


def shape_text(item):
    layer, kind, values = item
    return " ".join(word for word in (layer, kind) + values if word)


def read_abstract(path):
    """Macros of a LEF, each with its outline statements, pins and obstruction shapes."""
    macros = {}
    name = macro = pin = shapes = layer = None
    for words in statements(path):
        head = words[0]
        if head in ("MACRO", "PIN", "LAYER") and len(words) < 2:
            raise Unreadable(f"{head} without a name")
        if head == "MACRO" and macro is None:
            name = words[1]
            macro = macros.setdefault(name, {"outline": {}, "pins": {}, "obstructions": Counter()})
        elif macro is None:
            continue

        # close a port or obstruction, a pin or the macro
        elif head == "END" and shapes is not None:
            shapes = None
        elif head == "END" and pin is not None:
            if words[1:] != [pin["name"]]:
                raise Unreadable(f"pin {pin['name']} is closed by {' '.join(words)}")
            pin = None
        elif head == "END":
            if words[1:] != [name]:
                raise Unreadable(f"macro {name} is closed by {' '.join(words)}")
            macro = None

        # open pins, ports and obstructions and collect their shapes
        elif head == "PIN" and pin is None:
            pin = {"name": words[1], "properties": {}, "antenna": Counter(), "shapes": Counter(), "ports": 0}
            macro["pins"][words[1]] = pin
        elif head == "PORT" and pin is not None:
            pin["ports"] += 1
            shapes, layer = pin["shapes"], None
        elif head == "OBS" and pin is None:
            shapes, layer = macro["obstructions"], None
        elif shapes is not None and head == "LAYER":
            layer = words[1]
        elif shapes is not None and head in SHAPE_WORDS:
            shapes[shape(layer, words)] += 1
        elif shapes is not None:
            shapes[("", head, tuple(words[1:]))] += 1

        # keep the other pin and macro statements
        elif pin is not None and head.startswith("ANTENNA"):
            pin["antenna"][" ".join([head] + [value(word) for word in words[1:]])] += 1
        elif pin is not None:
            pin["properties"][head] = " ".join(words[1:])
        elif head == "SIZE":
            macro["outline"][head] = " ".join(word if word == "BY" else number(word) for word in words[1:])
        else:
            macro["outline"][head] = " ".join(words[1:])
    if macro is not None:
        raise Unreadable(f"the file ends inside macro {name}")
    if not macros:
        raise Unreadable("the file holds no macro")
    return macros


def counter_lines(old, new, label):
    lines = []
    for item, count in sorted((old - new).items()):
        lines.append(f"{label} only in old{f' ({count} times)' if count > 1 else ''}: {item}")
    for item, count in sorted((new - old).items()):
        lines.append(f"{label} only in new{f' ({count} times)' if count > 1 else ''}: {item}")
    return lines


def compare_pin(old, new):
    """Differences of one pin, and its antenna differences apart."""
    differences = []
    for key in sorted(set(old["properties"]) | set(new["properties"])):
        old_value, new_value = old["properties"].get(key, "none"), new["properties"].get(key, "none")
        if old_value != new_value:
            differences.append(f"{key} {old_value} in old, {new_value} in new")
    if old["ports"] != new["ports"]:
        differences.append(f"{old['ports']} ports in old, {new['ports']} in new")
    old_shapes = Counter({shape_text(item): count for item, count in old["shapes"].items()})
    new_shapes = Counter({shape_text(item): count for item, count in new["shapes"].items()})
    differences.extend(counter_lines(old_shapes, new_shapes, "port shape"))
    antenna = counter_lines(old["antenna"], new["antenna"], "antenna")
    return differences, antenna


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="abstract of the earlier level")
    parser.add_argument("new", help="abstract of the later level")
    args = parser.parse_args()

    # read both abstracts
    abstracts = []
    for label, path in (("old", args.old), ("new", args.new)):
        try:
            macros = read_abstract(path)
        except Unreadable as error:
            print(f"compare abstracts: cannot read {path}: {error}")
            return 2
        pins = sum(len(macro["pins"]) for macro in macros.values())
        print(f"compare abstracts: {label} {path}: macros {' '.join(macros)}, {pins} pins", flush=True)
        abstracts.append(macros)
    old_macros, new_macros = abstracts
    differences = []
    antenna = []

    # list macros present in one abstract only
    for name in sorted(set(old_macros) ^ set(new_macros)):
        differences.append(f"macro {name} only in {'old' if name in old_macros else 'new'}")

    for name in sorted(set(old_macros) & set(new_macros)):
        old, new = old_macros[name], new_macros[name]

        # compare the outline
        for key in sorted(set(old["outline"]) | set(new["outline"])):
            old_value, new_value = old["outline"].get(key, "none"), new["outline"].get(key, "none")
            if old_value != new_value:
                differences.append(f"{name}: {key} {old_value} in old, {new_value} in new")

        # compare the pins
        for pin in sorted(set(old["pins"]) ^ set(new["pins"])):
            differences.append(f"{name}: pin {pin} only in {'old' if pin in old['pins'] else 'new'}")
        for pin in sorted(set(old["pins"]) & set(new["pins"])):
            pin_differences, pin_antenna = compare_pin(old["pins"][pin], new["pins"][pin])
            differences.extend(f"{name}: pin {pin}: {line}" for line in pin_differences)
            antenna.extend(f"{name}: pin {pin}: {line}" for line in pin_antenna)

        # compare the obstructions
        old_obstructions = Counter({shape_text(item): count for item, count in old["obstructions"].items()})
        new_obstructions = Counter({shape_text(item): count for item, count in new["obstructions"].items()})
        differences.extend(f"{name}: {line}" for line in counter_lines(old_obstructions, new_obstructions, "obstruction"))
        print(f"compare abstracts: {name}: {len(old['pins'])} and {len(new['pins'])} pins, "
              f"{sum(old['obstructions'].values())} and {sum(new['obstructions'].values())} obstruction shapes compared",
              flush=True)

    # list antenna differences, which may stand, then the others
    for line in antenna:
        print(f"  antenna: {line}")
    for line in differences:
        print(f"  differs: {line}")
    if differences:
        print(f"compare abstracts: FAIL: {len(differences)} differences in outline, pins or obstructions, "
              f"{len(antenna)} antenna differences")
        return 1
    print(f"compare abstracts: PASS: same outline, pins and obstructions, {len(antenna)} antenna differences")
    return 0


if __name__ == "__main__":
    sys.exit(main())
