#!/usr/bin/env python3
"""Hand-off views of the ECO design"""

import argparse
import hashlib
import json
import shutil
import sys
from datetime import datetime, timezone
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
LIBERTY = {"slow": "SS", "typical": "TT", "fast": "FF"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(folder):
    """Verdict and judged inputs of a sign-off run, or None where it has no report."""
    report = folder / "report.json"
    if not report.is_file():
        return None
    data = json.loads(report.read_text())
    return {"folder": folder, "verdict": data.get("verdict", "unknown"), "inputs": data.get("inputs", {})}


def logged(log):
    """Name a session's log and when it was last written."""
    if not log.is_file():
        return f" (no log {log})"
    stamp = datetime.fromtimestamp(log.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    return f" (log {log}, {stamp})"


def views(args, top_run, lane_run):
    """List each view as its name, its sources and the run that made it."""
    top = args.top_eco
    lane = args.lane_eco
    listed = [
        ("vlsu.gds", [top / "final.gds"],
         f"make top-eco, stream of {top}/final.def with the ECO lane's GDS{logged(top / 'logs/stream.log')}"),
        ("vlsu.lef", [top / "views/vlsu.lef"],
         f"make top-eco-views, abstract of the routed ECO top{logged(top / 'logs/views_slow.log')}"),
    ]
    for role, corner in LIBERTY.items():
        listed.append((f"vlsu_{role}.lib", [top / f"views/vlsu_{role}.lib"],
                       f"make top-eco-views, timing model at {corner}{logged(top / f'logs/views_{role}.log')}"))
    listed.append(("vlsu.v", [lane / "final.v", top / "final.v"],
                   f"make lane-eco and make top-eco, the ECO lane's netlist{logged(lane / 'logs/kit_eco.log')} "
                   f"followed by the ECO top's{logged(top / 'logs/kit_eco.log')}"))

    # Parasitics of the sign-off runs where both have them, else the flow's single extraction
    for corner in CORNERS:
        for level, run, flow in (("vlsu", top_run, top), ("vlsu_lane", lane_run, lane)):
            spef = run["folder"] / f"parasitics/{corner}.spef" if run else None
            if spef and spef.is_file():
                listed.append((f"{level}_{corner}.spef", [spef],
                               f"sign-off run {run['folder']}, extraction at {corner} (verdict {run['verdict']})"))
            else:
                listed.append((f"{level}_{corner}.spef", [flow / "final.spef"],
                               f"the flow's one extraction with the updated rules, for every corner, since no "
                               f"sign-off run had parasitics{logged(flow / 'logs/kit_eco.log')}"))
    for mode in ("func", "shift"):
        listed.append((f"vlsu.{mode}.sdc", [top / f"views/vlsu.{mode}.sdc"],
                       f"make top-eco-views, the {mode} mode as read on the routed ECO top"
                       f"{logged(top / f'logs/sdc_{mode}.log')}"))
    return listed


def judged(source, runs):
    """Name the sign-off run that judged this very file, if one did."""
    for run in runs:
        if run and str(source) in run["inputs"] and run["inputs"][str(source)] == sha256(source):
            return f"; judged as is by {run['folder']} ({run['verdict']})"
    return ""


def write(args):
    top_run = read_run(args.top_signoff)
    lane_run = read_run(args.lane_signoff)
    for level, run, folder in (("top", top_run, args.top_signoff), ("lane", lane_run, args.lane_signoff)):
        state = f"verdict {run['verdict']}" if run else "no report, so not signed off"
        print(f"handoff: sign-off run of the ECO {level}, {folder}: {state}")

    listed = views(args, top_run, lane_run)
    missing = [str(source) for _, sources, _ in listed for source in sources if not source.is_file()]
    if missing:
        for path in missing:
            print(f"handoff: FAIL missing {path}")
        return 1

    # Copy each view, joining the netlists of both levels into one file
    args.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for name, sources, made_by in listed:
        target = args.out / name
        print(f"handoff: writing {target}")
        with open(target, "wb") as output:
            for source in sources:
                with open(source, "rb") as handle:
                    shutil.copyfileobj(handle, output, 1 << 20)
        notes = "".join(judged(source, (top_run, lane_run)) for source in sources if source.suffix in (".gds", ".v"))
        rows.append((name, target.stat().st_size, sha256(target), made_by + notes))

    manifest = args.out / "manifest.tsv"
    with open(manifest, "w") as handle:
        handle.write("file\tbytes\tsha256\tmade by\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    print(f"handoff: wrote {manifest} with {len(rows)} files")
    return verify(manifest)


def verify(manifest):
    """Check that every file of the manifest is there with its size and hash."""
    if not manifest.is_file():
        print(f"handoff: FAIL no manifest {manifest}")
        return 1
    lines = manifest.read_text().splitlines()
    if not lines or lines[0] != "file\tbytes\tsha256\tmade by":
        print(f"handoff: FAIL {manifest} has no header")
        return 1
    faults = 0
    entries = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            print(f"handoff: FAIL line {number} of {manifest} is not a manifest row")
            faults += 1
            continue
        entries += 1
        name, size, digest, _ = fields
        path = manifest.parent / name
        if not path.is_file():
            print(f"handoff: FAIL {name} is in the manifest and missing")
            faults += 1
        elif path.stat().st_size != int(size) or sha256(path) != digest:
            print(f"handoff: FAIL {name} differs from its manifest entry")
            faults += 1
    if entries == 0:
        print(f"handoff: FAIL {manifest} lists no file")
        return 1
    if faults:
        print(f"handoff: FAIL {faults} of {entries} manifest entries")
        return 1
    print(f"handoff: PASS {entries} files as listed in {manifest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/handoff"))
    parser.add_argument("--top-eco", type=Path, default=Path("build/vlsu_eco"))
    parser.add_argument("--lane-eco", type=Path, default=Path("build/vlsu_lane_eco"))
    parser.add_argument("--top-signoff", type=Path, default=Path("build/signoff/vlsu_eco"))
    parser.add_argument("--lane-signoff", type=Path, default=Path("build/signoff/vlsu_lane_eco"))
    parser.add_argument("--verify", type=Path, help="only check the files of this manifest")
    args = parser.parse_args()
    if args.verify:
        return verify(args.verify)
    return write(args)


if __name__ == "__main__":
    sys.exit(main())
