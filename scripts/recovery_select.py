#!/usr/bin/env python3
"""Hold buffers that one batch of the power recovery takes out.

A buffer goes where hold at FF in both modes, less its own delay and a
guard, stays at the hold margin, and setup at SS in both modes is at the
setup margin. Buffers in series share the slack of one path, so a batch
takes at most one buffer from the fan-in of each endpoint.
"""

import argparse
import re
import sys


def read_table(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        rows = {}
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}: unparsed line {line!r}")
            rows[fields[0]] = dict(zip(header, fields))
    if not rows:
        sys.exit(f"{path}: empty")
    return rows


def number(text):
    return None if text in ("", "-") else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slack", required=True, help="stem of the slack tables (STEM_MODE_CORNER_cells.tsv)")
    parser.add_argument("--hold-margin", type=float, default=10.0)
    parser.add_argument("--setup-margin", type=float, default=20.0)
    parser.add_argument("--guard", type=float, default=2.0, help="ps kept beyond the hold margin for the new wiring")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = {(mode, corner): read_table(f"{args.slack}_{mode}_{corner}_cells.tsv")
             for mode in ("func", "shift") for corner in ("slow", "fast")}
    fanout = read_table(f"{args.slack}_func_fast_fanout.tsv")
    fanout_shift = read_table(f"{args.slack}_shift_fast_fanout.tsv")

    candidates = []
    counts = {"buffers": 0, "hold": 0, "setup": 0, "untimed": 0}
    for name, row in cells[("func", "fast")].items():
        if not re.fullmatch(r"hold\d+", name):
            continue
        counts["buffers"] += 1
        holds = [number(cells[(mode, "fast")][name]["slack_ps"]) for mode in ("func", "shift")]
        setups = [number(cells[(mode, "slow")][name]["slack_ps"]) for mode in ("func", "shift")]
        delays = [number(cells[(mode, "fast")][name]["delay_ps"]) for mode in ("func", "shift")]
        reached = set(fanout[name]["endpoints"].split()) | set(fanout_shift[name]["endpoints"].split())
        if None in delays or not reached or all(value is None for value in holds):
            counts["untimed"] += 1
            continue
        hold = min(value for value in holds if value is not None)
        setup = min((value for value in setups if value is not None), default=None)
        after = hold - max(delays)
        if after < args.hold_margin + args.guard:
            counts["hold"] += 1
            continue
        if setup is None or setup < args.setup_margin:
            counts["setup"] += 1
            continue
        candidates.append((after, name, reached))

    # the most hold slack left first
    taken = []
    used = set()
    for after, name, reached in sorted(candidates, key=lambda item: (-item[0], item[1])):
        if reached & used:
            continue
        used |= reached
        taken.append(name)

    with open(args.out, "w") as stream:
        stream.write("\n".join(sorted(taken)) + ("\n" if taken else ""))
    print(f"hold buffers {counts['buffers']}: {len(candidates)} could go, {len(taken)} taken in this batch, "
          f"{counts['hold']} kept for hold, {counts['setup']} for setup, {counts['untimed']} untimed")


if __name__ == "__main__":
    main()
