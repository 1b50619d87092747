#!/usr/bin/env python3
"""Kit update for the ECO"""

import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path

VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
SRAM_MASTERS = ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")
CAP_LAYERS = (1, 2, 3, 4)
CAP_SCALE = 1.10
CAP_TABLES = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")

BANNED = ["XOR2xp5_ASAP7_75t_SL", "XNOR2xp5_ASAP7_75t_SL"] + [
    f"{function}x{drive}_ASAP7_75t_{vt}"
    for function in ("AO333", "OA333")
    for drive in (1, 2)
    for vt in ("R", "L", "SL")
]


class KitError(Exception):
    pass


def banned_in(group, vt):
    """Return the banned cells that a Liberty file of one group and Vt must hold."""
    suffix = "_ASAP7_75t_" + VTS[vt]
    if group == "SIMPLE":
        return [name for name in BANNED if name.startswith(("XOR2xp5", "XNOR2xp5")) and name.endswith(suffix)]
    if group in ("AO", "OA"):
        return [name for name in BANNED if name.startswith(group + "333") and name.endswith(suffix)]
    return []


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt", compresslevel=1) as handle:
            handle.write(text)
    else:
        path.write_text(text)


def cell_names(text):
    return re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M)


def remove_cell(text, name, source):
    """Cut one cell group out of a Liberty text, braces counted."""
    match = re.search(r'^[ \t]*cell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text, re.M)
    if not match:
        raise KitError(f"{source}: cell {name} is missing")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = text.find("\n", index)
                return text[:match.start()] + text[end + 1 if end >= 0 else len(text):]
    raise KitError(f"{source}: cell {name} has no closing brace")


def find_liberty(nldm, group, vt, corner):
    # take the file that the flow and sign-off read, the first in name order
    found = sorted(nldm.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*"))
    if not found:
        raise KitError(f"{nldm}: no Liberty for {group} {vt} {corner}")
    return found[0]


def update_liberty(kit, out):
    nldm = kit / "lib" / "NLDM"
    target = out / "lib" / "NLDM"
    target.mkdir(parents=True, exist_ok=True)
    removed_total = 0
    rewritten = 0
    for corner in CORNERS:
        for vt in VTS:
            for group in GROUPS:
                source = find_liberty(nldm, group, vt, corner)
                banned = banned_in(group, vt)
                if not banned:
                    shutil.copyfile(source, target / source.name)
                    continue
                text = read_text(source)
                before = len(cell_names(text))
                for name in banned:
                    text = remove_cell(text, name, source.name)
                left = cell_names(text)
                if len(left) != before - len(banned) or set(banned) & set(left):
                    raise KitError(f"{source.name}: {before} cells became {len(left)} after removing {len(banned)}")
                write_text(target / source.name, text)
                removed_total += len(banned)
                rewritten += 1
                print(f"kit-update: {source.name}: removed {len(banned)} of {before} cells ({', '.join(banned)})")
    for master in SRAM_MASTERS:
        source = nldm / f"{master}.lib"
        if not source.exists():
            raise KitError(f"{source} is missing")
        shutil.copyfile(source, target / source.name)
    print(f"kit-update: {removed_total} cells removed from {rewritten} Liberty files")


def update_layer_rc(kit, out):
    text = (kit / "setRC.tcl").read_text()
    pattern = re.compile(r"^(set_layer_rc -layer M(\d+) -resistance \S+ -capacitance )(\S+)$", re.M)
    seen = set()

    def raise_cap(match):
        layer = int(match.group(2))
        if layer not in CAP_LAYERS:
            return match.group(0)
        seen.add(layer)
        before = float(match.group(3))
        after = before * CAP_SCALE
        print(f"kit-update: setRC.tcl M{layer} capacitance {before:.5E} -> {after:.5E} fF/um")
        return f"{match.group(1)}{after:.5E}"

    text = pattern.sub(raise_cap, text)
    missing = [f"M{layer}" for layer in CAP_LAYERS if layer not in seen]
    if missing:
        raise KitError(f"setRC.tcl: no set_layer_rc capacitance for {', '.join(missing)}")
    (out / "setRC.tcl").write_text(text)


def update_extraction_rules(kit, out):
    lines = (kit / "rcx_patterns.rules").read_text().splitlines(keepends=True)
    header = re.compile(r"^Metal (\d+) (\w+) \d+")
    sums = {layer: [0.0, 0.0, 0] for layer in CAP_LAYERS}
    scaling = False
    current = None
    for index, line in enumerate(lines):
        match = header.match(line)
        if match:
            layer, table = int(match.group(1)), match.group(2)
            scaling = layer in CAP_LAYERS and table in CAP_TABLES
            current = layer
            continue
        if line.startswith("END DIST"):
            scaling = False
            continue
        if not scaling or line.startswith("DIST"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise KitError(f"rcx_patterns.rules line {index + 1}: cannot read '{line.strip()}'")
        # scale coupling and fringe, keep spacing and resistance
        values = [float(field) for field in fields]
        scaled = [values[0], values[1] * CAP_SCALE, values[2] * CAP_SCALE, values[3]]
        sums[current][0] += values[1] + values[2]
        sums[current][1] += scaled[1] + scaled[2]
        sums[current][2] += 1
        lines[index] = " ".join(f"{value:g}" for value in scaled) + "\n"
    missing = [f"M{layer}" for layer, total in sums.items() if total[2] == 0]
    if missing:
        raise KitError(f"rcx_patterns.rules: no capacitance table for {', '.join(missing)}")
    for layer, (before, after, rows) in sums.items():
        print(f"kit-update: rcx_patterns.rules M{layer} {rows} rows, sum of coupling and fringe {before:.4e} -> {after:.4e}")
    (out / "rcx_patterns.rules").write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, required=True, help="installed ASAP7 platform, read only")
    parser.add_argument("--out", type=Path, required=True, help="folder for the updated copy")
    args = parser.parse_args()

    if args.out.resolve() == args.kit.resolve():
        print("kit-update: FAIL the copy would overwrite the installed kit")
        return 1
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    try:
        print(f"kit-update: reading {args.kit}")
        update_layer_rc(args.kit, args.out)
        update_extraction_rules(args.kit, args.out)
        update_liberty(args.kit, args.out)
    except (KitError, OSError) as error:
        print(f"kit-update: FAIL {error}")
        shutil.rmtree(args.out, ignore_errors=True)
        return 1

    # List the banned cells for the ECO's dont-use
    (args.out / "dont_use.txt").write_text("".join(name + "\n" for name in BANNED))
    print(f"kit-update: {len(BANNED)} banned cells listed in {args.out / 'dont_use.txt'}")
    print(f"kit-update: PASS updated kit in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
