#!/usr/bin/env python3
"""Copies the hand-off views of the TMU's builds into one folder a build and
writes a manifest of each file's size and SHA-256 checksum."""
import argparse
import hashlib
import json
import re
import shutil
import struct
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
VIEW_CORNERS = ("slow", "typical", "fast")
CHUNK = 1 << 22

# one date for every stamp in the copies
GDS_DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)
SPEF_DATE = b'*DATE "00:00:00 Saturday January 01, 2000"'
SDC_DATE = b"# Sat Jan  1 00:00:00 2000"
BGNLIB, ENDLIB, BGNSTR = 1, 4, 5
RUN_TIMES = ("rtl_simulation_s",)

# where each build keeps its layouts, the bank's views and its sign-off runs
BUILDS = {
    "frozen": {
        "tmu_bank": {
            "odb": "tmu_bank/route/final.odb",
            "dir": "tmu_bank",
            "views": "tmu_bank/route/views",
            "run": "signoff/tmu_bank",
        },
        "tmu": {
            "odb": "tmu/route/final.odb",
            "dir": "tmu",
            "run": "signoff/tmu",
        },
    },
    "eco": {
        "tmu_bank": {
            "odb": "eco/tmu_bank/final.odb",
            "dir": "eco/tmu_bank",
            "views": "eco/tmu_bank/views",
            "run": "signoff/tmu_bank_eco",
        },
        "tmu": {
            "odb": "eco/tmu/final.odb",
            "dir": "eco/tmu",
            "run": "signoff/tmu_eco",
        },
    },
    # release 1.1: a new top around the released ECO bank, whose views are the eco build's
    "mirror": {
        "tmu": {
            "odb": "mirror/eco/tmu/final.odb",
            "dir": "mirror/eco/tmu",
            "run": "signoff/tmu_mirror",
        },
    },
    # release 1.2: the 1.1 top after the power recovery, around the same bank
    "recovery": {
        "tmu": {
            "odb": "recovery/eco/tmu/final.odb",
            "dir": "recovery/eco/tmu",
            "run": "signoff/tmu_recovery",
        },
    },
}
BANK_OF = {"mirror": "eco", "recovery": "eco"}


def level_files(root, level, paths):
    """(source, name in the hand-off) of one level, in manifest order."""
    run = root / paths["run"]
    folder = root / paths["dir"]
    files = [
        (root / paths["odb"], f"{level}.odb"),
        (folder / "final.def", f"{level}.def"),
        (folder / "final.v", f"{level}.v"),
        (folder / "final.gds", f"{level}.gds"),
    ]
    if "views" in paths:
        views = root / paths["views"]
        files.append((views / f"{level}.lef", f"{level}.lef"))
        files += [(views / f"{level}_{corner}.lib", f"{level}_{corner}.lib") for corner in VIEW_CORNERS]
    files += [(run / "parasitics" / f"{corner}.spef", f"spef/{level}_{corner}.spef") for corner in CORNERS]
    files += [(run / "timing" / mode / corner / "effective.sdc", f"sdc/{level}_{mode}_{corner}.sdc")
              for mode in MODES for corner in CORNERS]
    files += [
        (run / "power" / "instances.tsv", f"power/{level}_instances.tsv"),
        (run / "ir" / "VDD.log", "ir/VDD.log"),
        (run / "ir" / "VSS.log", "ir/VSS.log"),
        (run / "ir" / "VDD.voltage.csv", "ir/VDD.voltage.csv"),
        (run / "ir" / "VSS.voltage.csv", "ir/VSS.voltage.csv"),
        (run / "report.json", f"{level}_signoff.json"),
    ]
    return [(source, f"{level}/{name}") for source, name in files]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while block := handle.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def read_run(path):
    report = json.loads(path.read_text())
    for key in ("verdict", "not_run", "inputs"):
        if key not in report:
            raise ValueError(f"{path} has no '{key}'")
    return report


