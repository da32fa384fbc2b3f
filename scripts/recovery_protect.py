#!/usr/bin/env python3
"""Cells that the sizing step of the power recovery leaves as they are.

The sizing step times the flow's mode, in which scan enable is free. Paths
that only shift mode constrains are left out of it: the reset bypass under
its maximum delay, and hold of the crossings between the two clocks. Every
cell on such a path near its margin is kept, with its drivers, so that
shift mode keeps its slack.
"""

import argparse
import sys


def read_slack(path):
    slack = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}: unparsed line {line!r}")
            slack[fields[0]] = None if fields[2] == "-" else float(fields[2])
    if not slack:
        sys.exit(f"{path}: empty")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slack", required=True, help="stem of the slack tables (STEM_MODE_CORNER_cells.tsv)")
    parser.add_argument("--setup", type=float, default=250.0, help="shift-mode setup at SS under which a cell is kept, ps")
    parser.add_argument("--hold", type=float, default=40.0, help="shift-mode hold at FF under which a cell is kept, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shift_setup = read_slack(f"{args.slack}_shift_slow_cells.tsv")
    shift_hold = read_slack(f"{args.slack}_shift_fast_cells.tsv")
    func_hold = read_slack(f"{args.slack}_func_fast_cells.tsv")

    setup = {name for name, value in shift_setup.items() if value is not None and value < args.setup}
    hold = set()
    for name, value in shift_hold.items():
        other = func_hold.get(name)
        if value is not None and value < args.hold and (other is None or value < other - 1.0):
            hold.add(name)
    with open(args.out, "w") as stream:
        stream.write("\n".join(sorted(setup | hold)) + "\n")
    print(f"kept for shift mode: {len(setup)} cells under {args.setup:g} ps of setup, "
          f"{len(hold)} under {args.hold:g} ps of hold, {len(setup | hold)} in all")


if __name__ == "__main__":
    main()
