#!/usr/bin/env python3
"""Count the scan flops under the top module of gate netlists, through every
instance of a module that the given files define, and warn of clock gates
whose test enable a tie cell holds low, since the flops behind them cannot
shift while the gate's own enable is low or unknown."""
import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)(.*?)^endmodule\b", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
TIE_LOW = re.compile(r"TIELOx\d+_ASAP7_75t_\w+\s+\S+\s*\(\s*\.L\((\w+)\)\s*\);")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    masters = {}
    held = {}
    for path in args.netlists:
        text = re.sub(r"//.*", "", open(path).read())
        for match in MODULE.finditer(text):
            body = match.group(2)
            masters[match.group(1)] = collections.Counter(
                name for name, _ in INSTANCE.findall(body) if name not in KEYWORDS)
            low = set(TIE_LOW.findall(body))
            enables = [re.search(r"\.SE\((\w+)\)", pins) for pins in CLOCK_GATE.findall(body)]
            held[match.group(1)] = sum(1 for enable in enables if enable and enable.group(1) in low)

    def count(module):
        total = 0
        for master, number in masters[module].items():
            if SCAN_CELL.match(master):
                total += number
            elif master in masters:
                total += number * count(master)
        return total

    if args.top not in masters:
        sys.exit(f"scan_flops: no module {args.top} in {' '.join(args.netlists)}")
    for module, number in held.items():
        if number:
            print(f"scan_flops: warning: {number} clock gates of {module} have SE tied low", file=sys.stderr)
    print(count(args.top))


if __name__ == "__main__":
    main()
