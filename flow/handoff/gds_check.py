# Read back a hand-off GDS against the level's abstract: one top cell of the
# level's name and size, a label for every pin, and each hardened block
# merged in at the size of its own abstract

import re
import sys

import pya

# A shape may stand this far past the die edge, as the ends of the top's
# supply straps do.
EDGE_UM = 0.1


def fail(message):
    print(f"GDS READ-BACK FAILED: {message}")
    sys.exit(1)


def read_abstract(path, macro):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.S | re.M)
    if not found:
        fail(f"{path} has no macro {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"{path}: macro {macro} has no SIZE")
    pins = re.findall(r"^\s*PIN (\S+)\s*$", body, re.M)
    return float(size.group(1)), float(size.group(2)), pins


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds} has the top cells {tops}, not {top} alone")
top_cell = layout.cell(top)

width, height, pins = read_abstract(lef, top)
box = top_cell.dbbox()
die = pya.DBox(0, 0, width, height)
if not die.inside(box) or not box.inside(die.enlarged(EDGE_UM, EDGE_UM)):
    fail(f"{top} spans {box}, not the die {die} of {lef}")

# pin labels on the top cell
labels = set()
for index in layout.layer_indexes():
    for shape in top_cell.shapes(index).each(pya.Shapes.STexts):
        labels.add(shape.text_string)
unlabelled = [pin for pin in pins if pin not in labels]
if unlabelled:
    fail(f"{len(unlabelled)} pins of {lef} have no label in {gds}, such as {unlabelled[:10]}")

# hardened blocks
for pair in blocks.split():
    name, block_lef = pair.split("=", 1)
    cell = layout.cell(name)
    if cell is None or cell.is_empty() or cell.bbox().empty():
        fail(f"{gds} holds no layout of {name}")
    block_width, block_height, _ = read_abstract(block_lef, name)
    if cell.dbbox() != pya.DBox(0, 0, block_width, block_height):
        fail(f"{name} spans {cell.dbbox()} in {gds}, not the {block_width} x {block_height} um of {block_lef}")

empty = sorted(layout.cell(index).name for index in top_cell.called_cells()
               if layout.cell(index).is_empty() or layout.cell(index).bbox().empty())
print(f"gds {gds}: top cell {top}, {box.width():.3f} x {box.height():.3f} um, {len(pins)} pins labelled,"
      f" blocks merged: {blocks.split() and ' '.join(pair.split('=')[0] for pair in blocks.split()) or 'none'},"
      f" empty cells: {' '.join(empty) or 'none'}")
