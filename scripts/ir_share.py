#!/usr/bin/env python3
"""Static IR drop of the bank and of the top, each against its share of the
rail's limit, and their sum against the whole limit, from the report.json of
one sign-off run at each level. A bank's drop adds to the drop at its pins.
Exits 1 above a share or the limit, or when a report lacks a rail's figure."""
import argparse
import json
import re
import sys


def drops(path):
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check")
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: can't read the drop of {name}: {item.get('text')!r}")
        rails[name[len("drop/"):]] = float(match.group(1))
    if not rails:
        raise ValueError(f"{path}: the ir check has no drop items")
    return rails, report.get("name", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bank", help="report.json of the bank's run")
    parser.add_argument("top", help="report.json of the top's run")
    parser.add_argument("--bank-share", type=float, default=1.0)
    parser.add_argument("--top-share", type=float, default=2.0)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--rails", default="VDD,VSS")
    args = parser.parse_args()
    try:
        bank, bank_name = drops(args.bank)
        top, top_name = drops(args.top)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    failed = False
    for rail in args.rails.split(","):
        if rail not in bank or rail not in top:
            print(f"FAIL: {rail} is missing from {bank_name if rail not in bank else top_name}")
            failed = True
            continue
        total = bank[rail] + top[rail]
        verdict = "pass"
        if bank[rail] > args.bank_share or top[rail] > args.top_share or total > args.limit:
            verdict = "FAIL"
            failed = True
        print(f"{rail}: bank {bank[rail]:.3f}% (share {args.bank_share}%), top {top[rail]:.3f}% "
              f"(share {args.top_share}%), sum {total:.3f}% (limit {args.limit}%) {verdict}")
        print(f"figure ir_total_{rail}_pct {total:.3f}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
