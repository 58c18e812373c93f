#!/usr/bin/env python3
"""Rebuilt release files against the checksums of the release note."""

import argparse
import hashlib
import os
import re
import sys


def note_checksums(path):
    text = open(path).read()

    # read the views table and the routed DEF's checksum
    table = dict(re.findall(r"^``([\w.]+\.(?:lef|lib))``\s+``([0-9a-f]{64})``\s*$", text, re.M))
    layout = re.search(r"routed DEF[^`]*?has the SHA-256 checksum\s+``([0-9a-f]{64})``", text, re.S)
    if not table:
        raise SystemExit(f"release compare: no views table in {path}")
    if not layout:
        raise SystemExit(f"release compare: no checksum of the routed DEF in {path}")
    return table, layout.group(1)


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("note", help="release note with the checksum table")
    parser.add_argument("views", help="folder of the rebuilt abstract and Liberty files")
    parser.add_argument("def_file", help="rebuilt routed DEF")
    args = parser.parse_args()

    table, layout = note_checksums(args.note)
    wanted = [(os.path.join(args.views, name), digest) for name, digest in sorted(table.items())]
    wanted.append((args.def_file, layout))
    print(f"release compare: {len(wanted)} files against {args.note}")

    # compare each file, missing ones included
    differ = 0
    for path, digest in wanted:
        if not os.path.exists(path):
            print(f"  missing  {path}")
            differ += 1
            continue
        got = sha256(path)
        same = got == digest
        differ += not same
        print(f"  {'same' if same else 'DIFFERS':8} {path}  {got[:16]}  (note {digest[:16]})")

    if differ:
        print(f"release compare: FAIL, {differ} of {len(wanted)} files differ or are missing")
        return 1
    print(f"release compare: PASS, {len(wanted)} files equal the note")
    return 0


if __name__ == "__main__":
    sys.exit(main())