def check_run(build, level, paths, root, errors):
    """The run is whole and passed or open, and read this build's layout."""
    path = root / paths["run"] / "report.json"
    try:
        report = read_run(path)
    except (OSError, ValueError) as error:
        errors.append(f"{build} {level}: sign-off report unreadable: {error}")
        return None, "unreadable"
    if report["verdict"] not in ("PASS", "OPEN"):
        errors.append(f"{build} {level}: sign-off verdict is {report['verdict']}, not PASS or OPEN")
    if report["not_run"]:
        errors.append(f"{build} {level}: the sign-off run left out {', '.join(report['not_run'])}")
    read = set(report["inputs"].values())
    folder = root / paths["dir"]
    for name in ("final.def", "final.gds"):
        if sha256(folder / name) not in read:
            errors.append(f"{build} {level}: {folder / name} is not the file that {path.parent} read")
    return read, report["verdict"]


def check_bank_views(build, top_read, paths, root, errors):
    """The top's run read the bank's GDS, abstract and every timing view of this build."""
    views = root / paths["views"]
    needed = [root / paths["dir"] / "final.gds", views / "tmu_bank.lef"]
    needed += [views / f"tmu_bank_{corner}.lib" for corner in VIEW_CORNERS]
    for path in needed:
        if sha256(path) not in top_read:
            errors.append(f"{build} tmu: its sign-off run did not read the bank's {path}")


def check_text(build, level, root, paths, errors):
    """Each SDC and SPEF names its level, and the netlist holds scan flops only."""
    run = root / paths["run"]
    for mode in MODES:
        for corner in CORNERS:
            path = run / "timing" / mode / corner / "effective.sdc"
            with open(path) as handle:
                head = [next(handle, "") for _ in range(10)]
            if f"current_design {level}\n" not in head:
                errors.append(f"{build} {level}: {path} is not written for {level}")
    for corner in CORNERS:
        path = run / "parasitics" / f"{corner}.spef"
        with open(path) as handle:
            head = [next(handle, "") for _ in range(20)]
        if f'*DESIGN "{level}"\n' not in head:
            errors.append(f"{build} {level}: {path} is not extracted from {level}")

    netlist = root / paths["dir"] / "final.v"
    scan = other = 0
    scan_in_used = False
    cell = re.compile(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = cell.match(line)
            if match:
                name = match.group(1)
                if name.startswith("SDF"):
                    scan += 1
                elif re.match(r"(DFF|DHL|DLL|ASYNC_DFF)", name):
                    other += 1
            if not scan_in_used and re.search(r"\.\w+\(scan_in\)", line):
                scan_in_used = True
    if scan == 0 or other:
        errors.append(f"{build} {level}: {netlist} has {scan} scan flops and {other} other flops or latches")
    if not scan_in_used:
        errors.append(f"{build} {level}: scan_in drives nothing in {netlist}")
    print(f"{build} {level}: {scan:,} scan flops, {other} other flops or latches")


def normalise_gds(data):
    """Sets the dates of the library and of each structure, and returns how many were set."""
    position = count = 0
    while position + 4 <= len(data):
        length = data[position] << 8 | data[position + 1]
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"the GDS record at byte {position} is cut off")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + len(GDS_DATE):
                raise ValueError(f"the GDS record at byte {position} holds {length - 4} bytes of dates, not 24")
            data[position + 4:position + length] = GDS_DATE
            count += 1
        position += length
        if record == ENDLIB:
            break
    else:
        raise ValueError("the GDS has no ENDLIB record")
    if any(data[position:]):
        raise ValueError(f"the GDS goes on after ENDLIB at byte {position}")
    return count


def normalise_spef(data):
    """Sets the date of the header."""
    header = data.find(b"*NAME_MAP")
    date = re.compile(rb'^\*DATE[ \t]+"[^"\n]*"[ \t]*\r?$', re.M)
    match = date.search(data, 0, header if header >= 0 else len(data))
    if not match:
        return data, 0
    return data[:match.start()] + SPEF_DATE + data[match.end():], 1


