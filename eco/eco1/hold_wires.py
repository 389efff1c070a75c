#!/usr/bin/env python3
# ==========================================================================
# hold_wires.py: hold released wires as fixed around an ECO route
# ==========================================================================
"""Usage:
  hold_wires.py hold DEF_IN DEF_OUT HELD_LIST MARGIN_UM PREFIX LEF..
  hold_wires.py release DEF_IN DEF_OUT HELD_LIST

hold: every routed net is written as fixed wire, which the router keeps as
it stands, except the signal nets with wire on M1 or M2 within MARGIN_UM of
a cell whose name starts with PREFIX, which may make way for the new cells'
pins. Clock nets are always held, since the clock tree stays as released.
The held nets are listed in HELD_LIST. release: the held nets are written
as routed wire again, and nothing else of the DEF changes.
"""

import re
import sys

ACCESS_LAYERS = ("M1", "M2")


def split_nets(text):
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    blocks = text[start:end].split("\n    - ")
    return text[:start], blocks[0], blocks[1:], text[end:]


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def new_cell_boxes(text, prefix, sizes, units, margin):
    boxes = []
    pattern = r"^\s*- (%s\S*) (\S+) .*?PLACED \( (-?\d+) (-?\d+) \) (\w+)" % re.escape(prefix)
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x), int(y)
        grow = margin * units
        boxes.append((x0 - grow, y0 - grow, x0 + width * units + grow, y0 + height * units + grow))
    return boxes


def near(route, boxes):
    # Points of each wire path on an access layer; '*' repeats the last value
    for statement in re.split(r"\bNEW\b|\+ ROUTED\b", route):
        words = statement.split()
        if not words or words[0] not in ACCESS_LAYERS:
            continue
        last_x = last_y = None
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            last_x = last_x if x == "*" else int(x)
            last_y = last_y if y == "*" else int(y)
            points.append((last_x, last_y))
        for index, (x, y) in enumerate(points):
            x2, y2 = points[index + 1] if index + 1 < len(points) else (x, y)
            for x0, y0, x1, y1 in boxes:
                if min(x, x2) <= x1 and max(x, x2) >= x0 and min(y, y2) <= y1 and max(y, y2) >= y0:
                    return True
    return False


def hold(def_in, def_out, held_list, margin, prefix, lefs):
    text = open(def_in).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = new_cell_boxes(text, prefix, cell_sizes(lefs), units, margin)
    head, first, blocks, tail = split_nets(text)
    held = []
    free = []
    for index, block in enumerate(blocks):
        name = block.split(None, 1)[0]
        if "+ ROUTED" not in block:
            continue
        if near(block, boxes) and "+ USE CLOCK" not in block:
            free.append(name)
        else:
            blocks[index] = block.replace("+ ROUTED", "+ FIXED", 1)
            held.append(name)
    open(def_out, "w").write(head + "\n    - ".join([first] + blocks) + tail)
    open(held_list, "w").write("\n".join(held) + "\n")
    print("hold_wires: %d new cells, %d nets held, %d routed nets free to make way: %s"
          % (len(boxes), len(held), len(free), " ".join(free)))


def release(def_in, def_out, held_list):
    held = set(open(held_list).read().split())
    text = open(def_in).read()
    head, first, blocks, tail = split_nets(text)
    count = 0
    for index, block in enumerate(blocks):
        if block.split(None, 1)[0] in held:
            if "+ FIXED" not in block:
                sys.exit("hold_wires: held net %s has no fixed wire" % block.split(None, 1)[0])
            blocks[index] = block.replace("+ FIXED", "+ ROUTED", 1)
            count += 1
    if count != len(held):
        sys.exit("hold_wires: %d of %d held nets found" % (count, len(held)))
    open(def_out, "w").write(head + "\n    - ".join([first] + blocks) + tail)
    print("hold_wires: %d held nets routed again" % count)


if __name__ == "__main__":
    if sys.argv[1] == "hold":
        hold(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), sys.argv[6], sys.argv[7:])
    elif sys.argv[1] == "release":
        release(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(__doc__)
