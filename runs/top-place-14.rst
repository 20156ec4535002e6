top-place-14: the beat decoded for each group of 16 bits
========================================================

The whole top flow from synthesis on the RTL of commit ``ef52ee8``, stopped
halfway through the detailed router's first iteration: the merge's beat is built in four groups of 16 bits
(``bje_merge_beat``), each with its own decode of the lanes' choice, so the
long wires across the row carry the 8 takes and 16 slot bits rather than
32 decoded select lines. The placement holds the skid and output registers
(rows from 9.18 down to 5.40 um) and the 3,283 gates that reach one bit
alone (rows from 9.72 um, seven tenths of the column's width) under their
columns, as top-place-13 did.

Synthesis: 44,035 cells (43,366 in top-route-6), 79,017 um2 of cells.

The band's logic spans the whole row, and the middle no longer gathers
the select lines' trees: between x 70 and 90 um at y 10 to 15 um stand 78
repair buffers (172 in top-place-13). Setup after detailed placement misses
by 19.1 ps at SS on 43 endpoints (77.5 ps in top-place-13), and the tree
stage's repair closes it (+0.19 ps).

But every 5 um bin of the band now holds 930 to 1,025 instance pins (the
densest at x 95 to 100 um), more than the densest bin of top-route-6 (927):
the held gates stand over seven tenths of their columns between 9.72 and
14.85 um, and the band below the registers, y 0 to 5 um, stays empty.

The tree stage also left hold at -90.2 ps (flow's SDC) on the ring input
register ``ring_link_data[6]``, after 650 hold buffers: the ``ring_clk``
tree reached a ring node register at 993 ps, against 894 ps in
top-route-6, and the hold repair stopped (``RSZ-0064``).

Global route had no overflow and left hold at -57.2 ps (flow's SDC) after
its two passes. The detailed router's first iteration stood at 7,410 violations
halfway through (9,147 at the same point in top-route-6). The run was
stopped there for top-route-7, which starts the registers at 6.48 um and
the gates at 7.29 um, over half of each column, and so uses the empty
rows; its tree stage met hold (+10.0 ps) with setup at +0.06 ps.
