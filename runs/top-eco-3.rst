top-eco-3: the ECO stage with repair on, on top-route-7, alone on the machine (stopped)
=====================================================================================

A repeat of top-eco-2, this time with nothing else running: the ECO stage
(``flow/top/eco.tcl``) on the routed database of top-route-7 (lanes of
lane-route-3), ``ECO_REPAIR = 1`` in a scratch copy of ``flow/top/eco.mk``,
eight threads. The repair made the same changes as in top-eco-2::

   [INFO FLW-0577] eco: setup -11.4 ps, hold -11.4 ps, 4 pins over their slew limit
   [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
   [INFO RSZ-0051] Resized 29 instances: 9 up, 0 up match, 0 down, 20 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   [INFO FLW-0574] eco: 130 cells new, resized or moved; 233 nets go to the detailed router

The detailed router's first iteration took 20 minutes at up to 29.7 GB and
left 1,829 markers, spread over the die rather than at the 233 nets::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     44      0     26      0      0      0      2
   EOL                  0     59      0     32      0     18      0      1      0      1      0
   Metal Spacing       14    116      0     54      0      4      0      0      0      1      0
   Recheck              0     83      0     48      0     18      0      9      0      3      0
   Short                0    352     22    151      3    108      2     19      2     13      0
   eolKeepOut           0    381      0    135      0     93      0      9      0      6      0
   [INFO DRT-0267] cpu time = 02:21:59, elapsed time = 00:20:05, memory = 27588.43 (MB), peak = 29696.89 (MB)

Its second iteration was at 50% (998 markers) after 11 minutes when the run
was stopped. At that pace the repair would have cost about as much as the
top's whole detailed route (four iterations, 1 h 17 min in top-route-7),
and a second rebuild of the top on lane-route-4 was due as well.

Cause and next step: each iteration of the detailed router sweeps the whole
623 um die whatever the number of changed nets, so on the top an ECO is not
cheap. The misses that it would mend were made before detailed routing,
and the next run worked on them there (top-route-8): the repair at
global route works to a setup margin of 20 ps and a slew margin of 30%,
and keeps its buffers. That cut the routed top's setup miss from 48
endpoints to 8 but left -11.8 ps and 3 slew pins (top-signoff-7). The
committed ECO stage keeps repair off.
