#!/usr/bin/env python3
"""Hand-off of the frozen and ECO designs"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from dataclasses import dataclass
from datetime import datetime, timezone
from pathlib import Path

HEADER = "file\tbytes\tsha256\tmade by"
DESIGNS = ("frozen", "eco")
LEVELS = ("vlsu", "vlsu_lane")
CORNERS = ("SS", "TT", "FF")
LIBERTY = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR")
STATUSES = ("pass", "fail", "error", "open", "n/a")


@dataclass
class Level:
    design: str
    name: str
    build: Path
    run: Path
    config: str
    layout_target: str
    layout_log: str
    views_target: str
    view_logs: dict
    run_target: str
    routed_sdc: bool = False


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def logged(log):
    """Name a session's log and when it was last written."""
    if not log.is_file():
        return f" (no log {log})"
    stamp = datetime.fromtimestamp(log.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    return f" (log {log}, {stamp})"


def levels(args):
    views = {"slow": "views_slow", "typical": "views_typical", "fast": "views_fast"}
    lane_views = dict(views, slow="views")
    return [
        Level("frozen", "vlsu_lane", args.lane_frozen, args.lane_frozen_signoff, "vlsu_lane",
              "make lane-finish", "finish", "make lane-views", lane_views, "make lane-signoff"),
        Level("frozen", "vlsu", args.top_frozen, args.top_frozen_signoff, "vlsu",
              "make top-finish", "finish", "make top-views", views, "make top-signoff"),
        Level("eco", "vlsu_lane", args.lane_eco, args.lane_eco_signoff, "vlsu_lane_eco",
              "make lane-eco", "kit_eco", "make lane-eco-views", views, "make lane-eco-signoff"),
        Level("eco", "vlsu", args.top_eco, args.top_eco_signoff, "vlsu_eco",
              "make top-eco", "kit_eco", "make top-eco-views", views, "make top-eco-signoff", routed_sdc=True),
    ]


def verdict_line(report):
    """The verdict line of a run, as the sign-off command prints it."""
    named = {status: [] for status in STATUSES}
    for check, result in report["checks"].items():
        named[result["status"]].append(check)
    failed = [check for check, result in report["checks"].items() if result["status"] in ("fail", "error")]
    parts = [f"{len(named['pass'])} passed"]
    for words, checks in (("failed", failed), ("open", named["open"]), ("not applicable", named["n/a"]),
                          ("not run", report.get("not_run") or [])):
        if checks:
            parts.append(f"{words}: {', '.join(checks)}")
    signed = "" if report["verdict"] == "PASS" else " (not signed off)"
    return f"SIGNOFF {report['verdict']} {report['name']}{signed}: {'; '.join(parts)}"


def read_run(level):
    """Read the report of a level's whole sign-off run; give the run or a fault."""
    path = level.run / "report.json"
    if not path.is_file():
        return None, f"no sign-off report {path}"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error})"
    checks = report.get("checks")
    if report.get("verdict") not in VERDICTS or not isinstance(checks, dict) or not checks:
        return None, f"{path} has no verdict or no checks"
    if any(not isinstance(result, dict) or result.get("status") not in STATUSES for result in checks.values()):
        return None, f"{path} has a check without a known status"
    if report.get("name") != level.config:
        return None, f"{path} is a run of {report.get('name')}, not of {level.config}"
    if report.get("early") or report.get("not_run"):
        return None, f"{path} is a partial run, not a whole one"

    # Key the judged inputs by their real path, since the report names them relative to the project
    inputs = {os.path.realpath(name): digest for name, digest in (report.get("inputs") or {}).items()}
    kind = "release run" if report.get("release") else "whole run"
    return {"folder": level.run, "report": path, "line": verdict_line(report), "kind": kind, "inputs": inputs}, None


