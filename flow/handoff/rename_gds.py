# ==========================================================================
# rename_gds.py: top cell of a GDS under another name
# ==========================================================================

# Run by KLayout with -rd source=, target= (GDS files), old= and new= (the
# top cell's name before and after). Every other cell keeps its name.

import os

import pya


# KLayout ends with status 0 after sys.exit with a message, so faults raise
class RenameError(RuntimeError):
    pass


if not os.path.isfile(source):  # noqa: F821
    raise RenameError(f"rename_gds: missing {source}")  # noqa: F821
layout = pya.Layout()
layout.read(source)  # noqa: F821

tops = [cell.name for cell in layout.top_cells()]
if tops != [old]:  # noqa: F821
    raise RenameError(f"rename_gds: the top cells of {source} are {' '.join(tops) or 'none'}, not {old} alone")  # noqa: F821
if layout.has_cell(new):  # noqa: F821
    raise RenameError(f"rename_gds: {source} holds a cell {new} already")  # noqa: F821
layout.top_cell().name = new  # noqa: F821

# The target is written whole under a temporary name, so that a failed run
# leaves no GDS that make would take as up to date.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(f"{target}.tmp", options)  # noqa: F821
os.replace(f"{target}.tmp", target)  # noqa: F821
print(f"rename_gds: top cell {old} to {new}, {layout.cells()} cells, in {target}")  # noqa: F821
