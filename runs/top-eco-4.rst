top-eco-4: threshold swaps on the routed top-route-8, no wire moved
=================================================================

The ECO stage (``make top-eco``, commit ``79ea4bf``) on the routed database
of top-route-8, eight threads, with ``ECO_REPAIR = vt`` in
``flow/top/eco.mk``.

What the stage does
-------------------

The kit's L, R and SL flavours of a standard cell have the same outline and
the same pin shapes in the library LEFs; they differ only in their threshold
implant layers (compared for all 212 cells of each flavour, the implant
layers masked). A swap between flavours therefore keeps every wire as
routed, and this round runs no placement and no router.

1. ``flow/top/eco.tcl`` reads the routed top with the wires extracted in a
   session of their own (``5_2_eco_before.spef``) and, in
   ``flow/top/eco_vt.tcl``, runs ``repair_timing -setup -sequence vt_swap``
   to a setup margin of 15 ps, then swaps the driver of each pin still over
   its slew limit to SL. It writes the swaps to ``5_2_eco_vt_swaps.txt`` and
   no database.
2. ``flow/top/eco_vt_apply.tcl`` makes the swaps on the routed database in
   a bare session (no timing, no router loaded), checks outline, pin shapes
   and place of each swapped cell and the wiring of every net, and writes
   ``5_2_route.odb``.
3. ``flow/top/eco_extract.tcl`` extracts again and fails the stage if hold
   falls below its value before the swaps (or below zero, if lower).

A first trial made the swaps in the timing session, with the global router
open for the resizer; the swapped cells' nets were then marked for the
global router, which dropped their detailed wires::

   [ERROR FLW-0589] eco vt: 39 nets lost their wires after the swaps: {bist_fail\[46\]} ...

Hence the second session. A trial before that, with no incremental global
route open, crashed in the resizer's first swap (signal 11 in
``grt::GlobalRouter::addDirtyNet``).

Result
------

::

   [INFO FLW-0571] eco before, extracted, worst over the corners: setup -11.82 ps (TNS -39.44 ps), hold -8.43 ps
   [INFO FLW-0578] eco vt: before, setup -11.82 ps (SS) 172.65 ps (FF), hold 10.07 ps (SS) -8.43 ps (FF), 3 slew pins
   [INFO RSZ-0094] Found 49 endpoints with setup violations.
   [INFO RSZ-0051] Resized 11 instances: 0 up, 0 up match, 0 down, 11 VT
   [INFO FLW-0583] eco vt: place14257/A over its slew limit, place14258 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
   [INFO FLW-0583] eco vt: u_merge/g_lane[6].u_fifo/place14216/A over its slew limit, u_route_6/_266_ INVx3_ASAP7_75t_R -> INVx3_ASAP7_75t_SL
   [INFO FLW-0583] eco vt: u_mbist_control/lane_fail_taken[46]$_DFF_P_/D over its slew limit, place14400 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
   [INFO FLW-0599] eco vt apply: 14 cells swapped, 0 moved, 51220 nets keep their wires, 0 rerouted
   [INFO FLW-0571] eco after, extracted, worst over the corners: setup 15.86 ps (TNS 0.00 ps), hold -8.43 ps
   [INFO FLW-0602] eco after: hold -8.43 ps after the threshold swaps, floor -8.43 ps

The hold figure is against the flow's own SDC, whose margins are wider than
the sign-off's (review row 25); it did not move.

The 14 swaps: the five lane FIFOs' ``ready`` registers of the merge and
four cells of the merge's select path (the -11.5 ps paths into
``skid_data`` and ``m_result_tdata``), three buffers on the synchronous
reset's way along the south strip into lane 7's route registers (the
-11.8 ps path), and the three slew drivers.

Slew, read in a separate session on the extracted wires after the swaps:
``u_merge/g_lane[6].u_fifo/place14216/A`` fell from 338.7 to 297.8 ps and
``u_mbist_control/lane_fail_taken[46]$_DFF_P_/D`` to under the limit, but
``place14257/A`` only from 358.4 to 341.9 ps: the far end of a 148 um net
along the strip, where the wire, not the driver, sets the slew. No stronger
buffer shares BUFx3's outline. The pin goes to a second round with a new
buffer (run top-eco-5).

The final stage on this database (``6_finish.rpt``): worst setup slack
+15.86 ps, TNS 0.

Checks of the stage seen to fail
--------------------------------

``make top-eco-cases`` gives the apply session four bad swap lists, built on
the routed top by ``tests/cases/top_eco_vt_swaps.tcl``, and the hold floor a
'before' figure of +1,000 ps (``tests/cases/top_eco_vt_hold_floor.txt``).
Each fails with its check's error and no database is written::

   [ERROR FLW-0595] eco vt apply: BUFx2_ASAP7_75t_R and BUFx4_ASAP7_75t_R differ in outline
   [ERROR FLW-0594] eco vt apply: u_build_fill/hold18026 is BUFx2_ASAP7_75t_R, not BUFx2_ASAP7_75t_L, or BUFx2_ASAP7_75t_SL is not in the library
   [ERROR FLW-0593] eco vt apply: no cell no_such_cell in the routed database
   [ERROR FLW-0596] eco vt apply: pin A differs between BUFx2_ASAP7_75t_R and HB2xp67_ASAP7_75t_L
   [ERROR FLW-0601] eco after: hold -8.43 ps after the threshold swaps, below 0.00 ps

The check that every net keeps its wires (FLW-0598) sits in
``flow/top/eco_vt_wires.tcl``; ``tests/cases/top_eco_vt_wire_lost.tcl``
destroys one routed net's wires after the table is taken, and the check
fails::

   case: destroying the wires of _00_
   [ERROR FLW-0598] eco vt apply: 1 nets lost or changed their wires

The apply session, run again with the stage's own swap list on the routed
database, wrote a database identical byte for byte to the stage's.

Time: about 12 minutes for the stage (two extractions of about 4 minutes
each, 27 s of repair); about 28 minutes more for the final stage.
