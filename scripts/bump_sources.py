#!/usr/bin/env python3
"""Feed points of the top's supply bumps on the M9 straps, as the [power]
sources lines of the sign-off configuration.

The bumps of each rail lie on a square grid, and the other rail's grid is
shifted by half a pitch in x and y. A bump's pad covers a square of the given
width, and it feeds every strap of its own net under the pad at points spaced
along the strap. Exits 1 when a bump covers no strap of its net."""
import argparse
import re
import sys


def straps(def_path, layer):
    """M9 strap rectangles of each supply net, in um."""
    units = None
    nets = {}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % layer, line)
            if match and net:
                width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) / 2
                x1, y1, x2, y2 = (int(v) for v in (x1, y1, x2, y2))
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                nets.setdefault(net, []).append(box)
    if units is None:
        raise ValueError(f"{def_path} has no UNITS line")
    return {net: [tuple(v / units for v in box) for box in boxes] for net, boxes in nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of one rail (um)")
    parser.add_argument("--first", type=float, default=17.19, help="centre of the first VDD bump in x and y (um)")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width (um)")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of the feed points along a strap (um)")
    parser.add_argument("--size", type=float, required=True, help="die side (um)")
    args = parser.parse_args()

    try:
        shapes = straps(args.def_file, args.layer)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    lines = []
    for net, shift in (("VDD", 0.0), ("VSS", args.pitch / 2)):
        if net not in shapes:
            print(f"FAIL: no {args.layer} straps of {net} in {args.def_file}", file=sys.stderr)
            sys.exit(1)
        points = []
        count = 0
        centre = args.first + shift
        centres = []
        while centre + args.pad / 2 <= args.size:
            centres.append(centre)
            centre += args.pitch
        for bx in centres:
            for by in centres:
                count += 1
                found = False
                for x1, y1, x2, y2 in shapes[net]:
                    if x2 < bx - args.pad / 2 or x1 > bx + args.pad / 2:
                        continue
                    if y2 < by - args.pad / 2 or y1 > by + args.pad / 2:
                        continue
                    x = (x1 + x2) / 2
                    y = by - args.pad / 2 + args.step / 2
                    while y < by + args.pad / 2:
                        if y1 <= y <= y2:
                            points.append((x, y))
                            found = True
                        y += args.step
                if not found:
                    print(f"FAIL: the {net} bump at ({bx:.2f}, {by:.2f}) covers no {args.layer} strap of its net", file=sys.stderr)
                    sys.exit(1)
        text = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"# {count} bumps, {len(points)} feed points")
        lines.append(f"sources.{net} = [{text}]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
