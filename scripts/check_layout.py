#!/usr/bin/env python3
# Placed layout check against the floorplan and scan targets

import argparse
import re
import sys
from collections import defaultdict

WEST = ("bs_", "col_")
EAST = ("cmd_", "binreq_", "binrsp_")
LEGAL_ORIENTS = {"N": "R0", "FS": "MX"}
SPARE_MASTERS = {
    "tiehi": "sg13g2_tiehi", "tielo0": "sg13g2_tielo", "tielo1": "sg13g2_tielo", "tielo2": "sg13g2_tielo",
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1",
    "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1", "buf": "sg13g2_buf_1",
    "flop": "sg13g2_dfrbpq_1",
}
SPARE_SHARE = (0.007, 0.015)


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    layout = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = numbers[:4]
            elif words[0] == "ROW":
                layout["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        parse_statement(layout, section, text)
    return layout


def parse_statement(layout, section, text):
    words = text.split()
    if section == "COMPONENTS" and words[0] == "-":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        layout["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS" and words[0] == "-":
        net = re.search(r"\+ NET (\S+)", text).group(1)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        layout["pins"][words[1]] = {
            "net": net,
            "layers": [layer[0] for layer in layers],
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "direction": direction.group(1) if direction else "",
            "special": "+ SPECIAL" in text,
        }
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        numbers = [int(n) for n in re.findall(r"-?\d+", text)]
        layout["blockages"].append(numbers[-4:])
    elif section == "SPECIALNETS":
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\S+) \d+", text))
    elif section == "NETS" and words[0] == "-":
        pins = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        layout["nets"][words[1]] = pins


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow settings (config.mk)")
    parser.add_argument("--utilization", type=float, default=0.015, help="allowed distance from the target")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not yet legal: hold them only off the macros, allowing 0.1%%")
    parser.add_argument("--final-def", help="routed DEF, in which the spare cells must stand as placed")
    args = parser.parse_args()

    settings = {}
    text = open(args.config).read().replace("\\\n", " ")
    for match in re.finditer(r"^export (\w+) \??= (.*)$", text, flags=re.M):
        settings[match.group(1)] = match.group(2).strip()

    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    check = Check()
    print(f"check: {len(layout['components'])} instances, {len(layout['pins'])} pins, {len(layout['nets'])} nets")

    # outline: 1.6:1 with the long side west to east
    x0, y0, x1, y1 = layout["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = width / height
    target_aspect = float(settings["DIE_ASPECT_RATIO"])
    check.expect(abs(aspect - target_aspect) <= 0.01 * target_aspect,
                 f"outline: die {width:.1f} x {height:.1f} um is {aspect:.3f}:1, not {target_aspect}:1")
    print(f"check: die {width:.2f} x {height:.2f} um, {aspect:.4f}:1")

    # utilization at the first placement: cells and macros over the core
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[3] * r[4] for r in rows), max(r[1] for r in rows) + 3780)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cell_area = macro_area = 0.0
    missing = set()
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    check.expect(not missing, f"lef: no view of {sorted(missing)}")
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["TARGET_UTILIZATION"])
    check.expect(abs(utilization - target) <= args.utilization,
                 f"utilization: {100 * utilization:.1f}% at the first placement, target {100 * target:.0f}%")
    print(f"check: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2, "
          f"utilization {100 * utilization:.1f}%")

    # macros: R0 or MX only, fixed, inside the core, pin edge away from the die edge, with keep-outs
    macros = {n: c for n, c in layout["components"].items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    check.expect(len(macros) == 10, f"macros: {len(macros)} placed, 10 expected")
    boxes = {}
    halos = {}
    for name, component in sorted(macros.items()):
        w, h = masters[component["master"]]["size"]
        ax, ay = component["at"]
        box = (ax, ay, ax + round(w * dbu), ay + round(h * dbu))
        boxes[name] = box
        check.expect(component["orient"] in LEGAL_ORIENTS,
                     f"macros: {name} is placed {component['orient']}, only R0 and MX are allowed")
        check.expect(component["status"] in ("FIXED", "FIRM"), f"macros: {name} is {component['status']}, not fixed")
        check.expect(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                     f"macros: {name} leaves the core")
        pin_edge = box[1] if component["orient"] == "N" else box[3]
        die_edge = y0 if component["orient"] == "N" else y1
        check.expect(abs(pin_edge - die_edge) > 50 * dbu, f"macros: the pins of {name} face the die edge")
        pin_halo = round(float(settings["MACRO_PIN_HALO"]) * dbu)
        side_halo = round(float(settings["MACRO_SIDE_HALO"]) * dbu)
        south, north = (pin_halo, side_halo) if component["orient"] == "N" else (side_halo, pin_halo)
        keep_out = (box[0] - side_halo, box[1] - south, box[2] + side_halo, box[3] + north)
        check.expect(any(b[0] <= keep_out[0] and b[1] <= keep_out[1] and b[2] >= keep_out[2] and b[3] >= keep_out[3]
                         for b in layout["blockages"]), f"keep-out: {name} lacks its halo")
        halos[name] = keep_out
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            p, q = boxes[a], boxes[b]
            check.expect(p[2] <= q[0] or q[2] <= p[0] or p[3] <= q[1] or q[3] <= p[1], f"macros: {a} overlaps {b}")
    # cells of a global placement are not yet legal: hold them only off the macros themselves
    regions = boxes if args.global_placement else halos
    inside = 0
    for name, component in layout["components"].items():
        if name in macros or component["at"] is None:
            continue
        w, h = masters.get(component["master"], {"size": (0, 0)})["size"]
        cx, cy = component["at"][0] + w * dbu / 2, component["at"][1] + h * dbu / 2
        if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in regions.values()):
            inside += 1
    allowed = len(layout["components"]) // 1000 if args.global_placement else 0
    where = "macros" if args.global_placement else "macros and halos"
    check.expect(inside <= allowed, f"keep-out: {inside} cells lie on {where}, {allowed} allowed")
    print(f"check: {inside} cells on {where}, {allowed} allowed")
    print(f"check: {len(macros)} macros, orientations {sorted(set(LEGAL_ORIENTS.get(c['orient'], c['orient']) for c in macros.values()))}")

    # pins by edge, on signal layers
    signal_layers = {"Metal2", "Metal3", "Metal4", "Metal5"}
    for name, pin in layout["pins"].items():
        if pin["special"]:
            check.expect(set(pin["layers"]) == {"TopMetal1"}, f"pins: supply pin {name} is on {pin['layers']}")
            continue
        if not check.expect(pin["at"] is not None, f"pins: {name} is not placed"):
            continue
        px, py = pin["at"]
        edge = ("west" if px <= x0 + dbu else "east" if px >= x1 - dbu else
                "south" if py <= y0 + dbu else "north" if py >= y1 - dbu else "inside")
        base = name.split("[")[0]
        wanted = "west" if base.startswith(WEST) else "east" if base.startswith(EAST) else "south"
        check.expect(edge == wanted, f"pins: {name} is on the {edge} edge, not the {wanted}")
        check.expect(set(pin["layers"]) <= signal_layers, f"pins: {name} is on {pin['layers']}")

    # routing layers of the flow, and the grid below TopMetal2
    check.expect(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5",
                 "layers: the flow routes signals outside Metal2 to Metal5")
    check.expect("TopMetal2" not in layout["special_layers"], "layers: the power grid uses TopMetal2")
    print(f"check: power grid on {sorted(layout['special_layers'])}")

    # scan chains: from each scan_in through SCD and Q to its scan_out
    driver = {}
    readers = defaultdict(list)
    for net, pins in layout["nets"].items():
        for component, pin in pins:
            if component == "PIN":
                port = layout["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = masters.get(layout["components"].get(component, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (component, pin)
            else:
                readers[net].append((component, pin))
    net_of = {}
    for net, pins in layout["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net

    def source_port(net, through_clock_gates):
        for _ in range(32):
            if net not in driver:
                return None
            component, pin = driver[net]
            if component == "PIN":
                return pin
            master = layout["components"][component]["master"]
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT" and (component, p) in net_of]
            if through_clock_gates and "CLK" in inputs and "GCLK" in masters[master]["pins"]:
                net = net_of[(component, "CLK")]
            elif len(inputs) == 1:
                net = net_of[(component, inputs[0])]
            else:
                return None
        return None

    scan_masters = {pair.split(":")[1] for pair in settings["SCAN_FLOPS"].split()}
    flops = {n for n, c in layout["components"].items() if c["master"] in scan_masters}
    async_inputs = set(settings["SCAN_ASYNC_INPUTS"].split())
    chains = int(settings["SCAN_CHAINS"])
    seen = set()
    lengths = []
    def is_buffer(component):
        master = masters.get(layout["components"].get(component, {}).get("master"), {"pins": {}})
        directions = list(master["pins"].values())
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    def forward(net):
        """Scan inputs and output ports behind a net, through buffers and inverters."""
        found = []
        nets = [net]
        for _ in range(4):
            following = []
            for net in nets:
                found += [(c, p) for c, p in readers[net] if p == "SCD" and c in flops]
                found += [("PIN", p) for c, p in layout["nets"][net] if c == "PIN" and
                          layout["pins"].get(p, {}).get("direction") == "OUTPUT"]
                for component, _pin in readers[net]:
                    if component in flops or not is_buffer(component):
                        continue
                    pins = masters[layout["components"][component]["master"]]["pins"]
                    output = [p for p, d in pins.items() if d == "OUTPUT"][0]
                    if (component, output) in net_of:
                        following.append(net_of[(component, output)])
            nets = following
        return found

    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = layout["pins"].get(port, {}).get("net")
        order = []
        end = None
        while net is not None:
            ahead = forward(net)
            next_flops = [c for c, p in ahead if p == "SCD"]
            ports = [p for c, p in ahead if c == "PIN" and p.startswith("scan_out")]
            if ports and not next_flops:
                end = ports[0]
                break
            if len(next_flops) != 1:
                break
            flop = next_flops[0]
            if flop in seen:
                check.expect(False, f"chains: chain {chain} runs into {flop} twice")
                break
            seen.add(flop)
            order.append(flop)
            net = net_of.get((flop, "Q"))
        check.expect(end == f"scan_out[{chain}]", f"chains: chain {chain} does not end at scan_out[{chain}]")
        check.expect(order, f"chains: chain {chain} is empty")
        lengths.append(len(order))
        clocks = {source_port(net_of.get((flop, "CLK")), True) for flop in order}
        wanted = {"axi_clk"} if chain == chains - 1 else {"clk"}
        check.expect(clocks == wanted, f"chains: chain {chain} is clocked by {sorted(map(str, clocks))}, not {sorted(wanted)}")
        if order:
            last = order[-1]
            check.expect(source_port(net_of.get((last, "D")), False) not in async_inputs,
                         f"chains: chain {chain} ends on the synchronizer's first stage {last}")
    check.expect(seen == flops, f"chains: {len(flops - seen)} scan flops are in no chain")
    core_lengths = lengths[:-1]
    check.expect(core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                 f"chains: core chains are not balanced: {core_lengths}")
    print(f"check: {chains} chains of {lengths} flops")

    # spare groups: complete, fixed, off the macros and halos, the flop off the chains
    # on the ungated core clock with D low and RESET_B high
    groups = defaultdict(dict)
    for name, component in layout["components"].items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    spare_cells = [name for group in groups.values() for name in group.values()]
    for index, group in sorted(groups.items()):
        check.expect(set(group) == set(SPARE_MASTERS),
                     f"spares: group {index} has {sorted(group)}, not {sorted(SPARE_MASTERS)}")
        for kind, name in group.items():
            component = layout["components"][name]
            check.expect(component["master"] == SPARE_MASTERS.get(kind), f"spares: {name} is a {component['master']}")
            check.expect(component["status"] == "FIXED", f"spares: {name} is {component['status']}, not fixed")
            w, h = masters.get(component["master"], {"size": (0, 0)})["size"]
            cx, cy = component["at"][0] + w * dbu / 2, component["at"][1] + h * dbu / 2
            check.expect(not any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in halos.values()),
                         f"spares: {name} lies on a macro or its halo")
        flop = group.get("flop")
        if flop:
            check.expect(flop not in seen, f"spares: {flop} is in a chain")
            check.expect(source_port(net_of.get((flop, "CLK")), False) == "clk",
                         f"spares: {flop} is not on the ungated core clock")
            for pin, tie in (("D", "sg13g2_tielo"), ("RESET_B", "sg13g2_tiehi")):
                source = driver.get(net_of.get((flop, pin)), (None, None))[0]
                check.expect(layout["components"].get(source, {}).get("master") == tie,
                             f"spares: {flop} {pin} is not held by a {tie}")
    placed_cells = sum(1 for name in layout["components"] if name not in macros)
    share = len(spare_cells) / max(placed_cells, 1)
    check.expect(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 f"spares: {len(spare_cells)} cells are {100 * share:.2f}% of the placed cells, "
                 f"not {100 * SPARE_SHARE[0]:.1f}% to {100 * SPARE_SHARE[1]:.1f}%")
    print(f"check: {len(groups)} spare groups, {len(spare_cells)} cells, {100 * share:.2f}% of {placed_cells} placed cells")

    # the routed layout keeps every spare cell where the placement put it
    if args.final_def:
        final = read_def(args.final_def)
        changed = []
        for name in spare_cells:
            before = layout["components"][name]
            after = final["components"].get(name)
            if after is None or any(after[key] != before[key] for key in ("master", "status", "at", "orient")):
                changed.append(name)
        check.expect(not changed, f"spares: {len(changed)} spare cells differ in the routed layout, first {changed[:3]}")
        print(f"check: {len(spare_cells) - len(changed)} of {len(spare_cells)} spare cells unchanged in {args.final_def}")

    for failure in check.failures:
        print(f"check: FAIL {failure}")
    if check.failures:
        print(f"check: {len(check.failures)} failures", flush=True)
        sys.exit(1)
    print("check: the placed layout meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
