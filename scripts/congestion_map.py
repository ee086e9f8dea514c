#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib


class Failed(Exception):
    pass


# COLOURS
# Usage over capacity of a gcell's busier direction.
SCALE = [(0.5, (24, 24, 48)), (0.7, (40, 80, 170)), (0.85, (40, 170, 90)), (0.95, (230, 200, 40)),
         (1.0, (240, 120, 30)), (float("inf"), (220, 20, 20))]
MACRO = (150, 150, 150)


def read_gcells(path):
    cells = []
    with open(path) as stream:
        header = stream.readline().split("\t")
        if len(header) != 8 or header[0] != "x0":
            raise Failed(f"{path} has no gcell header")
        for number, line in enumerate(stream, 2):
            fields = line.split("\t")
            try:
                x0, y0, x1, y1 = (float(v) for v in fields[:4])
                usage_h, capacity_h, usage_v, capacity_v = (int(v) for v in fields[4:8])
            except ValueError:
                raise Failed(f"{path} line {number} is unparsed: {line.strip()}")
            ratios = [u / c for u, c in ((usage_h, capacity_h), (usage_v, capacity_v)) if c > 0]
            over = any(u > c for u, c in ((usage_h, capacity_h), (usage_v, capacity_v)))
            cells.append((x0, y0, x1, y1, max(ratios) if ratios else None, over))
    if not cells:
        raise Failed(f"{path} has no gcells")
    return cells


def colour(ratio, over):
    if ratio is None:
        return MACRO
    if over:
        return SCALE[-1][1]
    for limit, rgb in SCALE:
        if ratio <= limit:
            return rgb
    return SCALE[-1][1]


def read_macros(def_path, lef_dir):
    sizes = {}
    for name in os.listdir(lef_dir):
        if name.endswith(".lef"):
            with open(os.path.join(lef_dir, name)) as stream:
                found = re.search(r"^\s*MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.S | re.M)
            if found:
                sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    with open(def_path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not boxes:
        raise Failed(f"no macro of {lef_dir} in {def_path}")
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda tag, data: struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(cells, path, width, macros=()):
    die_x = max(c[2] for c in cells)
    die_y = max(c[3] for c in cells)
    height = int(round(width * die_y / die_x))
    pixels = bytearray(width * height * 3)
    for x0, y0, x1, y1, ratio, over in cells:
        rgb = colour(ratio, over)
        for row in range(int(height - y1 / die_y * height), int(height - y0 / die_y * height)):
            for column in range(int(x0 / die_x * width), int(x1 / die_x * width)):
                if 0 <= row < height and 0 <= column < width:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)
    for x0, y0, x1, y1 in macros:
        left, right = int(x0 / die_x * width), min(width - 1, int(x1 / die_x * width))
        top, bottom = int(height - y1 / die_y * height), min(height - 1, int(height - y0 / die_y * height))
        for column in range(left, right + 1):
            for row in (top, bottom):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(MACRO)
        for row in range(top, bottom + 1):
            for column in (left, right):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(MACRO)
    write_png(path, width, height, pixels)
    counts = {}
    for cell in cells:
        key = "no capacity" if cell[4] is None else "over" if cell[5] else next(
            f"up to {limit:.0%}" for limit, _ in SCALE if cell[4] <= limit)
        counts[key] = counts.get(key, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--def", dest="def_path", help="draws the macros' outlines")
    parser.add_argument("--lef-dir", help="the macros' LEF folder, with --def")
    args = parser.parse_args()
    try:
        macros = read_macros(args.def_path, args.lef_dir) if args.def_path else ()
        counts = draw(read_gcells(args.gcells), args.out, args.width, macros)
    except (Failed, OSError) as error:
        print(f"FAIL congestion map: {error}")
        return 1
    print(f"PASS congestion map {args.out}: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
