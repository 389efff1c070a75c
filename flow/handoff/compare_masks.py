# ==========================================================================
# compare_masks.py: layer-by-layer XOR of two GDS files
# ==========================================================================

# Run by KLayout with -rd before=, after= (GDS files), out= (CSV),
# layer_props= (the kit's layer properties, for names) and frozen= (layer
# names that must not change).

import collections
import os
import re

import pya


# KLayout ends with status 0 after sys.exit with a message, so faults raise
class MaskError(RuntimeError):
    pass


# --------------------------------------------------------------------------
# Layer names from the kit's layer properties
# --------------------------------------------------------------------------
names = {}
with open(layer_props) as properties:  # noqa: F821
    for block in re.findall(r"<properties>(.*?)</properties>", properties.read(), re.S):
        name = re.search(r"<name>\s*(?:\d+\s*/\s*\d+\s+)?(.*?)\s*</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)@", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
frozen_layers = set(frozen.split())  # noqa: F821
if not frozen_layers:
    raise MaskError("compare_masks: no frozen layers given")

layouts = []
for path in (before, after):  # noqa: F821
    if not os.path.isfile(path):
        raise MaskError(f"compare_masks: missing {path}")
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu:
    raise MaskError(f"compare_masks: database units differ, {layouts[0].dbu} and {layouts[1].dbu}")
dbu = layouts[0].dbu


def layer_region(layout, key, store):
    index = layout.find_layer(pya.LayerInfo(*key))
    if index is None:
        return pya.Region(), collections.Counter()
    top = layout.top_cell()
    texts = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return pya.Region(top.begin_shapes_rec(index), store), texts


# --------------------------------------------------------------------------
# XOR of each layer and datatype found in either file
# --------------------------------------------------------------------------
# Deep regions keep the cell hierarchy, so the four lanes and the cells are
# compared once and not flattened.
store = pya.DeepShapeStore()
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
rows = []
for key in keys:
    before_region, before_texts = layer_region(layouts[0], key, store)
    after_region, after_texts = layer_region(layouts[1], key, store)
    difference = before_region ^ after_region
    text_changes = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())
    name = names.get(key, "")
    extent = ""
    if not difference.is_empty():
        box = difference.bbox()
        extent = " ".join(f"{value * dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top))
    rows.append({
        "layer": key[0],
        "datatype": key[1],
        "name": name,
        "frozen": "yes" if name.split(" ")[0] in frozen_layers else "no",
        "before_shapes": before_region.count() + sum(before_texts.values()),
        "after_shapes": after_region.count() + sum(after_texts.values()),
        "xor_polygons": difference.count(),
        "xor_area_um2": f"{difference.area() * dbu * dbu:.4f}",
        "text_changes": text_changes,
        "xor_extent_um": extent,
        "differs": "yes" if difference.count() or text_changes else "no",
    })
    print(f"compare_masks: {key[0]}/{key[1]} {name or '-'}: {rows[-1]['differs']}", flush=True)

with open(out, "w") as table:  # noqa: F821
    table.write(f"# {before} against {after}\n")  # noqa: F821
    table.write(",".join(rows[0].keys()) + "\n")
    for row in rows:
        table.write(",".join(str(value) for value in row.values()) + "\n")

changed = [f"{row['name'] or row['layer']}" for row in rows if row["differs"] == "yes"]
broken = [f"{row['name']}" for row in rows if row["differs"] == "yes" and row["frozen"] == "yes"]
print(f"compare_masks: {len(rows)} layers, {len(changed)} changed: {', '.join(changed) or 'none'}")
if broken:
    raise MaskError(f"compare_masks: frozen layers changed: {', '.join(broken)}")
print(f"compare_masks: no change on the frozen layers {' '.join(sorted(frozen_layers))}")
