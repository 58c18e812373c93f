#!/usr/bin/env python3
# Hand-off views check

import argparse
import re
import sys

WEST = ("bs_", "col_")
EAST = ("cmd_", "binreq_", "binrsp_")
PIN_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2"}
SUPPLY_LAYER = "TopMetal1"
SUPPLY_WIDTH = 3.0
OBSTRUCTION_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CHIP_NET_LENGTH = 2000.0


def fail_list(problems, what):
    for problem in problems[:30]:
        print(f"check_views: {problem}")
    if len(problems) > 30:
        print(f"check_views: ... and {len(problems) - 30} more")
    print(f"check_views: {what}: {len(problems)} problems")


def read_rule(path):
    """Widest minimum width and least cumulative antenna ratio of Metal2 to Metal5, and the least diode."""
    width, ratio, diode = 0.0, None, None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END":
            layer = None
        elif layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
            if words[0] == "WIDTH" and len(words) == 2:
                width = max(width, float(words[1]))
            elif words[0] == "ANTENNACUMAREARATIO":
                ratio = min(ratio or float(words[1]), float(words[1]))
            elif words[0] == "ANTENNACUMDIFFAREARATIO" and words[1] == "PWL":
                points = [float(word) for word in re.findall(r"[\d.]+", line)]
                pairs = list(zip(points[0::2], points[1::2]))
                diode = next(area for area, limit in pairs if limit > pairs[0][1])
    if not (width and ratio and diode):
        sys.exit(f"check_views: {path} gives no antenna rule for Metal2 to Metal5")
    return CHIP_NET_LENGTH * width / ratio, diode


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_views: {path} holds no macro")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        pin = match.group(2)
        shapes, layer = [], None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))

        def figure(keyword):
            values = re.findall(rf"{keyword} ([-\d.eE+]+)", pin)
            return sum(float(value) for value in values) if values else None

        pins[match.group(1)] = {
            "direction": re.search(r"DIRECTION (\w+)", pin).group(1),
            "use": re.search(r"USE (\w+)", pin).group(1),
            "shapes": shapes,
            "gate": figure("ANTENNAGATEAREA"),
            "diffusion": figure("ANTENNADIFFAREA"),
        }
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    layers = re.findall(r"LAYER (\S+)", obstructions.group(1)) if obstructions else []
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": layers, "text": body}


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    return [edge for edge, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                       ("north", y1 == height)) if touches]


def planned_edge(name):
    if name.startswith(WEST):
        return "west"
    if name.startswith(EAST):
        return "east"
    return "south"


