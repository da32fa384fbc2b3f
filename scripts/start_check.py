#!/usr/bin/env python3
"""A rebuilt layout against the checksums that its release recorded.

Each FILE must exist and have the sha256 that the record gives for NAME.
"""

import argparse
import hashlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("record", help="lines of sha256, size and name")
    parser.add_argument("pairs", nargs="+", metavar="NAME=FILE")
    args = parser.parse_args()

    recorded = {}
    with open(args.record) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL: {args.record}: unparsed line {line!r}")
            recorded[fields[2]] = fields[0]

    failed = 0
    for pair in args.pairs:
        name, _, path = pair.partition("=")
        if name not in recorded:
            print(f"FAIL: {name} is not in {args.record}")
            failed += 1
            continue
        try:
            with open(path, "rb") as stream:
                digest = hashlib.sha256(stream.read()).hexdigest()
        except OSError as error:
            print(f"FAIL: {path}: {error.strerror}")
            failed += 1
            continue
        if digest != recorded[name]:
            print(f"FAIL: {path} is not the recorded {name} ({digest[:12]} against {recorded[name][:12]})")
            failed += 1
        else:
            print(f"{path}: equal to the recorded {name} ({digest[:12]})")
    if failed:
        sys.exit(f"FAIL: {failed} of {len(args.pairs)} files differ from the record")
    print(f"PASS: {len(args.pairs)} files equal to the record")


if __name__ == "__main__":
    main()
