lane-eco-1: the ECO stage tried on the routed lane
==================================================

The ECO stage of the top (``flow/top/eco_extract.tcl``, ``flow/top/eco.tcl``,
run through the flow's ``run`` target with the lane's settings) on a copy of
lane-route-1's routed database, with repair switched on and a setup margin
of 110 ps so that the lane, whose worst setup is +104 ps, has endpoints to
repair. Two and four threads, the router stopped after three iterations.
A test of the stage, not a change to the lane.

Extraction in the same session
------------------------------

The first form extracted, repaired and routed in one session. Both the top
(run top-route-4) and the lane then saw the router lay every net again::

   Completing 30% with 221709 violations.     (lane, extraction in the session)
   Completing 30% with 15 violations.         (lane, same database, no extraction)

Both runs stripped one net and loaded the same database; the only
difference was ``extract_parasitics`` before ``detailed_route``. The stage
now extracts in a session of its own and the repair reads that SPEF.

The stage in three sessions
---------------------------

::

   [INFO FLW-0571] eco before, extracted, worst over the corners: setup 103.99 ps (TNS 0.00 ps), hold 5.26 ps
   [INFO RSZ-0094] Found 67 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0574] eco: 1 cells new, resized or moved; 5 nets go to the detailed router
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO FLW-0571] eco after, extracted, worst over the corners: setup 118.92 ps (TNS 0.00 ps), hold 5.26 ps

One cell was resized, and the 67 endpoints under the margin shared it.
Five nets went to the router, every other net kept its wires, and the
extracted setup rose from +104.0 to +118.9 ps. The router's first three
iterations route only nets without wires; they left 53 markers, which this
test did not follow further. The stage's later iterations (up to eight, as
in the top's routing) work on such markers and were not run here. The
track assignment still walks every net (71,035 vertical wires) and each
iteration visits the whole die, so even this small change took about
40 minutes on two to four threads.
