#!/usr/bin/env python3
"""Count the cells of a gate netlist or DEF: total, macros apart, cells that
the next kit update bans, and the share of each threshold flavor."""
import argparse
import collections
import re
import sys

STD = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def banned(base):
    if base.startswith(("ICGx1", "FAx1", "MAJ")):
        return True
    match = re.match(r"^(AOI|OAI)(\d+)", base)
    return bool(match) and sum(int(digit) for digit in match.group(2)) >= 6


def masters_of_verilog(text):
    body = re.sub(r"//.*", "", text)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", body, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            yield match.group(1)


def masters_of_def(text):
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section, re.M):
        yield match.group(1)


def report(path):
    text = open(path).read()
    try:
        masters = list(masters_of_def(text) if path.endswith(".def") else masters_of_verilog(text))
    except ValueError:
        masters = []
    counts = collections.Counter(masters)
    cells = collections.Counter()
    macros = collections.Counter()
    physical = 0
    for master, count in counts.items():
        match = STD.match(master)
        if not match:
            macros[master] += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            cells[master] += count
    total = sum(cells.values())
    flavors = collections.Counter()
    for master, count in cells.items():
        flavors[STD.match(master).group("vt")] += count
    ban = {m: c for m, c in cells.items() if banned(STD.match(m).group("base"))}
    flops = sum(c for m, c in cells.items() if re.match(r"^(DFF|SDF)", m))
    scan = sum(c for m, c in cells.items() if m.startswith("SDF"))
    share = lambda n: 100.0 * n / total if total else 0.0
    lines = [f"netlist {path}",
             f"cells {total} (macros apart, no taps or fill)",
             f"flops {flops}, scan flops {scan}",
             f"macros " + (", ".join(f"{m} x{c}" for m, c in sorted(macros.items())) or "none"),
             f"taps and fill {physical}",
             f"banned by the kit update {sum(ban.values())} ({share(sum(ban.values())):.1f}%)"]
    lines += [f"  {m} {c}" for m, c in sorted(ban.items())]
    lines += [f"flavor {vt} {flavors[vt]} ({share(flavors[vt]):.1f}%)" for vt in ("L", "R", "SL", "SRAM") if flavors[vt]]
    lines += [f"figure cells {total}",
              f"figure banned_cells {sum(ban.values())}",
              f"figure banned_pct {share(sum(ban.values())):.1f}",
              f"figure slvt_cells {flavors['SL']}",
              f"figure slvt_pct {share(flavors['SL']):.1f}"]
    return "\n".join(lines), total, share(flavors["SL"]), share(sum(ban.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share in percent")
    parser.add_argument("--max-banned", type=float, help="fail above this banned share in percent")
    args = parser.parse_args()
    text, total, slvt, ban = report(args.netlist)
    print(text)
    failed = False
    if not total:
        print("FAIL: no standard cells found, so no share can be judged")
        failed = True
    if args.max_slvt is not None and slvt > args.max_slvt:
        print(f"FAIL: SLVT share {slvt:.1f}% is over {args.max_slvt}%")
        failed = True
    if args.max_banned is not None and ban > args.max_banned:
        print(f"FAIL: banned share {ban:.1f}% is over {args.max_banned}%")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
