#!/usr/bin/env python3
"""Cells of a routed top by origin, with their area, power and slack.

Each cell is put in the class of the stage that first holds it and of the
name that the stage gives it. Power is read from sign-off's table of
instances in the full-load window, and slack from the recovery's slack
tables (one per mode and corner). The estimate of what the recovery can
take back follows the rules of the release's plan.
"""

import argparse
import collections
import fnmatch
import gzip
import json
import re
import statistics
import sys

FILL = ("FILLER", "DECAP")
TAP = ("TAPCELL",)


def components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells[fields[1].replace("\\", "")] = fields[2]
    if not cells:
        sys.exit(f"{path}: no components")
    return cells


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                names.add(match.group(2).lstrip("\\"))
    if not names:
        sys.exit(f"{path}: no instances")
    return names


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    areas[macro] = float(fields[1]) * float(fields[3])
                    macro = None
    return areas


def liberty_cells(paths):
    """Area, mean leakage, input capacitance and mean internal energy a cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            leakage = [float(value) for value in re.findall(r"leakage_power\s*\(\)\s*\{[^}]*?value\s*:\s*([-0-9.eE]+)", block)]
            capacitance = {}
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", block, re.S):
                if re.search(r"direction\s*:\s*input", body):
                    value = re.search(r"\bcapacitance\s*:\s*([0-9.eE-]+)", body)
                    if value:
                        capacitance[pin] = float(value.group(1))
            energy = []
            for table in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;", block, re.S):
                energy += [abs(float(value)) for value in re.findall(r"[-0-9.]+(?:e[-+]?\d+)?", table)]
            cells[name] = {
                "leakage": statistics.mean(leakage) if leakage else 0.0,
                "capacitance": capacitance,
                "energy": statistics.mean(energy) if energy else 0.0,
            }
    return cells


def read_table(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        rows = {}
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}: unparsed line {line!r}")
            row = dict(zip(header, fields))
            rows[row[header[0]].replace("\\", "")] = row
    if not rows:
        sys.exit(f"{path}: empty")
    return rows


def number(text):
    return None if text in ("-", "") else float(text)


def family(master):
    match = re.match(r"^([A-Za-z0-9]+?)(x[0-9p]+|xp[0-9]+)(f?)_ASAP7_75t_(\w+)$", master)
    return (match.group(1), match.group(2), match.group(4)) if match else None


def strength(size):
    return float(size[1:].replace("p", ".")) if not size.startswith("xp") else float("0." + size[2:])


def classify(name, master, first, args):
    if master.startswith(FILL):
        return "fill and decap"
    if master.startswith(TAP) or name.startswith(("TAP_", "PHY_")):
        return "taps"
    if name in args.macros:
        return "macros"
    base = re.sub(r"\d+$", "", name.rsplit(".", 1)[-1])
    if base == "hold":
        if first == "cts":
            index = int(name[4:])
            return "hold: after the tree" if index < args.shift_from else "hold: shift mode"
        return {"placed": "hold: placement", "grt": "hold: global routing", "drt": "hold: detailed routing",
                "eco": "hold: kit ECO rounds", "mirror": "hold: 1.1 ECO rounds", "recovery": "hold: 1.2 rounds"}[first]
    if first in ("mirror", "recovery") and (base == "mirror_cell_" or name in args.patch_flops):
        return "1.1 patch"
    if base in ("clkbuf_", "clkload", "clkinv", "clkbuf_leaf_", "clkbuf_0_") or name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree"
    if "clockgate" in name or master.startswith("ICG"):
        return "clock gates"
    if base in ("input", "output", "port_buffer"):
        return "port buffers"
    if base in ("load_slew", "max_length", "wire", "max_cap", "split"):
        return f"slew and capacitance: {args.stage_title[first]}"
    if base in ("rebuffer", "remap", "clone", "gate_clone"):
        return f"setup: {args.stage_title[first]}"
    if name.startswith("scan_"):
        return "scan"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if name in args.synthesis:
        return "synthesis flops" if master.startswith(("SDF", "DFF", "DHL", "DLL")) else "synthesis logic"
    return f"other: {args.stage_title[first]}"


CLASS_ORDER = [
    "synthesis logic", "synthesis flops", "scan", "1.1 patch", "port buffers", "clock tree", "clock gates",
    "slew and capacitance: placement", "slew and capacitance: global routing", "slew and capacitance: 1.1 ECO rounds", "slew and capacitance: 1.2 rounds",
    "setup: placement", "setup: after the tree", "setup: global routing", "tie cells",
    "hold: placement", "hold: after the tree", "hold: shift mode", "hold: global routing", "hold: detailed routing",
    "hold: kit ECO rounds", "hold: 1.1 ECO rounds", "hold: 1.2 rounds",
]


def histogram(values, edges):
    counts = [0] * (len(edges) + 1)
    for value in values:
        slot = 0
        while slot < len(edges) and value >= edges[slot]:
            slot += 1
        counts[slot] += 1
    labels = [f"< {edges[0]:g}"] + [f"{low:g} to {high:g}" for low, high in zip(edges, edges[1:])] + [f">= {edges[-1]:g}"]
    return list(zip(labels, counts))


def rst_table(header, rows):
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF, in the order of the flow")
    parser.add_argument("--synthesis", required=True, help="netlist of synthesis")
    parser.add_argument("--patch-netlist", required=True, help="netlist of synthesis of the patched RTL")
    parser.add_argument("--tree-holds", type=int, required=True,
                        help="hold buffers of the tree stage's own repair, which ran ahead of the one in shift mode")
    parser.add_argument("--power", required=True, help="sign-off's table of instance power")
    parser.add_argument("--slack", required=True, help="stem of the slack tables (STEM_MODE_CORNER_cells.tsv)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="typical Liberty of the cells")
    parser.add_argument("--dont-use", default="", help="patterns of cells that the flow bars")
    parser.add_argument("--banned", help="list of the kit update's banned cells")
    parser.add_argument("--hold-margin", type=float, default=10.0)
    parser.add_argument("--setup-margin", type=float, default=20.0)
    parser.add_argument("--size-allowance", type=float, default=20.0,
                        help="setup slack beyond the margin that a downsized cell is given up front")
    parser.add_argument("--out", required=True, help="reST tables")
    parser.add_argument("--json", required=True, help="figures")
    args = parser.parse_args()

    stages = [item.split("=", 1) for item in args.stage]
    layouts = {name: components(path) for name, path in stages}
    order = [name for name, _ in stages]
    final = layouts[order[-1]]
    args.stage_title = {"placed": "placement", "cts": "after the tree", "grt": "global routing", "drt": "detailed routing",
                        "final": "fill", "eco": "kit ECO rounds", "mirror": "1.1 ECO rounds", "recovery": "1.2 rounds"}
    args.synthesis = netlist_instances(args.synthesis)
    patched = netlist_instances(args.patch_netlist)
    args.patch_flops = {name for name in patched - args.synthesis if "$_" in name}
    # names count up within a session, so the tree stage's shift-mode buffers carry the highest numbers
    added = sorted(int(name[4:]) for name in layouts["cts"] if re.fullmatch(r"hold\d+", name) and name not in layouts[order[0]])
    if len(added) < args.tree_holds:
        sys.exit(f"the tree stage holds {len(added)} new hold buffers, fewer than {args.tree_holds}")
    args.shift_from = added[args.tree_holds]
    args.macros = {name for name, master in final.items() if master.startswith(("tmu_bank", "fakeram", "fakeregfile"))}

    first = {}
    for name in final:
        for stage in order:
            if name in layouts[stage]:
                first[name] = stage
                break

    power = read_table(args.power)
    areas = lef_areas(args.lef)
    slack = {(mode, corner): read_table(f"{args.slack}_{mode}_{corner}_cells.tsv")
             for mode in ("func", "shift") for corner in ("slow", "fast")}
    endpoints = {(mode, corner): read_table(f"{args.slack}_{mode}_{corner}_endpoints.tsv")
                 for mode in ("func", "shift") for corner in ("slow", "fast")}
    library = liberty_cells(args.liberty)

    missing = [name for name in final if name not in power]
    if missing:
        sys.exit(f"{len(missing)} cells have no power, such as {missing[:3]}")

    classes = collections.defaultdict(lambda: {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
    cell_class = {}
    for name, master in final.items():
        group = classify(name, master, first[name], args)
        cell_class[name] = group
        entry = classes[group]
        entry["cells"] += 1
        entry["area"] += areas.get(master, 0.0) if group != "macros" else 0.0
        row = power[name]
        entry["internal"] += float(row["internal_w"])
        entry["switching"] += float(row["switching_w"])
        entry["leakage"] += float(row["leakage_w"])

    unknown = [group for group in classes if group.startswith("other")]
    known = [group for group in CLASS_ORDER if group in classes]
    rest = [group for group in classes if group not in CLASS_ORDER]
    rows = []
    totals = collections.Counter()
    for group in known + sorted(rest):
        entry = classes[group]
        total = entry["internal"] + entry["switching"] + entry["leakage"]
        rows.append([group, entry["cells"], f"{entry['area']:.1f}", f"{entry['internal'] * 1e3:.3f}",
                     f"{entry['switching'] * 1e3:.3f}", f"{entry['leakage'] * 1e3:.4f}", f"{total * 1e3:.3f}"])
        if group != "macros":
            totals["power"] += total
            if not group.startswith(("fill", "taps")):
                totals["placed"] += entry["cells"]
    figures = {"classes": {group: dict(entry) for group, entry in classes.items()},
               "std_cell_power_mw": totals["power"] * 1e3, "cells_without_fill_taps_macros": totals["placed"]}

    # hold buffers and their slack
    def through(name, mode, corner):
        return number(slack[(mode, corner)][name]["slack_ps"]) if name in slack[(mode, corner)] else None

    holds = [name for name, group in cell_class.items() if group.startswith("hold:")]
    hold_rows = []
    removable = []
    groups = collections.defaultdict(list)
    for name in holds:
        fast = [through(name, mode, "fast") for mode in ("func", "shift")]
        setup = [through(name, mode, "slow") for mode in ("func", "shift")]
        delay = number(slack[("func", "fast")][name]["delay_ps"])
        endpoint = slack[("func", "fast")][name]["endpoint"]
        hold = min(value for value in fast if value is not None) if any(v is not None for v in fast) else None
        worst_setup = min(value for value in setup if value is not None) if any(v is not None for v in setup) else None
        saving = float(power[name]["internal_w"]) + float(power[name]["leakage_w"])
        groups[endpoint].append((name, hold, worst_setup, delay, saving))

    for endpoint, members in groups.items():
        timed = [member for member in members if member[1] is not None and member[3] is not None]
        if not timed or endpoint == "-":
            continue
        budget = min(member[1] for member in timed) - args.hold_margin
        for name, hold, setup, delay, saving in sorted(timed, key=lambda member: member[3]):
            if setup is None or setup < args.setup_margin or delay > budget:
                continue
            budget -= delay
            removable.append((name, saving))

    removable_names = {name for name, _ in removable}
    by_stage = collections.defaultdict(list)
    for endpoint, members in groups.items():
        for name, hold, setup, delay, saving in members:
            by_stage[cell_class[name]].append((hold, setup, delay, saving, name in removable_names))
    for group in [group for group in CLASS_ORDER if group.startswith("hold:")]:
        members = by_stage.get(group, [])
        if not members:
            continue
        holds_ps = [member[0] for member in members if member[0] is not None]
        setups_ps = [member[1] for member in members if member[1] is not None]
        delays_ps = [member[2] for member in members if member[2] is not None]
        taken = [member for member in members if member[4]]
        hold_rows.append([group, len(members), f"{min(holds_ps):.1f}", f"{statistics.median(holds_ps):.1f}",
                          f"{min(setups_ps):.1f}", f"{statistics.median(setups_ps):.1f}", f"{statistics.median(delays_ps):.1f}",
                          len(taken), f"{sum(member[3] for member in taken) * 1e3:.3f}"])
    hold_saving = sum(saving for _, saving in removable)

    # sizing: a smaller cell of the same family and flavor, or a slower flavor of the same cell
    barred = args.dont_use.split()
    if args.banned:
        with open(args.banned) as stream:
            barred += stream.read().split()
    families = collections.defaultdict(list)
    for master in library:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in barred):
            continue
        key = family(master)
        if key:
            families[(key[0], key[2])].append((strength(key[1]), master))
    size_saving = 0.0
    size_cells = 0
    vt_saving = 0.0
    vt_cells = 0
    skipped_classes = ("clock tree", "clock gates", "port buffers", "macros", "fill and decap", "taps", "synthesis flops")
    for name, master in final.items():
        group = cell_class[name]
        if group in skipped_classes or name in removable_names:
            continue
        key = family(master)
        if not key or master not in library or float(power[name]["internal_w"]) == 0.0:
            continue
        setups = [through(name, mode, "slow") for mode in ("func", "shift")]
        setups = [value for value in setups if value is not None]
        if not setups:
            continue
        margin = min(setups) - args.setup_margin
        own = library[master]
        internal = float(power[name]["internal_w"])
        leakage = float(power[name]["leakage_w"])
        if margin < args.size_allowance or not own["energy"]:
            continue
        # the first choice of the sizing step: the smallest allowed size in the slowest flavor
        choices = [item for item in families.get((key[0], "R"), []) if item[0] <= strength(key[1]) and item[1] != master]
        choices = [item for item in choices if set(library[item[1]]["capacitance"]) == set(own["capacitance"])]
        if not choices:
            continue
        size, target_name = min(choices)
        target = library[target_name]
        saving = internal * max(0.0, 1 - target["energy"] / own["energy"])
        saving += leakage * max(0.0, 1 - target["leakage"] / own["leakage"]) if own["leakage"] else 0.0
        if size < strength(key[1]):
            size_saving += saving
            size_cells += 1
        else:
            vt_saving += saving
            vt_cells += 1

    histograms = {}
    edges_setup = [0, 10, 20, 30, 40, 60, 80, 100, 150, 200, 300]
    edges_hold = [0, 10, 15, 20, 30, 40, 60, 80, 100, 150]
    for (mode, corner), table in endpoints.items():
        values = [number(row["slack_ps"]) for row in table.values()]
        values = [value for value in values if value is not None]
        histograms[(mode, corner)] = histogram(values, edges_setup if corner == "slow" else edges_hold)

    figures.update({
        "hold_buffers": len(holds), "hold_removable": len(removable), "hold_saving_mw": hold_saving * 1e3,
        "size_cells": size_cells, "size_saving_mw": size_saving * 1e3, "vt_cells": vt_cells, "vt_saving_mw": vt_saving * 1e3,
        "estimate_mw": (hold_saving + size_saving + vt_saving) * 1e3, "unclassified": unknown,
    })

    with open(args.out, "w") as stream:
        stream.write("Cells by origin\n\n")
        stream.write(rst_table(["class", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW"], rows) + "\n\n")
        stream.write(f"Standard cells other than fill and taps: {totals['placed']}; their power {totals['power'] * 1e3:.3f} mW.\n\n")
        stream.write("Hold buffers (slack through each, ps, on the rounds' timer)\n\n")
        stream.write(rst_table(["stage", "buffers", "FF hold min", "FF hold median", "SS setup min", "SS setup median",
                                "FF delay median", "removable", "saving mW"], hold_rows) + "\n\n")
        stream.write(f"Removable: {len(removable)} of {len(holds)} buffers, {hold_saving * 1e3:.3f} mW of internal and leakage power.\n\n")
        stream.write(f"Downsizing: {size_cells} cells with at least {args.setup_margin + args.size_allowance:g} ps of setup at SS, "
                     f"about {size_saving * 1e3:.3f} mW. To RVT alone: {vt_cells} cells, about {vt_saving * 1e3:.3f} mW.\n\n")
        for (mode, corner), counts in sorted(histograms.items()):
            kind = "setup at SS" if corner == "slow" else "hold at FF"
            stream.write(f"Endpoint slack, {kind}, {mode} mode\n\n")
            stream.write(rst_table(["slack ps", "endpoints"], counts) + "\n\n")
    with open(args.json, "w") as stream:
        json.dump(figures, stream, indent=1, sort_keys=True)
    print(json.dumps({key: value for key, value in figures.items() if key != "classes"}, indent=1, sort_keys=True))
    if unknown:
        names = [name for name, group in cell_class.items() if group.startswith("other")]
        sys.exit(f"{len(names)} cells of no known origin, such as {names[:5]}")


if __name__ == "__main__":
    main()
