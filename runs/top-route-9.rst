top-route-9: long wires split at global route, no ECO buffer
============================================================

The top flow at commit ``d1873ba``, from the clock tree of top-route-8
(the tree's inputs did not change), eight threads. One change, at global
route: the design repair there now splits every wire longer than 120 um
(``REPAIR_MAX_WIRE_LENGTH`` in ``flow/top/routing.mk``, used by
``repair_design_helper`` in ``flow/top/pre_global_route.tcl``).

The cause it answers is the one found in top-route-8. The estimate at
global route has no coupling, and the long nets along the south strip,
where every wire from the hub to lanes 3 to 7 runs side by side, read up
to 37% more capacitance once extracted. Each slew miss after routing was
on such a net, 140 to 150 um from a BUFx3 or INVx3, and the last one
needed round 2 of the ECO stage, a whole-die pass of the detailed router
for 4 nets (53 minutes, top-eco-5). Taking the worst of those nets
(148 um, 341.9 ps against 320 ps) and scaling its slew with length, a
segment of 120 um stays below 280 ps with the same coupling. The
resizer's own figure for its buffer is 151 um on uncoupled wire::

   repair_design -verbose -max_wire_length 120 -slew_margin 30
   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0034] Found 218 slew violations.
   [INFO RSZ-0037] Found 928 long wires.
   [INFO RSZ-0038] Inserted 1093 buffers in 963 nets.

The trial ran in a worktree of its own, with the build's databases up to
the tree copied, the global and detailed routing from the ORFS targets of
the committed recipe, and the ECO and final stages from ``make`` on that
copy.

.. image:: top-route-9.png

The routed top on M2 to M5 (``scripts/gds_picture.py`` with layers 20, 30,
40 and 50).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-8 with top-eco-4 and -5
     - top-route-9
   * - Design repair at global route
     - 291 buffers on 218 nets (slew only)
     - 1,093 buffers on 963 nets (218 slew, 928 long wires), 660 s
   * - Setup repair at global route
     - 632 endpoints; 226 resized, 9 buffers, 7 clones, 6 pin swaps
     - 620 endpoints; 189 resized (39 up, 150 in threshold voltage),
       9 buffers, 8 clones, 6 pin swaps
   * - Hold buffers at global route
     - 66
     - 64
   * - After global route (estimated): setup, hold; overflow
     - +20.03 ps, +9.61 ps; 0
     - +20.65 ps, +9.64 ps; 0
   * - Detailed routing: violations at iteration 0, at the end; time; peak
     - 19,399, 0; 1 h 15 min; 28.0 GB
     - 19,496, 0; 1 h 16 min; 29.1 GB
   * - Routed wire length
     - 618,447 um
     - 618,850 um
   * - Extracted before the ECO (flow's SDC): setup, hold; slew pins
     - -11.82 ps (TNS -39.4 ps), -8.43 ps; 3
     - -27.67 ps (TNS -368.4 ps), -11.87 ps; 0
   * - ECO round 1, threshold swaps
     - 14 cells, setup to +15.86 ps, 1 slew pin left
     - 12 cells, setup to +15.15 ps, no slew pin
   * - ECO round 2
     - 2 buffers, 4 nets routed, 53 min
     - not needed (``FLW-0573``: every endpoint within its margin)
   * - Final: setup; least slew slack at SS
     - +8.71 ps; +16.2 ps
     - +15.15 ps; +55.6 ps
   * - Instances without fill; design area with the lanes
     - 64,939; 150,928 um2
     - 65,742; 151,140 um2
   * - Time from the tree's database to the final stage's end
     - global route 19 min, detailed 1 h 22 min, ECO round 2 alone
       53 min, final report 26 min
     - 2 h 29 min: global route 24 min, detailed 1 h 16 min, the whole
       ECO stage and final stage 32 min

::

   [INFO FLW-0571] eco before, extracted, worst over the corners: setup -27.67 ps (TNS -368.43 ps), hold -11.87 ps
   [INFO FLW-0578] eco vt: before, setup -27.67 ps (SS) 169.14 ps (FF), hold 12.06 ps (SS) -11.87 ps (FF), 0 slew pins
   [INFO FLW-0579] eco vt: 12 cells to swap (0 as slew drivers); with their nets estimated: setup 15.15 ps (SS) 173.44 ps (FF), hold 12.06 ps (SS) -11.87 ps (FF), 0 slew pins
   [INFO FLW-0599] eco vt apply: 12 cells swapped, 0 moved, 52025 nets keep their wires, 0 rerouted
   [INFO FLW-0573] eco: every endpoint within its margin, 0 cells changed, 0 nets rerouted

The slew cause is answered: no pin is over its limit after routing, and
the least slew slack went from +16.2 to +55.6 ps. The setup gap between
the estimate at global route and the extraction grew, from 32 to 48 ps.
The worst path before the swaps is the merge's skid register
(``u_merge/skid_data[253]``, from the lane FIFOs' ready registers through
the select), as in top-route-7, and 141 endpoints miss, against 8 in
top-route-8. Four of the 12 swaps are those ready registers (SDFHx1 from L
to SL). So the repair at global route still works on a picture of the
merge's select that is 48 ps too kind. The synchronous reset into lane 7's
route registers is at +4.5 ps after the first ten swaps; it is no longer
the worst path.

Sign-off
--------

The whole sign-off run top-signoff-10 gives SIGNOFF OPEN with 28 checks
passed and only the M4.W.3 tool row open: setup +15.2 ps at SS (the same
skid path), hold +3.8 ps at FF (+4.0 ps on top-eco-5), worst slew 0.264 ns
at SS against 0.32, IR 1.677% and 1.715%, 547.7 mW. The flat timing of the
hierarchy misses at SS in func by 3.6 ps on ``m_result_tready``, one
endpoint (-14.6 ps and TNS -49.0 ps on top-eco-5). The top's SLVT share is
20.9% (21.3% on top-eco-5).
