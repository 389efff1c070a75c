#!/usr/bin/env python3
# ==========================================================================
# branches.py: ECO 2 wiring cut, branch nets and splice
# ==========================================================================
"""Usage:
  branches.py prepare LOGIC_DEF CHANGES CUT_DEF SCRATCH_DEF BRANCHES LEF..
  branches.py splice CUT_DEF ROUTED_SCRATCH_DEF BRANCHES FINAL_DEF
  branches.py check SCRATCH_DEF BRANCHES DRC_REPORT

prepare: removes from each moved pin's old net the wiring at that pin
(CUT_DEF), and writes the routing session's DEF: every routed net held as
special wiring, each existing net that gained pins joined by a branch net
from its driver's output pin (or, where the driver is new, its present pin
nearest the new pins) to those pins, and the new nets unrouted. BRANCHES
lists each branch as 'branch NET BRANCH START_PIN'.
splice: appends each branch's wiring to its net and copies the new nets'
wiring into CUT_DEF; nothing else of CUT_DEF changes. check: fails on
any violation of the routing session's report that names a routed net;
the rest lie between held wires and are counted by kind.
"""

import math
import re
import sys

ACCESS_LAYERS = ("M1", "M2")
WIDTH = {}


# --------------------------------------------------------------------------
# DEF sections
# --------------------------------------------------------------------------
def split_nets(text):
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    blocks = text[start:end].split("\n    - ")
    return text[:start], blocks[0], blocks[1:], text[end:]


def net_name(block):
    return block.split(None, 1)[0]


def net_pins(block):
    head = block.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def split_wiring(block):
    """Head (name, pins, other attributes) and wiring elements of a net."""
    match = re.search(r"\+ (ROUTED|FIXED)\b", block)
    if not match:
        body = block.rstrip()
        assert body.endswith(";"), block[:200]
        return body[:-1].rstrip(), None, [], ""
    head = block[:match.start()].rstrip()
    rest = block[match.end():]
    end = rest.rindex(";")
    wiring, tail = rest[:end], rest[end + 1:]
    if re.search(r"\+ (ROUTED|FIXED|COVER|SHAPE|PROPERTY)\b|\+ USE\b", wiring):
        raise SystemExit("branches.py: unexpected attribute after wiring in %s" % net_name(block))
    elements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring)]
    return head, match.group(1), [element for element in elements if element], tail


def join_wiring(head, kind, elements, tail):
    if not elements:
        return head + " ;" + tail
    return head + "\n      + %s " % kind + "\n      NEW ".join(elements) + " ;" + tail


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------
def parse_element(element):
    """Layer, points, via and rect of one wiring element."""
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points, via, rect = [], None, None
    index = 1
    last = [None, None]
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            last = [x, y]
            points.append((x, y, extension))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            rect = tuple(int(value) for value in words[index + 2:close])
            index = close + 1
        elif word == "TAPER":
            index += 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            raise SystemExit("branches.py: unsupported wiring word %s in '%s'" % (word, element))
        else:
            via = word
            index += 1
    if len(points) > 2 or (len(points) == 2 and (via or rect)):
        raise SystemExit("branches.py: unsupported wiring element '%s'" % element)
    return layer, points, via, rect


