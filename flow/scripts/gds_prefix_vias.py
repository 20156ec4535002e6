# klayout -zz -rd in_file=LANE.gds -rd out_file=COPY.gds -rd prefix=NAME_ -r gds_prefix_vias.py
#
# A block's GDS and the top's DEF both name their generated vias after the
# via rule (VIA_VIA45_1_2_58_58), and the merge adds a block's shapes to the
# top's cell of the same name. The lane's 0.12 x 0.096 um M4 pad then went
# into every one of the top's grid stacks and shorted 3,149 of them to signal
# wires (run top-signoff-3). The block's own GDS gives its via cells a name
# of their own.
import sys
import klayout.db as db

layout = db.Layout()
layout.read(in_file)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = prefix + cell.name
        renamed += 1
if renamed == 0:
    print(f"gds_prefix_vias: no via cell in {in_file}")
    sys.exit(1)
layout.write(out_file)
print(f"gds_prefix_vias: {renamed} via cells of {in_file} renamed with {prefix}")