def normalise_sdc(data):
    """Sets the date line that write_sdc puts under its banner unless it is given -no_timestamp."""
    head = re.match(rb"(#[^\n]*\n)*", data).end()
    date = re.compile(rb"^# \w{3} \w{3} [ \d]\d \d\d:\d\d:\d\d \d{4}$", re.M)
    dated, count = date.subn(SDC_DATE, data[:head])
    return dated + data[head:], min(count, 1)


def portable(value, places):
    if isinstance(value, dict):
        return {key: portable(item, places) for key, item in value.items()}
    if isinstance(value, list):
        return [portable(item, places) for item in value]
    if isinstance(value, str):
        for prefix, name in places:
            value = value.replace(prefix, name)
    return value


def normalise_report(data, places, copies):
    """Drops the run times and absolute paths of a sign-off report, and names the copies of its inputs."""
    text = data.decode()
    report = json.loads(text)
    if json.dumps(report, indent=1) + "\n" != text:
        raise ValueError("the report is not laid out as json.dumps(indent=1) writes it, so it can't be rewritten as it is")
    for check in report["checks"].values():
        check["seconds"] = None
        for name in RUN_TIMES:
            if name in check.get("figures", {}):
                check["figures"][name]["value"] = None
    for name in RUN_TIMES:
        if name in report["figures"]:
            report["figures"][name] = None

    # an input with a date must be a file handed off before this report
    for name, digest in report["inputs"].items():
        if name.endswith((".gds", ".spef", "report.json")) and digest not in copies:
            raise ValueError(f"its input {name} carries a date and was not handed off before it")
    report["inputs"] = {name: copies.get(digest, digest) for name, digest in report["inputs"].items()}
    report = portable(report, places)
    return (json.dumps(report, indent=1) + "\n").encode(), 1


