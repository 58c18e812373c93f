#!/usr/bin/env python3
"""SHA-256 table of a release's committed views, read from the release commit."""

import argparse
import hashlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("commit", help="the release commit")
    parser.add_argument("folder", help="folder of the views in that commit, e.g. views or views/eco1")
    args = parser.parse_args()

    listing = subprocess.run(["git", "ls-tree", "--name-only", f"{args.commit}:{args.folder}"],
                             check=True, capture_output=True, text=True).stdout.split()
    files = sorted(name for name in listing if name.endswith((".lef", ".lib")))
    if not files:
        print(f"release checksums: no views in {args.folder} at {args.commit}", file=sys.stderr)
        return 1
    rows = []
    for name in files:
        content = subprocess.run(["git", "show", f"{args.commit}:{args.folder}/{name}"],
                                 check=True, capture_output=True).stdout
        rows.append((f"``{name}``", f"``{hashlib.sha256(content).hexdigest()}``"))
    width = max(len(row[0]) for row in rows)
    rule = "=" * width + "  " + "=" * 68
    print(rule)
    print("File".ljust(width) + "  SHA-256")
    print(rule)
    for left, right in rows:
        print(left.ljust(width) + "  " + right)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
