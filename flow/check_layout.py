#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import collections
import os
import re
import sys
import tomllib

KIT_LEF = "platforms/asap7/lef"
TECH_LEF = "asap7_tech_1x_201209.lef"
SRAMS = ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SINGLE_INPUT = ("BUF", "INV", "HB")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

TARGETS = {
    "vlsu_lane": {
        "utilization": (0.53, 0.55),
        "keep_out_um": 2.0,
        "north": ["ln_*", "dr_*", "wk_*", "st_*", "clk", "rst_n", "lane_rst_n", "lane_id*", "scan_*"],
        "south": ["chn_*"],
        "west": [],
        "chains": {"clk": [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(6)]},
        "lane_chains": [],
        "max_chain": 600,
    },
    "vlsu": {
        "aspect": (4.5, 5.5),
        "keep_out_um": (1.08, 4.32),
        "channel_um": 12.0,
        "strip_um": (55.0, 70.0),
        "north": ["mem_*"],
        "north_middle": (0.25, 0.75),
        "south": ["chn_*"],
        "west": ["ahb_*", "clk", "hclk", "rst_n", "hresetn", "scan_*"],
        "chains": None,
        "lane_chains": [(lane, chain) for lane in range(8) for chain in range(6)],
        "max_chain": 600,
    },
}


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, ok, text):
        print(f"check_layout: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.count += 1


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def read_lef(paths):
    """Size in um, pin directions and signal pin shapes of every macro in the LEF files."""
    masters = {}
    shapes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(2))
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", block.group(2)))
            masters[block.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
            found = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", block.group(2), re.MULTILINE | re.DOTALL):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.DOTALL):
                    layer = None
                    for line in port.group(1).splitlines():
                        words = line.split()
                        if words[:1] == ["LAYER"]:
                            layer = words[1]
                        elif words[:1] == ["RECT"] and layer:
                            found.append((pin.group(1), layer, tuple(float(v) for v in words[1:5])))
            shapes[block.group(1)] = found
    return masters, shapes


def read_layer_directions(path):
    """Preferred direction of each routing layer in the technology LEF."""
    with open(path) as handle:
        text = handle.read()
    return dict(re.findall(r"^LAYER (\S+)\s+TYPE ROUTING.*?DIRECTION (\w+)", text, re.MULTILINE | re.DOTALL))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = 1.0 / design["units"]
    die = [int(v) * scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = [(int(x) * scale, int(y) * scale, int(n), int(step) * scale)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.MULTILINE)]
    design["rows"] = rows
    design["tracks"] = {(layer, axis): (int(start), int(step))
                        for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.MULTILINE)}

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    comps = {}
    unplaced = collections.Counter()
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section, re.MULTILINE):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            comps[name.replace("\\", "")] = (master, int(place.group(1)) * scale, int(place.group(2)) * scale, place.group(3))
        else:
            unplaced[master] += 1
    design["components"] = comps
    design["unplaced"] = unplaced

    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        layers = re.findall(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry
        xy = (int(place.group(1)) * scale, int(place.group(2)) * scale) if place else None
        pins[name] = (layers, xy, special)
    design["pins"] = pins

    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    wire_layers = collections.Counter()
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        head = entry.split("+", 1)[0]
        nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry):
            wire_layers[layer] += 1
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")] if "\nSPECIALNETS" in text else ""
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", special))
    return design


def cell_box(comp, masters):
    master, x, y, orient = comp
    width, height, _ = masters[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 0.27)


def edge_of(xy, die):
    x, y = xy
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_utilization(design, masters, target, failures, label):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for comp in design["components"].values():
        if comp[0].startswith(PHYSICAL):
            continue
        box = cell_box(comp, masters)
        used += (box[2] - box[0]) * (box[3] - box[1])
    for master, count in design["unplaced"].items():
        if not master.startswith(PHYSICAL):
            used += count * masters[master][0] * masters[master][1]
    share = used / core_area
    if target:
        failures.check(target[0] <= share <= target[1],
                       f"{label} utilization {100 * share:.1f}% (target {100 * target[0]:.0f} to {100 * target[1]:.0f}%)")
    else:
        print(f"check_layout: note {label} utilization {100 * share:.1f}%")


def placed_pin_centres(comp, masters, shapes):
    """Centres in um of a placed macro's signal pin shapes, by layer."""
    master, x, y, orient = comp
    width, height, _ = masters[master]
    for pin, layer, (x0, y0, x1, y1) in shapes.get(master, []):
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if orient in ("FN", "S"):
            cx = width - cx
        if orient in ("FS", "S"):
            cy = height - cy
        yield pin, layer, x + cx, y + cy