def element_shapes(element):
    """Boxes (layer, x0, y0, x1, y1) that an element draws on metal layers;
    a via counts on its bottom layer at its point."""
    layer, points, via, rect = parse_element(element)
    half = WIDTH[layer] // 2
    shapes = []
    if rect:
        x, y = points[0][:2]
        shapes.append((layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
    elif via:
        x, y = points[0][:2]
        shapes.append((layer, x - half, y - half, x + half, y + half))
    elif len(points) == 2:
        (x0, y0, e0), (x1, y1, e1) = points
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if y0 == y1:
            left, right = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
            shapes.append((layer, left, y0 - half, right, y0 + half))
        else:
            low, high = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
            shapes.append((layer, x0 - half, low, x0 + half, high))
    return shapes


def overlaps(a, b):
    return a[0] == b[0] and a[1] < b[3] and a[3] > b[1] and a[2] < b[4] and a[4] > b[2]


def read_widths(lefs, units):
    """Default wire width of each routing layer, in database units."""
    for lef in lefs:
        for layer, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", open(lef).read(), re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                WIDTH[layer] = round(float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1)) * units)


def read_lef_pins(lefs):
    """Size of each macro and its pins' rects on metal layers, in microns."""
    macros = {}
    for lef in lefs:
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            outputs = set()
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs.add(pin)
                rects = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer and layer.startswith("M"):
                        rects.append((layer,) + tuple(float(value) for value in words[1:5]))
                pins[pin] = rects
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
            OUTPUTS[name] = outputs
    return macros


OUTPUTS = {}


def is_output(macros, components, pin):
    return pin[1] in OUTPUTS.get(components[pin[0]][0], ())


def read_components(text, units):
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        components[name] = (master, int(x), int(y), orient)
    return components


def pin_boxes(components, macros, units, inst, pin):
    master, x, y, orient = components[inst]
    width, height, pins = macros[master]
    boxes = []
    for layer, x0, y0, x1, y1 in pins[pin]:
        if orient == "N":
            box = (x0, y0, x1, y1)
        elif orient == "FS":
            box = (x0, height - y1, x1, height - y0)
        elif orient == "FN":
            box = (width - x1, y0, width - x0, y1)
        elif orient == "S":
            box = (width - x1, height - y1, width - x0, height - y0)
        else:
            raise SystemExit("branches.py: orientation %s of %s" % (orient, inst))
        boxes.append((layer, x + round(box[0] * units), y + round(box[1] * units),
                      x + round(box[2] * units), y + round(box[3] * units)))
    return boxes


def box_centre(boxes):
    xs = [(box[1] + box[3]) / 2 for box in boxes]
    ys = [(box[2] + box[4]) / 2 for box in boxes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


# --------------------------------------------------------------------------
# Special wiring: the same shapes, held by the router
# --------------------------------------------------------------------------
def special_element(element):
    layer, points, via, rect = parse_element(element)
    half = WIDTH[layer] // 2
    if rect:
        x, y = points[0][:2]
        x0, y0, x1, y1 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
        # Special wires have even widths: an odd patch grows by one unit,
        # which only holds a little more room in the routing session
        x1 += (x1 - x0) % 2
        y1 += (y1 - y0) % 2
        if x1 - x0 >= y1 - y0:
            return "%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, y1 - y0, x0, (y0 + y1) // 2, x1, (y0 + y1) // 2)
        return "%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, x1 - x0, (x0 + x1) // 2, y0, (x0 + x1) // 2, y1)
    if via:
        x, y = points[0][:2]
        return "%s 0 ( %d %d ) %s" % (layer, x, y, via)
    (x0, y0, e0), (x1, y1, e1) = points
    e0 = half if e0 is None else e0
    e1 = half if e1 is None else e1
    return "%s %d ( %d %d %d ) ( %d %d %d )" % (layer, 2 * half, x0, y0, e0, x1, y1, e1)


def special_block(name, pins, elements):
    connections = " ".join("( %s %s )" % pin for pin in pins)
    text = "- %s %s + USE SIGNAL" % (name, connections)
    if elements:
        text += "\n      + ROUTED " + "\n      NEW ".join(special_element(element) for element in elements)
    return text + " ;\n"


# --------------------------------------------------------------------------
# prepare
# --------------------------------------------------------------------------
VIA_LAYERS = re.compile(r"VIA(\d)(\d)$")
LOWER = ("M1", "M2", "M3", "M4")


def element_graph_shapes(element):
    """Shapes of an element on every metal layer it touches; a via on both."""
    layer, points, via, rect = parse_element(element)
    shapes = element_shapes(element)
    if via:
        match = VIA_LAYERS.match(via)
        if match:
            x0, y0, x1, y1 = shapes[0][1:]
            shapes.append(("M" + match.group(2), x0, y0, x1, y1))
    return shapes


def is_lower(element):
    """On M1 to M4, or a via between two of them."""
    layer, points, via, rect = parse_element(element)
    if via:
        match = VIA_LAYERS.match(via)
        return bool(match) and "M" + match.group(2) in LOWER
    return layer in LOWER


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and a[3] >= b[1] and a[2] <= b[4] and a[4] >= b[2]


def prune(elements, anchors):
    """Drops, on M1 to M4 only, wiring that leads nowhere: a via with
    nothing on one of its layers, or a wire that touches at most one
    thing, pins counted, until none is left. M5 and above stay, with the
    M4 wires that reach them, so that no remaining piece loses area."""
    shapes = [element_graph_shapes(element) for element in elements]
    alive = set(range(len(elements)))
    held = {index for index in alive if not is_lower(elements[index])}
    grown = True
    while grown:
        grown = False
        for index in alive - held:
            if len(shapes[index]) == 1 and shapes[index][0][0] == "M4" and any(
                    touches(shapes[index][0], shape) for other in held for shape in shapes[other]):
                held.add(index)
                grown = True

    def touching(index, shape):
        count = sum(1 for anchor in anchors if touches(shape, anchor))
        return count + sum(1 for other in alive if other != index
                           and any(touches(shape, other_shape) for other_shape in shapes[other]))

    changed = True
    while changed:
        changed = False
        for index in sorted(alive - held):
            if len(shapes[index]) == 2:
                useful = all(touching(index, shape) for shape in shapes[index])
            else:
                useful = touching(index, shapes[index][0]) >= 2
            if not useful:
                alive.discard(index)
                changed = True
    return ([elements[index] for index in sorted(alive)],
            [elements[index] for index in range(len(elements)) if index not in alive])


def prepare(logic_def, changes, cut_def, scratch_def, branches_file, lefs):
    text = open(logic_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = read_lef_pins(lefs)
    read_widths(lefs, units)
    if WIDTH.get("M1") is None:
        raise SystemExit("branches.py: no technology LEF among %s" % " ".join(lefs))
    components = read_components(text, units)

    moves, new_nets = [], set()
    for line in open(changes):
        words = line.split()
        if words[0] == "moved":
            moves.append(tuple(words[1:5]))
        elif words[0] == "new":
            new_nets.add(words[1])

    head, first, blocks, tail = split_nets(text)
    index_of = {net_name(block): index for index, block in enumerate(blocks)}
    def_name = lambda name: name.replace("[", "\\[").replace("]", "\\]")

    def boxes_of(pin):
        if components[pin[0]][0] not in macros:
            return None
        return pin_boxes(components, macros, units, *pin)

    # Wiring at each moved pin leaves its old net: what overlaps the pin,
    # then on M1 to M4 what led only there
    removed = 0
    losers = sorted({old for inst, pin, old, new in moves if old != "-"})
    for old in losers:
        index = index_of[def_name(old)]
        net_head, kind, elements, net_tail = split_wiring(blocks[index])
        boxes = [box for inst, pin, before, new in moves if before == old
                 for box in pin_boxes(components, macros, units, def_name(inst), pin)]
        kept = []
        for element in elements:
            if any(overlaps(shape, box) for shape in element_shapes(element) for box in boxes):
                removed += 1
                print("cut: %-22s %s" % (old, element))
            else:
                kept.append(element)
        anchors = []
        for pin in net_pins(blocks[index]):
            pin_shapes = boxes_of(pin)
            if pin_shapes is None:
                anchors = None
                break
            anchors += pin_shapes
        if anchors is not None:
            kept, dropped = prune(kept, anchors)
            for element in dropped:
                removed += 1
                print("cut: %-22s %s (led only to the moved pin)" % (old, element))
        blocks[index] = join_wiring(net_head, kind, kept, net_tail)
    open(cut_def, "w").write(head + "\n    - ".join([first] + blocks) + tail)
    print("cut: %d wiring elements removed from %d nets at %d moved pins" % (removed, len(losers), len(moves)))

    # Each existing net that gained pins gets a branch net of its own, from
    # its present pin nearest its new ones; its revision B wiring is held
    gained = {}
    for inst, pin, old, new in moves:
        if new not in new_nets:
            gained.setdefault(def_name(new), []).append((def_name(inst), pin))
    regular, special, branches = [], [], []
    starts = {}
    for net, loads in sorted(gained.items()):
        block = blocks[index_of[net]]
        present = [pin for pin in net_pins(block) if pin not in loads]
        if not present and len(loads) == 1 and not split_wiring(block)[2]:
            print("branch: %-22s a single pin, %s/%s, nothing to route" % (net, *loads[0]))
            continue
        if not present:
            raise SystemExit("branches.py: %s has no present pin" % net)
        # The driver's own output, where the net begins; on a net whose
        # driver is new (a metal-ID tie), the present pin nearest the new pins
        drivers = [pin for pin in present if is_output(macros, components, pin)]
        if drivers:
            start = drivers[0]
        else:
            centres = [box_centre(pin_boxes(components, macros, units, *load)) for load in loads]
            start = min(present, key=lambda pin: sum(
                math.dist(box_centre(pin_boxes(components, macros, units, *pin)), centre) for centre in centres))
        starts[net] = start
        branch = "eco2_branch_%d" % len(branches)
        branches.append((net, branch))
        regular.append("- %s %s + USE SIGNAL ;\n" % (branch, " ".join("( %s %s )" % pin for pin in [start] + loads)))
        print("branch: %-22s %s from %s/%s to %s" % (net, branch, start[0], start[1],
                                                     " ".join("%s/%s" % load for load in loads)))
    open(branches_file, "w").write("".join("branch %s %s %s/%s\n" % (net, branch, *starts[net])
                                           for net, branch in branches))

    new_names = {def_name(net) for net in new_nets}
    for block in blocks:
        name = net_name(block)
        net_head, kind, elements, net_tail = split_wiring(block)
        if name in new_names:
            regular.append("- %s ;\n" % net_head.strip())
            continue
        pins = [pin for pin in net_pins(block) if pin != starts.get(name) and pin not in gained.get(name, ())]
        if "+ USE CLOCK" in net_head or "+ USE SIGNAL" in net_head or "+ USE" not in net_head:
            special.append(special_block(name, pins, elements))
        else:
            raise SystemExit("branches.py: net %s of unexpected use" % name)

    # Routing session: the scratch DEF with the nets rewritten
    special_start = head.find("\nSPECIALNETS ")
    special_end = head.find("END SPECIALNETS", special_start)
    old_special = head[special_start:special_end]
    count = int(re.match(r"\nSPECIALNETS (\d+)", old_special).group(1))
    new_head = (head[:special_start] + "\nSPECIALNETS %d ;" % (count + len(special))
                + old_special[old_special.index(";") + 1:].rstrip("\n") + "\n"
                + "".join(special) + head[special_end:])
    new_head = new_head.rstrip("\n")
    nets_text = "\nNETS %d ;\n" % len(regular) + "".join(regular)
    open(scratch_def, "w").write(new_head + nets_text + tail)
    print("scratch: %d nets held as special wiring, %d nets to route, %d of them branches"
          % (len(special), len(regular), len(branches)))


# --------------------------------------------------------------------------
# splice
# --------------------------------------------------------------------------
def splice(cut_def, routed_def, branches_file, final_def):
    routed = open(routed_def).read()
    r_head, r_first, r_blocks, r_tail = split_nets(routed)
    routed_wiring = {}
    for block in r_blocks:
        net_head, kind, elements, net_tail = split_wiring(block)
        if not elements:
            raise SystemExit("branches.py: no wiring routed for %s" % net_name(block))
        routed_wiring[net_name(block)] = elements
    branch_of = {}
    for line in open(branches_file):
        words = line.split()
        branch_of[words[1]] = words[2]

    text = open(cut_def).read()
    head, first, blocks, tail = split_nets(text)
    spliced = 0
    for index, block in enumerate(blocks):
        name = net_name(block)
        source = branch_of.get(name, name)
        if source not in routed_wiring:
            continue
        net_head, kind, elements, net_tail = split_wiring(block)
        if elements and name not in branch_of:
            raise SystemExit("branches.py: %s has wiring but is no branch" % name)
        blocks[index] = join_wiring(net_head, kind or "ROUTED", elements + routed_wiring.pop(source), net_tail)
        spliced += 1
    if routed_wiring:
        raise SystemExit("branches.py: routed nets without a place: %s" % " ".join(sorted(routed_wiring)))
    open(final_def, "w").write(head + "\n    - ".join([first] + blocks) + tail)
    print("splice: wiring of %d nets spliced" % spliced)


# --------------------------------------------------------------------------
# check
# --------------------------------------------------------------------------
def check(scratch_def, branches_file, report):
    text = open(scratch_def).read()
    routed = set(re.findall(r"^- (\S+)", text[text.index("\nNETS "):], re.M))
    net_of, starts = {}, set()
    for line in open(branches_file):
        words = line.split()
        net_of[words[2]] = words[1]
        starts.add(words[1].replace("[", "\\[").replace("]", "\\]"))
    report_text = open(report).read()
    items = re.findall(r"violation type: (.*)\n\tsrcs: (.*)\n\tbbox = (.*)", report_text)
    if len(items) != report_text.count("violation type:"):
        raise SystemExit("check: %d of %d violations in %s read" % (len(items), report_text.count("violation type:"), report))
    own, same, held = [], 0, {}
    for kind, sources, box in items:
        names = [source.split(":", 1)[1] for source in sources.split()]
        if kind == "Min Area" and len(names) == 1 and names[0] in starts:
            # The held access of a branch's start pin, alone while the pin is
            # the branch's: one net once spliced
            same += 1
        elif not any(name in routed for name in names):
            key = "%s on %s, %s" % (kind, box.split()[-1], " and ".join(source.split(":")[0] for source in sources.split()))
            held[key] = held.get(key, 0) + 1
        elif kind == "Short" and len(names) == 2 and len({net_of.get(name, name) for name in names}) == 1:
            # A branch on its own net's held wiring: one net once spliced
            same += 1
        else:
            own.append("%s %s %s" % (kind, sources, box))
    for key, count in sorted(held.items()):
        print("check: %5d between held wiring: %s" % (count, key))
    print("check: %5d shorts of a branch with its own net's held wiring, or its start pin's held access"
          " alone, one net once spliced" % same)
    for line in own:
        print("check: routed net: %s" % line)
    print("check: %d violations on the %d routed nets, %d between held wiring" % (len(own), len(routed), sum(held.values())))
    if own:
        raise SystemExit(1)


if __name__ == "__main__":
    if len(sys.argv) > 6 and sys.argv[1] == "prepare":
        prepare(*sys.argv[2:7], sys.argv[7:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:6])
    elif len(sys.argv) == 5 and sys.argv[1] == "check":
        check(*sys.argv[2:5])
    else:
        sys.exit(__doc__)
