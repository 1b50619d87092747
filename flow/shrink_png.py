#!/usr/bin/env python3
"""Layout picture reduction."""

import argparse
import struct
import sys
import zlib


def read_png(path):
    """Width, height and rows of (r, g, b) of an 8-bit RGB or RGBA PNG without interlace."""
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path} is not a PNG")
    position, chunks, header = 8, [], None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise ValueError(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows, previous = [], bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                pick = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))[2]
                line[i] = (line[i] + pick) & 255
        rows.append([tuple(line[x * channels:x * channels + 3]) for x in range(width)])
        previous = line
    return width, height, rows


def write_palette_png(path, width, height, rows, levels):
    """Write rows of colours as a PNG with a palette of levels^3 colours."""
    step = 255 / (levels - 1)
    palette = b"".join(bytes((round(r * step), round(g * step), round(b * step)))
                       for r in range(levels) for g in range(levels) for b in range(levels))
    raw = bytearray()
    for row in rows:
        raw.append(0)
        for r, g, b in row:
            raw.append((round(r / step) * levels + round(g / step)) * levels + round(b / step))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="PNG to reduce in place")
    parser.add_argument("--factor", type=int, default=2, help="pixels averaged in each direction")
    parser.add_argument("--levels", type=int, default=6, help="levels of each colour")
    args = parser.parse_args()

    # Average blocks of pixels, so that rows of small cells become an even shade
    width, height, rows = read_png(args.picture)
    factor = args.factor
    small_width, small_height = width // factor, height // factor
    small = []
    for y in range(small_height):
        block_rows = rows[y * factor:(y + 1) * factor]
        line = []
        for x in range(small_width):
            pixels = [row[x * factor + i] for row in block_rows for i in range(factor)]
            line.append(tuple(sum(p[c] for p in pixels) / len(pixels) for c in range(3)))
        small.append(line)

    write_palette_png(args.picture, small_width, small_height, small, args.levels)
    print(f"shrink_png: {args.picture} from {width} x {height} to {small_width} x {small_height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
