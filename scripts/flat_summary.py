#!/usr/bin/env python3
"""Judge the flat timing reports of the whole chip, one line a session."""
import argparse
import sys
from pathlib import Path

NUMBERS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
           "insertion_min_ps", "insertion_max_ps", "skew_ps", "wall_s"]
COUNTS = ["setup_failing", "hold_failing", "unannotated", "port_nets", "port_nets_short", "sinks", "registers",
          "unclocked"]


def parse(line):
    fields = {}
    for word in line.split():
        key, equals, value = word.partition("=")
        if not equals or not key or key in fields:
            raise ValueError(f"'{word}' is no single key=value pair")
        fields[key] = value
    missing = [key for key in ["corner", "mode"] + NUMBERS + COUNTS if key not in fields]
    if missing:
        raise ValueError("no " + ", ".join(missing))
    for key in NUMBERS:
        fields[key] = float(fields[key])
    for key in COUNTS:
        fields[key] = int(fields[key])
    return fields


def judge(fields, max_skew, max_insertion):
    faults = []
    for key in ["setup_wns_ps", "hold_wns_ps"]:
        if fields[key] < 0:
            faults.append(f"{key} {fields[key]:.1f} is negative")
    for key in ["setup_failing", "hold_failing"]:
        if fields[key]:
            faults.append(f"{key} {fields[key]} endpoints")
    if fields["skew_ps"] > max_skew:
        faults.append(f"skew_ps {fields['skew_ps']:.1f} is over {max_skew:g}")
    if fields["insertion_max_ps"] > max_insertion:
        faults.append(f"insertion_max_ps {fields['insertion_max_ps']:.1f} is over {max_insertion:g}")
    if fields["unannotated"]:
        faults.append(f"{fields['unannotated']} loaded drivers have no parasitics")
    if fields["port_nets"] == 0:
        faults.append("no net on a bank pin was compared with its levels")
    if fields["port_nets_short"]:
        faults.append(f"{fields['port_nets_short']} nets on bank pins differ from the sum of both levels")
    if fields["registers"] == 0:
        faults.append("no register is clocked by the core clock")
    if fields["unclocked"]:
        faults.append(f"{fields['unclocked']} register clock pins are reached by no clock")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", type=Path)
    parser.add_argument("sessions", nargs="+", help="corner_mode of each session that must be there")
    parser.add_argument("--reports", type=Path, required=True, help="folder of the CORNER_MODE.txt reports")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps over the registers")
    parser.add_argument("--max-insertion", type=float, default=595.0, help="ps from the clock port")
    parser.add_argument("--merge-check", type=Path, action="append", default=[],
                        help="output of a check of the merged parasitics, whose first line must begin with 'pass'")
    args = parser.parse_args()

    if not args.summary.is_file():
        print(f"FAIL {args.summary} is missing")
        return 1
    lines = {}
    failed = False
    for check in args.merge_check:
        text = [line.strip() for line in check.read_text().splitlines() if line.strip()] if check.is_file() else []
        if not text or not text[0].startswith("pass "):
            print(f"FAIL merge check {check}: " + ("; ".join(text[:2]) if text else "missing or empty"))
            failed = True
        else:
            print(f"pass merge check {check.name}: {text[0][5:]}")
    for number, line in enumerate(args.summary.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) == 2 and words[1] == "missing":
            lines.setdefault(words[0], []).append(None)
            continue
        try:
            fields = parse(line)
        except ValueError as error:
            print(f"FAIL {args.summary}:{number} does not parse: {error}")
            failed = True
            continue
        lines.setdefault(f"{fields['corner']}_{fields['mode']}", []).append((line, fields))

    for session in args.sessions:
        found = lines.get(session, [])
        if len(found) != 1:
            print(f"FAIL {session}: {len(found)} lines in the summary")
            failed = True
            continue
        if found[0] is None:
            print(f"FAIL {session} missing: the session wrote no report")
            failed = True
            continue
        line, fields = found[0]
        report = args.reports / f"{session}.txt"
        if not report.is_file():
            print(f"FAIL {session}: {report} is missing")
            failed = True
            continue
        with report.open() as handle:
            first = handle.readline().rstrip("\n")
        if first != line:
            print(f"FAIL {session}: the summary line differs from the first line of {report}")
            failed = True
            continue
        faults = judge(fields, args.max_skew, args.max_insertion)
        figures = (f"setup {fields['setup_wns_ps']:.1f} hold {fields['hold_wns_ps']:.1f} "
                   f"insertion {fields['insertion_min_ps']:.1f} to {fields['insertion_max_ps']:.1f} "
                   f"skew {fields['skew_ps']:.1f} ps")
        if faults:
            print(f"FAIL {session}: {figures}; " + "; ".join(faults))
            failed = True
        else:
            print(f"pass {session}: {figures}")
    extra = sorted(set(lines) - set(args.sessions))
    if extra:
        print("note: the summary also holds " + ", ".join(extra))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
