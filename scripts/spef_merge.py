#!/usr/bin/env python3
"""Join each bank copy's parasitics into the top's, as one SPEF of the flat design, or check such a file."""
import argparse
import sys
from pathlib import Path


def split_node(token):
    left, colon, right = token.rpartition(":")
    if not colon or left.endswith("\\"):
        return token, None
    return left, right


class Net:
    def __init__(self, token, total):
        self.token = token
        self.total = total
        self.conn = []
        self.caps = []
        self.res = []
        self.ports = []
        self.instance_pins = []


def read_nets(handle, first=None):
    """Yield each *D_NET block of a SPEF, its lines split into words."""
    net = None
    section = None
    line = first
    while True:
        if line is None:
            line = handle.readline()
            if not line:
                break
        words = line.split()
        line = None
        if not words:
            continue
        if words[0] == "*D_NET":
            if net is not None:
                raise ValueError(f"*D_NET {net.token} has no *END")
            net = Net(words[1], float(words[2]))
            section = None
        elif net is None:
            if words[0] == "*R_NET":
                raise ValueError("reduced nets (*R_NET) are not handled")
            continue
        elif words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*END":
            yield net
            net = None
        elif section == "*CONN":
            net.conn.append(words)
            if words[0] == "*P":
                net.ports.append(words[1])
            elif words[0] == "*I":
                net.instance_pins.append(words[1])
            else:
                raise ValueError(f"*D_NET {net.token}: '{' '.join(words)}' is no connection")
        elif section == "*CAP":
            if len(words) not in (3, 4):
                raise ValueError(f"*D_NET {net.token}: '{' '.join(words)}' is no capacitor")
            net.caps.append(words)
        elif section == "*RES":
            if len(words) != 4:
                raise ValueError(f"*D_NET {net.token}: '{' '.join(words)}' is no resistor")
            net.res.append(words)
        else:
            raise ValueError(f"*D_NET {net.token}: '{' '.join(words)}' lies outside its sections")
    if net is not None:
        raise ValueError(f"*D_NET {net.token} has no *END")


