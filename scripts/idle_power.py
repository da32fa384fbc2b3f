#!/usr/bin/env python3
"""Standard-cell power of the idle window as a share of the full-load window,
from the report.json of two power runs of sign-off, one for each window.
Exits 1 above the limit or when a report lacks a figure."""
import argparse
import json
import sys


def cell_power(path):
    report = json.load(open(path))
    figures = report.get("figures", {})
    total = figures.get("power_mw")
    macros = figures.get("macro_power_mw")
    if total is None or macros is None:
        raise ValueError(f"{path} has no power_mw or macro_power_mw")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise ValueError(f"{path}: the power check did not pass ({status})")
    return total - macros, figures.get("workload_ns"), report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("load", help="report.json of the full-load window")
    parser.add_argument("idle", help="report.json of the idle window")
    parser.add_argument("--max-pct", type=float, default=15.0)
    parser.add_argument("--with", dest="blocks", nargs=3, action="append", default=[],
                        metavar=("COUNT", "LOAD", "IDLE"),
                        help="add COUNT copies of a hardened block's cells, from its own two runs")
    args = parser.parse_args()
    pairs = [(1, args.load, args.idle)] + [(block[0], block[1], block[2]) for block in args.blocks]
    load = idle = 0.0
    for count, load_path, idle_path in pairs:
        try:
            count = int(count)
            level_load, load_ns, load_inputs = cell_power(load_path)
            level_idle, idle_ns, idle_inputs = cell_power(idle_path)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            print(f"FAIL: {error}")
            sys.exit(1)
        # a whole run also reads files that a power run does not, such as the GDS
        changed = sorted(k for k in set(load_inputs) & set(idle_inputs) if load_inputs[k] != idle_inputs[k])
        if changed:
            print(f"FAIL: the two runs of {load_path} read different inputs ({', '.join(changed[:4])})")
            sys.exit(1)
        if count > 1 or len(pairs) > 1:
            print(f"{count} x {load_path}: load {level_load:.4f} mW, idle {level_idle:.4f} mW")
        load += count * level_load
        idle += count * level_idle
    if load <= 0:
        print(f"FAIL: standard-cell power at full load is {load:.4f} mW")
        sys.exit(1)
    share = 100.0 * idle / load
    print(f"load_cell_power_mw {load:.4f} over {load_ns} ns")
    print(f"idle_cell_power_mw {idle:.4f} over {idle_ns} ns")
    print(f"idle_power_pct {share:.1f}")
    if share > args.max_pct:
        print(f"FAIL: idle power {share:.1f}% of full load is over {args.max_pct}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
