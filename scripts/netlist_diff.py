#!/usr/bin/env python3
"""Functional difference of two flat gate-level netlists of one design.

The start netlist is the one the released layout was built from, the new one
is synthesized from the changed RTL with the same script. Both are simulated
on the same random patterns, with ports, register outputs (paired by name)
and macro outputs as inputs. A net of the new netlist whose pattern equals a
start net's is taken as that net. The patch is what is left: gates of the new
netlist that compute a function the start netlist lacks, the pins of kept
registers, macros and ports that move to another net, and new registers.
Gates of the start netlist that nothing reads after the patch are removed.
"""

import argparse
import fnmatch
import gzip
import random
import json
import re
import sys
from collections import defaultdict

ANONYMOUS = re.compile(r"^_\d+_$")


def read_directions(lef_paths):
    directions = {}
    macro = None
    pin = None
    for path in lef_paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not module:
        sys.exit(f"{path}: no module")
    ports = {}
    for kind, rng, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = (int(v) for v in rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    body = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
    for cell, name, pins in body.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in connection.findall(pins):
            net = (net or "").strip()
            if net.startswith("{"):
                # a bus pin joined to single nets, most significant bit first
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if re.match(r"^\d+'[bh]", bit):
                        sys.exit(f"{path}: constant {bit} on {name}/{pin}")
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit.replace(" ", "")
            elif net:
                connections[pin] = net.lstrip("\\").replace(" ", "")
        instances[name] = (cell, connections)
    if not instances:
        sys.exit(f"{path}: no instances read")
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            table = directions.get(cell)
            if table is None:
                unknown.add(cell)
                continue
            for pin, net in pins.items():
                if table.get(pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            sys.exit(f"{path}: no pin directions for {' '.join(sorted(unknown))}")
        self.directions = directions

    def inputs(self, name):
        cell, pins = self.instances[name]
        table = self.directions[cell]
        return {pin: net for pin, net in pins.items() if table.get(pin) != "OUTPUT"}

    def outputs(self, name):
        cell, pins = self.instances[name]
        table = self.directions[cell]
        return {pin: net for pin, net in pins.items() if table.get(pin) == "OUTPUT"}


def family(cell):
    """Cell function without drive strength and threshold flavour; a scan flop counts as its plain flop."""
    found = re.match(r"^(.*?)x[0-9p]+[a-z]*_ASAP7_75t_(R|L|SL)$", cell)
    name = found.group(1) if found else cell
    return "DFFHQN" if name == "SDFH" else name


def read_functions(liberty_paths):
    """Output pin functions of combinational cells, as Python expressions."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def structural(name):
    return ANONYMOUS.match(name) or name.startswith("clockgate$")


class Simulation:
    """Random patterns on every net, as one Python integer of WIDTH bits."""

    def __init__(self, netlist, functions, width, seed, holds=None):
        self.holds = holds or {}
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.value = {}
        self.functions = functions

    def source(self, label):
        # Blocks of patterns: even odds, mostly 0, mostly 1, and a bias drawn
        # for each input; then blocks in which each bus (the bits of one
        # register, port or macro pin) either follows a word shared by all
        # such buses or runs free, so that equal tags and wide compares are hit
        # while the control around them still varies.
        rng = random.Random(f"{self.seed}:{label}")
        group = re.sub(r"\[\d+\]$", "", label)
        block = self.width // 12
        mixed = rng.choice(("low", "even", "high"))
        value = 0
        for index, bias in enumerate(("even", "low", "high", mixed) + ("grouped",) * 8):
            if bias == "grouped":
                mode = random.Random(f"{self.seed}:{index}:{group}").random() < 0.5
                shared = random.Random(f"{self.seed}:{index}:shared").getrandbits(block)
                word = shared if mode else rng.getrandbits(block)
            else:
                word = rng.getrandbits(block)
                for _ in range(3):
                    if bias == "low":
                        word &= rng.getrandbits(block)
                    elif bias == "high":
                        word |= rng.getrandbits(block)
            value = (value << block) | word
        return value

    def run(self):
        net = self.netlist
        value = self.value
        for port, kind in net.ports.items():
            if kind == "input":
                if port in self.holds:
                    value[port] = self.mask if self.holds[port] else 0
                else:
                    value[port] = self.source("port:" + port)
        order = []
        fanin = {}
        for name, (cell, pins) in net.instances.items():
            outputs = net.outputs(name)
            if cell.startswith("DFF") or cell.startswith("SDF"):
                state = self.source("reg:" + register_name(name))
                for pin, out in outputs.items():
                    value[out] = (~state & self.mask) if pin == "QN" else state
            elif cell.startswith("TIEHI"):
                for out in outputs.values():
                    value[out] = self.mask
            elif cell.startswith("TIELO"):
                for out in outputs.values():
                    value[out] = 0
            elif cell not in self.functions and not cell.startswith("ICG"):
                for pin, out in outputs.items():
                    value[out] = self.source(f"macro:{name}/{pin}")
            else:
                fanin[name] = set(net.inputs(name).values())
                order.append(name)
        # evaluate in dependency order
        waiting = {name: sum(1 for n in fanin[name] if n not in value) for name in order}
        users = defaultdict(list)
        for name in order:
            for n in fanin[name]:
                if n not in value:
                    users[n].append(name)
        ready = [name for name in order if waiting[name] == 0]
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            for out in self.evaluate(name):
                for user in users.get(out, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if done != len(order):
            stuck = [name for name in order if waiting[name] > 0][:5]
            sys.exit(f"{net.path}: {len(order) - done} gates in a loop or on an undriven net, such as {stuck}")

    def evaluate(self, name):
        cell, pins = self.netlist.instances[name]
        inputs = {pin: self.value.get(n, 0) for pin, n in self.netlist.inputs(name).items()}
        outputs = self.netlist.outputs(name)
        if cell.startswith("ICG"):
            # the gated clock as a function of its inputs, which is all the match needs
            gated = inputs.get("CLK", 0) & (inputs.get("ENA", 0) | inputs.get("SE", 0))
            for out in outputs.values():
                self.value[out] = gated
            return list(outputs.values())
        table = self.functions[cell]
        for pin, out in outputs.items():
            self.value[out] = eval(table[pin], {}, inputs) & self.mask
        return list(outputs.values())


def register_name(name):
    return name.rsplit("$", 1)[0] if "$_" in name else name


def match(start, new, functions, width, seed, holds=None):
    """New nets that a start net stands for, and the pairs of registers and macros by name."""
    start_sim = Simulation(start, functions, width, seed, holds)
    new_sim = Simulation(new, functions, width, seed, holds)
    start_sim.run()
    new_sim.run()

    # a function is found by its pattern; among equal start nets, the one whose driver is a port,
    # a register or a macro is taken first, then the lowest-numbered
    # A net that is almost always 0 or 1 on random patterns (a wide compare,
    # say) cannot be told from another such net, so it gets no twin.
    low = 8

    def distinct(value):
        ones = bin(value).count("1")
        return low <= ones <= width - low

    by_value = {}
    for net, value in start_sim.value.items():
        if net not in start.driver or not distinct(value):
            continue
        driver = start.driver[net][0]
        # a register's or macro's output first, then a gate's (an input port's
        # buffer among them), and the port itself last
        rank = (2 if not driver else 0 if not structural(driver) else 1, net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)
    net_map = {}
    for net, value in new_sim.value.items():
        if net in new.driver and distinct(value) and value in by_value:
            net_map[net] = by_value[value][1]
    # A clock gate whose enable is seldom on is too rare for its pattern to
    # tell, so one is paired with a start gate on the same clock and enable.
    gates = {}
    for name, (cell, pins) in start.instances.items():
        if cell.startswith("ICG") and "GCLK" in pins:
            key = tuple(start_sim.value.get(pins.get(pin)) for pin in ("CLK", "ENA"))
            gates.setdefault(key, pins["GCLK"])
    for name, (cell, pins) in new.instances.items():
        if cell.startswith("ICG") and pins.get("GCLK") not in net_map:
            key = tuple(new_sim.value.get(pins.get(pin)) for pin in ("CLK", "ENA"))
            if key in gates and all(pins.get(pin) in net_map for pin in ("CLK", "ENA")):
                net_map[pins["GCLK"]] = gates[key]

    inst_map = {}
    for name, (cell, _) in new.instances.items():
        if structural(name):
            continue
        if name in start.instances and family(start.instances[name][0]) == family(cell):
            inst_map[name] = name
    return net_map, inst_map, start_sim.value, new_sim.value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("new")
    parser.add_argument("--lef", action="append", required=True, help="LEF for pin directions, repeatable")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty for cell functions, repeatable")
    parser.add_argument("--patterns", type=int, default=12288, help="random patterns a net, a multiple of twelve")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1, an input held in both netlists")
    parser.add_argument("--ignore-port", action="append", default=[], help="an output whose function may differ")
    parser.add_argument("--ignore-pin", action="append", default=[],
                        help="INSTANCE/PIN pattern of a kept cell's input that may differ, such as a scan input")
    parser.add_argument("--force", help="file of registers whose whole fan-in is rebuilt from registers and ports, "
                        "one name a line, for functions that the patterns could not tell apart")
    parser.add_argument("--out", required=True, help="the patch as JSON")
    parser.add_argument("--expect-empty", action="store_true",
                        help="fail unless the patch is empty, as it must be between a patched layout and its netlist")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    start = Netlist(args.start, directions)
    new = Netlist(args.new, directions)
    holds = {}
    for item in args.hold:
        port, _, level = item.partition("=")
        if port not in start.ports or port not in new.ports or level not in ("0", "1"):
            sys.exit(f"--hold {item}: no such input in both netlists, or no level 0 or 1")
        holds[port] = int(level)
    net_map, inst_map, start_value, new_value = match(start, new, functions, args.patterns, args.seed, holds)

    # Gates of the start netlist are its combinational cells and unnamed clock
    # gates, buffers and repair cells of the layout among them; registers,
    # macros and cells of a name that both netlists have are fixed points.
    def start_gate(name):
        cell = start.instances[name][0]
        if cell.startswith(("DFF", "SDF")) or (cell not in functions and not cell.startswith("ICG")):
            return False
        return structural(name) or name not in new.instances

    def through_buffers(net):
        for _ in range(64):
            driver = start.driver.get(net)
            if not driver or not driver[0] or not re.match(r"^(BUF|HB)", start.instances[driver[0]][0]):
                return net
            net = start.inputs(driver[0]).get("A", net)
        return net

    # Nets with no twin still match where their cones are built alike, gate
    # for gate, down to twins, ports and registers of the same name.
    memo = {}

    def same_cone(start_net, net, depth=0):
        key = (start_net, net)
        if key in memo:
            return memo[key]
        memo[key] = False
        if net in net_map:
            result = start_value.get(net_map[net]) == start_value.get(start_net)
        elif depth > 40:
            result = False
        else:
            first = start.driver.get(through_buffers(start_net))
            second = new.driver.get(net)
            result = False
            if first and second and first[0] == "" and second[0] == "":
                result = first[1] == second[1]
            elif first and second and first[0] and second[0]:
                if not structural(second[0]):
                    result = first == second
                elif start_gate(first[0]) and first[1] == second[1] and \
                        family(start.instances[first[0]][0]) == family(new.instances[second[0]][0]):
                    start_in = start.inputs(first[0])
                    new_in = new.inputs(second[0])
                    result = start_in.keys() == new_in.keys() and all(
                        same_cone(start_in[pin], new_in[pin], depth + 1) for pin in new_in)
        memo[key] = result
        return result

    forced = set()
    if args.force:
        with open(args.force) as stream:
            forced = {line.split("#")[0].strip() for line in stream} - {""}
        unknown = forced - {register_name(name) for name in new.instances}
        if unknown:
            sys.exit(f"{args.force}: no register {' '.join(sorted(unknown))} in the new netlist")

    # sinks: registers, macros and kept cells by name, and the output ports
    rewire = []
    needed_nets = []
    forced_nets = []
    added_named = []
    for name, (cell, pins) in new.instances.items():
        if structural(name):
            continue
        if name not in inst_map:
            added_named.append(name)
            needed_nets.extend(net for net in new.inputs(name).values() if net not in net_map)
            continue
        start_in = start.inputs(name)
        if register_name(name) in forced:
            for pin, net in new.inputs(name).items():
                if pin == "CLK":
                    continue
                rewire.append({"inst": name, "pin": pin, "net": {"new": net}})
                forced_nets.append(net)
            continue
        for pin, net in new.inputs(name).items():
            if any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pattern in args.ignore_pin):
                continue
            # a pin whose start net already carries the function stays, whichever twin the map chose
            if pin in start_in and start_value.get(start_in[pin]) == new_value.get(net) and (
                    net in net_map or same_cone(start_in[pin], net)):
                continue
            if net in net_map:
                rewire.append({"inst": name, "pin": pin, "net": {"start": net_map[net]}})
            else:
                rewire.append({"inst": name, "pin": pin, "net": {"new": net}})
                needed_nets.append(net)
    # an output port whose function changes gets a new driver
    ports = []
    for port, kind in new.ports.items():
        if kind == "output" and port not in args.ignore_port and start_value.get(port) != new_value.get(port):
            if port in net_map:
                sys.exit(f"output port {port} now carries start net {net_map[port]}, which this patch does not handle")
            ports.append(port)
            needed_nets.append(port)

    # gates that build the new functions, back from the sinks to nets that exist
    needed = []
    seen = set()
    while needed_nets:
        net = needed_nets.pop()
        if net in seen or net in net_map:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or not driver[0]:
            sys.exit(f"new net {net} has no driver")
        if driver[0] in needed or not structural(driver[0]):
            continue
        needed.append(driver[0])
        needed_nets.extend(new.inputs(driver[0]).values())

    # a forced cone is built again gate by gate, down to registers, macros and ports
    rebuilt = set()
    while forced_nets:
        net = forced_nets.pop()
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"new net {net} has no driver")
        if not driver[0] or not structural(driver[0]):
            if net not in net_map and driver[0] not in added_named:
                sys.exit(f"the forced cone reaches {net}, which has no start twin")
            continue
        if net in rebuilt:
            continue
        rebuilt.add(net)
        if driver[0] not in needed:
            needed.append(driver[0])
        forced_nets.extend(new.inputs(driver[0]).values())

    def net_ref(net):
        if net in rebuilt:
            return {"new": net}
        return {"start": net_map[net]} if net in net_map else {"new": net}

    add = []
    for name in sorted(needed) + sorted(added_named):
        cell, pins = new.instances[name]
        outputs = new.outputs(name)
        add.append({"name": name, "cell": cell, "named": not structural(name),
                    "pins": {pin: ({"new": net} if pin in outputs else net_ref(net)) for pin, net in pins.items()}})

    # start gates that nothing reads once the sinks are rewired
    moved = {(item["inst"], item["pin"]) for item in rewire}
    live = set()
    stack = []
    for name, (cell, pins) in start.instances.items():
        if start_gate(name):
            continue
        for pin, net in start.inputs(name).items():
            if (name, pin) not in moved:
                stack.append(net)
    for port, kind in start.ports.items():
        if kind == "output" and port not in ports:
            stack.append(port)
        elif kind == "output":
            # a port with a new driver keeps the layout's port buffers
            net = port
            for _ in range(64):
                driver = start.driver.get(net)
                if not driver or not driver[0] or not re.match(r"^(BUF|HB)", start.instances[driver[0]][0]):
                    break
                live.add(driver[0])
                net = start.inputs(driver[0]).get("A")
    for item in add:
        for pin, ref in item["pins"].items():
            if "start" in ref:
                stack.append(ref["start"])
    while stack:
        net = stack.pop()
        driver = start.driver.get(net)
        if driver is None or not driver[0] or driver[0] in live:
            continue
        live.add(driver[0])
        if start_gate(driver[0]):
            stack.extend(start.inputs(driver[0]).values())
    removed = sorted(name for name in start.instances if start_gate(name) and name not in live)
    removed_named = sorted(name for name in start.instances if not start_gate(name) and name not in new.instances)

    # where each start net that the patch reads comes from, so that the layout's net can be found
    # and, where the layout's flow removed that driver, a few of its loads
    drivers = {}
    referenced = [ref["start"] for item in add for ref in item["pins"].values() if "start" in ref]
    referenced += [item["net"]["start"] for item in rewire if "start" in item["net"]]
    for net in referenced:
        loads = [list(load) for load in start.loads.get(net, []) if load[0]][:8]
        drivers[net] = list(start.driver.get(net, ("", net))) + [loads]

    patch = {
        "start_drivers": drivers,
        "start": args.start, "new": args.new, "patterns": args.patterns,
        "start_instances": len(start.instances), "new_instances": len(new.instances),
        "nets_matched": len(net_map), "ports": ports, "added": add, "removed": removed + removed_named, "rewire": rewire,
    }
    with open(args.out, "w") as stream:
        json.dump(patch, stream, indent=1)
    cells = defaultdict(int)
    for item in add:
        cells[family(item["cell"])] += 1
    print(f"start {len(start.instances)} instances, new {len(new.instances)}, new nets with a start twin {len(net_map)}")
    print(f"added {len(add)} ({len(added_named)} registers or named cells), removed {len(removed) + len(removed_named)}, "
          f"rewired pins {len(rewire)}, output ports with a new driver {len(ports)}")
    print("added by function: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items(), key=lambda i: -i[1])))
    if args.expect_empty:
        left = len(add) + len(rewire) + len(ports)
        if left:
            print(f"FAIL: {left} cells, pins or ports still differ")
            return 1
        print("PASS: every register, macro pin and port of the new netlist sees the same function in the start netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
