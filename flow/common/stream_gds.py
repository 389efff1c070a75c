# ==========================================================================
# stream_gds.py: GDS of a routed DEF with the cells' layouts
# ==========================================================================

# Run as: klayout -zz -r stream_gds.py -rd design_def=D -rd out=G -rd top=T
#   -rd lyt=TECH.lyt -rd lefs="L.." -rd gds="G.." -rd allow_empty=REGEXP
# The cells stay instances of their own layouts. Macros whose name matches
# allow_empty may have no layout, and every routing via layer must be drawn.

import re
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# DEF with the technology's layer map
# --------------------------------------------------------------------------
# The .lyt names its LEF files relative to the DEF's folder, so a DEF from
# elsewhere would lose its vias with only a warning: the LEF files are
# given here by their full paths.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# Cells come in empty, to be filled from their own GDS below
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design_def, options)
design = layout.cell(top)
if design is None:
    fail(f"no cell {top} in the DEF")
library = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------
for path in gds.split():
    layout.read(path)

used = set()
for index in design.called_cells():
    used.add(index)
allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for index in sorted(used):
    cell = layout.cell(index)
    if cell.bbox().empty() or cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            continue
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# --------------------------------------------------------------------------
# The design's own tree only, with its routing vias checked
# --------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(design)

# Vias stand in cells of their own under the top cell; those inside the
# library cells are not counted.
skipped = [result.cell(name).cell_index() for name in library if result.cell(name) is not None]
vias = {}
for name, (number, datatype) in {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0),
                                 "V4": (45, 0), "V5": (55, 0)}.items():
    layer = result.find_layer(number, datatype)
    vias[name] = 0
    if layer is None:
        continue
    shapes = result_top.begin_shapes_rec(layer)
    shapes.unselect_cells(skipped)
    while not shapes.at_end():
        vias[name] += 1
        shapes.next()
print("stream_gds: vias " + ", ".join(f"{name} {count}" for name, count in vias.items()))
missing = [name for name, count in vias.items() if count == 0]
if missing:
    fail(f"no vias on {', '.join(missing)}: the LEF vias were not found")

result.write(out)
print(f"stream_gds: wrote {out} with {len(design.called_cells())} cells")
