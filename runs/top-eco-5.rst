top-eco-5: round 2 of the ECO, a buffer for the last slew pin, routed incrementally
=================================================================================

The pin that the threshold swaps of top-eco-4 left over its slew limit,
``place14257/A`` at 341.9 ps against 320 ps (SS), is the far end of a
148 um net along the south strip; no stronger buffer shares BUFx3's
outline. This run gives it a buffer: ``flow/top/eco.tcl`` with the full
repair on the swapped database of top-eco-4 and its own extraction, setup
and hold repair off (setup was +15.9 ps, above the 5 ps margin; the hold
margin was set to -100 ps), eight threads, alone beside the final stage of
top-eco-4.

It ran as a trial in a copy of the build (``ECO_REPAIR=1
ECO_HOLD_MARGIN=-100`` on the command line), with the script of commit
``79ea4bf``. Commit ``93654c6`` makes it round 2 of the committed stage
(``ECO_SLEW_ROUTE = 1``, ``ECO_ROUND = 2``): the same script, the same
database and the same extraction, with setup and hold repair off by the
round. Its database, extraction and log were copied into the build, and
the stage's last steps (extraction with the hold floor, fill) ran from the
committed recipe.

::

   [INFO FLW-0571] eco before, extracted, worst over the corners: setup 15.86 ps (TNS 0.00 ps), hold -8.43 ps
   [INFO FLW-0577] eco: setup 15.9 ps, hold -8.4 ps, 1 pins over their slew limit
   repair_design -slew_margin 5 -verbose
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO FLW-0574] eco: 2 cells new, resized or moved; 4 nets go to the detailed router

The legalizer moved no other cell (total displacement 0.1 um). The
detailed router kept every other net's wires::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0267] cpu time = 02:31:27, elapsed time = 00:21:30, memory = 27867.85 (MB), peak = 29858.45 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0267] cpu time = 02:28:33, elapsed time = 00:21:06, memory = 27609.58 (MB), peak = 29858.45 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:06:40, elapsed time = 00:45:39, memory = 27596.89 (MB), peak = 33508.91 (MB)

So even for 4 nets the router's first two iterations each swept the whole
623 um die (21 minutes each); the whole round took 53 minutes at up to
33.5 GB.

The trial's script ended with an error after it had written the database
(``invalid command name "s]"`` at line 115): the script had been edited
while the run was using it, and the interpreter read the new file's tail
after the old file's last command. Every command up to and including the
write came from the old file (the log shows the router, the routed-design
check passing and ``write_db``). Lesson kept: no script is edited while a
run reads it.

After the round (extraction of the committed recipe, run after the copy):

::

   [INFO FLW-0571] eco after, extracted, worst over the corners: setup 8.71 ps (TNS 0.00 ps), hold -8.37 ps
   [INFO FLW-0602] eco after: hold -8.37 ps after the threshold swaps, floor -8.43 ps

The final stage's report (``6_finish.rpt``): worst setup +8.71 ps, TNS 0,
no pin over its slew limit (least slew slack +16.2 ps), 64,939 instances,
design area 150,928 um2 with the lanes. The hold figure is against the
flow's own SDC, whose margins are wider than the sign-off's (review row
25). Setup fell from +15.86 to +8.71 ps in this round: the worst path is
again the synchronous reset into lane 7's route registers, and the round
left its cells alone, so the change comes from the wiring that the router
laid again near the new buffers. It was not traced further.

The committed recipe was later started on the build by a stamp change
(a new input of the stage, ``flow/top/eco_vt_report.tcl``, which reads the
slew report and stops on a line it cannot read) and stopped in round 2's
router. Up to there it repeated the trial exactly: the same 14 swaps
(``FLW-0579``, setup 15.86 ps), the same apply (``FLW-0599``), an
extraction of the swapped database equal to the trial's but for its date
line, and the same round 2 (``FLW-0577``, ``FLW-0574``: 2 cells, 4 nets).
The round-2 database of the trial was put back, and the stage's stamps were
written again for the new input, which changes no result: on the stage's
own report it reads the same three pins.

``make top-eco-cases`` passes on this database: the four bad swap lists,
the destroyed net, the two bad slew reports
(``tests/cases/top_eco_vt_slew_report.tcl``, FLW-0603 and FLW-0604) and
the bad hold figure each fail with their check's error.

.. image:: top-eco-5.png

The routed top after the ECO on M2 to M5 (``scripts/gds_picture.py`` with
layers 20, 30, 40 and 50); no change is visible at this scale.
