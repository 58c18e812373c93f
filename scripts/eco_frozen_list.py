#!/usr/bin/env python3
"""ECO sign-off configuration: the frozen exceptions and the planned targets from the patch."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch.json of scripts/eco_patch.py")
    parser.add_argument("config", help="ECO sign-off configuration, rewritten in place")
    parser.add_argument("--route-log", required=True, help="log of the ECO stage, for the cells that its repair adds")
    parser.add_argument("--check", action="store_true", help="only report whether the file is up to date")
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    text = open(args.config).read()

    # the gates that the patch removes
    lines = []
    line = "  "
    for name in patch["remove"]:
        item = json.dumps(name) + ", "
        if len(line) + len(item) > 100:
            lines.append(line.rstrip())
            line = "  "
        line += item
    lines.append(line.rstrip().rstrip(","))
    names = "[\n" + "\n".join(lines) + "\n]"
    updated = re.sub(r'^except = \[.*?\n\]', lambda match: "except = " + names, text, count=1, flags=re.S | re.M)

    # Planned targets: the cells of the patch and of its timing repair, and the nets whose
    # pins the patch changes, with two more for each repair buffer (its output net and
    # the net that it splits)
    repairs = re.findall(r"^eco: repair added (\d+) cells$", open(args.route_log).read(), flags=re.M)
    if len(repairs) != 1:
        print(f"eco frozen list: {args.route_log} has {len(repairs)} repair lines, expected 1")
        return 1
    repair = int(repairs[0])
    targets = {"cells_added": len(patch["cells"]) + repair,
               "nets_rerouted": len(patch["touched_nets"]) + 2 * repair}
    for figure, bound in targets.items():
        updated = re.sub(rf'(figure = "{figure}"\nmax = )\d+', rf"\g<1>{bound}", updated)

    if args.check:
        if updated != text:
            print(f"eco frozen list: {args.config} differs from the patch; run make eco-config")
            return 1
        print(f"eco frozen list: {args.config} matches the patch: {len(patch['remove'])} gates removed, "
              f"{len(patch['cells'])} cells and {repair} repair cells added, at most {targets['nets_rerouted']} nets rerouted")
        return 0
    with open(args.config, "w") as out:
        out.write(updated)
    print(f"eco frozen list: {len(patch['remove'])} removed gates, {repair} repair cells, cells_added at most {targets['cells_added']}, "
          f"nets_rerouted at most {targets['nets_rerouted']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
