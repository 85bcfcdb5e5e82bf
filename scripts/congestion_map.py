#!/usr/bin/env python3
"""Draws congestion maps side by side as one PNG: for each gcell the global route's usage over the capacity of
the layers given (met1 to met4 together by default, or one direction's layers), on one colour scale, with the
macros and the keep-out in grey, from the tables of scripts/congestion_map.tcl and the floorplans' plans. Prints
each map's figures."""

import argparse
import json
import struct
import sys
import zlib

LAYERS = ("met1", "met2", "met3", "met4")
SCALE = 2           # pixels a gcell
GAP = 16            # pixels between maps
GREY = (150, 150, 150)


def read_table(path, layers):
    cells = {}
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                words = line[1:].split()
                header = dict(zip(words[0::2], words[1::2]))
                continue
            if line.startswith("layer"):
                continue
            layer, x, y, capacity, usage = line.rstrip("\n").split("\t")
            if layer not in LAYERS:
                raise ValueError(f"{path}: unknown layer {layer}")
            if layer not in layers:
                continue
            entry = cells.setdefault((int(x), int(y)), [0.0, 0.0])
            entry[0] += float(capacity)
            entry[1] += float(usage)
    if not header or not cells:
        raise ValueError(f"{path}: no header or no gcells")
    return header, cells


def blocked_boxes(plan_path):
    with open(plan_path) as handle:
        plan = json.load(handle)
    boxes = [tuple(macro["box"]) for macro in plan["macros"].values()]
    boxes.append(tuple(plan["keepout"]))
    return boxes


def colour(ratio):
    """Blue at 0, green at 0.5, yellow at 0.8, red at 1 and over."""
    stops = [(0.0, (20, 30, 120)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    ratio = max(0.0, min(1.0, ratio))
    for (low, c0), (high, c1) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", nargs=3, action="append", required=True, metavar=("NAME", "TABLE", "PLAN"))
    parser.add_argument("--layers", nargs="+", default=list(LAYERS), choices=LAYERS)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    maps = []
    for name, table, plan in args.map:
        header, cells = read_table(table, set(args.layers))
        step_x, step_y = float(header["step_x_um"]), float(header["step_y_um"])
        nx, ny = int(header["nx"]), int(header["ny"])
        boxes = blocked_boxes(plan)
        grid = {}
        ratios = []
        for (x, y), (capacity, usage) in cells.items():
            centre = ((x + 0.5) * step_x, (y + 0.5) * step_y)
            if any(b[0] <= centre[0] <= b[2] and b[1] <= centre[1] <= b[3] for b in boxes) or capacity <= 0:
                grid[(x, y)] = None
                continue
            ratio = usage / capacity
            grid[(x, y)] = ratio
            ratios.append(ratio)
        if not ratios:
            raise SystemExit(f"congestion_map: {name} has no free gcell")
        over = {limit: sum(1 for r in ratios if r > limit) for limit in (0.5, 0.7, 0.9)}
        print(f"{name} ({' '.join(args.layers)}): {len(ratios)} free gcells, mean {sum(ratios) / len(ratios):.3f}, worst {max(ratios):.3f}, "
              + ", ".join(f"{100 * count / len(ratios):.2f}% over {limit:g}" for limit, count in over.items()))
        maps.append((nx, ny, grid))

    height = max(ny for _, ny, _ in maps) * SCALE
    width = sum(nx for nx, _, _ in maps) * SCALE + GAP * (len(maps) - 1)
    rows = [[255] * (3 * width) for _ in range(height)]
    left = 0
    for nx, ny, grid in maps:
        for (x, y), ratio in grid.items():
            rgb = GREY if ratio is None else colour(ratio)
            for dy in range(SCALE):
                row = rows[height - 1 - (y * SCALE + dy)]
                for dx in range(SCALE):
                    at = 3 * (left + x * SCALE + dx)
                    row[at:at + 3] = rgb
        left += nx * SCALE + GAP
    write_png(args.out, width, height, rows)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"congestion_map: {error}")
