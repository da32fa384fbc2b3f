#!/usr/bin/env python3
"""Compare the timing of one routed level on wires extracted with the kit's
rules and with the updated ones: headline figures, the worst slack of each
group of paths, and the worst paths before and after."""
import argparse
import collections
import re
import sys
from pathlib import Path

GROUPS = {"tmu": ("spine", "return", "crossbar", "other"),
          "tmu_bank": ("internal", "inputs", "outputs", "through")}
FIGURES = ("setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing")
SESSIONS = (("SS", "max"), ("SS", "min"), ("FF", "min"))


def read_report(path):
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"kit_whatif: {path} is missing")
    lines = path.read_text().splitlines()
    figures = dict(field.split("=", 1) for field in lines[0].split())
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"kit_whatif: {path} lacks {' '.join(missing)}")
    paths = {"max": [], "min": []}
    crossings = {"max": [], "min": []}
    for line in lines:
        if line.startswith(("path ", "crossing ")):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"kit_whatif: {path}: unparsed line {line!r}")
            kind, side, slack, group, start, end = fields
            (paths if kind == "path" else crossings)[side].append((float(slack), group, start, end))
    if not paths["max"] or not paths["min"]:
        sys.exit(f"kit_whatif: {path} lists no paths")
    return {name: float(figures[name]) for name in FIGURES}, paths, crossings


def worst_by_group(paths, groups):
    worst = {}
    for slack, group, _, _ in paths:
        if group not in groups:
            sys.exit(f"kit_whatif: unknown group {group}")
        worst[group] = min(worst.get(group, slack), slack)
    return worst


def short(name, width=58):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("level", choices=sorted(GROUPS))
    parser.add_argument("--count", type=int, default=20, help="worst paths listed (20)")
    args = parser.parse_args()
    folder = Path(args.folder)
    groups = GROUPS[args.level]
    reports = {(rules, corner): read_report(folder / f"{args.level}_{rules}_{corner}.txt")
               for rules in ("original", "updated") for corner in ("SS", "FF")}

    print(f"{args.level}: timing on wires extracted with the kit's rules (original) and the updated ones")
    print()
    print(f"{'corner':6s} {'figure':14s} {'original':>10s} {'updated':>10s} {'change':>9s}")
    for corner in ("SS", "FF"):
        before, after = reports["original", corner][0], reports["updated", corner][0]
        for name in FIGURES:
            change = after[name] - before[name]
            print(f"{corner:6s} {name:14s} {before[name]:10.1f} {after[name]:10.1f} {change:+9.1f}")
    print()

    for corner, side in SESSIONS:
        check = "setup" if side == "max" else "hold"
        before = reports["original", corner][1][side]
        after = reports["updated", corner][1][side]
        crossing_before = reports["original", corner][2][side]
        crossing_after = reports["updated", corner][2][side]
        print(f"{check} at {corner}: worst slack in ps by group, over the {len(after)} worst endpoints"
              + (" and the 100 worst into the banks' tap pins and through their return pins" if args.level == "tmu"
                 else " and the 100 worst from the inputs and to the outputs"))
        worst_before = worst_by_group(before + crossing_before, groups)
        worst_after = worst_by_group(after + crossing_after, groups)
        top_before = collections.Counter(group for _, group, _, _ in before[:args.count])
        top_after = collections.Counter(group for _, group, _, _ in after[:args.count])
        print(f"{'group':10s} {'original':>10s} {'updated':>10s} {'change':>9s} {'in worst ' + str(args.count):>12s}")
        for group in groups:
            old, new = worst_before.get(group), worst_after.get(group)
            change = f"{new - old:+9.1f}" if old is not None and new is not None else f"{'-':>9s}"
            print(f"{group:10s} {old if old is not None else '-':>10} {new if new is not None else '-':>10} {change}"
                  f" {top_before[group]:5d} -> {top_after[group]:<5d}")
        print()
        slack_before = {end: slack for slack, _, _, end in before}
        for rules, rows in (("original", before), ("updated", after)):
            print(f"{check} at {corner}, {args.count} worst paths with the {rules} rules")
            print(f"{'slack':>7s} {'was':>7s} {'group':9s} {'startpoint':58s} endpoint")
            for slack, group, start, end in rows[:args.count]:
                was = slack_before.get(end) if rules == "updated" else None
                print(f"{slack:7.1f} {was if was is not None else '':>7} {group:9s} {short(start):58s} {short(end)}")
            print()


if __name__ == "__main__":
    main()
