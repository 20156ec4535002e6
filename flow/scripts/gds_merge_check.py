# klayout -zz -rd merged=TOP.gds -rd block=COPY.gds -r gds_merge_check.py
#
# Every cell of the block's GDS must come out of the merge with the shapes
# it went in with. A cell that the top's layout also defines, with other
# shapes, gains them in the merge. Shapes are compared as sets, since a
# library cell that both layouts carry comes out with each shape twice.
import sys
import klayout.db as db


def content(layout, cell):
    shapes = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            shapes.append(f"{info.layer}/{info.datatype} {shape}")
    children = [f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}"
                for inst in cell.each_inst()]
    return set(shapes), set(children)


block_layout = db.Layout()
block_layout.read(block)
merged_layout = db.Layout()
merged_layout.read(merged)

checked = 0
faults = []
for cell in block_layout.each_cell():
    other = merged_layout.cell(cell.name)
    if other is None:
        faults.append(f"{cell.name} is missing from the merged GDS")
        continue
    checked += 1
    if content(block_layout, cell) != content(merged_layout, other):
        faults.append(f"{cell.name} differs from the block's own cell")

for fault in faults:
    print(f"gds_merge_check: {fault}")
print(f"gds_merge_check: {checked} cells of {block} compared, {len(faults)} faults")
sys.exit(1 if faults or checked == 0 else 0)