class Spef:
    """The header, name map and ports of a SPEF, and the handle left at its first net."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.header = []
        self.names = {}
        self.ports = []
        section = "header"
        for line in self.handle:
            words = line.split()
            if words and words[0] == "*D_NET":
                self.first = line
                break
            if words[:1] == ["*NAME_MAP"]:
                section = "names"
            elif words[:1] == ["*PORTS"]:
                section = "ports"
            elif section == "header" and words:
                self.header.append(line.rstrip("\n"))
            elif section == "names" and words:
                if len(words) != 2 or not words[0].startswith("*"):
                    raise ValueError(f"{path}: '{line.strip()}' is no name map entry")
                self.names[words[0]] = words[1]
            elif section == "ports" and words:
                self.ports.append(line.rstrip("\n"))
        else:
            raise ValueError(f"{path} has no *D_NET")
        for key in ("*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []"):
            if key not in self.header:
                raise ValueError(f"{path}: the header lacks '{key}'")
        self.units = [line for line in self.header if line.split()[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT")]

    def nets(self):
        first, self.first = self.first, None
        if first is None:
            raise ValueError(f"{self.path} is read twice")
        yield from read_nets(self.handle, first)
        self.handle.close()

    def name(self, token):
        return self.names.get(token, token)

    def last_index(self):
        return max((int(token[1:]) for token in self.names), default=0)


def node_id(token):
    left, right = split_node(token)
    if right is not None and right.isdigit():
        return left, int(right)
    return left, None


def highest_node(net):
    highest = 0
    for words in net.caps + net.res:
        for token in words[1:-1]:
            left, number = node_id(token)
            if left == net.token and number is not None:
                highest = max(highest, number)
    return highest


def bank_pins(net, banks, top):
    """(bank, port) of each bank pin on a top net, in the order of its connections."""
    pins = []
    for pin in net.instance_pins:
        instance, port = split_node(pin)
        if port is not None and top.name(instance) in banks:
            pins.append((top.name(instance), port))
    return pins


def load_bank(path):
    bank = Spef(path)
    nets = list(bank.nets())
    by_port = {}
    for net in nets:
        if len(net.ports) > 1:
            raise ValueError(f"{path}: net {bank.name(net.token)} holds {len(net.ports)} ports")
        for port in net.ports:
            by_port[port] = net
    return bank, nets, by_port


def merge(args):
    top = Spef(args.top)
    bank, bank_nets, bank_by_port = load_bank(args.bank)
    if top.units != bank.units:
        raise ValueError("the top and the bank have different units")
    bank_tokens = {token for token, name in top.names.items() if name in args.banks}
    bank_token = {top.name(token): token for token in bank_tokens}
    missing = [name for name in args.banks if name not in bank_token]
    if missing:
        raise ValueError(f"{args.top} names no instance {', '.join(missing)}")

    # top nets that meet a bank pin, and the highest node number of each
    joins = {}
    scan = Spef(args.top)
    for net in scan.nets():
        pins = bank_pins(net, args.banks, top)
        if pins:
            joins[net.token] = (pins, highest_node(net))

    # bank nodes renumbered past the top's on each joined net
    offset = {}
    start = top.last_index()
    for index, name in enumerate(args.banks):
        offset[name] = start + index * bank.last_index()
    bank_side = {name: {} for name in args.banks}
    for token, (pins, highest) in joins.items():
        for name, port in pins:
            net = bank_by_port.get(port)
            if net is None:
                continue
            bank_side[name][net.token] = (token, highest)
            highest += highest_node(net)

    def bank_node(name, token):
        left, right = split_node(token)
        if right is None:
            return f"{bank_token[name]}:{bank.name(token)}"
        if left in bank_side[name] and right.isdigit():
            joined, base = bank_side[name][left]
            return f"{joined}:{int(right) + base}"
        if left in bank.names:
            return f"*{int(left[1:]) + offset[name]}:{right}"
        return f"{name}/{left}:{right}"

    # A port of the bank becomes the pin of its instance, so *P turns into *I.
    def bank_copy(name, net, conn):
        conn = [["*I", bank_node(name, words[1])] + words[2:] for words in conn]
        caps = [[bank_node(name, token) for token in words[1:-1]] + [words[-1]] for words in net.caps]
        res = [[bank_node(name, token) for token in words[1:-1]] + [words[-1]] for words in net.res]
        return conn, caps, res

    out = open(args.output, "w")
    write = out.write
    for line in top.header:
        write(line + "\n")
    write("\n*NAME_MAP\n")
    for token, value in top.names.items():
        write(f"{token} {value}\n")
    for name in args.banks:
        for token, value in bank.names.items():
            write(f"*{int(token[1:]) + offset[name]} {name}/{value}\n")
    write("\n*PORTS\n")
    for line in top.ports:
        write(line + "\n")

    def write_net(token, total, conn, caps, res):
        write(f"\n*D_NET {token} {total:.9g}\n*CONN\n")
        for words in conn:
            write(" ".join(words) + "\n")
        write("*CAP\n")
        for number, words in enumerate(caps, 1):
            write(f"{number} {' '.join(words)}\n")
        write("*RES\n")
        for number, words in enumerate(res, 1):
            write(f"{number} {' '.join(words)}\n")
        write("*END\n")

    joined_count = 0
    for net in top.nets():
        conn = list(net.conn)
        caps = [words[1:] for words in net.caps]
        res = [words[1:] for words in net.res]
        total = net.total
        for name, port in joins.get(net.token, ([], 0))[0]:
            side = bank_by_port.get(port)
            if side is None:
                continue
            joined_count += 1
            total += side.total
            side_conn, side_caps, side_res = bank_copy(name, side, [words for words in side.conn if words[0] != "*P"])
            conn += side_conn
            caps += side_caps
            res += side_res
        write_net(net.token, total, conn, caps, res)

    for name in args.banks:
        for net in bank_nets:
            if net.token in bank_side[name]:
                continue
            write_net(f"*{int(net.token[1:]) + offset[name]}", net.total, *bank_copy(name, net, net.conn))
    out.close()
    print(f"{args.output}: {len(joins)} top nets meet a bank pin, {joined_count} bank port nets joined into them, "
          f"{len(bank_nets) * len(args.banks) - joined_count} bank nets copied")
    return 0


def check(args):
    """Compare each net of a merged SPEF with the sum of its parts in the sources."""
    top = Spef(args.top)
    bank, bank_nets, bank_by_port = load_bank(args.bank)
    faults = []
    expected = {}
    parts = {}
    pins_seen = 0
    for net in top.nets():
        name = top.name(net.token)
        total = net.total
        bank_total = 0.0
        pins = bank_pins(net, args.banks, top)
        for instance, port in pins:
            side = bank_by_port.get(port)
            if side is None:
                faults.append(f"{instance}/{port} on {name}: the bank has no net on this port")
                continue
            bank_total += side.total
        expected[name] = total + bank_total
        if pins:
            parts[name] = (total, bank_total, pins)
        pins_seen += len(pins)
    joined = {net.token for net in bank_nets if net.ports}
    for instance in args.banks:
        for net in bank_nets:
            if net.token not in joined:
                expected[f"{instance}/{bank.name(net.token)}"] = net.total
    if pins_seen != len(args.banks) * len(bank.ports):
        faults.append(f"{pins_seen} bank pins on the top's nets, against {len(args.banks)} copies of {len(bank.ports)} ports")

    merged = Spef(args.merged)
    found = {}
    worst = 0.0
    for net in merged.nets():
        name = merged.name(net.token)
        if name in found:
            faults.append(f"{name} has two *D_NET blocks")
            continue
        capacitance = sum(float(words[-1]) for words in net.caps)
        found[name] = net.total
        for words in net.caps + net.res:
            for token in words[1:-1]:
                left, right = split_node(token)
                if left.startswith("*") and left not in merged.names:
                    faults.append(f"{name}: node {token} names no entry of the name map")
        slack = abs(capacitance - net.total) - args.tolerance * max(net.total, capacitance) - 1e-9
        if slack > 0:
            faults.append(f"{name}: *D_NET total {net.total:.6g} pF, its capacitors {capacitance:.6g} pF")
        if name in expected:
            error = abs(net.total - expected[name])
            if error > args.tolerance * expected[name] + 1e-9:
                if name in parts:
                    top_part, bank_part, pins = parts[name]
                    faults.append(f"{name}: merged {net.total:.6g} pF, top {top_part:.6g} + bank side "
                                  f"{bank_part:.6g} = {expected[name]:.6g} pF")
                else:
                    faults.append(f"{name}: merged {net.total:.6g} pF, source {expected[name]:.6g} pF")
            if expected[name] > 0:
                worst = max(worst, error / expected[name])
    for name in sorted(set(expected) - set(found))[:20]:
        faults.append(f"{name} is missing")
    missing = len(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    for name in extra[:20]:
        faults.append(f"{name} is in no source")

    verdict = "FAIL" if faults else "pass"
    print(f"{verdict} nets={len(found)} expected={len(expected)} missing={missing} extra={len(extra)} "
          f"joined={len(parts)} bank_pins={pins_seen} worst_relative_error={worst:.2g} faults={len(faults)}")
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    print()
    print("nets on bank pins, wire capacitance in fF: the largest bank sides, the smallest, and the clock pins")
    print(f"{'pin':<28} {'net':<28} {'top':>9} {'bank side':>9} {'merged':>9}")
    order = sorted(parts, key=lambda key: -parts[key][1])
    shown = order[:args.examples] + order[-args.examples:]
    shown += [name for name in order if any(port == "clk" for _, port in parts[name][2]) and name not in shown]
    for name in shown:
        top_part, bank_part, pins = parts[name]
        merged_total = found.get(name)
        merged_text = "none" if merged_total is None else f"{merged_total * 1e3:.3f}"
        pin = ",".join(f"{instance}/{port}" for instance, port in pins)
        print(f"{pin:<28} {name:<28} {top_part * 1e3:9.3f} {bank_part * 1e3:9.3f} {merged_text:>9}")

    # sums of the sources at each bank pin, for the timing session to compare
    if args.pins:
        with open(args.pins, "w") as handle:
            for name in order:
                total = expected[name]
                for instance, port in parts[name][2]:
                    handle.write(f"{instance}/{port} {total * 1e3:.6f}\n")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("merge", "check"):
        sub = commands.add_parser(command)
        sub.add_argument("--top", type=Path, required=True, help="the top's SPEF, bank copies as instances")
        sub.add_argument("--bank", type=Path, required=True, help="the bank's own SPEF")
        sub.add_argument("--banks", nargs="+", required=True, help="instance names of the bank copies")
    commands.choices["merge"].add_argument("-o", "--output", type=Path, required=True)
    commands.choices["check"].add_argument("merged", type=Path)
    commands.choices["check"].add_argument("--tolerance", type=float, default=1e-4, help="relative")
    commands.choices["check"].add_argument("--examples", type=int, default=5, help="port nets listed at each end")
    commands.choices["check"].add_argument("--pins", type=Path, help="write each bank pin and its net's total in fF")
    args = parser.parse_args()
    try:
        return merge(args) if args.command == "merge" else check(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
