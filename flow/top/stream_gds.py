# ==========================================================================
# stream_gds.py: GDS of a routed DEF with its cells merged in
# ==========================================================================

# Run by KLayout with -rd def_file=, gds=, macros= (the run-time macro list),
# merged= (GDS files of hardened blocks), allow_empty= (cell patterns that
# have no layout) and vt_list=.

import fnmatch
import os

import pya


# KLayout ends with status 0 after sys.exit with a message, so faults raise
class StreamError(RuntimeError):
    pass


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
flavor_tags = [flavors[vt] for vt in vt_list.split()]  # noqa: F821

# --------------------------------------------------------------------------
# Views: the technology, the cells of each flavor and the macros' LEF
# --------------------------------------------------------------------------
# LEF files go by full paths, since KLayout takes a relative one from the
# DEF's folder and would lose the vias and the blocks.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavor_tags]
with open(macros) as listing:  # noqa: F821
    lef_files += [os.path.abspath(line.split()[1]) for line in listing if len(line.split()) == 3]

cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in flavor_tags]
block_gds = merged.split()  # noqa: F821
for path in cell_gds + block_gds:
    if not os.path.isfile(path):
        raise StreamError(f"stream_gds: missing {path}")

# --------------------------------------------------------------------------
# Layouts of the cells: the kit's, then each block's own top cell
# --------------------------------------------------------------------------
# A block's copies of the kit's cells are the same layouts, so the kit's
# stand and the block's instances resolve to them.
cells = pya.Layout()
for path in cell_gds:
    cells.read(path)
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_gds:
    cells.read(path, skip)

# --------------------------------------------------------------------------
# DEF, with every macro taken from those layouts
# --------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layouts = [cells]

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# --------------------------------------------------------------------------
# The top's tree alone, with no cell left without layout
# --------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

patterns = allow_empty.split()  # noqa: F821
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
missing = sorted(set(empty) - set(allowed))
orphans = [cell.name for cell in result.each_cell() if cell.name != top.name and cell.parent_cells() == 0]
print(f"stream_gds: {sum(1 for _ in result.each_cell())} cells, empty by design: {' '.join(sorted(allowed))}")
for name in block_gds:
    print(f"stream_gds: merged {name}")
if missing or orphans:
    raise StreamError(f"stream_gds: cells without layout {missing}, orphan cells {orphans}")

result.write(gds)  # noqa: F821
print(f"stream_gds: wrote {gds}")  # noqa: F821
