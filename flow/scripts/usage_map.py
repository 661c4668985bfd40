#!/usr/bin/env python3
# ============================================================================
# usage_map.py : picture of the global router's gcell usage
# ============================================================================
"""Draws STAGE_gcells.csv (congestion_dump) as a PNG, north up, one pixel
block per gcell, coloured by the fullest routing layer of the gcell.

    usage_map.py GCELLS_CSV OUT_PNG [--scale N]

grey: every layer blocked (macros), green below 70%, yellow 70 to 90%,
orange 90 to 100%, red over capacity.
"""

import argparse
import csv
import struct
import sys
import zlib

COLOURS = {
    "blocked": (110, 110, 110),
    "low": (40, 150, 60),
    "mid": (230, 210, 40),
    "high": (240, 130, 20),
    "over": (200, 20, 20),
}


def fail(msg):
    print(f"usage_map: {msg}", file=sys.stderr)
    sys.exit(1)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("gcells")
    ap.add_argument("out")
    ap.add_argument("--scale", type=int, default=2)
    args = ap.parse_args()

    cells = {}
    try:
        with open(args.gcells) as f:
            reader = csv.reader(f)
            if next(reader, None) != ["layer", "x0", "y0", "x1", "y1", "capacity", "usage"]:
                fail(f"{args.gcells}: no header")
            for n, row in enumerate(reader, 2):
                if len(row) != 7:
                    fail(f"{args.gcells}:{n}: expected seven fields")
                x0, y0, cap, use = float(row[1]), float(row[2]), float(row[5]), float(row[6])
                cells.setdefault((x0, y0), []).append((cap, use))
    except (OSError, ValueError) as error:
        fail(str(error))
    if not cells:
        fail(f"{args.gcells}: no gcell")

    xs = sorted({x for x, _ in cells})
    ys = sorted({y for _, y in cells})
    column = {x: i for i, x in enumerate(xs)}
    line = {y: j for j, y in enumerate(ys)}
    scale = args.scale
    width, height = len(xs) * scale, len(ys) * scale
    pixels = [[0] * (3 * width) for _ in range(height)]
    for (x, y), layers in cells.items():
        if all(cap > 0 and use >= cap for cap, use in layers) and not any(use > cap for cap, use in layers):
            kind = "blocked"
        else:
            fullest = max((use / cap if cap > 0 else (2.0 if use > 0 else 0.0)) for cap, use in layers)
            kind = "over" if fullest > 1.0 else "high" if fullest >= 0.9 else "mid" if fullest >= 0.7 else "low"
        colour = COLOURS[kind]
        i, j = column[x], len(ys) - 1 - line[y]
        for dy in range(scale):
            row = pixels[j * scale + dy]
            for dx in range(scale):
                k = 3 * (i * scale + dx)
                row[k:k + 3] = colour
    write_png(args.out, width, height, pixels)


if __name__ == "__main__":
    main()
