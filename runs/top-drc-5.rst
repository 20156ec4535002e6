top-drc-5: the kit deck on the routed top of top-route-5
========================================================

``signoff run signoff/bje_top.toml --only drc -j 7`` on the GDS of
top-route-5 (commit ``75018d5``), which top-signoff-4 had left out for
time. The deck ran on 794 of the die's 3,969 windows of 10 um, as the
command does at this size, in 5,522 s::

   OPEN  drc          3 of 7 items passed, 5522 s
           pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 258 rules
           fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm' at (93.56, 19.45) ...
           fail rule/M4.W.3: 47989 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (163.20, 308.05) ...
           fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (94.43, 16.63) ...
           fail rule/V4.S.1-2-3: 5 of 'Min. spacing between V4 : 33nm' at (93.78, 17.63) ...
           note: 554582 markers lie in 17 rules that stock blocks break too, and are not judged

Reading
-------

- M4.S.2, M5.S.2 and V4.S.1-2-3 (37 markers) lie at x 92.8 to 94.4 um and
  y 15.7 to 19.5 um, in the patch under the merge's storage where the
  router left its violations (run top-route-5).
- M4.W.3: ``make drc-nested-macros`` (``scripts/drc_nested_macros.py``)
  places all 47,989 markers inside the footprints of the SRAMs of the
  eight lanes (80 footprints), none elsewhere. Read in the merged GDS, each
  is the 0.12 x 0.096 um M4 landing pad of a ``bje_lane_VIA_VIA45_1_2_58_58``
  via in the lane's cell, where the lane's macro grid drops from its M5
  stripes onto the SRAM's M4 supply pins. The kit's SRAM cells are empty
  in the lane's GDS, so the pad has no M4 beside it. The lane's own
  sign-off treats the SRAMs as black boxes with their LEF pins as metal and
  found no M4.W.3 marker on its drawn windows; the 41 windows of
  lane-signoff-4 hold 547 such pads, all joined to other M4.
- The M4.W.3 count of top-signoff-1 (54,839 on top-route-3) was read then
  as the via cell name collision of review row 22. That collision is
  gone; this rule is the same pads and was not caused by it.

The M4.W.3 item is pending as a 'tool:' row (review row 26); the three
band rules are pending with the router's violations.
