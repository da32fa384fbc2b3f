#!/usr/bin/env python3
"""Copies the hand-off views of the TMU's builds into one folder a build and
writes a manifest of each file's size and SHA-256 checksum."""
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
VIEW_CORNERS = ("slow", "typical", "fast")
CHUNK = 1 << 22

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
}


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


def copy(source, target):
    """Copies a file and returns its size and the checksum of the copy."""
    target.parent.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    size = 0
    with open(source, "rb") as src, open(target, "wb") as dst:
        while block := src.read(CHUNK):
            digest.update(block)
            dst.write(block)
            size += len(block)
    if size != source.stat().st_size:
        raise OSError(f"{source} changed while it was copied")
    return size, digest.hexdigest()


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
            verdicts[(build, level)] = (root / paths["run"], verdict)
            check_text(build, level, root, paths, errors)
        if reads["tmu"] is not None:
            check_bank_views(build, reads["tmu"], BUILDS[build]["tmu_bank"], root, errors)
    if errors:
        print(f"FAIL: {len(errors)} conditions of the hand-off are not met:")
        for line in errors:
            print(f"  {line}")
        sys.exit(1)

    # each build's folder is emptied first, and the manifest comes last
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for build in builds:
        folder = out / build
        if folder.exists():
            shutil.rmtree(folder)
        for source, name in plan[build]:
            size, digest = copy(source, folder / name)
            rows.append((digest, size, f"{build}/{name}"))
        print(f"{build}: {len(plan[build])} files in {folder}")

    lines = [f"# generated by scripts/handoff.py through {args.target}, builds: {' '.join(builds)}; do not edit",
             "# sha256, size in bytes, path under build/handoff"]
    for (build, level), (run, verdict) in verdicts.items():
        lines.append(f"# {build} {level}: sign-off run {run}, SIGNOFF {verdict}")
    lines += [f"{digest}  {size:>12}  {path}" for digest, size, path in rows]
    text = "\n".join(lines) + "\n"
    (out / "MANIFEST.txt").write_text(text)
    if args.copy:
        Path(args.copy).write_text(text)
    total = sum(size for _, size, _ in rows)
    print(f"manifest: {len(rows)} files, {total / 1e9:.2f} GB, in {out / 'MANIFEST.txt'}")


if __name__ == "__main__":
    main()