def copy(source, target, places, copies):
    """Copies a file with its dates fixed, and returns its size, the checksum of the copy and
    the number of dated records that were set."""
    target.parent.mkdir(parents=True, exist_ok=True)
    data = bytearray(source.read_bytes())
    if len(data) != source.stat().st_size:
        raise OSError(f"{source} changed while it was read")
    original = hashlib.sha256(data).hexdigest()
    try:
        if target.suffix == ".gds":
            changed = normalise_gds(data)
        elif target.suffix == ".spef":
            data, changed = normalise_spef(bytes(data))
        elif target.suffix == ".sdc":
            data, changed = normalise_sdc(bytes(data))
        elif target.name.endswith("_signoff.json"):
            data, changed = normalise_report(bytes(data), places, copies)
        else:
            changed = 0
    except (ValueError, KeyError, UnicodeDecodeError) as error:
        raise ValueError(f"{source}: {error}") from error
    target.write_bytes(data)
    digest = hashlib.sha256(data).hexdigest()
    copies[original] = digest
    return len(data), digest, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default="build", help="build folder that holds the layouts and sign-off runs")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--builds", default="frozen eco", help="builds to hand off, in order")
    parser.add_argument("--copy", help="a second copy of the manifest, for the repository")
    parser.add_argument("--target", default="make handoff", help="the command named in the manifest's first line")
    args = parser.parse_args()

    root = Path(args.root)
    out = Path(args.out)
    builds = args.builds.split()
    unknown = [build for build in builds if build not in BUILDS]
    if unknown or not builds:
        sys.exit(f"FAIL: builds must be chosen from {', '.join(BUILDS)}, not '{args.builds}'")

    # a failed run must leave no manifest behind
    (out / "MANIFEST.txt").unlink(missing_ok=True)

    # every input of every build first, so that one run names all that is missing
    plan = {build: [] for build in builds}
    missing = []
    for build in builds:
        for level, paths in BUILDS[build].items():
            for source, name in level_files(root, level, paths):
                plan[build].append((source, name))
                if not source.is_file() or source.stat().st_size == 0:
                    missing.append(f"{build} {level}: {source}")
    if missing:
        print(f"FAIL: {len(missing)} inputs of the hand-off are missing or empty:")
        for line in missing:
            print(f"  {line}")
        sys.exit(1)

    errors = []
    verdicts = {}
    for build in builds:
        reads = {}
        for level, paths in BUILDS[build].items():
            reads[level], verdict = check_run(build, level, paths, root, errors)
            verdicts[(build, level)] = (f"build/{paths['run']}", verdict)
            check_text(build, level, root, paths, errors)
        if reads["tmu"] is not None:
            bank = BUILDS[build].get("tmu_bank") or BUILDS[BANK_OF[build]]["tmu_bank"]
            check_bank_views(build, reads["tmu"], bank, root, errors)
    if errors:
        print(f"FAIL: {len(errors)} conditions of the hand-off are not met:")
        for line in errors:
            print(f"  {line}")
        sys.exit(1)

    # absolute paths in the reports, longest first
    places = {f"{Path.cwd().resolve()}/": "", f"{root.absolute()}/": "build/", f"{root.resolve()}/": "build/"}
    for build in builds:
        for paths in BUILDS[build].values():
            places[f"{(root / paths['run']).resolve()}/"] = f"build/{paths['run']}/"
    places = sorted(places.items(), key=lambda item: -len(item[0]))

    # each build's folder is emptied first, and the manifest comes last
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    copies = {}
    kinds = {kind: [0, 0, 0] for kind in (".gds", ".spef", ".sdc", ".json")}
    for build in builds:
        folder = out / build
        if folder.exists():
            shutil.rmtree(folder)
        for source, name in plan[build]:
            try:
                size, digest, changed = copy(source, folder / name, places, copies)
            except (OSError, ValueError) as error:
                sys.exit(f"FAIL: {error}")
            rows.append((digest, size, f"{build}/{name}"))
            if Path(name).suffix in kinds:
                counts = kinds[Path(name).suffix]
                counts[0] += 1
                counts[1] += changed > 0
                counts[2] += changed
        print(f"{build}: {len(plan[build])} files in {folder}")

    def share(kind):
        return f"in {kinds[kind][1]} of {kinds[kind][0]} files"

    lines = [f"# generated by scripts/handoff.py through {args.target}, builds: {' '.join(builds)}; do not edit",
             "# sha256, size in bytes, path under build/handoff"]
    for (build, level), (run, verdict) in verdicts.items():
        lines.append(f"# {build} {level}: sign-off run {run}, SIGNOFF {verdict}")
    for build in builds:
        if build in BANK_OF:
            lines.append(f"# {build} tmu_bank: the {BANK_OF[build]} build's bank, whose views are under {BANK_OF[build]}/tmu_bank")
    lines += [
        "# fixed in the copies so that a rebuild of the same commit gives the same checksums (the files under build/ keep theirs):",
        f"#   GDS: the dates of BGNLIB and of every BGNSTR set to 2000-01-01 00:00:00, {share('.gds')} ({kinds['.gds'][2]} records)",
        f"#   SPEF: the *DATE line set to 00:00:00 Saturday January 01, 2000, {share('.spef')}",
        f"#   SDC: the date line that write_sdc adds without -no_timestamp, set to Sat Jan  1 00:00:00 2000, {share('.sdc')}",
        "#   sign-off reports: the seconds of each check and the simulator's run time (rtl_simulation_s) set to null,"
        " absolute paths of the build and the checkout made relative, and the checksum of each input handed off here"
        f" replaced by that of its copy, {share('.json')}",
        "# copied as they are: databases, DEF, netlists, LEF, Liberty, power and IR reports, which hold no date,"
        " run time, host name or absolute path",
        "# still differ between rebuilds by design: none (a database holds no time stamp, and one written again"
        " from the same layout at another time was byte for byte the same)",
    ]
    lines += [f"{digest}  {size:>12}  {path}" for digest, size, path in rows]
    text = "\n".join(lines) + "\n"
    (out / "MANIFEST.txt").write_text(text)
    if args.copy:
        Path(args.copy).write_text(text)
    total = sum(size for _, size, _ in rows)
    print(f"manifest: {len(rows)} files, {total / 1e9:.2f} GB, in {out / 'MANIFEST.txt'}")


if __name__ == "__main__":
    main()
