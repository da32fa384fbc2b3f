#!/usr/bin/env python3
"""Test layout for the kit update's extraction rules, and the comparison of
the test nets' parasitics extracted with the original and updated rules."""
import argparse
import re
import sys

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
RISE = {"M2": 10.0, "M3": 10.0, "M4": 10.0, "M5": 6.0, "M6": 6.0, "M7": 6.0}
TILE_UM = 25
LENGTH_UM = 20


def read_layers(lef):
    """Direction and pitch of each metal in the technology LEF."""
    layers = {}
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1] if words[1] in LAYERS and words[1] not in layers else None
            if name:
                layers[name] = {}
        elif name and words[:2] == ["END", name]:
            name = None
        elif name and len(words) >= 2 and words[0] in ("DIRECTION", "PITCH") and words[0] not in layers[name]:
            values = [word for word in words[1:] if word != ";"]
            if words[0] == "DIRECTION":
                layers[name][words[0]] = values[0]
            elif words[0] == "PITCH" and len(values) == 2:
                # x pitch, then y pitch; the y pitch spaces horizontal tracks
                layers[name]["PITCH"] = (float(values[0]), float(values[1]))
            else:
                layers[name][words[0]] = float(values[0])
    missing = [layer for layer in LAYERS if not {"DIRECTION", "PITCH"} <= set(layers.get(layer, {}))]
    if missing:
        sys.exit(f"kit_check: no direction or pitch for {' '.join(missing)} in {lef}")
    return layers


def layer_pitch(info, units):
    pitch = info["PITCH"]
    if isinstance(pitch, tuple):
        pitch = pitch[1] if info["DIRECTION"] == "HORIZONTAL" else pitch[0]
    return round(pitch * units)


def segment(horizontal, low, high, track):
    return ((low, track), (high, track)) if horizontal else ((track, low), (track, high))


def write_def(args):
    """Two tiles a layer, one above the other. In the first the test net runs
    beside a neighbour at one pitch, in the second between short crossing
    wires on the layers below and above, each a net of its own."""
    layers = read_layers(args.lef)
    units = 1000
    size = TILE_UM * len(LAYERS)
    nets = []
    for index, layer in enumerate(LAYERS):
        info = layers[layer]
        horizontal = info["DIRECTION"] == "HORIZONTAL"
        start = index * TILE_UM + 2
        low, high = start * units, (start + LENGTH_UM) * units
        middle = (start + LENGTH_UM // 2) * units
        pitch = layer_pitch(info, units)
        nets.append((f"test_{layer}", layer, segment(horizontal, low, high, middle)))
        nets.append((f"side_{layer}", layer, segment(horizontal, low, high, middle + pitch)))

        shift = size * units
        nets.append((f"over_{layer}", layer, segment(horizontal, low + shift * horizontal, high + shift * horizontal,
                                                      middle + shift * (not horizontal))))
        for other in (f"M{int(layer[1:]) - 1}", f"M{int(layer[1:]) + 1}"):
            if other not in layers:
                continue
            step = 4 * layer_pitch(layers[other], units)
            for number, track in enumerate(range(low + units, high - units, step)):
                reach = (middle - 2 * units + shift * (not horizontal), middle + 2 * units + shift * (not horizontal))
                ends = segment(not horizontal, *reach, track + shift * horizontal)
                nets.append((f"cross_{layer}_{other}_{number}", other, ends))

    # a port at each end, since nets without terminals are not extracted
    half = 9
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN kit_test ;",
             f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {2 * size * units} {2 * size * units} ) ;",
             f"PINS {2 * len(nets)} ;"]
    for name, layer, ends in nets:
        for suffix, direction, (x, y) in zip(("in", "out"), ("INPUT", "OUTPUT"), ends):
            lines.append(f"- {name}_{suffix} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"  + LAYER {layer} ( -{half} -{half} ) ( {half} {half} ) + FIXED ( {x} {y} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, layer, ((x0, y0), (x1, y1)) in nets:
        lines.append(f"- {name} ( PIN {name}_in ) ( PIN {name}_out )")
        lines.append(f"  + ROUTED {layer} ( {x0} {y0} ) ( {x1} {y1} )")
        lines.append(" ;")
    lines += ["END NETS", "END DESIGN"]
    open(args.out, "w").write("\n".join(lines) + "\n")


def read_spef(path):
    """Ground, coupling and total capacitance and resistance of each net,
    in the file's own units."""
    text = open(path).read()
    if not re.search(r"^\*C_UNIT\s", text, re.M):
        sys.exit(f"kit_check: {path} has no *C_UNIT")
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text, re.M))
    nets = {}
    for block in re.findall(r"^\*D_NET.*?^\*END", text, re.M | re.S):
        header = block.split("\n", 1)[0].split()
        name = names.get(header[1].lstrip("*"), header[1])
        figures = {"total": float(header[2]), "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
        section = None
        for line in block.splitlines()[1:]:
            if line.startswith("*"):
                section = line.split()[0]
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "*CAP" and len(fields) == 3:
                figures["ground"] += float(fields[2])
            elif section == "*CAP" and len(fields) == 4:
                figures["coupling"] += float(fields[3])
            elif section == "*RES" and len(fields) == 4:
                figures["resistance"] += float(fields[3])
            elif section in ("*CAP", "*RES"):
                sys.exit(f"kit_check: {path}: unparsed line {line!r}")
        nets[name] = figures
    return nets


def compare(args):
    """The neighbour's coupling must show on test nets. Over the crossing
    wires the extraction may keep that capacitance as ground, so coupling
    is judged there only where it is found."""
    before = read_spef(args.original)
    after = read_spef(args.updated)
    failures = 0
    print(f"{'net':10s} {'figure':10s} {'original':>12s} {'updated':>12s} {'rise %':>8s} {'expected':>8s}")
    for layer in LAYERS:
        for name in (f"test_{layer}", f"over_{layer}"):
            if name not in before or name not in after:
                print(f"{name:10s} missing from the parasitics")
                failures += 1
                continue
            for figure in ("total", "ground", "coupling", "resistance"):
                old, new = before[name][figure], after[name][figure]
                expected = 0.0 if figure == "resistance" else RISE.get(layer, 0.0)
                rise = 100.0 * (new / old - 1.0) if old > 0 else float("nan")
                if old <= 0 and new <= 0 and figure == "coupling" and name.startswith("over_"):
                    verdict = "none"
                elif old <= 0:
                    verdict = "FAIL (no value)"
                else:
                    verdict = "ok" if abs(rise - expected) <= args.tolerance else "FAIL"
                failures += verdict not in ("ok", "none")
                print(f"{name:10s} {figure:10s} {old:12.6g} {new:12.6g} {rise:8.3f} {expected:8.1f}  {verdict}")
    if failures:
        print(f"kit check failed: {failures} figures off the stated rise by more than {args.tolerance} points")
        sys.exit(1)
    print(f"kit check passed: every test net within {args.tolerance} points of the stated rise")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("def", help="write the test layout")
    layout.add_argument("--lef", required=True, help="technology LEF")
    layout.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare the two extractions")
    check.add_argument("original", help="parasitics with the kit's rules")
    check.add_argument("updated", help="parasitics with the updated rules")
    check.add_argument("--tolerance", type=float, default=0.2, help="points of percent (0.2)")
    args = parser.parse_args()
    write_def(args) if args.command == "def" else compare(args)


if __name__ == "__main__":
    main()
