#!/usr/bin/env python3
"""Break the top's idle power down by unit and by part of the clock network.

usage: idle_trace.py NETLIST POWER_RUN [LOAD_RUN]

NETLIST is the routed top's netlist (build/tmu/final.v). POWER_RUN is a power
run's folder, of which power/instances.tsv and activity/activity.tcl are read.
The tables are printed as reStructuredText.
"""
import collections
import re
import sys

FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
GATE = re.compile(r"^ICG")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}
TOP_UNITS = ("u_core.u_", "u_request.u_")


def read_netlist(path):
    cells = {}
    pins = {}
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, ports = match.groups()
        if cell in ("wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = dict(re.findall(r"\.(\w+)\(([^()]*)\)", ports))
    return cells, pins


def read_activity(path):
    rates = {}
    line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for text in handle:
            match = line.match(text)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for text in handle:
            fields = text.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[5])
    return power


def unit_of(name):
    if name.startswith(("u_sync", "u_reset")):
        return "synchronizers"
    for prefix in TOP_UNITS:
        if name.startswith(prefix):
            return ".".join(name.split(".")[:2])
    if name.startswith("u_bank_gate") or name.startswith("u_gate_ctrl"):
        return "bank gates"
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


def main():
    netlist, run = sys.argv[1], sys.argv[2]
    load = sys.argv[3] if len(sys.argv) > 3 else None
    cells, pins = read_netlist(netlist)
    rates = read_activity(f"{run}/activity/activity.tcl")
    power = read_power(f"{run}/power/instances.tsv")
    load_power = read_power(f"{load}/power/instances.tsv") if load else {}

    driver = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)

    # fan-out of every clock net, walked down from the clock ports
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in ("A", "CLK"):
                loads[net].append((name, pin))

    clock_cells = set()
    sinks = collections.defaultdict(list)

    def walk(net, owner):
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if FLOP.match(cell) or cell.startswith("tmu_bank") or cell.startswith("fake"):
                sinks[owner].append(name)
            elif GATE.match(cell) and pin == "CLK":
                sinks[owner].append(name)
                walk(pins[name]["GCLK"], name)
            elif pin == "A" and cell.startswith(("BUF", "INV", "HB")):
                clock_cells.add(name)
                sinks[name].append(None)
                walk(pins[name]["Y"], owner)
                buffer_owner[name] = owner

    buffer_owner = {}
    for port in ("clk", "hclk"):
        walk(port, port)

    # the unit of a gate is that of most of its flops
    def flops_below(owner):
        found = []
        for sink in sinks[owner]:
            if sink is None:
                continue
            if GATE.match(cells[sink]):
                found.extend(flops_below(sink))
            else:
                found.append(sink)
        return found

    gate_unit = {}
    for name, cell in cells.items():
        if GATE.match(cell):
            units = collections.Counter(unit_of(f) or "other" for f in flops_below(name))
            gate_unit[name] = units.most_common(1)[0][0] if units else "none"
            if name.startswith("u_bank_gate"):
                gate_unit[name] = "bank gates"

    def clock_owner_unit(owner):
        if owner in ("clk", "hclk"):
            return None
        return gate_unit[owner]

    # buffers below a gate belong to its unit, the others to the unit of most of their sinks
    def buffer_unit(name):
        owner = buffer_owner[name]
        unit = clock_owner_unit(owner)
        if unit:
            return unit
        return "tree (ungated)"

    table = collections.defaultdict(lambda: collections.Counter())
    for name, cell in cells.items():
        watts = power.get(name, 0.0)
        loaded = load_power.get(name, 0.0)
        if FLOP.match(cell):
            clock_net = pins[name].get("CLK")
            root = clock_net
            gated = False
            while root in driver:
                source, pin = driver[root]
                if GATE.match(cells[source]):
                    gated = True
                    break
                root = pins[source].get("A")
            unit = unit_of(name) or "other"
            row = table[unit]
            row["flops"] += 1
            row["ungated"] += 0 if gated else 1
            running = rates.get(f"{name}.CLK", 0.0) > 0
            row["clocked"] += 1 if running else 0
            row["toggling"] += 1 if rates.get(f"{name}.QN", rates.get(f"{name}.Q", 0.0)) > 0 else 0
            row["flop_mw"] += watts * 1e3
            row["flop_load_mw"] += loaded * 1e3
        elif GATE.match(cell):
            unit = gate_unit[name]
            row = table[unit]
            row["gates"] += 1
            row["open"] += 1 if rates.get(f"{name}.GCLK", 0.0) > 0 else 0
            row["gate_mw"] += watts * 1e3
            row["gate_load_mw"] += loaded * 1e3
        elif name in clock_cells:
            unit = buffer_unit(name)
            row = table[unit]
            row["buffers"] += 1
            row["buffer_mw"] += watts * 1e3
            row["buffer_load_mw"] += loaded * 1e3

    order = sorted(table, key=lambda unit: -(table[unit]["flop_mw"] + table[unit]["gate_mw"] + table[unit]["buffer_mw"]))

    def rst(header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
        for row in rows:
            lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
        lines.append(rule)
        return "\n".join(lines)

    header = ["unit", "flops", "ungated", "clocked", "toggling", "gates", "open"]
    rows = []
    totals = collections.Counter()
    for unit in order:
        row = table[unit]
        if not (row["flops"] or row["gates"]):
            continue
        rows.append([unit] + [int(row[key]) for key in header[1:]])
        totals.update({key: row[key] for key in header[1:]})
    rows.append(["total"] + [int(totals[key]) for key in header[1:]])
    print(rst(header, rows))
    print()

    header = ["unit", "buffers", "gates", "flops", "idle", "load"]
    rows = []
    totals = collections.Counter()
    for unit in order:
        row = table[unit]
        idle = row["buffer_mw"] + row["gate_mw"] + row["flop_mw"]
        busy = row["buffer_load_mw"] + row["gate_load_mw"] + row["flop_load_mw"]
        if idle < 0.005 and busy < 0.005:
            continue
        rows.append([unit] + [f"{row[key]:.2f}" for key in ("buffer_mw", "gate_mw", "flop_mw")] +
                    [f"{idle:.2f}", f"{busy:.2f}" if load else "-"])
        totals.update({"buffer_mw": row["buffer_mw"], "gate_mw": row["gate_mw"], "flop_mw": row["flop_mw"],
                       "idle": idle, "busy": busy})
    rows.append(["total"] + [f"{totals[key]:.2f}" for key in ("buffer_mw", "gate_mw", "flop_mw", "idle")] +
                [f"{totals['busy']:.2f}" if load else "-"])
    print(rst(header, rows))


if __name__ == "__main__":
    main()
