top-eco-1: the ECO stage with repair on the routed top
======================================================

The committed ECO stage (three sessions, as in ``flow/top.mk``) on the
routed database of top-route-4 (``5_2_route_routed.odb``, the router's own
output with its patch wires), with ``ECO_REPAIR=1`` on the command line,
eight threads, and the lane views of lane-route-3, whose abstract is
byte for byte that of lane-route-1. The slew repair of the stage was added
for this run.

::

   [INFO FLW-0571] eco before, extracted, worst over the corners: setup 31.97 ps (TNS 0.00 ps), hold -3.62 ps
   [INFO FLW-0577] eco: setup 32.0 ps, hold -3.6 ps, 6 pins over their slew limit
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -3.624 |  -3.624 | u_dispatch/skid_row[125]$_DFFE_PP_/D
   final |       0 |       6 |            0 |    +0.0% |   5.285 |   0.000 | u_build_fill/port_row[13]$_DFFE_PP_/D
   [INFO FLW-0574] eco: 19 cells new, resized or moved; 44 nets go to the detailed router
   [INFO DRT-0199]   Number of violations = 362.
   [INFO DRT-0267] cpu time = 02:56:18, elapsed time = 00:25:02, memory = 28356.37 (MB), peak = 30224.11 (MB)

The repair itself did what the stage asks of it: the six slew misses took
five buffers, the hold miss on the ``s_probe_tdata[125]`` port path and
five near it took six delay buffers, the largest move of an existing cell
was 0.5 um, and 44 nets lost their wires. The detailed router's first
iteration then took 25 minutes and 28 GB, walking the whole die, and ended
with 362 violations (shorts 111, end-of-line keep-outs 111, spacing 78),
against the 34 that routing had left.

The run was stopped there, before the router's later iterations, to free
the memory for the routing of top-route-5; two 28 GB routers do not fit
in the machine's 47 GB. Whether the later iterations would have cleared
the violations is not known. Repair therefore stays off on the top
(``ECO_REPAIR = 0`` in ``flow/top/eco.mk``), and the stage there only
writes the routed database and reports the extracted slack.

Not run: the final stage and sign-off on this database.
