#!/usr/bin/env python3
"""No cell that the kit update bans, at any level.

Reads the banned list (one cell a line) and each layout (DEF) or netlist
(Verilog), and counts the instances of banned cells in each. It fails on any
such instance, on an empty list, and on a file in which it finds no cell.

    banned_cells.py build/kit/banned_cells.txt build/eco/tmu_bank/final.def build/eco/tmu/final.def
    banned_cells.py --plant OUT.def build/kit/banned_cells.txt FINAL.def

--plant writes a copy of FINAL.def with its first XOR2 turned into the first
banned cell of the list, a layout that the check must fail.
"""
import argparse
import collections
import re
import sys

VERILOG_CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def cells_of(path):
    masters = collections.Counter()
    with open(path) as stream:
        if path.endswith(".def"):
            inside = False
            for line in stream:
                stripped = line.strip()
                if re.match(r"COMPONENTS\s+\d+\s*;", stripped):
                    inside = True
                elif stripped.startswith("END COMPONENTS"):
                    break
                elif inside and stripped.startswith("- "):
                    masters[stripped.split()[2]] += 1
        else:
            for line in stream:
                match = VERILOG_CELL.match(line)
                if match and match.group(1) not in VERILOG_WORDS:
                    masters[match.group(1)] += 1
    if not masters:
        raise SystemExit(f"FAIL: {path}: no cell found")
    return masters


def read_banned(path):
    with open(path) as stream:
        banned = [line.strip() for line in stream if line.strip()]
    if not banned:
        raise SystemExit(f"FAIL: {path}: empty list of banned cells")
    return banned


def plant(out, banned, path):
    done = False
    with open(path) as stream, open(out, "w") as target:
        for line in stream:
            fields = line.split()
            if not done and len(fields) > 2 and fields[0] == "-" and fields[2].startswith("XOR2x"):
                line = line.replace(fields[2], banned[0], 1)
                done = True
            target.write(line)
    if not done:
        raise SystemExit(f"{path}: no XOR2 to plant a banned cell on")
    print(f"{out}: one XOR2 turned into {banned[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", metavar="OUT", help="write a copy of the layout with a banned cell")
    parser.add_argument("banned")
    parser.add_argument("layouts", nargs="+")
    args = parser.parse_args()
    banned = read_banned(args.banned)

    if args.plant:
        plant(args.plant, banned, args.layouts[0])
        return 0

    found = 0
    for path in args.layouts:
        masters = cells_of(path)
        hits = {name: count for name, count in masters.items() if name in set(banned)}
        total = sum(masters.values())
        print(f"{path}: {sum(hits.values())} banned of {total} instances")
        for name, count in sorted(hits.items()):
            print(f"  {name} {count}")
        found += sum(hits.values())
    if found:
        print(f"FAIL: {found} instances of banned cells")
        return 1
    print(f"PASS: no banned cell ({len(banned)} names) in {len(args.layouts)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
