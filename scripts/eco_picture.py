#!/usr/bin/env python3
"""Picture of a routed level with the cells that an ECO added or changed marked.

Every placed cell is a grey dot, macros and hardened blocks are outlined, and
the cells listed by kept_instances.py --changed are drawn over them: added in
red, resized in blue, moved in green. The PNG is written with the standard
library only.

    eco_picture.py FINAL.def CHANGED.txt OUT.png --lef CELLS.lef ...
"""
import argparse
import re
import struct
import sys
import zlib

COLOURS = {"added": (230, 40, 40), "resized": (40, 90, 240), "moved": (30, 170, 60)}
BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
MACRO = (60, 60, 60)


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS")
    cells = {}
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            cells[fields[1]] = (fields[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
    return [v / units for v in die], cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("changed")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pixels", type=int, default=900, help="pixels along the longer side")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_components(args.def_file)
    marks = []
    with open(args.changed) as stream:
        for line in stream:
            kind, name = line.split()
            if kind not in COLOURS:
                sys.exit(f"{args.changed}: unknown kind {kind}")
            if name not in cells:
                sys.exit(f"{args.changed}: {name} is not placed in {args.def_file}")
            marks.append((kind, name))
    if not marks:
        sys.exit(f"{args.changed}: no cell is marked")

    span = max(die[2] - die[0], die[3] - die[1])
    scale = args.pixels / span
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            row = pixels[height - 1 - y]
            row[3 * x:3 * x + 3] = bytes(colour)

    def box(x0, y0, x1, y1, colour, fill):
        px0, py0 = int((x0 - die[0]) * scale), int((y0 - die[1]) * scale)
        px1, py1 = int((x1 - die[0]) * scale), int((y1 - die[1]) * scale)
        for y in range(py0, py1 + 1):
            for x in range(px0, px1 + 1):
                if fill or y in (py0, py1) or x in (px0, px1):
                    put(x, y, colour)

    missing = set()
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if w > 5 and h > 5:
            box(x, y, x + w, y + h, MACRO, False)
        else:
            put(int((x + w / 2 - die[0]) * scale), int((y + h / 2 - die[1]) * scale), CELL)
    if missing:
        sys.exit(f"no LEF size for {' '.join(sorted(missing)[:5])}")
    for kind, name in marks:
        master, x, y, _ = cells[name]
        w, h = sizes[master]
        cx, cy = x + w / 2, y + h / 2
        reach = 1.2 / scale
        box(cx - reach, cy - reach, cx + reach, cy + reach, COLOURS[kind], True)
    write_png(args.out, width, height, pixels)
    counts = {kind: sum(1 for k, _ in marks if k == kind) for kind in COLOURS}
    print(f"{args.out}: {width} x {height} pixels, " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
