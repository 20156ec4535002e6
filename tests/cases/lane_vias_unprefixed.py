# klayout -zz -rd in_file=LANE.gds -rd out_file=COPY.gds -r lane_vias_unprefixed.py
# The lane's layout with its via cells under the names the DEF reader gives,
# which the top's own via cells also have.
import sys
import klayout.db as db

layout = db.Layout()
layout.read(in_file)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("bje_lane_VIA"):
        cell.name = cell.name[len("bje_lane_"):]
        renamed += 1
if renamed == 0:
    print(f"lane_vias_unprefixed: no prefixed via cell in {in_file}")
    sys.exit(1)
layout.write(out_file)
