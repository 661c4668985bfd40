#!/usr/bin/env python3
"""Global-route usage by layer in each floorplan area.

Reads the areas file of areas.tcl and the global router's gcell grid of one
stage (STAGE_gcells.csv from congestion_dump, one row per layer and gcell
with the router's capacity and usage), and prints for each area and layer
the usage over the capacity, the gcells above 90% and the overflow (usage
beyond capacity, summed over gcells, as the router counts it). A gcell belongs to the first area whose box holds its
centre; gcells in no area are counted under 'other'.

    region_usage.py AREAS REPORT_DIR STAGE [--out FILE] [--bar 90]

Exits 1 when a file is missing, a line does not parse, a layer has no
gcell, or (with --check) any area's usage reaches the bar or overflows.
"""

import argparse
import csv
import os
import sys

LAYERS = ["met1", "met2", "met3", "met4"]



def fail(msg):
    print(f"region_usage: {msg}", file=sys.stderr)
    sys.exit(1)


def read_areas(path):
    areas = []
    with open(path) as f:
        for n, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 5:
                fail(f"{path}:{n}: expected name and four coordinates")
            try:
                box = tuple(float(v) for v in parts[1:])
            except ValueError:
                fail(f"{path}:{n}: coordinates do not parse")
            areas.append((parts[0], box))
    if not areas:
        fail(f"{path}: no area")
    return areas


def read_grid(path):
    if not os.path.isfile(path):
        fail(f"missing gcell grid {path}")
    cells = []
    with open(path) as f:
        reader = csv.reader(f)
        header = next(reader, None)
        if header != ["layer", "x0", "y0", "x1", "y1", "capacity", "usage"]:
            fail(f"{path}: no header")
        for n, row in enumerate(reader, 2):
            if len(row) != 7 or row[0] not in LAYERS:
                fail(f"{path}:{n}: expected a layer and six fields")
            try:
                x0, y0, x1, y1, cap, use = (float(v) for v in row[1:])
            except ValueError:
                fail(f"{path}:{n}: fields do not parse")
            cells.append((row[0], (x0 + x1) / 2, (y0 + y1) / 2, cap, use))
    for layer in LAYERS:
        if not any(c[0] == layer for c in cells):
            fail(f"{path}: no gcell on {layer}")
    return cells


def area_of(areas, x, y):
    for name, (x0, y0, x1, y1) in areas:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "other"


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("areas")
    ap.add_argument("report_dir")
    ap.add_argument("stage")
    ap.add_argument("--out")
    ap.add_argument("--bar", type=float, default=90.0)
    ap.add_argument("--check", action="store_true")
    args = ap.parse_args()

    areas = read_areas(args.areas)
    names = []
    for name, _ in areas:
        if name not in names:
            names.append(name)
    names.append("other")

    stats = {}
    for layer, x, y, cap, use in read_grid(os.path.join(args.report_dir, f"{args.stage}_gcells.csv")):
        name = area_of(areas, x, y)
        s = stats.setdefault((name, layer), [0.0, 0.0, 0, 0, 0.0])
        s[0] += use
        s[1] += cap
        s[2] += 1
        if use > 0.9 * cap:
            s[3] += 1
        if use > cap:
            s[4] += use - cap

    lines = []
    lines.append(f"# global-route usage by area and layer, stage {args.stage}")
    lines.append("# usage and capacity summed over the area's gcells (router units); hot: gcells above 90%;")
    lines.append("# overflow: usage beyond capacity summed over gcells")
    lines.append(f"{'area':<12} {'layer':<5} {'gcells':>7} {'usage':>10} {'capacity':>10} {'use%':>7} {'hot':>6} {'overflow':>9}")
    worst = []
    totals = {layer: [0.0, 0.0, 0.0] for layer in LAYERS}
    for name in names:
        for layer in LAYERS:
            s = stats.get((name, layer))
            if s is None:
                continue
            pct = 100.0 * s[0] / s[1] if s[1] > 0 else (0.0 if s[0] == 0 else float("inf"))
            lines.append(f"{name:<12} {layer:<5} {s[2]:>7d} {s[0]:>10.0f} {s[1]:>10.0f} {pct:>7.1f} {s[3]:>6d} {s[4]:>9.0f}")
            totals[layer][0] += s[0]
            totals[layer][1] += s[1]
            totals[layer][2] += s[4]
            if pct >= args.bar or s[4] > 0:
                worst.append(f"{name} {layer} {pct:.1f}% overflow {s[4]:.0f}")
    for layer in LAYERS:
        u, c, o = totals[layer]
        lines.append(f"{'all':<12} {layer:<5} {'':>7} {u:>10.0f} {c:>10.0f} {100.0 * u / c:>7.1f} {'':>6} {o:>9.0f}")
    lines.append(f"# areas at or above {args.bar:.0f}% or with overflow: {len(worst)}")
    lines.extend(f"#   {w}" for w in worst)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)
    if args.check and worst:
        sys.exit(1)


if __name__ == "__main__":
    main()
