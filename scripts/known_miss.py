#!/usr/bin/env python3
"""Known miss count from a testbench log."""

import argparse
import os
import re
import sys

OP_CTU = 1
OP_CU = 2
OP_END = 3
ERROR_LIMIT = 20
CU_TYPES = ("skip", "direct", "2Nx2N", "2NxN", "Nx2N", "2NxnU", "2NxnD", "nLx2N", "nRx2N",
            "intra 2Nx2N", "intra NxN")
MISMATCH = re.compile(r"^ERROR run=\S+ cycle=(\d+) case (\S+) command (\d+) .*"
                      r"mismatch: expected ([0-9a-fx]+) received ([0-9a-fxz]+)", re.I)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(?: run=\S+ errors=(\d+))?(.*)$")


def read_commands(path):
    """Return (word, description) for every expected command, PU commands described."""
    commands = []
    pu_left = 0
    cu = None
    slice_index = 0
    for line in open(path):
        word = int(line.strip(), 16)
        opcode = word >> 61
        if pu_left > 0:
            pu_left -= 1
            cu["pu"] += 1
            commands.append((word, f"slice {slice_index}, {cu['size']}x{cu['size']} "
                                   f"{cu['type']} CU at x8 {cu['x8']} y8 {cu['y8']}, "
                                   f"PU {cu['pu']}"))
            continue
        if opcode == OP_CU:
            code = (word >> 35) & 3
            pu_left = 4 if code == 3 else code
            cu_type = (word >> 39) & 0xF
            cu = {"x8": (word >> 53) & 0xFF, "y8": (word >> 45) & 0xFF,
                  "size": 8 << ((word >> 43) & 3), "pu": -1,
                  "type": CU_TYPES[cu_type] if cu_type < len(CU_TYPES) else f"type {cu_type}"}
        elif opcode == OP_END:
            slice_index += 1
        commands.append((word, None))
    return commands


def vectors(text):
    """Split a PU command into its list 1 and list 0 vectors, y before x."""
    return f"L1 ({text[0:4]} {text[4:8]}) L0 ({text[8:12]} {text[12:16]})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulator")
    parser.add_argument("--cases", default="tests/cases")
    args = parser.parse_args()
    name = args.case

    # expected commands of the case
    path = os.path.join(args.cases, name, "commands.hex")
    if not os.path.exists(path):
        print(f"known miss: {name}: FAIL, {path} is missing")
        return 1
    commands = read_commands(path)
    pu_total = sum(1 for _, place in commands if place is not None)
    print(f"{name}: {len(commands)} expected commands, {pu_total} of them PU commands")

    # mismatches and the verdict of the run
    if not os.path.exists(args.log):
        print(f"known miss: {name}: FAIL, no log at {args.log}")
        return 1
    differing = []
    others = []
    verdict = None
    for line in open(args.log, errors="replace"):
        line = line.rstrip("\n")
        found = VERDICT.match(line)
        if found:
            verdict = found
            continue
        if not line.startswith("ERROR"):
            continue
        found = MISMATCH.match(line)
        index = int(found.group(3)) if found else -1
        if (found and found.group(2) == name and index < len(commands)
                and commands[index][1] is not None):
            differing.append((index, found.group(1), found.group(4), found.group(5)))
        else:
            others.append(line)

    # report every differing PU vector
    for index, cycle, expected, received in differing:
        print(f"{name}: command {index}, {commands[index][1]}, cycle {cycle}: expected "
              f"{vectors(expected)}, received {vectors(received)}")
    for line in others:
        print(f"{name}: other error: {line}")

    failed = False
    bound = ""
    if args.status != 0:
        print(f"{name}: the simulator exited with status {args.status}")
        failed = True
    if verdict is None:
        print(f"{name}: the log holds no BENCH verdict, so the run did not finish")
        failed = True
        bound = "at least "
    elif verdict.group(2) is not None and int(verdict.group(2)) >= ERROR_LIMIT:
        print(f"{name}: the run stopped at its error limit of {ERROR_LIMIT}")
        bound = "at least "
    elif verdict.group(3).strip():
        print(f"{name}: the run {verdict.group(3).strip().strip('()')}")
        failed = True
    if others:
        failed = True

    summary = f"known miss: {name}: {bound}{len(differing)} of {pu_total} PU vectors differ"
    if others:
        summary += f", with {len(others)} other error" + ("s" if len(others) != 1 else "")
    if differing or failed or verdict.group(1) != "PASS":
        print(summary)
        return 1
    print(summary + ", the run passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
