#!/usr/bin/env python3
"""Rail and strap currents of the routed grid, from per-instance power."""
import re
import sys
from collections import defaultdict

import numpy as np

here = sys.argv[1]
power_file = sys.argv[2]
volts = float(sys.argv[3])
keep_every = int(sys.argv[5]) if len(sys.argv) > 5 else 1
sram_override = {}
if len(sys.argv) > 6 and sys.argv[6]:
    for item in sys.argv[6].split(","):
        cell, milliamps = item.split("=")
        sram_override[cell] = float(milliamps) * 1e-3
spans = int(sys.argv[7]) if len(sys.argv) > 7 else 1
STRAP_OHM_PER_UM = 0.021 / 3.0

ROW = 3.78
RAIL_OHM_PER_UM = 0.135 / 0.44
STACK_OHM = 4 * 20.0 / 7 + 4.0 / 3
RAIL_LIMIT_A = 1e-3 * 0.44
STACK_LIMIT_A = 0.4e-3 * 7

# cell currents
print("rails: reading", power_file)
current = {}
with open(power_file) as table:
    next(table)
    for line in table:
        name, cell, total = line.rstrip("\n").split("\t")[:3]
        current[name.replace("\\", "")] = float(total) / volts

# cell places and widths
widths = {}
for lef in [sys.argv[4]]:
    macro = None
    for line in open(lef):
        m = re.match(r"MACRO (\S+)", line)
        if m:
            macro = m.group(1)
        m = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
        if m and macro:
            widths[macro] = float(m.group(1))
loads = {"VDD": defaultdict(list), "VSS": defaultdict(list)}
sram_current = {}
in_components = False
place = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)")
for line in open(f"{here}/avignon_aec.def"):
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    m = place.search(line)
    if not m:
        continue
    name, cell, x, y, orient = m.groups()
    name = name.replace("\\", "")
    amps = current.get(name, 0.0)
    if cell.startswith("RM_IHPSG13"):
        sram_current[name] = (cell, sram_override.get(cell, amps), int(x) / 1000, int(y) / 1000)
        continue
    if amps == 0.0:
        continue
    x = int(x) / 1000 + widths.get(cell, 0.0) / 2
    bottom = int(y) / 1000
    top = round(bottom + ROW, 3)
    if orient in ("N", "FN"):
        loads["VSS"][round(bottom, 3)].append((x, amps))
        loads["VDD"][top].append((x, amps))
    else:
        loads["VDD"][round(bottom, 3)].append((x, amps))
        loads["VSS"][top].append((x, amps))
print(f"rails: {sum(len(v) for v in loads['VDD'].values())} cells on VDD rails")

