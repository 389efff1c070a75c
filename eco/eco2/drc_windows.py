#!/usr/bin/env python3
# ==========================================================================
# drc_windows.py: ECO 2 changed places against the DRC windows
# ==========================================================================
"""Usage: drc_windows.py DRC_FOLDER ROUTED_SCRATCH_DEF PREPARE_LOG

Lists each place that ECO 2 changed (a routed branch or new net's wiring,
or wiring cut at a moved pin) and whether it lies in one of the windows on
which the sign-off DRC ran. A window's clip holds every shape that meets
the window, so a place lies in a window when the clip holds a shape on the
place's layer that meets it: for a routed place its own wire or via, for a
cut place the pin or wire beside which it was cut.
"""

import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import branches  # noqa: E402

GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "VIA12": 21, "VIA23": 25, "VIA34": 35}
UNITS = 1000


def windows(folder):
    found = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda name: int(re.search(r"window(\d+)", name).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        regions = {}
        for name, number in GDS_LAYERS.items():
            index = layout.find_layer(number, 0)
            # A region reads its layout lazily, so its polygons are copied
            shapes = [] if index is None else list(db.Region(top.begin_shapes_rec(index)).each())
            regions[name] = db.Region(shapes)
        found.append((os.path.basename(path), layout.dbu, regions))
    if not found:
        sys.exit("drc_windows.py: no window clips in %s" % folder)
    return found


def places(routed_def, prepare_log):
    text = open(routed_def).read()
    head, first, blocks, tail = branches.split_nets(text)
    result = []
    for block in blocks:
        net_head, kind, elements, net_tail = branches.split_wiring(block)
        for element in elements:
            result.append(("routed", branches.net_name(block), element))
    for line in open(prepare_log):
        match = re.match(r"cut: (\S+)\s+(.*?)( \(led only to the moved pin\))?$", line.rstrip())
        if match and "(" in match.group(2):
            result.append(("cut", match.group(1), match.group(2)))
    return result


def main(folder, routed_def, prepare_log):
    drawn = windows(folder)
    changed = places(routed_def, prepare_log)
    if not changed:
        sys.exit("drc_windows.py: no changed places read")
    branches.WIDTH.update({"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 80, "M9": 80})
    hits = {}
    inside = 0
    for kind, net, element in changed:
        layer, points, via, rect = branches.parse_element(element)
        key = via if via else layer
        if key not in GDS_LAYERS:
            sys.exit("drc_windows.py: no GDS layer for %s in '%s'" % (key, element))
        found = []
        for name, dbu, regions in drawn:
            for shape_layer, x0, y0, x1, y1 in branches.element_shapes(element):
                box = db.Box(round(x0 / UNITS / dbu), round(y0 / UNITS / dbu),
                             round(x1 / UNITS / dbu), round(y1 / UNITS / dbu))
                if not regions[key].interacting(db.Region(box)).is_empty():
                    found.append(name)
                    break
        if found:
            inside += 1
            for name in found:
                hits.setdefault(name, []).append("%s %s" % (kind, net))
        print("place %-6s %-16s %-44s %s" % (kind, net, element[:44], " ".join(found) or "-"))
    for name, dbu, regions in drawn:
        if name in hits:
            print("window %-14s %d places: %s" % (name, len(hits[name]), ", ".join(sorted(set(hits[name])))))
    print("drc_windows: %d of %d changed places lie in %d of the %d windows drawn"
          % (inside, len(changed), len(hits), len(drawn)))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
