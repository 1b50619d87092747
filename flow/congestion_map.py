#!/usr/bin/env python3
"""Routing demand of a level from its global route guides."""

import argparse
import re
import struct
import sys
import zlib


def read_pitches(lef_path):
    """Direction and pitch in um of each routing layer of a technology LEF."""
    layers, name = {}, None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif name and words[:1] == ["DIRECTION"]:
                layers.setdefault(name, {})["direction"] = words[1]
            elif name and words[:1] == ["PITCH"] and "pitch" not in layers.get(name, {}):
                layers.setdefault(name, {})["pitch"] = float(words[1])
    return {key: value for key, value in layers.items() if "direction" in value and "pitch" in value}


def read_outline(def_path, block_pattern):
    """Die box and the boxes of the blocks whose names match, in um."""
    die, blocks, units, sizes = None, [], 1000, {}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found and re.fullmatch(block_pattern, found.group(1)):
                    blocks.append((found.group(2), int(found.group(3)) / units, int(found.group(4)) / units))
    return die, blocks


def read_block_size(lef_paths, master):
    for path in lef_paths:
        text = open(path).read()
        found = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(master), text, re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    raise SystemExit(f"congestion_map: no size for {master}")


def read_demand(guide_path, layers, bin_um):
    """Gcell edges crossed by the guides' wires per bin, split by direction, and the gcell size.

    A guide box that spans several gcells along its layer's direction is a wire across the edges between them;
    boxes of a single gcell only reach a pin or a via and cross no edge.
    """
    demand = {"HORIZONTAL": {}, "VERTICAL": {}}
    gcell = None
    box = re.compile(r"(\d+) (\d+) (\d+) (\d+) (\S+)$")
    with open(guide_path) as handle:
        for line in handle:
            found = box.match(line)
            if not found or found.group(5) not in layers:
                continue
            x1, y1, x2, y2 = (int(found.group(i)) for i in range(1, 5))
            if gcell is None:
                gcell = min(x2 - x1, y2 - y1)
            direction = layers[found.group(5)]["direction"]
            along = range(x1 + gcell, x2, gcell) if direction == "HORIZONTAL" else range(y1 + gcell, y2, gcell)
            for start in along:
                x, y = (start, y1) if direction == "HORIZONTAL" else (x1, start)
                key = (int(x / 1000 / bin_um), int(y / 1000 / bin_um))
                demand[direction][key] = demand[direction].get(key, 0) + 1
    return demand, gcell / 1000


def capacity(layers, direction, gcell_um, bin_um):
    """Tracks of one direction across all the gcell edges of one bin."""
    per_gcell = sum(gcell_um / value["pitch"] for value in layers.values() if value["direction"] == direction)
    return per_gcell * (bin_um / gcell_um) ** 2


def colour(ratio):
    """Blue through green and yellow to red at 1."""
    stops = [(0.0, (20, 20, 70)), (0.4, (30, 140, 60)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    ratio = max(0.0, min(ratio, 1.0))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    chunk = lambda kind, body: struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the blocks")
    parser.add_argument("--blocks", default=r"u_lane\d+", help="instances whose area is no strip")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--bin", type=float, default=4.56, help="bin size in um")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--png")
    parser.add_argument("--full", type=float, default=0.8,
                        help="use drawn red: about what remains of the tracks after rails, straps and adjustment")
    options = parser.parse_args()

    layers = {name: value for name, value in read_pitches(options.tech_lef).items()
              if name in options.layers.split(",")}
    die, blocks = read_outline(options.def_file, options.blocks)
    if not blocks:
        sys.exit("congestion_map: no block matches")
    width, height = read_block_size(options.lef, blocks[0][0])
    strip_bottom = max(y for _, _, y in blocks) + height
    print(f"congestion_map: reading {options.guides}")
    demand, gcell = read_demand(options.guides, layers, options.bin)
    limits = {direction: capacity(layers, direction, gcell, options.bin) for direction in demand}

    # Use of each bin, the worse direction first
    columns = int(die[2] / options.bin) + 1
    rows = int(die[3] / options.bin) + 1
    use = {}
    for column in range(columns):
        for row in range(rows):
            use[column, row] = {direction: demand[direction].get((column, row), 0) / limits[direction]
                                for direction in demand}

    # Report the strip's worst bins
    strip = [key for key in use if key[1] * options.bin >= strip_bottom]
    mean = {direction: sum(use[key][direction] for key in strip) / len(strip) for direction in demand}
    print(f"congestion_map: strip above y = {strip_bottom:.1f} um, {len(strip)} bins of {options.bin} um, "
          f"mean use {mean['HORIZONTAL']:.0%} horizontal, {mean['VERTICAL']:.0%} vertical, of all tracks before adjustment")
    for direction in ("HORIZONTAL", "VERTICAL"):
        print(f"congestion_map: worst {direction.lower()} bins of the strip")
        for key in sorted(strip, key=lambda item: -use[item][direction])[:options.worst]:
            x, y = key[0] * options.bin, key[1] * options.bin
            print(f"  x {x:7.1f} to {x + options.bin:7.1f}  y {y:6.1f} to {y + options.bin:6.1f}  "
                  f"{use[key][direction]:5.0%}")

    # Draw the worse direction of each bin, north up, with the blocks' outlines
    if options.png:
        scale = 2
        pixels = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                line += [colour(max(use[column, row].values()) / options.full)] * scale
            pixels += [list(line) for _ in range(scale)]
        for _, left, bottom in blocks:
            x1, x2 = int(left / options.bin) * scale, int((left + width) / options.bin) * scale
            y1 = (rows - 1 - int((bottom + height) / options.bin)) * scale
            y2 = (rows - 1 - int(bottom / options.bin)) * scale
            for x in range(x1, min(x2 + 1, columns * scale)):
                pixels[y1][x] = pixels[y2][x] = (200, 200, 200)
            for y in range(y1, y2 + 1):
                pixels[y][x1] = pixels[y][min(x2, columns * scale - 1)] = (200, 200, 200)
        write_png(options.png, columns * scale, rows * scale, pixels)
        print(f"congestion_map: wrote {options.png}")


if __name__ == "__main__":
    main()
