# GDS of a routed layout from its DEF, each cell an instance of the kit's layout

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# layer map and LEF views
# The kit's .lyt names its technology LEF by a path from the DEF's folder,
# and a DEF read from elsewhere then loses its vias with only a warning, so
# every LEF is given here by its full path.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_layout_files = cells.split()
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF has no cell {top}")

# empty cells
# A cell without layout is allowed only where its name matches allow_empty,
# as for a memory whose layout the kit does not ship.
allowed = re.compile(globals().get("allow_empty", "") or "$^")
missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# vias
# A DEF read without its technology LEF still streams, but with no vias, so
# their cells are counted.
via_cells = [layout.cell(index).name for index in top_cell.called_cells()
             if layout.cell(index).name.startswith("VIA")]
if not via_cells:
    fail("no via cells came through; the LEF views were not read")

# Only the top cell and what it calls are written, without a time stamp,
# so that the same DEF gives the same file.
written = pya.Layout()
written.dbu = layout.dbu
written.create_cell(top).copy_tree(top_cell)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
written.write(out, save)

instances = top_cell.child_instances()
print(f"gds: wrote {out}, {instances} instances, {len(via_cells)} via cells, "
      f"{written.cells()} cells")