# rails and the stacks that feed them
rails = {"VDD": [], "VSS": []}
feeds = {"VDD": defaultdict(list), "VSS": defaultdict(list)}
straps = {"VDD": {}, "VSS": {}}
sram_feeds = {"VDD": [], "VSS": []}
net = None
for line in open(f"{here}/specialnets.txt"):
    m = re.match(r"\s+- (VDD|VSS) ", line)
    if m:
        net = m.group(1)
    m = re.search(r"Metal1 440 \+ SHAPE FOLLOWPIN \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if m:
        x0, y0, x1, _ = map(int, m.groups())
        rails[net].append((round(y0 / 1000, 3), x0 / 1000, x1 / 1000))
    m = re.search(r"Metal1 0 \+ SHAPE STRIPE \( (\d+) (\d+) \) via1_2_3000_440", line)
    if m:
        feeds[net][round(int(m.group(2)) / 1000, 3)].append(int(m.group(1)) / 1000)
    m = re.search(r"TopMetal1 3000 \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if m:
        x = int(m.group(1)) / 1000
        low, high = straps[net].get(x, (1e9, 0.0))
        straps[net][x] = (min(low, int(m.group(2)) / 1000), max(high, int(m.group(4)) / 1000))
    m = re.search(r"Metal5 0 \+ SHAPE STRIPE \( (\d+) (\d+) \) via5_6_3000_2000", line)
    if m:
        sram_feeds[net].append((int(m.group(1)) / 1000, int(m.group(2)) / 1000))


def solve(nodes, sources, fed):
    """Drop at each node of one rail: resistors between neighbours, stacks to the strap."""
    count = len(nodes)
    lower = np.zeros(count)
    diag = np.zeros(count)
    upper = np.zeros(count)
    for k in range(count - 1):
        g = 1.0 / max(RAIL_OHM_PER_UM * (nodes[k + 1] - nodes[k]), 1e-9)
        diag[k] += g
        diag[k + 1] += g
        upper[k] = -g
        lower[k + 1] = -g
    diag += fed / STACK_OHM
    # tridiagonal elimination
    c = np.zeros(count)
    d = np.zeros(count)
    c[0] = upper[0] / diag[0]
    d[0] = sources[0] / diag[0]
    for k in range(1, count):
        m = diag[k] - lower[k] * c[k - 1]
        c[k] = upper[k] / m if k < count - 1 else 0.0
        d[k] = (sources[k] - lower[k] * d[k - 1]) / m
    v = np.zeros(count)
    v[-1] = d[-1]
    for k in range(count - 2, -1, -1):
        v[k] = d[k] - c[k] * v[k + 1]
    return v


# thin the straps to try a wider pitch
for net in ("VDD", "VSS"):
    kept = sorted(straps[net])[::keep_every]
    for y in feeds[net]:
        feeds[net][y] = [x for x in feeds[net][y] if any(abs(x - k) < 0.01 for k in kept)]
    straps[net] = {k: straps[net][k] for k in kept}
    sram_feeds[net] = [(x, y) for x, y in sram_feeds[net] if any(abs(x - k) < 0.01 for k in kept)]
print(f"rails: strap pitch {100.32 * keep_every:.2f} um")
stack_loads = {"VDD": defaultdict(list), "VSS": defaultdict(list)}

results = {}
strap_current = {"VDD": defaultdict(float), "VSS": defaultdict(float)}
for net in ("VDD", "VSS"):
    worst = (0.0, None)
    worst_rail_only = 0.0
    worst_segment = 0.0
    worst_stack = 0.0
    worst_rail_amps = 0.0
    for y, x0, x1 in rails[net]:
        cells = [(x, a) for x, a in loads[net].get(y, []) if x0 <= x <= x1]
        taps = sorted(x for x in feeds[net].get(y, []) if x0 <= x <= x1)
        if not cells:
            continue
        if not taps:
            print(f"rails: {net} rail at y={y} from {x0} to {x1} has no stack")
            continue
        positions = sorted(set([x0, x1] + taps + [x for x, _ in cells]))
        index = {p: k for k, p in enumerate(positions)}
        sources = np.zeros(len(positions))
        fed = np.zeros(len(positions))
        for x, a in cells:
            sources[index[x]] += a
        for x in taps:
            fed[index[x]] = 1.0
        v = solve(np.array(positions), sources, fed)
        stack_amps = v * fed / STACK_OHM
        segment_amps = np.abs(np.diff(v)) / (RAIL_OHM_PER_UM * np.maximum(np.diff(positions), 1e-9))
        for x in taps:
            strap_current[net][x] += stack_amps[index[x]]
            stack_loads[net][x].append((y, stack_amps[index[x]]))
        # drop along the rail alone, measured from the nearest stack's node
        rail_only = 0.0
        for k, p in enumerate(positions):
            nearest = min(taps, key=lambda t: abs(t - p))
            rail_only = max(rail_only, v[k] - v[index[nearest]])
        worst_rail_only = max(worst_rail_only, rail_only)
        worst_segment = max(worst_segment, segment_amps.max() if len(segment_amps) else 0.0)
        worst_stack = max(worst_stack, stack_amps.max())
        worst_rail_amps = max(worst_rail_amps, sum(a for _, a in cells))
        if v.max() > worst[0]:
            worst = (v.max(), (y, x0, x1, len(taps), sum(a for _, a in cells)))
    results[net] = (worst, worst_rail_only, worst_segment, worst_stack, worst_rail_amps)
    print(f"rails: {net} worst drop, rail and stack {worst[0] * 1e3:.3f} mV at rail {worst[1]}")
    print(f"rails: {net} worst drop along a rail alone {worst_rail_only * 1e3:.3f} mV")
    print(f"rails: {net} worst rail current {worst_segment * 1e6:.1f} uA (limit {RAIL_LIMIT_A * 1e6:.0f})")
    print(f"rails: {net} worst stack current {worst_stack * 1e6:.1f} uA (limit {STACK_LIMIT_A * 1e6:.0f})")

# straps: cell current per strap, with the SRAMs added where their grid crosses
total_cells = sum(a for net in ("VDD",) for v in loads[net].values() for _, a in v)
total_srams = sum(v[1] for v in sram_current.values())
print(f"rails: cell current {total_cells * 1e3:.2f} mA, SRAM current {total_srams * 1e3:.2f} mA")
shapes = {"RM_IHPSG13_2P_512x32_c2_bm_bist": (685.49, 219.77), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97),
          "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78), "RM_IHPSG13_1P_512x32_c2_bm_bist": (416.64, 191.34)}
for name, (cell, amps, x, y) in sorted(sram_current.items()):
    width, height = shapes[cell]
    print(f"rails: SRAM {name} {cell} {amps * 1e3:.3f} mA")
    for net in ("VDD", "VSS"):
        crossings = [(fx, fy) for fx, fy in sram_feeds[net] if x <= fx <= x + width and y <= fy <= y + height]
        for fx, fy in crossings:
            stack_loads[net][fx].append((fy, amps / len(crossings)))
            strap_current[net][fx] += amps / len(crossings)
# drop along each strap when the chip joins it only at the block's north and south ends
for net in ("VDD", "VSS"):
    worst = (0.0, None)
    for x, items in stack_loads[net].items():
        low, high = straps[net][x]
        held = [round(low + k * (high - low) / spans, 3) for k in range(spans + 1)]
        positions = sorted(set(held + [y for y, _ in items]))
        index = {p: k for k, p in enumerate(positions)}
        sources = np.zeros(len(positions))
        for y, a in items:
            sources[index[y]] += a
        # both ends held: solve the interior with a huge conductance at the ends
        count = len(positions)
        matrix = np.zeros((count, count))
        for k in range(count - 1):
            g = 1.0 / max(STRAP_OHM_PER_UM * (positions[k + 1] - positions[k]), 1e-9)
            matrix[k, k] += g
            matrix[k + 1, k + 1] += g
            matrix[k, k + 1] -= g
            matrix[k + 1, k] -= g
        for y in held:
            matrix[index[y], index[y]] += 1e9
        v = np.linalg.solve(matrix, sources)
        if v.max() > worst[0]:
            worst = (v.max(), x, sum(a for _, a in items))
    print(f"rails: {net} worst drop along a strap joined at {spans + 1} points {worst[0] * 1e3:.2f} mV, "
          f"strap at x={worst[1]} carrying {worst[2] * 1e3:.2f} mA")
for net in ("VDD", "VSS"):
    amps = sorted(strap_current[net].items())
    values = [a for _, a in amps]
    print(f"rails: {net} {len(straps[net])} straps, current per strap mean {np.mean(values) * 1e3:.3f} mA, "
          f"max {max(values) * 1e3:.3f} mA at x={amps[int(np.argmax(values))][0]}")
