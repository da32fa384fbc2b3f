#!/usr/bin/env python3
"""Share of a level's cells that keep their master and place after an ECO.

Each level is given as NAME=START.def:FINAL.def. The cells counted are those
on a signal net (logic, registers, macros), so fillers, decaps and taps, which
the ECO lays anew, are left out. A cell kept has the same name, master,
location and orientation in both layouts. A removed or added cell counts as
changed, so the share is kept cells over the start's cells and the added ones.

    kept_instances.py --min 85 tmu_bank=build/tmu_bank/final.def:build/eco/tmu_bank/final.def
    kept_instances.py --plant OUT.def START.def FINAL.def
    kept_instances.py --changed OUT.txt NAME=START.def:FINAL.def

--changed also writes the names of the added, resized and moved cells, each
with its kind, for a picture that marks them.

--plant writes a copy of FINAL.def in which every fifth counted cell sits one
site to the right, a layout that the check must fail.
"""
import argparse
import re
import sys


def statements(lines, section):
    """Statements ('- ... ;') of a DEF section, joined across lines."""
    inside = False
    current = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if re.match(rf"{section}\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith(f"END {section}"):
            return
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []
    raise ValueError(f"no END {section}")


def read_def(path):
    with open(path) as stream:
        lines = stream.readlines()
    cells = {}
    for statement in statements(lines, "COMPONENTS"):
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            raise ValueError(f"{path}: unread component: {statement[:80]}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            raise ValueError(f"{path}: component without a place: {fields[1]}")
        cells[fields[1]] = (fields[2], int(place.group(2)), int(place.group(3)), place.group(4))
    connected = set()
    for statement in statements(lines, "NETS"):
        for inst, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if inst != "PIN":
                connected.add(inst)
    if not cells:
        raise ValueError(f"{path}: no components")
    return {name: cell for name, cell in cells.items() if name in connected}


def compare(start, final):
    kept = resized = moved = 0
    for name, (master, x, y, orient) in start.items():
        if name not in final:
            continue
        new_master, new_x, new_y, new_orient = final[name]
        if new_master != master:
            resized += 1
        elif (new_x, new_y, new_orient) != (x, y, orient):
            moved += 1
        else:
            kept += 1
    removed = sum(1 for name in start if name not in final)
    added = sum(1 for name in final if name not in start)
    share = 100.0 * kept / (len(start) + added)
    return {"start": len(start), "kept": kept, "resized": resized, "moved": moved,
            "removed": removed, "added": added, "share": share}


def plant(out, start_path, final_path):
    start = read_def(start_path)
    counted = sorted(start)
    shifted = set(counted[::5])
    with open(final_path) as stream, open(out, "w") as target:
        for line in stream:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and fields[1] in shifted:
                line = re.sub(r"(PLACED\s*\(\s*)(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 54}", line, count=1)
            target.write(line)
    print(f"{out}: {len(shifted)} of {len(counted)} cells one site to the right")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--min", type=float, default=85.0, help="least share kept, in percent")
    parser.add_argument("--plant", metavar="OUT", help="write a copy of FINAL with moved cells")
    parser.add_argument("--changed", metavar="OUT", help="write the added, resized and moved cells of the one level given")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    if args.plant:
        plant(args.plant, *args.levels)
        return 0

    failed = []
    print(f"{'level':10} {'start':>7} {'kept':>7} {'resized':>7} {'moved':>7} {'removed':>7} {'added':>7} {'kept %':>7}")
    for level in args.levels:
        name, _, paths = level.partition("=")
        start_path, _, final_path = paths.partition(":")
        if not start_path or not final_path:
            raise SystemExit(f"{level}: give NAME=START.def:FINAL.def")
        start, final = read_def(start_path), read_def(final_path)
        figures = compare(start, final)
        if args.changed:
            with open(args.changed, "w") as stream:
                for cell in sorted(final):
                    if cell not in start:
                        stream.write(f"added {cell}\n")
                    elif final[cell][0] != start[cell][0]:
                        stream.write(f"resized {cell}\n")
                    elif final[cell][1:] != start[cell][1:]:
                        stream.write(f"moved {cell}\n")
        print(f"{name:10} {figures['start']:7} {figures['kept']:7} {figures['resized']:7} {figures['moved']:7} "
              f"{figures['removed']:7} {figures['added']:7} {figures['share']:7.2f}")
        if figures["share"] < args.min:
            failed.append(name)
    if failed:
        print(f"FAIL: under {args.min:g}% kept: {' '.join(failed)}")
        return 1
    print(f"PASS: every level keeps at least {args.min:g}% of its cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
