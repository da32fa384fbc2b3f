#!/usr/bin/env python3
"""Apply the kit update to the installed ASAP7 kit: the banned cells, the
layer RC of the flow and the extraction rules, written into a build folder.
Nothing of the kit is kept in the repository."""
import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

FLAVORS = ("R", "L", "SL")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CORNERS = ("SS", "TT", "FF")
CAP_RISE = {"M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.06, "M6": 1.06, "M7": 1.06}
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
MIN_AOI_INPUTS = 6


def die(message):
    print(f"kit_update: {message}", file=sys.stderr)
    sys.exit(1)


# liberty

def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def liberty_files(kit):
    """The NLDM files that the platform's config.mk names, by group and corner."""
    config = (kit / "config.mk").read_text()
    files = {}
    for match in re.finditer(r"\$\(LIB_DIR\)/(asap7sc7p5t_(\w+?)_PLACEHOLDERVT_(SS|TT|FF)_nldm_\w+?\.lib(?:\.gz)?)", config):
        files[match.group(2), match.group(3)] = match.group(1)
    return files


def liberty_file(kit, files, group, flavor, corner):
    name = files.get((group, corner))
    if name is None:
        die(f"the platform's config.mk names no {group} {corner} NLDM file")
    path = kit / "lib" / "NLDM" / name.replace("PLACEHOLDER", flavor)
    if not path.is_file():
        die(f"missing Liberty file {path}")
    return path


def read_cells(path):
    """Cells of one Liberty file with their area, clock gating flag, input
    pins and output functions."""
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = None
    comment = False
    with open_text(path) as text:
        for line in text:
            if comment or "/*" in line:
                line, comment = strip_comment(line, comment)
            opens, closes = line.count("{"), line.count("}")
            if cell is None:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"area": None, "icg": False, "inputs": [], "functions": {}})
                    cell_depth = depth
            elif pin is None and depth == cell_depth + 1:
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"\s*area\s*:", line):
                    cell["area"] = float(re.search(r":\s*([0-9.eE+-]+)", line).group(1))
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["icg"] = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and match.group(1) == "input":
                    cell["inputs"].append(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell["functions"][pin] = match.group(1)
            depth += opens - closes
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
            if depth < 0:
                die(f"{path}: unbalanced braces")
    if depth != 0:
        die(f"{path}: unbalanced braces at the end")
    if not cells:
        die(f"{path}: no cells read")
    return cells


def strip_comment(line, comment):
    out = []
    rest = line
    while rest:
        if comment:
            end = rest.find("*/")
            if end < 0:
                return "".join(out), True
            rest, comment = rest[end + 2:], False
        else:
            start = rest.find("/*")
            if start < 0:
                out.append(rest)
                break
            out.append(rest[:start])
            rest, comment = rest[start + 2:], True
    return "".join(out), comment


# boolean functions, as truth tables over the cell's inputs

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"unparsed function {expression!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = product() | value
        return value

    def product():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = exclusive() & value
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = unary() ^ value
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f"unknown pin {token!r} in {expression!r}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function {expression!r}")
    return result


def truth_table(expression, inputs):
    return tuple(evaluate(expression, dict(zip(inputs, bits))) for bits in itertools.product((0, 1), repeat=len(inputs)))


MAJORITY = tuple(int(sum(bits) >= 2) for bits in itertools.product((0, 1), repeat=3))
PARITY = tuple(sum(bits) % 2 for bits in itertools.product((0, 1), repeat=3))


def same_or_inverse(table, reference):
    return table == reference or table == tuple(1 - bit for bit in reference)


# banned cells

def is_and_or_invert(name):
    return re.match(r"^(AOI|OAI)\d", name) is not None


def banned_cells(cells, flavor):
    suffix = f"_ASAP7_75t_{flavor}"
    reasons = {}
    gates = [(cell["area"], name) for name, cell in cells.items() if cell["icg"]]
    if any(area is None for area, _ in gates):
        die(f"a clock gate of flavor {flavor} has no area")
    if gates:
        smallest = min(area for area, _ in gates)
        for area, name in gates:
            if area == smallest:
                reasons[name] = f"smallest clock gate, area {area:g}"

    for name, cell in cells.items():
        base = name[:-len(suffix)] if name.endswith(suffix) else name
        inputs = cell["inputs"]
        if len(inputs) == 3 and cell["functions"]:
            tables = {pin: truth_table(function, inputs) for pin, function in cell["functions"].items()}
            majority = any(same_or_inverse(table, MAJORITY) for table in tables.values())
            parity = any(same_or_inverse(table, PARITY) for table in tables.values())
            if majority and parity:
                reasons[name] = "full adder (majority and parity outputs)"
            elif majority:
                reasons[name] = "majority"
        if is_and_or_invert(base) and len(inputs) >= MIN_AOI_INPUTS:
            reasons[name] = f"{base[:3]} with {len(inputs)} inputs"
    return reasons


def collect_banned(kit, flavors):
    files = liberty_files(kit)
    banned = {}
    for flavor in flavors:
        by_corner = {}
        for corner in CORNERS:
            cells = {}
            for group in GROUPS:
                cells.update(read_cells(liberty_file(kit, files, group, flavor, corner)))
            by_corner[corner] = banned_cells(cells, flavor)
        counts = {corner: len(reasons) for corner, reasons in by_corner.items()}
        if len({tuple(sorted(reasons)) for reasons in by_corner.values()}) != 1:
            die(f"flavor {flavor}: the corners ban different cells ({counts})")
        banned[flavor] = by_corner[CORNERS[0]]
    return banned


