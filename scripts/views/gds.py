import shutil
import sys

import klayout.db as db

# the kit has no layout for these macros, and the flow leaves their cells empty
EMPTY_ALLOWED = ("fakeram", "fakeregfile")


def drawn(layout, cell):
    return any(not cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


source, output, design = sys.argv[1:4]
blocks = sys.argv[4:]

layout = db.Layout()
layout.read(source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{source} has the top cells {tops}, not {design}")

# blocks from their own GDS, where the design's file holds only their frames
merged = []
for block in blocks:
    name = block.split("=")[0]
    cell = layout.cell(name)
    if cell is not None and drawn(layout, cell):
        continue
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(block.split("=")[1], options)
    merged.append(name)

top = layout.top_cell()
for block in blocks:
    name = block.split("=")[0]
    count = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    if not count or not drawn(layout, layout.cell(name)):
        fail(f"{source} holds no drawn {name}")
    print(f"gds {design} {count} instances of {name}{' merged' if name in merged else ''}")

empty = [cell.name for cell in layout.each_cell() if not drawn(layout, cell) and not cell.name.startswith(EMPTY_ALLOWED)]
if empty:
    fail(f"{source} has empty cells {' '.join(sorted(empty))}")

if merged:
    layout.write(output)
else:
    shutil.copyfile(source, output)
print(f"gds {design} {len(top.called_cells()) + 1} cells, box {top.dbbox()}")
