top-route-5: the top rebuilt on the signed-off lane
===================================================

The whole top flow from synthesis (commit ``feac44a``, final stage from
``d79fb61``) on the lane of lane-route-3, whose views the top reads from the
placement on. Four threads to placement, eight from the tree on, as the
Makefile sets them. Changes against top-route-4:

- the lane's placed and routed views are those of lane-route-3 (its LEF is
  byte for byte that of lane-route-1; its Liberty and GDS differ);
- clock wires are split at 80 um after the tree (``repair_clock_nets`` in
  ``flow/top/post_cts.tcl``), for the 131 ps ``ring_clk`` slew of
  top-signoff-3;
- the merge's storage starts at 21.6 um instead of 16.2 um, and its control
  flip-flops 5.4 um higher, to clear the band where top-route-4's router
  left its 34 violations;
- the lane's GDS is merged with its via cells renamed (review row 22).

.. image:: top-route-5.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50).

Tree and global route
---------------------

The clock wire split found 12 long wires after the tree and put 16 buffers
on them. The lanes' trunks then landed within 12.1 ps of their targets on
``clk``. Repair after the tree met setup (+3.6 ps on estimates) with 1,481
hold buffers. Global route had no overflow (M2 7.6%, M3 7.8%, M4 5.1% of
the die); its repair added 59 buffers for slew and 108 for hold and ended
at +1.2 ps setup.

Detailed routing
----------------

Eight iterations, 2 h 26 min, 30.1 GB at the peak::

   [INFO DRT-0199]   Number of violations = 22300.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 5897.
   [INFO DRT-0199]   Number of violations = 4963.
   [INFO DRT-0199]   Number of violations = 2159.
   [INFO DRT-0199]   Number of violations = 1550.
   [INFO DRT-0199]   Number of violations = 1184.
   [INFO DRT-0199]   Number of violations = 949.
   [INFO DRT-0199]   Number of violations = 756.
   [INFO DRT-0199]   Number of violations = 557.   (iteration 8)

All 557 lie at y 15.0 to 20.2 um between x 40 and 105 um, just under the
storage's new lower edge (299 end-of-line keep-outs, 121 shorts, 62
end-of-line spacings, 38 spacings, 37 cut violations; M2 238, M4 141, M3
130). The nets are the merge's head bits and the buffered select lines of
its beat. In top-route-4 the same violations, 34 of them, lay at y 11 to
14 um, just under the storage's lower edge there. Moving the storage up
moved them with it and made them sixteen times as many. Cell use in the band
is low (0.3 to 0.4 of each 2 um strip, read on the globally routed
databases of both runs), so the cause lies in the wiring where the heads
leave the storage and meet the beat's select lines, not in the band's
density. The storage goes back to 16.2 um for the next run, and the
placement of the beat's AND-OR logic under the storage is the next thing
to read.

ECO and final
-------------

The ECO stage, repair off::

   [INFO FLW-0576] eco: repair is off (ECO_REPAIR), 0 cells changed, 0 nets rerouted
   [INFO FLW-0571] eco after, extracted, worst over the corners: setup 23.61 ps (TNS 0.00 ps), hold -20.45 ps

The hold misses, from a report on the extracted database at FF:

- ``ring_clk``: nine endpoints of ``u_registers/u_node/byte_data`` and
  ``byte_valid``, which take the ring back from ``u_lane_7``, worst
  -20.45 ps. The lane's pin is clocked at 339 ps and the capturing
  flip-flops at 536 ps at FF (735 and 900 ps at SS, where the trunk aims
  160 ps apart); seven hold buffers on each path, placed on estimates that
  left +10 ps, were not enough once the wires were extracted.
- ``clk``: three port paths, worst ``s_probe_tdata[127]`` to
  ``u_dispatch/skid_row[127]`` at -4.4 ps, as in top-route-4.

The final stage merged the lane's ``bje_lane.gds``, and the check after
the merge compared its 195 cells with the merged GDS: 0 faults. The flow's
final report counts no slew violation and setup +23.61 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - Router violations
     - 34, at y 11 to 14 um
     - 557, at y 15 to 20 um
   * - Extracted setup, hold (flow, worst corner)
     - +31.97, -3.62 ps
     - +23.61, -20.45 ps
   * - Slew misses (flow's final report)
     - 6
     - 0
   * - Routed wire length
     - 622,671 um
     - 629,623 um
   * - Detailed routing time, peak memory
     - 2 h 04 min, 29.5 GB
     - 2 h 26 min, 30.1 GB