def commit_of(path):
    """Name the commit of a committed file, or None where git has none."""
    log = subprocess.run(["git", "log", "-1", "--format=%h", "--", str(path)], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--", str(path)], capture_output=True, text=True)
    if log.returncode or status.returncode or not log.stdout.strip():
        return None
    changed = ", with changes not committed" if status.stdout.strip() else ""
    return f"committed at {log.stdout.strip()}{changed}"


def sourced(sdc):
    """List the project's files that a constraint file sources, in order."""
    found = []
    for line in sdc.read_text().splitlines():
        match = re.match(r"\s*source\s+(\S+)", line)
        if match and not Path(match.group(1)).is_absolute():
            found.append(Path(match.group(1)))
    return found


def constraints(level, config_folder):
    """List the committed constraint files that a level's sign-off reads, with a fault for each problem."""
    config_path = config_folder / f"{level.config}.toml"
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [], [f"{config_path} cannot be read ({error})"]
    modes = {mode.get("name"): mode.get("sdc", []) for mode in config.get("mode", [])}
    if sorted(modes) != sorted(MODES):
        return [], [f"{config_path} has the modes {sorted(modes)}, not {list(MODES)}"]

    # Follow each mode's files into the files that they source
    listed = []
    faults = []
    waiting = [(Path(sdc), f"read by the {mode} mode of {config_path}") for mode in MODES for sdc in modes[mode]]
    while waiting:
        sdc, reason = waiting.pop(0)
        if sdc.is_absolute() or ".." in sdc.parts:
            faults.append(f"{sdc} is not a file of the project")
            continue
        if sdc in [path for path, _ in listed]:
            continue
        if not sdc.is_file():
            faults.append(f"missing {sdc}")
            continue
        commit = commit_of(sdc)
        if commit is None:
            faults.append(f"{sdc} is not a committed file")
            continue
        listed.append((sdc, f"{commit}, {reason}"))
        waiting += [(path, f"sourced by {sdc}") for path in sourced(sdc)]
    return listed, faults


def files_of(level, run, config_folder):
    """List a level's files as name, source and what made it, with any faults; run is None without a report."""
    build = level.build
    kind = run["kind"] if run else "sign-off run"
    prefix = f"{level.design}/{level.name}"
    logs = {role: logged(build / "logs" / f"{log}.log") for role, log in level.view_logs.items()}
    layout = f"{level.layout_target}{logged(build / 'logs' / (level.layout_log + '.log'))}"
    listed = [
        (f"{prefix}.odb", build / "final.odb", f"routed database, {layout}"),
        (f"{prefix}.def", build / "final.def", f"DEF of the routed database, {layout}"),
        (f"{prefix}.v", build / "final.v", f"gate netlist, {layout}"),
        (f"{prefix}.gds", build / "final.gds",
         f"stream of {build}/final.def, {level.layout_target}{logged(build / 'logs/stream.log')}"),
        (f"{prefix}.lef", build / f"views/{level.name}.lef", f"abstract, {level.views_target}{logs['slow']}"),
    ]
    for role, corner in LIBERTY.items():
        listed.append((f"{prefix}_{role}.lib", build / f"views/{level.name}_{role}.lib",
                       f"timing model at {corner}, {level.views_target}{logs[role]}"))

    # Parasitics of the sign-off run where it has them, else the flow's single extraction
    for corner in CORNERS:
        spef = level.run / f"parasitics/{corner}.spef"
        if spef.is_file():
            listed.append((f"{prefix}_{corner}.spef", spef,
                           f"extraction at {corner}, {level.run_target}, {kind} {level.run}"))
        else:
            listed.append((f"{prefix}_{corner}.spef", build / "final.spef",
                           f"the flow's one extraction for every corner, since {level.run} has no parasitics "
                           f"at {corner}, {layout}"))

    # Committed constraints, and the ECO top's as written out on the routed top
    sdc_files, faults = constraints(level, config_folder)
    for sdc, made_by in sdc_files:
        listed.append((f"{level.design}/{sdc}", sdc, made_by))
    if level.routed_sdc:
        for mode in MODES:
            listed.append((f"{level.design}/constraints/routed/{level.name}.{mode}.sdc",
                           build / f"views/{level.name}.{mode}.sdc",
                           f"the {mode} mode as read on the routed top, with plain port delays, "
                           f"{level.views_target}{logged(build / 'logs' / ('sdc_' + mode + '.log'))}"))

    if run:
        listed.append((f"{level.design}/signoff/{level.name}/report.json", run["report"],
                       f"{kind} {level.run}, {level.run_target}: {run['line']}"))
    return listed, faults


def required():
    """Name every file that a hand-off must hold."""
    names = []
    for design in DESIGNS:
        for level in LEVELS:
            prefix = f"{design}/{level}"
            names += [f"{prefix}.{kind}" for kind in ("odb", "def", "gds", "v", "lef")]
            names += [f"{prefix}_{role}.lib" for role in LIBERTY]
            names += [f"{prefix}_{corner}.spef" for corner in CORNERS]
            names += [f"{design}/constraints/{level}.{mode}.sdc" for mode in MODES]
            names.append(f"{design}/signoff/{level}/report.json")
    return names


def write(args):
    all_levels = levels(args)
    runs = {}
    faults = []
    for level in all_levels:
        run, fault = read_run(level)
        if fault:
            faults.append(fault)
            continue
        runs[level.design, level.name] = run
        print(f"handoff: {level.design} {level.name}, {run['kind']} {level.run}: {run['line']}")

    # Gather every file, and stop before writing when anything is missing
    listed = []
    for level in all_levels:
        files, level_faults = files_of(level, runs.get((level.design, level.name)), args.signoff_config)
        listed += files
        faults += level_faults
    sources = dict.fromkeys(source for _, source, _ in listed)
    faults += [f"missing {source}" for source in sources if not source.is_file()]
    names = [name for name, _, _ in listed]
    faults += [f"{name} is listed twice" for name in sorted(set(names)) if names.count(name) > 1]
    if faults:
        for fault in faults:
            print(f"handoff: FAIL {fault}")
        print(f"handoff: FAIL nothing written to {args.out}")
        return 1

    # Empty the last hand-off, but never a folder that holds something else
    manifest = args.out / "manifest.tsv"
    if args.out.exists():
        if any(args.out.iterdir()) and not manifest.is_file():
            print(f"handoff: FAIL {args.out} holds files and no manifest, so it is left as it is")
            return 1
        print(f"handoff: removing the last hand-off in {args.out}")
        shutil.rmtree(args.out)

    # Copy each file, and name the runs of its design that judged that very file
    rows = []
    digests = {}
    for name, source, made_by in listed:
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        print(f"handoff: writing {name}")
        shutil.copyfile(source, target)
        digest = sha256(target)
        digests[os.path.realpath(source)] = digest
        design = name.split("/")[0]
        for (run_design, _), run in runs.items():
            if run_design == design and run["inputs"].get(os.path.realpath(source)) == digest:
                made_by += f"; judged as it is by {run['folder']}"
        rows.append((name, target.stat().st_size, digest, re.sub(r"\s+", " ", made_by)))

    # Say which levels' layouts their runs judged as they are
    for level in all_levels:
        run = runs[level.design, level.name]
        stale = []
        for kind in ("def", "gds"):
            source = os.path.realpath(level.build / f"final.{kind}")
            if run["inputs"].get(source) != digests[source]:
                stale.append(kind.upper())
        if stale:
            files = " and ".join(stale) + (" as they are" if len(stale) > 1 else " as it is")
            print(f"handoff: {level.design} {level.name}: {level.run} did not judge the {files} now, "
                  f"so its verdict does not cover {'them' if len(stale) > 1 else 'it'}")
        else:
            print(f"handoff: {level.design} {level.name}: {level.run} judged the DEF and GDS as they are")

    with open(manifest, "w") as handle:
        handle.write(HEADER + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    print(f"handoff: wrote {manifest} with {len(rows)} files")
    return verify(manifest)


def verify(manifest):
    """Check every file of a hand-off against its manifest."""
    if not manifest.is_file():
        print(f"handoff: FAIL no manifest {manifest}")
        return 1
    lines = manifest.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        print(f"handoff: FAIL {manifest} has no header")
        return 1
    folder = manifest.parent
    faults = 0

    # Read the rows
    entries = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            print(f"handoff: FAIL line {number} of {manifest} is not a manifest row")
            faults += 1
            continue
        name = fields[0]
        if Path(name).is_absolute() or ".." in Path(name).parts or name in entries or name == manifest.name:
            print(f"handoff: FAIL line {number} of {manifest} names {name}, which cannot be a hand-off file")
            faults += 1
            continue
        entries[name] = (int(fields[1]), fields[2])
    if not entries:
        print(f"handoff: FAIL {manifest} lists no file")
        return 1

    # Check each listed file, a folder at a time
    folders = [design for design in DESIGNS if any(name.split("/")[0] == design for name in entries)]
    folders += sorted({name.split("/")[0] for name in entries} - set(DESIGNS))
    for top in folders:
        names = [name for name in entries if name.split("/")[0] == top]
        print(f"handoff: checking {len(names)} files of {folder / top}")
        for name in names:
            size, digest = entries[name]
            path = folder / name
            if not path.is_file():
                print(f"handoff: FAIL {name} is in the manifest and missing")
                faults += 1
            elif path.stat().st_size != size or sha256(path) != digest:
                print(f"handoff: FAIL {name} differs from its manifest entry")
                faults += 1

    # Find required files left out of the manifest, and files that it does not list
    for name in required():
        if name not in entries:
            print(f"handoff: FAIL {name} is a hand-off file and not in the manifest")
            faults += 1
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if path.is_file() and name != manifest.name and name not in entries:
            print(f"handoff: FAIL {name} is in the hand-off and not in the manifest")
            faults += 1

    if faults:
        print(f"handoff: FAIL {faults} fault{'s' * (faults > 1)} in {folder} against {len(entries)} manifest entries")
        return 1
    counts = ", ".join(f"{design} {sum(name.split('/')[0] == design for name in entries)}" for design in DESIGNS)
    print(f"handoff: PASS {len(entries)} files as listed in {manifest} ({counts})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/handoff"))
    parser.add_argument("--lane-frozen", type=Path, default=Path("build/vlsu_lane"))
    parser.add_argument("--top-frozen", type=Path, default=Path("build/vlsu"))
    parser.add_argument("--lane-eco", type=Path, default=Path("build/vlsu_lane_eco"))
    parser.add_argument("--top-eco", type=Path, default=Path("build/vlsu_eco"))
    parser.add_argument("--lane-frozen-signoff", type=Path, default=Path("build/signoff/vlsu_lane"))
    parser.add_argument("--top-frozen-signoff", type=Path, default=Path("build/signoff/vlsu"))
    parser.add_argument("--lane-eco-signoff", type=Path, default=Path("build/signoff/vlsu_lane_eco"))
    parser.add_argument("--top-eco-signoff", type=Path, default=Path("build/signoff/vlsu_eco"))
    parser.add_argument("--signoff-config", type=Path, default=Path("signoff"),
                        help="folder of the sign-off configurations")
    parser.add_argument("--verify", type=Path, help="only check the files of this manifest")
    args = parser.parse_args()
    if args.verify:
        return verify(args.verify)
    return write(args)


if __name__ == "__main__":
    sys.exit(main())
