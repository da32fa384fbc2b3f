#!/usr/bin/env python3
"""Holds a placed level (placed.def and synth.v in its build folder) to the
floorplan and scan targets of its flow settings, and exits 1 on any failed
item. --set VAR=VALUE overrides one setting. --final gives the utilization
and channel of the routed final.def instead."""
import argparse
import glob
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
ROW_PAIR = 0.54


def settings(level, overrides):
    values = {}
    for path in (os.path.join(ROOT, "flow/asap7.mk"), os.path.join(ROOT, f"flow/{level}/config.mk")):
        for line in open(path):
            match = re.match(r"^(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    for item in overrides:
        key, _, value = item.partition("=")
        values[key] = value
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "class": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"rects": [], "use": "SIGNAL"}
            elif words[0] == "USE" and pin:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin:
                macros[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)", text, re.M):
        x, y, orient, count, _, step = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, orient, int(count) * float(step) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        name = match.group(1).replace("\\", "")
        design["components"][name] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";\n")[1:]:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][match.group(1).replace("\\", "")] = {
            "net": match.group(2), "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";\n")[1:]:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        design["nets"][match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section):
            design["blockages"].append(tuple(float(v) / units for v in match.groups()))
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failed += 1


def box_of(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, macro):
    """The side (left or right) on which a memory's signal pins lie once placed."""
    xs = [(r[0] + r[2]) / 2 for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    left = sum(xs) / len(xs) < macro["size"][0] / 2
    if component["orient"] in ("FN", "S"):
        left = not left
    return "left" if left else "right"


def cell_area(netlist, lefs):
    text = open(netlist).read()
    area = 0.0
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M):
        macro = lefs.get(master)
        if macro and macro["class"] == "CORE":
            area += macro["size"][0] * macro["size"][1]
    return area


def check_chain(design, lefs, report, level):
    nets = design["nets"]
    pins_of = {}
    for net, conns in nets.items():
        for inst, pin in conns:
            pins_of[(inst, pin)] = net
    comps = design["components"]
    scan_flops = {n for n, c in comps.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in comps.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    report.item(not plain, f"scan: every flop is a scan flop ({len(scan_flops)} scan, {len(plain)} plain)")
    blocks = {n for n, c in comps.items() if lefs.get(c["master"], {}).get("class") == "BLOCK" and
              "scan_in" in lefs[c["master"]]["pins"]}

    def next_elements(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin == "scan_out":
                    found.append(("PIN", "scan_out"))
                continue
            master = comps[inst]["master"]
            if inst in scan_flops and pin == "SI":
                found.append((inst, "SI"))
            elif inst in blocks and pin == "scan_in":
                found.append((inst, "scan_in"))
            elif re.match(r"^(BUF|HB|INV|AND2)", master) and pin == "A" and depth < 8:
                found += next_elements(pins_of.get((inst, "Y")), depth + 1)
        return found

    order = []
    seen = set()
    net = design["pins"]["scan_in"]["net"]
    ended = False
    while True:
        following = next_elements(net)
        if len(following) != 1:
            report.item(False, f"scan: chain forks or stops after {len(order)} elements ({len(following)} successors)")
            break
        inst, _ = following[0]
        if inst == "PIN":
            ended = True
            break
        if inst in seen:
            report.item(False, f"scan: chain loops at {inst}")
            break
        seen.add(inst)
        order.append(inst)
        net = pins_of.get((inst, "scan_out" if inst in blocks else "QN"))
    if ended:
        missing = scan_flops - seen
        report.item(not missing, f"scan: one chain from scan_in to scan_out through {len(order)} elements, "
                    f"{len(missing)} scan flops left out")
        if level == "tmu":
            report.item(blocks <= seen, f"scan: the chain passes through all {len(blocks)} partitions")
    hold = "test_mode" if "test_mode" in design["pins"] else "scan_en"
    if hold in design["pins"]:
        # the gate may sit behind the port's own buffer
        port_net = design["pins"]["scan_out"]["net"]
        for _ in range(4):
            drivers = [i for i, p in nets.get(port_net, []) if i != "PIN" and p == "Y"]
            if not drivers or not re.match(r"^(BUF|HB)", comps[drivers[0]]["master"]):
                break
            port_net = pins_of.get((drivers[0], "A"))
        gates = [i for i, p in nets.get(port_net, []) if i != "PIN" and p == "Y" and comps[i]["master"].startswith("AND2")]
        loads = set()
        todo = [design["pins"][hold]["net"]]
        while todo:
            for inst, pin in nets.get(todo.pop(), []):
                if inst != "PIN" and re.match(r"^(BUF|HB|INV|CKINV)", comps[inst]["master"]) and pin == "A":
                    todo.append(pins_of.get((inst, "Y")))
                loads.add((inst, pin))
        held = bool(gates) and (gates[0], "B") in loads
        report.item(held, f"scan: {hold} holds scan_out low in functional operation")
    enable = design["pins"]["scan_en"]["net"]
    reached = set()
    inverted = set()
    todo = [(enable, False)]
    while todo:
        current, flipped = todo.pop()
        for inst, pin in nets.get(current, []):
            if inst == "PIN":
                continue
            master = comps[inst]["master"]
            if re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A":
                todo.append((pins_of.get((inst, "Y")), flipped ^ bool(re.match(r"^(INV|CKINV)", master))))
            elif pin in ("SE", "scan_en"):
                (inverted if flipped else reached).add(inst)
    report.item(scan_flops <= reached and not inverted,
                f"scan: scan_en reaches every scan enable, never inverted ({len(scan_flops - reached)} missing, {len(inverted)} inverted)")
    sync_first = []
    for index, inst in enumerate(order):
        parts = re.split(r"[./]", inst)
        group = next((i for i, p in enumerate(parts[:-1]) if "sync" in p), None)
        if group is None:
            continue
        prefix = ".".join(parts[:group + 1])
        after = order[index + 1] if index + 1 < len(order) else None
        qn = pins_of.get((inst, "QN"))
        feeds_stage = any(i != inst and i.startswith(prefix) and p == "D" for i, p in nets.get(qn, []))
        if feeds_stage and (after is None or not after.startswith(prefix)):
            sync_first.append(inst)
    report.item(not sync_first, "scan: no chain leaves a synchronizer's first stage for another element"
                + (f" ({', '.join(sync_first[:3])})" if sync_first else ""))


def check_bank(design, lefs, cfg, limits, report, synth_area):
    comps = design["components"]
    die = design["die"]
    halo = float(cfg["MACRO_PLACE_HALO"].split()[0])
    core_right = die[2] - float(cfg["PIN_MARGIN"])
    height = die[3] - die[1]
    pairs = height / ROW_PAIR
    report.item(abs(pairs - round(pairs)) < 1e-6 and round(pairs) % 4 == 2,
                f"outline: height {height:.3f} um is {pairs:.1f} row pairs, 2 more than a multiple of 4")
    data = sorted((n for n, c in comps.items() if c["master"] == "fakeram_256x64"), key=lambda n: comps[n]["y"])
    tags = [n for n, c in comps.items() if c["master"] == "fakeram_32x46"]
    report.item(len(data) == 2 and len(tags) == 1, f"macros: two data memories and one tag memory ({len(data)}, {len(tags)})")
    if len(data) != 2 or len(tags) != 1:
        return
    column = 2 * lefs["fakeram_256x64"]["size"][1] + halo
    report.item(height >= column and height - column < ROW_PAIR * 4,
                f"outline: height {height:.3f} um holds the data column of {column:.3f} um in the fewest row pairs")
    for name in data:
        box = box_of(comps[name], lefs["fakeram_256x64"])
        report.item(abs(box[0] - die[0]) < 1e-3, f"macros: {name} on the outer (west) edge at x {box[0]:.3f}")
        report.item(pin_side(comps[name], lefs["fakeram_256x64"]) == "right", f"macros: {name} ({comps[name]['orient']}) has its pins toward the logic")
    boxes = [box_of(comps[n], lefs["fakeram_256x64"]) for n in data]
    report.item(abs(boxes[0][1] - die[1]) < 0.1 and abs(boxes[1][3] - die[3]) < 0.1,
                "macros: the data column runs from the south to the north edge")
    tag_box = box_of(comps[tags[0]], lefs["fakeram_32x46"])
    report.item(abs(tag_box[2] - core_right) < 0.1, f"macros: the tag memory stands on the pin edge (x {tag_box[2]:.3f})")
    report.item(pin_side(comps[tags[0]], lefs["fakeram_32x46"]) == "left", "macros: the tag memory has its pins toward the logic")
    band = float(cfg["BANK_PIN_BAND"]) * height
    report.item(tag_box[1] >= band, f"macros: the tag memory sits north of the pin band ({tag_box[1]:.3f} >= {band:.3f})")
    signals = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    off = [n for n, p in signals.items() if p["x"] is None or abs(p["x"] - die[2]) > 0.5 or p["y"] > band]
    report.item(not off, f"pins: all {len(signals)} signal pins on the east edge within {band:.3f} um of its south end"
                + (f" ({', '.join(off[:4])})" if off else ""))
    layers = {p["layer"] for p in signals.values()}
    report.item(layers <= set(cfg["IO_PLACER_H"].split()), f"pins: signal pins on {sorted(layers)}")
    start = synth_area / bank_free_area(design, lefs, cfg)
    target = float(cfg["START_UTILIZATION"])
    report.item(abs(start - target) <= 0.02, f"utilization: {start:.3f} at the start, target {target:.2f}")
    print(f"figure utilization_start_pct {100 * start:.1f}")
    check_keepouts(design, lefs, halo, report, data + tags)


def check_top(design, lefs, cfg, limits, report, synth_area):
    comps = design["components"]
    die = design["die"]
    halo = float(cfg["MACRO_PLACE_HALO"].split()[0])
    side = die[2] - die[0]
    report.item(abs(side - (die[3] - die[1])) < 1e-3, f"outline: die {side:.3f} x {die[3] - die[1]:.3f} um is square")
    banks = {n: c for n, c in comps.items() if c["master"] == "tmu_bank"}
    report.item(len(banks) == 4, f"macros: four banks ({len(banks)})")
    if len(banks) != 4:
        return
    width, height = lefs["tmu_bank"]["size"]
    expected = {0: ("N", 0, "north"), 1: ("FN", side - width, "north"), 2: ("FS", 0, "south"), 3: ("S", side - width, "south")}
    ys = {}
    for name, comp in banks.items():
        index = int(re.search(r"(\d+)\D*$", name).group(1))
        orient, x, row = expected[index]
        ys[row] = comp["y"]
        report.item(comp["orient"] == orient and abs(comp["x"] - x) < 1e-3,
                    f"macros: {name} at x {comp['x']:.3f} in {comp['orient']}, expected {x:.3f} in {orient}")
        report.item(abs((comp["y"] / (4 * ROW_PAIR)) - round(comp["y"] / (4 * ROW_PAIR))) < 1e-6,
                    f"macros: {name} starts on a fourth row pair (y {comp['y']:.3f})")
    channel = ys.get("north", 0) - ys.get("south", 0) - height
    report.item(0 < channel <= float(cfg["CHANNEL_MAX"]) + 1e-6, f"outline: channel between bank rows {channel:.3f} um, at most {cfg['CHANNEL_MAX']}")
    print(f"figure channel_um {channel:.3f}")
    spine = (width, side - width)
    desc = [n for n, c in comps.items() if c["master"] == "fakeram7_64x256"]
    if desc:
        box = box_of(comps[desc[0]], lefs["fakeram7_64x256"])
        report.item(box[0] >= spine[0] and box[2] <= spine[1] and die[3] - box[3] < 0.1,
                    f"macros: descriptor memory at the north end of the spine ({box[0]:.3f}..{box[2]:.3f}, top {box[3]:.3f})")
    queues = [n for n, c in comps.items() if c["master"] == "fakeregfile_128x64"]
    for name in queues:
        box = box_of(comps[name], lefs["fakeregfile_128x64"])
        report.item(box[0] >= spine[0] and box[2] <= spine[1], f"macros: tap queue {name} in the spine")
    for name, comp in comps.items():
        if comp["master"].startswith("ICG"):
            report.item(not comp["master"].startswith("ICGx1"), f"clock: {name} is no ICGx1 ({comp['master']})")
    nets = design["nets"]
    for name, comp in banks.items():
        net = next((n for n, conns in nets.items() if (name, "clk") in conns), None)
        drivers = [i for i, p in nets.get(net, []) if i != "PIN" and p == "GCLK"]
        if len(drivers) != 1:
            report.item(False, f"clock: {name}/clk is driven by one clock gate ({len(drivers)})")
            continue
        gate = comps[drivers[0]]
        rect = lefs["tmu_bank"]["pins"]["clk"]["rects"][0]
        px, py = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        if comp["orient"] in ("FN", "S"):
            px = width - px
        if comp["orient"] in ("FS", "S"):
            py = height - py
        gx = gate["x"] + lefs[gate["master"]]["size"][0] / 2
        gy = gate["y"] + lefs[gate["master"]]["size"][1] / 2
        distance = abs(gx - comp["x"] - px) + abs(gy - comp["y"] - py)
        report.item(gate["master"] == cfg["BANK_GATE_CELL"] and distance < 6,
                    f"clock: {drivers[0]} ({gate['master']}) {distance:.1f} um from {name}/clk")
    channel_box = (ys["south"] + height, ys["north"])
    groups = {"top": ("shd_", "clk", "rst_n"), "bottom": ("mem_", "scan_", "test_mode"), "right": ("ahb_", "hclk", "hresetn")}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((e for e, prefixes in groups.items() if any(name == p or name.startswith(p) for p in prefixes)), None)
        if edge == "top":
            ok = abs(pin["y"] - die[3]) < 0.5 and spine[0] <= pin["x"] <= spine[1]
        elif edge == "bottom":
            ok = abs(pin["y"] - die[1]) < 0.5 and spine[0] <= pin["x"] <= spine[1]
        elif edge == "right":
            ok = abs(pin["x"] - die[2]) < 0.5 and channel_box[0] <= pin["y"] <= channel_box[1]
        else:
            ok = False
        if not ok:
            wrong.append(name)
    report.item(not wrong, "pins: shader on the north edge over the spine, memory and test on the south, AHB at the east end of the channel"
                + (f" ({', '.join(wrong[:4])})" if wrong else ""))
    start = synth_area / top_free_area(design, lefs, cfg)
    report.item(start <= float(cfg["TOP_MAX_UTILIZATION"]), f"utilization: {start:.3f} at the start, at most {cfg['TOP_MAX_UTILIZATION']}")
    print(f"figure utilization_start_pct {100 * start:.1f}")
    check_keepouts(design, lefs, halo, report, [n for n, c in comps.items() if lefs.get(c["master"], {}).get("class") == "BLOCK"],
                   skip=("tmu_bank",))


def bank_free_area(design, lefs, cfg):
    comps = design["components"]
    die = design["die"]
    halo = float(cfg["MACRO_PLACE_HALO"].split()[0])
    height = die[3] - die[1]
    data = next(c for c in comps.values() if c["master"] == "fakeram_256x64")
    tag = next(c for c in comps.values() if c["master"] == "fakeram_32x46")
    data_box = box_of(data, lefs["fakeram_256x64"])
    tag_box = box_of(tag, lefs["fakeram_32x46"])
    blocked = (data_box[2] - data_box[0] + halo) * height
    blocked += (tag_box[2] - tag_box[0] + halo) * (tag_box[3] - tag_box[1] + 2 * halo)
    return (die[2] - float(cfg["PIN_MARGIN"]) - die[0]) * height - blocked


def top_free_area(design, lefs, cfg):
    comps = design["components"]
    die = design["die"]
    halo = float(cfg["MACRO_PLACE_HALO"].split()[0])
    width, height = lefs["tmu_bank"]["size"]
    banks = sum(1 for c in comps.values() if c["master"] == "tmu_bank")
    macros_area = sum((lefs[c["master"]]["size"][0] + 2 * halo) * (lefs[c["master"]]["size"][1] + 2 * halo)
                      for c in comps.values() if lefs.get(c["master"], {}).get("class") == "BLOCK" and c["master"] != "tmu_bank")
    return (die[2] - die[0]) * (die[3] - die[1]) - banks * width * height - macros_area


def placed_cell_area(design, lefs):
    area = 0.0
    for comp in design["components"].values():
        macro = lefs.get(comp["master"])
        if macro and macro["class"] == "CORE" and not comp["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            area += macro["size"][0] * macro["size"][1]
    return area


def check_final(design, lefs, cfg, level, report):
    comps = design["components"]
    area = placed_cell_area(design, lefs)
    report.item(area > 0, f"cells: {area:.1f} um2 of standard cells in the routed layout (no taps, fill or decap)")
    free = bank_free_area(design, lefs, cfg) if level == "tmu_bank" else top_free_area(design, lefs, cfg)
    final = area / free if free > 0 else float("inf")
    report.item(0 < final <= 1.0, f"utilization: {final:.3f} in the routed layout, core less macros and halos {free:.1f} um2")
    print(f"figure utilization_final_pct {100 * final:.1f}")
    if level == "tmu":
        height = lefs["tmu_bank"]["size"][1]
        ys = {"north": [], "south": []}
        for comp in comps.values():
            if comp["master"] == "tmu_bank":
                ys["north" if comp["orient"] in ("N", "FN") else "south"].append(comp["y"])
        report.item(len(ys["north"]) == 2 and len(ys["south"]) == 2, "macros: two banks in each row")
        if ys["north"] and ys["south"]:
            channel = min(ys["north"]) - max(ys["south"]) - height
            report.item(0 < channel <= float(cfg["CHANNEL_MAX"]) + 1e-6,
                        f"outline: channel between bank rows {channel:.3f} um, at most {cfg['CHANNEL_MAX']}")
            print(f"figure channel_um {channel:.3f}")


def check_keepouts(design, lefs, halo, report, macros, skip=()):
    comps = design["components"]
    boxes = []
    for name in macros:
        if comps[name]["master"] in skip:
            margin = 0.0
        else:
            margin = halo - 1e-3
        box = box_of(comps[name], lefs[comps[name]["master"]])
        boxes.append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
    inside = []
    for name, comp in comps.items():
        macro = lefs.get(comp["master"])
        if not macro or macro["class"] != "CORE" or comp["x"] is None:
            continue
        if comp["master"].startswith("TAPCELL"):
            continue
        cx = comp["x"] + macro["size"][0] / 2
        cy = comp["y"] + macro["size"][1] / 2
        if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes):
            inside.append(name)
    report.item(not inside, f"keep-outs: no cell inside a memory's halo ({len(inside)})")
    short = []
    for x, y, orient, length in design["rows"]:
        if length < float(os.environ.get("NARROW_ROW_UM", "14")):
            short.append((x, y, length))
    cells_in_short = 0
    for name, comp in comps.items():
        macro = lefs.get(comp["master"])
        if not macro or macro["class"] != "CORE" or comp["x"] is None or comp["master"].startswith("TAPCELL"):
            continue
        if any(abs(comp["y"] - y) < 1e-3 and x <= comp["x"] < x + length for x, y, length in short):
            cells_in_short += 1
    report.item(cells_in_short == 0, f"keep-outs: no cell in a row shorter than the tap reach ({cells_in_short})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["tmu_bank", "tmu"])
    parser.add_argument("build")
    parser.add_argument("--set", action="append", default=[], metavar="VAR=VALUE")
    parser.add_argument("--final", action="store_true", help="utilization and channel of the routed final.def")
    args = parser.parse_args()
    cfg = settings(args.level, args.set)
    limits = tomllib.load(open(os.path.join(ROOT, f"signoff/{args.level}.limits.toml"), "rb"))
    report = Report()

    lef_paths = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")]
    lef_paths += glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_paths += glob.glob(os.path.join(LEF_DIR, "fake*.lef"))
    if args.level == "tmu":
        lef_paths.append(os.path.join(ROOT, "build/tmu_bank/tmu_bank.lef"))
    lefs = read_lef(lef_paths)
    design = read_def(os.path.join(args.build, "final.def" if args.final else "placed.def"))
    if args.final:
        unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
        report.item(not unplaced, f"placement: every instance placed ({len(unplaced)} unplaced)")
        check_final(design, lefs, cfg, args.level, report)
        print(f"{report.failed} failed")
        sys.exit(1 if report.failed else 0)
    synth_area = cell_area(os.path.join(args.build, "synth.v"), lefs)

    top_layer = limits["routing"]["top_layer"]
    report.item(cfg["MAX_ROUTING_LAYER"] == top_layer, f"layers: signals up to {cfg['MAX_ROUTING_LAYER']}, the limit is {top_layer}")
    report.item(cfg["MIN_ROUTING_LAYER"] in ("M1", "M2"), f"layers: signals from {cfg['MIN_ROUTING_LAYER']}")
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    report.item(not unplaced, f"placement: every instance placed ({len(unplaced)} unplaced)")
    if args.level == "tmu_bank":
        check_bank(design, lefs, cfg, limits, report, synth_area)
    else:
        check_top(design, lefs, cfg, limits, report, synth_area)
    check_chain(design, lefs, report, args.level)
    print(f"{report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