# layer rc of the flow

def scale_set_rc(source):
    lines = source.splitlines()
    out = []
    seen = {}
    for line in lines:
        match = re.match(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$", line)
        if match:
            layer = match.group(2)
            seen[layer] = float(match.group(3))
            factor = CAP_RISE.get(layer)
            if factor:
                line = f"{match.group(1)}{float(match.group(3)) * factor:.5E}{match.group(4)}"
        out.append(line)
    missing = [layer for layer in CAP_RISE if layer not in seen]
    if missing:
        die(f"setRC.tcl sets no capacitance for {' '.join(missing)}")

    old = sum(seen[layer] for layer in SIGNAL_LAYERS)
    new = sum(seen[layer] * CAP_RISE.get(layer, 1.0) for layer in SIGNAL_LAYERS)
    rise = new / old
    result = []
    wire_lines = 0
    for line in out:
        match = re.match(r"^(\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$", line)
        if match:
            wire_lines += 1
            if wire_lines == 1:
                result.append(f"# the signal and clock averages rise as the mean capacitance of {SIGNAL_LAYERS[0]} to "
                              f"{SIGNAL_LAYERS[-1]} does, by {100 * (rise - 1):.2f}%")
            line = f"{match.group(1)}{float(match.group(3)) * rise:.5E}{match.group(4)}"
        result.append(line)
    if wire_lines != 2:
        die(f"setRC.tcl has {wire_lines} set_wire_rc lines with a capacitance, expected 2")
    header = ["# generated by scripts/kit_update.py from the kit's setRC.tcl",
              "# capacitance per unit length +10% on M2 to M4 and +6% on M5 to M7"]
    return "\n".join(header + result) + "\n", seen, rise


# extraction rules

def scale_rules(source):
    """Scale the coupling and ground columns of every capacitance table of
    a metal named in CAP_RISE. A table row is: distance, coupling, fringe
    (ground), resistance. The resistance tables (RESOVER) are left alone."""
    out = []
    metal = kind = None
    in_table = False
    rows = 0
    expected = None
    scaled = {}
    number = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
    for index, line in enumerate(source.splitlines(), 1):
        header = re.match(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if header and not in_table:
            metal = f"M{header.group(1)}"
            kind = header.group(2)
        elif line.startswith("DIST count"):
            if metal is None:
                die(f"rules line {index}: table before any Metal header")
            expected = int(line.split()[2])
            in_table = True
            rows = 0
        elif line.startswith("END DIST"):
            if rows != expected:
                die(f"rules line {index}: {metal} {kind} table has {rows} rows, its header says {expected}")
            in_table = False
        elif in_table:
            fields = line.split()
            if len(fields) != 4 or not all(re.fullmatch(number, field) for field in fields):
                die(f"rules line {index}: unparsed table row {line!r}")
            rows += 1
            factor = CAP_RISE.get(metal)
            if factor and kind != "RESOVER":
                distance, coupling, fringe, resistance = fields
                line = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}"
                scaled[metal] = scaled.get(metal, 0) + 1
        out.append(line)
    if in_table:
        die("rules end inside a table")
    missing = [layer for layer in CAP_RISE if not scaled.get(layer)]
    if missing:
        die(f"rules have no capacitance tables for {' '.join(missing)}")
    return "\n".join(out) + "\n", scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default="build/kit", help="output folder (build/kit)")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"),
                        help="installed platform ($FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()
    kit = Path(args.kit)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    banned = collect_banned(kit, FLAVORS)
    names = sorted(itertools.chain.from_iterable(banned.values()))
    for flavor in FLAVORS:
        print(f"flavor {flavor}: {len(banned[flavor])} banned cells")
        for name in sorted(banned[flavor]):
            print(f"  {name:32s} {banned[flavor][name]}")
    print(f"banned cells in all: {len(names)}")
    empty = [flavor for flavor in FLAVORS if not banned[flavor]]
    if empty:
        die(f"no banned cells found in flavor {' '.join(empty)}")
    (out / "banned_cells.txt").write_text("\n".join(names) + "\n")
    (out / "dont_use.txt").write_text(" ".join(names) + "\n")

    text, layers, rise = scale_set_rc((kit / "setRC.tcl").read_text())
    (out / "setRC.tcl").write_text(text)
    for layer, factor in CAP_RISE.items():
        print(f"setRC {layer}: {layers[layer]:.5E} -> {layers[layer] * factor:.5E}")
    print(f"setRC set_wire_rc averages: x{rise:.5f}")

    rules, scaled = scale_rules((kit / "rcx_patterns.rules").read_text())
    for name in ("rcx_patterns.rules", "rcx_SS.rules", "rcx_TT.rules", "rcx_FF.rules"):
        (out / name).write_text(rules)
    print("rules tables rows scaled: " + ", ".join(f"{layer} {count}" for layer, count in sorted(scaled.items())))
    print(f"wrote {out}/banned_cells.txt dont_use.txt setRC.tcl rcx_patterns.rules rcx_SS.rules rcx_TT.rules rcx_FF.rules")


if __name__ == "__main__":
    main()