def check_macros(design, masters, shapes, directions, blocks, failures):
    """Macros inside the core, apart, on the site grid and with their pins on the routing tracks."""
    core = core_box(design)
    site = min(r[3] for r in design["rows"])
    units = design["units"]
    placed = sorted((n, c) for n, c in design["components"].items() if c[0] in blocks)
    boxes = {n: cell_box(c, masters) for n, c in placed}

    outside = [n for n, b in boxes.items()
               if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3 or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    failures.check(not outside, f"{len(placed)} macros inside the core ({len(outside)} outside{': ' + outside[0] if outside else ''})")

    overlaps = [f"{a} and {b}" for i, (a, box) in enumerate(boxes.items()) for b, other in list(boxes.items())[i + 1:]
                if box[0] < other[2] - 1e-3 and other[0] < box[2] - 1e-3 and box[1] < other[3] - 1e-3 and other[1] < box[3] - 1e-3]
    failures.check(not overlaps, f"no macros overlap ({len(overlaps)} pairs{': ' + overlaps[0] if overlaps else ''})")

    off_site = [n for n, c in placed if round((c[1] - core[0]) * units) % round(site * units)]
    failures.check(not off_site, f"macros on the {site} um site grid ({len(off_site)} off{': ' + off_site[0] if off_site else ''})")

    off_track = []
    for name, comp in placed:
        if comp[3] not in ("N", "FN", "S", "FS"):
            off_track.append(f"{name} turned {comp[3]}")
            continue
        for pin, layer, cx, cy in placed_pin_centres(comp, masters, shapes):
            axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
            start, step = design["tracks"].get((layer, axis), (None, None))
            position = round((cy if axis == "Y" else cx) * units)
            if start is None or (position - start) % step:
                off_track.append(f"{name}/{pin} on {layer}")
    failures.check(not off_track, f"macro pins on the routing tracks ({len(off_track)} off{': ' + off_track[0] if off_track else ''})")


def check_sram_floorplan(design, masters, targets, failures):
    core = core_box(design)
    srams = {n: c for n, c in design["components"].items() if c[0] in SRAMS}
    failures.check(len(srams) == 4, f"{len(srams)} SRAMs (4 expected)")
    for name, comp in sorted(srams.items()):
        box = cell_box(comp, masters)
        west = abs(box[0] - core[0]) < 0.1
        east = abs(box[2] - core[2]) < 0.1
        # The pins lie on the master's left edge: west SRAMs are mirrored (FN), east ones upright (N).
        facing = (west and comp[3] == "FN") or (east and comp[3] == "N")
        failures.check(facing, f"{name} on the {'west' if west else 'east' if east else 'inner'} edge at {comp[3]}, pins face the centre")

    halo = targets["keep_out_um"]
    intruders = []
    for name, comp in design["components"].items():
        if comp[0] in SRAMS or comp[0].startswith(PHYSICAL):
            continue
        box = cell_box(comp, masters)
        for sram in srams.values():
            s = cell_box(sram, masters)
            if box[0] < s[2] + halo - 1e-3 and box[2] > s[0] - halo + 1e-3 and \
               box[1] < s[3] + halo - 1e-3 and box[3] > s[1] - halo + 1e-3:
                intruders.append(name)
    failures.check(not intruders, f"no cell within {halo} um of an SRAM ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")


def check_top_floorplan(design, masters, targets, failures):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    low, high = targets["aspect"]
    failures.check(low <= aspect <= high, f"die {width:.1f} x {height:.1f} um, aspect {aspect:.2f} (target {low} to {high})")

    lanes = sorted(((c[1], n, c) for n, c in design["components"].items() if c[0] == "vlsu_lane"))
    failures.check(len(lanes) == 8, f"{len(lanes)} lanes (8 expected)")
    names = [n for _, n, _ in lanes]
    failures.check(names == [f"u_lane{i}" for i in range(len(names))], "lanes in order u_lane0 to u_lane7 from west to east")
    failures.check(all(c[3] == "N" for _, _, c in lanes), "every lane at R0")
    bottoms = {round(c[2], 3) for _, _, c in lanes}
    failures.check(len(bottoms) == 1, "lanes in one row")
    boxes = [cell_box(c, masters) for _, _, c in lanes]
    gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    if gaps:
        failures.check(max(gaps) <= targets["channel_um"] and min(gaps) >= 0,
                       f"channels {min(gaps):.2f} to {max(gaps):.2f} um (at most {targets['channel_um']})")
    halo_x, halo_y = targets["keep_out_um"]
    intruders = []
    for name, comp in design["components"].items():
        if comp[0] == "vlsu_lane" or comp[0].startswith(PHYSICAL):
            continue
        box = cell_box(comp, masters)
        for lane in boxes:
            if box[0] < lane[2] + halo_x - 1e-3 and box[2] > lane[0] - halo_x + 1e-3 and \
               box[1] < lane[3] + halo_y - 1e-3 and box[3] > lane[1] - halo_y + 1e-3:
                intruders.append(name)
    failures.check(not intruders, f"no cell within {halo_x} um beside or {halo_y} um above and below a lane"
                                  f" ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    if boxes:
        failures.check(min(b[1] for b in boxes) - die[1] < 0.25 * height, "lanes along the south edge")
        strip = die[3] - max(b[3] for b in boxes)
        low, high = targets["strip_um"]
        failures.check(low <= strip <= high, f"north strip {strip:.1f} um (target {low} to {high})")


def check_pins(design, targets, top_layer, supply_layer, failures):
    die = design["die"]
    width = die[2] - die[0]
    misplaced = []
    for name, (layers, xy, special) in design["pins"].items():
        if special:
            bad = [layer for layer in layers if layer != supply_layer]
            failures.check(not bad, f"supply pin {name} on {supply_layer}")
            continue
        high = [layer for layer in layers if LAYERS.index(layer) > LAYERS.index(top_layer)]
        if high or xy is None:
            misplaced.append(f"{name} on {layers}")
            continue
        side = edge_of(xy, die)
        for wanted in ("north", "south", "west"):
            if matches(name, targets.get(wanted, [])) and side != wanted:
                misplaced.append(f"{name} on the {side} edge, not {wanted}")
        if "north_middle" in targets and matches(name, targets["north"]):
            low, high = targets["north_middle"]
            if not low * width <= xy[0] - die[0] <= high * width:
                misplaced.append(f"{name} outside the middle of the north edge")
    failures.check(not misplaced, f"signal pins on their edges up to {top_layer} ({len(misplaced)} misplaced"
                                  f"{': ' + misplaced[0] if misplaced else ''})")

    if "north_middle" in targets:
        lane_of = {"data": 64, "stream": 2, "ready": 4}
        spans = collections.defaultdict(list)
        for name, (layers, xy, special) in design["pins"].items():
            match = re.fullmatch(r"chn_(ld|st)_(\w+)\[(\d+)\]", name)
            if match and xy:
                lane = int(match.group(3)) // lane_of.get(match.group(2), 1)
                spans[lane].append(xy[0])
        ordered = all(max(spans[i]) < min(spans[i + 1]) for i in range(7) if spans[i] and spans[i + 1])
        failures.check(len(spans) == 8 and ordered, "chaining pins on the south edge in lane order")


def check_layers(design, top_layer, supply_layer, failures):
    high = [layer for layer in design["wire_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_layer)]
    failures.check(not high, f"signal wires up to {top_layer} ({sum(design['wire_layers'].values())} segments"
                             f"{', found on ' + ' '.join(high) if high else ''})")
    high = [layer for layer in design["supply_layers"] if LAYERS.index(layer) > LAYERS.index(supply_layer)]
    failures.check(not high, f"supply wires up to {supply_layer}")


def check_chains(design, masters, targets, failures):
    comps = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def loads(net):
        """Sinks of a net, through buffers and inverters."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = comps[inst][0]
                if masters[master][2].get(pin) == "OUTPUT":
                    continue
                if master.startswith(SINGLE_INPUT):
                    out = [p for p, d in masters[master][2].items() if d == "OUTPUT"]
                    if out and (inst, out[0]) in pin_net:
                        todo.append(pin_net[(inst, out[0])])
                    continue
                found.append((inst, pin))
        return found

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for cell, pin in nets[net]:
                if cell == "PIN":
                    return pin
                if masters[comps[cell][0]][2].get(pin) == "OUTPUT":
                    driver = cell
            if driver is None:
                return None
            master = comps[driver][0]
            net = pin_net.get((driver, "CLK" if master.startswith("ICG") else "A"))
        return None

    flops = {n for n, c in comps.items() if c[0].startswith("SDFH")}
    plain = [n for n, c in comps.items() if re.match(r"DFFHQN|DFFLQN", c[0])]
    failures.check(not plain, f"every flop has scan ({len(plain)} plain{': ' + plain[0] if plain else ''})")

    scan_en = pin_net.get(("PIN", "scan_en"))
    direct = [p for p in nets.get(scan_en, []) if p[0] != "PIN"]
    enabled = {inst for inst, pin in loads(scan_en) if pin == "SE"} if scan_en else set()
    failures.check(len(direct) <= 32, f"scan_en buffered ({len(direct)} loads on the port's own net)")
    failures.check(flops <= enabled, f"scan_en reaches SE of every scan flop ({len(flops - enabled)} missed)")

    chained = collections.Counter()
    for clock, ports in targets["chains"].items():
        for scan_in, scan_out in ports:
            net = pin_net.get(("PIN", scan_in))
            length, last, ok, clocks = 0, None, False, set()
            while net is not None and length <= len(flops):
                sinks = loads(net)
                if ("PIN", scan_out) in sinks:
                    ok = True
                    break
                nexts = [inst for inst, pin in sinks if pin == "SI" and inst in flops]
                if len(nexts) != 1:
                    break
                last = nexts[0]
                chained[last] += 1
                clocks.add(clock_of(last))
                length += 1
                net = pin_net.get((last, "QN"))
            failures.check(ok, f"chain {scan_in} -> {scan_out} is closed ({length} flops)")
            failures.check(length <= targets["max_chain"], f"chain {scan_in} holds {length} flops (at most {targets['max_chain']})")
            failures.check(clocks == {clock}, f"chain {scan_in} stays on {clock} ({', '.join(sorted(str(c) for c in clocks))})")
            failures.check(last is None or "sync_stage1" not in last, f"chain {scan_in} ends on {last}, no synchronizer's first stage")
    missed = flops - set(chained)
    twice = [n for n, k in chained.items() if k > 1]
    failures.check(not missed and not twice, f"every scan flop in one chain ({len(missed)} left out, {len(twice)} twice)")

    broken = []
    for lane, chain in targets["lane_chains"]:
        index = 6 * lane + chain
        into = loads(pin_net.get(("PIN", f"scan_in[{index}]")))
        out_net = pin_net.get((f"u_lane{lane}", f"scan_out[{chain}]"))
        if (f"u_lane{lane}", f"scan_in[{chain}]") not in into or out_net is None or \
           ("PIN", f"scan_out[{index}]") not in loads(out_net):
            broken.append(f"scan_in[{index}]")
    if targets["lane_chains"]:
        failures.check(not broken, f"{len(targets['lane_chains'])} lane chains pass from scan_in to scan_out through their lanes"
                                   f" ({len(broken)} broken{': ' + broken[0] if broken else ''})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", choices=sorted(TARGETS))
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    args = parser.parse_args()
    targets = TARGETS[args.block]
    failures = Failures()

    kit = os.path.join(os.environ["FLOW_HOME"], KIT_LEF)
    lefs = [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(kit, f"{sram}.lef") for sram in SRAMS] + args.lef
    print(f"check_layout: reading {len(lefs) + 1} LEF files")
    masters, shapes = read_lef(lefs)
    directions = read_layer_directions(os.path.join(kit, TECH_LEF))

    with open(f"signoff/{args.block}.limits.toml", "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    with open(f"flow/{args.block}/setup.tcl") as handle:
        flow_layer = re.search(r"^set top_layer (\S+)", handle.read(), re.MULTILINE).group(1)
    failures.check(flow_layer == routing["top_layer"], f"flow routes up to {flow_layer} (limit {routing['top_layer']})")

    print(f"check_layout: reading {args.placed}")
    design = read_def(args.placed)
    if args.floorplan:
        print(f"check_layout: reading {args.floorplan}")
        check_utilization(read_def(args.floorplan), masters, targets.get("utilization"), failures, "starting")
    check_utilization(design, masters, None, failures, "placed")

    if args.block == "vlsu_lane":
        check_macros(design, masters, shapes, directions, SRAMS, failures)
        check_sram_floorplan(design, masters, targets, failures)
    else:
        check_macros(design, masters, shapes, directions, ("vlsu_lane",), failures)
        check_top_floorplan(design, masters, targets, failures)
    check_pins(design, targets, routing["top_layer"], routing["top_supply_layer"], failures)
    check_layers(design, routing["top_layer"], routing["top_supply_layer"], failures)
    if targets["chains"] is None:
        count = sum(1 for name in design["pins"] if name.startswith("scan_in["))
        targets["chains"] = {
            "clk": [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(48, count - 2)],
            "hclk": [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(count - 2, count)],
        }
    check_chains(design, masters, targets, failures)

    print(f"check_layout: {'PASS' if failures.count == 0 else 'FAIL'} {args.block}, {failures.count} failed")
    return 0 if failures.count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
