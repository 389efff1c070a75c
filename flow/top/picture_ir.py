#!/usr/bin/env python3
# ==========================================================================
# picture_ir.py: map of the static drop over a window of the top
# ==========================================================================
"""Draw the worst drop of either rail over a window of the top as a PNG.

Usage: picture_ir.py VDD_CSV VSS_CSV DEF MACRO_LIST X0 Y0 X1 Y1 OUT.png

The inputs are the sign-off drop analysis's node voltages (instance,
terminal, layer, x, y, voltage), the layout's DEF and the run-time macro
list (name, LEF, Liberty). Each 1 um square takes the worst drop of the
nodes in it, as a percentage of the 0.7 V supply, from white at 0% to dark
red at the scale's top. A macro has one node, whose drop fills its outline.
Squares without a node stay grey.
"""

import csv
import re
import struct
import sys
import zlib

SUPPLY = 0.7
STEP = 1.0
SCALE_TOP = 2.5
PIXELS = 3


def drops(path, ground):
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY - volts
            yield (row["Instance"].replace("\\", ""), float(row["X location"]),
                   float(row["Y location"]), 100.0 * drop / SUPPLY)


def macro_boxes(def_path, macro_list):
    sizes = {}
    with open(macro_list) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                continue
            with open(fields[1]) as lef:
                text = lef.read()
            for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.S | re.M):
                sizes[name] = (float(width), float(height))
    with open(def_path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    pattern = r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x = int(x) / scale
        y = int(y) / scale
        boxes[name.replace("\\", "")] = (x, y, x + width, y + height)
    return boxes


def colour(percent):
    share = max(0.0, min(1.0, percent / SCALE_TOP))
    if share < 0.5:
        part = share / 0.5
        return (255, 255, int(255 * (1 - part)))
    part = (share - 0.5) / 0.5
    return (255, int(255 * (1 - part)), 0) if part < 0.8 else (int(255 - 115 * (part - 0.8) / 0.2), 0, 0)


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 10:
        sys.exit(__doc__)
    vdd, vss, def_path, macro_list = sys.argv[1:5]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[5:9])
    out = sys.argv[9]
    boxes = macro_boxes(def_path, macro_list)
    columns = int((x1 - x0) / STEP) + 1
    lines = int((y1 - y0) / STEP) + 1
    grid = [[None] * columns for _ in range(lines)]
    worst = (0.0, 0.0, 0.0)
    nodes = 0
    macros = 0
    for path, ground in ((vdd, False), (vss, True)):
        for name, x, y, percent in drops(path, ground):
            squares = [(x, y)]
            if name in boxes:
                bx0, by0, bx1, by1 = boxes[name]
                squares = [(bx0 + STEP * (i + 0.5), by0 + STEP * (j + 0.5))
                           for i in range(int((bx1 - bx0) / STEP)) for j in range(int((by1 - by0) / STEP))]
                macros += 1
            inside = False
            for sx, sy in squares:
                if not (x0 <= sx < x1 and y0 <= sy < y1):
                    continue
                inside = True
                column = int((sx - x0) / STEP)
                line = int((sy - y0) / STEP)
                if grid[line][column] is None or percent > grid[line][column]:
                    grid[line][column] = percent
            if inside:
                nodes += 1
                if percent > worst[0]:
                    worst = (percent, x, y)
    if not nodes:
        sys.exit("picture_ir.py: no node lies in the window")

    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            value = grid[line][column]
            pixel = (160, 160, 160) if value is None else colour(value)
            row.extend(pixel * PIXELS)
        for _ in range(PIXELS):
            rows.append(row)
    write_png(out, columns * PIXELS, lines * PIXELS, rows)
    print("picture_ir.py: %d nodes (%d of macros over both rails), worst %.2f%% at %.1f %.1f um, "
          "scale 0 to %.1f%%, wrote %s" % (nodes, macros, worst[0], worst[1], worst[2], SCALE_TOP, out))


if __name__ == "__main__":
    main()