def check_abstract(path, least_gate_area, least_diode):
    abstract = read_abstract(path)
    width, height = abstract["size"]
    problems = []
    signal = supply = 0

    for name, pin in sorted(abstract["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            supply += 1
            layers = sorted({shape[0] for shape in pin["shapes"]} - {SUPPLY_LAYER})
            for layer in layers:
                count = sum(shape[0] == layer for shape in pin["shapes"])
                problems.append(f"supply pin {name} has {count} shapes on {layer}")
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                if layer == SUPPLY_LAYER and not (y1 - y0 > x1 - x0 and abs(x1 - x0 - SUPPLY_WIDTH) < 1e-3):
                    problems.append(f"supply pin {name} has a shape of {x1 - x0:.2f} x {y1 - y0:.2f} um, not an upright strap")
            if not pin["shapes"]:
                problems.append(f"supply pin {name} has no shape")
            continue

        # place and layer by the pin table
        signal += 1
        edge = planned_edge(name)
        for shape in pin["shapes"]:
            edges = edge_of(shape, width, height)
            if edges != [edge]:
                problems.append(f"{name} is on the {' and '.join(edges) or 'inside'} edge, not the {edge}")
            if shape[0] != PIN_LAYERS[edge]:
                problems.append(f"{name} is on {shape[0]}, not {PIN_LAYERS[edge]}")
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")

        # antenna data, and a diode where the gate alone is too small for a long chip net
        if pin["direction"] == "INPUT":
            if pin["gate"] is None:
                problems.append(f"{name} has no gate area")
            elif 0 < pin["gate"] <= least_gate_area and (pin["diffusion"] or 0) < least_diode:
                problems.append(f"{name} has {pin['gate']:.4f} um2 of gate and no diode")
        elif pin["diffusion"] is None:
            problems.append(f"{name} has no diffusion area")

    # obstructions and the top metals
    layers = set(abstract["obstructions"])
    for layer in sorted(OBSTRUCTION_LAYERS - layers):
        problems.append(f"no obstruction on {layer}")
    for layer in sorted(layers - OBSTRUCTION_LAYERS):
        problems.append(f"an obstruction on {layer}")
    if "TopMetal2" in abstract["text"]:
        problems.append("the abstract holds TopMetal2")
    if not supply:
        problems.append("no supply pin")

    if problems:
        fail_list(problems, path)
        return False
    print(f"check_views: {path}: {signal} signal pins on their edges and layers with antenna data, "
          f"{supply} supply pins on {SUPPLY_LAYER}, obstructions on {' '.join(sorted(layers))}")
    return True


def read_liberty(path):
    """The groups of a Liberty file as nested (kind, name, attributes, groups)."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, groups)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 3
                attributes[key] = value.strip('"')
                continue
            # key ( args ) followed by ; or a group
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                groups.append(group(key, ",".join(arguments)))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(key, []).append(arguments)
        return (kind, name, attributes, groups)

    return group("file", path)[3][0]


def clock_to_output(path):
    """{(pin, clock, early or late, rise or fall): delay at the least clock slew and load}"""
    library = read_liberty(path)
    cells = [item for item in library[3] if item[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"check_views: {path} holds {len(cells)} cells, not one")
    pins = [item for item in cells[0][3] if item[0] == "pin"]
    pins += [item for bus in cells[0][3] if bus[0] == "bus" for item in bus[3] if item[0] == "pin"]
    arcs = {}
    for pin in pins:
        if pin[2].get("direction") != "output":
            continue
        for timing in pin[3]:
            if timing[0] != "timing" or timing[2].get("timing_type") != "rising_edge":
                continue
            side = "early" if "sdf_cond" in timing[2] else "late"
            for table in timing[3]:
                if table[0] in ("cell_rise", "cell_fall"):
                    first = float(re.findall(r"[-\d.eE+]+", table[2]["values"][0][0])[0])
                    arcs[(pin[1], timing[2]["related_pin"], side, table[0][5:])] = first
    if not arcs:
        sys.exit(f"check_views: {path} has no clock-to-output arc")
    return library[1], arcs


def check_corners(slow_path, typical_path, fast_path):
    slow_name, slow = clock_to_output(slow_path)
    typical_name, typical = clock_to_output(typical_path)
    fast_name, fast = clock_to_output(fast_path)
    problems = []
    if not (slow.keys() == typical.keys() == fast.keys()):
        problems.append("the three views have different clock-to-output arcs")
    for key in sorted(slow.keys() & typical.keys() & fast.keys()):
        if not fast[key] < typical[key] < slow[key]:
            pin, clock, side, edge = key
            problems.append(f"{pin} from {clock} ({side}, {edge}): fast {fast[key]:.3f} ns, typical "
                            f"{typical[key]:.3f} ns, slow {slow[key]:.3f} ns, not in that order")

    # the arcs nearest each other
    late = [key for key in slow if key[2] == "late" and key in fast and key in typical]
    closest = max(late, key=lambda key: fast[key] / slow[key])
    print(f"check_views: clock-to-output of {len(late)} late arcs; the closest, {closest[0]} from {closest[1]} "
          f"({closest[3]}), is {slow[closest]:.3f} ns slow, {typical[closest]:.3f} typical and {fast[closest]:.3f} fast")
    if problems:
        fail_list(problems, f"{fast_name} against {typical_name} and {slow_name}")
        print(f"check_views: {len(problems)} of {len(slow)} clock-to-output arcs are out of the order fast, typical, slow")
        return False
    print(f"check_views: every clock-to-output of {fast_name} lies below {typical_name}, and that below {slow_name}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=3, metavar=("SLOW", "TYPICAL", "FAST"), required=True)
    args = parser.parse_args()

    least_gate_area, least_diode = read_rule(args.tech_lef)
    print(f"check_views: an input needs over {least_gate_area:.2f} um2 of gate on a {CHIP_NET_LENGTH:.0f} um chip net, "
          f"or a diode of {least_diode} um2")
    passed = check_abstract(args.lef, least_gate_area, least_diode)
    passed = check_corners(*args.liberty) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
