#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy as np

NETS = ("VDD", "VSS")
BIN_UM = 10.0
SCALE = 2                         # pixels a bin
GAP = 12                          # pixels between the two maps
TAP = 3                           # half size of a tap mark, pixels

# dark blue at no drop, through green and yellow, to red at the worst drop
COLOURS = np.array([[20, 30, 110], [30, 120, 200], [60, 180, 110], [240, 220, 40], [220, 40, 30]], float)


class Failed(Exception):
    pass


def die_size(path):
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                x0, y0, x1, y1 = map(int, found.groups())
                return (x1 - x0) / 1000.0, (y1 - y0) / 1000.0
            if line.startswith("COMPONENTS"):
                break
    raise Failed(f"no DIEAREA in {path}")


def read_drops(path, net, supply):
    if not os.path.exists(path):
        raise Failed(f"no voltage table at {path}")
    points = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, [])
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            raise Failed(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise Failed(f"{path}:{number}: unreadable line: {','.join(row)}")
            points.append((x, y, supply - volts if net == "VDD" else volts))
    if not points:
        raise Failed(f"{path} has no pins")
    return np.array(points)


def read_taps(path):
    taps = {net: [] for net in NETS}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and words[0] in taps:
                taps[words[0]].append((float(words[2]), float(words[3])))
    return taps


def drop_map(points, width, height):
    columns, rows = int(np.ceil(width / BIN_UM)), int(np.ceil(height / BIN_UM))
    grid = np.full((rows, columns), np.nan)
    column = np.clip((points[:, 0] / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip((points[:, 1] / BIN_UM).astype(int), 0, rows - 1)
    for r, c, drop in zip(row, column, points[:, 2]):
        if not drop <= grid[r, c]:
            grid[r, c] = drop
    return grid


def colour(grid, worst):
    share = np.clip(np.nan_to_num(grid, nan=0.0) / worst, 0, 1) * (len(COLOURS) - 1)
    low = np.minimum(share.astype(int), len(COLOURS) - 2)
    part = (share - low)[..., None]
    image = COLOURS[low] * (1 - part) + COLOURS[low + 1] * part
    image[np.isnan(grid)] = [235, 235, 235]
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\0" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="the sign-off run's ir folder, with NET.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--supply", type=float, default=1.2, help="VDD of the power corner, V")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        width, height = die_size(args.def_path)
        taps = read_taps(args.taps)
        grids = {net: drop_map(read_drops(os.path.join(args.ir_dir, f"{net}.voltage.csv"), net, args.supply),
                               width, height) for net in NETS}
        worst = max(np.nanmax(grid) for grid in grids.values())
        if not worst > 0:
            raise Failed("no drop in either table")

        # VDD on the left, VSS on the right, north up, one scale for both
        pictures = []
        for net in NETS:
            image = np.kron(colour(grids[net], worst)[::-1], np.ones((SCALE, SCALE, 1)))
            rows = image.shape[0]
            for x, y in taps[net]:
                column, row = int(x / BIN_UM * SCALE), rows - 1 - int(y / BIN_UM * SCALE)
                image[max(row - TAP, 0):row + TAP + 1, max(column - TAP, 0):column + TAP + 1] = 255
            pictures.append(image)
        spacer = np.full((pictures[0].shape[0], GAP, 3), 255.0)
        write_png(args.out, np.concatenate([pictures[0], spacer, pictures[1]], axis=1))
        for net in NETS:
            print(f"{net}: worst drop {1000 * np.nanmax(grids[net]):.2f} mV")
        print(f"wrote {args.out}: {BIN_UM:g} um bins, colour scale 0 to {1000 * worst:.2f} mV")
    except Failed as fault:
        print(f"FAIL IR map: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
